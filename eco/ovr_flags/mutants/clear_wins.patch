diff -ruN a/rtl/tical_regs.sv b/rtl/tical_regs.sv
--- a/rtl/tical_regs.sv
+++ b/rtl/tical_regs.sv
@@ -505,7 +505,7 @@
     if (!rst_core_n) begin
       overrange <= '0;
     end else begin
-      overrange <= word_ovr | (overrange & ~({4{write_go & hit_status}} & cmd_wdata[11:8]));
+      overrange <= (word_ovr | overrange) & ~({4{write_go & hit_status}} & cmd_wdata[11:8]);
     end
   end
 
