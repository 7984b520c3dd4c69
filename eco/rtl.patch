diff -ru a/rtl/lichinga_sjm.sv b/rtl/lichinga_sjm.sv
--- a/rtl/lichinga_sjm.sv
+++ b/rtl/lichinga_sjm.sv
@@ -54,6 +54,7 @@
   logic [5:0]         band_lo;
   logic [5:0]         band_hi;
   logic [37:0]        threshold;
+  logic [15:0]        alarm_mask;
 
   logic               pair_load;
   logic               residual_window;
@@ -196,6 +197,7 @@
     .band_lo           (band_lo),
     .band_hi           (band_hi),
     .threshold         (threshold),
+    .alarm_mask        (alarm_mask),
     .eng_cap_rd_en     (eng_cap_rd_en),
     .eng_cap_rd_addr   (eng_cap_rd_addr),
     .cap_rd_data       (cap_rd_data),
@@ -236,6 +238,7 @@
     .band_lo           (band_lo),
     .band_hi           (band_hi),
     .threshold         (threshold),
+    .alarm_mask        (alarm_mask),
     .restart           (restart),
     .alarm_clear       (alarm_clear),
     .sample_count      (sample_count),
diff -ru a/rtl/sjm_control.sv b/rtl/sjm_control.sv
--- a/rtl/sjm_control.sv
+++ b/rtl/sjm_control.sv
@@ -27,6 +27,7 @@
   output logic [5:0]  band_lo,
   output logic [5:0]  band_hi,
   output logic [37:0] threshold,
+  output logic [15:0] alarm_mask,
   output logic        restart,
   output logic        alarm_clear,
 
@@ -292,6 +293,7 @@
       band_lo <= 6'd1;
       band_hi <= 6'd63;
       threshold <= {6'h3f, 32'hffffffff};
+      alarm_mask <= 16'h0000;
     end else if (register_write) begin
       case (address)
         16'h0001: continuous <= word[0];
@@ -305,6 +307,7 @@
         16'h000B: band_hi <= word[5:0];
         16'h000C: threshold[31:0] <= word;
         16'h000D: threshold[37:32] <= word[5:0];
+        16'h000F: alarm_mask <= word[15:0];
         default:  ;
       endcase
     end
@@ -427,6 +430,7 @@
       16'h000C: register_data = threshold[31:0];
       16'h000D: register_data[5:0] = threshold[37:32];
       16'h000E: register_data[15:0] = alarm_phases;
+      16'h000F: register_data[15:0] = alarm_mask;
       16'h0010: register_data = capture_time;
       16'h0011: register_data = transform_start_time;
       16'h0012: register_data = transform_end_time;
diff -ru a/rtl/sjm_spectrum.sv b/rtl/sjm_spectrum.sv
--- a/rtl/sjm_spectrum.sv
+++ b/rtl/sjm_spectrum.sv
@@ -17,6 +17,7 @@
   input  logic [5:0]  band_lo,
   input  logic [5:0]  band_hi,
   input  logic [37:0] threshold,
+  input  logic [15:0] alarm_mask,
 
   // capture bank read port
   output logic        eng_cap_rd_en,
@@ -90,6 +91,8 @@
   logic [5:0]            band_lo_used;
   logic [5:0]            band_hi_used;
   logic [37:0]           threshold_used;
+  logic                  mask_clk;
+  logic [15:0]           alarm_mask_used;
 
   logic [5:0]            drain_valid;
   logic [LANE_BITS-1:0]  drain_lane [6];
@@ -311,6 +314,23 @@
     end
   end
 
+  // Take the alarm mask for this transform. Its 16 flip-flops load once a
+  // transform, so they have a clock gate of their own.
+  sjm_clock_gate u_mask_clock_gate (
+    .clk         (clk),
+    .enable      (transform_started | ~core_rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (mask_clk)
+  );
+
+  always_ff @(posedge mask_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      alarm_mask_used <= '0;
+    end else begin
+      alarm_mask_used <= alarm_mask;
+    end
+  end
+
   // MAC lanes
   for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
     sjm_mac_lane #(
@@ -444,8 +464,8 @@
     end
   end
 
-  // Sticky alarm, a set wins over a clear in the same cycle
-  assign alarm_set = group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used);
+  // Sticky alarm, a set wins over a clear in the same cycle, and a masked phase never sets it
+  assign alarm_set = group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used) & ~alarm_mask_used[out_phase];
 
   always_ff @(posedge clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
