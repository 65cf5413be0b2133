diff -ruN a/rtl/tical_regs.sv b/rtl/tical_regs.sv
--- a/rtl/tical_regs.sv
+++ b/rtl/tical_regs.sv
@@ -496,7 +496,7 @@
       if (write_go & hit_irq_enable) begin
         irq_enable <= cmd_wdata[6:4];
       end
-      irq_core <= |({command_error, sweep_done_flag, capture_done_flag} & irq_enable);
+      irq_core <= |({command_error, sweep_done_flag, capture_done_flag} & irq_enable) | (|overrange);
     end
   end
 
