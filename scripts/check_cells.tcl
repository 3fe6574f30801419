# Placed cells and utilization of the chip and its partitions

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set port_database [setting CELLS_PORT_DB $root/build/spw_port/results/3_place.odb]
set chip_database [setting CELLS_CHIP_DB $root/build/spw_router/results/3_place.odb]
set out_dir [setting CELLS_OUT $root/build/own/cells]

set results {}
set misses 0
proc judge {item value limit pass} {
  global results misses
  set verdict [expr {$pass ? "PASS" : "MISS"}]
  if {!$pass} {
    incr misses
  }
  set line "$verdict $item $value $limit"
  puts $line
  lappend results $line
}

proc fail {text} {
  puts "ERROR: $text"
  puts "check_cells: cannot run"
  exit 2
}

foreach database [list $port_database $chip_database] {
  if {![file readable $database]} {
    fail "$database is missing"
  }
}

# Planned cell counts
# The figures are the design plan's (Planned size), which replaced the
# specification's estimate of about 79,000 once gating removed the store's
# hold muxes. A plan file, named by CELLS_PLAN, can replace any of them with
# lines of a name and a count.
set estimate 79000
set plan [dict create cells_chip 64500 cells_partition 11600 cells_top 18100 tolerance_pct 5]
set plan_file [setting CELLS_PLAN ""]
if {$plan_file ne ""} {
  if {![file readable $plan_file]} {
    fail "plan file $plan_file is missing"
  }
  set handle [open $plan_file]
  set number 0
  foreach line [split [read $handle] \n] {
    incr number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(cells_chip|cells_partition|cells_top|tolerance_pct)\s+([0-9][0-9,]*(\.[0-9]+)?)$} $line -> name value]} {
      fail "$plan_file:$number is not a known figure: $line"
    }
    dict set plan $name [string map {, {}} $value]
  }
  close $handle
}

# Instances by kind, with their areas
# A standard cell is any instance that is not a filler, decap, tap cell, pad
# (or its bond pad, corner or pad filler), SRAM or partition. Tie cells and
# the flow's repair buffers count, and are shown apart as well. Spare cells
# (spare_*, their tie cells included) are counted apart and not among the
# cells; the revision cells are functional and shown apart as well.
proc classify {block} {
  set tally [dict create]
  foreach kind {cells ties repair_buffers revision spares spare_flops srams partitions pads pad_spacers bond_pads fillers taps} {
    dict set tally $kind 0
    dict set tally ${kind}_area 0.0
  }
  dict set tally all [llength [$block getInsts]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[string match spare_* [$inst getName]]} {
      set kind spares
      if {[$master isSequential]} {
        dict incr tally spare_flops
      }
    } elseif {$name eq "spw_port"} {
      set kind partitions
    } elseif {[$master isBlock]} {
      set kind srams
    } elseif {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD}} {
      set kind pads
    } elseif {[string match PAD* $type]} {
      set kind pad_spacers
    } elseif {$type eq "COVER"} {
      set kind bond_pads
    } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
      set kind fillers
    } elseif {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}} {
      set kind taps
    } else {
      set kind cells
      if {$type in {CORE_TIEHIGH CORE_TIELOW} || [string match sg13g2_tie* $name]} {
        dict incr tally ties
      }
      if {[$inst getSourceType] eq "TIMING" && [string match sg13g2_buf_* $name]} {
        dict incr tally repair_buffers
      }
      if {[string match u_cfg_regs.u_revision.* [$inst getName]]} {
        dict incr tally revision
      }
    }
    dict incr tally $kind
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    dict set tally ${kind}_area [expr {[dict get $tally ${kind}_area] + $area}]
  }
  return $tally
}

proc rect_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

# Partition, read beside the chip
set port_db [odb::dbDatabase_create]
odb::read_db $port_db $port_database
set port_block [[$port_db getChip] getBlock]
if {[$port_block getName] ne "spw_port"} {
  fail "$port_database holds [$port_block getName], not spw_port"
}
set port [classify $port_block]
set port_dbu [$port_block getDbUnitsPerMicron]

# Chip
read_db $chip_database
set block [ord::get_db_block]
if {[$block getName] ne "spw_router"} {
  fail "$chip_database holds [$block getName], not spw_router"
}
set chip [classify $block]
set dbu [$block getDbUnitsPerMicron]

# Kept corner, from the floorplan's own geometry
set config [read [open $root/flow/spw_router/config.mk]]
foreach name {PARTITION_MARGIN PARTITION_GAP} {
  if {![regexp -line "^export $name = (.*)$" $config -> value]} {
    fail "$name is not set in flow/spw_router/config.mk"
  }
  set ::env($name) [string trim $value]
}
source $root/flow/spw_router/regions.tcl

# Instances of both levels
set kinds {cells ties repair_buffers revision spares spare_flops srams partitions pads pad_spacers bond_pads fillers taps all}
set table [list [format "%-16s %10s %10s" instances spw_port spw_router]]
foreach kind $kinds {
  lappend table [format "%-16s %10d %10d" $kind [dict get $port $kind] [dict get $chip $kind]]
}
lappend table "cells are all instances but spares, fillers, decaps, taps, pads, bond pads, pad corners and fillers, SRAMs and partitions" \
  "ties, repair_buffers and revision are counted among the cells, spare_flops among the spares"
puts [join $table \n]

# Cell count
set partitions [dict get $chip partitions]
set chip_cells [expr {[dict get $chip cells] + $partitions * [dict get $port cells]}]
set chip_spares [expr {[dict get $chip spares] + $partitions * [dict get $port spares]}]
set tolerance [dict get $plan tolerance_pct]
proc judge_count {item value target} {
  global tolerance
  set low [expr {round($target * (1.0 - $tolerance / 100.0))}]
  set high [expr {round($target * (1.0 + $tolerance / 100.0))}]
  judge $item $value $low..$high [expr {$value >= $low && $value <= $high}]
}
puts "chip cells = [dict get $chip cells] + $partitions x [dict get $port cells] = $chip_cells"
puts "chip spares = [dict get $chip spares] + $partitions x [dict get $port spares] = $chip_spares, apart from the cells"
set shortfall [format "chip cells %d against the specification's estimate of %d: %.1f%% short" $chip_cells $estimate [expr {100.0 * ($estimate - $chip_cells) / $estimate}]]
puts $shortfall
judge partitions $partitions ==4 [expr {$partitions == 4}]
judge_count cells_chip $chip_cells [dict get $plan cells_chip]
foreach {item level} {cells_partition port cells_top chip} {
  if {[dict exists $plan $item]} {
    judge_count $item [dict get [set $level] cells] [dict get $plan $item]
  }
}

# SRAMs
set chip_srams [expr {[dict get $chip srams] + $partitions * [dict get $port srams]}]
judge srams_top [dict get $chip srams] ==10 [expr {[dict get $chip srams] == 10}]
judge srams_partition [dict get $port srams] ==1 [expr {[dict get $port srams] == 1}]
judge srams_chip $chip_srams ==14 [expr {$chip_srams == 14}]

# The chip must be laid out with the partition that we counted, or the sum
# mixes two different netlists.
set partition_master [[ord::get_db] findMaster spw_port]
set port_die [$port_block getDieArea]
set port_size [format "%.3fx%.3f" [expr {[$port_die dx] / double($port_dbu)}] [expr {[$port_die dy] / double($port_dbu)}]]
if {$partition_master eq "NULL"} {
  judge partition_outline none $port_size 0
} else {
  set chip_size [format "%.3fx%.3f" [expr {[$partition_master getWidth] / double($dbu)}] [expr {[$partition_master getHeight] / double($dbu)}]]
  judge partition_outline $chip_size ==$port_size [expr {$chip_size eq $port_size}]
}

# Utilization
# Neither level has a placed-stage bound of its own, so we hold both to the
# 70% that check_chip_floorplan.tcl allows a top region before routing
# suffers. On the chip that bound applies to the top's share, with the
# partitions counted full.
set util_max [setting CELLS_UTIL_MAX_PCT 70]
set port_core [$port_block getCoreArea]
set port_used [expr {[dict get $port cells_area] + [dict get $port spares_area] + [dict get $port srams_area]}]
set port_util [expr {100.0 * $port_used / [rect_area $port_core]}]
judge utilization_partition [format %.1f%% $port_util] <=$util_max% [expr {$port_util <= $util_max}]

set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
lassign [lmap value $kept_corner {expr {round($value * $dbu)}}] corner_x0 corner_y0 corner_x1 corner_y1
set corner_width [expr {min($corner_x1, [$core xMax]) - max($corner_x0, [$core xMin])}]
set corner_height [expr {min($corner_y1, [$core yMax]) - max($corner_y0, [$core yMin])}]
set corner_area [expr {$corner_width > 0 && $corner_height > 0 ? double($corner_width) * $corner_height : 0.0}]
set l_core [expr {[rect_area $core] - $corner_area}]
set partition_area [dict get $chip partitions_area]
set chip_used [expr {[dict get $chip cells_area] + [dict get $chip spares_area] + [dict get $chip srams_area] + $partition_area}]
set chip_util [expr {100.0 * $chip_used / $l_core}]
set chip_util_max [expr {100.0 * ($partition_area + $util_max / 100.0 * ($l_core - $partition_area)) / $l_core}]
judge utilization_chip_core [format %.1f%% $chip_util] <=[format %.1f%% $chip_util_max] [expr {$chip_util <= $chip_util_max}]

set um2 [expr {double($dbu) * $dbu}]
set port_um2 [expr {double($port_dbu) * $port_dbu}]
set areas [list \
  [format "partition: %.0f um2 of cells, %.0f um2 of spares and %.0f um2 of SRAM over a core of %.0f um2" \
    [expr {[dict get $port cells_area] / $port_um2}] [expr {[dict get $port spares_area] / $port_um2}] [expr {[dict get $port srams_area] / $port_um2}] [expr {[rect_area $port_core] / $port_um2}]] \
  [format "chip: %.0f um2 of top cells, %.0f um2 of top spares, %.0f um2 of SRAM and %.0f um2 of partitions over an L-shaped core of %.0f um2 (%.0f um2 less the kept corner of %.0f um2)" \
    [expr {[dict get $chip cells_area] / $um2}] [expr {[dict get $chip spares_area] / $um2}] [expr {[dict get $chip srams_area] / $um2}] [expr {$partition_area / $um2}] \
    [expr {$l_core / $um2}] [expr {[rect_area $core] / $um2}] [expr {$corner_area / $um2}]]]
puts [join $areas \n]

# Summary
file mkdir $out_dir
set summary [open $out_dir/summary.txt w]
puts $summary "partition $port_database"
puts $summary "chip $chip_database"
puts $summary "plan [expr {$plan_file eq "" ? "of the design plan" : $plan_file}]: [join [lmap {name value} $plan {string cat $name " " $value}] {, }]"
puts $summary ""
puts $summary [join $table \n]
puts $summary ""
puts $summary "chip cells = [dict get $chip cells] + $partitions x [dict get $port cells] = $chip_cells"
puts $summary $shortfall
puts $summary "chip spares = [dict get $chip spares] + $partitions x [dict get $port spares] = $chip_spares, apart from the cells"
puts $summary [join $areas \n]
puts $summary ""
puts $summary [join $results \n]
close $summary

if {$misses} {
  puts "check_cells: $misses misses"
  exit 1
}
puts "check_cells: passes"
