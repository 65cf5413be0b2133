diff -ruN a/rtl/tical.sv b/rtl/tical.sv
--- a/rtl/tical.sv
+++ b/rtl/tical.sv
@@ -248,7 +248,7 @@
     .coef_delay         (coef_delay),
     .coef_apply         (coef_apply),
     .apply_busy         (apply_busy),
-    .word_ovr           (cor_ovr_reg),
+    .word_ovr           (raw_ovr),
     .capture_start      (capture_start),
     .capture_busy       (capture_busy),
     .capture_done       (capture_done),
