--- a/rtl/crx_ring_registers.sv
+++ b/rtl/crx_ring_registers.sv
@@ -197,7 +197,7 @@
 
       if (write_strobe && access_index == INDEX_CONTROL) begin
         cfg_rx_enable <= access_data[0];
-        cfg_stop_on_loss <= access_data[2];
+        cfg_stop_on_loss <= access_data[1];
       end
       if (bist_finished)
         cfg_rx_enable <= 1'b0;
