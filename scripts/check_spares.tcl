# Spare cells of a placed level, for check_floorplan.tcl and
# check_chip_floorplan.tcl, which give the procs miss and pass

set spare_kinds {
  inverter sg13g2_inv_*
  nand2 sg13g2_nand2_*
  nor2 sg13g2_nor2_*
  and-or {sg13g2_a21o_* sg13g2_a22oi_*}
  mux2 sg13g2_mux2_*
  xor2 sg13g2_xor2_*
  buffer {sg13g2_buf_4 sg13g2_buf_8}
  diode sg13g2_antennanp
}

proc spare_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc is_tie {inst kind} {
  return [expr {$inst ne "NULL" && [[$inst getMaster] getName] eq $kind}]
}

proc distance_um {first second} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  return [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]
}

# Spare gates, diodes and flops of a block. Returns the gates, as a list of
# instances, for the callers' own checks of where they stand.
proc check_spare_cells {block} {
  global spare_kinds
  set gates {}
  set flops {}
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
      lappend ties $inst
    } elseif {[$master isSequential]} {
      lappend flops $inst
    } else {
      lappend gates $inst
    }
  }

  # Mix
  set counts {}
  foreach inst $gates {
    set cell [[$inst getMaster] getName]
    set kind ""
    dict for {name patterns} $spare_kinds {
      foreach pattern $patterns {
        if {[string match $pattern $cell]} {
          set kind $name
        }
      }
    }
    if {$kind eq ""} {
      miss "spare [$inst getName] is a $cell, of no spare kind"
    } else {
      dict incr counts $kind
    }
  }
  set missing {}
  foreach kind [dict keys $spare_kinds] {
    if {![dict exists $counts $kind]} {
      lappend missing $kind
    }
  }
  if {[llength $missing]} {
    miss "no spare of kind [join $missing {, }]"
  } else {
    pass "spares: [llength $gates] gates and diodes ([join [lmap {kind count} $counts {string cat $count " " $kind}] {, }]), [llength $flops] flops, [llength $ties] tie cells"
  }

  # Gates: held, inputs on tie-low cells, outputs open
  set loose {}
  foreach inst [concat $gates $ties] {
    if {![$inst isDoNotTouch]} {
      lappend loose "[$inst getName] is not dont_touch"
    }
  }
  foreach inst $gates {
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
          lappend loose "[$inst getName] drives [$net getName]"
        }
      } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        if {$net ne "NULL"} {
          lappend loose "diode [$inst getName] is on [$net getName]"
        }
      } elseif {![is_tie [spare_driver $net] sg13g2_tielo]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName] is not tied low"
      }
    }
  }
  if {[llength $loose]} {
    miss "[llength $loose] faults on the spare gates: [lrange $loose 0 4]"
  } else {
    pass "every spare gate and tie cell is dont_touch, gate inputs tied low, outputs and diodes open"
  }

  # Flops: free for the tree, D tied low, reset tied high by a cell beside
  # a functional flop's reset pin
  set reset_limit 20.0
  set faults {}
  foreach inst $flops {
    set name [$inst getName]
    if {[$inst isDoNotTouch]} {
      lappend faults "$name is dont_touch"
    }
    if {![is_tie [spare_driver [[$inst findITerm D] getNet]] sg13g2_tielo]} {
      lappend faults "$name/D is not tied low"
    }
    if {[[$inst findITerm SCD] getNet] eq "NULL" || [[$inst findITerm Q] getNet] eq "NULL"} {
      lappend faults "$name is not on a chain"
    }
    set tie [spare_driver [[$inst findITerm RESET_B] getNet]]
    if {![is_tie $tie sg13g2_tiehi]} {
      lappend faults "$name/RESET_B is not tied high"
      continue
    }
    set nearest ""
    foreach other [$block getInsts] {
      set pin [$other findITerm RESET_B]
      if {$pin eq "NULL" || [string match spare_* [$other getName]] || [[$other getMaster] findMTerm SCD] eq "NULL"} {
        continue
      }
      set driver [spare_driver [$pin getNet]]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[$driver getMaster] getName]]} {
        continue
      }
      set distance [distance_um $tie $other]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq "" || $nearest > $reset_limit} {
      lappend faults "the reset tie of $name is [expr {$nearest eq "" ? "far" : [format %.0f $nearest]}] um from a reset pin"
    }
  }
  if {![llength $flops]} {
    miss "no spare flops"
  } elseif {[llength $faults]} {
    miss "[llength $faults] faults on the spare flops: [lrange $faults 0 4]"
  } else {
    pass "every spare flop is free of dont_touch, on a chain, D tied low, its reset tie within $reset_limit um of a reset pin"
  }
  return [list $gates $flops]
}
