diff --git tests/bist/bist_netlist_tb.sv tests/bist/bist_netlist_tb.sv
index 786db37..ae7b1b4 100644
--- a/tests/bist/bist_netlist_tb.sv
+++ b/tests/bist/bist_netlist_tb.sv
@@ -6,7 +6,7 @@ module bist_netlist_tb;
   localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
   localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
   localparam logic [15:0] ADDRESS_BIST_FAIL = 16'h000C;
-  localparam logic [31:0] ID_VALUE = 32'h4352_5802;
+  localparam logic [31:0] ID_VALUE = 32'h4352_5803;
   localparam int STATUS_BUSY = 2;
   localparam int STATUS_DONE = 3;
   localparam int STATUS_FAIL = 4;
diff --git tests/unit/control/ring_tb.sv tests/unit/control/ring_tb.sv
index 81916f8..27d7ec1 100644
--- a/tests/unit/control/ring_tb.sv
+++ b/tests/unit/control/ring_tb.sv
@@ -331,8 +331,8 @@ module ring_tb;
     repeat (8) @(posedge ring_clk);
 
     // identification and reset values
-    read_expect(0, 16'h0000, 32'h4352_5802);
-    read_expect(1, 16'h0000, 32'h4352_5802);
+    read_expect(0, 16'h0000, 32'h4352_5803);
+    read_expect(1, 16'h0000, 32'h4352_5803);
     read_expect(0, 16'h0024, 32'h8E89_BED6);
     read_expect(1, 16'h0028, 32'h0080_0001);
     read_expect(1, 16'h002C, 32'h0080_0006);
@@ -444,7 +444,7 @@ module ring_tb;
     access(1, 1'b1, 16'h0024, 32'hDEAD_BEEF, STATUS_CORE, 32'hDEAD_BEEF, 1'b1);
     access(1, 1'b0, 16'h0024, 32'd0, STATUS_CORE, 32'd0, 1'b1);
     access(1, 1'b1, 16'h0020, 32'd0, STATUS_CORE, 32'd0, 1'b0);
-    read_expect(1, 16'h0000, 32'h4352_5802);
+    read_expect(1, 16'h0000, 32'h4352_5803);
     write_expect(0, 16'h0024, 32'h5555_AAAA);
     core_rst_n[1] = 1'b1;
 
@@ -543,7 +543,7 @@ module ring_tb;
       $error("a frame sent during the ring reset release was taken");
       errors++;
     end
-    read_expect(0, 16'h0000, 32'h4352_5802);
+    read_expect(0, 16'h0000, 32'h4352_5803);
     ring_rst_n = 1'b0;
     repeat (2) @(posedge ring_clk);
     ring_rst_n = 1'b1;
