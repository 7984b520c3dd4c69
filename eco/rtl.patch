--- a/rtl/lichinga_sjm.sv
+++ b/rtl/lichinga_sjm.sv
@@ -88,6 +88,7 @@
   logic               transform_done;
   logic               engine_alarm;
   logic [15:0]        alarm_phases;
+  logic               masked_over;
 
   logic [32:0]        req_data;
   logic               req_valid;
@@ -212,7 +213,8 @@
     .transform_ending  (transform_ending),
     .transform_done    (transform_done),
     .alarm             (engine_alarm),
-    .alarm_phases      (alarm_phases)
+    .alarm_phases      (alarm_phases),
+    .masked_over       (masked_over)
   );
 
   // Packet decoder and registers
@@ -262,6 +264,7 @@
     .transform_done    (transform_done),
     .alarm             (engine_alarm),
     .alarm_phases      (alarm_phases),
+    .masked_over       (masked_over),
     .alarm_out         (alarm)
   );
 
--- a/rtl/sjm_control.sv
+++ b/rtl/sjm_control.sv
@@ -59,6 +59,7 @@
   input  logic        transform_done,
   input  logic        alarm,
   input  logic [15:0] alarm_phases,
+  input  logic        masked_over,
   output logic        alarm_out
 );
 
@@ -418,7 +419,7 @@
     case (address)
       16'h0000: register_data[2:0] = 3'(MAC_LANES);
       16'h0001: register_data[0] = continuous;
-      16'h0003: register_data[5:0] = {alarm_out, restart_held, clear_busy, transform_busy, capture_request & capture_waiting, capture_busy_q};
+      16'h0003: register_data[6:0] = {masked_over, alarm_out, restart_held, clear_busy, transform_busy, capture_request & capture_waiting, capture_busy_q};
       16'h0004: register_data[3:0] = fit_shift;
       16'h0005: register_data[3:0] = pilot_index;
       16'h0006: register_data[15:0] = skew_scale;
--- a/rtl/sjm_spectrum.sv
+++ b/rtl/sjm_spectrum.sv
@@ -38,7 +38,8 @@
   output logic        transform_ending,
   output logic        transform_done,
   output logic        alarm,
-  output logic [15:0] alarm_phases
+  output logic [15:0] alarm_phases,
+  output logic        masked_over
 );
 
   // Refuse lane counts that do not split the 64 bins into whole groups
@@ -119,6 +120,7 @@
   logic                  in_band;
   logic [37:0]           band_sum;
   logic                  alarm_set;
+  logic                  masked_set;
 
   logic                  read_pending;
   logic [9:0]            read_offset;
@@ -475,6 +477,18 @@
     end
   end
 
+  // Sticky masked-over flag: a masked phase over the threshold in the compare
+  // that would have set the alarm; a set wins over a clear in the same cycle
+  assign masked_set = group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used) & alarm_mask_used[out_phase];
+
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      masked_over <= 1'b0;
+    end else begin
+      masked_over <= masked_set | (masked_over & ~alarm_clear);
+    end
+  end
+
   sjm_clock_gate u_alarm_clock_gate (
     .clk         (clk),
     .enable      (alarm_set | alarm_clear | ~core_rst_n),
