# Run from the project root by scripts/prove_mutants.sh, which leaves the
# patched sw_output in $MUTANT_DIR. The equivalence assumes what the
# environment task proves.
[tasks]
environment
equivalence

[options]
mode prove
timeout 1200
equivalence: multiclock on

[engines]
abc pdr

[script]
read_verilog -formal step_reg.v
environment: read_slang --top timeout_age_ignored_environment sw_input.v sw_alloc.v sw_timeout.v sw_output.v sw_output_mutant.v timeout_age_ignored.sv
equivalence: read_slang --top timeout_age_ignored_miter sw_input.v sw_alloc.v sw_timeout.v sw_output.v sw_output_mutant.v timeout_age_ignored.sv
environment: prep -top timeout_age_ignored_environment
equivalence: prep -top timeout_age_ignored_miter

[files]
rtl/top/sw_input.v
rtl/top/sw_alloc.v
rtl/top/sw_timeout.v
rtl/top/sw_output.v
sw_output_mutant.v $MUTANT_DIR/sw_output.v
formal/mutants/step_reg.v
formal/mutants/timeout_age_ignored.sv
