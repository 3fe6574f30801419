# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched spw_tx in $MUTANT_DIR
[options]
mode prove
timeout 1200

[engines]
abc pdr

[script]
read_slang --top null_sent_kept_on_disable_miter spw_link_fsm.v spw_credit.v spw_tx.v spw_tx_mutant.v null_sent_kept_on_disable.sv
prep -top null_sent_kept_on_disable_miter
flatten
# The 6.4 us and 12.8 us flags take any value in any cycle, so the proof
# holds whatever the clk_cfg timer does.
cutpoint w:u_link_fsm.after_6us w:u_link_fsm.after_12us
opt_clean

[files]
rtl/port/spw_link_fsm.v
rtl/port/spw_credit.v
rtl/port/spw_tx.v
spw_tx_mutant.v $MUTANT_DIR/spw_tx.v
formal/mutants/null_sent_kept_on_disable.sv
