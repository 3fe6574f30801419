# Clock-net fan-out limit after the tree
#
# The kit's Liberty allows eight loads on every net, clock nets included.
# The tree builder clusters sinks only on large nets; on a small one such as
# rx_clk (121 sinks) its H-tree stops when the mean number of sinks per
# region is eight or less, so one buffer can still drive sixteen (seen in the
# partition layout at 597b22b). split_clock_fanout gives every clock net with
# more than LIMIT loads new buffers of the driver's own cell, each taking at
# most LIMIT loads that lie next to each other, and check_clock_fanout stops
# the flow if any clock net is still over the limit.

# Loads of a net: input pins of instances (the tree's dummy loads included).
proc ::clock_net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [string equal [$iterm getIoType] INPUT]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Nets of the clock trees: from each clock's source net forward through
# buffers and inverters, which is all the tree builder and the balance
# stages insert, and through clock gates from CLK to GCLK. A net whose
# loads are registers or macros ends a branch.
proc ::clock_tree_nets {} {
  set block [ord::get_db_block]
  set queue {}
  foreach clock [all_clocks] {
    # A virtual clock has no source.
    if {[catch {get_property $clock sources} sources]} continue
    foreach source $sources {
      # A source is a port or an instance pin (a generated clock's).
      set name [get_full_name $source]
      set bterm [$block findBTerm $name]
      if {$bterm ne "NULL" && $bterm ne ""} {
        set dbnet [$bterm getNet]
      } else {
        set iterm [$block findITerm $name]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set dbnet [$iterm getNet]
      }
      if {$dbnet ne "NULL" && $dbnet ne ""} {
        lappend queue $dbnet
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] $net
    foreach iterm [::clock_net_loads $net] {
      set cell [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $cell] || ([string match sg13g2_*lgcp_* $cell] && $pin eq "CLK")} {
        foreach out [[$iterm getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return [dict values $seen]
}

proc ::clock_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ::split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  foreach net [::clock_tree_nets] {
    set loads [::clock_net_loads $net]
    set count [llength $loads]
    if {$count <= $limit} continue
    set driver [::clock_net_driver $net]
    # Behind a port or a clock gate the new drivers are buffers.
    set cell sg13g2_buf_8
    if {$driver ne ""} {
      set driver_cell [[[$driver getInst] getMaster] getName]
      if {![string match sg13g2_*lgcp_* $driver_cell]} {
        set cell $driver_cell
      }
    }
    # Sort the loads along the longer side of their bounding box and cut
    # them into the fewest groups of at most LIMIT.
    set points {}
    foreach iterm $loads {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap p $points {lindex $p 1}]
    set ys [lmap p $points {lindex $p 2}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set key [expr {$dx >= $dy ? 1 : 2}]
    set points [lsort -integer -index $key $points]
    set groups [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $groups - 1) / $groups}]
    set name [$net getName]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $points [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
      set pins {}
      set sx 0
      set sy 0
      foreach p $group {
        set iterm [lindex $p 0]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        incr sx [lindex $p 1]
        incr sy [lindex $p 2]
      }
      set n [llength $group]
      set location [list [expr {double($sx) / $n / $dbu}] [expr {double($sy) / $n / $dbu}]]
      regsub -all {[^A-Za-z0-9_]} $name _ base
      insert_buffer -load_pins $pins -buffer_cell $cell -location $location \
        -buffer_name ${base}_split_$g -net_name ${base}_split_$g
      incr added
    }
    puts [format "clock_fanout: %s had %d loads, now %d buffers of %s" $name $count $groups $cell]
  }
  puts "clock_fanout: $added buffers added"
  return $added
}

proc ::check_clock_fanout {limit} {
  set over {}
  foreach net [::clock_tree_nets] {
    set count [llength [::clock_net_loads $net]]
    if {$count > $limit} {
      lappend over "[$net getName] ($count)"
    }
  }
  if {[llength $over]} {
    error "clock_fanout: [llength $over] clock nets over $limit loads: [join $over {, }]"
  }
  puts "clock_fanout: no clock net has more than $limit loads"
}
