// u_rmap_target.tbl_ack_q never reset, against rmap_target with every input free
//
// TABLE_PROTECT is defined by prove_mutants.sh when rmap_target has the
// cfg_table_protect input of revision 0x02. Both copies then share one free
// input. Left open, the port would be tied to 0 and only that case proved.
module tbl_ack_q_never_reset_miter (
  input wire        clk_cfg,
  input wire        rst_cfg_n,
  input wire        rst_core_n,
  input wire        test_mode,
  input wire        test_rst_n,
  input wire [7:0]  cfg_target_address,
  input wire [7:0]  cfg_target_key,
  input wire        cfg_scrub_enable,
`ifdef TABLE_PROTECT
  input wire        cfg_table_protect,
`endif
  input wire [8:0]  cmd_char,
  input wire        cmd_valid,
  input wire        reply_ready,
  input wire        mem_ack,
  input wire [31:0] mem_rdata,
  input wire        mem_error,
  input wire        reg_ack,
  input wire [31:0] reg_rdata,
  input wire        tbl_ack,
  input wire [10:0] tbl_rdata,
  input wire [47:0] staging_rdata
);

  // every output, in port order
  wire [120:0] out_rtl;
  wire [120:0] out_mutant;

  rmap_target u_rtl (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .test_rst_n         (test_rst_n),
    .cfg_target_address (cfg_target_address),
    .cfg_target_key     (cfg_target_key),
    .cfg_scrub_enable   (cfg_scrub_enable),
`ifdef TABLE_PROTECT
    .cfg_table_protect  (cfg_table_protect),
`endif
    .cmd_char           (cmd_char),
    .cmd_valid          (cmd_valid),
    .cmd_take           (out_rtl[0]),
    .reply_char         (out_rtl[9:1]),
    .reply_valid        (out_rtl[10]),
    .reply_ready        (reply_ready),
    .mem_req            (out_rtl[11]),
    .mem_write          (out_rtl[12]),
    .mem_addr           (out_rtl[23:13]),
    .mem_wdata          (out_rtl[55:24]),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .mem_error          (mem_error),
    .reg_req            (out_rtl[56]),
    .reg_write          (out_rtl[57]),
    .reg_addr           (out_rtl[62:58]),
    .reg_wdata          (out_rtl[94:63]),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .tbl_req            (out_rtl[95]),
    .tbl_write          (out_rtl[96]),
    .tbl_addr           (out_rtl[104:97]),
    .tbl_wdata          (out_rtl[115:105]),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .evt_header_crc     (out_rtl[116]),
    .evt_data_crc       (out_rtl[117]),
    .evt_command_error  (out_rtl[118]),
    .ecc_corrected      (out_rtl[119]),
    .ecc_uncorrected    (out_rtl[120])
  );

  rmap_target_mutant u_mutant (
    .clk_cfg            (clk_cfg),
    .rst_cfg_n          (rst_cfg_n),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .test_rst_n         (test_rst_n),
    .cfg_target_address (cfg_target_address),
    .cfg_target_key     (cfg_target_key),
    .cfg_scrub_enable   (cfg_scrub_enable),
`ifdef TABLE_PROTECT
    .cfg_table_protect  (cfg_table_protect),
`endif
    .cmd_char           (cmd_char),
    .cmd_valid          (cmd_valid),
    .cmd_take           (out_mutant[0]),
    .reply_char         (out_mutant[9:1]),
    .reply_valid        (out_mutant[10]),
    .reply_ready        (reply_ready),
    .mem_req            (out_mutant[11]),
    .mem_write          (out_mutant[12]),
    .mem_addr           (out_mutant[23:13]),
    .mem_wdata          (out_mutant[55:24]),
    .mem_ack            (mem_ack),
    .mem_rdata          (mem_rdata),
    .mem_error          (mem_error),
    .reg_req            (out_mutant[56]),
    .reg_write          (out_mutant[57]),
    .reg_addr           (out_mutant[62:58]),
    .reg_wdata          (out_mutant[94:63]),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .tbl_req            (out_mutant[95]),
    .tbl_write          (out_mutant[96]),
    .tbl_addr           (out_mutant[104:97]),
    .tbl_wdata          (out_mutant[115:105]),
    .tbl_ack            (tbl_ack),
    .tbl_rdata          (tbl_rdata),
    .evt_header_crc     (out_mutant[116]),
    .evt_data_crc       (out_mutant[117]),
    .evt_command_error  (out_mutant[118]),
    .ecc_corrected      (out_mutant[119]),
    .ecc_uncorrected    (out_mutant[120])
  );

  // power-up reset, then test_mode static
  reg started = 1'b0;
  reg test_mode_q = 1'b0;

  always @(posedge clk_cfg) begin
    started <= 1'b1;
    test_mode_q <= test_mode;
  end

  always @* begin
    if (!started)
      assume (!rst_cfg_n && !rst_core_n && !test_rst_n);
    else
      assume (test_mode == test_mode_q);
  end

  always @* begin
    assert (out_rtl == out_mutant);
  end

  // Every flop of the two copies holds the same value, except tbl_ack_q in
  // reset and in the cycle after it. The command and the bus are idle then,
  // so bus_free and bus_ack, which read it, are not used.
  reg reset_seen = 1'b1;

  always @(posedge clk_cfg)
    reset_seen <= !u_rtl.rst_n;

  always @* begin
    assert (u_rtl.address == u_mutant.address);
    assert (u_rtl.bus_address == u_mutant.bus_address);
    assert (u_rtl.bus_error == u_mutant.bus_error);
    assert (u_rtl.bus_rdata == u_mutant.bus_rdata);
    assert (u_rtl.bus_state == u_mutant.bus_state);
    assert (u_rtl.bus_wdata == u_mutant.bus_wdata);
    assert (u_rtl.bus_write == u_mutant.bus_write);
    assert (u_rtl.byte_lane == u_mutant.byte_lane);
    assert (u_rtl.crc == u_mutant.crc);
    assert (u_rtl.data_crc_ok == u_mutant.data_crc_ok);
    assert (u_rtl.data_left == u_mutant.data_left);
    assert (u_rtl.discard == u_mutant.discard);
    assert (u_rtl.evt_command_error == u_mutant.evt_command_error);
    assert (u_rtl.evt_data_crc == u_mutant.evt_data_crc);
    assert (u_rtl.evt_header_crc == u_mutant.evt_header_crc);
    assert (u_rtl.extended == u_mutant.extended);
    assert (u_rtl.header_count == u_mutant.header_count);
    assert (u_rtl.header_crc_ok == u_mutant.header_crc_ok);
    assert (u_rtl.initiator == u_mutant.initiator);
    assert (u_rtl.instruction == u_mutant.instruction);
    assert (u_rtl.key == u_mutant.key);
    assert (u_rtl.length == u_mutant.length);
    assert (u_rtl.mem_ack_q == u_mutant.mem_ack_q);
    assert (u_rtl.mem_req == u_mutant.mem_req);
    assert (u_rtl.modify_data == u_mutant.modify_data);
    assert (u_rtl.read_failed == u_mutant.read_failed);
    assert (u_rtl.reg_ack_q == u_mutant.reg_ack_q);
    assert (u_rtl.reg_req == u_mutant.reg_req);
    assert (u_rtl.region == u_mutant.region);
    assert (u_rtl.reply_address == u_mutant.reply_address);
    assert (u_rtl.reply_count == u_mutant.reply_count);
    assert (u_rtl.reply_crc == u_mutant.reply_crc);
    assert (u_rtl.reply_leading == u_mutant.reply_leading);
    assert (u_rtl.reply_phase == u_mutant.reply_phase);
    assert (u_rtl.reply_waiting == u_mutant.reply_waiting);
    assert (u_rtl.stage_count == u_mutant.stage_count);
    assert (u_rtl.stage_index == u_mutant.stage_index);
    assert (u_rtl.state == u_mutant.state);
    assert (u_rtl.status == u_mutant.status);
    assert (u_rtl.step == u_mutant.step);
    assert (u_rtl.suppress_reply == u_mutant.suppress_reply);
    assert (u_rtl.tail_spill == u_mutant.tail_spill);
    assert (u_rtl.target_byte == u_mutant.target_byte);
    assert (u_rtl.tbl_req == u_mutant.tbl_req);
    assert (u_rtl.transaction == u_mutant.transaction);
    assert (u_rtl.word == u_mutant.word);
    assert (u_rtl.word_address == u_mutant.word_address);
    assert (u_rtl.word_full == u_mutant.word_full);
    assert (u_rtl.u_staging.dout_q == u_mutant.u_staging.dout_q);
    assert (u_rtl.u_staging.ecc_corrected == u_mutant.u_staging.ecc_corrected);
    assert (u_rtl.u_staging.ecc_uncorrected == u_mutant.u_staging.ecc_uncorrected);
    assert (u_rtl.u_staging.init_addr == u_mutant.u_staging.init_addr);
    assert (u_rtl.u_staging.read_valid == u_mutant.u_staging.read_valid);
    assert (u_rtl.u_staging.ready == u_mutant.u_staging.ready);
    assert (u_rtl.u_staging.scrub_addr == u_mutant.u_staging.scrub_addr);
    assert (u_rtl.u_staging.scrub_stale == u_mutant.u_staging.scrub_stale);
    assert (u_rtl.u_staging.stage1_scrub == u_mutant.u_staging.stage1_scrub);
    assert (u_rtl.u_staging.stage1_valid == u_mutant.u_staging.stage1_valid);
    assert (u_rtl.u_staging.stage2_scrub == u_mutant.u_staging.stage2_scrub);
    assert (u_rtl.u_staging.stage2_valid == u_mutant.u_staging.stage2_valid);
    assert (u_rtl.u_staging.writeback_data == u_mutant.u_staging.writeback_data);
    assert (u_rtl.u_staging.writeback_pending == u_mutant.u_staging.writeback_pending);
    assert (u_rtl.u_sync_rst.stage1 == u_mutant.u_sync_rst.stage1);
    assert (u_rtl.u_sync_rst.stage2 == u_mutant.u_sync_rst.stage2);
    if (!reset_seen && u_rtl.rst_n)
      assert (u_rtl.tbl_ack_q == u_mutant.tbl_ack_q);
    else
      assert ((u_rtl.state == 4'd0) && (u_rtl.bus_state == 2'd0));
  end

  // The staging SRAM below gives both copies the same free read data, which
  // stands for one SRAM only while both drive the same pins.
  always @* begin
    assert (u_rtl.u_staging.u_sram.en == u_mutant.u_staging.u_sram.en);
    assert (u_rtl.u_staging.u_sram.write == u_mutant.u_staging.u_sram.write);
    assert (u_rtl.u_staging.u_sram.addr == u_mutant.u_staging.u_sram.addr);
    assert (u_rtl.u_staging.u_sram.wdata == u_mutant.u_staging.u_sram.wdata);
    assert (u_rtl.u_staging.u_sram.wmask == u_mutant.u_staging.u_sram.wmask);
  end

endmodule

// staging SRAM, read data from the miter's free input
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  assign A_DOUT = $root.tbl_ack_q_never_reset_miter.staging_rdata;

endmodule
