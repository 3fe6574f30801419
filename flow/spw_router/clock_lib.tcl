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
