--- a/tb/hhd_bench_pkg.sv
+++ b/tb/hhd_bench_pkg.sv
@@ -49,9 +49,10 @@
   localparam logic [11:0] REG_READOUT_SELECT = 12'h01C;
   localparam logic [11:0] REG_READOUT_DATA = 12'h020;
   localparam logic [11:0] REG_BIST_FAIL = 12'h030;
+  localparam logic [11:0] REG_RESERVED = 12'h034;
   localparam logic [11:0] REG_SEED = 12'h040;
 
-  localparam logic [31:0] ID_VALUE = 32'h4848_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4848_4402;
   localparam logic [31:0] FLOOR_RESET = 32'h0000_0400;
   localparam logic [31:0] EPOCH_LENGTH_RESET = 32'd65536;
   localparam int EPOCH_LENGTH_MIN = 4096;
--- a/tb/hhd_tb_tests.svh
+++ b/tb/hhd_tb_tests.svh
@@ -823,7 +823,9 @@
   logic [127:0] way;
   logic [11:0] read_only [9];
   logic [11:0] unmapped [8];
+  logic [31:0] seed_words [16];
   int waits;
+  int refused;
 
   start_up();
 
@@ -860,12 +862,37 @@
       address = REG_SEED + 12'(16 * row + 4 * word);
       value = $urandom;
       reg_write(address, value);
-      reg_expect(address, (word == 3) ? (value & 32'hFF) : value, $sformatf("SEED_%0d_%0d", row, word));
+      seed_words[4 * row + word] = (word == 3) ? (value & 32'hFF) : value;
+      reg_expect(address, seed_words[4 * row + word], $sformatf("SEED_%0d_%0d", row, word));
     end
   end
   reg_write(REG_CONTROL, 0);
   reg_expect(REG_CONTROL, 0, "CONTROL");
 
+  // Reserved words read 0, and writes of ones and zeros complete with OKAY and change nothing
+  $display("core cycle %0d: reserved words 0x034 to 0x03C", sb.cycle);
+  reg_write(REG_READOUT_SELECT, 32'h0000_0215);
+  for (int n = 0; n < 3; n++) begin
+    address = REG_RESERVED + 12'(4 * n);
+    reg_expect(address, 0, $sformatf("reserved word %h", address));
+    reg_write(address, 32'hFFFF_FFFF);
+    read_status(value);
+    if (value[STATUS_EPOCH_BIT-1:0] != 6'(1 << STATUS_CORE_READY)) begin
+      sb.error($sformatf("STATUS reads %h after a write to reserved word %h", value, address));
+    end
+    reg_expect(address, 0, $sformatf("reserved word %h after a write of ones", address));
+    reg_write(address, 32'h0000_0000);
+    reg_expect(address, 0, $sformatf("reserved word %h after a write of zeros", address));
+  end
+  reg_expect(REG_CONTROL, 0, "CONTROL after writes to reserved words");
+  reg_expect(REG_FLOOR, 32'h0001_2345, "FLOOR after writes to reserved words");
+  reg_expect(REG_EPOCH_LENGTH, 32'd100, "EPOCH_LENGTH after writes to reserved words");
+  reg_expect(REG_READOUT_SELECT, 32'h0000_0215, "READOUT_SELECT after writes to reserved words");
+  for (int n = 0; n < 16; n++) begin
+    reg_expect(REG_SEED + 12'(4 * n), seed_words[n], $sformatf("SEED_%0d_%0d after writes to reserved words", n / 4,
+                                                              n % 4));
+  end
+
   // Refused transfers leave the registers alone
   $display("core cycle %0d: error responses", sb.cycle);
   read_only = '{REG_ID, REG_STATUS, REG_DROP_COUNT, REG_EPOCH_COUNT, REG_READOUT_DATA, REG_READOUT_DATA + 12'd4,
@@ -876,11 +903,16 @@
   reg_expect(REG_ID, ID_VALUE, "ID");
   reg_expect(REG_DROP_COUNT, 0, "DROP_COUNT");
   reg_expect(REG_BIST_FAIL, 0, "BIST_FAIL");
-  unmapped = '{12'h034, 12'h038, 12'h03C, 12'h080, 12'h0C0, 12'h100, 12'h400, 12'hFFC};
+  unmapped = '{12'h080, 12'h084, 12'h0BC, 12'h0C0, 12'h100, 12'h400, 12'h800, 12'hFFC};
   foreach (unmapped[n]) begin
     expect_error(1'b0, unmapped[n], 3'd2, "unmapped read");
     expect_error(1'b1, unmapped[n], 3'd2, "unmapped write");
   end
+  expect_error(1'b0, REG_RESERVED, 3'd0, "byte read of a reserved word");
+  expect_error(1'b1, REG_RESERVED + 12'd4, 3'd1, "halfword write to a reserved word");
+  expect_error(1'b1, REG_RESERVED + 12'd8, 3'd3, "doubleword write to a reserved word");
+  expect_error(1'b0, REG_RESERVED + 12'd9, 3'd2, "misaligned read of a reserved word");
+  expect_error(1'b1, REG_RESERVED + 12'd2, 3'd2, "misaligned write to a reserved word");
   reg_write(REG_FLOOR, 32'h0000_0321);
   for (int size = 0; size < 4; size++) begin
     if (size != 2) begin
@@ -955,6 +987,30 @@
   if (!value[STATUS_READOUT_DONE] || value[STATUS_COMMIT_BUSY] || !value[STATUS_CORE_READY]) begin
     sb.error($sformatf("STATUS reads %h after commit and readout", value));
   end
+
+  // Dump the map word by word in one burst
+  $display("core cycle %0d: dump of 0x000 to 0x07C", sb.cycle);
+  ahb_lock();
+  transfers.delete();
+  for (int n = 0; n < 32; n++) begin
+    transfers.push_back(make_transfer(1'b0, 12'(4 * n), 3'd2, 0));
+  end
+  ahb_pipelined = 1;
+  ahb_run();
+  ahb_pipelined = 0;
+  refused = 0;
+  foreach (transfers[n]) begin
+    if (transfers[n].failed) begin
+      sb.error($sformatf("dump: read of %h gave an ERROR response", transfers[n].address));
+      refused++;
+    end else if (transfers[n].address == REG_ID && transfers[n].rdata != ID_VALUE) begin
+      sb.error($sformatf("dump: ID reads %h, expected %h", transfers[n].rdata, ID_VALUE));
+    end else if (transfers[n].address inside {[REG_RESERVED:REG_SEED - 12'd4]} && transfers[n].rdata != 0) begin
+      sb.error($sformatf("dump: reserved word %h reads %h", transfers[n].address, transfers[n].rdata));
+    end
+  end
+  ahb_unlock();
+  $display("core cycle %0d: dump of %0d words, %0d ERROR responses", sb.cycle, transfers.size(), refused);
   drain();
 endtask
 
--- a/tb/unit/hhd_regs_tb.sv
+++ b/tb/unit/hhd_regs_tb.sv
@@ -19,8 +19,11 @@
   localparam logic [11:0] ADDR_SELECT = 12'h01C;
   localparam logic [11:0] ADDR_DATA = 12'h020;
   localparam logic [11:0] ADDR_BIST_FAIL = 12'h030;
+  localparam logic [11:0] ADDR_RESERVED = 12'h034;
   localparam logic [11:0] ADDR_SEED = 12'h040;
 
+  localparam logic [31:0] ID_VALUE = 32'h4848_4402;
+
   localparam int STATUS_CORE_READY = 0;
   localparam int STATUS_COMMIT_BUSY = 1;
   localparam int STATUS_READOUT_DONE = 2;
@@ -507,7 +510,7 @@
     while (!ahb_hreadyout) begin
       @(negedge fclk);
     end
-    if (ahb_hresp || ahb_hrdata !== 32'h4848_4401) begin
+    if (ahb_hresp || ahb_hrdata !== ID_VALUE) begin
       fail($sformatf("first access after reset read %h", ahb_hrdata));
     end
 
@@ -529,7 +532,7 @@
     // identification and defaults after a fabric reset
     $display("defaults");
     fabric_reset(4);
-    check_reg(ADDR_ID, 32'h4848_4401);
+    check_reg(ADDR_ID, ID_VALUE);
     check_reg(ADDR_CONTROL, 32'd0);
     check_reg(ADDR_FLOOR, 32'h0000_0400);
     check_reg(ADDR_EPOCH_LEN, 32'd65536);
@@ -576,8 +579,8 @@
     end
     expect_error(1'b0, 12'h00D, 3'd2, 32'd0, "unaligned read");
     expect_error(1'b1, 12'h00E, 3'd2, 32'd0, "unaligned write");
-    expect_error(1'b0, 12'h034, 3'd2, 32'd0, "unmapped read");
-    expect_error(1'b0, 12'h03C, 3'd2, 32'd0, "unmapped read");
+    expect_error(1'b0, ADDR_RESERVED, 3'd0, 32'd0, "byte read of a reserved word");
+    expect_error(1'b1, ADDR_RESERVED + 12'h006, 3'd2, 32'd0, "unaligned write to a reserved word");
     expect_error(1'b0, 12'h080, 3'd2, 32'd0, "unmapped read");
     expect_error(1'b1, 12'h0C0, 3'd2, 32'd0, "unmapped write");
     expect_error(1'b0, 12'hFFC, 3'd2, 32'd0, "unmapped read");
@@ -591,6 +594,21 @@
     expect_error(1'b1, ADDR_BIST_FAIL, 3'd2, 32'd0, "write to BIST_FAIL");
     check_reg(ADDR_FLOOR, 32'h0000_0777);
 
+    // reserved words read 0 and ignore writes
+    $display("reserved words");
+    for (int w = 0; w < 3; w++) begin
+      check_reg(ADDR_RESERVED + 12'(4 * w), 32'd0);
+      write_reg(ADDR_RESERVED + 12'(4 * w), 32'hFFFF_FFFF);
+      check_reg(ADDR_RESERVED + 12'(4 * w), 32'd0);
+      write_reg(ADDR_RESERVED + 12'(4 * w), 32'd0);
+    end
+    check_fabric_config(seeds_b, 23'h000777, 32'd5000);
+    check_reg(ADDR_SELECT, 32'h0000_033F);
+    check_reg(ADDR_STATUS, 32'h0000_0001);
+    if (!core_copy_is(seeds_a, 23'h12345, 32'd9000)) begin
+      fail("a write to a reserved word reached the core");
+    end
+
     // commit
     $display("commit");
     commit_and_wait();
@@ -787,7 +805,7 @@
       write_reg(ADDR_CONTROL, 32'd1);
       repeat (delay / 2) @(posedge fclk);
       fabric_reset(4 + delay % 3);
-      check_reg(ADDR_ID, 32'h4848_4401);
+      check_reg(ADDR_ID, ID_VALUE);
       repeat (30) @(posedge fclk);
       if (core_copy_is(seeds_b, old_floor, old_epoch)) begin
         outcome_old++;
@@ -841,7 +859,7 @@
     end
 
     // the unit gates close once everything settles
-    check_reg(ADDR_ID, 32'h4848_4401);
+    check_reg(ADDR_ID, ID_VALUE);
     repeat (4) @(posedge fclk);
     if (mbist.gate_enable || regs.gate_enable) begin
       fail("unit clock gate open while idle");
