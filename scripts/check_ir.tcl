# Static IR drop of the partition and the chip, added across the levels

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set level [setting IR_LEVEL chip]
set out_dir [setting IR_OUT $root/build/own/ir]

# The partition's Liberty only links the chip, since it carries no power.
set partition_lib $root/build/spw_port/views/spw_port_typ.lib
if {![file readable $partition_lib]} {
  set partition_lib $root/build/spw_router/abstract/spw_port_typ.lib
}
set partition_lib [setting IR_PARTITION_LIB $partition_lib]

set kit $::env(PDK_ROOT)/ihp-sg13g2

proc fail {text} {
  puts "ERROR: $text"
  puts "check_ir: cannot run"
  exit 2
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

set_thread_count 4
file mkdir $out_dir

# Level
if {$level eq "partition"} {
  set design spw_port
  set database [setting IR_PORT_DB $root/build/spw_port/results/6_final.odb]
  set static_ports {rst_* test_mode scan_en scan_in}
} elseif {$level eq "chip"} {
  set design spw_router
  set database [setting IR_CHIP_DB $root/build/spw_router/results/6_final.odb]
  set static_ports {rst_n test_mode scan_en scan_in* clk_scan}
} else {
  fail "IR_LEVEL is $level, not partition or chip"
}
set config [read_text $root/signoff/$design.toml]

# The supply points may stand in a file that the configuration includes.
if {[regexp {(?n)^include\s*=\s*(.*)$} $config -> included]} {
  foreach path [regexp -all -inline {"[^"]+"} $included] {
    append config \n [read_text $root/[string trim $path \"]]
  }
}
set limits [read_text $root/signoff/$design.limits.toml]

# A key of one table in a TOML file, as its raw text
proc table_value {text table key} {
  set current ""
  foreach line [split $text \n] {
    if {[regexp {^\[+([^\]]+)\]+\s*$} $line -> current]} {
      continue
    }
    if {$current eq $table && [regexp "^[string map {. \\.} $key]\\s*=\\s*(.*)\$" $line -> value]} {
      return [string trim $value]
    }
  }
  return ""
}

# Power corner
# The sign-off takes power at the typical corner unless a [power] table
# names another one.
set corner [string trim [table_value "$config\n$limits" power corner] \"]
if {$corner eq "" && ![regexp {name = "([^"]+)"\s*\nrole = "typical"} $limits -> corner]} {
  fail "no typical corner in signoff/$design.limits.toml"
}
if {![regexp {_(\d+)p(\d+)V_} $corner -> volts fraction]} {
  fail "no supply voltage in the corner name $corner"
}
set supply [expr {double("$volts.$fraction")}]

# Database and views
foreach path [list $database [file rootname $database].sdc [file rootname $database].spef] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
read_db $database
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  fail "$database holds [$block getName], not $design"
}
set dbu [$block getDbUnitsPerMicron]

read_liberty $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macros [$master getName] 1
  }
}
foreach macro [dict keys $macros] {
  if {$macro eq "spw_port"} {
    set path $partition_lib
  } else {
    set path $kit/libs.ref/sg13g2_sram/lib/${macro}_$corner.lib
  }
  if {![file readable $path]} {
    fail "no Liberty for $macro at $path"
  }
  read_liberty $path
}

# The pads must be linked for the clock to reach the core from its pad.
set pattern [format {name = "%s"\s*\nextra_lib = \[([^\]]*)\]} $corner]
if {[regexp $pattern $config -> extra]} {
  foreach path [regexp -all -inline {"[^"]+"} $extra] {
    read_liberty [string map [list \$PDK_ROOT $::env(PDK_ROOT) \" ""] $path]
  }
}

read_sdc [file rootname $database].sdc
read_spef [file rootname $database].spef

# Activity
# Clocks run at their SDC periods and data inputs toggle at the tool's
# default rate. Resets and test pins hold still in functional mode. A
# density is set rather than an activity, because the divided clocks have no
# period until timing is updated.
foreach pattern $static_ports {
  set ports [get_ports -quiet $pattern]
  if {[llength $ports]} {
    set_power_activity -input_ports $ports -density 0
  }
}
set power [lindex [sta::design_power [sta::cmd_scene]] 3]
set pad_power 0.0
foreach inst [get_cells -quiet u_pad_*] {
  set pad_power [expr {$pad_power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
if {$power <= 0.0} {
  fail "no power found on $design"
}

# Kit resistances
# The flow's set_layer_rc values are stored in the database, and they are
# not the kit's (Metal1 comes out ten times the kit's sheet resistance and
# the vias a tenth of theirs). We set the technology LEF's values again.
set tech [ord::get_db_tech]
set layer NULL
foreach line [split [read_text $kit/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef] \n] {
  if {[regexp {^LAYER (\w+)} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^END } $line]} {
    set layer NULL
  } elseif {$layer eq "NULL"} {
    continue
  } elseif {[$layer getType] eq "ROUTING" && [regexp {^\s*RESISTANCE RPERSQ ([\d.]+)} $line -> sheet]} {
    set width [expr {[$layer getWidth] / double($dbu)}]
    set_layer_rc -layer [$layer getName] -resistance [expr {$sheet / $width / 1000.0}]
  } elseif {[$layer getType] eq "CUT" && [regexp {^\s*RESISTANCE ([\d.]+)} $line -> cut]} {
    set_layer_rc -via [$layer getName] -resistance [expr {$cut / 1000.0}]
  }
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Worst drop among the instance pins of a voltage file, in volts, with the
# worst pin, and the drop at each partition's pins
proc worst_drop {path net} {
  global supply
  set rows [split [string trim [read_text $path]] \n]
  if {[llength $rows] < 2} {
    fail "$path holds no voltages"
  }
  set worst -1.0
  set where ""
  set partitions [dict create]
  foreach row [lrange $rows 1 end] {
    lassign [split $row ,] inst pin layer x y voltage
    set drop [expr {$net eq "VSS" ? $voltage : $supply - $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set where "$inst/$pin ($x, $y)"
    }
    if {[string match u_port* $inst] && (![dict exists $partitions $inst] || $drop > [dict get $partitions $inst])} {
      dict set partitions $inst $drop
    }
  }
  return [list $worst $where $partitions]
}

proc pct {drop} {
  global supply
  return [expr {100.0 * $drop / $supply}]
}

proc run_grid {net label args} {
  global out_dir
  set path $out_dir/$label.$net.csv
  file delete $path
  analyze_power_grid -net $net -voltage_file $path {*}$args
  return [worst_drop $path $net]
}

set die [$block getDieArea]
set outline [format "%.3fx%.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

# Partition alone
# Each supply is fed at the partition's own pins on TopMetal1, held at the
# ideal level, as the sign-off feeds a block.
if {$level eq "partition"} {
  set record [open $out_dir/spw_port.txt w]
  puts $record "database $database"
  puts $record "corner $corner"
  puts $record "outline $outline"
  puts $record "power_w $power"
  foreach net {VDD VSS} {
    set pins 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
          incr pins
        }
      }
    }
    if {!$pins} {
      fail "$net has no placed pins to feed it"
    }
    lassign [run_grid $net spw_port] worst where
    puts [format "spw_port %s worst %.2f mV (%.3f%%) at %s" $net [expr {1000.0 * $worst}] [pct $worst] $where]
    puts $record "drop_$net $worst $where"
  }
  close $record
  puts [format "spw_port power %.2f mW at %s" [expr {1000.0 * $power}] $corner]
  puts "check_ir: partition done"
  exit 0
}

# Chip
# Partition record
set record_path $out_dir/spw_port.txt
set partition [dict create]
foreach line [split [string trim [read_text $record_path]] \n] {
  dict set partition [lindex $line 0] [lrange $line 1 end]
}
foreach key {corner outline power_w drop_VDD drop_VSS} {
  if {![dict exists $partition $key]} {
    fail "$record_path has no $key"
  }
}
if {[dict get $partition corner] ne $corner} {
  fail "the partition was analysed at [dict get $partition corner], the chip at $corner"
}
set partition_power [dict get $partition power_w]
set power_source "the partition's own analysis"
if {[setting IR_PARTITION_MW ""] ne ""} {
  set partition_power [expr {$::env(IR_PARTITION_MW) / 1000.0}]
  set power_source IR_PARTITION_MW
}

# Limits
# Each level keeps its own share, and the shares add up to the whole.
set chip_limit [table_value $limits limits ir_drop_pct]
set partition_limit [table_value [read_text $root/signoff/spw_port.limits.toml] limits ir_drop_pct]
if {$chip_limit eq "" || $partition_limit eq ""} {
  fail "ir_drop_pct is missing from a limits file"
}
set chip_limit [setting IR_CHIP_PCT $chip_limit]
set partition_limit [setting IR_PARTITION_PCT $partition_limit]
set total_limit [setting IR_TOTAL_PCT [expr {$chip_limit + $partition_limit}]]

set results {}
set misses 0
proc judge {item value limit pass} {
  global results misses
  set verdict [expr {$pass ? "PASS" : "MISS"}]
  if {!$pass} {
    incr misses
  }
  set line "$verdict $item $value $limit"
  puts $line
  lappend results $line
}

# Sources
# Each supply enters at the points that the sign-off configuration names on
# the core ring. Every point must lie on a wire of its net, or the solver
# would quietly take the nearest node instead.
foreach net {VDD VSS} {
  set points [table_value $config power sources.$net]
  set sources [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $points]
  if {![llength $sources]} {
    fail "signoff/$design.toml names no sources for $net"
  }
  set level_volts [expr {$net eq "VDD" ? $supply : 0.0}]
  set channel [open $out_dir/sources.$net.loc w]
  foreach {-> layer x y} $sources {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set found 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq $layer
            && [$shape xMin] <= $px && $px <= [$shape xMax] && [$shape yMin] <= $py && $py <= [$shape yMax]} {
          set found 1
        }
      }
    }
    if {!$found} {
      fail "the $net source at ($x, $y) is on no $layer wire of $net"
    }
    puts $channel "$x,$y,1.0,$level_volts"
  }
  close $channel
}

# Partitions
set partition_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "spw_port"} {
    lappend partition_insts [$inst getName]
  }
}
if {[llength $partition_insts] != 4} {
  fail "[llength $partition_insts] partitions in $database, not 4"
}
set master [[ord::get_db] findMaster spw_port]
set chip_outline [format "%.3fx%.3f" [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
judge partition_outline $chip_outline ==[dict get $partition outline] [expr {$chip_outline eq [dict get $partition outline]}]

# Chip alone, as the sign-off sees it, then with every partition drawing its
# own power through its pins. psm spreads that current over the pins as if
# they were joined, so the drop at the pins is one figure for each partition.
foreach net {VDD VSS} {
  set alone($net) [run_grid $net spw_router_alone -vsrc $out_dir/sources.$net.loc]
}
foreach inst $partition_insts {
  set_pdnsim_inst_power -inst $inst -power $partition_power
}
foreach net {VDD VSS} {
  set loaded($net) [run_grid $net spw_router -vsrc $out_dir/sources.$net.loc]
}

# Figures
set table [list [format "%-5s %-12s %-12s %-22s %-12s %-12s" rail chip_alone chip_worst chip_at_partition partition sum]]
foreach net {VDD VSS} {
  lassign $alone($net) alone_worst
  lassign $loaded($net) chip_worst chip_where at_pins
  set own [lindex [dict get $partition drop_$net] 0]
  if {[dict size $at_pins] != [llength $partition_insts]} {
    fail "the $net voltages hold [dict size $at_pins] of [llength $partition_insts] partitions"
  }
  set worst_inst ""
  set worst_pins -1.0
  dict for {inst drop} $at_pins {
    if {$drop > $worst_pins} {
      set worst_inst $inst
      set worst_pins $drop
    }
  }
  set sum [expr {$worst_pins + $own}]
  lappend table [format "%-5s %-12s %-12s %-22s %-12s %-12s" $net \
    [format %.3f%% [pct $alone_worst]] [format %.3f%% [pct $chip_worst]] \
    [format "%.3f%% %s" [pct $worst_pins] $worst_inst] [format %.3f%% [pct $own]] [format %.3f%% [pct $sum]]]
  set chip_note($net) $chip_where
  set pin_table($net) $at_pins
  set figures($net) [list $chip_worst $own $sum]
}
puts [join $table \n]
set notes [list \
  [format "corner %s at %.2f V, chip power %.2f mW of its own (pads %.3f mW) plus 4 x %.2f mW of partitions (from %s)" \
    $corner $supply [expr {1000.0 * $power}] [expr {1000.0 * $pad_power}] [expr {1000.0 * $partition_power}] $power_source]]
foreach net {VDD VSS} {
  set pins {}
  dict for {inst drop} $pin_table($net) {
    lappend pins [format "%s %.2f mV" $inst [expr {1000.0 * $drop}]]
  }
  lappend notes "$net worst on the chip at $chip_note($net)"
  lappend notes "$net at the partitions' pins: [join $pins {, }]"
  lappend notes "$net worst in the partition at [lrange [dict get $partition drop_$net] 1 end]"
}
puts [join $notes \n]

foreach net {VDD VSS} {
  lassign $figures($net) chip_worst own sum
  set rail [string tolower $net]
  judge ir_chip_$rail [format %.3f%% [pct $chip_worst]] <=$chip_limit% [expr {[pct $chip_worst] <= $chip_limit}]
  judge ir_partition_$rail [format %.3f%% [pct $own]] <=$partition_limit% [expr {[pct $own] <= $partition_limit}]
  judge ir_total_$rail [format %.3f%% [pct $sum]] <=$total_limit% [expr {[pct $sum] <= $total_limit}]
}

# Summary
set summary [open $out_dir/summary.txt w]
puts $summary "partition [dict get $partition database]"
puts $summary "chip $database"
puts $summary ""
puts $summary [join $table \n]
puts $summary ""
puts $summary [join $notes \n]
puts $summary ""
puts $summary [join $results \n]
close $summary

if {$misses} {
  puts "check_ir: $misses misses"
  exit 1
}
puts "check_ir: passes"
