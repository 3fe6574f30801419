# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched rst_sync in $MUTANT_DIR
[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_slang --top spw_port_106_miter rst_sync.v rst_sync_mutant.v spw_port_106.sv
prep -top spw_port_106_miter

[files]
rtl/lib/rst_sync.v
rst_sync_mutant.v $MUTANT_DIR/rst_sync.v
formal/mutants/spw_port_106.sv
