# Spare cells and revision cells of the chip's top, after global placement
# and ahead of the scan stitch, which takes the spare flops into the chains

source $::env(PROJECT_ROOT)/flow/spares.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc placed_cell_near {x y} {
  set best "NULL"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return [$best getLocation]
}

# Gate groups
# The register file and the RMAP target get most of them, sized from a trial
# synthesis of the planned CONTROL[3] change as the integration notes give it
# (Spare cells and revision). The rest stand in the packet memory's rows and
# in the switch.
set radius [expr {60 * $dbu}]
set sites {}
lappend sites {*}[spares::ring [spares::centre u_cfg_regs.*] $radius 2]
lappend sites [spares::centre u_switch.u_table.*]
lappend sites {*}[spares::ring [spares::centre u_rmap_target.st*] $radius 4]
lappend sites [spares::centre u_rmap_port0.*]
lappend sites [spares::centre u_pktmem.*]
lappend sites [spares::centre u_switch.g_output*]
set index 0
foreach site $sites {
  spares::group spare_group$index {*}[placed_cell_near {*}$site]
  incr index
}

# Flops
# clk_cfg flops by the register file and the RMAP target, and the other
# domains where their flops are. Each stands beside a rising-edge flop of
# its tree, and its reset tie beside that flop's reset pin, on the reset net
# that most of the nearby flops of the domain share.
proc clock_root {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $cell]} {
      set inverted [expr {!$inverted}]
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*buf_* $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return [list [[$driver getInst] getName] $inverted $net]
    }
  }
  return {}
}

set roots {
  clk_cfg u_clk_rst_ctrl.u_mux_cfg.u_cell
  clk_link u_clk_rst_ctrl.u_mux_link.u_cell
  clk_core u_clk_rst_ctrl.u_mux_core.u_cell
}
set domains {}
set root_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [clock_root $inst] root inverted net
  dict for {clock name} $roots {
    if {$root eq $name && !$inverted} {
      dict lappend domains $clock $inst
      dict set root_nets $clock $net
    }
  }
}

set flop_sites [list \
  clk_cfg [lindex $sites 0] \
  clk_cfg [lindex $sites 1] \
  clk_cfg [lindex $sites 3] \
  clk_cfg [lindex $sites 5] \
  clk_core [spares::centre u_switch.u_table.*] \
  clk_core [spares::centre u_pktmem.*] \
  clk_link [spares::centre u_clk_rst_ctrl.*]]

set flop_count 0
set taken {}
foreach {clock site} $flop_sites {
  if {![dict exists $domains $clock]} {
    error "spares: no rising-edge scan flop on $clock"
  }
  lassign $site x y

  # The domain's reset net here, from the 32 flops nearest the site
  set ranked {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] ix iy
    lappend ranked [list [expr {abs($ix - $x) + abs($iy - $y)}] $inst]
  }
  set nearby [lmap entry [lrange [lsort -integer -index 0 $ranked] 0 31] {lindex $entry 1}]
  set reset_net [spares::domain_reset $nearby]
  if {$reset_net eq "NULL"} {
    error "spares: no reset net among the $clock flops near ([expr {$x / $dbu}], [expr {$y / $dbu}])"
  }
  set candidates {}
  foreach inst $nearby {
    if {[[$inst findITerm RESET_B] getNet] eq $reset_net && $inst ni $taken} {
      lappend candidates $inst
    }
  }
  set neighbour [spares::nearest $candidates $x $y]
  lappend taken $neighbour
  set flop [spares::flop spare_flop$flop_count $neighbour [dict get $root_nets $clock]]
  incr flop_count
  puts [format "spares: %s on %s beside %s, reset tie by %s" [$flop getName] $clock [$neighbour getName] [$reset_net getName]]
}

# Revision cells
# Each pair goes beside the gate that its connected cell drives, in the ID
# read logic, so that a metal-only revision moves that input over a few
# microns. The pairs are fixed on legal sites, since detailed placement
# otherwise parted them by 10 to 25 um.
for {set bit 0} {$bit < 8} {incr bit} {
  set pair {}
  set load "NULL"
  foreach side {u_high u_low} {
    set inst [$block findInst "u_cfg_regs.u_revision.g_bit\\\[$bit\\\].$side"]
    if {$inst eq "NULL"} {
      error "spares: revision cell $side of bit $bit is missing"
    }
    lappend pair $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        foreach sink [[$iterm getNet] getITerms] {
          if {[$sink isInputSignal]} {
            set load [$sink getInst]
          }
        }
      }
    }
  }
  if {$load eq "NULL"} {
    error "spares: neither revision cell of bit $bit drives a gate"
  }
  lassign [$load getLocation] x y
  set width [expr {[[[lindex $pair 0] getMaster] getWidth] + [[[lindex $pair 1] getMaster] getWidth]}]
  lassign [spares::free_site $x $y $width] x y orient
  foreach inst $pair {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

spares::summary spw_router
