# Antenna diodes at the partition edges
# The partition's abstract has no antenna values, so check_antennas passes
# nets into it and out of it that the GDS rules break. Each partition input
# gets a diode beside its pin, and each gate that a partition output drives
# gets one beside its input.

# The flow sources this file inside a procedure, so the count is global.
set block [ord::get_db_block]
set ::antenna_diodes 0

proc add_diode {net x y} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master partition_antenna_[incr ::antenna_diodes]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  # The link pad nets are dont_touch (post_cts.tcl), which a diode does not
  # change.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "spw_port"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
      continue
    }
    foreach sink [$net getITerms] {
      set sink_master [[$sink getInst] getMaster]
      if {[$sink isInputSignal] && ![$sink_master isBlock] && ![$sink_master isPad]} {
        lassign [[$sink getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}

global_connect
detailed_placement
check_placement -verbose
puts "partition_antennas: $::antenna_diodes diodes"
