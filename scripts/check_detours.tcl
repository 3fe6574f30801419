# Nets of the chip top routed round a partition
#
# A net is routed round a partition when its wiring runs along 90% or more
# of the partition's width or height, beside or across it, while its own
# pins, widened by 50 um, reach less than half of that side. Such a net has
# ends that a channel joins and a route that leaves the channel for the far
# side of the partition, which costs at least a partition's height in wire.
# Every clock and signal net of the top is checked, from its detailed
# wiring, or from its global routing guides on a database that has no
# wiring yet. Writes build/own/detours/summary.txt, and exits 1 on a miss and
# 2 when it cannot run.

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [setting CHECK_DB $root/build/spw_router/results/6_final.odb]
set out_dir [setting DETOURS_OUT $root/build/own/detours]
set partition_master [setting DETOURS_PARTITION spw_port]

proc fail {text} {
  puts "ERROR: $text"
  puts "check_detours: cannot run"
  exit 2
}

if {![file readable $database]} {
  fail "$database is missing"
}
if {[catch {read_db $database} message]} {
  fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set margin [expr {50 * $dbu}]

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $partitions]} {
  fail "$database has no instance of $partition_master"
}

proc microns {values} {
  global dbu
  return [join [lmap value $values {format %.1f [expr {$value / double($dbu)}]}] " "]
}

# Length of the overlap of two intervals
proc overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# Extent of a net's wiring, or of its guides, and the wire length
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
proc wiring {net} {
  global paths path piece
  set boxes {}
  set length 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $piece]} {
        set shape [$piece cget -shape]
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {![$shape isVia]} {
          incr length [expr {max([$shape getDX], [$shape getDY])}]
        }
      }
    }
    return [list wire $boxes $length]
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list guide $boxes 0]
}

set nets 0
set by_wire 0
set by_guide 0
set unrouted 0
set misses {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $pins] < 2} {
    continue
  }
  incr nets
  lassign [wiring $net] source boxes length
  if {![llength $boxes]} {
    incr unrouted
    continue
  }
  incr by_$source
  foreach kind {pins boxes} {
    set list [set $kind]
    set ${kind}_box [list \
      [tcl::mathfunc::min {*}[lmap box $list {lindex $box 0}]] \
      [tcl::mathfunc::min {*}[lmap box $list {lindex $box 1}]] \
      [tcl::mathfunc::max {*}[lmap box $list {lindex $box 2}]] \
      [tcl::mathfunc::max {*}[lmap box $list {lindex $box 3}]]]
  }
  lassign $pins_box px0 py0 px1 py1
  lassign $boxes_box wx0 wy0 wx1 wy1
  set round {}
  foreach partition $partitions {
    lassign $partition name x0 y0 x1 y1
    set wire_x [overlap $wx0 $wx1 $x0 $x1]
    set wire_y [overlap $wy0 $wy1 $y0 $y1]
    if {$wire_x == 0 || $wire_y == 0} {
      # the wiring does not come beside or over this partition
      if {[overlap $wx0 $wx1 [expr {$x0 - $margin}] [expr {$x1 + $margin}]] == 0 || [overlap $wy0 $wy1 [expr {$y0 - $margin}] [expr {$y1 + $margin}]] == 0} {
        continue
      }
    }
    set pins_x [overlap [expr {$px0 - $margin}] [expr {$px1 + $margin}] $x0 $x1]
    set pins_y [overlap [expr {$py0 - $margin}] [expr {$py1 + $margin}] $y0 $y1]
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set along_x [expr {$wire_x >= 0.9 * $width && $pins_x < 0.5 * $width}]
    set along_y [expr {$wire_y >= 0.9 * $height && $pins_y < 0.5 * $height}]
    if {$along_x || $along_y} {
      lappend round $name
    }
  }
  if {[llength $round]} {
    set text "[$net getName] ([string tolower [$net getSigType]], $source"
    if {$source eq "wire"} {
      append text ", [format %.1f [expr {$length / double($dbu)}]] um"
    }
    append text ") along [join $round { and }]: pins [microns $pins_box], routing [microns $boxes_box]"
    lappend misses $text
    puts "MISS: $text"
  }
}
if {$by_wire + $by_guide == 0} {
  fail "no net of $database has wiring or guides"
}

file mkdir $out_dir
set count [llength $misses]
set result "[expr {$count ? "MISS" : "PASS"}] nets_round_partition $count ==0"
puts $result
set summary [open $out_dir/summary.txt w]
puts $summary "chip $database"
puts $summary ""
puts $summary "$nets nets of two or more pins: $by_wire judged by wiring, $by_guide by guides, $unrouted with neither"
puts $summary "[llength $partitions] partitions ($partition_master)"
if {$count} {
  puts $summary ""
  puts $summary [join $misses \n]
}
puts $summary ""
puts $summary $result
close $summary
if {$unrouted && $by_wire} {
  puts "check_detours: $unrouted nets have no wiring"
}
if {$count} {
  puts "check_detours: $count nets of [file tail $database] are routed round a partition"
  exit 1
}
puts "check_detours: [file tail $database] passes ($nets nets)"
