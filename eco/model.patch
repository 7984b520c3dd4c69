diff -ru a/model/sjm_model_pkg.sv b/model/sjm_model_pkg.sv
--- a/model/sjm_model_pkg.sv
+++ b/model/sjm_model_pkg.sv
@@ -356,6 +356,21 @@
     return sum;
   endfunction
 
+  // Alarm
+
+  // Read value of ALARM_MASK after a write: bits 15:0 are kept, bits 31:16 read 0
+  function automatic logic [31:0] alarm_mask_read(logic [31:0] written);
+    /*verilator no_inline_task*/
+    return {16'd0, written[15:0]};
+  endfunction
+
+  // A phase sets alarm and its ALARM_PHASES bit when its band power exceeds the
+  // threshold, unless its bit of the mask that the transform took is set
+  function automatic logic raises_alarm(band_t band, band_t threshold, logic masked);
+    /*verilator no_inline_task*/
+    return !masked && band > threshold;
+  endfunction
+
   // Residuals of one phase in capture order from its 64 window words
   function automatic void unpack_phase(input logic [31:0] word[FRAMES], output residual_t x[POINTS]);
     /*verilator no_inline_task*/
