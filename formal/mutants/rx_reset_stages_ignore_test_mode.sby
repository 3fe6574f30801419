# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched rst_sync in $MUTANT_DIR
[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_slang --top rx_reset_stages_ignore_test_mode_miter rst_sync.v rst_sync_mutant.v rx_reset_stages_ignore_test_mode.sv
prep -top rx_reset_stages_ignore_test_mode_miter

[files]
rtl/lib/rst_sync.v
rst_sync_mutant.v $MUTANT_DIR/rst_sync.v
formal/mutants/rx_reset_stages_ignore_test_mode.sv
