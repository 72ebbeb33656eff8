--- a/rtl/crx_ring_registers.sv
+++ b/rtl/crx_ring_registers.sv
@@ -382,7 +382,7 @@
     end
   end
 
-  assign capture_stop = cfg_stop_on_loss & status_loss;
+  assign capture_stop = cfg_stop_on_loss & capture_loss;
 
   // read data
   logic [31:0] read_value;
