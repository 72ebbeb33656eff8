diff --git rtl/crx_capture_framer.sv rtl/crx_capture_framer.sv
index 7dab42d..3297c0c 100644
--- a/rtl/crx_capture_framer.sv
+++ b/rtl/crx_capture_framer.sv
@@ -10,6 +10,7 @@ module crx_capture_framer (
   input  logic [63:0] oqpsk_entry,
   input  logic        fifo_gap,
   input  logic [55:0] channel_mask,
+  input  logic        capture_stop,
 
   output logic        buf_wr_en,
   output logic [7:0]  buf_wr_addr,
@@ -81,7 +82,8 @@ module crx_capture_framer (
   logic [1:0]  kind [2];
   logic [5:0]  channel [2];
 
-  // a START is judged by the mask it meets here, and a masked packet goes without a loss mark
+  // a START is judged by the mask and the capture stop it meets here, and a discarded packet goes without a
+  // loss mark
   assign enabled_channels = {8'hFF, channel_mask};
   assign muted_channels = {8'h00, muted};
 
@@ -90,7 +92,7 @@ module crx_capture_framer (
       kind[lane] = in_entry[lane][63:62];
       channel[lane] = in_entry[lane][61:56];
       if (kind[lane] == KIND_START)
-        skip[lane] = in_valid[lane] & ~enabled_channels[channel[lane]];
+        skip[lane] = in_valid[lane] & (~enabled_channels[channel[lane]] | capture_stop);
       else
         skip[lane] = in_valid[lane] & muted_channels[channel[lane]];
       packet_dropped[lane] = dropping[channel[lane]] & (kind[lane] != KIND_START);
diff --git rtl/crx_register_ring.sv rtl/crx_register_ring.sv
index 1cf69c8..7ef03bc 100644
--- a/rtl/crx_register_ring.sv
+++ b/rtl/crx_register_ring.sv
@@ -27,7 +27,8 @@ module crx_register_ring (
   input  logic [12:0] bist_fail,
   input  logic        fifo_in_reset,
   input  logic        fifo_gap,
-  input  logic        capture_loss
+  input  logic        capture_loss,
+  output logic        capture_stop
 );
 
   // crossing between the node and the register file
@@ -87,7 +88,8 @@ module crx_register_ring (
     .bist_fail              (bist_fail),
     .fifo_in_reset          (fifo_in_reset),
     .fifo_gap               (fifo_gap),
-    .capture_loss           (capture_loss)
+    .capture_loss           (capture_loss),
+    .capture_stop           (capture_stop)
   );
 
 endmodule
diff --git rtl/crx_ring_node.sv rtl/crx_ring_node.sv
index 554106b..f0f44f6 100644
--- a/rtl/crx_ring_node.sv
+++ b/rtl/crx_ring_node.sv
@@ -1,5 +1,5 @@
 module crx_ring_node #(
-  parameter logic [31:0] IDENTITY = 32'h4352_5802
+  parameter logic [31:0] IDENTITY = 32'h4352_5803
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff --git rtl/crx_ring_registers.sv rtl/crx_ring_registers.sv
index 096186b..dd1fad9 100644
--- a/rtl/crx_ring_registers.sv
+++ b/rtl/crx_ring_registers.sv
@@ -30,7 +30,8 @@ module crx_ring_registers (
   input  logic [12:0] bist_fail,
   input  logic        fifo_in_reset,
   input  logic        fifo_gap,
-  input  logic        capture_loss
+  input  logic        capture_loss,
+  output logic        capture_stop
 );
 
   localparam logic [3:0] INDEX_CONTROL = 4'd1;
@@ -178,6 +179,7 @@ module crx_ring_registers (
 
   // control and coefficient index
   logic done_before;
+  logic cfg_stop_on_loss;
   logic bist_finished;
 
   assign bist_finished = bist_done & ~done_before;
@@ -186,14 +188,17 @@ module crx_ring_registers (
     if (!rst_n) begin
       done_before <= 1'b0;
       cfg_rx_enable <= 1'b0;
+      cfg_stop_on_loss <= 1'b0;
       bist_start <= 1'b0;
       coef_wr_branch <= '0;
     end else begin
       done_before <= bist_done;
       bist_start <= write_strobe & (access_index == INDEX_CONTROL) & access_data[1];
 
-      if (write_strobe && access_index == INDEX_CONTROL)
+      if (write_strobe && access_index == INDEX_CONTROL) begin
         cfg_rx_enable <= access_data[0];
+        cfg_stop_on_loss <= access_data[2];
+      end
       if (bist_finished)
         cfg_rx_enable <= 1'b0;
 
@@ -377,12 +382,14 @@ module crx_ring_registers (
     end
   end
 
+  assign capture_stop = cfg_stop_on_loss & status_loss;
+
   // read data
   logic [31:0] read_value;
 
   always_comb begin
     case (access_index)
-      INDEX_CONTROL: read_value = {31'd0, cfg_rx_enable};
+      INDEX_CONTROL: read_value = {29'd0, cfg_stop_on_loss, 1'b0, cfg_rx_enable};
       INDEX_STATUS: read_value = {26'd0, fifo_in_reset, |bist_fail, bist_done, bist_busy, status_loss, status_gap};
       INDEX_BIST_FAIL: read_value = {19'd0, bist_fail};
       INDEX_COEF_INDEX: read_value = {26'd0, coef_wr_branch};
diff --git rtl/gatehouse_crx.sv rtl/gatehouse_crx.sv
index 90d1809..89c3ed5 100644
--- a/rtl/gatehouse_crx.sv
+++ b/rtl/gatehouse_crx.sv
@@ -88,6 +88,7 @@ module gatehouse_crx (
   logic        fifo_in_reset;
   logic        fifo_gap;
   logic        capture_loss;
+  logic        capture_stop;
   logic        capture_empty;
 
   // memory blocking and bist controls
@@ -339,6 +340,7 @@ module gatehouse_crx (
     .oqpsk_entry       (oqpsk_entry),
     .fifo_gap          (fifo_gap),
     .channel_mask      (cfg_channel_mask),
+    .capture_stop      (capture_stop),
     .buf_wr_en         (cap_wr_en),
     .buf_wr_addr       (cap_wr_addr),
     .buf_wr_data       (cap_wr_data),
@@ -382,7 +384,8 @@ module gatehouse_crx (
     .bist_fail              (bist_fail),
     .fifo_in_reset          (fifo_in_reset),
     .fifo_gap               (fifo_gap),
-    .capture_loss           (capture_loss)
+    .capture_loss           (capture_loss),
+    .capture_stop           (capture_stop)
   );
 
   // memory bist
