# Pad ring
# Each port's link pads sit level with its partition's link pins. Clock,
# reset and test pads take the south side, with the clock pads in the middle
# below the clock root. Core supply pads are split between north and south
# so that the mesh is fed from both ends, and the output pads on the east
# and west sides each have a pad-ring supply pair beside them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# Pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# IO rows
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Every pad of the netlist must land on exactly one side
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads [$inst getName]
  }
}

# South: test chains of the west ports, core supply, the top's chains and
# clock, reset and test in the middle, then the east ports' chains
set south {
  u_pad_scan_in3 u_pad_scan_out3 u_pad_scan_in2 u_pad_scan_out2
  u_pad_vdd_2 u_pad_vss_2 u_pad_scan_in0 u_pad_scan_out0
  u_pad_test_mode u_pad_clk_scan u_pad_clk_core u_pad_rst_n u_pad_scan_en
  u_pad_scan_in1 u_pad_scan_out1 u_pad_vdd_3 u_pad_vss_3
  u_pad_scan_in4 u_pad_scan_out4 u_pad_scan_in5 u_pad_scan_out5
}
set north {
  u_pad_iovdd_0 u_pad_vdd_0 u_pad_vss_0 u_pad_iovss_0
  u_pad_iovdd_1 u_pad_vdd_1 u_pad_vss_1 u_pad_iovss_1
}
place_pads -row IO_SOUTH {*}$south
place_pads -row IO_NORTH {*}$north

# West and east: each port's four pads centred on its partition's link pins,
# which lie at the partition's mid-height, with the pad-ring supply between
# the two ports. Ports 2 and 4 are the lower partitions. A pad's location is
# that of its lower edge along the row.
set partition_height [[[ord::get_db] findMaster spw_port] getHeight]
set core [$block getCoreArea]
set lower_centre [expr {[$core yMin] / double($dbu) + $::env(PARTITION_MARGIN) + $partition_height / 2.0 / $dbu}]
set upper_centre [expr {$lower_centre + $partition_height / double($dbu) + $::env(PARTITION_GAP)}]
set pad_width $::env(IO_WIDTH)
set spacing [expr {$pad_width + 10.0}]

foreach side {IO_WEST IO_EAST} lower {2 4} upper {1 3} supply {2 3} {
  foreach port [list $lower $upper] centre [list $lower_centre $upper_centre] {
    set position [expr {$centre - 1.5 * $spacing - $pad_width / 2.0}]
    foreach pin {dout sout din sin} {
      place_pad -row $side -location $position u_pad_spw_$pin$port
      set position [expr {$position + $spacing}]
    }
  }
  set middle [expr {($lower_centre + $upper_centre) / 2.0}]
  place_pad -row $side -location [expr {$middle - $spacing / 2.0 - $pad_width / 2.0}] u_pad_iovdd_$supply
  place_pad -row $side -location [expr {$middle + $spacing / 2.0 - $pad_width / 2.0}] u_pad_iovss_$supply
}

set unplaced {}
foreach name $pads {
  if {[[$block findInst $name] getPlacementStatus] ni {FIRM LOCKED}} {
    lappend unplaced $name
  }
}
if {[llength $unplaced]} {
  error "pads left without a side: $unplaced"
}

# Corners and fill
# Fillers close every gap, so that no two supply pads abut.
place_corners sg13g2_Corner
set io_fill [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach side {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $side {*}$io_fill
}
connect_by_abutment

# Bond pads
# The pad cells' own metal at their outer edge is a 3 um bar, short of the
# 7 um that metal should run straight out of a pad opening (Pad.fR). Each
# bond pad is moved 7 um off its pad and the gap is bridged on Metal2 to
# Metal5 only, so that the signal nets stay below TopMetal1. The bond pad's
# via stack joins its top metals to the strip.
# place_bondpad connects a bond pad to its pad's net, and puts the port pin
# on it, only where the two abut, so the bond pads are placed against their
# pads and moved afterwards.
place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

set exit_length [expr {round(7.0 * $dbu)}]
set tech [ord::get_db_tech]
set exit_layers {}
foreach name {Metal2 Metal3 Metal4 Metal5} {
  lappend exit_layers [$tech findLayer $name]
}
foreach name $pads {
  set bond [$block findInst IO_BOND_$name]
  set net [[$bond findITerm pad] getNet]
  if {$net eq "NULL"} {
    error "bond pad of $name is on no net"
  }

  # Move out across the side
  set pad_box [[$block findInst $name] getBBox]
  set bond_box [$bond getBBox]
  lassign [list [$bond_box xMin] [$bond_box yMin] [$bond_box xMax] [$bond_box yMax]] bond_x0 bond_y0 bond_x1 bond_y1
  set shift {}
  foreach low {xMin yMin} high {xMax yMax} {
    if {[$bond_box $high] <= [$pad_box $low]} {
      lappend shift [expr {-$exit_length}]
    } elseif {[$bond_box $low] >= [$pad_box $high]} {
      lappend shift $exit_length
    } else {
      lappend shift 0
    }
  }
  lassign $shift dx dy
  # place_bondpad leaves the bond pads FIRM, which odb will not move.
  lassign [$bond getLocation] x y
  set status [$bond getPlacementStatus]
  $bond setPlacementStatus PLACED
  $bond setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $bond setPlacementStatus $status

  # Port pin
  # A pin box cannot be moved in odb, so the pin is made again.
  set moved 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        if {[$box xMin] >= $bond_x0 && [$box yMin] >= $bond_y0 && [$box xMax] <= $bond_x1 && [$box yMax] <= $bond_y1} {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      if {![llength $boxes]} {
        continue
      }
      set pin_status [$bpin getPlacementStatus]
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $bpin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
      }
      $bpin setPlacementStatus $pin_status
      incr moved
    }
  }
  if {$moved != 1} {
    error "bond pad of $name carried $moved port pins"
  }

  # Exit strip
  # Across the side the two boxes overlap by a negative amount, the gap.
  set bond_box [$bond getBBox]
  set strip {}
  foreach low {xMin yMin} high {xMax yMax} {
    set from [expr {max([$bond_box $low], [$pad_box $low])}]
    set to [expr {min([$bond_box $high], [$pad_box $high])}]
    lappend strip [expr {min($from, $to)}] [expr {max($from, $to)}]
  }
  lassign $strip x0 x1 y0 y1
  set wire [odb::dbSWire_create $net ROUTED]
  foreach layer $exit_layers {
    odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 NONE
  }
}

remove_io_rows
