# Maps patch.v onto the kinds that the spare groups hold
yosys -import

set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set spare_kinds {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21o_1 sg13g2_a22oi_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4}

read_liberty -lib $liberty
read_verilog patch.v
hierarchy -check -top rev2_patch
synth -flatten -top rev2_patch
opt -full

# Every other cell of the library is barred from the mapping
set barred {}
foreach line [split [exec grep -o {^\s*cell\s*(\s*"\?[A-Za-z0-9_]*} $liberty] \n] {
  regexp {([A-Za-z0-9_]+)$} $line -> cell
  if {$cell ni $spare_kinds} {
    lappend barred -dont_use $cell
  }
}
abc -liberty $liberty {*}$barred
opt_clean -purge
stat
write_verilog -noattr $::env(PATCH_OUT)
