# Floorplan and scan plan of the placed spw_port partition

# Databases, from the project root unless PLACED_DB or FLOORPLAN_DB name others
set build build/spw_port/results
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_place.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]

set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set target_utilization 54.0
# tie cells for the flops without reset come after the core is sized
set utilization_tolerance 1.5
set link_pins {spw_din spw_dout spw_sout rx_clk}
set clock_ports {rx_clk clk_link clk_cfg clk_core}

set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS  $text"
}
proc pass {text} {
  puts "ok    $text"
}

# Flow settings
set names {CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORNERS FILL_CELLS PLATFORM}
set printed [exec make -s --no-print-directory -C /tmp -f $flow_home/Makefile \
  DESIGN_CONFIG=[file normalize flow/spw_port/config.mk] {*}[lmap name $names {string cat print- $name}]]
set settings {}
foreach line [split $printed \n] {
  if {[regexp {^(\w+): ?(.*)$} $line -> name value]} {
    dict set settings $name [string trim $value]
  }
}
foreach name $names {
  if {![dict exists $settings $name]} {
    miss "flow setting $name could not be read"
    dict set settings $name ""
  }
}

# The core is fixed in the flow settings; the utilization it gives is
# measured on the floorplan database below.
if {[llength [dict get $settings CORE_AREA]] == 4} {
  pass "core fixed at [dict get $settings CORE_AREA]"
} else {
  miss "CORE_AREA is '[dict get $settings CORE_AREA]', not a fixed core"
}
if {[dict get $settings MIN_ROUTING_LAYER] in {Metal1 Metal2} && [dict get $settings MAX_ROUTING_LAYER] eq "Metal4"} {
  pass "signal routing [dict get $settings MIN_ROUTING_LAYER] to Metal4"
} else {
  miss "signal routing is [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], the partition routes Metal1 to Metal4"
}
if {[dict get $settings CORNERS] eq "slow fast"} {
  pass "corners slow and fast"
} else {
  miss "CORNERS is '[dict get $settings CORNERS]', not 'slow fast'"
}
if {[string match *decap* [dict get $settings FILL_CELLS]]} {
  miss "FILL_CELLS holds decap cells: [dict get $settings FILL_CELLS]"
} else {
  pass "fill without decap cells"
}

# Floorplan utilization
proc cell_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

if {![file exists $floorplan_db]} {
  miss "no floorplan database $floorplan_db"
} else {
  set floorplan [odb::dbDatabase_create]
  odb::read_db $floorplan $floorplan_db
  set block [[$floorplan getChip] getBlock]
  set utilization [expr {100.0 * [cell_area $block] / [[$block getCoreArea] area]}]
  if {abs($utilization - $target_utilization) <= $utilization_tolerance} {
    pass [format "utilization at the floorplan %.1f%%" $utilization]
  } else {
    miss [format "utilization at the floorplan is %.1f%%, not %.1f%% +/- %.1f" $utilization $target_utilization $utilization_tolerance]
  }
  odb::dbDatabase_destroy $floorplan
}

# Placed partition
if {![file exists $placed_db]} {
  miss "no placed database $placed_db"
  exit 1
}
read_db $placed_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts [format "utilization after placement %.1f%%" [expr {100.0 * [cell_area $block] / [$core area]}]]

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced} {
  miss "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# SRAM
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
if {[llength $srams] != 1 || [[[lindex $srams 0] getMaster] getName] ne $sram_master} {
  miss "expected one $sram_master, found [llength $srams] macros"
} else {
  set sram [lindex $srams 0]
  set box [$sram getBBox]
  if {[$sram getOrient] ne "R0"} {
    miss "SRAM is in [$sram getOrient], not R0 with its pins facing south"
  } elseif {[$box yMax] != [$core yMax]} {
    miss [format "SRAM top edge is %.3f um from the core's north edge" [expr {([$core yMax] - [$box yMax]) / double($dbu)}]]
  } elseif {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin]} {
    miss "SRAM lies outside the core"
  } elseif {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    miss "SRAM is [$sram getPlacementStatus], not fixed"
  } else {
    pass "SRAM flush with the north edge, R0, fixed"
  }
}

# Pin sides and layers
set wrong_side {}
set high_pins {}
set max_layer [[[ord::get_db_tech] findLayer Metal4] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set side [expr {$name in $link_pins ? "west" : "east"}]
  if {($side eq "west" && [$box xMin] != [$die xMin]) || ($side eq "east" && [$box xMax] != [$die xMax])} {
    lappend wrong_side "$name (not $side)"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $max_layer} {
        lappend high_pins $name
      }
    }
  }
}
if {[llength $wrong_side]} {
  miss "pins on the wrong edge: $wrong_side"
} else {
  pass "link pins west, pins to the top east"
}
if {[llength $high_pins]} {
  miss "signal pins above Metal4: [lsort -unique $high_pins]"
} else {
  pass "signal pins on Metal4 or below"
}

# Supply pins
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          lappend layers [[$shape getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers eq "TopMetal1"} {
    pass "$supply pins on TopMetal1"
  } else {
    miss "$supply pins are on '$layers', not TopMetal1 alone"
  }
}

# Scan chain
# Buffers that repair adds on a chain net are followed; any other gate ends
# the trace, since the chain runs flop to flop.
proc chain_sinks {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out"} {
        lappend found [list port scan_out]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set cell [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match sg13g2_dllrq* $cell]} {
        lappend found [list latch $inst]
      } elseif {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      }
    }
  }
  return $found
}

proc driven_from_port {net port} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc clock_source {inst pin} {
  set inverted 0
  set net [[$inst findITerm $pin] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
  return [list unknown $inverted]
}

set scan_flops {}
set plain_flops {}
set bad_enable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
    if {![driven_from_port [[$inst findITerm SCE] getNet] scan_en]} {
      lappend bad_enable [$inst getName]
    }
  } elseif {[string match sg13g2_*lgcp_* $cell]} {
    if {![driven_from_port [[$inst findITerm SCE] getNet] scan_en]} {
      lappend bad_enable [$inst getName]
    }
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_dl* $cell]} {
    lappend plain_flops [$inst getName]
  }
}
if {[llength $plain_flops]} {
  miss "[llength $plain_flops] flops are not scan flops: [lrange $plain_flops 0 4]"
}
if {[llength $bad_enable]} {
  miss "[llength $bad_enable] scan flops or clock gates are not enabled by scan_en: [lrange $bad_enable 0 4]"
} else {
  pass "every scan flop and clock gate takes scan_en"
}

# Flop behind an output port, through buffers
proc port_flop {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

set chain {}
set lockups 0
set missing_lockups 0
set broken ""
set in_chain {}
set net [[$block findBTerm scan_in] getNet]
set previous "NULL"
set latched 0
while {1} {
  if {$net eq "NULL"} {
    set broken "the chain stops on an unconnected output after [llength $chain] flops"
    break
  }
  set sinks [chain_sinks $net]
  if {[llength $sinks] != 1} {
    set broken "net [$net getName] feeds [llength $sinks] chain inputs after [llength $chain] flops"
    break
  }
  lassign [lindex $sinks 0] kind object
  if {$kind eq "port"} {
    break
  }
  if {$kind eq "latch"} {
    incr lockups
    set net [[$object findITerm Q] getNet]
    set latched 1
    continue
  }
  if {[dict exists $in_chain $object]} {
    set broken "the chain loops at [$object getName]"
    break
  }
  dict set in_chain $object 1
  if {$previous ne "NULL"} {
    lassign [clock_source $previous CLK] from_port from_inverted
    lassign [clock_source $object CLK] to_port to_inverted
    if {$from_port ne $to_port && $from_inverted == $to_inverted && !$latched} {
      incr missing_lockups
    }
  }
  set latched 0
  lappend chain $object
  set previous $object
  set net [[$object findITerm Q] getNet]
}

if {$broken ne ""} {
  miss "scan chain from scan_in: $broken"
} elseif {[llength $chain] != [llength $scan_flops]} {
  miss "the chain from scan_in to scan_out holds [llength $chain] of [llength $scan_flops] scan flops"
} else {
  pass "one chain from scan_in to scan_out through all [llength $scan_flops] scan flops, $lockups lockup latches"
}
if {$missing_lockups} {
  miss "$missing_lockups clock tree changes along the chain have no lockup latch"
}
if {[llength $chain] && [regexp {sync[^./]*[./]stage1} [[lindex $chain end] getName]]} {
  miss "the chain ends on a synchronizer's first stage, [[lindex $chain end] getName]"
}

# The link output flops drive their pins with 1.5 ns to spare, so their
# scan successors must stand close by.
set successor_limit 50.0
set dbu [$block getDbUnitsPerMicron]
foreach port {spw_dout spw_sout} {
  set flop [port_flop $port]
  set position [lsearch -exact $chain $flop]
  if {$flop eq "NULL" || $position < 0} {
    miss "$port is not driven by a flop of the chain"
    continue
  }
  set next [lindex $chain [expr {$position + 1}]]
  if {$next eq ""} {
    continue
  }
  lassign [$flop getLocation] x1 y1
  lassign [$next getLocation] x2 y2
  set distance [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
  if {$distance > $successor_limit} {
    miss [format "the scan successor of the %s flop, %s, is %.0f um away" $port [$next getName] $distance]
  } else {
    pass [format "the scan successor of the %s flop is %.0f um away" $port $distance]
  }
}

# Spare cells
# Gates in every third of the core's width and in both halves of its
# height, and spare flops on every clock port.
source [file join [file dirname [info script]] check_spares.tcl]
lassign [check_spare_cells $block] spare_gates spare_flops
set thirds {}
set halves {}
foreach inst $spare_gates {
  lassign [$inst getLocation] x y
  dict set thirds [expr {min(2, 3 * ($x - [$core xMin]) / [$core dx])}] 1
  dict set halves [expr {min(1, 2 * ($y - [$core yMin]) / [$core dy])}] 1
}
if {[dict size $thirds] == 3 && [dict size $halves] == 2} {
  pass "spare gates in every third of the width and both halves of the height"
} else {
  miss "spare gates cover [dict size $thirds] of 3 thirds of the width and [dict size $halves] of 2 halves of the height"
}
set spare_ports {}
foreach inst $spare_flops {
  lassign [clock_source $inst CLK] port inverted
  dict incr spare_ports $port
}
set bare {}
foreach port $clock_ports {
  if {![dict exists $spare_ports $port]} {
    lappend bare $port
  }
}
if {[llength $bare]} {
  miss "no spare flop on [join $bare {, }]"
} else {
  pass "spare flops on every clock port: [join [lmap {port count} $spare_ports {string cat $count " " $port}] {, }]"
}

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all checks passed"
