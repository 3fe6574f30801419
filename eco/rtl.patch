diff -ruN a/rtl/top/cfg_regs.v b/rtl/top/cfg_regs.v
--- a/rtl/top/cfg_regs.v
+++ b/rtl/top/cfg_regs.v
@@ -18,6 +18,7 @@
   output wire        cfg_scrub_enable,
   output wire        cfg_timeout_enable,
   output wire        cfg_tc_enable,
+  output wire        cfg_table_protect,
   output reg  [15:0] cfg_timeout,
   output reg  [7:0]  cfg_target_address,
   output reg  [7:0]  cfg_target_key,
@@ -68,7 +69,7 @@
 
   // the low byte is the metal-programmable revision
   localparam ID_PREFIX = 24'h52_5452;
-  localparam REVISION  = 8'h01;
+  localparam REVISION  = 8'h02;
 
   wire [7:0] revision;
 
@@ -96,6 +97,19 @@
   assign cfg_timeout_enable = control[1];
   assign cfg_tc_enable = control[2];
 
+  // Table write protection came with revision 0x02 on a spare flop, which
+  // resets to 0, so it has a register of its own.
+  reg table_protect;
+
+  assign cfg_table_protect = table_protect;
+
+  always @(posedge clk_cfg or negedge rst_n) begin
+    if (!rst_n)
+      table_protect <= 1'b0;
+    else if (write && (reg_addr == ADDR_CONTROL))
+      table_protect <= reg_wdata[3];
+  end
+
   always @(posedge clk_cfg or negedge rst_n) begin
     if (!rst_n) begin
       control <= 3'b111;
@@ -364,7 +378,7 @@
   always @(*) begin
     case (reg_addr)
       ADDR_ID:          top_read = {ID_PREFIX, revision};
-      ADDR_CONTROL:     top_read = {29'd0, control};
+      ADDR_CONTROL:     top_read = {28'd0, table_protect, control};
       ADDR_TIMEOUT:     top_read = {16'd0, cfg_timeout};
       ADDR_TARGET:      top_read = {16'd0, cfg_target_key, cfg_target_address};
       ADDR_TIMECODE:    top_read = {24'd0, tc_last};
diff -ruN a/rtl/top/rmap_target.v b/rtl/top/rmap_target.v
--- a/rtl/top/rmap_target.v
+++ b/rtl/top/rmap_target.v
@@ -13,6 +13,7 @@
   input  wire [7:0]  cfg_target_address,
   input  wire [7:0]  cfg_target_key,
   input  wire        cfg_scrub_enable,
+  input  wire        cfg_table_protect,
   input  wire [8:0]  cmd_char,
   input  wire        cmd_valid,
   output wire        cmd_take,
@@ -184,6 +185,11 @@
   assign in_tbl = (address >= 32'h0002_0000) && (last_byte <= 33'h0_0002_03FF);
   assign access_ok = (extended == 8'd0) && aligned && (in_mem || in_reg || in_tbl);
 
+  // write protection of the routing table, judged with the address checks
+  wire table_refused;
+
+  assign table_refused = cfg_table_protect && in_tbl && !is_read;
+
   // first failing check gives the status
   wire [3:0] header_status;
 
@@ -192,7 +198,7 @@
                          (key != cfg_target_key) ? ST_KEY :
                          (is_modify && (length != 24'd8)) ? ST_RMW_LENGTH :
                          (is_write && is_verify && (length > 24'd1024)) ? ST_OVERRUN :
-                         !access_ok ? ST_ACCESS :
+                         (!access_ok || table_refused) ? ST_ACCESS :
                          ST_OK;
 
   // request bus
diff -ruN a/rtl/top/spw_router.v b/rtl/top/spw_router.v
--- a/rtl/top/spw_router.v
+++ b/rtl/top/spw_router.v
@@ -302,6 +302,7 @@
   wire        cfg_scrub_enable;
   wire        cfg_timeout_enable;
   wire        cfg_tc_enable;
+  wire        cfg_table_protect;
   wire [15:0] cfg_timeout;
   wire [7:0]  cfg_target_address;
   wire [7:0]  cfg_target_key;
@@ -586,6 +587,7 @@
     .cfg_target_address (cfg_target_address),
     .cfg_target_key     (cfg_target_key),
     .cfg_scrub_enable   (cfg_scrub_enable),
+    .cfg_table_protect  (cfg_table_protect),
     .cmd_char           (cmd_char),
     .cmd_valid          (cmd_valid),
     .cmd_take           (cmd_take),
@@ -673,6 +675,7 @@
     .cfg_scrub_enable          (cfg_scrub_enable),
     .cfg_timeout_enable        (cfg_timeout_enable),
     .cfg_tc_enable             (cfg_tc_enable),
+    .cfg_table_protect         (cfg_table_protect),
     .cfg_timeout               (cfg_timeout),
     .cfg_target_address        (cfg_target_address),
     .cfg_target_key            (cfg_target_key),
