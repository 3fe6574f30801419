# Partitions and SRAMs
# The packet memory fills the north band in two rows of facing pairs: in
# each pair the lower bank is flipped (MX) so that its pins on the bottom
# edge face up, the upper bank's face down, and the logic channel between
# them holds the pair's input muxes and DOUT flops. The staging SRAM stands
# turned (R270) near the kept corner with its pins facing west, towards
# rmap_target, which is placed between it and the banks. The routing table
# stands at the foot of the centre column with its pins facing up, towards
# the switch.

source $::env(CHIP_DIR)/regions.tcl

set bank_gap 20.16
# An 84 um channel overflowed global routing by 25 edges where the two
# columns of banks meet, once the band had shrunk to 733.6 um and the pair
# rows left only 60 um above the partitions (first run of the 8.9 mm2
# outline). The channels take 16.8 um more each of that.
set channel 100.8
set pair_gap 30.0

proc place_fixed {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Partitions
dict for {name place} $partitions {
  lassign $place x y orientation
  place_fixed $name $x $y $orientation
}

# SRAMs by use
set banks {}
set staging ""
set table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [regexp {^u_pktmem\.g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    dict set banks $bank $name
  } elseif {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist" && [string match u_rmap_target.u_staging.* $name]} {
    set staging $name
  } elseif {$master eq "RM_IHPSG13_1P_256x16_c2_bm_bist"} {
    set table $name
  }
}
if {[dict size $banks] != 8 || $staging eq "" || $table eq ""} {
  error "expected eight banks, a staging SRAM and a routing table, found [dict size $banks] banks, staging '$staging', table '$table'"
}
set bank_master [[$block findInst [dict get $banks 0]] getMaster]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]

# Packet memory
# Banks 0 to 3 form the lower pair row and 4 to 7 the upper one; the top
# banks are flush with the core's north edge.
set column_x [list [expr {$core_x0 + $bank_gap}] [snap_down [expr {$core_x0 + 2 * $bank_gap + $bank_width}] 0.48]]
set upper_top [expr {$core_y1 - $bank_height}]
set row_y [list \
  [snap_down [expr {$upper_top - 2 * $channel - 3 * $bank_height - $pair_gap}] 0.42] \
  [snap_down [expr {$upper_top - 2 * $bank_height - $channel - $pair_gap}] 0.42] \
  [snap_down [expr {$upper_top - $channel - $bank_height}] 0.42] \
  [snap_down $upper_top 0.42]]
foreach bank {0 1 2 3 4 5 6 7} {
  set row [expr {$bank / 2}]
  set column [expr {$bank % 2}]
  set orientation [expr {$row % 2 ? "R0" : "MX"}]
  place_fixed [dict get $banks $bank] [lindex $column_x $column] [lindex $row_y $row] $orientation
}

# Staging SRAM, 20 um clear of the kept corner and flush with the north edge
set staging_x [snap_down [expr {$corner_x0 - 20.0 - $bank_height}] 0.48]
set staging_y [snap_down [expr {$core_y1 - $bank_width}] 0.42]
# R270 turns the pin edge to the west. R90 would face it into the 20 um
# channel along the kept corner, where global routing overflows.
place_fixed $staging $staging_x $staging_y R270

# Routing table, at the foot of the centre column
# Every wire between the north band and the switch enters the column at its
# head, which stays open over the column's full width: a table across it
# leaves two channels of 48.8 um, too few tracks for the nets that cross
# there, and the global router then takes nets round a partition. The table
# stands 20 um above the partitions' south edges, flipped (MX) so that its
# pins face up, towards the switch. The strip above u_port3 is too narrow
# for its 106 pins, and the detailed placement optimizer takes a turned
# macro's outline unturned.
set table_width [expr {[[[$block findInst $table] getMaster] getWidth] / double($dbu)}]
set table_x [snap_down [expr {($centre_x0 + $centre_x1 - $table_width) / 2.0}] 0.48]
lassign [dict get $partitions u_port2] - foot_y
set table_y [expr {ceil(($foot_y + 20.0) / 0.42 - 1e-6) * 0.42}]
place_fixed $table $table_x $table_y MX

# Legality
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
  puts [format "macro_place: %-40s (%8.2f, %8.2f) %s" [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]]
}
