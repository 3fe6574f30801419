// u_rx_fifo.rd_bin following the write pointer in every cycle, against spw_rx_fifo with rx_clk and clk_link free
module rd_bin_always_follows_miter #(
  parameter LOW_EDGES = 3
) (
  input wire       rx_clk,
  input wire       clk_link,
  input wire       rst_n,
  input wire       write,
  input wire [9:0] write_token,
  input wire       rx_enable_request
);

  // rx_enable, a clk_link flop of the link state machine. Once low it stays
  // low for at least LOW_EDGES clk_link edges. ErrorReset lasts 6.4 us.
  reg       rx_enable;
  reg [1:0] low_edges;
  wire      rx_rst_n;

  always @(posedge clk_link or negedge rst_n) begin
    if (!rst_n) begin
      rx_enable <= 1'b0;
      low_edges <= 2'd0;
    end else begin
      rx_enable <= rx_enable_request && (rx_enable || (low_edges >= LOW_EDGES - 1));
      if (rx_enable)
        low_edges <= 2'd0;
      else if (low_edges != 2'd3)
        low_edges <= low_edges + 2'd1;
    end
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

  // clock edges, from the previous solver step
  wire rx_clk_past;
  wire clk_link_past;
  wire started;
  wire pending;
  wire pending_next;
  wire rx_rise;
  wire link_rise;

  step_reg u_rx_clk_past (.d(rx_clk), .q(rx_clk_past));
  step_reg u_clk_link_past (.d(clk_link), .q(clk_link_past));
  step_reg u_started (.d(1'b1), .q(started));
  step_reg u_pending (.d(pending_next), .q(pending));

  assign rx_rise = rx_clk && !rx_clk_past;
  assign link_rise = clk_link && !clk_link_past;

  // An rx_clk rising edge that no clk_link rising edge has followed yet
  assign pending_next = rx_rise || (pending && !link_rise);

  // Bit edges can come 9.04 ns apart, so rising edges of rx_clk are at least
  // 18.08 ns apart, against a clk_link period of 15.036 ns. A clk_link
  // rising edge therefore falls between two rx_clk rising edges, or on the
  // second.
  always @* begin
    if (pending && rx_rise)
      assume (link_rise);
  end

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
