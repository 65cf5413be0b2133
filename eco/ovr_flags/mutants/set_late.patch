diff -ruN a/rtl/tical_regs.sv b/rtl/tical_regs.sv
--- a/rtl/tical_regs.sv
+++ b/rtl/tical_regs.sv
@@ -298,6 +298,7 @@
   logic        sweep_done_flag;
   logic        command_error;
   logic [3:0]  overrange;
+  logic [3:0]  word_ovr_late;
   logic [2:0]  irq_enable;
   logic [2:0]  status_events;
 
@@ -504,8 +505,10 @@
   always_ff @(posedge clk_core or negedge rst_core_n) begin
     if (!rst_core_n) begin
       overrange <= '0;
+      word_ovr_late <= '0;
     end else begin
-      overrange <= word_ovr | (overrange & ~({4{write_go & hit_status}} & cmd_wdata[11:8]));
+      word_ovr_late <= word_ovr;
+      overrange <= word_ovr_late | (overrange & ~({4{write_go & hit_status}} & cmd_wdata[11:8]));
     end
   end
 
