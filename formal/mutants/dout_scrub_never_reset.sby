# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched spw_rxbuf in $MUTANT_DIR
[options]
mode prove
timeout 1200
depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top dout_scrub_never_reset_miter secded_enc.v secded_dec.v sram_2p_256x32.v spw_scrub.v spw_rxbuf.v spw_rxbuf_mutant.v dout_scrub_never_reset.sv
prep -top dout_scrub_never_reset_miter

[files]
rtl/lib/secded_enc.v
rtl/lib/secded_dec.v
rtl/lib/sram_2p_256x32.v
rtl/port/spw_scrub.v
rtl/port/spw_rxbuf.v
spw_rxbuf_mutant.v $MUTANT_DIR/spw_rxbuf.v
formal/mutants/dout_scrub_never_reset.sv
