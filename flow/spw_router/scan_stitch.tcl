# Chains 0 and 1 through the top's own flops, stitched by location after
# global placement

# Spare cells first, so that the spare flops join the chains
source $::env(CHIP_DIR)/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock root and active edge of a flop, traced back through inverters,
# buffers and clock gates to the clock mux or pad that starts its tree
proc clock_root {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell_name [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell_name]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*buf_* $cell_name]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $cell_name]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list [[$driver getInst] getName] $inverted]
    }
  }
  error "no clock root found for [$inst getName]"
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst reference} {
  $inst setLocation [[$reference getBBox] xMin] [[$reference getBBox] yMin]
  $inst setPlacementStatus PLACED
}

# Scan flops by clock tree
# The clk_core tree comes last, so that no lockup latch is clocked by it.
# A latch counts by its falling edge. At the slow corner clk_core falls
# about 0.8 ns late at its sinks, while clk_scan's duty cycle is corrected
# behind its pad, so a clk_core latch balanced in functional mode would
# come that much early in shift. The divided clocks leave their dividers
# with an even duty cycle.
set roots {
  u_clk_rst_ctrl.u_mux_cfg.u_cell
  u_clk_rst_ctrl.u_mux_link.u_cell
  u_clk_rst_ctrl.u_mux_core.u_cell
}
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_root $inst] root inverted
  if {$root ni $roots} {
    error "scan flop [$inst getName] is clocked from $root"
  }
  dict lappend groups [list $inverted $root] $inst
}

# Snake through each group
# The band height comes from the group's spread and size, which keeps the
# chain short over the whole core. Falling-edge flops come first, since
# behind a rising-edge flop one would merge with it into one shift stage.
set ordered {}
set ordered_group {}
foreach inverted {1 0} {
  foreach root $roots {
    set key [list $inverted $root]
    if {![dict exists $groups $key]} {
      continue
    }
    set members [dict get $groups $key]
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $members {
      lassign [$inst getLocation] x y
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x)}]
      set y1 [expr {max($y1, $y)}]
    }
    set spread [expr {double($x1 - $x0 + $dbu) * ($y1 - $y0 + $dbu)}]
    set band_height [expr {max(15.12 * $dbu, min(100.0 * $dbu, sqrt(3.0 * $spread / [llength $members])))}]
    set ranked {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set band [expr {int(($y - $y0) / $band_height)}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend ranked [list $band $along $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
      lappend ordered [lindex $entry 2]
      lappend ordered_group $key
    }
  }
}

# Synchronizers stay whole
# A synchronizer's first stage may hold a metastable value, so its only
# successor in the chain is its own second stage, which its Q already feeds.
set first_stage {sync[^./]*[./]stage1}
set second_stages {}
foreach inst $ordered key $ordered_group {
  set name [$inst getName]
  if {[regexp $first_stage $name]} {
    regsub {stage1} $name stage2 partner
    set partner [$block findInst $partner]
    if {$partner ne "NULL" && [[$partner getMaster] findMTerm SCD] ne "NULL"} {
      dict set second_stages $name $partner
    }
  }
}
set chain_flops {}
set chain_keys {}
foreach inst $ordered key $ordered_group {
  if {$inst in [dict values $second_stages]} {
    continue
  }
  lappend chain_flops $inst
  lappend chain_keys $key
  if {[dict exists $second_stages [$inst getName]]} {
    lappend chain_flops [dict get $second_stages [$inst getName]]
    lappend chain_keys $key
  }
}

# Two chains of equal length
set half [expr {([llength $chain_flops] + 1) / 2}]
set chains [list \
  [list [lrange $chain_flops 0 [expr {$half - 1}]] [lrange $chain_keys 0 [expr {$half - 1}]]] \
  [list [lrange $chain_flops $half end] [lrange $chain_keys $half end]]]

set lockups 0
foreach chain_index {0 1} chain $chains {
  lassign $chain flops keys

  # No chain ends on a synchronizer's first stage: the last flop trades
  # places with the latest one that may end it.
  set last [expr {[llength $flops] - 1}]
  set position $last
  while {$position > 0 && ([regexp $first_stage [[lindex $flops $position] getName]] || [lindex $flops $position] in [dict values $second_stages])} {
    incr position -1
  }
  if {$position != $last} {
    set moved [lindex $flops $position]
    set moved_key [lindex $keys $position]
    set flops [lreplace $flops $position $position]
    set keys [lreplace $keys $position $position]
    lappend flops $moved
    lappend keys $moved_key
  }

  # Stitch
  set previous_net [[[$block findInst u_pad_scan_in$chain_index] findITerm p2c] getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block pad_scan_in_$chain_index]
    [[$block findInst u_pad_scan_in$chain_index] findITerm p2c] connect $previous_net
  }
  set previous_inst "NULL"
  set previous_key {}
  foreach inst $flops key $keys {
    # Where the chain moves to another clock tree with the same active edge,
    # a latch that is open while the launching clock is low holds the data
    # over the skew between the trees.
    if {$previous_inst ne "NULL" && [lindex $previous_key 1] ne [lindex $key 1] && [lindex $previous_key 0] == [lindex $key 0]} {
      incr lockups
      set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] scan_lockup_$lockups]
      set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie_$lockups]
      set tie_net [odb::dbNet_create $block scan_lockup_reset_$lockups]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [output_net $latch Q scan_lockup_q_$lockups]
      place_beside $latch $inst
      place_beside $tie $inst
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst Q [$inst getName]_scan_q]
    set previous_inst $inst
    set previous_key $key
  }

  # scan_out takes the last flop through a buffer. The tie cell that held
  # it low in the RTL, one for each pad since the floorplan, goes.
  set pad_input [[$block findInst u_pad_scan_out$chain_index] findITerm c2p]
  set tied_net [$pad_input getNet]
  $pad_input disconnect
  if {$tied_net ne "NULL" && [llength [$tied_net getITerms]] == 1} {
    set tie [[lindex [$tied_net getITerms] 0] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      error "scan_out\[$chain_index\] was driven by [$tie getName], not by a tie cell"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_out_buffer$chain_index]
  set out_net [odb::dbNet_create $block scan_out_chain$chain_index]
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $out_net
  $pad_input connect $out_net
  place_beside $buffer $previous_inst
  puts "scan_stitch: chain $chain_index of [llength $flops] flops, from [[lindex $flops 0] getName] to [$previous_inst getName]"
}

# Scan outputs in functional mode
# Each scan_out pad takes its chain end through an AND with test_mode, so
# the pads and their 10 pF stay low in functional mode instead of following
# the last flop of a chain at clk_core rate. With test_mode held low the
# outputs are then constant in that mode and carry no timing path. The
# gates stand at the core's edge by their pads.
set core [$block getCoreArea]
proc core_edge_location {inst core} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 10000)}]
  return [list $x $y]
}

# test_mode drive
# The SDC holds test_mode constant, so the repair never buffers its net,
# and the pad alone drove the clock muxes, every reset synchronizer and the
# receive clocks' muxes across the chip with 3.7 ns of slew at the slow
# corner (limit 1.2 at the pad). A buf_16 beside the pad now drives them all.
set test_mode_pad [$block findInst u_pad_test_mode]
set pad_net [[$test_mode_pad findITerm p2c] getNet]
set enable_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] test_mode_buffer]
set enable_net [odb::dbNet_create $block test_mode_buffered]
foreach iterm [$pad_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}
[$enable_buffer findITerm A] connect $pad_net
[$enable_buffer findITerm X] connect $enable_net
$enable_buffer setLocation {*}[core_edge_location $test_mode_pad $core]
$enable_buffer setPlacementStatus PLACED

foreach chain_index {0 1 2 3 4 5} {
  set pad [$block findInst u_pad_scan_out$chain_index]
  set pad_input [$pad findITerm c2p]
  set chain_net [$pad_input getNet]
  set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_out_gate$chain_index]
  set gated_net [odb::dbNet_create $block scan_out_gated$chain_index]
  $pad_input disconnect
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm X] connect $gated_net
  $pad_input connect $gated_net
  $gate setLocation {*}[core_edge_location $pad $core]
  $gate setPlacementStatus PLACED
}

global_connect

puts "scan_stitch: $lockups lockup latches"
