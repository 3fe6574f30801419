# Revision 0x02 in metal: the patch netlist on release 1.5's spare cells

set_thread_count 4
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/6_eco_patch.txt w]
set max_loads 8

proc inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Spares and their tie nets are held by dont_touch, which odb obeys while
# connecting, so the hold is lifted for the move alone.
proc reconnect {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL"} {
      lappend held $object [$object isDoNotTouch]
      $object setDoNotTouch 0
    }
  }
  $iterm disconnect
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  foreach {object state} $held {
    $object setDoNotTouch $state
  }
}

# The tree of buffers and inverters that a net fans out through
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# The net that drives a tree through buffers and inverters
proc tree_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set source [driver $net]
    if {$source eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  error "eco: no root above [$net getName]"
}

# The global router follows every net created or changed from here on.
# Metal5 gets no capacity in the global route. The detailed router still
# used it on four nets (run release-1.6-eco: 30.8 um2 of Metal5 changed, and
# 35.3 um2 with Metal5 open).
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal5 1.0
global_route -start_incremental

# Patch netlist
# Yosys writes one cell a statement. Ports of rev2_patch are joined to the
# taps below, and its own wires become new nets.
set file [open $::env(PATCH_NETLIST)]
set text [read $file]
close $file
set patch_cells {}
foreach {match kind name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    dict set connections $pin [string trim $net]
  }
  lappend patch_cells [list $name $kind $connections]
}
puts $report "Patch netlist: [llength $patch_cells] cells"

# Spare flop for CONTROL[3]
# The unused clk_cfg spare flop nearest the CONTROL flops, on their clock tree
set control_flops {}
foreach candidate [$block getInsts] {
  if {[string match {u_cfg_regs.control*} [$candidate getName]]} {
    lappend control_flops $candidate
  }
}
if {[llength $control_flops] != 3} {
  error "eco: found [llength $control_flops] CONTROL flops, not 3"
}
set x 0
set y 0
foreach flop $control_flops {
  lassign [centre [$flop findITerm Q]] fx fy
  incr x $fx
  incr y $fy
}
set control_centre [list [expr {$x / 3}] [expr {$y / 3}]]
set clock_root [tree_root [[[lindex $control_flops 0] findITerm CLK] getNet]]
set protect_flop "NULL"
foreach candidate [$block getInsts] {
  if {![string match spare_flop* [$candidate getName]] || [[$candidate getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    continue
  }
  if {![string match *_tie_net [[[$candidate findITerm D] getNet] getName]]} {
    continue
  }
  if {[tree_root [[$candidate findITerm CLK] getNet]] ne $clock_root} {
    continue
  }
  set gap [distance [centre [$candidate findITerm Q]] $control_centre]
  if {$protect_flop eq "NULL" || $gap < $protect_gap} {
    set protect_flop $candidate
    set protect_gap $gap
  }
}
if {$protect_flop eq "NULL"} {
  error "eco: no free spare flop on the clock tree of CONTROL"
}
set protect_name [$protect_flop getName]
puts $report "CONTROL\[3\]: $protect_name, [microns $protect_gap] um from the CONTROL flops' centre"

# Taps
# The base is frozen, so its nets keep their names. Each tap is named with
# what it must drive or be driven by, and the stage stops if the base
# differs.
set extended_flop [inst {u_rmap_target.extended\[0\]$_DFFE_PN0P_}]
set extended_net [[$extended_flop findITerm Q] getNet]
set extended_check "NULL"
foreach iterm [$extended_net getITerms] {
  if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_nor4_1"} {
    set extended_check $iterm
  }
}
if {$extended_check eq "NULL"} {
  error "eco: no zero check on u_rmap_target.extended\[0\]"
}
set read_flop [inst {u_cfg_regs.reg_rdata\[3\]$_DFFE_PN0P_}]
set read_gate [[driver [[$read_flop findITerm D] getNet]] getInst]
set control_gate [[driver [[[lindex $control_flops 0] findITerm D] getNet]] getInst]

set taps [dict create \
  control_write_n [[$control_gate findITerm A2] getNet] \
  write_data [pin_net {u_rmap_target.bus_wdata\[3\]$_DFFE_PN0P_} Q] \
  protect [[$protect_flop findITerm Q] getNet] \
  read_access_n [[$read_gate findITerm A2] getNet] \
  control_selected [[[[driver [[$control_gate findITerm A2] getNet]] getInst] findITerm A] getNet] \
  read_data_next [[$read_flop findITerm D] getNet] \
  address_bit17 [pin_net {u_rmap_target.address\[17\]$_DFFE_PN0P_} Q] \
  instruction_write [pin_net {u_rmap_target.instruction\[5\]$_DFFE_PN0P_} Q] \
  instruction_verify [pin_net {u_rmap_target.instruction\[4\]$_DFFE_PN0P_} Q] \
  extended_bit $extended_net]

# The write enable must select all three CONTROL flops' data, the address
# decode must be the other input of its gate, and the read gate must hold
# its value while no read is done.
foreach flop $control_flops {
  set gate [[driver [[$flop findITerm D] getNet]] getInst]
  if {[[$gate findITerm A2] getNet] ne [dict get $taps control_write_n]} {
    error "eco: [$flop getName] is not selected by [[dict get $taps control_write_n] getName]"
  }
}
foreach {tap kind} {control_write_n sg13g2_nand2_1 read_access_n sg13g2_buf_1 control_selected sg13g2_nor2_1} {
  set source [driver [dict get $taps $tap]]
  if {[[[$source getInst] getMaster] getName] ne $kind} {
    error "eco: tap $tap ([[dict get $taps $tap] getName]) is driven by [[[$source getInst] getMaster] getName], not $kind"
  }
}
if {[[$read_gate getMaster] getName] ne "sg13g2_a22oi_1"} {
  error "eco: the read gate of reg_rdata\[3\] is [[$read_gate getMaster] getName]"
}

# Outputs of the patch: the pin that each one takes over
set takes [dict create \
  protect_next [$protect_flop findITerm D] \
  read_data_patched [$read_flop findITerm D] \
  extended_checked $extended_check]

puts $report "\nTaps"
dict for {tap net} $taps {
  puts $report [format "  %-20s %-40s %d loads" $tap [$net getName] [loads $net]]
}

# Spare gates
# A free spare is a spare_group gate whose inputs are all on a tie net.
proc free_spares {kind} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_group* [$inst getName]] || [[$inst getMaster] getName] ne $kind} {
      continue
    }
    set tied 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && ![string match *_tie_*_net [[$iterm getNet] getName]]} {
        set tied 0
      }
    }
    if {$tied} {
      lappend free $inst
    }
  }
  return $free
}

# Placement of the patch
# Each patch cell takes the nearest free spare of its kind to the pins of the
# nets that it joins: the taps' drivers, the pins that it takes over and the
# patch cells already placed. A cell that drives other patch cells waits for
# them. In the first trial, cells placed from their inputs first left the
# nand2 of the RMAP target's check halfway to the register file, with a
# 754 um wire from address[17].
set new_nets {}
set spare_of {}
set touched {}
proc net_of {name} {
  global taps new_nets block
  if {[dict exists $taps $name]} {
    return [dict get $taps $name]
  }
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create $block "rev2_net_[string trim $name _]"]
    if {$net eq "NULL"} {
      error "eco: cannot create a net for $name"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

set output_pins {X Y}
set pending $patch_cells
set table {}
while {[llength $pending]} {
  set waiting {}
  set placed_any 0
  foreach cell $pending {
    lassign $cell name kind connections
    set ready 1
    set points {}
    dict for {pin net_name} $connections {
      if {[dict exists $takes $net_name]} {
        lappend points [centre [dict get $takes $net_name]]
        continue
      }
      if {[dict exists $taps $net_name]} {
        foreach iterm [[dict get $taps $net_name] getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend points [centre $iterm]
          }
        }
        continue
      }
      # Between patch cells, a cell waits for the cells that it drives,
      # so that each chain is laid from its end back towards its taps.
      foreach other $patch_cells {
        lassign $other other_name other_kind other_connections
        if {$other_name eq $name} {
          continue
        }
        dict for {other_pin other_net} $other_connections {
          if {$other_net ne $net_name || ($pin in $output_pins) == ($other_pin in $output_pins)} {
            continue
          }
          if {[dict exists $spare_of $other_name]} {
            lappend points [centre [lindex [[dict get $spare_of $other_name] getITerms] 0]]
          } elseif {$pin in $output_pins} {
            set ready 0
          }
        }
      }
    }
    if {!$ready} {
      lappend waiting $cell
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    set target [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    set best "NULL"
    foreach spare [free_spares $kind] {
      if {[lsearch -exact [dict values $spare_of] $spare] >= 0} {
        continue
      }
      set gap [distance [centre [lindex [$spare getITerms] 0]] $target]
      if {$best eq "NULL" || $gap < $best_gap} {
        set best $spare
        set best_gap $gap
      }
    }
    if {$best eq "NULL"} {
      error "eco: no free spare $kind for patch cell $name"
    }
    dict set spare_of $name $best
    lappend table [list $name $kind [$best getName] $best_gap]
    set placed_any 1
  }
  if {!$placed_any && [llength $waiting]} {
    error "eco: patch cells [lmap cell $waiting {lindex $cell 0}] wait on each other"
  }
  set pending $waiting
}

# Connections
# Each used input leaves its tie net, the unused ones stay tied, and each
# output takes over the pin that the patch replaces. The replaced logic stays
# as it is, still driven.
foreach cell $patch_cells {
  lassign $cell name kind connections
  set spare [dict get $spare_of $name]
  dict for {pin net_name} $connections {
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $kind has no pin $pin"
    }
    if {[$iterm isInputSignal]} {
      lappend touched [$iterm getNet]
      reconnect $iterm [net_of $net_name]
    } else {
      set net [net_of $net_name]
      reconnect $iterm $net
      if {[dict exists $takes $net_name]} {
        set taken [dict get $takes $net_name]
        lappend touched [$taken getNet]
        reconnect $taken $net
      }
    }
    lappend touched [$iterm getNet]
  }
}

# Reset of CONTROL[3]
# A leaf of the reset tree of CONTROL[2:0] with room for one more load, the
# nearest to the flop
set reset_root [tree_root [[[lindex $control_flops 0] findITerm RESET_B] getNet]]
foreach flop $control_flops {
  if {[tree_root [[$flop findITerm RESET_B] getNet]] ne $reset_root} {
    error "eco: the CONTROL flops are on different reset trees"
  }
}
set reset_net "NULL"
foreach net [tree_nets $reset_root] {
  set resets 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      incr resets
    }
  }
  if {!$resets || [loads $net] >= $max_loads} {
    continue
  }
  set gap [distance [centre [driver $net]] [centre [$protect_flop findITerm RESET_B]]]
  if {$reset_net eq "NULL" || $gap < $reset_gap} {
    set reset_net $net
    set reset_gap $gap
  }
}
if {$reset_net eq "NULL"} {
  error "eco: no leaf of [$reset_root getName]'s tree has room for CONTROL\[3\]"
}
set reset_pin [$protect_flop findITerm RESET_B]
lappend touched [$reset_pin getNet] $reset_net
reconnect $reset_pin $reset_net
puts $report "CONTROL\[3\] reset: [$reset_net getName] of the tree of [$reset_root getName], its driver [microns $reset_gap] um away"

# Revision 0x02
# Bit 0 moves from its tie-high cell to its tie-low cell and bit 1 the other
# way.
foreach {bit from to pin} {0 u_high u_low L_LO 1 u_low u_high L_HI} {
  set old [[inst "u_cfg_regs.u_revision.g_bit\\\[$bit\\\].$from"] getITerms]
  set old_net "NULL"
  foreach iterm $old {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set old_net [$iterm getNet]
    }
  }
  if {$old_net eq "NULL"} {
    error "eco: revision bit $bit is not on its $from cell"
  }
  set new_cell [inst "u_cfg_regs.u_revision.g_bit\\\[$bit\\\].$to"]
  set new_output [$new_cell findITerm $pin]
  set net [$new_output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "u_cfg_regs.u_revision.g_bit\\\[$bit\\\].[string range $to 2 end]"]
    reconnect $new_output $net
  } elseif {[loads $net]} {
    error "eco: revision bit $bit has both cells in use"
  }
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      reconnect $iterm $net
    }
  }
  lappend touched $net $old_net
  puts $report "Revision bit $bit: from $from to $to"
}

# Nets left without loads
# A tie or revision cell left with nothing to drive keeps its net, so that
# the netlist still holds it, but loses the net's wire. Such a net is special
# for the reroute, since the router stops on a changed net whose one pin no
# guide reaches (DRT-0222). In run release-1.6-eco these nets were first
# removed, and sign-off counted their four cells as removed from the netlist.
# Nets go by name, so that the reroute takes them in the same order in every
# run.
set by_name {}
foreach net [lsearch -all -inline -not -exact $touched NULL] {
  dict set by_name [$net getName] $net
}
set kept {}
set idle {}
foreach name [lsort [dict keys $by_name]] {
  set net [dict get $by_name $name]
  if {[loads $net]} {
    lappend kept $net
    continue
  }
  puts $report "Net [$net getName] has no load left and keeps only its driver"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $net setSpecial
  $net setDoNotTouch $held
  lappend idle $net
}

set touched $kept

# Fanout
foreach net $touched {
  if {[loads $net] > $max_loads} {
    error "eco: net [$net getName] would carry [loads $net] loads, over $max_loads"
  }
}

puts $report "\nPatch cell           Kind             Spare                               Distance (um)"
foreach row $table {
  lassign $row name kind spare gap
  puts $report [format "  %-18s %-16s %-35s %8s" $name $kind $spare [microns $gap]]
}

# Reroute
# Only the touched nets lose their wires. The router repairs no antenna and
# inserts no diode, and no cell moves. It also reroutes neighbours of the
# changed nets, which the report below lists from the two layouts. Holding
# every other net as special wires was tried (run release-1.6-eco, trial 4),
# and left 8 Metal2 shorts at the spare pins, which the router could not
# clear without moving a neighbour, before it stopped with DRT-0300.
source $::env(PROJECT_ROOT)/flow/spw_router/eco_route.tcl
set violations [eco_reroute $touched 6_eco 0]
foreach net $idle {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $net clearSpecial
  $net setDoNotTouch $held
}
puts $report "\nnets_rerouted: [llength $touched] touched by the patch"
puts $report "detailed route violations: $violations"
if {$violations} {
  error "eco: $violations routing violations after the reroute"
}

write_db $::env(OBJECTS_DIR)/6_eco_routed.odb

# Wire length of the patch's nets, from their routed segments
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
puts $report "\nNet                                      Wire length (um)"
set total 0
foreach net $touched {
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: [$net getName] has no wire after the reroute"
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {![$shape isVia]} {
        set width [expr {[$shape xMax] - [$shape xMin]}]
        set height [expr {[$shape yMax] - [$shape yMin]}]
        incr length [expr {max($width, $height) - min($width, $height)}]
      }
    }
  }
  incr total $length
  puts $report [format "  %-40s %10s" [$net getName] [microns $length]]
}
puts $report [format "  %-40s %10s" total [microns $total]]

# Antennas
tee -file $::env(REPORTS_DIR)/6_eco_antenna.txt {check_antennas -verbose}
set antenna_nets [check_antennas]
puts $report "\ncheck_antennas: $antenna_nets nets break the rule"
close $report
if {$antenna_nets} {
  error "eco: $antenna_nets nets break the antenna rule after the reroute, see 6_eco_antenna.txt"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
