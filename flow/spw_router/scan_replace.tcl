# Scan flops and scan-out stages of the chip, before the power grid

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

# The clock dividers stay plain flops. Under test_mode every clock mux
# selects clk_scan, so they clock nothing while shifting, and a chain through
# them would stop clk_link and clk_cfg whenever scan_en is high.
set divider_flops {u_clk_rst_ctrl.link_phase* u_clk_rst_ctrl.cfg_phase*}

proc pad_net {name pin} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no pad $name"
  }
  return [[$inst findITerm $pin] getNet]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Revision cells
# The floorplan next removes unloaded cells (eliminate_dead_logic) and gives
# every tie load a tie cell of its own (repair_tie_fanout), which would drop
# the unused cell of each pair and move the other away. Both are held from
# here on. global_connect passes over dont_touch cells, so their supply pins
# are joined here first.
proc supply_net {name type} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSpecial
    $net setSigType $type
  }
  return $net
}

set revision_cells 0
foreach inst [$block getInsts] {
  if {[string match u_cfg_regs.u_revision.* [$inst getName]]} {
    foreach {pin type} {VDD POWER VSS GROUND} {
      set iterm [$inst findITerm $pin]
      $iterm connect [supply_net $pin $type]
      $iterm setSpecial
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr revision_cells
  }
}
if {$revision_cells != 16} {
  error "$revision_cells revision cells found in u_cfg_regs.u_revision, not 16"
}

set scan_enable [pad_net u_pad_scan_en p2c]
if {$scan_enable eq "NULL"} {
  error "the scan_en pad has no net"
}

# Swap
# OpenROAD's scan_replace crashes on this kit once the grid is built, and
# swapMaster refuses a master with more pins. Each flop is rebuilt under its
# own name instead, and SCD stays open until the chains are stitched.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set name [$inst getName]
  if {![dict exists $scan_twin $master_name] || [matches_any $name $divider_flops]} {
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
  dict for {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr replaced
}

# Scan-out stages of the partition chains
# Each partition's scan_out reaches its pad through a plain clk_core flop of
# the top, which becomes the last stage of chains 2 to 5. The partition's
# own scan_out path then ends at that flop within one clk_core period, and
# the pad with its board load is driven straight from a clock edge. While
# shifting the flop adds one bit to each of those chains.
set core_clock [[[$block findInst u_clk_rst_ctrl.u_mux_core.u_cell] findITerm X] getNet]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_out_stage_tie]
set tie_net [odb::dbNet_create $block scan_out_stage_reset]
[$tie findITerm L_HI] connect $tie_net
foreach chain {2 3 4 5} {
  set pad_input [[$block findInst u_pad_scan_out$chain] findITerm c2p]
  set partition_out [$pad_input getNet]
  set drivers {}
  foreach iterm [$partition_out getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if {[llength $drivers] != 1 || [[lindex $drivers 0] getName] ne "spw_port"} {
    error "scan_out\[$chain\] is not driven by a partition"
  }
  set stage [odb::dbInst_create $block [$db findMaster sg13g2_dfrbpq_1] scan_out_stage$chain]
  set stage_net [odb::dbNet_create $block scan_out_stage_q$chain]
  $pad_input disconnect
  [$stage findITerm D] connect $partition_out
  [$stage findITerm CLK] connect $core_clock
  [$stage findITerm RESET_B] connect $tie_net
  [$stage findITerm Q] connect $stage_net
  $pad_input connect $stage_net
}

# Flops left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && ![string match sg13g2_*lgcp* [$master getName]] && ![matches_any $name [concat $divider_flops scan_out_stage*]]} {
    lappend plain "$name ([$master getName])"
  }
}
if {[llength $plain]} {
  error "no scan twin for [llength $plain] flops: [lrange $plain 0 9]"
}

# Clock gates pass the clock while shifting
foreach inst [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [[$inst findITerm SCE] getNet]
  if {$test_enable ne $scan_enable} {
    error "clock gate [$inst getName] has its test enable on [expr {$test_enable eq "NULL" ? "no net" : [$test_enable getName]}], not scan_en"
  }
}

puts "scan_replace: $replaced flops replaced by scan flops, four scan-out stages added"

source $::env(CHIP_DIR)/scan_clock.tcl
