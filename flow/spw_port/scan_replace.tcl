# Scan flops, before the power grid

set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en has no net"
}

# Swap
# OpenROAD's scan_replace crashes on this kit once the grid is built, and
# swapMaster refuses a master with more pins. Each flop is rebuilt under its
# own name instead, and SCD stays open until the chain is stitched.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master_name]} {
    continue
  }
  set name [$inst getName]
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

# Flops left without a scan twin
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL" && ![string match sg13g2_*lgcp* [$master getName]] && ![string match sg13g2_dl* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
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

puts "scan_replace: $replaced flops replaced by scan flops"
