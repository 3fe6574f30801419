// u_port2.rx_shown_valid never reset, against spw_port as the chip places
// it. Every submodule of the port is a stub whose outputs are free inputs
// shared by both copies, which stands for one submodule only while both
// copies drive the same inputs, so the miter asserts that too.
module rx_shown_valid_never_reset_miter (
  input wire        clk_core,
  input wire        clk_link,
  input wire        clk_cfg,
  input wire        rx_clk,
  input wire        rst_core_n,
  input wire        rst_link_n,
  input wire        rst_cfg_n,
  input wire        rst_switch_n,
  input wire        test_mode,
  input wire        scan_en,
  input wire        scan_in,
  input wire        spw_din,
  input wire        rx_ready_request,
  input wire [8:0]  sw_tx_data,
  input wire        sw_tx_valid,
  input wire        cfg_link_start,
  input wire        cfg_autostart,
  input wire        cfg_link_disable,
  input wire [7:0]  cfg_tx_div,
  input wire        cfg_scrub_enable,
  input wire        tc_tx_valid,
  input wire [7:0]  tc_tx_data,

  // outputs of the stubs
  input wire        rx_ds_rx_rst_n,
  input wire        rx_ds_activity_rise,
  input wire        rx_ds_activity_fall,
  input wire        rx_ds_token_write,
  input wire [9:0]  rx_ds_token,
  input wire        rx_fifo_read_valid,
  input wire [9:0]  rx_fifo_read_token,
  input wire        char_rx_got_null,
  input wire        char_rx_got_fct,
  input wire        char_rx_got_nchar,
  input wire [8:0]  char_rx_nchar,
  input wire        char_rx_got_timecode,
  input wire [7:0]  char_rx_timecode,
  input wire        char_rx_err_parity,
  input wire        char_rx_err_escape,
  input wire        disconnect_disconnect,
  input wire [2:0]  link_fsm_state,
  input wire        link_fsm_rx_enable,
  input wire        link_fsm_tx_enable,
  input wire        link_fsm_fct_enable,
  input wire        link_fsm_link_run,
  input wire        link_fsm_err_disconnect,
  input wire [8:0]  rxbuf_rd_char,
  input wire        rxbuf_rd_valid,
  input wire [9:0]  rxbuf_rd_count,
  input wire [9:0]  rxbuf_wr_count,
  input wire        rxbuf_ecc_corrected,
  input wire        rxbuf_ecc_uncorrected,
  input wire        credit_credit_left,
  input wire        credit_fct_pending,
  input wire        credit_err_credit,
  input wire [7:0]  txbuf_free,
  input wire [8:0]  txbuf_tx_char,
  input wire        txbuf_tx_char_valid,
  input wire        tx_fct_sent,
  input wire        tx_tx_char_take,
  input wire        tx_err_credit,
  input wire        tx_spw_dout,
  input wire        tx_spw_sout
);

  // In the chip sw_rx_ready is a flop of sw_input, reset with the switch
  // (rst_core_n of the top, the port's rst_switch_n).
  reg sw_rx_ready;

  always @(posedge clk_core or negedge rst_switch_n) begin
    if (!rst_switch_n)
      sw_rx_ready <= 1'b0;
    else
      sw_rx_ready <= rx_ready_request;
  end

  // every output, in port order
  wire [39:0] out_rtl;
  wire [39:0] out_mutant;

  spw_port u_rtl (
    .clk_core            (clk_core),
    .clk_link            (clk_link),
    .clk_cfg             (clk_cfg),
    .rx_clk              (rx_clk),
    .rst_core_n          (rst_core_n),
    .rst_link_n          (rst_link_n),
    .rst_cfg_n           (rst_cfg_n),
    .rst_switch_n        (rst_switch_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (out_rtl[0]),
    .spw_din             (spw_din),
    .spw_dout            (out_rtl[1]),
    .spw_sout            (out_rtl[2]),
    .sw_rx_data          (out_rtl[11:3]),
    .sw_rx_valid         (out_rtl[12]),
    .sw_rx_ready         (sw_rx_ready),
    .sw_tx_data          (sw_tx_data),
    .sw_tx_valid         (sw_tx_valid),
    .sw_tx_free          (out_rtl[20:13]),
    .sw_tx_ready         (out_rtl[21]),
    .cfg_link_start      (cfg_link_start),
    .cfg_autostart       (cfg_autostart),
    .cfg_link_disable    (cfg_link_disable),
    .cfg_tx_div          (cfg_tx_div),
    .cfg_scrub_enable    (cfg_scrub_enable),
    .sts_link_state      (out_rtl[24:22]),
    .sts_err_disconnect  (out_rtl[25]),
    .sts_err_parity      (out_rtl[26]),
    .sts_err_escape      (out_rtl[27]),
    .sts_err_credit      (out_rtl[28]),
    .sts_ecc_corrected   (out_rtl[29]),
    .sts_ecc_uncorrected (out_rtl[30]),
    .tc_rx_valid         (out_rtl[31]),
    .tc_rx_data          (out_rtl[39:32]),
    .tc_tx_valid         (tc_tx_valid),
    .tc_tx_data          (tc_tx_data)
  );

  spw_port_mutant u_mutant (
    .clk_core            (clk_core),
    .clk_link            (clk_link),
    .clk_cfg             (clk_cfg),
    .rx_clk              (rx_clk),
    .rst_core_n          (rst_core_n),
    .rst_link_n          (rst_link_n),
    .rst_cfg_n           (rst_cfg_n),
    .rst_switch_n        (rst_switch_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (out_mutant[0]),
    .spw_din             (spw_din),
    .spw_dout            (out_mutant[1]),
    .spw_sout            (out_mutant[2]),
    .sw_rx_data          (out_mutant[11:3]),
    .sw_rx_valid         (out_mutant[12]),
    .sw_rx_ready         (sw_rx_ready),
    .sw_tx_data          (sw_tx_data),
    .sw_tx_valid         (sw_tx_valid),
    .sw_tx_free          (out_mutant[20:13]),
    .sw_tx_ready         (out_mutant[21]),
    .cfg_link_start      (cfg_link_start),
    .cfg_autostart       (cfg_autostart),
    .cfg_link_disable    (cfg_link_disable),
    .cfg_tx_div          (cfg_tx_div),
    .cfg_scrub_enable    (cfg_scrub_enable),
    .sts_link_state      (out_mutant[24:22]),
    .sts_err_disconnect  (out_mutant[25]),
    .sts_err_parity      (out_mutant[26]),
    .sts_err_escape      (out_mutant[27]),
    .sts_err_credit      (out_mutant[28]),
    .sts_ecc_corrected   (out_mutant[29]),
    .sts_ecc_uncorrected (out_mutant[30]),
    .tc_rx_valid         (out_mutant[31]),
    .tc_rx_data          (out_mutant[39:32]),
    .tc_tx_valid         (tc_tx_valid),
    .tc_tx_data          (tc_tx_data)
  );

  // power-up reset
  wire started;

  step_reg u_started (.d(1'b1), .q(started));

  always @* begin
    if (!started)
      assume (!rst_core_n && !rst_link_n && !rst_cfg_n && !rst_switch_n);
  end

  always @* begin
    assert (out_rtl == out_mutant);
  end

  // both copies drive every submodule alike
  always @* begin
    assert (u_rtl.u_rx_ds.inputs == u_mutant.u_rx_ds.inputs);
    assert (u_rtl.u_rx_fifo.inputs == u_mutant.u_rx_fifo.inputs);
    assert (u_rtl.u_char_rx.inputs == u_mutant.u_char_rx.inputs);
    assert (u_rtl.u_disconnect.inputs == u_mutant.u_disconnect.inputs);
    assert (u_rtl.u_link_fsm.inputs == u_mutant.u_link_fsm.inputs);
    assert (u_rtl.u_rxbuf.inputs == u_mutant.u_rxbuf.inputs);
    assert (u_rtl.u_credit.inputs == u_mutant.u_credit.inputs);
    assert (u_rtl.u_txbuf.inputs == u_mutant.u_txbuf.inputs);
    assert (u_rtl.u_tx.inputs == u_mutant.u_tx.inputs);  end

endmodule

module spw_rx_ds (
  input  wire        rx_clk,
  input  wire        rx_enable,
  input  wire        test_mode,
  input  wire        test_rst_n,
  input  wire        spw_din,
  input  wire        null_seen,
  output wire        rx_rst_n,
  output wire        activity_rise,
  output wire        activity_fall,
  output wire        token_write,
  output wire [9:0]  token
);

  wire [5:0] inputs;

  assign inputs = {rx_clk, rx_enable, test_mode, test_rst_n, spw_din, null_seen};
  assign rx_rst_n = $root.rx_shown_valid_never_reset_miter.rx_ds_rx_rst_n;
  assign activity_rise = $root.rx_shown_valid_never_reset_miter.rx_ds_activity_rise;
  assign activity_fall = $root.rx_shown_valid_never_reset_miter.rx_ds_activity_fall;
  assign token_write = $root.rx_shown_valid_never_reset_miter.rx_ds_token_write;
  assign token = $root.rx_shown_valid_never_reset_miter.rx_ds_token;

endmodule

module spw_rx_fifo (
  input  wire        rx_clk,
  input  wire        rx_rst_n,
  input  wire        write,
  input  wire [9:0]  write_token,
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire        rx_enable,
  output wire        read_valid,
  output wire [9:0]  read_token
);

  wire [15:0] inputs;

  assign inputs = {rx_clk, rx_rst_n, write, write_token, clk_link, rst_n, rx_enable};
  assign read_valid = $root.rx_shown_valid_never_reset_miter.rx_fifo_read_valid;
  assign read_token = $root.rx_shown_valid_never_reset_miter.rx_fifo_read_token;

endmodule

module spw_char_rx (
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire        rx_enable,
  input  wire        token_valid,
  input  wire [9:0]  token,
  output wire        got_null,
  output wire        got_fct,
  output wire        got_nchar,
  output wire [8:0]  nchar,
  output wire        got_timecode,
  output wire [7:0]  timecode,
  output wire        err_parity,
  output wire        err_escape
);

  wire [13:0] inputs;

  assign inputs = {clk_link, rst_n, rx_enable, token_valid, token};
  assign got_null = $root.rx_shown_valid_never_reset_miter.char_rx_got_null;
  assign got_fct = $root.rx_shown_valid_never_reset_miter.char_rx_got_fct;
  assign got_nchar = $root.rx_shown_valid_never_reset_miter.char_rx_got_nchar;
  assign nchar = $root.rx_shown_valid_never_reset_miter.char_rx_nchar;
  assign got_timecode = $root.rx_shown_valid_never_reset_miter.char_rx_got_timecode;
  assign timecode = $root.rx_shown_valid_never_reset_miter.char_rx_timecode;
  assign err_parity = $root.rx_shown_valid_never_reset_miter.char_rx_err_parity;
  assign err_escape = $root.rx_shown_valid_never_reset_miter.char_rx_err_escape;

endmodule

module spw_disconnect (
  input  wire        clk_core,
  input  wire        rst_n,
  input  wire        rx_enable,
  input  wire        activity_rise,
  input  wire        activity_fall,
  output wire        disconnect
);

  wire [4:0] inputs;

  assign inputs = {clk_core, rst_n, rx_enable, activity_rise, activity_fall};
  assign disconnect = $root.rx_shown_valid_never_reset_miter.disconnect_disconnect;

endmodule

module spw_link_fsm (
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire        clk_cfg,
  input  wire        rst_cfg_n,
  input  wire        cfg_link_start,
  input  wire        cfg_autostart,
  input  wire        cfg_link_disable,
  input  wire        got_null,
  input  wire        got_fct,
  input  wire        got_nchar,
  input  wire        got_timecode,
  input  wire        err_parity,
  input  wire        err_escape,
  input  wire        err_credit,
  input  wire        disconnect,
  output wire [2:0]  state,
  output wire        rx_enable,
  output wire        tx_enable,
  output wire        fct_enable,
  output wire        link_run,
  output wire        err_disconnect
);

  wire [14:0] inputs;

  assign inputs = {clk_link, rst_n, clk_cfg, rst_cfg_n, cfg_link_start, cfg_autostart, cfg_link_disable, got_null, got_fct, got_nchar, got_timecode, err_parity, err_escape, err_credit, disconnect};
  assign state = $root.rx_shown_valid_never_reset_miter.link_fsm_state;
  assign rx_enable = $root.rx_shown_valid_never_reset_miter.link_fsm_rx_enable;
  assign tx_enable = $root.rx_shown_valid_never_reset_miter.link_fsm_tx_enable;
  assign fct_enable = $root.rx_shown_valid_never_reset_miter.link_fsm_fct_enable;
  assign link_run = $root.rx_shown_valid_never_reset_miter.link_fsm_link_run;
  assign err_disconnect = $root.rx_shown_valid_never_reset_miter.link_fsm_err_disconnect;

endmodule

module spw_rxbuf (
  input  wire        clk_core,
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire        rst_switch_n,
  input  wire        wr_valid,
  input  wire [8:0]  wr_char,
  input  wire        link_run,
  output wire [8:0]  rd_char,
  output wire        rd_valid,
  input  wire        rd_take,
  input  wire        rd_take_end,
  output wire [9:0]  rd_count,
  output wire [9:0]  wr_count,
  input  wire        scrub_enable,
  output wire        ecc_corrected,
  output wire        ecc_uncorrected
);

  wire [17:0] inputs;

  assign inputs = {clk_core, clk_link, rst_n, rst_switch_n, wr_valid, wr_char, link_run, rd_take, rd_take_end, scrub_enable};
  assign rd_char = $root.rx_shown_valid_never_reset_miter.rxbuf_rd_char;
  assign rd_valid = $root.rx_shown_valid_never_reset_miter.rxbuf_rd_valid;
  assign rd_count = $root.rx_shown_valid_never_reset_miter.rxbuf_rd_count;
  assign wr_count = $root.rx_shown_valid_never_reset_miter.rxbuf_wr_count;
  assign ecc_corrected = $root.rx_shown_valid_never_reset_miter.rxbuf_ecc_corrected;
  assign ecc_uncorrected = $root.rx_shown_valid_never_reset_miter.rxbuf_ecc_uncorrected;

endmodule

module spw_credit (
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire [2:0]  link_state,
  input  wire [9:0]  rd_count,
  input  wire [9:0]  wr_count,
  input  wire        nchar_received,
  output wire        credit_left,
  output wire        fct_pending,
  input  wire        fct_sent,
  output wire        err_credit
);

  wire [26:0] inputs;

  assign inputs = {clk_link, rst_n, link_state, rd_count, wr_count, nchar_received, fct_sent};
  assign credit_left = $root.rx_shown_valid_never_reset_miter.credit_credit_left;
  assign fct_pending = $root.rx_shown_valid_never_reset_miter.credit_fct_pending;
  assign err_credit = $root.rx_shown_valid_never_reset_miter.credit_err_credit;

endmodule

module spw_txbuf #(
  parameter DEPTH = 216
) (
  input  wire        clk_core,
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        wr_valid,
  input  wire [8:0]  wr_char,
  output wire [7:0]  free,
  input  wire        link_run,
  output wire [8:0]  tx_char,
  output wire        tx_char_valid,
  input  wire        tx_char_take
);

  wire [15:0] inputs;

  assign inputs = {clk_core, clk_link, rst_n, scan_en, wr_valid, wr_char, link_run, tx_char_take};
  assign free = $root.rx_shown_valid_never_reset_miter.txbuf_free;
  assign tx_char = $root.rx_shown_valid_never_reset_miter.txbuf_tx_char;
  assign tx_char_valid = $root.rx_shown_valid_never_reset_miter.txbuf_tx_char_valid;

endmodule

module spw_tx (
  input  wire        clk_link,
  input  wire        rst_n,
  input  wire [7:0]  cfg_tx_div,
  input  wire        tx_enable,
  input  wire        fct_enable,
  input  wire        link_run,
  input  wire        got_fct,
  input  wire        fct_pending,
  output wire        fct_sent,
  input  wire [8:0]  tx_char,
  input  wire        tx_char_valid,
  output wire        tx_char_take,
  input  wire        tc_valid,
  input  wire [7:0]  tc_data,
  output wire        err_credit,
  output wire        spw_dout,
  output wire        spw_sout
);

  wire [33:0] inputs;

  assign inputs = {clk_link, rst_n, cfg_tx_div, tx_enable, fct_enable, link_run, got_fct, fct_pending, tx_char, tx_char_valid, tc_valid, tc_data};
  assign fct_sent = $root.rx_shown_valid_never_reset_miter.tx_fct_sent;
  assign tx_char_take = $root.rx_shown_valid_never_reset_miter.tx_tx_char_take;
  assign err_credit = $root.rx_shown_valid_never_reset_miter.tx_err_credit;
  assign spw_dout = $root.rx_shown_valid_never_reset_miter.tx_spw_dout;
  assign spw_sout = $root.rx_shown_valid_never_reset_miter.tx_spw_sout;

endmodule
