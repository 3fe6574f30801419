// u_rx_ds.u_rst_sync stages cleared from rst_in_n in test_mode, against rst_sync
module rx_reset_stages_ignore_test_mode_miter (
  input wire clk,
  input wire rst_in_n,
  input wire test_mode,
  input wire test_rst_n
);

  wire out_rtl;
  wire out_mutant;

  rst_sync u_rtl (
    .clk        (clk),
    .rst_in_n   (rst_in_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_out_n  (out_rtl)
  );

  rst_sync_mutant u_mutant (
    .clk        (clk),
    .rst_in_n   (rst_in_n),
    .test_mode  (test_mode),
    .test_rst_n (test_rst_n),
    .rst_out_n  (out_mutant)
  );

  // power-up reset
  reg started = 1'b0;
  reg test_mode_q = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    test_mode_q <= test_mode;
  end

  always @* begin
    if (!started)
      assume (!rst_in_n && !test_rst_n);
  end

  // test_mode is static
  always @* begin
    if (started)
      assume (test_mode == test_mode_q);
  end

  always @* begin
    assert (out_rtl == out_mutant);
  end

endmodule
