--- a/rtl/crx_ring_registers.sv
+++ b/rtl/crx_ring_registers.sv
@@ -188,7 +188,7 @@
     if (!rst_n) begin
       done_before <= 1'b0;
       cfg_rx_enable <= 1'b0;
-      cfg_stop_on_loss <= 1'b0;
+      cfg_stop_on_loss <= 1'b1;
       bist_start <= 1'b0;
       coef_wr_branch <= '0;
     end else begin
