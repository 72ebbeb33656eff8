--- a/rtl/crx_capture_framer.sv
+++ b/rtl/crx_capture_framer.sv
@@ -94,7 +94,7 @@
       if (kind[lane] == KIND_START)
         skip[lane] = in_valid[lane] & (~enabled_channels[channel[lane]] | capture_stop);
       else
-        skip[lane] = in_valid[lane] & muted_channels[channel[lane]];
+        skip[lane] = in_valid[lane] & (muted_channels[channel[lane]] | capture_stop);
       packet_dropped[lane] = dropping[channel[lane]] & (kind[lane] != KIND_START);
     end
 
