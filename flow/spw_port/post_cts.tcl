# Timing repair after the clock tree

source /opt/signoff/sdc.tcl
source $::env(PROJECT_ROOT)/flow/clock_fanout.tcl
set ::clock_tree_built 1
estimate_parasitics -placement

# Fan-out of eight on every clock net (see flow/clock_fanout.tcl)
split_clock_fanout 8
estimate_parasitics -placement

# Gated store branches
# A store entry's bits lie in the read selects of their own bit columns, so
# the five or four flops behind one gate spread over 120 um (median) and up
# to 350 um. The gate's weak output took 0.21 to 0.58 ns to reach them at
# the slow corner in the first layout, and 393 ps of clock slew at typical.
# A buf_8 beside each gate drives its flops instead. Placed at the flops'
# centre, it left the gate a wire of up to 200 um to drive.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_buffers 0
foreach gate [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp_*" *] {
  set output [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]
  set pins [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {![llength $pins]} {
    continue
  }
  set box [[sta::sta_to_db_inst $gate] getBBox]
  incr gate_buffers
  insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 \
    -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name gated_clock_$gate_buffers -net_name gated_clock_net_$gate_buffers
}
estimate_parasitics -placement
puts "post_cts: $gate_buffers gated nets buffered"

# Gated against ungated clk_core flops
# The tree builder balances the gates' clock pins with the ungated flops, so
# the flops behind the gates come a gate and a buffer later. Buffers ahead
# of the register tree bring the ungated flops' mean arrival at the slow
# corner up to the gated ones'.
proc gated_flop {pin} {
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      return 0
    }
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match sg13g2_*lgcp_* $cell]} {
      return 1
    }
    if {![string match sg13g2_buf_* $cell]} {
      return 0
    }
    set net [get_nets -of_objects [get_pins [get_full_name [get_cells -of_objects $driver]]/A]]
  }
  return 0
}
proc core_means {} {
  set sums {0.0 0.0}
  set counts {0 0}
  foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[string match sg13g2_*lgcp_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set index [gated_flop $pin]
    lset sums $index [expr {[lindex $sums $index] + [get_property $pin arrival_max_rise]}]
    lset counts $index [expr {[lindex $counts $index] + 1}]
  }
  if {[lindex $counts 1] == 0} {
    error "post_cts: no flop behind a clock gate"
  }
  return [list [expr {[lindex $sums 0] / [lindex $counts 0]}] [expr {[lindex $sums 1] / [lindex $counts 1]}]]
}
set register_root {}
foreach cell [get_cells -quiet clkbuf_regs_*] {
  if {[get_name [get_property [get_pins [get_full_name $cell]/A] clocks]] eq "clk_core"} {
    lappend register_root $cell
  }
}
if {[llength $register_root] != 1} {
  error "post_cts: expected one clk_core register tree, found [llength $register_root]"
}
set root_input [get_pins [get_full_name $register_root]/A]
set root_box [[sta::sta_to_db_inst $register_root] getBBox]
set stage 0
lassign [core_means] ungated gated
while {$gated - $ungated > 0.04 && $stage < 20} {
  incr stage
  insert_buffer -load_pins $root_input -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$root_box xMin] / double($dbu)}] [expr {[$root_box yMin] / double($dbu)}]] \
    -buffer_name clk_core_regs_balance_$stage -net_name clk_core_regs_balance_$stage
  estimate_parasitics -placement
  lassign [core_means] ungated gated
}
puts [format "post_cts: clk_core register tree takes %d balance buffers, mean arrival %.3f ns ungated, %.3f ns gated" $stage $ungated $gated]

# Tree balance
# The top divides clk_link and clk_cfg from clk_core with aligned edges and
# holds the three clock pins level, so every tree here must end at one
# insertion. The gated store branch (tree, gate, buf_8) is the longest, and
# the shallower clk_link and clk_cfg trees get buffers ahead of their roots
# up to the clk_core mean at the slow corner. Without them the clk_cfg
# status outputs miss hold in scan shift, where every tree carries clk_scan
# and the port budgets count from its mean arrival.
#
# Placement estimates put clk_core 0.05 ns later against the other two
# than the routed extraction does (release 1.4: means of 1.405, 1.485 and
# 1.440 ns estimated, 1.302, 1.429 and 1.389 ns routed), because the gated
# branches carry the long leaf wires. The target is lowered by that much.
# A buffer is added only while the last step still fits below the target,
# so the gated branch stays the latest and sets the partition's insertion.
set routed_offset 0.05
set target [expr {[mean_clock_arrival clk_core slow] - $routed_offset}]
foreach clock {clk_link clk_cfg} {
  set pin_box [[$block findBTerm $clock] getBBox]
  set location [list [expr {double([$pin_box xMin]) / $dbu - 20}] [expr {double([$pin_box yCenter]) / $dbu}]]
  set arrival [mean_clock_arrival $clock slow]
  set step 0.12
  set stage 0
  while {$target - $arrival >= $step && $stage < 40} {
    incr stage
    insert_buffer -net $clock -buffer_cell sg13g2_buf_4 -location $location \
      -buffer_name ${clock}_balance_$stage -net_name ${clock}_balance_$stage
    estimate_parasitics -placement
    set previous $arrival
    set arrival [mean_clock_arrival $clock slow]
    set step [expr {$arrival - $previous}]
  }
  puts [format "post_cts: %s takes %d balance buffers, mean arrival %.3f ns against %.3f ns" $clock $stage $arrival $target]
}

# Receive SRAM's read port
# Port B of the SRAM, its clk_core read port, hangs on the clk_core macro
# tree beside the clock gates, whose pins lead the flops by a gate and a
# buffer, and the flat skew counts that pin as it arrives. Buffers beside
# it bring it to within half a step of the clk_core mean at the slow
# corner. Measured against the clk_link mean instead, it kept 0.39 ns ahead
# of the clk_core flops once clk_link came down, and set a flat clk_core
# skew of 0.743 ns at slow.
set sram_pin [get_pins u_rxbuf.u_sram.u_macro/B_CLK]
set sram_box [[sta::sta_to_db_pin $sram_pin] getBBox]
set core_mean [mean_clock_arrival clk_core slow]
set stage 0
while {$core_mean - [get_property $sram_pin arrival_max_rise] > 0.06 && $stage < 12} {
  incr stage
  insert_buffer -load_pins $sram_pin -buffer_cell sg13g2_buf_4 \
    -location [list [expr {[$sram_box xMin] / double($dbu)}] [expr {[$sram_box yMin] / double($dbu) - 10.0}]] \
    -buffer_name sram_read_balance_$stage -net_name sram_read_balance_$stage
  estimate_parasitics -placement
}
puts [format "post_cts: SRAM port B takes %d balance buffers, arrival %.3f ns against a clk_core mean of %.3f ns" $stage [get_property $sram_pin arrival_max_rise] $core_mean]
detailed_placement

# Repair
# Port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again first. The
# flow has unset SDC_FILE by now, and PARTITION_SDC names the file.
read_sdc $::env(PARTITION_SDC)
estimate_parasitics -placement

# Hold is repaired here to 0.15 ns rather than the shared 0.03 ns. The
# receive SRAM's inputs need 0.14 ns of hold behind its balanced clock, and
# with 0.03 ns they missed by up to 0.065 ns once the routed layout was
# extracted at minimum RC.
set ::env(HOLD_SLACK_MARGIN) 0.15

# The SRAM's hold times reach 0.33 ns and grow with the slew at its pins.
# With the margin above, two byte-mask inputs still came out 3 ps short
# after detailed routing, so its clock pins get another 0.25 ns of hold
# uncertainty for the repair. The flow's SDC keeps it to global routing.
set_clock_uncertainty -hold 0.30 [get_pins {u_rxbuf.u_sram.u_macro/A_CLK u_rxbuf.u_sram.u_macro/B_CLK}]
repair_timing_helper
detailed_placement
check_placement -verbose
check_clock_fanout 8
