diff -ruN a/rtl/tical_regs.sv b/rtl/tical_regs.sv
--- a/rtl/tical_regs.sv
+++ b/rtl/tical_regs.sv
@@ -647,7 +647,7 @@
       PORT_RECORD: rdata_next = record_data;
       default:     rdata_next = read_value;
     endcase
-    rdata_next[11:8] = rdata_next[11:8] | ({4{hit_status}} & overrange);
+    rdata_next[11:8] = rdata_next[11:8] | ({4{hit_status}} & {overrange[0], overrange[1], overrange[2], overrange[3]});
   end
 
   // The command is loaded two cycles before the first access, so the paths
