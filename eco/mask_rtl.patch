diff --git a/rtl/crx_capture_framer.sv b/rtl/crx_capture_framer.sv
index a8bf247..7dab42d 100644
--- a/rtl/crx_capture_framer.sv
+++ b/rtl/crx_capture_framer.sv
@@ -9,6 +9,7 @@ module crx_capture_framer (
   input  logic        oqpsk_entry_valid,
   input  logic [63:0] oqpsk_entry,
   input  logic        fifo_gap,
+  input  logic [55:0] channel_mask,
 
   output logic        buf_wr_en,
   output logic [7:0]  buf_wr_addr,
@@ -69,6 +70,10 @@ module crx_capture_framer (
 
   // keep or drop, lane 0 first
   logic [63:0] dropping;
+  logic [55:0] muted;
+  logic [63:0] enabled_channels;
+  logic [63:0] muted_channels;
+  logic        skip [2];
   logic        packet_dropped [2];
   logic        room [2];
   logic        keep [2];
@@ -76,23 +81,31 @@ module crx_capture_framer (
   logic [1:0]  kind [2];
   logic [5:0]  channel [2];
 
+  // a START is judged by the mask it meets here, and a masked packet goes without a loss mark
+  assign enabled_channels = {8'hFF, channel_mask};
+  assign muted_channels = {8'h00, muted};
+
   always_comb begin
     for (int lane = 0; lane < 2; lane++) begin
       kind[lane] = in_entry[lane][63:62];
       channel[lane] = in_entry[lane][61:56];
+      if (kind[lane] == KIND_START)
+        skip[lane] = in_valid[lane] & ~enabled_channels[channel[lane]];
+      else
+        skip[lane] = in_valid[lane] & muted_channels[channel[lane]];
       packet_dropped[lane] = dropping[channel[lane]] & (kind[lane] != KIND_START);
     end
 
     room[0] = ~hold & (occupancy < CAPACITY) & (queue_count < 2'd2);
-    keep[0] = in_valid[0] & room[0] & ~packet_dropped[0];
-    drop[0] = in_valid[0] & ~keep[0];
+    keep[0] = in_valid[0] & ~skip[0] & room[0] & ~packet_dropped[0];
+    drop[0] = in_valid[0] & ~skip[0] & ~keep[0];
 
     if (keep[0])
       room[1] = ~hold & (occupancy < CAPACITY - 9'd1) & (queue_count == 2'd0);
     else
       room[1] = room[0];
-    keep[1] = in_valid[1] & room[1] & ~packet_dropped[1];
-    drop[1] = in_valid[1] & ~keep[1];
+    keep[1] = in_valid[1] & ~skip[1] & room[1] & ~packet_dropped[1];
+    drop[1] = in_valid[1] & ~skip[1] & ~keep[1];
   end
 
   // packet drop state per channel
@@ -106,6 +119,24 @@ module crx_capture_framer (
     end
   end
 
+  // masked packet state per channel, set by its START and cleared by its END
+  logic [55:0] muted_next;
+
+  always_comb begin
+    muted_next = muted;
+    for (int lane = 0; lane < 2; lane++)
+      for (int c = 0; c < 56; c++)
+        if (in_valid[lane] && channel[lane] == 6'(c))
+          muted_next[c] = skip[lane] & (kind[lane] != KIND_END);
+  end
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n)
+      muted <= '0;
+    else
+      muted <= muted_next;
+  end
+
   // gap and loss marks go on the next entry kept
   logic        gap_pending;
   logic        loss_pending;
diff --git a/rtl/crx_register_ring.sv b/rtl/crx_register_ring.sv
index fcd676c..1cf69c8 100644
--- a/rtl/crx_register_ring.sv
+++ b/rtl/crx_register_ring.sv
@@ -16,6 +16,7 @@ module crx_register_ring (
   output logic [10:0] cfg_ble_capture_bits,
   output logic [4:0]  cfg_oqpsk_max_errors,
   output logic [10:0] cfg_oqpsk_capture_bits,
+  output logic [55:0] cfg_channel_mask,
   output logic        coef_wr_req,
   output logic [5:0]  coef_wr_branch,
   output logic [95:0] coef_wr_word,
@@ -75,6 +76,7 @@ module crx_register_ring (
     .cfg_ble_capture_bits   (cfg_ble_capture_bits),
     .cfg_oqpsk_max_errors   (cfg_oqpsk_max_errors),
     .cfg_oqpsk_capture_bits (cfg_oqpsk_capture_bits),
+    .cfg_channel_mask       (cfg_channel_mask),
     .coef_wr_req            (coef_wr_req),
     .coef_wr_branch         (coef_wr_branch),
     .coef_wr_word           (coef_wr_word),
diff --git a/rtl/crx_ring_node.sv b/rtl/crx_ring_node.sv
index 05e0167..24fceca 100644
--- a/rtl/crx_ring_node.sv
+++ b/rtl/crx_ring_node.sv
@@ -1,5 +1,5 @@
 module crx_ring_node #(
-  parameter logic [31:0] IDENTITY = 32'h4352_5801
+  parameter logic [31:0] IDENTITY = 32'h4352_5802
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -28,6 +28,7 @@ module crx_ring_node #(
   localparam logic [3:0] INDEX_ID = 4'd0;
   localparam logic [3:0] INDEX_BIST_FAIL = 4'd3;
   localparam logic [3:0] INDEX_SAMPLE_COUNT = 4'd12;
+  localparam logic [3:0] INDEX_CHANNEL_MASK1 = 4'd14;
 
   // synchronizers
   logic ack_seen;
@@ -129,9 +130,9 @@ module crx_ring_node #(
     end
   end
 
-  // address decode, byte addresses of 32-bit registers up to 0x30
+  // address decode, byte addresses of 32-bit registers up to 0x38
   assign in_index = in_byte[5:2];
-  assign in_mapped = (in_address_high == 8'd0) & (in_byte[7:6] == 2'd0) & (in_byte[1:0] == 2'd0) & (in_index <= INDEX_SAMPLE_COUNT);
+  assign in_mapped = (in_address_high == 8'd0) & (in_byte[7:6] == 2'd0) & (in_byte[1:0] == 2'd0) & (in_index <= INDEX_CHANNEL_MASK1);
   assign in_writable = (in_index != INDEX_ID) & (in_index != INDEX_BIST_FAIL) & (in_index != INDEX_SAMPLE_COUNT);
 
   // input events on the frame's slot
@@ -237,6 +238,7 @@ module crx_ring_node #(
           slot_ready[s] <= 1'b0;
 
         if (refuse_launch && launch_slot == 1'(s)) begin
+          slot_ready[s] <= 1'b0;
           slot_done[s] <= 1'b1;
           slot_status[s] <= STATUS_CORE;
         end
diff --git a/rtl/crx_ring_registers.sv b/rtl/crx_ring_registers.sv
index 21de3da..096186b 100644
--- a/rtl/crx_ring_registers.sv
+++ b/rtl/crx_ring_registers.sv
@@ -19,6 +19,7 @@ module crx_ring_registers (
   output logic [10:0] cfg_ble_capture_bits,
   output logic [4:0]  cfg_oqpsk_max_errors,
   output logic [10:0] cfg_oqpsk_capture_bits,
+  output logic [55:0] cfg_channel_mask,
   output logic        coef_wr_req,
   output logic [5:0]  coef_wr_branch,
   output logic [95:0] coef_wr_word,
@@ -44,6 +45,8 @@ module crx_ring_registers (
   localparam logic [3:0] INDEX_BLE_CONFIG = 4'd10;
   localparam logic [3:0] INDEX_OQPSK_CONFIG = 4'd11;
   localparam logic [3:0] INDEX_SAMPLE_COUNT = 4'd12;
+  localparam logic [3:0] INDEX_CHANNEL_MASK0 = 4'd13;
+  localparam logic [3:0] INDEX_CHANNEL_MASK1 = 4'd14;
 
   // request synchronizer
   logic req_seen;
@@ -318,6 +321,43 @@ module crx_ring_registers (
     end
   end
 
+  // capture mask, one bit per channel
+  logic write_channel_mask0;
+  logic write_channel_mask1;
+  logic channel_mask0_clk;
+  logic channel_mask1_clk;
+
+  assign write_channel_mask0 = write_strobe & (access_index == INDEX_CHANNEL_MASK0);
+  assign write_channel_mask1 = write_strobe & (access_index == INDEX_CHANNEL_MASK1);
+
+  crx_clock_gate u_channel_mask0_gate (
+    .clk         (clk),
+    .enable      (write_channel_mask0 | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (channel_mask0_clk)
+  );
+
+  crx_clock_gate u_channel_mask1_gate (
+    .clk         (clk),
+    .enable      (write_channel_mask1 | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (channel_mask1_clk)
+  );
+
+  always_ff @(posedge channel_mask0_clk or negedge rst_n) begin
+    if (!rst_n)
+      cfg_channel_mask[31:0] <= '1;
+    else
+      cfg_channel_mask[31:0] <= access_data;
+  end
+
+  always_ff @(posedge channel_mask1_clk or negedge rst_n) begin
+    if (!rst_n)
+      cfg_channel_mask[55:32] <= '1;
+    else
+      cfg_channel_mask[55:32] <= access_data[23:0];
+  end
+
   // sticky status
   logic status_gap;
   logic status_loss;
@@ -353,6 +393,8 @@ module crx_ring_registers (
       INDEX_BLE_CONFIG: read_value = {5'd0, cfg_ble_capture_bits, 12'd0, cfg_ble_max_errors};
       INDEX_OQPSK_CONFIG: read_value = {5'd0, cfg_oqpsk_capture_bits, 11'd0, cfg_oqpsk_max_errors};
       INDEX_SAMPLE_COUNT: read_value = slot_count;
+      INDEX_CHANNEL_MASK0: read_value = cfg_channel_mask[31:0];
+      INDEX_CHANNEL_MASK1: read_value = {8'd0, cfg_channel_mask[55:32]};
       default: read_value = 32'd0;
     endcase
   end
diff --git a/rtl/gatehouse_crx.sv b/rtl/gatehouse_crx.sv
index a823ed1..90d1809 100644
--- a/rtl/gatehouse_crx.sv
+++ b/rtl/gatehouse_crx.sv
@@ -76,6 +76,7 @@ module gatehouse_crx (
   logic [10:0] cfg_ble_capture_bits;
   logic [4:0]  cfg_oqpsk_max_errors;
   logic [10:0] cfg_oqpsk_capture_bits;
+  logic [55:0] cfg_channel_mask;
   logic        coef_wr_req;
   logic [5:0]  coef_wr_branch;
   logic [95:0] coef_wr_word;
@@ -337,6 +338,7 @@ module gatehouse_crx (
     .oqpsk_entry_valid (oqpsk_entry_valid),
     .oqpsk_entry       (oqpsk_entry),
     .fifo_gap          (fifo_gap),
+    .channel_mask      (cfg_channel_mask),
     .buf_wr_en         (cap_wr_en),
     .buf_wr_addr       (cap_wr_addr),
     .buf_wr_data       (cap_wr_data),
@@ -369,6 +371,7 @@ module gatehouse_crx (
     .cfg_ble_capture_bits   (cfg_ble_capture_bits),
     .cfg_oqpsk_max_errors   (cfg_oqpsk_max_errors),
     .cfg_oqpsk_capture_bits (cfg_oqpsk_capture_bits),
+    .cfg_channel_mask       (cfg_channel_mask),
     .coef_wr_req            (coef_wr_req),
     .coef_wr_branch         (coef_wr_branch),
     .coef_wr_word           (coef_wr_word),
