// The blocked_age term of the output timeout dropped, against output 0 of the switch

// low periods of blocked, between two high ones
module blocked_gap (
  input  wire clk,
  input  wire blocked,
  output wire ok
);

  reg       blocked_q = 1'b0;
  reg       seen_high = 1'b0;
  reg [2:0] low_cycles = 3'd0;

  always @(posedge clk) begin
    blocked_q <= blocked;
    if (blocked) begin
      seen_high <= 1'b1;
      low_cycles <= 3'd0;
    end else if (low_cycles != 3'd4) begin
      low_cycles <= low_cycles + 3'd1;
    end
  end

  assign ok = !(blocked && !blocked_q && seen_high && (low_cycles != 3'd4));

endmodule

// Once blocked falls it stays low for four cycles. The five inputs, the
// allocator and output 0 of the RTL are wired as in sw_switch. The expiry,
// the free counts, the other outputs and the port side of every input are
// free.
module timeout_age_ignored_environment (
  input wire        clk_core,
  input wire        rst_n,
  input wire [44:0] rx_char,
  input wire [4:0]  rx_valid_request,
  input wire        table_ready,
  input wire [4:0]  lookup_done,
  input wire [4:0]  lookup_entry,
  input wire        lookup_error,
  input wire [7:0]  tx_free,
  input wire [4:0]  tx_ready,
  input wire        expired,
  input wire [3:0]  take_others,
  input wire [3:0]  cancel_others,
  input wire [3:0]  release_others
);

  reg started = 1'b0;

  always @(posedge clk_core)
    started <= 1'b1;

  // power-up reset
  always @* begin
    if (!started)
      assume (!rst_n);
  end

  // Port side of the inputs, after the capture flops of sw_switch. The
  // switch sees rx_valid fall three edges after it launched a take, and
  // otherwise only in a buffer reset of the port, which SOFT_RESET holds for
  // eight clk_cfg cycles. Here a fall is free within three edges of a take,
  // and any other fall lasts at least four cycles.
  reg  [4:0] rx_valid;
  reg  [4:0] ready_d1;
  reg  [4:0] ready_d2;
  reg  [2:0] low_left [0:4];
  wire [4:0] rx_ready;

  genvar n;
  generate
    for (n = 0; n < 5; n = n + 1) begin : g_port
      wire taken_recently;
      wire falls;

      assign taken_recently = rx_ready[n] || ready_d1[n] || ready_d2[n];
      assign falls = rx_valid[n] && !rx_valid_request[n] && !taken_recently;

      always @(posedge clk_core) begin
        ready_d1[n] <= rx_ready[n];
        ready_d2[n] <= ready_d1[n];
        if (low_left[n] != 3'd0) begin
          rx_valid[n] <= 1'b0;
          low_left[n] <= low_left[n] - 3'd1;
        end else begin
          rx_valid[n] <= rx_valid_request[n];
          if (falls)
            low_left[n] <= 3'd3;
        end
      end
    end
  endgenerate

  // inputs and allocator
  wire [24:0] request;
  wire [4:0]  grant;
  wire [4:0]  char_valid;
  wire [4:0]  char_end;
  wire [4:0]  take;
  wire [4:0]  cancel;
  wire [4:0]  release_output;
  wire [4:0]  busy;
  wire [24:0] owner;
  wire [4:0]  granted;

  generate
    for (n = 0; n < 5; n = n + 1) begin : g_input
      sw_input u_input (
        .clk           (clk_core),
        .rst_n         (rst_n),
        .table_ready   (table_ready),
        .rx_char       (rx_char[n*9 +: 9]),
        .rx_valid      (rx_valid[n]),
        .rx_ready      (rx_ready[n]),
        .lookup_req    (),
        .lookup_addr   (),
        .lookup_done   (lookup_done[n]),
        .lookup_entry  (lookup_entry),
        .lookup_error  (lookup_error),
        .tx_ready      (tx_ready),
        .request       (request[n*5 +: 5]),
        .grant         (grant[n]),
        .char_valid    (char_valid[n]),
        .take          (take),
        .cancel        (cancel),
        .spill_address (),
        .spill_link    ()
      );

      assign char_end[n] = rx_char[n*9 + 8];
    end
  endgenerate

  sw_alloc u_alloc (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .request        (request),
    .tx_ready       (tx_ready),
    .release_output (release_output),
    .busy           (busy),
    .owner          (owner),
    .grant          (grant),
    .granted        (granted)
  );

  // output 0
  wire write;
  wire release_0;
  wire take_0;
  wire cancel_0;
  wire blocked;

  sw_output u_output (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .busy           (busy[0]),
    .owner          (owner[4:0]),
    .granted        (granted[0]),
    .char_valid     (char_valid),
    .char_end       (char_end),
    .tx_free        (tx_free),
    .tx_ready       (tx_ready[0]),
    .expired        (expired),
    .write          (write),
    .close          (),
    .release_output (release_0),
    .take           (take_0),
    .cancel         (cancel_0),
    .blocked        (blocked),
    .spill          ()
  );

  assign take = {take_others, take_0};
  assign cancel = {cancel_others, cancel_0};
  assign release_output = {release_others, release_0};

  wire gap_ok;

  blocked_gap u_gap (
    .clk     (clk_core),
    .blocked (blocked),
    .ok      (gap_ok)
  );

  always @* begin
    assert (gap_ok);
  end

endmodule

// Output 0 twice, with the blocking timer on clk_cfg, a quarter of clk_core
// with aligned rising edges. The inputs of the outputs are free, except that
// blocked keeps the rule that timeout_age_ignored_environment proves.
module timeout_age_ignored_miter (
  input wire        rst_n,
  input wire        rst_cfg_n,
  input wire        busy,
  input wire [4:0]  owner,
  input wire        granted,
  input wire [4:0]  char_valid,
  input wire [4:0]  char_end,
  input wire [7:0]  tx_free,
  input wire        tx_ready,
  input wire [3:0]  blocked_others,
  input wire [15:0] cfg_timeout,
  input wire        cfg_timeout_enable
);

  // clocks
  wire [2:0] phase;
  wire [2:0] phase_next;
  wire       started;
  wire       clk_core;
  wire       clk_cfg;

  assign phase_next = phase + 3'd1;

  step_reg u_phase0 (.d(phase_next[0]), .q(phase[0]));
  step_reg u_phase1 (.d(phase_next[1]), .q(phase[1]));
  step_reg u_phase2 (.d(phase_next[2]), .q(phase[2]));
  step_reg u_started (.d(1'b1), .q(started));

  assign clk_core = phase[0];
  assign clk_cfg = (phase == 3'd7);

  // power-up reset
  always @* begin
    if (!started)
      assume (!rst_n && !rst_cfg_n);
  end

  // Only the RTL output drives the timer. The assertion keeps every output
  // of the mutant equal to it, so a timer of its own would see the same.
  wire [6:0] out_rtl;
  wire [6:0] out_mutant;
  wire [4:0] expired;

  sw_timeout u_timeout (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .blocked            ({blocked_others, out_rtl[5]}),
    .cfg_timeout        (cfg_timeout),
    .cfg_timeout_enable (cfg_timeout_enable),
    .expired            (expired)
  );

  sw_output u_rtl (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .busy           (busy),
    .owner          (owner),
    .granted        (granted),
    .char_valid     (char_valid),
    .char_end       (char_end),
    .tx_free        (tx_free),
    .tx_ready       (tx_ready),
    .expired        (expired[0]),
    .write          (out_rtl[0]),
    .close          (out_rtl[1]),
    .release_output (out_rtl[2]),
    .take           (out_rtl[3]),
    .cancel         (out_rtl[4]),
    .blocked        (out_rtl[5]),
    .spill          (out_rtl[6])
  );

  sw_output_mutant u_mutant (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .busy           (busy),
    .owner          (owner),
    .granted        (granted),
    .char_valid     (char_valid),
    .char_end       (char_end),
    .tx_free        (tx_free),
    .tx_ready       (tx_ready),
    .expired        (expired[0]),
    .write          (out_mutant[0]),
    .close          (out_mutant[1]),
    .release_output (out_mutant[2]),
    .take           (out_mutant[3]),
    .cancel         (out_mutant[4]),
    .blocked        (out_mutant[5]),
    .spill          (out_mutant[6])
  );

  // shown by timeout_age_ignored_environment
  wire gap_ok;

  blocked_gap u_gap (
    .clk     (clk_core),
    .blocked (out_rtl[5]),
    .ok      (gap_ok)
  );

  always @* begin
    assume (gap_ok);
    assert (out_rtl == out_mutant);
  end

endmodule
