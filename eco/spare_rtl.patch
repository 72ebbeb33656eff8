--- a/design.json
+++ b/design.json
@@ -22,6 +22,7 @@
     "rtl/crx_oqpsk_lane.sv",
     "rtl/crx_framer_stream.sv",
     "rtl/crx_capture_framer.sv",
+    "rtl/crx_revision_tie.sv",
     "rtl/crx_ring_node.sv",
     "rtl/crx_ring_registers.sv",
     "rtl/crx_register_ring.sv",
--- a/rtl/crx_revision_tie.sv
+++ b/rtl/crx_revision_tie.sv
@@ -0,0 +1,25 @@
+module crx_revision_tie #(
+  parameter logic [31:0] VALUE = '0
+) (
+  output logic [31:0] value
+);
+
+  // a tie-high and a tie-low cell for each bit, so that a metal change can move the bit to the other
+  for (genvar i = 0; i < 32; i++) begin : g_bit
+    logic high;
+    logic low;
+
+    (* keep *)
+    sg13g2_tiehi u_high (
+      .L_HI (high)
+    );
+
+    (* keep *)
+    sg13g2_tielo u_low (
+      .L_LO (low)
+    );
+
+    assign value[i] = VALUE[i] ? high : low;
+  end
+
+endmodule
--- a/rtl/crx_ring_node.sv
+++ b/rtl/crx_ring_node.sv
@@ -30,6 +30,15 @@
   localparam logic [3:0] INDEX_SAMPLE_COUNT = 4'd12;
   localparam logic [3:0] INDEX_CHANNEL_MASK1 = 4'd14;
 
+  // revision value from tie cells
+  logic [31:0] revision;
+
+  crx_revision_tie #(
+    .VALUE (IDENTITY)
+  ) u_revision (
+    .value (revision)
+  );
+
   // synchronizers
   logic ack_seen;
   logic core_seen;
@@ -218,7 +227,7 @@
           if (decode_local_read) begin
             slot_done[s] <= 1'b1;
             slot_status[s] <= STATUS_DONE;
-            slot_data[s] <= IDENTITY;
+            slot_data[s] <= revision;
           end
           if (decode_error) begin
             slot_done[s] <= 1'b1;
