--- a/rtl/crx_ring_registers.sv
+++ b/rtl/crx_ring_registers.sv
@@ -389,7 +389,7 @@
 
   always_comb begin
     case (access_index)
-      INDEX_CONTROL: read_value = {29'd0, cfg_stop_on_loss, 1'b0, cfg_rx_enable};
+      INDEX_CONTROL: read_value = {31'd0, cfg_rx_enable};
       INDEX_STATUS: read_value = {26'd0, fifo_in_reset, |bist_fail, bist_done, bist_busy, status_loss, status_gap};
       INDEX_BIST_FAIL: read_value = {19'd0, bist_fail};
       INDEX_COEF_INDEX: read_value = {26'd0, coef_wr_branch};
