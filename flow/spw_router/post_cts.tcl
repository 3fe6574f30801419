# Timing repair after the clock tree
# The divided clocks' latency exists only once the tree is built, so the
# constraints are read again with the tree marked built before repair. The
# flow has unset SDC_FILE by now, so the path comes from CHIP_SDC.

set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)

estimate_parasitics -placement

# Dividers at the root
# The tree builder takes the two divider flops for register sinks and
# clocks them at the leaves, which adds the whole clk_core tree to clk_link
# and clk_cfg. They stand beside the clock root, so their clock pins go back
# on the root net.
source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/clock_fanout.tcl
source $::env(CHIP_DIR)/clock_lib.tcl
set block [ord::get_db_block]
set core_root [[[$block findInst u_clk_rst_ctrl.u_mux_core.u_cell] findITerm X] getNet]
set dividers {}
foreach inst [$block getInsts] {
  if {[string match u_clk_rst_ctrl.link_phase* [$inst getName]] || [string match u_clk_rst_ctrl.cfg_phase* [$inst getName]]} {
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $core_root
    lappend dividers [$inst getName]/CLK
  }
}
if {[llength $dividers] != 2} {
  error "expected two divider flops, found $dividers"
}
estimate_parasitics -placement

# Divided clocks against clk_core
# Delay cells at the root of an early divided tree bring its registers' mean
# arrival at the slow corner to the latest of the three, so that crossings
# see little skew. The clk_core root is left alone: cells there delay every
# partition pin and the dividers' own clock too, and in one build three of
# them put 0.59 ns on the whole chip's insertion. The register trees are
# brought to the partitions' flops further down in any case.
set roots {
  clk_core u_clk_rst_ctrl.u_mux_core.u_cell
  clk_link u_clk_rst_ctrl.u_mux_link.u_cell
  clk_cfg u_clk_rst_ctrl.u_mux_cfg.u_cell
}
set balanced_roots [lrange $roots 2 end]
proc clock_means {roots} {
  set means {}
  foreach {clock root} $roots {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  return $means
}

set means [clock_means $roots]
puts "post_cts: mean register arrival at slow before balancing: $means"
set latest [tcl::mathfunc::max {*}[dict values $means]]
set added 0
set dbu [$block getDbUnitsPerMicron]
foreach {clock root} $balanced_roots {
  for {set round 0} {$round < 12} {incr round} {
    set gap [expr {$latest - [dict get [clock_means $roots] $clock]}]
    if {$gap < 0.08} {
      break
    }
    set chosen [lindex [pick_delay_cell $gap] 0]
    set driver [get_pins $root/X]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      if {[get_full_name $pin] ni $dividers} {
        lappend loads $pin
      }
    }
    lassign [[$block findInst $root] getLocation] x y
    incr added
    insert_buffer -buffer_cell $chosen -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 3.78}]] \
      -buffer_name ${clock}_balance_$added -net_name ${clock}_balanced_$added
    estimate_parasitics -placement
  }
}
puts "post_cts: $added balancing cells, mean register arrival at slow after: [clock_means $roots]"

# Partitions and SRAMs against the top's registers
# A partition's flops see its clock pin's arrival plus the partition's own
# insertion, which its slow view gives as min and max clock tree paths. In
# the layout of 2c43bf4 they came 0.3 to 1.1 ns after the top's flops at the
# slow corner, and the SRAMs on the macro tree 0.6 to 1.0 ns before them, so
# clk_core had 1.9 ns of skew in the flat timing. Each register tree of the
# top is therefore delayed at its root buffer to the latest partition's
# flops, and each SRAM clock pin to 0.4 ns before them. The SRAMs keep that
# much of an early clock for their hold times of up to 1.0 ns. The estimates
# here differ from the routed wires by up to 0.9 ns from branch to branch,
# so eco_clock.tcl balances the trees again on the routed database.
proc delay_chain_to {pin target measure label dbu} {
  set added 0
  for {set round 0} {$round < 16} {incr round} {
    set gap [expr {$target - [eval $measure]}]
    if {$gap < 0.08} {
      break
    }
    set chosen [lindex [pick_delay_cell $gap] 0]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr ::skew_cells
    insert_buffer -buffer_cell $chosen -load_pins $pin \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name ${label}_skew_$::skew_cells -net_name ${label}_skew_net_$::skew_cells
    estimate_parasitics -placement
    incr added
  }
  return $added
}

# Partition clock pins
# Each partition clock pin gets a buffer of its own beside it. The tree's
# leaf otherwise reaches the 0.12 pF pin over a long wire, whose estimate
# here was up to 0.9 ns later than the routed and extracted wire (run
# chip-route-6), and the routed balancing in eco_clock.tcl needs every
# partition pin on a net of its own.
set partition_buffers 0
foreach clock {clk_core clk_link clk_cfg} {
  foreach pin [get_pins -quiet "*/$clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "spw_port"} {
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    incr partition_buffers
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_16 \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
      -buffer_name partition_clock_$partition_buffers -net_name partition_clock_net_$partition_buffers
  }
}
if {$partition_buffers != 12} {
  error "post_cts: expected 12 partition clock pins, buffered $partition_buffers"
}

# Partition clock pins on a far leaf
# The tree builder clusters a partition pin with whatever sinks its region
# holds, and in one build it hung u_port1's clk_core pin on a leaf in the
# north band, 930 um from the pin, which took 4.4 mm of wire there and back.
# The stage after routing pads the other branches up to such a pin at the
# slow corner, but wire and cells scale apart between corners, and at fast
# the pin came 0.18 ns after the partition's other two clock pins. A pin
# buffer whose driver stands more than 700 um away, about a partition's
# height, takes its input from the buffer of its own tree path that stands
# nearest it, if that one drives fewer than eight loads; the padding after
# routing then sets its arrival.
proc tree_path_drivers {iterm} {
  set drivers {}
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]]} {
      break
    }
    lappend drivers $driver
    set iterm [[$driver getInst] findITerm A]
  }
  return $drivers
}
proc manhattan {first second} {
  lassign [[$first getInst] getLocation] x1 y1
  lassign [[$second getInst] getLocation] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
set retapped 0
foreach port {1 2 3 4} {
  foreach clock {clk_core clk_link clk_cfg} {
    set pin [[$block findInst u_port$port] findITerm $clock]
    set output [[$pin getNet] getFirstOutput]
    set buffer [$output getInst]
    set input [$buffer findITerm A]
    set drivers [tree_path_drivers $input]
    if {![llength $drivers]} {
      continue
    }
    set leaf [lindex $drivers 0]
    if {[manhattan $leaf $output] <= 700 * $dbu} {
      continue
    }
    set nearest $leaf
    foreach driver [lrange $drivers 1 end] {
      if {[manhattan $driver $output] < [manhattan $nearest $output] && [llength [[$driver getNet] getITerms]] < 9} {
        set nearest $driver
      }
    }
    if {$nearest eq $leaf} {
      continue
    }
    $input disconnect
    $input connect [$nearest getNet]
    incr retapped
    puts [format "post_cts: u_port%d/%s taken from %s at %.0f um to %s at %.0f um" $port $clock \
      [[$leaf getInst] getName] [expr {[manhattan $leaf $output] / double($dbu)}] \
      [[$nearest getInst] getName] [expr {[manhattan $nearest $output] / double($dbu)}]]
  }
}
puts "post_cts: $retapped partition clock pins moved off a far leaf"
estimate_parasitics -placement

set insertion [level_insertion [partition_insertion $::env(PARTITION_VIEWS)/spw_port_slow.lib]]
set target [tcl::mathfunc::max {*}[dict values [clock_means $roots]]]
foreach clock {clk_core clk_link clk_cfg} {
  foreach pin [get_pins -quiet "*/$clock"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne "spw_port"} {
      continue
    }
    set target [expr {max($target, [get_property $pin arrival_max_rise] + [dict get $insertion $clock])}]
  }
}
puts [format "post_cts: partitions' flops at slow up to %.3f ns, own insertion %s" $target $insertion]

set ::skew_cells 0
foreach inst [get_cells -quiet clkbuf_regs_*] {
  set input [get_pins [get_full_name $inst]/A]
  set clocks [get_property $input clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  delay_chain_to $input $target [list mean_clock_arrival $clock slow] registers $dbu
}
puts "post_cts: $::skew_cells delay cells ahead of the register trees, mean arrival at slow [clock_means $roots]"

set sram_cells 0
foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  incr sram_cells [delay_chain_to $pin [expr {$target - 0.4}] [list get_property $pin arrival_max_rise] sram $dbu]
}
puts "post_cts: $sram_cells delay cells at SRAM clock pins"

# Clock root drive
# The clk_core mux is a mux2_2, and its net reaches the two dividers and the
# tree's first cell across some 180 fF, which gave 350 ps of clock slew at
# the typical corner against 150 ps. A buf_16 beside the mux drives that net
# instead. The dividers sit behind it as well, so all three clocks move
# together.
set mux_location [[$block findInst u_clk_rst_ctrl.u_mux_core.u_cell] getLocation]
insert_buffer -net [$core_root getName] -buffer_cell sg13g2_buf_16 \
  -location [list [expr {[lindex $mux_location 0] / double($dbu)}] [expr {[lindex $mux_location 1] / double($dbu) - 3.78}]] \
  -buffer_name clk_core_root_drive -net_name clk_core_root_driven
estimate_parasitics -placement

# SRAM clock pins
# The macro tree reaches some banks across several hundred microns of wire,
# and a bank's A_CLK saw 0.41 ns of slew at the fast corner against its
# 0.38 ns limit. Each SRAM clock pin gets a buffer of its own beside it.
set sram_buffers 0
foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
  if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  set box [$iterm getBBox]
  incr sram_buffers
  insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
    -buffer_name sram_clock_$sram_buffers -net_name sram_clock_net_$sram_buffers
}
puts "post_cts: $sram_buffers SRAM clock pins buffered"
estimate_parasitics -placement

# Fan-out of eight on every clock net (see flow/clock_fanout.tcl)
split_clock_fanout 8
estimate_parasitics -placement

# Link inputs
# Each receive clock is Din xor Sin, formed beside the pads, and Din and Sin
# go on to the partition's sampling flops. A delay cell that hold repair put
# on Din (0.72 ns at slow, run chip-route-6) shifted the data against its
# own clock and cost 0.33 ns of the 6 ns outside budget in flat timing,
# while hold without it has about 0.4 ns to spare at the fast corner. The
# pad nets are therefore left as they are.
foreach port {1 2 3 4} {
  foreach signal {din sin} {
    set_dont_touch [get_nets -of_objects [get_pins u_pad_spw_$signal$port/p2c]]
  }
}

# Receive clock lead
# Din's change reaches the partition's spw_din pin through its pad alone,
# and the edge it forms reaches the rx_clk pin through the same pad, the XOR
# and the mux. That left Din 0.3 ns ahead of its edge at the fast corner in
# run chip-route-7, where the partition's view and the like-edge uncertainty
# ask about 0.95 ns. A delay chain between each XOR and its mux, which only
# the recovered clock passes, makes up the lead. It grows until the
# multicycle-0 check at the partition pin has the margin below at both
# corners, since the uncertainty does not scale with the corner while the
# cells do.
set lead_margin 0.25
set lead_cells 0
foreach port {1 2 3 4} {
  set data_pin [get_pins u_port$port/spw_din]
  set mux_input [get_pins u_rx_clk_rec$port.u_mux.u_cell/A0]
  set box [[sta::sta_to_db_pin $mux_input] getBBox]
  for {set round 0} {$round < 8} {incr round} {
    set slack [get_property $data_pin slack_max]
    if {$slack >= $lead_margin} {
      break
    }
    set chosen [expr {$lead_margin - $slack > 0.3 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    incr lead_cells
    insert_buffer -buffer_cell $chosen -load_pins $mux_input \
      -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name rx_lead_$lead_cells -net_name rx_lead_net_$lead_cells
    estimate_parasitics -placement
  }
  puts [format "post_cts: port %d Din lead slack %.3f ns" $port [get_property $data_pin slack_max]]
  if {[get_property $data_pin slack_max] < $lead_margin} {
    error "post_cts: the Din lead of port $port stays short"
  }
}
puts "post_cts: $lead_cells delay cells ahead of the receive-clock muxes"

# Hold between clk_core and the divided clocks
# With both corners in this session, clk_link and clk_cfg take the slow
# corner's latency up to their dividers at the fast corner too, so their
# crossings with clk_core read short of hold there that are met. In release
# 1.4 the path from u_rmap_port0.cmd_wr_ptr[2] to cmd_char[8] read -0.57 ns
# at fast here (clk_cfg at 3.48 ns against 2.47 ns in a session of the fast
# corner alone) and got two delay cells, 1.42 ns at slow, which left its
# setup +0.065 ns at sign-off. Those crossings are left out of this repair,
# and the ECO repairs any that miss in its sessions of one corner.
# Only the top's registers are left out. The ports' input delays are
# referenced to clk_core, and when they were cut too the chains' first scan
# flops on the divided clocks got no delay cells here and missed hold by
# 3.3 ns in func, which the ECO could not mend (run release-1.5-candidate).
set core_registers [all_registers -clock [get_clocks clk_core]]
set divided_registers [all_registers -clock [get_clocks {clk_link clk_cfg}]]
set_false_path -hold -from $core_registers -to $divided_registers
set_false_path -hold -from $divided_registers -to $core_registers
repair_timing_helper

# Weak drivers
# The resizer keeps a single-strength cell while it stays inside Liberty's
# limits (2.5 ns and 0.3 pF at slow, less our margins). In release 1.4 a
# buf_1 and a nand2_1 on the top path into u_rmap_port0.cmd_char[8] drove
# 236 and 160 fF once routed, with 1.49 and 1.48 ns of slew at slow, and
# the path met setup by only 0.065 ns. The estimates here run short of the
# routed figures. On that build a single-strength cell's routed slew was
# 1.1 times this estimate at the median and 1.5 times at the 90th
# percentile, and setup slack lost 0.31 ns at the median and 1.33 ns at the
# 99th percentile by the routed database. A cell with over 0.75 ns of slew
# here on a path with under 1.5 ns of setup slack therefore goes up one
# size. On release 1.4's tree database that chose 58 cells, and the 28 it
# sized include all seven sizable cells that ended with over 1 ns of slew
# and under 0.5 ns of setup. The kit has no larger o21ai, nand3, nand4,
# a221oi, a22oi, xor2 or xnor2, so those are counted and left to the ECO.
# The crossings' hold exceptions are still set here, so the hold guard does
# not read the false shorts of this session. A size-up took up to 0.41 ns
# of hold at fast through its cell in that trial, so a cell with less than
# 0.45 ns of hold keeps its size.
set weak_slew 0.75
set weak_setup 1.5
set weak_hold 0.45
set chosen {}
set no_larger {}
set left 0
set kept_for_hold 0
set examined 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(sg13g2_\w+)_1$} $master -> family] || [string match sg13g2_dlygate* $master]} {
    continue
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  if {![llength $outputs]} {
    continue
  }
  incr examined
  set slew 0.0
  set setup 1e30
  set hold 1e30
  foreach pin $outputs {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  if {$slew <= $weak_slew || $setup >= $weak_setup} {
    continue
  }
  set larger ${family}_2
  set usable [expr {[[ord::get_db] findMaster $larger] ne "NULL"}]
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $larger]} {
      set usable 0
    }
  }
  if {!$usable} {
    dict incr no_larger $master
    incr left
    continue
  }
  if {![llength [get_lib_cells -quiet */$larger]]} {
    error "post_cts: $larger has a layout but no Liberty cell, so [get_full_name $inst] cannot be sized"
  }
  set line [format "%s %s, slew %.2f ns, setup %.3f ns, hold %.3f ns" [get_full_name $inst] $master $slew $setup $hold]
  if {$hold < $weak_hold} {
    incr kept_for_hold
    puts "post_cts: kept $line"
    continue
  }
  lappend chosen $inst $larger $line
}
if {!$examined} {
  error "post_cts: no single-strength cell found to judge"
}

# Resizing drops the estimated wires of the nets it touches until they are
# estimated again, so every cell is chosen before any is resized.
set counts {}
foreach {inst larger line} $chosen {
  replace_cell $inst [lindex [get_lib_cells */$larger] 0]
  if {[[[sta::sta_to_db_inst $inst] getMaster] getName] ne $larger} {
    error "post_cts: [get_full_name $inst] did not become $larger"
  }
  dict incr counts [get_property $inst ref_name]
  puts "post_cts: sized up $line"
}
estimate_parasitics -placement
puts "post_cts: [expr {[llength $chosen] / 3}] weak drivers sized up to $counts, $kept_for_hold kept for hold, $left with no larger size ($no_larger)"

unset_path_exceptions -hold -from $core_registers -to $divided_registers
unset_path_exceptions -hold -from $divided_registers -to $core_registers
detailed_placement
check_placement -verbose
check_clock_fanout 8
