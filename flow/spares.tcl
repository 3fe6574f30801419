# Spare cells for metal-only changes, shared by the partition and the chip

namespace eval spares {
  # One group's gates, by kind
  # The AND-ORs, inverters and NOR2s lead because the planned change of the
  # register file and the RMAP header check maps mostly onto them. The diode
  # goes beside a gate input that a metal-only change feeds over a long wire,
  # since such a reroute cannot add a diode of its own.
  variable group_cells {
    sg13g2_inv_1 3
    sg13g2_nand2_1 2
    sg13g2_nor2_1 3
    sg13g2_a21o_1 2
    sg13g2_a22oi_1 1
    sg13g2_mux2_1 1
    sg13g2_xor2_1 1
    sg13g2_buf_4 1
    sg13g2_antennanp 1
  }

  # Liberty's default fanout limit
  variable tie_fanout 8

  variable groups 0
  variable flops 0
  variable ties 0
}

proc spares::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  return $master
}

# dont_touch, with the supply pins joined first, since global_connect passes
# over a dont_touch cell
proc spares::hold {inst} {
  set block [ord::get_db_block]
  foreach pin {VDD VSS} {
    set net [$block findNet $pin]
    if {$net eq "NULL"} {
      error "spares: no supply net $pin"
    }
    set iterm [$inst findITerm $pin]
    $iterm connect $net
    $iterm setSpecial
  }
  $inst setDoNotTouch 1
}

proc spares::put {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc spares::tie {name kind x y} {
  set block [ord::get_db_block]
  set pin [expr {$kind eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  set inst [odb::dbInst_create $block [master $kind] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $pin] connect $net
  hold $inst
  put $inst $x $y
  incr ::spares::ties
  return $net
}

# A group of gates around (x, y) in database units, inputs tied low
proc spares::group {name x y} {
  variable group_cells
  variable tie_fanout
  set block [ord::get_db_block]
  set pitch [[master sg13g2_inv_1] getHeight]
  set step [expr {8 * $pitch}]
  set gates {}
  dict for {kind count} $group_cells {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [master $kind] ${name}_[string range $kind 7 end]_$index]
      lappend gates $inst
    }
  }

  # Two rows of cells, the placer's legalizer closes the gaps
  set offset 0
  set row 0
  foreach inst $gates {
    put $inst [expr {$x + $offset}] [expr {$y + $row * $pitch}]
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]
    if {$offset > $step} {
      set offset 0
      incr row
    }
  }

  # Tie cells, one for every eight inputs
  set tied 0
  set tie_count 0
  set net "NULL"
  set tie_nets {}
  foreach inst $gates {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$tied % $tie_fanout == 0} {
        set net [tie ${name}_tie_$tie_count sg13g2_tielo [expr {$x + $step + $pitch}] [expr {$y + $tie_count % 2 * $pitch}]]
        lappend tie_nets $net
        incr tie_count
      }
      $iterm connect $net
      incr tied
    }
  }

  # Held only once connected, since odb refuses to connect a dont_touch
  # cell or net
  foreach inst $gates {
    hold $inst
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  incr ::spares::groups
  return $gates
}

# A scan flop beside a functional flop of its clock
# D is tied low, and RESET_B is tied high by a tie cell fixed beside the
# neighbour, whose RESET_B is on the domain's reset net, so that a metal-only
# change reaches that net over a few microns. SCE shares the neighbour's
# scan enable net, behind the same buffers. The flop itself stays free of
# dont_touch, which stops the tree builder (ODB-0370).
proc spares::flop {name neighbour clock_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [master sg13g2_sdfrbpq_1] $name]
  lassign [$neighbour getLocation] x y
  set width [[$neighbour getMaster] getWidth]
  set pitch [[master sg13g2_inv_1] getHeight]
  put $inst [expr {$x + $width}] $y
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SCE] connect [[$neighbour findITerm SCE] getNet]
  set data_net [tie ${name}_data_tie sg13g2_tielo [expr {$x + $width}] [expr {$y + $pitch}]]
  set reset_net [tie ${name}_reset_tie sg13g2_tiehi $x $y]
  [$inst findITerm D] connect $data_net
  [$inst findITerm RESET_B] connect $reset_net

  # Detailed placement moved a free reset tie up to 30 um away.
  set reset_tie [$block findInst ${name}_reset_tie]
  lassign [free_site $x $y [[$reset_tie getMaster] getWidth]] site_x site_y orient
  $reset_tie setOrient $orient
  $reset_tie setLocation $site_x $site_y
  $reset_tie setPlacementStatus FIRM

  $data_net setDoNotTouch 1
  $reset_net setDoNotTouch 1
  incr ::spares::flops
  return $inst
}

# Free sites in the row nearest (x, y) for a cell of the given width,
# searched outwards from x past fixed cells and hard blockages
proc spares::free_site {x y width} {
  set block [ord::get_db_block]
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x + $width > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "spares: no row at ([expr {$x / [$block getDbUnitsPerMicron]}], [expr {$y / [$block getDbUnitsPerMicron]}])"
  }
  set box [$best getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    set other [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set other [$blockage getBBox]
    if {![$blockage isSoft] && [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      lappend taken [list [$other xMin] [$other xMax]]
    }
  }
  set site [[$best getSite] getWidth]
  set start [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  for {set step 0} {$step < 400} {incr step} {
    set left [expr {$start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site}]
    if {$left < [$box xMin] || $left + $width > [$box xMax]} {
      continue
    }
    set free 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $left [$box yMin] [$best getOrient]]
    }
  }
  error "spares: no free sites near ([expr {$x / [$block getDbUnitsPerMicron]}], [expr {$y / [$block getDbUnitsPerMicron]}])"
}

# Flops of a clock net, by the reset net that most of them share
proc spares::domain_reset {flops} {
  set counts {}
  foreach inst $flops {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      dict incr counts [$net getName]
    }
  }
  if {![dict size $counts]} {
    return "NULL"
  }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  return [[ord::get_db_block] findNet $best]
}

# The flop nearest (x, y) among candidates
proc spares::nearest {candidates x y} {
  set best "NULL"
  foreach inst $candidates {
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# Centre of the instances whose names match a pattern
proc spares::centre {pattern} {
  set count 0
  set sum_x 0
  set sum_y 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {!$count} {
    error "spares: no instance matches $pattern"
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Sites on a ring around a centre, kept inside the core
proc spares::ring {centre radius count} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $centre x0 y0
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    set angle [expr {2.0 * acos(-1) * ($index + 0.5) / $count}]
    set x [expr {round($x0 + $radius * cos($angle))}]
    set y [expr {round($y0 + $radius * sin($angle))}]
    lappend sites [list [expr {min(max($x, [$core xMin]), [$core xMax] - 40000)}] [expr {min(max($y, [$core yMin]), [$core yMax] - 20000)}]]
  }
  return $sites
}

proc spares::summary {level} {
  puts "spares: $level has $::spares::groups groups of gates, $::spares::flops flops and $::spares::ties tie cells"
}
