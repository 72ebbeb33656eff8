--- a/rtl/crx_capture_framer.sv
+++ b/rtl/crx_capture_framer.sv
@@ -92,7 +92,7 @@
       kind[lane] = in_entry[lane][63:62];
       channel[lane] = in_entry[lane][61:56];
       if (kind[lane] == KIND_START)
-        skip[lane] = in_valid[lane] & (~enabled_channels[channel[lane]] | capture_stop);
+        skip[lane] = in_valid[lane] & ~enabled_channels[channel[lane]];
       else
         skip[lane] = in_valid[lane] & muted_channels[channel[lane]];
       packet_dropped[lane] = dropping[channel[lane]] & (kind[lane] != KIND_START);
