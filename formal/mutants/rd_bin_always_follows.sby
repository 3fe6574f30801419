# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched spw_rx_fifo in $MUTANT_DIR
[options]
mode prove
timeout 1200
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal step_reg.v
read_slang --top rd_bin_always_follows_miter sync_2ff.v rst_sync.v spw_rx_fifo.v spw_rx_fifo_mutant.v rd_bin_always_follows.sv
prep -top rd_bin_always_follows_miter

[files]
rtl/lib/sync_2ff.v
rtl/lib/rst_sync.v
rtl/port/spw_rx_fifo.v
spw_rx_fifo_mutant.v $MUTANT_DIR/spw_rx_fifo.v
formal/mutants/step_reg.v
formal/mutants/rd_bin_always_follows.sv
