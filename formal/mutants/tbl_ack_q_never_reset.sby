# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched rmap_target in $MUTANT_DIR
[options]
mode prove
timeout 1200
depth 3

[engines]
smtbmc yices

[script]
read_slang -Werror=unconnected-input-port --top tbl_ack_q_never_reset_miter rst_sync.v secded_enc.v secded_dec.v sram_1p_256x48.v rmap_crc.v rmap_staging.v rmap_target.v rmap_target_mutant.v tbl_ack_q_never_reset.sv
prep -top tbl_ack_q_never_reset_miter
flatten
# reply_address_byte reads beyond reply_address while reply_count is 0 and
# reply_valid low. Those bits are set to 0 in both copies, which is one
# fixed choice. With every flop equal any other fixed choice reads the same.
techmap t:$shiftx
setundef -zero

[files]
rtl/lib/rst_sync.v
rtl/lib/secded_enc.v
rtl/lib/secded_dec.v
rtl/lib/sram_1p_256x48.v
rtl/top/rmap_crc.v
rtl/top/rmap_staging.v
rtl/top/rmap_target.v
rmap_target_mutant.v $MUTANT_DIR/rmap_target.v
formal/mutants/tbl_ack_q_never_reset.sv
