# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched spw_port in $MUTANT_DIR. The miter holds a stub of every
# submodule of the port, so no other RTL file is read.
[options]
mode prove
timeout 1200
multiclock on

[engines]
abc pdr

[script]
read_verilog -formal step_reg.v
read_slang --top rx_shown_valid_never_reset_miter spw_port.v spw_port_mutant.v rx_shown_valid_never_reset.sv
prep -top rx_shown_valid_never_reset_miter

[files]
rtl/port/spw_port.v
spw_port_mutant.v $MUTANT_DIR/spw_port.v
formal/mutants/step_reg.v
formal/mutants/rx_shown_valid_never_reset.sv
