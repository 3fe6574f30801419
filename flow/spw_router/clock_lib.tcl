# Clock balancing procedures shared by post_cts.tcl and eco_clock.tcl

# Delay cells by their delay at the slow corner, largest first
set ::delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd1_1 0.22 sg13g2_buf_4 0.12}

# Largest delay cell that does not overshoot the gap
proc pick_delay_cell {gap} {
  foreach {cell delay} $::delay_cells {
    if {$delay <= $gap} {
      return [list $cell $delay]
    }
  }
  return [lrange $::delay_cells end-1 end]
}

# A partition's flops see its clock pin's arrival plus the partition's own
# insertion, which its view gives as min and max clock tree paths. The
# timer does not add them to the pin's arrival.
proc partition_insertion {liberty {clocks {clk_core clk_link clk_cfg}}} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set insertion {}
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    if {$start < 0} {
      error "no pin $clock in $liberty"
    }
    set block [string range $text $start [expr {$start + 4000}]]
    if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> latest] ||
        ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $block -> earliest]} {
      error "no clock tree path for $clock in $liberty"
    }
    dict set insertion $clock [expr {($latest + $earliest) / 2.0}]
  }
  return $insertion
}

# The partition's sign-off times its clk_core, clk_link and clk_cfg pins
# level, and the paths between those clocks inside it keep only the hold
# margin of its constraints. The top therefore holds the three pins level
# too, not the flops behind them: each counts with the largest of the three
# insertions, so that the latest tree sets the partition's target.
proc level_insertion {insertion {clocks {clk_core clk_link clk_cfg}}} {
  set latest [tcl::mathfunc::max {*}[lmap clock $clocks {dict get $insertion $clock}]]
  foreach clock $clocks {
    dict set insertion $clock $latest
  }
  return $insertion
}

# Offsets between a partition's clock pins at the fast corner, from the
# pin file that eco_clock.tcl writes (port, pin, rising arrival, falling
# arrival less half a period). For each partition: the spread of the three
# rising edges, and how far the clk_core rising edge trails the clk_link
# and clk_cfg falling edges, which open the lockup latches. Any of them
# over the limit is an error.
proc partition_pin_offsets {result limit} {
  set file [open $result]
  set text [read $file]
  close $file
  set edges {}
  foreach line [split [string trim $text] \n] {
    lassign $line port pin rise fall
    dict set edges $port $pin [list $rise $fall]
  }
  set report {}
  set over {}
  foreach port {1 2 3 4} {
    foreach pin {clk_core clk_link clk_cfg} {
      if {![dict exists $edges $port $pin] || [llength [dict get $edges $port $pin]] != 2 || [lindex [dict get $edges $port $pin] 1] eq ""} {
        error "no arrivals for u_port$port/$pin in $result"
      }
    }
    set rises [lmap pin {clk_core clk_link clk_cfg} {lindex [dict get $edges $port $pin] 0}]
    set spread [expr {[tcl::mathfunc::max {*}$rises] - [tcl::mathfunc::min {*}$rises]}]
    set core_rise [lindex [dict get $edges $port clk_core] 0]
    set link_lag [expr {$core_rise - [lindex [dict get $edges $port clk_link] 1]}]
    set cfg_lag [expr {$core_rise - [lindex [dict get $edges $port clk_cfg] 1]}]
    lappend report [format "u_port%d %.3f, clk_core after the falling edges %.3f and %.3f" $port $spread $link_lag $cfg_lag]
    if {max($spread, $link_lag, $cfg_lag) > $limit} {
      lappend over u_port$port
    }
  }
  if {[llength $over]} {
    error "partition pins more than $limit ns apart at fast in [join $over {, }]: [join $report {; }]"
  }
  return $report
}
