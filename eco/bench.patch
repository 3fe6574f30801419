diff -ruN a/tb/router_bench_pkg.sv b/tb/router_bench_pkg.sv
--- a/tb/router_bench_pkg.sv
+++ b/tb/router_bench_pkg.sv
@@ -113,6 +113,12 @@
   localparam logic [31:0] REG_SPILLED = REG_BASE + 32'h24;
   localparam logic [31:0] TABLE_BASE = 32'h0002_0000;
 
+  // revision 0x02: ID and the table write protection in CONTROL[3]
+  localparam logic [31:0] ID_VALUE = 32'h5254_5202;
+  localparam logic [31:0] CONTROL_RESET = 32'h0000_0007;
+  localparam logic [31:0] CONTROL_PROTECT = 32'h0000_000F;
+  localparam logic [7:0] STATUS_ACCESS = 8'd10;
+
   function automatic logic [31:0] port_reg(int port, int offset);
     return REG_BASE + 32'h40 + 32'(16 * (port - 1) + offset);
   endfunction
diff -ruN a/tb/spw_router_tb.sv b/tb/spw_router_tb.sv
--- a/tb/spw_router_tb.sv
+++ b/tb/spw_router_tb.sv
@@ -69,6 +69,22 @@
     $display("%0.1f ns: %s", $realtime, text);
   endfunction
 
+  // Named checks print one line each with their outcome
+  string check_name = "";
+  int check_start = 0;
+
+  function automatic void check_begin(string name);
+    check_name = name;
+    check_start = errors;
+  endfunction
+
+  function automatic void check_end();
+    if (errors == check_start)
+      note($sformatf("check %s: pass", check_name));
+    else
+      note($sformatf("check %s: FAIL, %0d errors", check_name, errors - check_start));
+  endfunction
+
   // Per-port requests and results, served by the link blocks below
   packet_fifo send_fifo[1:4];
   byte_fifo timecode_fifo[1:4];
@@ -728,6 +744,86 @@
     rmap_write(1, address, words);
   endtask
 
+  // Table write protection
+
+  // Write through port 1 that must end with status expected. Without a reply
+  // the bench waits a reply's time and checks that none came.
+  task automatic write_expect(logic [31:0] address, word_queue_t words, bit verify, bit reply,
+                              logic [7:0] expected, string what);
+    logic [7:0] status;
+    word_queue_t none;
+    bit replied;
+    packet_t packet;
+    packet = command(1, {1'b1, verify, reply, 1'b1}, address, 4 * words.size(), words, transaction);
+    if (reply) begin
+      rmap_transfer(1, packet, 1'b0, 20000.0 + 2.0 * CHAR_NS * words.size() * 4, status, none,
+                    replied);
+      if (!replied)
+        fail($sformatf("%s: no reply", what));
+      else if (status != expected)
+        fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
+      return;
+    end
+    send_fifo[1].put(packet);
+    transaction = transaction + 1;
+    #(12000.0 + CHAR_NS * words.size() * 4);
+    if (reply_fifo[1].size() > 0) begin
+      fail($sformatf("%s: reply to a write that asked for none:%s", what,
+                     packet_text(reply_fifo[1].peek())));
+      reply_fifo[1].clear();
+    end
+  endtask
+
+  // Read-modify-write through port 1. A failed one must carry data length 0
+  // and no data; a zero data CRC after the header is taken, as in the cases.
+  task automatic modify(logic [31:0] address, logic [31:0] value, logic [31:0] mask,
+                        output logic [7:0] status, output logic [31:0] old);
+    word_queue_t data;
+    word_queue_t words;
+    logic [15:0] expected;
+    packet_t reply;
+    realtime start;
+    string problem;
+    status = 8'hFF;
+    old = 32'hBAD0BAD0;
+    data.push_back(value);
+    data.push_back(mask);
+    expected = transaction;
+    send_fifo[1].put(command(1, 4'b0111, address, 8, data, transaction));
+    transaction = transaction + 1;
+    start = $realtime;
+    while (reply_fifo[1].size() == 0 && $realtime - start < 20000.0)
+      #100;
+    if (reply_fifo[1].size() == 0) begin
+      fail($sformatf("no reply to a read-modify-write of %h", address));
+      return;
+    end
+    reply = reply_fifo[1].get();
+    problem = check_reply(reply, 1, expected, 1'b1, status, words);
+    if (problem != "") begin
+      fail($sformatf("read-modify-write of %h: %s", address, problem));
+      return;
+    end
+    if (status == 0) begin
+      old = words[0];
+      if (words.size() != 1)
+        fail($sformatf("read-modify-write of %h returned %0d words", address, words.size()));
+    end else if (reply[8] != 0 || reply[9] != 0 || reply[10] != 0
+                 || !(reply.size() == 13 || (reply.size() == 14 && reply[12] == 9'h000))) begin
+      fail($sformatf("failed read-modify-write of %h: reply carries data:%s", address,
+                     packet_text(reply)));
+    end
+  endtask
+
+  task automatic expect_words(logic [31:0] address, word_queue_t expected, string what);
+    word_queue_t words;
+    rmap_read(1, address, expected.size(), words);
+    foreach (expected[i])
+      if (words[i] !== expected[i])
+        fail($sformatf("%s: word %h reads %h, expected %h", what, address + 32'(4 * i), words[i],
+                       expected[i]));
+  endtask
+
   // Error and ECC counters, ECC_PKTMEM up to the last PORT_ECC, in one read.
   // After clean traffic every counter is 0 and every link is in Run.
   localparam int SWEEP_WORDS = 26;
@@ -771,11 +867,157 @@
       note($sformatf("%s: error and ECC counters all 0", when));
   endtask
 
-  // RMAP test: the model's cases
+  // RMAP test: the model's cases for revision 0x02, then the table write
+  // protection from the bench
   task automatic test_rmap();
     power_up();
-    play_cases("tests/cases/rmap.hex");
+    control_after_reset();
+    play_cases("tests/cases/rmap_rev2.hex");
     check_counters("after the RMAP cases", 1'b0);
+    table_protection();
+  endtask
+
+  task automatic control_after_reset();
+    check_begin("ID reads 0x52545202");
+    expect_register(1, REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
+    check_end();
+
+    check_begin("CONTROL reads 0x00000007 after the pad reset and CONTROL[3] reads back");
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_RESET, "CONTROL after the pad reset");
+    set_register(REG_CONTROL, CONTROL_PROTECT);
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_PROTECT, "CONTROL written 0xF");
+    set_register(REG_CONTROL, CONTROL_RESET);
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_RESET, "CONTROL written 0x7");
+    check_end();
+  endtask
+
+  // Entries 144 to 151 and eight packet-memory words at 0x1000 hold known
+  // values. The refused data differs from them in bits 4:0.
+  localparam int GUARDED = 144;
+  localparam logic [31:0] GUARDED_BASE = TABLE_BASE + 32'(4 * GUARDED);
+  localparam logic [31:0] MEMORY_BASE = 32'h0000_1000;
+
+  task automatic table_protection();
+    word_queue_t entries;
+    word_queue_t memory;
+    word_queue_t data;
+    int counts[$];
+    logic [31:0] value;
+    logic [31:0] old;
+    logic [7:0] status;
+
+    note("table write protection");
+    for (int i = 0; i < 8; i++) begin
+      entries.push_back(table_entry(i % 4 + 1, i % 2 == 1));
+      memory.push_back(32'h7E57_0000 + 32'(i));
+    end
+    rmap_write(1, GUARDED_BASE, entries);
+    rmap_write(1, MEMORY_BASE, memory);
+    set_register(REG_RMAP_ERRORS, 32'd0);
+    set_register(REG_CONTROL, CONTROL_PROTECT);
+
+    check_begin("protected unverified write with reply: status 10, table unchanged");
+    data.delete();
+    for (int i = 0; i < 4; i++)
+      data.push_back(entries[i] ^ 32'h1F);
+    write_expect(GUARDED_BASE, data, 1'b0, 1'b1, STATUS_ACCESS, "unverified table write");
+    read_register(1, REG_RMAP_ERRORS, value);
+    counts.push_back(int'(value[23:16]));
+    expect_words(GUARDED_BASE, entries, "table after a refused unverified write");
+    check_end();
+
+    check_begin("protected unverified write without reply: no reply, table unchanged");
+    data.delete();
+    for (int i = 4; i < 8; i++)
+      data.push_back(entries[i] ^ 32'h1F);
+    write_expect(GUARDED_BASE + 32'd16, data, 1'b0, 1'b0, STATUS_ACCESS,
+                 "unverified table write without reply");
+    read_register(1, REG_RMAP_ERRORS, value);
+    counts.push_back(int'(value[23:16]));
+    expect_words(GUARDED_BASE, entries, "table after a refused write without reply");
+    check_end();
+
+    // A verified write of two words behind the refused one of eight must
+    // commit its own two words and nothing left in the staging buffer.
+    check_begin("protected verified write: status 10, nothing staged or written");
+    data.delete();
+    for (int i = 0; i < 8; i++)
+      data.push_back(entries[i] ^ 32'h1F);
+    write_expect(GUARDED_BASE, data, 1'b1, 1'b1, STATUS_ACCESS, "verified table write");
+    read_register(1, REG_RMAP_ERRORS, value);
+    counts.push_back(int'(value[23:16]));
+    expect_words(GUARDED_BASE, entries, "table after a refused verified write");
+    data.delete();
+    data.push_back(32'hC0FF_EE00);
+    data.push_back(32'hC0FF_EE01);
+    rmap_write(1, MEMORY_BASE, data);
+    memory[0] = data[0];
+    memory[1] = data[1];
+    expect_words(MEMORY_BASE, memory, "packet memory after a verified write behind a refused one");
+    expect_words(GUARDED_BASE, entries, "table after a verified write behind a refused one");
+    check_end();
+
+    check_begin("protected read-modify-write: status 10, data length 0, word unchanged");
+    modify(GUARDED_BASE + 32'd8, entries[2] ^ 32'h1F, 32'h0000_07FF, status, old);
+    if (status != STATUS_ACCESS)
+      fail($sformatf("read-modify-write of a protected entry: status %0d, expected 10", status));
+    read_register(1, REG_RMAP_ERRORS, value);
+    counts.push_back(int'(value[23:16]));
+    expect_words(GUARDED_BASE, entries, "table after a refused read-modify-write");
+    check_end();
+
+    check_begin("table read while protected: status 0, stored entries");
+    expect_words(GUARDED_BASE, entries, "table read while protected");
+    check_end();
+
+    check_begin("packet memory and register writes while protected are carried out");
+    data.delete();
+    data.push_back(32'h5EED_0002);
+    rmap_write(1, MEMORY_BASE + 32'd8, data, 1'b0);
+    memory[2] = data[0];
+    modify(MEMORY_BASE + 32'd12, 32'hAAAA_AAAA, 32'h0000_FFFF, status, old);
+    if (status != 0 || old != memory[3])
+      fail($sformatf("read-modify-write of packet memory while protected: status %0d, old %h",
+                     status, old));
+    memory[3] = {memory[3][31:16], 16'hAAAA};
+    expect_words(MEMORY_BASE, memory, "packet memory written while protected");
+    set_register(REG_TIMEOUT, 32'h0000_0123);
+    expect_register(1, REG_TIMEOUT, 32'hFFFF_FFFF, 32'h0000_0123, "TIMEOUT written while protected");
+    set_register(REG_TIMEOUT, 32'h0000_03E8);
+    check_end();
+
+    check_begin("RMAP_ERRORS[23:16] counts each refused command and clears on write");
+    foreach (counts[i])
+      if (counts[i] != i + 1)
+        fail($sformatf("RMAP_ERRORS[23:16] is %0d after %0d refused commands", counts[i], i + 1));
+    read_register(1, REG_RMAP_ERRORS, value);
+    if (value != 32'(counts.size()) << 16)
+      fail($sformatf("RMAP_ERRORS is %h after %0d refused commands and allowed writes", value,
+                     counts.size()));
+    set_register(REG_RMAP_ERRORS, 32'd0);
+    expect_register(1, REG_RMAP_ERRORS, 32'hFFFF_FFFF, 32'd0, "RMAP_ERRORS after a write");
+    check_end();
+
+    check_begin("CONTROL[3] cleared: table writes land");
+    set_register(REG_CONTROL, CONTROL_RESET);
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_RESET, "CONTROL after clearing bit 3");
+    data.delete();
+    data.push_back(table_entry(4, 1'b0));
+    data.push_back(table_entry(3, 1'b1));
+    rmap_write(1, GUARDED_BASE, data);
+    entries[0] = data[0];
+    entries[1] = data[1];
+    data.delete();
+    data.push_back(table_entry(2, 1'b0));
+    rmap_write(1, GUARDED_BASE + 32'd16, data, 1'b0);
+    entries[4] = data[0];
+    modify(GUARDED_BASE + 32'd20, table_entry(1, 1'b0), 32'h0000_07FF, status, old);
+    if (status != 0 || old != entries[5])
+      fail($sformatf("read-modify-write of entry %0d after clearing: status %0d, old %h",
+                     GUARDED + 5, status, old));
+    entries[5] = table_entry(1, 1'b0);
+    expect_words(GUARDED_BASE, entries, "table written after clearing CONTROL[3]");
+    check_end();
   endtask
 
   // Routing test: the model's cases, the first of them before the table is set up
@@ -817,7 +1059,7 @@
           continue;
         end
         if (check_reply(reply_fifo[port].get(), port, expected[port], 1'b1, status, words) != ""
-            || status != 0 || words.size() != 2 || words[0] != 32'h5254_5201)
+            || status != 0 || words.size() != 2 || words[0] != ID_VALUE)
           fail($sformatf("port %0d: reply through table entry %0d is wrong", port, 100 + port));
       end
       for (int id = first; id < next_id; id++)
@@ -1210,6 +1452,7 @@
     check_test_mode();
     power_up();
     mark_state();
+    set_register(REG_CONTROL, CONTROL_PROTECT);
     start_ring(4, 300, 1'b1);
     #30000;
     set_strict(1'b0);
@@ -1229,6 +1472,9 @@
     note($sformatf("pad reset: %0d whole, %0d with EEP, %0d cut, %0d lost", count_state(1),
                    count_state(2), count_state(4), count_state(5)));
     check_state(1'b1, 1'b1);
+    check_begin("pad reset in mid-traffic clears CONTROL[3]");
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_RESET, "CONTROL after the pad reset");
+    check_end();
     check_clean_traffic("after the pad reset");
   endtask
 
@@ -1266,8 +1512,10 @@
   endtask
 
   task automatic test_reset_core();
+    word_queue_t words;
     power_up();
     mark_state();
+    set_register(REG_CONTROL, CONTROL_PROTECT);
     start_ring(4, 300, 1'b1, 0, 0, 1);
     #20000;
     clear_pin_watch();
@@ -1280,6 +1528,16 @@
     fragments_allowed = 1'b0;
     note($sformatf("clk_core reset: %0d whole, %0d with EEP, %0d cut, %0d lost", count_state(1),
                    count_state(2), count_state(4), count_state(5)));
+
+    // entry 40 stays port 2, which check_state routes through
+    check_begin("clk_core soft reset keeps CONTROL[3] and table writes stay refused");
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_PROTECT, "CONTROL after the clk_core reset");
+    words.push_back(table_entry(3, 1'b1));
+    write_expect(TABLE_BASE + 32'(4 * 40), words, 1'b1, 1'b1, STATUS_ACCESS,
+                 "table write after the clk_core reset");
+    words[0] = table_entry(2, 1'b1);
+    expect_words(TABLE_BASE + 32'(4 * 40), words, "entry 40 after a refused write");
+    check_end();
     check_state(1'b0, 1'b0);
     check_clean_traffic("after the clk_core reset");
   endtask
@@ -1316,6 +1574,8 @@
     realtime start;
     power_up();
     mark_state();
+    set_register(REG_CONTROL, CONTROL_PROTECT);
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_PROTECT, "CONTROL before the clk_cfg reset");
 
     note("clk_cfg reset in mid-traffic and in the middle of a command");
     for (int k = 0; k < 6; k++)
@@ -1349,6 +1609,14 @@
       fail("the write that reset clk_cfg was answered");
     check_state(1'b1, 1'b0);
 
+    check_begin("clk_cfg soft reset clears CONTROL[3] and a table write then lands");
+    expect_register(1, REG_CONTROL, 32'hFFFF_FFFF, CONTROL_RESET, "CONTROL after the clk_cfg reset");
+    words.delete();
+    words.push_back(table_entry(3, 1'b1));
+    rmap_write(1, TABLE_BASE + 32'(4 * 41), words);
+    expect_words(TABLE_BASE + 32'(4 * 41), words, "entry 41 written after the clk_cfg reset");
+    check_end();
+
     note("clk_cfg reset while a reply goes out");
     expected = transaction;
     send_fifo[3].put(read_command(3, 32'h0000_0000, 256, transaction));
@@ -1374,7 +1642,7 @@
     #10000;
     if (reply_fifo[1].size() > 0)
       fail("the write that reset clk_cfg was answered");
-    expect_register(2, REG_ID, 32'hFFFF_FFFF, 32'h5254_5201, "ID after the clk_cfg resets");
+    expect_register(2, REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after the clk_cfg resets");
     check_clean_traffic("after the clk_cfg resets");
   endtask
 
@@ -1468,15 +1736,26 @@
     note("routing table");
     set_table(40, table_entry(2, 1'b1));
     set_table(41, table_entry(3, 1'b1));
+    set_register(REG_CONTROL, CONTROL_PROTECT);
     #20000;
     set_register(REG_ECC_TABLES, 32'd0);
     table_sram = find_sram("", 16, 0);
-    inject(table_sram, 40, 64'h0000_0000_0000_0004, "single");
+
+    // A second flip in the same word stays single only if the scrubber
+    // wrote the corrected word back while the table was protected.
+    check_begin("single error in a protected entry: scrubbed, written back, routed");
+    inject(table_sram, 40, 64'h0000_0000_0000_0004, "single, table protected");
     #(SCRUB_WAIT_NS);
     id = send_addressed(2, 40, 2, 30, 1'b0);
     wait_traffic(id, 30000.0);
     check_count(REG_ECC_TABLES, 32'h0000_00FF, 0, 1, "routing table corrected");
+    inject(table_sram, 40, 64'h0000_0000_0000_0080, "second single in the scrubbed entry");
+    data.delete();
+    data.push_back(table_entry(2, 1'b1));
+    expect_words(TABLE_BASE + 32'(4 * 40), data, "protected entry 40 after a second single error");
     check_count(REG_ECC_TABLES, 32'h0000_FF00, 8, 0, "routing table uncorrectable");
+    check_end();
+    set_register(REG_CONTROL, CONTROL_RESET);
     inject(table_sram, 41, 64'h0000_0000_0000_0201, "double");
     #(SCRUB_WAIT_NS);
     read_register(1, REG_ECC_TABLES, value);
