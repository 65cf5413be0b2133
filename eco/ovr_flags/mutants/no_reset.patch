diff -ruN a/rtl/tical_regs.sv b/rtl/tical_regs.sv
--- a/rtl/tical_regs.sv
+++ b/rtl/tical_regs.sv
@@ -503,7 +503,7 @@
   // Overrange flags
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
-      overrange <= '0;
+      overrange <= overrange;
     end else begin
       overrange <= word_ovr | (overrange & ~({4{write_go & hit_status}} & cmd_wdata[11:8]));
     end
