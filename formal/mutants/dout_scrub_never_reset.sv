// u_rxbuf.dout_scrub never reset, against spw_rxbuf with every input free
module dout_scrub_never_reset_miter (
  input wire        clk_core,
  input wire        clk_link,
  input wire        rst_n,
  input wire        rst_switch_n,
  input wire        wr_valid,
  input wire [8:0]  wr_char,
  input wire        link_run,
  input wire        rd_take,
  input wire        rd_take_end,
  input wire        scrub_enable,
  input wire [31:0] a_rdata,
  input wire [31:0] b_rdata
);

  // every output, in port order
  wire [31:0] out_rtl;
  wire [31:0] out_mutant;

  spw_rxbuf u_rtl (
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .rst_n           (rst_n),
    .rst_switch_n    (rst_switch_n),
    .wr_valid        (wr_valid),
    .wr_char         (wr_char),
    .link_run        (link_run),
    .rd_char         (out_rtl[8:0]),
    .rd_valid        (out_rtl[9]),
    .rd_take         (rd_take),
    .rd_take_end     (rd_take_end),
    .rd_count        (out_rtl[19:10]),
    .wr_count        (out_rtl[29:20]),
    .scrub_enable    (scrub_enable),
    .ecc_corrected   (out_rtl[30]),
    .ecc_uncorrected (out_rtl[31])
  );

  spw_rxbuf_mutant u_mutant (
    .clk_core        (clk_core),
    .clk_link        (clk_link),
    .rst_n           (rst_n),
    .rst_switch_n    (rst_switch_n),
    .wr_valid        (wr_valid),
    .wr_char         (wr_char),
    .link_run        (link_run),
    .rd_char         (out_mutant[8:0]),
    .rd_valid        (out_mutant[9]),
    .rd_take         (rd_take),
    .rd_take_end     (rd_take_end),
    .rd_count        (out_mutant[19:10]),
    .wr_count        (out_mutant[29:20]),
    .scrub_enable    (scrub_enable),
    .ecc_corrected   (out_mutant[30]),
    .ecc_uncorrected (out_mutant[31])
  );

  // power-up reset, with the SRAM output flops the same in both
  reg started = 1'b0;

  always @(posedge clk_core)
    started <= 1'b1;

  always @* begin
    if (!started) begin
      assume (!rst_n && !rst_switch_n);
      assume (u_rtl.dout_low == u_mutant.dout_low);
      assume (u_rtl.dout_high_code == u_mutant.dout_high_code);
    end
  end

  always @* begin
    assert (out_rtl == out_mutant);
  end

  // Every flop of the two copies is equal but dout_scrub, which may differ
  // only while the scrubber is in its read step and sram_scrub is low. With
  // these assertions the proof closes by induction.
  always @* begin
    assert (u_rtl.rd_taken == u_mutant.rd_taken);
    assert (u_rtl.wr_position == u_mutant.wr_position);
    assert (u_rtl.wr_open == u_mutant.wr_open);
    assert (u_rtl.data_room == u_mutant.data_room);
    assert (u_rtl.eep_room == u_mutant.eep_room);
    assert (u_rtl.a_en == u_mutant.a_en);
    assert (u_rtl.a_addr == u_mutant.a_addr);
    assert (u_rtl.a_high == u_mutant.a_high);
    assert (u_rtl.a_code == u_mutant.a_code);
    assert (u_rtl.b_en == u_mutant.b_en);
    assert (u_rtl.b_write == u_mutant.b_write);
    assert (u_rtl.b_addr == u_mutant.b_addr);
    assert (u_rtl.b_code_low == u_mutant.b_code_low);
    assert (u_rtl.b_code_high == u_mutant.b_code_high);
    assert (u_rtl.b_mask_low == u_mutant.b_mask_low);
    assert (u_rtl.b_mask_high == u_mutant.b_mask_high);
    assert (u_rtl.rd_position == u_mutant.rd_position);
    assert (u_rtl.slots == u_mutant.slots);
    assert (u_rtl.filled == u_mutant.filled);
    assert (u_rtl.queue0 == u_mutant.queue0);
    assert (u_rtl.queue1 == u_mutant.queue1);
    assert (u_rtl.queue2 == u_mutant.queue2);
    assert (u_rtl.queue3 == u_mutant.queue3);
    assert (u_rtl.live == u_mutant.live);
    assert (u_rtl.eep_due == u_mutant.eep_due);
    assert (u_rtl.rd_open == u_mutant.rd_open);
    assert (u_rtl.issue_read == u_mutant.issue_read);
    assert (u_rtl.issue_scrub == u_mutant.issue_scrub);
    assert (u_rtl.issue_high == u_mutant.issue_high);
    assert (u_rtl.sram_read == u_mutant.sram_read);
    assert (u_rtl.sram_scrub == u_mutant.sram_scrub);
    assert (u_rtl.sram_high == u_mutant.sram_high);
    assert (u_rtl.dout_read == u_mutant.dout_read);
    assert (u_rtl.dout_high == u_mutant.dout_high);
    assert (u_rtl.dout_low == u_mutant.dout_low);
    assert (u_rtl.dout_high_code == u_mutant.dout_high_code);
    assert (u_rtl.read_corrected == u_mutant.read_corrected);
    assert (u_rtl.read_uncorrected == u_mutant.read_uncorrected);
    assert (u_rtl.u_scrub.step == u_mutant.u_scrub.step);
    assert (u_rtl.u_scrub.word == u_mutant.u_scrub.word);
    assert (u_rtl.u_scrub.overtaken == u_mutant.u_scrub.overtaken);
    assert (u_rtl.u_scrub.fix_low == u_mutant.u_scrub.fix_low);
    assert (u_rtl.u_scrub.fix_high == u_mutant.u_scrub.fix_high);
    assert (u_rtl.u_scrub.write_low == u_mutant.u_scrub.write_low);
    assert (u_rtl.u_scrub.write_high == u_mutant.u_scrub.write_high);
    assert (u_rtl.u_scrub.ecc_corrected == u_mutant.u_scrub.ecc_corrected);
    assert (u_rtl.u_scrub.ecc_uncorrected == u_mutant.u_scrub.ecc_uncorrected);
    if (u_rtl.dout_scrub != u_mutant.dout_scrub)
      assert ((u_rtl.u_scrub.step == 2'd0) && !u_rtl.sram_scrub);
  end

  // The SRAM below gives both copies the same free read data, which stands
  // for one SRAM only while both drive the same pins.
  always @* begin
    assert (u_rtl.u_sram.a_en == u_mutant.u_sram.a_en);
    assert (u_rtl.u_sram.a_addr == u_mutant.u_sram.a_addr);
    assert (u_rtl.u_sram.a_wdata == u_mutant.u_sram.a_wdata);
    assert (u_rtl.u_sram.a_wmask == u_mutant.u_sram.a_wmask);
    assert (u_rtl.u_sram.b_en == u_mutant.u_sram.b_en);
    assert (u_rtl.u_sram.b_write == u_mutant.u_sram.b_write);
    assert (u_rtl.u_sram.b_addr == u_mutant.u_sram.b_addr);
    assert (u_rtl.u_sram.b_wdata == u_mutant.u_sram.b_wdata);
    assert (u_rtl.u_sram.b_wmask == u_mutant.u_sram.b_wmask);
  end

endmodule

// receive-buffer SRAM, read data from the miter's free inputs
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  assign A_DOUT = $root.dout_scrub_never_reset_miter.a_rdata;
  assign B_DOUT = $root.dout_scrub_never_reset_miter.b_rdata;

endmodule
