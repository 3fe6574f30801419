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
