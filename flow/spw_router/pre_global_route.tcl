# Before global routing

# Layer adjustments
# Metal2 carries most pin access, and crowding it slows the detailed router
# far more than a longer path on the upper layers does.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Metal5 capacitance
# The platform's estimate is 0.086 fF/um. Fitted over the 1,884 routed nets
# longer than 200 um of the chip layout at commit b243412, the extraction
# gave 0.212 fF/um, and read-path nets whose global routes ran on Metal5
# came out at up to 2.3 times the estimate that their repair had used.
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 2.12E-04

source $::env(CHIP_DIR)/partition_antennas.tcl

# Hold at the partition, SRAM and scan inputs
# Repair at global routing is off for hold (see the configuration), so the
# few clk_core paths into the partitions that the diodes and legalisation
# left short at the fast corner get a delay cell each here. Both clocks of
# such a path are clk_core itself, which the two-corner session times
# correctly. The SRAMs want up to 1.0 ns of hold at the fast corner, and the
# bank enables from u_pktmem.sram_en, met by 0.04 ns here, missed by 0.20 ns
# once routed and extracted, so their inputs get a delay cell while they
# have less than 0.25 ns. The scan inputs count from the clock pin and must
# wait for the whole clock tree. The tree's repair left scan_in[1] 0.37 ns
# short at the slow corner, where it feeds a clk_link flop, so each path
# from a scan input gets as many delay cells as its miss needs. So does a
# path from a partition's output into the top, 52 of which missed hold by up
# to 0.35 ns at slow once the top's register trees were delayed to the
# partitions' flops (run chip-route-5), while its setup slack covers them.
estimate_parasitics -placement
set found {}
foreach path [find_timing_paths -path_delay min -slack_max 0.25 -group_path_count 2000 -endpoint_path_count 1] {
  lappend found [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set ::hold_cells 0
foreach entry $found {
  lassign $entry startpoint endpoint slack
  set end_pin [get_pins -quiet $endpoint]
  if {$end_pin eq "" || [[[sta::sta_to_db_pin $end_pin] getNet] isDoNotTouch]} {
    continue
  }
  set reference [get_property [get_cells -of_objects $end_pin] ref_name]
  set chained [expr {[string match scan_in* $startpoint] || [string match u_port*/* $startpoint]}]
  if {$chained} {
    set margin 0.25
  } elseif {$reference eq "spw_port"} {
    set margin 0.03
  } elseif {[string match RM_IHPSG13_* $reference]} {
    set margin 0.25
  } else {
    continue
  }
  if {$slack >= $margin} {
    continue
  }
  if {$chained} {
    set cells [expr {int(ceil(($margin - $slack) / 0.3))}]
    set delay_cell sg13g2_dlygate4sd3_1
    if {[get_property $end_pin slack_max] < $cells * 0.75 + 0.2} {
      continue
    }
  } else {
    set cells 1
    set delay_cell [expr {$slack < $margin - 0.11 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
  }
  for {set cell 0} {$cell < $cells} {incr cell} {
    incr ::hold_cells
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $endpoint] \
      -buffer_name input_hold_$::hold_cells -net_name input_hold_net_$::hold_cells
  }
}
detailed_placement
puts "pre_global_route: $::hold_cells delay cells at partition, SRAM and scan inputs"

# Setup only at global routing
# The flow's repair after global routing calls repair_timing_helper, which
# would repair hold as well. Setup is judged at the slow corner, where the
# divided clocks' latency is right, so the helper is redefined for this
# stage to repair setup alone. Without the repair the packet memory's read
# fan-out trees, built from placement estimates, drove 175 to 240 fF once
# routed around the banks (setup -6.02 ns).
proc ::repair_timing_helper {args} {
  set margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  log_cmd repair_timing -setup -setup_margin $margin -repair_tns 100 -verbose {*}$args
}
