# Clock balancing on the routed database, the first step of the ECO stage
# The estimates at the clock tree stage put the partitions' clk_core pins up
# to 0.9 ns later than the routed wires did, and a bank's branch 0.3 ns, so
# the flat skew at slow was 1.5 ns in run chip-route-6. Here, on the slow
# corner's extraction, every group of sinks on one driver is padded with
# delay cells until its latest sink is within the window of the latest sink
# of all three clocks. A partition counts with its view's insertion added to
# its pin, and an SRAM clock pin 0.4 ns early, the offset its hold times
# want. The new cells are legalized with every other cell locked, and
# eco.tcl routes them with its own changes.

# Slow corner extraction, as in eco.tcl, in a session of its own: the
# detailed router read jogs into the wires at macro pins after an extraction
# in its own session (DRT-1010).
if {[info exists ::env(ECO_CLOCK_EXTRACT)]} {
  read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
  foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(OBJECTS_DIR)/eco_clock_slow.spef
  exit
}
set ::env(ECO_CLOCK_EXTRACT) 1
exec [info nameofexecutable] -no_init -no_splash -exit -threads 8 [file normalize [info script]] >& $::env(LOG_DIR)/5_4_clock_extraction.log
unset ::env(ECO_CLOCK_EXTRACT)

set_thread_count 8
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
read_spef $::env(OBJECTS_DIR)/eco_clock_slow.spef
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(CHIP_DIR)/clock_lib.tcl
source $::env(CHIP_DIR)/eco_route.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set window 0.15
set sram_offset 0.4
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion [partition_insertion $::env(PARTITION_VIEWS)/spw_port_slow.lib]

# Sinks and what counts as their arrival
proc clock_sinks {insertion sram_offset} {
  set sinks {}
  foreach clock {clk_core clk_link clk_cfg} {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master eq "spw_port" || [string match RM_IHPSG13_* $master]} {
        continue
      }
      if {[string match u_clk_rst_ctrl.link_phase* [get_full_name $cell]] || [string match u_clk_rst_ctrl.cfg_phase* [get_full_name $cell]]} {
        continue
      }
      dict set sinks [get_full_name $pin] 0.0
    }
  }
  foreach pin [get_pins -quiet {*/clk_core */clk_link */clk_cfg}] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "spw_port"} {
      dict set sinks [get_full_name $pin] [dict get $insertion [get_property $pin lib_pin_name]]
    }
  }
  foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] && [get_nets -quiet -of_objects $pin] ne ""} {
      dict set sinks [get_full_name $pin] $sram_offset
    }
  }
  return $sinks
}

proc sink_arrival {name offset} {
  return [expr {[get_property [get_pins $name] arrival_max_rise] + $offset}]
}

# Groups by driving cell
proc sink_groups {sinks} {
  set groups {}
  dict for {name offset} $sinks {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_clock: no driver for $name"
    }
    dict lappend groups [[$driver getInst] getName] $name
  }
  return $groups
}

proc arrival_spread {sinks} {
  set values [lmap {name offset} $sinks {sink_arrival $name $offset}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Delay chains of the clock tree stage
# post_cts.tcl delayed each register tree at its root, and each SRAM clock
# pin, on placement estimates (up to 1.4 ns for clk_cfg and 1.6 ns for a
# bank). Those cells become plain buffers here, and the padding below sets
# every branch again. They are swapped rather than removed, since removing a
# buffer stops the incremental global router (GRT-0703).
set touched {}
set swapped {}
set fast_buffer [[ord::get_db] findMaster sg13g2_buf_2]
foreach cell [get_cells -quiet {registers_skew_* sram_skew_*}] {
  set inst [$block findInst [get_full_name $cell]]
  foreach pin [get_pins [get_full_name $cell]/*] {
    lappend touched [get_full_name [get_nets -of_objects $pin]]
  }
  $inst swapMaster $fast_buffer
  lappend swapped [$inst getName]
}
puts "eco_clock: [llength $swapped] delay cells of the clock tree stage made plain buffers"

set sinks [clock_sinks $insertion $sram_offset]
lassign [arrival_spread $sinks] earliest latest
puts [format "eco_clock: %d sinks, arrival at slow %.3f to %.3f ns before balancing" [dict size $sinks] $earliest $latest]

# Padding
# Every gap is measured before the first edit, since an edited net loses
# its extracted parasitics, and each chain is made of the cells' nominal
# delays. The rerouted and extracted database shows what it gave.
set gaps {}
dict for {driver names} [sink_groups $sinks] {
  set group_latest [tcl::mathfunc::max {*}[lmap name $names {sink_arrival $name [dict get $sinks $name]}]]
  set gap [expr {$latest - $group_latest - $window / 2.0}]
  if {$gap >= $window / 2.0} {
    dict set gaps $driver [list $gap $names]
  }
}
# Each chain grows at the driver's input until its own delay, measured
# from its first input to the driver's input, covers the gap. Both ends lie
# on nets that the edit has left without extracted parasitics, so the
# difference holds better than either arrival.
set padding_cells 0
set split_groups 0
dict for {driver entry} $gaps {
  lassign $entry gap names
  set net [get_nets -of_objects [get_pins [lindex $names 0]]]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  lassign [[$block findInst $driver] getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  if {[llength $loads] == [llength $names] && [get_pins -quiet $driver/A] ne ""} {
    set input [get_pins $driver/A]
  } else {
    # The driver also feeds other branches, so the group gets a buffer of
    # its own and the chain goes ahead of that.
    incr split_groups
    incr padding_cells
    lappend touched [get_full_name $net]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $names] -location $location \
      -buffer_name clock_split_$split_groups -net_name clock_split_net_$split_groups
    set tail [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $names 0]]] -filter "direction == output"]
    set input [get_pins [get_full_name [get_cells -of_objects $tail]]/A]
    set gap [expr {$gap - ([get_property $tail arrival_max_rise] - [get_property $input arrival_max_rise])}]
  }
  set first ""
  set added 0.0
  while {$gap - $added >= 0.08} {
    lassign [pick_delay_cell [expr {$gap - $added}]] cell delay
    lappend touched [get_full_name [get_nets -of_objects $input]]
    incr padding_cells
    insert_buffer -buffer_cell $cell -load_pins $input -location $location \
      -buffer_name clock_pad_$padding_cells -net_name clock_pad_net_$padding_cells
    if {$first eq ""} {
      set new_output [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      set first [get_pins [get_full_name [get_cells -of_objects $new_output]]/A]
    }
    set added [expr {[get_property $input arrival_max_rise] - [get_property $first arrival_max_rise]}]
  }
}
puts "eco_clock: $split_groups groups split from a shared driver"
puts "eco_clock: [dict size $gaps] early groups padded with $padding_cells delay cells"

# Legalization
# Only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_pad_* $name] && ![string match clock_split_* $name] && $name ni $swapped && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [arrival_spread $sinks] earliest after
puts [format "eco_clock: arrival at slow %.3f to %.3f ns after padding, before routing" $earliest $after]

# Reroute
# Every net that lost or gained a pin, and every net of a new cell.
set nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]] || [string match clock_split_* [$inst getName]] || [$inst getName] in $swapped} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
}
puts "eco_clock: [dict size $nets] nets routed again"
set violations [eco_reroute [dict values $nets] 5_4_clock]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {$violations > 0} {
  write_db $::env(RESULTS_DIR)/5_4_clock-failed.odb
  error "eco_clock: $violations routing violations left"
}
write_db $::env(RESULTS_DIR)/5_4_clock.odb
