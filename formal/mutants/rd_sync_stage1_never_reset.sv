// u_rx_fifo.g_sync[0].u_rd_sync.stage1 never reset, against spw_rx_fifo with rx_clk and clk_link free
module rd_sync_stage1_never_reset_miter (
  input wire       rx_clk,
  input wire       clk_link,
  input wire       rst_n,
  input wire       write,
  input wire [9:0] write_token,
  input wire       rx_enable_request
);

  // rx_enable, a clk_link flop of the link state machine, here with no
  // minimum time in ErrorReset
  reg       rx_enable;
  wire      rx_rst_n;

  always @(posedge clk_link or negedge rst_n) begin
    if (!rst_n)
      rx_enable <= 1'b0;
    else
      rx_enable <= rx_enable_request;
  end

  // receiver reset, as in spw_rx_ds in functional mode
  rst_sync u_rx_rst (
    .clk        (rx_clk),
    .rst_in_n   (rx_enable),
    .test_mode  (1'b0),
    .test_rst_n (1'b1),
    .rst_out_n  (rx_rst_n)
  );

  wire       valid_rtl;
  wire [9:0] token_rtl;
  wire       valid_mutant;
  wire [9:0] token_mutant;

  spw_rx_fifo u_rtl (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .write       (write),
    .write_token (write_token),
    .clk_link    (clk_link),
    .rst_n       (rst_n),
    .rx_enable   (rx_enable),
    .read_valid  (valid_rtl),
    .read_token  (token_rtl)
  );

  spw_rx_fifo_mutant u_mutant (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .write       (write),
    .write_token (write_token),
    .clk_link    (clk_link),
    .rst_n       (rst_n),
    .rx_enable   (rx_enable),
    .read_valid  (valid_mutant),
    .read_token  (token_mutant)
  );

  wire started;

  step_reg u_started (.d(1'b1), .q(started));

  // power-up reset, with the uninitialized token store the same in both
  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (u_rtl.store[0] == u_mutant.store[0]);
      assume (u_rtl.store[1] == u_mutant.store[1]);
      assume (u_rtl.store[2] == u_mutant.store[2]);
      assume (u_rtl.store[3] == u_mutant.store[3]);
      assume (u_rtl.store[4] == u_mutant.store[4]);
      assume (u_rtl.store[5] == u_mutant.store[5]);
      assume (u_rtl.store[6] == u_mutant.store[6]);
      assume (u_rtl.store[7] == u_mutant.store[7]);
    end
  end

  always @* begin
    assert (valid_rtl == valid_mutant);
    assert (token_rtl == token_mutant);
  end

endmodule
