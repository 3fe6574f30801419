# Link flops beside their pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set link_flops {}
foreach port {spw_din spw_dout spw_sout} {
  set bterm [$block findBTerm $port]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set flop [expr {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]}]
    if {$input && $flop && [[$iterm getMTerm] getName] eq "D"} {
      lappend link_flops [list [[$bterm getBBox] yCenter] $inst]
    } elseif {!$input && [$iterm isOutputSignal]} {
      if {!$flop} {
        error "$port is driven by [$inst getName], not by a flop"
      }
      lappend link_flops [list [[$bterm getBBox] yCenter] $inst]
    }
  }
}

# Side by side from the west end of the row nearest each pin
# The output flops have 1.5 ns to their pins and the capture flops race
# rx_clk, so they are fixed there before global placement rather than left
# to follow their logic inward.
set next_x {}
foreach entry [lsort -integer -index 0 $link_flops] {
  lassign $entry pin_y inst
  set nearest "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yCenter] - $pin_y)}]
    if {$nearest eq "NULL" || $distance < $best || ($distance == $best && [$box xMin] < [[$nearest getBBox] xMin])} {
      set nearest $row
      set best $distance
    }
  }
  set box [$nearest getBBox]
  if {![dict exists $next_x $nearest]} {
    dict set next_x $nearest [$box xMin]
  }
  set x [dict get $next_x $nearest]
  $inst setOrient [$nearest getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus FIRM
  dict set next_x $nearest [expr {$x + [[$inst getMaster] getWidth]}]
  puts [format "link_flops: %s at (%.2f, %.2f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Scan successors of the link output flops
# The chain was stitched before these flops moved to the west edge, so
# their scan successor may now lie across the core, and its wire would load
# the Q that also drives the pin. Each takes instead a flop of its own clock
# from the logic in front of its D, which the placer keeps beside it, and
# that flop's old chain neighbours are joined to each other.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  return "NULL"
}

proc scan_predecessor {inst} {
  set net [[$inst findITerm SCD] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Flops within a few gates of a pin's fan-in
proc fanin_flops {iterm depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL"} {
      lappend found $inst
    } elseif {$depth > 0 && ![$master isSequential] && ![$master isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend found {*}[fanin_flops $input [expr {$depth - 1}]]
        }
      }
    }
  }
  # One entry a flop, in the order of the instance names: the handles'
  # own names follow memory addresses, which differ from run to run.
  set by_name {}
  foreach inst $found {
    dict set by_name [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $by_name]] {dict get $by_name $name}]
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Only the flops that drive spw_dout and spw_sout: the capture flops' outputs
# stay inside the block, so their scan wires cost no pin timing.
set outputs {}
foreach port {spw_dout spw_sout} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend outputs $inst
    }
  }
}
set near_limit [expr {50 * $dbu}]
foreach flop $outputs {
  set q_net [[$flop findITerm Q] getNet]
  set old [scan_successor $q_net]
  if {$old eq "NULL" || [distance $flop [$old getInst]] <= $near_limit} {
    continue
  }
  set clock_net [[$flop findITerm CLK] getNet]
  set nearest "NULL"
  foreach inst [fanin_flops [$flop findITerm D] 4] {
    if {$inst in $outputs || [[$inst findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    set previous [scan_predecessor $inst]
    set next [scan_successor [[$inst findITerm Q] getNet]]
    if {$previous eq "NULL" || $next eq "NULL" || $previous in $outputs || [$previous findITerm SCD] eq "NULL"} {
      continue
    }
    if {[[$previous findITerm CLK] getNet] ne $clock_net || [[[$next getInst] findITerm CLK] getNet] ne $clock_net} {
      continue
    }
    set loads [llength [[[$inst findITerm Q] getNet] getITerms]]
    if {$nearest eq "NULL" || $loads < $best} {
      set nearest $inst
      set best $loads
    }
  }
  if {$nearest eq "NULL"} {
    error "no flop of the clock of [$flop getName] in front of its D to take as scan successor"
  }

  # Only the link flops have real places before global placement, so the
  # successor, the candidate with the fewest loads, is fixed beside the
  # link flop in its row.
  set flop_y [lindex [$flop getLocation] 1]
  foreach row [dict keys $next_x] {
    if {[[$row getBBox] yMin] == $flop_y} {
      set x [dict get $next_x $row]
      $nearest setOrient [$row getOrient]
      $nearest setLocation $x $flop_y
      $nearest setPlacementStatus FIRM
      dict set next_x $row [expr {$x + [[$nearest getMaster] getWidth]}]
    }
  }

  # Rethread the chain
  set previous_net [[$nearest findITerm SCD] getNet]
  set next [scan_successor [[$nearest findITerm Q] getNet]]
  $next disconnect
  $next connect $previous_net
  [$nearest findITerm SCD] disconnect
  [$nearest findITerm SCD] connect $q_net
  $old disconnect
  $old connect [[$nearest findITerm Q] getNet]
  puts "link_flops: [$flop getName] shifts into [$nearest getName]"
}
