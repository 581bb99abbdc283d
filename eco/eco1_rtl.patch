--- a/rtl/hhd_regs.sv
+++ b/rtl/hhd_regs.sv
@@ -59,7 +59,7 @@
   import hhd_pkg::EST_W;
   import hhd_pkg::MACROS_MAX;
 
-  localparam logic [31:0] ID_VALUE = 32'h4848_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4848_4402;
   localparam logic [EST_W-1:0] FLOOR_RESET = 23'h000400;
   localparam logic [31:0] EPOCH_LEN_RESET = 32'd65536;
 
@@ -174,6 +174,7 @@
   logic is_seed;
   logic is_data;
   logic is_count;
+  logic is_reserved;
   logic mapped;
   logic writable;
   logic access_error;
@@ -188,9 +189,12 @@
   assign is_data = word[9:2] == 8'd2;
   assign is_count = word == WORD_DROP_COUNT || word == WORD_EPOCH_COUNT;
 
+  // Words 13 to 15 read 0 and take writes without effect, so that a dump of the map completes.
+  assign is_reserved = word[9:2] == 8'd3 && word[1:0] != 2'd0;
+
   always_comb begin
-    mapped = is_seed || is_data;
-    writable = is_seed;
+    mapped = is_seed || is_data || is_reserved;
+    writable = is_seed || is_reserved;
     case (word)
       WORD_ID, WORD_STATUS, WORD_DROP_COUNT, WORD_EPOCH_COUNT, WORD_BIST_FAIL: begin
         mapped = 1'b1;
