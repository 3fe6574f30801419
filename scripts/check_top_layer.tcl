# Signal wiring of the chip top kept to Metal5, bond-pad pins apart

set root [file normalize [file join [file dirname [info script]] ..]]
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set database [setting CHECK_DB $root/build/spw_router/results/6_final.odb]
set gds [setting CHECK_GDS $root/build/spw_router/results/6_chip.gds]
set out_dir [setting TOP_LAYER_OUT $root/build/own/top_layer]
set python [setting PYTHON_EXE python3]

proc fail {text} {
  puts "ERROR: $text"
  puts "check_top_layer: cannot run"
  exit 2
}

set misses {}
proc miss {text} {
  global misses
  lappend misses $text
  puts "MISS: $text"
}

proc microns {box} {
  global dbu
  return [join [lmap value $box {format %.3f [expr {$value / double($dbu)}]}] " "]
}

proc inside {box outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline ox0 oy0 ox1 oy1
  return [expr {$x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1}]
}

foreach path [list $database $gds] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
if {[catch {read_db $database} message]} {
  fail "$database cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Layers
foreach name {Metal1 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    fail "layer $name is not in the technology of $database"
  }
  set number($name) [$layer getNumber]
}

proc above_metal5 {layer} {
  global number
  return [expr {[$layer getNumber] > $number(Metal5)}]
}

proc signal_layer {layer} {
  global number
  return [expr {[$layer getType] eq "ROUTING" && [$layer getNumber] >= $number(Metal1) && [$layer getNumber] <= $number(Metal5)}]
}

proc via_of {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc on_pad {inst} {
  set master [[$inst getMaster] getName]
  return [expr {$master eq "bondpad_70x70" || [string match sg13g2_IOPad* $master]}]
}

# Routed wires and vias
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set piece [odb::new_dbWirePathShape]
set nets 0
set routed 0
set segments 0
set vias 0
set wire_misses 0
set via_misses 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr nets
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        incr vias
        set via [via_of $shape]
        if {$via eq "NULL" || ![signal_layer [$via getBottomLayer]] || ![signal_layer [$via getTopLayer]]} {
          incr via_misses
          set name [expr {$via eq "NULL" ? "an unknown via" : "[$via getName] ([[$via getBottomLayer] getName] to [[$via getTopLayer] getName])"}]
          miss "net [$net getName] has $name at [microns $box]"
        }
      } else {
        incr segments
        set layer [$shape getTechLayer]
        if {![signal_layer $layer]} {
          incr wire_misses
          miss "net [$net getName] has a wire on [$layer getName] at [microns $box]"
        }
      }
    }
  }
}
if {$routed == 0} {
  fail "no signal net of $database is routed"
}

# Special wiring of signal nets
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        incr vias
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {![signal_layer [$via getBottomLayer]] || ![signal_layer [$via getTopLayer]]} {
          incr via_misses
          miss "net [$net getName] has a special via [$via getName] at [microns $box]"
        }
      } else {
        incr segments
        if {![signal_layer [$shape getTechLayer]]} {
          incr wire_misses
          miss "net [$net getName] has a special wire on [[$shape getTechLayer] getName] at [microns $box]"
        }
      }
    }
  }
}

# Instance pins above Metal5
set pin_misses 0
set bond_pad_pins 0
set io_pad_pins 0
set bond_pads {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set high {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [above_metal5 $layer]} {
          lappend high [$layer getName]
        }
      }
    }
    if {![llength $high]} {
      continue
    }
    set box [$iterm getBBox]
    set outline [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {![on_pad $inst]} {
      incr pin_misses
      miss "pin [$inst getName]/[[$iterm getMTerm] getName] of net [$net getName] is on [lsort -unique $high] at [microns $outline]"
    } elseif {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      incr bond_pad_pins
      set inst_box [$inst getBBox]
      dict lappend bond_pads [$net getName] [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]
    } else {
      incr io_pad_pins
    }
  }
}

# Ports above Metal5
set port_misses 0
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {![above_metal5 $layer]} {
        continue
      }
      set extent [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      set covered 0
      if {[dict exists $bond_pads [$net getName]]} {
        foreach outline [dict get $bond_pads [$net getName]] {
          if {[inside $extent $outline]} {
            set covered 1
          }
        }
      }
      if {!$covered} {
        incr port_misses
        miss "port [$bterm getName] has a [$layer getName] pin at [microns $extent] outside its net's bond pad"
      }
    }
  }
}

puts "$nets signal nets checked, $routed of them routed, with $segments wire segments and $vias vias"
puts "$bond_pad_pins bond-pad pins and $io_pad_pins I/O pad pins above Metal5 on $ports signal ports"

# Top metals of the chip GDS
# The GDS carries no nets, so a top-metal shape counts as supply only where
# the database's supply wiring or a port pin lies under it. The seal ring is
# drawn in the top cell too, and is known by the kit's EdgeSeal marker.
# Cells other than the vias are left out, because the pads, the bond pads
# and the partitions carry their own top metal.
file mkdir $out_dir
set allowed_file $out_dir/allowed.txt
set allowed [open $allowed_file w]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          if {[above_metal5 [$box getTechLayer]]} {
            puts $allowed "[[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]"
          }
        }
      } elseif {[above_metal5 [$shape getTechLayer]]} {
        puts $allowed "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[above_metal5 [$box getTechLayer]]} {
        puts $allowed "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
}
close $allowed

set gds_script $out_dir/top_metal.py
set channel [open $gds_script w]
puts $channel {import sys

import klayout.db as db

gds, allowed_file, database_units = sys.argv[1], sys.argv[2], int(sys.argv[3])
layers = {"TopVia1": (125, 0), "TopMetal1": (126, 0), "TopVia2": (133, 0), "TopMetal2": (134, 0)}
edge_seal = (39, 0)

layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
scale = layout.dbu * database_units

allowed = {name: db.Region() for name in layers}
for line in open(allowed_file):
    name, *box = line.split()
    x0, y0, x1, y1 = (round(int(value) / scale) for value in box)
    allowed[name].insert(db.Box(x0, y0, x1, y1))

seal = db.Region(top.shapes(layout.layer(*edge_seal)))
if seal.is_empty():
    print(f"ERROR: {gds} has no EdgeSeal in {top.name}")
    sys.exit(2)

shapes = 0
for name, (number, datatype) in layers.items():
    shapes_in_top = top.begin_shapes_rec(layout.layer(number, datatype))
    shapes_in_top.unselect_all_cells()
    shapes_in_top.select_cells([top.cell_index()])
    shapes_in_top.select_cells("VIA_*")
    shapes_in_top.max_depth = 1
    drawn = db.Region(shapes_in_top)
    shapes += drawn.count()
    for polygon in (drawn - allowed[name] - seal).each():
        box = polygon.bbox().to_dtype(layout.dbu)
        print(f"MISS {name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
print(f"SHAPES {shapes} {top.name}")}
close $channel

set gds_misses 0
if {[catch {exec $python $gds_script $gds $allowed_file $dbu 2>@1} output]} {
  puts $output
  fail "$gds cannot be checked"
}
foreach line [split $output \n] {
  if {[regexp {^MISS (\S+) (.*)$} $line -> layer box]} {
    incr gds_misses
    miss "GDS has a $layer shape at $box in the top cell that is neither supply wiring nor a port pin"
  } elseif {[regexp {^SHAPES (\d+) (\S+)$} $line -> gds_shapes top_cell]} {
    puts "$gds_shapes shapes on TopVia1 to TopMetal2 in $top_cell of [file tail $gds]"
  }
}
if {![info exists gds_shapes]} {
  puts $output
  fail "no shape was read from $gds"
}

# Summary
set results {}
foreach {item count} [list signal_wires_above_Metal5 $wire_misses signal_vias_above_Metal5 $via_misses \
    pins_above_Metal5_off_pads $pin_misses ports_above_Metal5_off_bond_pads $port_misses gds_top_metal_off_supply $gds_misses] {
  set line "[expr {$count ? "MISS" : "PASS"}] $item $count ==0"
  puts $line
  lappend results $line
}
set summary [open $out_dir/summary.txt w]
puts $summary "chip $database"
puts $summary "gds $gds"
puts $summary ""
puts $summary "$nets signal nets checked, $routed of them routed, with $segments wire segments and $vias vias"
puts $summary "$bond_pad_pins bond-pad pins and $io_pad_pins I/O pad pins above Metal5 on $ports signal ports"
puts $summary "$gds_shapes shapes on TopVia1 to TopMetal2 in $top_cell of [file tail $gds]"
if {[llength $misses]} {
  puts $summary ""
  puts $summary [join $misses \n]
}
puts $summary ""
puts $summary [join $results \n]
close $summary

if {[llength $misses]} {
  puts "check_top_layer: [llength $misses] misses in [file tail $database] and [file tail $gds]"
  exit 1
}
puts "check_top_layer: [file tail $database] and [file tail $gds] pass"
