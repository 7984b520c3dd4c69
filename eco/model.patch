--- a/model/sjm_model_pkg.sv
+++ b/model/sjm_model_pkg.sv
@@ -371,6 +371,19 @@
     return !masked && band > threshold;
   endfunction
 
+  // A phase sets STATUS.MASKED_OVER when its band power exceeds the threshold
+  // and its bit of the mask that the transform took is set
+  function automatic logic sets_masked_over(band_t band, band_t threshold, logic masked);
+    /*verilator no_inline_task*/
+    return masked && band > threshold;
+  endfunction
+
+  // MASKED_OVER after one cycle; a set and an alarm clear in one cycle leave it set
+  function automatic logic masked_over_next(logic flag, logic set, logic clear);
+    /*verilator no_inline_task*/
+    return set || (flag && !clear);
+  endfunction
+
   // Residuals of one phase in capture order from its 64 window words
   function automatic void unpack_phase(input logic [31:0] word[FRAMES], output residual_t x[POINTS]);
     /*verilator no_inline_task*/
