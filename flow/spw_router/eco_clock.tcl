# Clock balancing on the routed database, the first step of the ECO stage

set clock_script [file normalize [info script]]

# Extraction
# Runs in a session of its own, on a database written for it: the detailed
# router read jogs into the wires at macro pins after an extraction in its
# own session (DRT-1010). The factors are those of eco.tcl and apply to the
# nominal extraction each time.
if {[info exists ::env(ECO_CLOCK_EXTRACT)]} {
  lassign $::env(ECO_CLOCK_EXTRACT) database label
  read_db $database
  foreach {layer ohms} {Via1 20 Via2 20 Via3 20 Via4 20 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach {corner factor} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(OBJECTS_DIR)/eco_clock_${label}_$corner.spef
  }
  exit
}

# Partition clock pins in shift, or in func at the fast corner
# The shift constraints cannot follow the functional ones in one session,
# whose case analysis would stay, so each corner is timed in a session of
# its own.
if {[info exists ::env(ECO_CLOCK_SHIFT)]} {
  lassign $::env(ECO_CLOCK_SHIFT) corner database parasitics result sdc
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $database
  read_spef $parasitics
  set ::clock_tree_built 1
  read_sdc [expr {$sdc eq "" ? $::env(SHIFT_SDC_FILE) : $sdc}]
  sta::worst_slack_cmd max
  set file [open $result w]
  foreach port {1 2 3 4} {
    foreach pin {rx_clk clk_core clk_link clk_cfg} {
      set pin_object [get_pins u_port$port/$pin]
      set line [list $port $pin [get_property $pin_object arrival_max_rise]]
      if {$sdc ne "" && $pin ne "rx_clk"} {
        set half [expr {[get_property [get_clocks $pin] period] / 2.0}]
        lappend line [expr {[get_property $pin_object arrival_max_fall] - $half}]
      }
      puts $file $line
    }
  }
  close $file
  exit
}

proc clock_session {variable value log} {
  set ::env($variable) $value
  exec [info nameofexecutable] -no_init -no_splash -exit -threads 6 $::clock_script >& $::env(LOG_DIR)/$log
  unset ::env($variable)
}

set_thread_count 6
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
set database $::env(RESULTS_DIR)/5_3_fillcell.odb
read_db $database
set ::clock_tree_built 1
read_sdc $::env(CHIP_SDC)
set_dont_use $::env(DONT_USE_CELLS)

source $::env(CHIP_DIR)/clock_lib.tcl
source $::env(CHIP_DIR)/eco_route.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
remove_fillers
source $::env(FASTROUTE_TCL)

set window 0.15
# A partition's three clock pins are held closer to each other than the
# window: its crossings between clk_core, clk_link and clk_cfg are timed
# inside it with the pins level, and its hold uncertainty between those
# clocks allows for this much offset. The pins count with one insertion
# (level_insertion), so this bounds the pins themselves. Within a partition
# the latest pin sets the target.
set partition_window 0.10
# The delay cells and the tree buffers do not scale alike, so at fast the
# same pins spread wider (up to 0.137 ns in run pins-level, trial 2). The
# partition's hold margin is sized for this bound at fast.
set partition_window_fast 0.15
set sram_offset 0.4
# The partitions' pins are aimed this much ahead of the top's registers, all
# three together. The link outputs leave from the partitions' clk_link flops
# and must reach their pads within 9.0 ns of the clock pad's edge, with 0.09
# ns to spare at slow in release 1.2, so every 0.1 ns of insertion above the
# top's own latest register tree costs them as much.
set partition_lead 0.10
set shift_limit_fast 0.3
set max_rounds 7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set insertion [level_insertion [partition_insertion $::env(PARTITION_VIEWS)/spw_port_slow.lib]]
foreach corner {slow fast} {
  dict set shift_insertion $corner [partition_insertion $::env(PARTITION_VIEWS)/spw_port_$corner.lib {clk_core clk_link clk_cfg rx_clk}]
}

# Sinks and what counts as their arrival
# A lockup latch is open while its clock is low, so it counts by its
# falling edge, less half a period. The clk_core pad falls about 0.35 ns
# slower than it rises at the slow corner, and the rising edge put
# scan_lockup_1 0.58 ns after the flops in run chip-route-7.
proc clock_sinks {insertion sram_offset} {
  set sinks {}
  foreach clock {clk_core clk_link clk_cfg} {
    set fall_time [expr {[get_property [get_clocks $clock] period] / 2.0}]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {$master eq "spw_port" || [string match RM_IHPSG13_* $master]} {
        continue
      }
      if {[string match u_clk_rst_ctrl.link_phase* [get_full_name $cell]] || [string match u_clk_rst_ctrl.cfg_phase* [get_full_name $cell]]} {
        continue
      }
      if {[string match *_N [get_property $pin lib_pin_name]]} {
        dict set sinks [get_full_name $pin] [list fall [expr {-$fall_time}]]
      } else {
        dict set sinks [get_full_name $pin] {rise 0.0}
      }
    }
  }
  foreach pin [get_pins -quiet {*/clk_core */clk_link */clk_cfg}] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "spw_port"} {
      dict set sinks [get_full_name $pin] [list rise [expr {[dict get $insertion [get_property $pin lib_pin_name]] + $::partition_lead}]]
    }
  }
  foreach pin [get_pins -quiet {*/A_CLK */B_CLK}] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]] && [get_nets -quiet -of_objects $pin] ne ""} {
      dict set sinks [get_full_name $pin] [list rise $sram_offset]
    }
  }
  return $sinks
}

proc sink_arrival {sinks name} {
  lassign [dict get $sinks $name] edge offset
  return [expr {[get_property [get_pins $name] arrival_max_$edge] + $offset}]
}

# Groups by driving cell and edge
proc sink_groups {sinks} {
  set groups {}
  dict for {name entry} $sinks {
    set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_clock: no driver for $name"
    }
    dict lappend groups [list [[$driver getInst] getName] [lindex $entry 0]] $name
  }
  return $groups
}

proc arrival_spread {sinks} {
  set values [lmap name [dict keys $sinks] {sink_arrival $sinks $name}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Partition pins in shift
# For each clock mux that clk_scan passes in shift, how much earlier its
# branch reaches the partition than clk_core does. A receive-clock mux
# serves one partition, and its flops count with their own insertion
# against the clk_core flops. The clk_link and clk_cfg muxes take the mean
# of the four partitions' pin offsets, since the partition's shift sign-off
# times those pins level. Pins padded in the current round count with their
# padding.
proc shift_gaps {result insertion {padding {}}} {
  set file [open $result]
  set text [read $file]
  close $file
  set flops {}
  foreach line [split [string trim $text] \n] {
    lassign $line port pin arrival
    set moved [expr {[dict exists $padding u_port$port/$pin] ? [dict get $padding u_port$port/$pin] : 0.0}]
    dict set flops $port $pin [expr {$arrival + $moved + [dict get $insertion $pin]}]
  }
  set gaps {}
  foreach port {1 2 3 4} {
    dict set gaps u_rx_clk_rec$port.u_mux.u_cell [expr {[dict get $flops $port clk_core] - [dict get $flops $port rx_clk]}]
  }
  foreach clock {link cfg} {
    set sum 0.0
    foreach port {1 2 3 4} {
      set sum [expr {$sum + [dict get $flops $port clk_core] - [dict get $insertion clk_core] \
        - [dict get $flops $port clk_$clock] + [dict get $insertion clk_$clock]}]
    }
    dict set gaps u_clk_rst_ctrl.u_mux_$clock.u_cell [expr {$sum / 4.0}]
  }
  return $gaps
}

# Leads in shift
# How far a mux's branch stays ahead of the partitions' clk_core flops, or
# their clk_core pin, in shift at the slow corner; the fast corner must
# agree within its limit. With the receive branches level with the clk_core
# flops (run release-1.1), flat hold missed at fast by 0.032 ns from rd_gray
# into the rx_clk synchronizers, so those keep a lead of 0.25 ns. The
# clk_link and clk_cfg pins stand level with the clk_core pin, as the
# partition's shift sign-off has them. With the clk_link pin 0.45 ns ahead
# of the clk_core pin at fast (release 1.4), hold from u_txbuf.rd_seq[1] to
# sw_tx_free[1] in u_port2 missed by 0.017 ns.
set shift_leads {u_rx_clk_rec 0.25 u_mux_link 0.0 u_mux_cfg 0.0}
proc mux_lead {mux} {
  foreach {pattern lead} $::shift_leads {
    if {[string first $pattern $mux] >= 0} {
      return $lead
    }
  }
  error "eco_clock: no shift lead for mux $mux"
}

proc cell_driving {pin} {
  set output [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $output]]
}

# Delay chain at an input pin
# Each new cell goes between the chain and the pin, until the chain's own
# delay, from its first input to the pin, covers the gap. Both ends lie on
# nets that the edit has left without parasitics, so the difference holds
# better than either arrival, and the next round measures what it gave.
proc delay_chain {input gap location prefix {threshold ""}} {
  if {$threshold eq ""} {
    set threshold [expr {$::window / 2.0}]
  }
  set cells {}
  set first ""
  set added 0.0
  while {$gap - $added >= $threshold} {
    lassign [pick_delay_cell [expr {$gap - $added}]] cell
    incr ::chain_cells
    insert_buffer -buffer_cell $cell -load_pins $input -location $location \
      -buffer_name ${prefix}_$::chain_cells -net_name ${prefix}_net_$::chain_cells
    set new_cell [cell_driving $input]
    lappend cells $new_cell
    if {$first eq ""} {
      set first [get_pins $new_cell/A]
    }
    set added [expr {[get_property $input arrival_max_rise] - [get_property $first arrival_max_rise]}]
  }
  return $cells
}

# Flat hold at the fast corner
# The paths between a partition's own clocks lie inside it, where neither
# this stage nor the ECO stage can reach them, and the offset between its
# clock pins reaches them only in a flat analysis. This one reads the
# settled round's fast extraction with the partition's netlist and its own
# extraction, and reports hold for each clock. It does not stop the stage,
# since the ECO stage after it repairs the top's own paths, and sign-off and
# scripts/flat_timing.sh judge the result.
proc flat_hold {round} {
  set out $::env(OBJECTS_DIR)/eco_clock_flat
  file mkdir $out
  set physical {}
  foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    if {[lsearch [lmap term [$master getMTerms] {expr {[$term getSigType] ni {POWER GROUND}}}] 1] < 0} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells $physical $out/spw_router_round$round.v
  set ::env(FLAT_OUT) $out
  set ::env(FLAT_MODES) "func shift"
  set ::env(FLAT_CHIP_NETLIST) $out/spw_router_round$round.v
  set ::env(FLAT_CHIP_SPEF) $::env(OBJECTS_DIR)/eco_clock_round${round}_fast.spef
  catch {exec $::env(PROJECT_ROOT)/scripts/flat_timing.sh fast >& $::env(LOG_DIR)/5_4_clock_flat_hold.log}
  foreach name {FLAT_OUT FLAT_MODES FLAT_CHIP_NETLIST FLAT_CHIP_SPEF} {
    unset ::env($name)
  }
  set summary [expr {[file exists $out/summary.txt] ? [read [open $out/summary.txt]] : ""}]
  set lines [lsearch -all -inline [split $summary \n] {* hold_wns/*}]
  if {![llength $lines]} {
    puts "eco_clock: flat hold at fast could not be read, see $::env(LOG_DIR)/5_4_clock_flat_hold.log"
  }
  foreach line $lines {
    puts "eco_clock: flat hold, round $round: $line"
  }
}

# Savings counted for a swap, from dlygate4sd3 to dlygate4sd1 and from
# dlygate4sd1 to buf_4, at the slow corner
set trim_saving {sg13g2_dlygate4sd3_1 0.40 sg13g2_dlygate4sd1_1 0.10}
set trimmed_cells 0
set chain_cells 0
set split_groups 0
set padding_cells 0
set shift_cells 0
set swapped {}
set stage_start [clock seconds]
for {set round 1} {1} {incr round} {
  # Fresh parasitics
  clock_session ECO_CLOCK_EXTRACT [list $database round$round] 5_4_clock_extraction_$round.log
  read_spef $::env(OBJECTS_DIR)/eco_clock_round${round}_slow.spef
  foreach corner {slow fast} {
    set result $::env(OBJECTS_DIR)/eco_clock_round${round}_shift_$corner.txt
    clock_session ECO_CLOCK_SHIFT [list $corner $database $::env(OBJECTS_DIR)/eco_clock_round${round}_$corner.spef $result] \
      5_4_clock_shift_${round}_$corner.log
    dict set shift_result $corner $result
    dict set shift_gap $corner [shift_gaps $result [dict get $shift_insertion $corner]]
  }
  foreach corner {slow fast} {
    puts "eco_clock: round $round, partitions' clk_core flops after those behind each mux in shift at $corner (ns): [join [lmap {mux gap} [dict get $shift_gap $corner] {format "%s %.3f (lead %.3f)" $mux $gap [mux_lead $mux]}] ", "]"
  }

  # Delay chains of the clock tree stage
  # post_cts.tcl delayed each register tree at its root, and each SRAM
  # clock pin, on placement estimates (up to 1.4 ns for clk_cfg and 1.6 ns
  # for a bank). Those cells become plain buffers here, and the padding
  # below sets every branch again. They are swapped rather than removed,
  # since removing a buffer stops the incremental global router (GRT-0703).
  # The cells that balanced the three roots' mean arrivals go the same way:
  # on the clk_core root they delay every partition pin as well, and in one
  # build three of them (0.59 ns) made that the latest branch.
  if {$round == 1} {
    set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
    foreach cell [get_cells -quiet {registers_skew_* sram_skew_* clk_core_balance_* clk_link_balance_* clk_cfg_balance_*}] {
      set inst [$block findInst [get_full_name $cell]]
      $inst swapMaster $buffer_master
      lappend swapped [$inst getName]
    }
    puts "eco_clock: [llength $swapped] delay cells of the clock tree stage made plain buffers"
  }

  sta::worst_slack_cmd max
  set sinks [clock_sinks $insertion $sram_offset]
  lassign [arrival_spread $sinks] earliest latest
  puts [format "eco_clock: round %d, %d sinks, arrival at slow %.3f to %.3f ns" $round [dict size $sinks] $earliest $latest]

  # Early groups
  # The target is the latest sink of the first round. Later rounds lift
  # only what fell short of it, since chasing the latest sink of each round
  # let every overshoot pull all other branches up after it. Every gap is
  # taken before the first edit, since an edited net loses its extracted
  # parasitics. The partitions count at their real arrival for the target,
  # and a lockup latch not at all: one latch, 0.11 ns behind its own leaf's
  # flops by the clock's duty cycle, set the target for every branch in one
  # build.
  if {$round == 1} {
    set target ""
    dict for {name entry} $sinks {
      if {[lindex $entry 0] eq "fall"} {
        continue
      }
      set arrival [sink_arrival $sinks $name]
      if {[regexp {^u_port[0-9]+/clk_(core|link|cfg)$} $name]} {
        set arrival [expr {$arrival - $partition_lead}]
      }
      if {$target eq "" || $arrival > $target} {
        set target $arrival
      }
    }
    puts [format "eco_clock: target %.3f ns at slow" $target]
  }
  set partition_latest {}
  dict for {name entry} $sinks {
    if {[regexp {^(u_port[0-9]+)/clk_(core|link|cfg)$} $name -> partition]} {
      set arrival [sink_arrival $sinks $name]
      if {![dict exists $partition_latest $partition] || $arrival > [dict get $partition_latest $partition]} {
        dict set partition_latest $partition $arrival
      }
    }
  }
  set gaps {}
  dict for {key names} [sink_groups $sinks] {
    set group_latest [tcl::mathfunc::max {*}[lmap name $names {sink_arrival $sinks $name}]]
    set gap [expr {$target - $group_latest - $window / 2.0}]
    set threshold [expr {$window / 2.0}]
    if {[llength $names] == 1 && [regexp {^(u_port[0-9]+)/clk_(core|link|cfg)$} [lindex $names 0] -> partition]} {
      set own [expr {[dict get $partition_latest $partition] - $group_latest - $partition_window / 2.0}]
      if {$own >= $partition_window / 2.0 && $own > $gap} {
        set gap $own
        set threshold [expr {$partition_window / 2.0}]
      }
    }
    if {$gap >= $threshold} {
      dict set gaps $key [list $gap $names $threshold]
    }
  }

  # Late groups
  # A chain is sized on nets that the edit has left without parasitics, and
  # routed it can come out much longer: in one build a dlygate4sd1 behind a
  # leaf took 0.45 ns where 0.22 ns was counted, and a top register came
  # 0.54 ns over the target. From the second round on, a group more than
  # half the window over the target gets the slowest cells of its own
  # padding swapped for faster ones, while the saving stays within its
  # excess. Groups with a partition pin are left alone, so that each
  # partition's pins stay together, and so are latches, which share their
  # leaf's chain with its flops.
  set trims {}
  if {$round > 1} {
    dict for {key names} [sink_groups $sinks] {
      if {[lsearch -regexp $names {^u_port[0-9]+/}] >= 0 || [lindex $key 1] eq "fall"} {
        continue
      }
      set excess [expr {[tcl::mathfunc::max {*}[lmap name $names {sink_arrival $sinks $name}]] - $target}]
      if {$excess < $window / 2.0} {
        continue
      }
      set chain {}
      set current [$block findInst [lindex $key 0]]
      while {[set input [$current findITerm A]] ne "NULL" && [$input getNet] ne "NULL"} {
        set upstream [[$input getNet] getFirstOutput]
        if {$upstream eq "NULL" || ![string match clock_pad_* [[$upstream getInst] getName]]} {
          break
        }
        set current [$upstream getInst]
        lappend chain $current
      }
      set saved 0.0
      set swaps {}
      foreach inst [lsort -command {apply {{a b} {
          expr {[dict get $::trim_saving [[$b getMaster] getName]] > [dict get $::trim_saving [[$a getMaster] getName]] ? 1 : -1}}}} \
          [lsearch -all -inline -not [lmap inst $chain {expr {[dict exists $::trim_saving [[$inst getMaster] getName]] ? $inst : ""}}] {}]] {
        set saving [dict get $::trim_saving [[$inst getMaster] getName]]
        if {$saved + $saving <= $excess - $window / 4.0} {
          lappend swaps $inst
          set saved [expr {$saved + $saving}]
        }
      }
      # A group still late by half the window may go early instead, as far
      # as the early groups are left alone (a window ahead of the target),
      # less a quarter window for the estimate. In run release-1.5-trial a
      # split pair with u_pktmem.dout[131] and a spare flop stayed 0.29 ns
      # late, since its one dlygate4sd3 saves 0.40 ns, and that pair set
      # the flat clk_scan skew (0.837 ns against 0.7).
      if {$excess - $saved >= $window / 2.0} {
        set extra ""
        foreach inst $chain {
          set master [[$inst getMaster] getName]
          if {![dict exists $::trim_saving $master] || [lsearch -exact $swaps $inst] >= 0} {
            continue
          }
          set saving [dict get $::trim_saving $master]
          if {$excess - $saved - $saving >= -0.75 * $window && ($extra eq "" || $saving < [lindex $extra 1])} {
            set extra [list $inst $saving]
          }
        }
        if {$extra ne ""} {
          lappend swaps [lindex $extra 0]
          set saved [expr {$saved + [lindex $extra 1]}]
        }
      }
      if {[llength $swaps]} {
        dict set trims $key [list $excess $saved $swaps]
      }
    }
  }

  # Shift gaps
  set padding {}
  dict for {key entry} $gaps {
    foreach name [lindex $entry 1] {
      dict set padding $name [lindex $entry 0]
    }
  }
  set shift_padding [shift_gaps [dict get $shift_result slow] [dict get $shift_insertion slow] $padding]
  set early_muxes {}
  set late_muxes {}
  dict for {mux gap} $shift_padding {
    set gap [expr {$gap - [mux_lead $mux]}]
    dict set shift_padding $mux $gap
    if {$gap >= $window} {
      lappend early_muxes $mux
    } elseif {$gap <= -$window} {
      lappend late_muxes $mux
    }
  }
  puts "eco_clock: round $round, [dict size $gaps] groups early against [format %.3f $target] ns, in shift early behind {$early_muxes}, late behind {$late_muxes}"

  if {[dict size $trims]} {
    puts "eco_clock: round $round, [dict size $trims] groups late against [format %.3f $target] ns"
  }
  if {![dict size $gaps] && ![llength $early_muxes] && (![dict size $trims] || $round == $max_rounds)} {
    flat_hold $round
    break
  }
  if {($round == $max_rounds && ([dict size $gaps] || [llength $early_muxes])) || [llength $late_muxes]} {
    dict for {key entry} $gaps {
      puts [format "eco_clock: %s (%s edge) %.3f ns short for %s" {*}$key [lindex $entry 0] [lindex $entry 1]]
    }
    write_db $::env(RESULTS_DIR)/5_4_clock-failed.odb
    error "eco_clock: the clocks do not settle after $round rounds"
  }

  set new_cells {}
  global_route -start_incremental

  # Padding
  # Each group is padded at its driver's input, or behind a buffer of its
  # own where the driver also feeds other branches.
  dict for {key entry} $gaps {
    lassign $key driver
    lassign $entry gap names threshold
    set net [get_nets -of_objects [get_pins [lindex $names 0]]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    lassign [[$block findInst $driver] getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    if {[llength $loads] == [llength $names] && [get_pins -quiet $driver/A] ne ""} {
      set input [get_pins $driver/A]
    } else {
      # The split buffer and its delay cells stand at its loads' centre, so
      # the tree's own driver takes the long wire. At the driver they left
      # a buf_8 at one end of 600 um of wire to three packet-memory flops,
      # 271 ps of clock slew at typical against 150 ps (run
      # release-1.5-candidate).
      set sum_x 0.0
      set sum_y 0.0
      foreach name $names {
        set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set centre [list [expr {$sum_x / [llength $names] / $dbu}] [expr {$sum_y / [llength $names] / $dbu}]]
      incr split_groups
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $names] -location $centre \
        -buffer_name clock_split_$split_groups -net_name clock_split_net_$split_groups
      set split [cell_driving [get_pins [lindex $names 0]]]
      lappend new_cells $split
      set input [get_pins $split/A]
      set gap [expr {$gap - ([get_property [get_pins $split/X] arrival_max_rise] - [get_property $input arrival_max_rise])}]
      set location $centre
    }
    set chain [delay_chain $input $gap $location clock_pad $threshold]
    incr padding_cells [llength $chain]
    lappend new_cells {*}$chain
  }

  # Swaps for late groups
  set faster_master {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1 sg13g2_buf_4}
  dict for {key entry} $trims {
    lassign $entry excess saved swaps
    foreach inst $swaps {
      $inst swapMaster [[ord::get_db] findMaster [dict get $faster_master [[$inst getMaster] getName]]]
      lappend new_cells [$inst getName]
      incr trimmed_cells
    }
    puts [format "eco_clock: %s (%s edge) %.3f ns late, %d cells made faster for %.2f ns" {*}$key $excess [llength $swaps] $saved]
  }

  # Clock muxes in shift
  # In shift, clk_scan reaches each partition's rx_clk pin through the mux
  # beside the pads about 2.8 ns before its clk_core pin through the whole
  # clk_core tree, and the clk_link and clk_cfg trees without their divider
  # flops, and the partitions' rx_clk and clk_link flops launch into
  # synchronizers of the other clocks. A chain on the mux's clk_scan input,
  # which only shift selects, brings each branch to the clk_core flops.
  foreach mux $early_muxes {
    lassign [[$block findInst $mux] getLocation] x y
    set chain [delay_chain [get_pins $mux/A1] [expr {[dict get $shift_padding $mux] - $window / 2.0}] \
      [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] scan_delay]
    incr shift_cells [llength $chain]
    lappend new_cells {*}$chain
  }
  puts "eco_clock: round $round, $split_groups groups split in all, $padding_cells padding cells and $shift_cells shift delay cells in all"

  # Legalization
  # Only this round's cells move, and in the first round the swapped ones.
  set movable {}
  foreach name [concat $new_cells [expr {$round == 1 ? $swapped : {}}]] {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Reroute
  # Every net of a new or swapped cell, which includes each net that lost a
  # pin to one.
  set nets {}
  foreach name [dict keys $movable] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  puts "eco_clock: round $round, [dict size $nets] nets routed again"
  # Antennas are left to the reroute of eco.tcl, which follows.
  set violations [eco_reroute [dict values $nets] 5_4_clock_$round 0]
  if {$violations > 0} {
    write_db $::env(RESULTS_DIR)/5_4_clock-failed.odb
    error "eco_clock: $violations routing violations left"
  }
  set database $::env(OBJECTS_DIR)/eco_clock_round[expr {$round + 1}].odb
  write_db $database
}

# Shift at the fast corner
# The chains are sized at the slow corner, and the fast one must agree
# within its limit, each branch against its lead.
dict for {mux gap} [dict get $shift_gap fast] {
  set gap [expr {$gap - [mux_lead $mux]}]
  if {abs($gap) > $shift_limit_fast} {
    write_db $::env(RESULTS_DIR)/5_4_clock-failed.odb
    error [format "eco_clock: the flops behind %s and the clk_core flops %.3f ns apart in shift at the fast corner" $mux $gap]
  }
}
# Partition pins at the end
# The window above binds the pins' rising edges at slow. At fast the
# rising edges, and the clk_link and clk_cfg falling edges that open the
# lockup latches, must keep within the same bound, which the partition's
# hold uncertainty between its clocks allows for.
set slow_spread {}
foreach port {1 2 3 4} {
  set rises [lmap pin {clk_core clk_link clk_cfg} {get_property [get_pins u_port$port/$pin] arrival_max_rise}]
  lappend slow_spread [format "u_port%d %.3f" $port [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}]]
}
puts "eco_clock: partition pins' rising edges at slow in func spread over (ns): [join $slow_spread {, }]"
set result $::env(OBJECTS_DIR)/eco_clock_pins_func_fast.txt
file delete $result
clock_session ECO_CLOCK_SHIFT [list fast $database $::env(OBJECTS_DIR)/eco_clock_round${round}_fast.spef $result $::env(CHIP_SDC)] \
  5_4_clock_pins_func_fast.log
if {[catch {partition_pin_offsets $result $partition_window_fast} report]} {
  write_db $::env(RESULTS_DIR)/5_4_clock-failed.odb
  error "eco_clock: $report"
}
puts "eco_clock: partition pins at fast in func (ns): [join $report {, }]"

puts [format "eco_clock: settled in round %d, %d sinks at slow %.3f to %.3f ns, %d cells added, %d made faster, %d s" \
  $round [dict size $sinks] $earliest $latest [expr {$split_groups + $padding_cells + $shift_cells}] $trimmed_cells [expr {[clock seconds] - $stage_start}]]

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_clock.odb
