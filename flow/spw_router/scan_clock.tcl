# Duty cycle of clk_scan

# The clk_scan pad's output falls about 0.6 ns later than it rises at the
# slow corner (0.55 ns at its least load in the kit's Liberty), and the trees
# add about 0.2 ns. In shift the lockup latches and falling-edge flops, which
# count by the falling edge, then came 0.85 ns after the rising-edge flops.
# A NAND4 and a NOR4 with their inputs tied each pull up through four
# transistors in series and down through four in parallel, so behind the pad
# they delay the rising edge by about 0.53 ns more than the falling one at
# slow, 0.33 ns at typical and 0.22 ns at fast, close to the pad's own
# distortion at each corner. The buffer drives the net to the clock muxes.
# The three cells are kept as placed here.
set block [ord::get_db_block]
set db [ord::get_db]
set pad_pin [[$block findInst u_pad_clk_scan] findITerm p2c]
set pad_net [$pad_pin getNet]
set loads {}
foreach iterm [$pad_net getITerms] {
  if {$iterm ne $pad_pin} {
    lappend loads $iterm
  }
}
foreach iterm $loads {
  if {![string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    error "scan_clock: clk_scan reaches [[$iterm getInst] getName], not a clock mux"
  }
}
if {[llength $loads] != 7} {
  error "scan_clock: clk_scan reaches [llength $loads] clock muxes, not 7"
}

set nand [odb::dbInst_create $block [$db findMaster sg13g2_nand4_1] scan_duty_nand]
set nor [odb::dbInst_create $block [$db findMaster sg13g2_nor4_1] scan_duty_nor]
set driver [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_duty_buf]
set nand_net [odb::dbNet_create $block scan_duty_nand_y]
set nor_net [odb::dbNet_create $block scan_duty_nor_y]
set clock_net [odb::dbNet_create $block scan_duty_clk]
foreach pin {A B C D} {
  [$nand findITerm $pin] connect $pad_net
  [$nor findITerm $pin] connect $nand_net
}
[$nand findITerm Y] connect $nand_net
[$nor findITerm Y] connect $nor_net
[$driver findITerm A] connect $nor_net
[$driver findITerm X] connect $clock_net
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $clock_net
}

# Supply pins
# global_connect passes over cells that are kept, so these are joined here.
foreach {supply type} {VDD POWER VSS GROUND} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $supply]
    $net setSpecial
    $net setSigType $type
  }
  foreach inst [list $nand $nor $driver] {
    [$inst findITerm $supply] connect $net
  }
}
foreach object [list $nand $nor $driver $nand_net $nor_net] {
  $object setDoNotTouch 1
}
puts "scan_clock: clk_scan duty-cycle cells ahead of [llength $loads] clock muxes"
