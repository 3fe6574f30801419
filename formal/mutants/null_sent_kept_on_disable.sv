// u_tx.null_sent kept across a disable, against spw_tx behind the link state machine and credit
module null_sent_kept_on_disable_miter (
  input wire       clk_link,
  input wire       rst_n,
  input wire       clk_cfg,
  input wire       rst_cfg_n,
  input wire       cfg_link_start,
  input wire       cfg_autostart,
  input wire       cfg_link_disable,
  input wire [7:0] cfg_tx_div,
  input wire       got_null,
  input wire       got_fct,
  input wire       got_nchar,
  input wire       got_timecode,
  input wire       err_parity,
  input wire       err_escape,
  input wire       disconnect,
  input wire [9:0] rd_count,
  input wire [9:0] wr_count,
  input wire       nchar_received,
  input wire [8:0] tx_char,
  input wire       tx_char_valid,
  input wire       tc_valid,
  input wire [7:0] tc_data
);

  wire [2:0] link_state;
  wire       tx_enable;
  wire       fct_enable;
  wire       link_run;
  wire       err_credit_rx;
  wire       fct_pending;

  wire       fct_sent_rtl;
  wire       take_rtl;
  wire       err_credit_rtl;
  wire       dout_rtl;
  wire       sout_rtl;

  wire       fct_sent_mutant;
  wire       take_mutant;
  wire       err_credit_mutant;
  wire       dout_mutant;
  wire       sout_mutant;

  // One state machine and one credit counter serve both transmitters. They
  // read only the RTL transmitter's flops, which the assertion below holds
  // equal to the mutant's, so a second copy would see the same values.
  spw_link_fsm u_link_fsm (
    .clk_link         (clk_link),
    .rst_n            (rst_n),
    .clk_cfg          (clk_cfg),
    .rst_cfg_n        (rst_cfg_n),
    .cfg_link_start   (cfg_link_start),
    .cfg_autostart    (cfg_autostart),
    .cfg_link_disable (cfg_link_disable),
    .got_null         (got_null),
    .got_fct          (got_fct),
    .got_nchar        (got_nchar),
    .got_timecode     (got_timecode),
    .err_parity       (err_parity),
    .err_escape       (err_escape),
    .err_credit       (err_credit_rx | err_credit_rtl),
    .disconnect       (disconnect),
    .state            (link_state),
    .rx_enable        (),
    .tx_enable        (tx_enable),
    .fct_enable       (fct_enable),
    .link_run         (link_run),
    .err_disconnect   ()
  );

  spw_credit u_credit (
    .clk_link       (clk_link),
    .rst_n          (rst_n),
    .link_state     (link_state),
    .rd_count       (rd_count),
    .wr_count       (wr_count),
    .nchar_received (nchar_received),
    .credit_left    (),
    .fct_pending    (fct_pending),
    .fct_sent       (fct_sent_rtl),
    .err_credit     (err_credit_rx)
  );

  spw_tx u_rtl (
    .clk_link      (clk_link),
    .rst_n         (rst_n),
    .cfg_tx_div    (cfg_tx_div),
    .tx_enable     (tx_enable),
    .fct_enable    (fct_enable),
    .link_run      (link_run),
    .got_fct       (got_fct),
    .fct_pending   (fct_pending),
    .fct_sent      (fct_sent_rtl),
    .tx_char       (tx_char),
    .tx_char_valid (tx_char_valid),
    .tx_char_take  (take_rtl),
    .tc_valid      (tc_valid),
    .tc_data       (tc_data),
    .err_credit    (err_credit_rtl),
    .spw_dout      (dout_rtl),
    .spw_sout      (sout_rtl)
  );

  spw_tx_mutant u_mutant (
    .clk_link      (clk_link),
    .rst_n         (rst_n),
    .cfg_tx_div    (cfg_tx_div),
    .tx_enable     (tx_enable),
    .fct_enable    (fct_enable),
    .link_run      (link_run),
    .got_fct       (got_fct),
    .fct_pending   (fct_pending),
    .fct_sent      (fct_sent_mutant),
    .tx_char       (tx_char),
    .tx_char_valid (tx_char_valid),
    .tx_char_take  (take_mutant),
    .tc_valid      (tc_valid),
    .tc_data       (tc_data),
    .err_credit    (err_credit_mutant),
    .spw_dout      (dout_mutant),
    .spw_sout      (sout_mutant)
  );

  // power-up reset
  reg started = 1'b0;

  always @(posedge clk_link)
    started <= 1'b1;

  always @* begin
    if (!started)
      assume (!rst_n && !rst_cfg_n);
  end

  always @* begin
    assert (fct_sent_rtl == fct_sent_mutant);
    assert (take_rtl == take_mutant);
    assert (err_credit_rtl == err_credit_mutant);
    assert (dout_rtl == dout_mutant);
    assert (sout_rtl == sout_mutant);
  end

endmodule
