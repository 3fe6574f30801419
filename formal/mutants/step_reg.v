// A bit delayed by one step of the solver's global clock
module step_reg (
  input  wire d,
  output reg  q
);

  initial q = 1'b0;

  // Read with read_verilog -formal. read_slang has no global clock.
  always @($global_clock)
    q <= d;

endmodule
