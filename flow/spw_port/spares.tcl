# Spare cells of the partition, after global placement

source $::env(PROJECT_ROOT)/flow/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Gate groups
# Five groups over the rows, three in the south half and two in the north
# half, each moved onto the nearest placed cell so that none lands on the
# SRAM.
proc placed_cell_near {x y} {
  set best "NULL"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [$best getLocation]
}

set width [$core dx]
set height [$core dy]
set index 0
foreach {fx fy} {0.17 0.25 0.5 0.25 0.83 0.25 0.3 0.7 0.7 0.7} {
  set x [expr {[$core xMin] + round($fx * $width)}]
  set y [expr {[$core yMin] + round($fy * $height)}]
  spares::group spare_group$index {*}[placed_cell_near $x $y]
  incr index
}

# Flops, two in each clock domain
# Each goes beside a rising-edge flop of its port's tree whose reset is the
# domain's reset net, and is spliced into the chain right after it, which
# keeps the chain on one tree there and needs no lockup latch.
proc clock_port {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $inverted]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set cell [[$gate getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[$gate findITerm A] getNet]
    } elseif {[string match sg13g2_*buf_* $cell]} {
      set net [[$gate findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set net [[$gate findITerm CLK] getNet]
    } else {
      break
    }
  }
  return {}
}

proc scan_successor {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    }
  }
  return [expr {[llength $found] == 1 ? [lindex $found 0] : "NULL"}]
}

# The link output flops keep their successors beside them
set port_flops {}
foreach port {spw_dout spw_sout} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend port_flops [$iterm getInst]
    }
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set source [clock_port $inst]
  if {[llength $source] && [lindex $source 1] == 0} {
    dict lappend domains [lindex $source 0] $inst
  }
}

set flop_count 0
foreach port {clk_core clk_link clk_cfg rx_clk} {
  if {![dict exists $domains $port]} {
    error "spares: no rising-edge scan flop on $port"
  }
  set members [dict get $domains $port]
  set reset_net [spares::domain_reset $members]
  if {$reset_net eq "NULL"} {
    error "spares: no reset net among the flops of $port"
  }
  set candidates {}
  foreach inst $members {
    if {[[$inst findITerm RESET_B] getNet] eq $reset_net && $inst ni $port_flops
        && ![regexp {sync[^./]*[./]stage1} [$inst getName]] && [scan_successor $inst] ne "NULL"} {
      lappend candidates $inst
    }
  }
  foreach fx {0.3 0.7} {
    set x [expr {[$core xMin] + round($fx * $width)}]
    set y [expr {[$core yMin] + round(0.4 * $height)}]
    set neighbour [spares::nearest $candidates $x $y]
    if {$neighbour eq "NULL"} {
      error "spares: no flop on $port with [$reset_net getName] to stand beside"
    }
    set candidates [lsearch -all -inline -not -exact $candidates $neighbour]
    set flop [spares::flop spare_flop$flop_count $neighbour [[$block findBTerm $port] getNet]]
    incr flop_count

    # Splice into the chain
    set successor [scan_successor $neighbour]
    $successor disconnect
    [$flop findITerm SCD] connect [[$neighbour findITerm Q] getNet]
    set q_net [odb::dbNet_create $block [$flop getName]_scan_q]
    [$flop findITerm Q] connect $q_net
    $successor connect $q_net
    puts [format "spares: %s on %s beside %s, reset tie by %s, chain into %s" [$flop getName] $port \
      [$neighbour getName] [$reset_net getName] [[$successor getInst] getName]]
  }
}

spares::summary spw_port
