diff -ru a/rtl/tical.sv b/rtl/tical.sv
--- a/rtl/tical.sv	2026-12-25 22:30:47.525590052 +0000
+++ b/rtl/tical.sv	2026-12-25 22:30:47.660311042 +0000
@@ -248,6 +248,7 @@
     .coef_delay         (coef_delay),
     .coef_apply         (coef_apply),
     .apply_busy         (apply_busy),
+    .word_ovr           (cor_ovr_reg),
     .capture_start      (capture_start),
     .capture_busy       (capture_busy),
     .capture_done       (capture_done),
diff -ru a/rtl/tical_regs.sv b/rtl/tical_regs.sv
--- a/rtl/tical_regs.sv	2026-12-25 22:30:47.526039214 +0000
+++ b/rtl/tical_regs.sv	2026-12-25 22:30:47.660080449 +0000
@@ -33,6 +33,7 @@
   output logic [63:0] coef_delay,
   output logic        coef_apply,
   input  logic        apply_busy,
+  input  logic [3:0]  word_ovr,
 
   // capture unit
   output logic        capture_start,
@@ -296,6 +297,7 @@
   logic        capture_done_flag;
   logic        sweep_done_flag;
   logic        command_error;
+  logic [3:0]  overrange;
   logic [2:0]  irq_enable;
   logic [2:0]  status_events;
 
@@ -498,6 +500,15 @@
     end
   end
 
+  // Overrange flags
+  always_ff @(posedge clk_core or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      overrange <= '0;
+    end else begin
+      overrange <= word_ovr | (overrange & ~({4{write_go & hit_status}} & cmd_wdata[11:8]));
+    end
+  end
+
   // ---------------------------------------------------------------------------
   // Phase registers
   // ---------------------------------------------------------------------------
@@ -628,12 +639,15 @@
                     | ((port_state == PORT_TABLE) & table_ready)
                     | ((port_state == PORT_RECORD) & record_valid);
 
+  // The overrange flags join the read data behind the port's selection, so
+  // that each reaches its bit of CORE_STATUS through one gate
   always_comb begin
     case (port_state)
       PORT_TABLE:  rdata_next = {16'd0, table_rdata};
       PORT_RECORD: rdata_next = record_data;
       default:     rdata_next = read_value;
     endcase
+    rdata_next[11:8] = rdata_next[11:8] | ({4{hit_status}} & overrange);
   end
 
   // The command is loaded two cycles before the first access, so the paths
