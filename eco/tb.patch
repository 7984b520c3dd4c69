diff -ru a/tb/sjm_tb.sv b/tb/sjm_tb.sv
--- a/tb/sjm_tb.sv
+++ b/tb/sjm_tb.sv
@@ -24,6 +24,7 @@
   localparam logic [15:0] THRESHOLD_LO = 16'h000C;
   localparam logic [15:0] THRESHOLD_HI = 16'h000D;
   localparam logic [15:0] ALARM_PHASES = 16'h000E;
+  localparam logic [15:0] ALARM_MASK = 16'h000F;
   localparam logic [15:0] CAPTURE_TIME = 16'h0010;
   localparam logic [15:0] TRANSFORM_START = 16'h0011;
   localparam logic [15:0] TRANSFORM_END = 16'h0012;
@@ -109,9 +110,21 @@
   end
 
   // Start the configuration clock off a multiple of the core period
+  // A run can lengthen one low phase to move the next rising edge to a chosen
+  // point of the core cycle, which an asynchronous clock is free to do.
+  localparam real CFG_PERIOD = 20.0;
+  real cfg_delay_ns = 0.0;
+  realtime cfg_rise_time = 0.0;
+
   initial begin
     #3.317;
-    forever #10.0 cfg_clk = ~cfg_clk;
+    forever begin
+      #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
+      if (!cfg_clk && cfg_delay_ns > 0.0) begin
+        #(cfg_delay_ns);
+        cfg_delay_ns = 0.0;
+      end
+    end
   end
 
   // Reporting
@@ -148,7 +161,8 @@
   initial begin
     realtime limit;
     #1;
-    limit = (test_name == "workload") ? 4.5e6 : (test_name == "hold") ? 3.5e6 : (test_name == "band") ? 5.0e6 : 0.4e6;
+    limit = (test_name == "workload") ? 4.5e6 : (test_name == "hold") ? 3.5e6 : (test_name == "band") ? 5.0e6
+          : (test_name == "mask") ? 3.0e6 : (test_name == "mask_reset") ? 0.6e6 : 0.4e6;
     #(limit);
     fail($sformatf("watchdog expired after %0t", $time));
     finish_bench();
@@ -161,6 +175,7 @@
   int release_edges = 0;
   bit core_live = 1'b0;
   bit reset_seen = 1'b0;
+  realtime clk_rise_time = 0.0;
 
   logic [191:0] driven [16];
   mean_t means [PHASES][4];
@@ -187,6 +202,7 @@
     end else begin
       cycle++;
     end
+    clk_rise_time = $realtime;
   end
 
   // Pilot generator
@@ -518,10 +534,17 @@
 
   // Alarm port: 0 must be low, 1 must be high, 2 either
   int alarm_rule = 0;
+  bit alarm_seen = 1'b0;
+  int alarm_rises [$];
+  int alarm_falls [$];
 
+  // Also log the cycles in which alarm rose and fell
   function automatic void check_alarm_port();
     if (alarm_rule == 0 && alarm !== 1'b0) fail($sformatf("alarm is %b, expected 0", alarm));
     if (alarm_rule == 1 && alarm !== 1'b1) fail($sformatf("alarm is %b, expected 1", alarm));
+    if (alarm === 1'b1 && !alarm_seen) alarm_rises.push_back(cycle);
+    if (alarm !== 1'b1 && alarm_seen) alarm_falls.push_back(cycle);
+    alarm_seen = alarm === 1'b1;
   endfunction
 
   // Observe and drive the core side at the falling edge
@@ -529,6 +552,7 @@
     if (reset_seen && edge_count > 8) check_passthrough();
     if (!rst_n) begin
       reset_seen = 1'b1;
+      alarm_seen = 1'b0;
       reset_model();
       reset_skew_tracking();
       if (skew_valid !== 1'b0 || alarm !== 1'b0) begin
@@ -564,6 +588,7 @@
     logic [31:0] data;
     ReadTicket ticket;
     bit moved;
+    realtime moved_time;
   endclass
 
   RequestWord request_queue[$];
@@ -625,6 +650,7 @@
     bit moved;
     RequestWord word;
     moved = 1'b0;
+    cfg_rise_time = $realtime;
 
     // Check that no stream moves while a domain is in reset
     if (!rst_n) cfg_edges_in_core_reset++;
@@ -643,6 +669,7 @@
     if (cfg_in_valid && cfg_in_ready === 1'b1) begin
       word = request_queue.pop_front();
       word.moved = 1'b1;
+      word.moved_time = $realtime;
       moved = 1'b1;
       if (word.ticket != null) begin
         word.ticket.request_cycle = cycle;
@@ -857,6 +884,9 @@
   logic [5:0] model_band_hi = 6'd63;
   logic [37:0] model_threshold = 38'h3F_FFFF_FFFF;
   logic [15:0] model_alarm_phases = '0;
+  logic [15:0] model_alarm_mask = '0;
+  logic [15:0] model_raised = '0;
+  band_t model_band [PHASES];
   band_t largest_band = '0;
   logic [31:0] captured [WINDOW_WORDS];
   int dropped_residuals = 0;
@@ -924,7 +954,9 @@
       end
       band = band_power(updated, model_band_lo, model_band_hi);
       if (band > largest_band) largest_band = band;
-      if (band > model_threshold) model_alarm_phases[p] = 1'b1;
+      model_band[p] = band;
+      model_raised[p] = raises_alarm(band, model_threshold, model_alarm_mask[p]);
+      if (model_raised[p]) model_alarm_phases[p] = 1'b1;
     end
   endfunction
 
@@ -1347,7 +1379,15 @@
     foreach (unmapped[i]) begin
       write_register(unmapped[i], 32'hFFFF_FFFF);
       read_register(unmapped[i], value);
-      if (value !== 0) fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
+
+      // 0x000F is ALARM_MASK from release 1.2, so it returns bits 15:0 of this
+      // write (0x0000FFFF) where release 1.1 returned 0; clear it again at once
+      if (unmapped[i] == ALARM_MASK) begin
+        if (value !== alarm_mask_read(32'hFFFF_FFFF)) fail($sformatf("ALARM_MASK reads %h after writing FFFFFFFF", value));
+        set_register(ALARM_MASK, 0, 0);
+      end else if (value !== 0) begin
+        fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
+      end
     end
     read_register(SAMPLE_COUNT, earlier);
     wait_cycles(100);
@@ -1949,6 +1989,535 @@
     alarm_rule = 1;
   endtask
 
+  // Request timing
+  // A write applies at the core clock edge that ends a fixed number of cycles
+  // after the cfg_clk edge at which its data word moves, plus one where that
+  // edge falls late in the core cycle. The mask runs measure that step and then
+  // place every timed write in the middle of the core cycle away from it.
+
+  localparam int TIMING_POINTS = 4;
+
+  int reference_cycle = 0;
+  realtime reference_time = 0.0;
+  real write_aim = 0.0;
+  int write_offset = 0;
+  int clear_delay = 0;
+
+  task automatic take_reference();
+    @(negedge clk);
+    reference_cycle = cycle;
+    reference_time = clk_rise_time;
+  endtask
+
+  function automatic realtime cycle_start(int number);
+    return reference_time + real'(number - reference_cycle) * period_ns;
+  endfunction
+
+  // Queue a packet so that its last word moves at move_time, delaying the
+  // cfg_clk edge before it by less than a period
+  task automatic send_timed(logic [31:0] header, logic [31:0] data[$], realtime move_time, output RequestWord last);
+    int count = data.size() + 1;
+    int edges;
+    real delay;
+    while (request_queue.size() != 0 || cfg_in_valid) @(posedge cfg_clk);
+    @(posedge cfg_clk);
+    #1;
+    edges = int'($floor((move_time - cfg_rise_time) / CFG_PERIOD));
+    delay = move_time - cfg_rise_time - CFG_PERIOD * real'(edges);
+    if (edges < count + 1) begin
+      fail($sformatf("test setup: packet %h planned for %0.3f ns, too close", header, move_time));
+      edges = count + 1;
+    end
+
+    // Present the first word two edges ahead of the one at which it moves
+    repeat (edges - count - 1) @(posedge cfg_clk);
+    #1;
+    push_word(1'b1, header, null, last);
+    foreach (data[i]) push_word(1'b0, data[i], null, last);
+    repeat (count) @(posedge cfg_clk);
+    #1;
+    cfg_delay_ns = delay;
+    wait_moved(last);
+    if (last.moved_time < move_time - 0.002 || last.moved_time > move_time + 0.002) begin
+      fail($sformatf("test setup: packet %h moved at %0.3f ns, planned %0.3f ns", header, last.moved_time, move_time));
+    end
+  endtask
+
+  // Write one register so that the write applies at the clock edge that ends the given cycle
+  task automatic write_at(logic [15:0] address, logic [31:0] value, int applied);
+    RequestWord word;
+    send_timed({4'h1, 12'd0, address}, '{value}, cycle_start(applied - write_offset) + write_aim, word);
+  endtask
+
+  // Measure the step from the skew copies that writes of SKEW_INTERVAL 512 take at
+  // once. A write that applies at the edge ending cycle w is compared from sample
+  // w + 1 on, which takes the copy after sample w + 1.
+  task automatic measure_write_timing();
+    int offsets [TIMING_POINTS];
+    int steps = 0;
+    int step_after = -1;
+    real middle;
+    RequestWord word;
+    set_register(SKEW_INTERVAL, 65535, 65535);
+    for (int i = 0; i < TIMING_POINTS; i++) begin
+      int seen;
+      int target;
+      wait_cycles(1000);
+      take_reference();
+      target = cycle + 60;
+      seen = rounds_seen;
+      send_timed({4'h1, 12'd0, SKEW_INTERVAL}, '{32'd512},
+                 cycle_start(target) + period_ns * (real'(i) + 0.5) / real'(TIMING_POINTS), word);
+      set_register(SKEW_INTERVAL, 65535, 65535);
+      while (rounds_seen == seen) @(posedge clk);
+      offsets[i] = last_copy - 1 - target;
+      note($sformatf("write moved %0.3f of a cycle into cycle %0d applies at the end of cycle %0d",
+                     (real'(i) + 0.5) / real'(TIMING_POINTS), target, last_copy - 1));
+    end
+
+    // Expect at most one step of one cycle, and aim half a cycle away from it
+    for (int i = 1; i < TIMING_POINTS; i++) begin
+      if (offsets[i] == offsets[i - 1] + 1) begin
+        steps++;
+        step_after = i - 1;
+      end else if (offsets[i] != offsets[i - 1]) begin
+        steps += 2;
+      end
+    end
+    if (steps > 1) fail($sformatf("test setup: write timing offsets %p have no single step", offsets));
+    if (step_after < 0) begin
+      write_aim = period_ns / 2.0;
+      write_offset = offsets[0];
+    end else begin
+      middle = period_ns * real'(step_after + 1) / real'(TIMING_POINTS);
+      write_aim = (middle < period_ns / 2.0) ? middle + period_ns / 2.0 : middle - period_ns / 2.0;
+      write_offset = (middle < period_ns / 2.0) ? offsets[TIMING_POINTS - 1] : offsets[0];
+    end
+    write_aim = $floor(write_aim * 1000.0) / 1000.0;
+    note($sformatf("timed writes move %0.3f ns into a cycle and apply %0d cycles later", write_aim, write_offset));
+  endtask
+
+  // Alarm timing
+
+  int phase_cycles = 8192;
+  int start_delay = 0;
+  int transform_length = 0;
+  int compare_delay = 0;
+
+  // Cycle in which alarm rises for a phase that raises it
+  function automatic int alarm_cycle(int transform_start, int phase);
+    return transform_start + (phase + 1) * phase_cycles + compare_delay;
+  endfunction
+
+  function automatic int next_transform_start(int transform_start);
+    int last = transform_start + transform_length - 1;
+    return (((last >> 2) + 1) << 2) + start_delay;
+  endfunction
+
+  function automatic string edges_in(int events[$], int from, int to);
+    string text = "";
+    foreach (events[i]) if (events[i] >= from && events[i] <= to) text = {text, $sformatf(" %0d", events[i])};
+    return text;
+  endfunction
+
+  function automatic string cycle_list(int first, int second);
+    string text = "";
+    if (first >= 0) text = $sformatf(" %0d", first);
+    if (second >= 0) text = {text, $sformatf(" %0d", second)};
+    return text;
+  endfunction
+
+  // Wait for the end of a window, then compare the cycles in which alarm rose and fell
+  task automatic check_alarm_edges(string label, int from, int to, string rises, string falls);
+    while (cycle <= to) @(negedge clk);
+    if (edges_in(alarm_rises, from, to) != rises || edges_in(alarm_falls, from, to) != falls) begin
+      fail($sformatf("%s: in cycles %0d to %0d alarm rose in {%s} and fell in {%s}, expected {%s} and {%s}", label,
+                     from, to, edges_in(alarm_rises, from, to), edges_in(alarm_falls, from, to), rises, falls));
+    end else begin
+      note($sformatf("%s: alarm rose in {%s} and fell in {%s}", label, rises, falls));
+    end
+  endtask
+
+  task automatic expect_alarm_phases(string label, logic [15:0] expected);
+    logic [31:0] value;
+    read_register(ALARM_PHASES, value);
+    if (value !== {16'd0, expected}) begin
+      fail($sformatf("%s: ALARM_PHASES %h, expected %h", label, value, expected));
+    end
+    read_register(STATUS, value);
+    if (value[ALARM] !== (expected != 0)) fail($sformatf("%s: STATUS.ALARM %b", label, value[ALARM]));
+    if (alarm !== (expected != 0)) fail($sformatf("%s: alarm %b", label, alarm));
+  endtask
+
+  // Clear the alarm and wait until the port shows it
+  task automatic clear_alarm();
+    set_register(COMMAND, 4, 0);
+    model_alarm_phases = '0;
+    while (alarm_seen) @(negedge clk);
+  endtask
+
+  task automatic set_mask(logic [31:0] value);
+    set_register(ALARM_MASK, value, alarm_mask_read(value));
+  endtask
+
+  function automatic int lowest_bit(logic [15:0] bits);
+    for (int p = 0; p < PHASES; p++) if (bits[p]) return p;
+    return -1;
+  endfunction
+
+  // Compare part of the spectrum window with the model, word for word
+  task automatic check_spectrum_part(string label, int first_phase);
+    ReadTicket ticket;
+    send_read(SPECTRUM_WINDOW + 16'(first_phase * BINS), (PHASES - first_phase) * BINS, ticket);
+    wait_ticket(ticket);
+    check_window_read(label, ticket, 1'b1, 1'b0);
+  endtask
+
+  // Find a mask with the bits in ones set and those in zeros clear, under which
+  // some raising phases are masked and some not, and which gives another result
+  // than the mask before it
+  function automatic logic [15:0] choose_mask(logic [15:0] raising, logic [15:0] previous, logic [15:0] ones,
+                                              logic [15:0] zeros);
+    logic [15:0] candidate = 16'h3C3D;
+    for (int attempt = 0; attempt < 200; attempt++) begin
+      candidate = {candidate[14:0], candidate[15] ^ candidate[13] ^ candidate[12] ^ candidate[10]};
+      candidate = (candidate | ones) & ~zeros;
+      if ((raising & candidate) != 0 && (raising & ~candidate) != 0
+          && (raising & ~candidate) != (raising & ~previous)) return candidate;
+    end
+    return '0;
+  endfunction
+
+  // Read TRANSFORM_COUNT back to back from the given cycle until the transform
+  // ends, so that the start of the next one is known before it comes
+  task automatic wait_transform_end(int from, int count, output int first, output int last);
+    logic [31:0] value;
+    logic [31:0] data[$];
+    while (cycle < from) @(posedge clk);
+    do read_register(TRANSFORM_COUNT, value); while (value[15:0] < count);
+    read_block(TRANSFORM_START, 2, data);
+    first = int'(data[0]);
+    last = int'(data[1]);
+    note($sformatf("transform %0d ran from cycle %0d to %0d, seen in cycle %0d", count, first, last, cycle));
+    if (last - first + 1 < 131072 / mac_lanes || last - first + 1 > 131072 / mac_lanes + 64) begin
+      fail($sformatf("transform %0d took %0d cycles", count, last - first + 1));
+    end
+  endtask
+
+  task automatic run_mask();
+    int start;
+    int first_start;
+    int first_end;
+    int second_start;
+    int second_end;
+    int third_start;
+    int rise;
+    int zero_rise;
+    int fall;
+    int seen_falls;
+    int window;
+    int clear_cycle;
+    int shots [6] = '{3, 5, 8, 9, 11, 13};
+    logic [31:0] value;
+    logic [15:0] first_mask = 16'hAAAA;
+    logic [15:0] second_mask;
+    logic [15:0] late_mask;
+    logic [15:0] early_mask;
+    logic [15:0] raising = '0;
+    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_0000, 32'h0000_0000};
+    band_t bands [PHASES];
+    band_t middle;
+
+    start_bench();
+    skew_checks_on = 1'b0;
+    alarm_rule = 2;
+    read_capability();
+    phase_cycles = 8192 / mac_lanes;
+    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
+    set_pilot(1500.0, 0.0, 3, 0);
+
+    // Reset value, then bits 15:0 read back and bits 31:16 read 0
+    read_register(ALARM_MASK, value);
+    if (value !== 0) fail($sformatf("ALARM_MASK reads %h after reset", value));
+    foreach (patterns[i]) set_mask(patterns[i]);
+    note("ALARM_MASK reset value and fields checked");
+
+    measure_write_timing();
+
+    // Transform 1: odd phases masked, every phase above a threshold of 0
+    set_transform(8, 2, 1, 63, '0);
+    set_mask(first_mask);
+    model_alarm_mask = first_mask;
+    set_register(COMMAND, 1, 0);
+    set_register(CONTROL, 1, 1);
+    wait_count(CAPTURE_COUNT, 1, "capture");
+    check_capture("capture 1", start);
+    model_transform();
+    if (model_raised != ~first_mask) fail($sformatf("test setup: transform 1 raises %h", model_raised));
+
+    // Transform 2 settings: a quiet capture, with the threshold one below its middle
+    // band power. Its mask has bit 8 set, because it is written after phase 8
+    // raised the alarm, and bits 1 and 0 set as 0 and 1 for transform 3.
+    signal_kind = SIGNAL_MUTED;
+    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
+    middle = middle_band(bands);
+    set_transform(8, 2, 0, 63, middle - 1);
+    for (int p = 0; p < PHASES; p++) raising[p] = bands[p] > model_threshold;
+    second_mask = choose_mask(raising, first_mask, 16'h0101, 16'h0002);
+    if (second_mask == 0 || ((second_mask ^ first_mask) & 16'hFE00) == 0) begin
+      fail($sformatf("test setup: no mask fits the quiet phases %h", raising));
+    end
+    note($sformatf("transform 2 will raise %h unmasked, and take mask %h", raising, second_mask));
+
+    // Phase 0 raises the alarm first, and a clear placed soon after gives the
+    // clear's delay to the port. Masked phase 1 must not raise it again.
+    while (alarm_rises.size() == 0 && cycle < start + 4 * phase_cycles) @(negedge clk);
+    if (alarm_rises.size() == 0) begin
+      fail("alarm did not rise in transform 1");
+      return;
+    end
+    zero_rise = alarm_rises[0];
+    take_reference();
+    clear_cycle = cycle + 40;
+    seen_falls = alarm_falls.size();
+    write_at(COMMAND, 4, clear_cycle);
+    while (alarm_falls.size() == seen_falls && cycle < clear_cycle + 100) @(negedge clk);
+    if (alarm_falls.size() == seen_falls) begin
+      fail("an alarm clear did not lower alarm");
+      return;
+    end
+    clear_delay = alarm_falls[seen_falls] - clear_cycle;
+    note($sformatf("a clear applied in cycle %0d lowers alarm in cycle %0d", clear_cycle, alarm_falls[seen_falls]));
+    check_alarm_edges("transform 1 up to phase 2", start, zero_rise + 2 * phase_cycles,
+                      cycle_list(zero_rise, zero_rise + 2 * phase_cycles), cycle_list(clear_cycle + clear_delay, -1));
+    window = zero_rise + 2 * phase_cycles + 1;
+
+    // Place an alarm clear in the cycle of odd phases' compares, where the alarm
+    // must fall and stay low. Phase 8 raises the alarm in the cycle of its own
+    // clear, with the alarm still set by phase 6, so the alarm must stay set and
+    // ALARM_PHASES must lose bit 6 and keep bit 8 alone.
+    foreach (shots[i]) begin
+      int phase = shots[i];
+      int target = zero_rise + phase * phase_cycles;
+      int next = target + phase_cycles;
+      string label = $sformatf("clear in the cycle of phase %0d's compare", phase);
+
+      // Check the earlier bit that the clear in phase 8's set must empty
+      if (phase == 8) expect_alarm_phases("phase 6 raised the alarm before phase 8's clear", 16'h0040);
+
+      write_at(COMMAND, 4, target - clear_delay);
+      if (phase == 8) begin
+        check_alarm_edges(label, window, target + 1, "", "");
+        expect_alarm_phases(label, 16'h0100);
+
+        // Setting bit 8 of the mask clears neither alarm nor ALARM_PHASES, and
+        // the running transform keeps its mask for phases 9 to 15
+        set_mask(second_mask);
+        expect_alarm_phases("mask bit 8 set while phase 8 raised the alarm", 16'h0100);
+        window = target + 2;
+        continue;
+      end
+      while (cycle <= target + 1) @(negedge clk);
+      expect_alarm_phases(label, '0);
+      check_alarm_edges(label, window, next, cycle_list(next, -1), cycle_list(target, -1));
+      window = next + 1;
+    end
+
+    // The next transform starts a fixed delay after the frame that follows this
+    // one's end. A write that applies at the edge that ends its first cycle is not taken.
+    wait_transform_end(zero_rise + 15 * phase_cycles - 300, 1, first_start, first_end);
+    start_delay = first_start - start;
+    transform_length = first_end - first_start + 1;
+    compare_delay = zero_rise - alarm_cycle(first_start, 0);
+    second_start = next_transform_start(first_start);
+    late_mask = ~second_mask;
+    write_at(ALARM_MASK, {16'h5A5A, late_mask}, second_start);
+    note($sformatf("transform starts %0d cycles after its capture; alarm rises %0d cycles after a phase's groups",
+                   start_delay, compare_delay));
+    check_alarm_edges("end of transform 1", window, cycle, "", "");
+    expect_alarm_phases("after transform 1", 16'h4000);
+    clear_alarm();
+    fall = alarm_falls[$];
+    read_register(ALARM_MASK, value);
+    if (value !== {16'd0, late_mask}) fail($sformatf("ALARM_MASK reads %h, written %h", value, late_mask));
+
+    // Averages of transform 1, masked phases included, before transform 2 reaches them
+    check_spectrum_part("averages of transform 1, phases 1 to 15", 1);
+
+    // Transform 2 took the mask written during transform 1, and its band powers
+    // decide the alarm exactly
+    model_alarm_mask = second_mask;
+    check_capture("capture 2", start);
+    if (start + start_delay != second_start) fail($sformatf("capture 2 started at %0d, expected %0d", start, second_start - start_delay));
+    foreach (captured[i]) if (captured[i] != 0) begin
+      fail("test setup: capture 2 holds residuals");
+      break;
+    end
+    model_transform();
+    if (model_raised != (raising & ~second_mask)) fail($sformatf("test setup: transform 2 raises %h", model_raised));
+    check_spectrum("averages during transform 2", 1'b1);
+
+    // Transform 3 settings: every phase above the threshold
+    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
+    if (bands[0] == 0 || bands[1] == 0) fail("test setup: transform 3 leaves a band power of 0");
+    set_transform(8, 2, 0, 63, '0);
+
+    // A write that applies one edge before transform 3's first cycle is taken
+    third_start = next_transform_start(second_start);
+    early_mask = second_mask;
+    write_at(ALARM_MASK, {16'hFFFF, early_mask}, third_start - 1);
+    wait_transform_end(third_start - 500, 2, second_start, second_end);
+    if (second_start != next_transform_start(first_start)) fail("transform 2 did not start in the cycle expected");
+    rise = alarm_cycle(second_start, lowest_bit(model_raised));
+    check_alarm_edges("transform 2", fall + 1, cycle, cycle_list(rise, -1), "");
+    expect_alarm_phases("after transform 2", model_raised);
+    clear_alarm();
+    fall = alarm_falls[$];
+
+    // Transform 3 masks phase 0 and not phase 1, which the mask before the write does the other way
+    check_capture("capture 3", start);
+    model_alarm_mask = early_mask;
+    model_transform();
+    if (model_raised[1:0] != 2'b10) fail($sformatf("test setup: transform 3 raises %h", model_raised));
+    rise = alarm_cycle(third_start, 1);
+    check_alarm_edges("transform 3 up to phase 1", fall + 1, rise, cycle_list(rise, -1), "");
+    expect_alarm_phases("transform 3 after phase 1", 16'h0002);
+    check_spectrum("averages during transform 3", 1'b1);
+    set_register(CONTROL, 0, 0);
+  endtask
+
+  task automatic check_mask_read(string label, ReadTicket ticket, logic [15:0] expected);
+    if (ticket.lost || ticket.data.size() != 1) begin
+      fail($sformatf("%s: read of ALARM_MASK lost", label));
+    end else if (ticket.data[0] !== {16'd0, expected}) begin
+      fail($sformatf("%s: ALARM_MASK reads %h, expected %h", label, ticket.data[0], expected));
+    end else begin
+      note($sformatf("%s: ALARM_MASK reads %h", label, ticket.data[0]));
+    end
+  endtask
+
+  // Hold the response stream back at random until a long read is well under way
+  task automatic start_long_read(logic [15:0] address, output ReadTicket ticket);
+    out_ready_mode = 1;
+    send_read(address, 1024, ticket);
+    while (!response_open || open_response.data.size() < 100) @(posedge cfg_clk);
+    cut_allowed = 1'b1;
+  endtask
+
+  task automatic queue_mask_write(logic [31:0] value);
+    RequestWord word;
+    push_word(1'b1, {4'h1, 12'd0, ALARM_MASK}, null, word);
+    push_word(1'b0, value, null, word);
+  endtask
+
+  task automatic run_mask_reset();
+    int start;
+    int rise;
+    logic [15:0] taken_mask = 16'h8001;
+    ReadTicket ticket;
+    ReadTicket first;
+    ReadTicket second;
+    ReadTicket registers;
+
+    start_bench();
+    skew_checks_on = 1'b0;
+    alarm_rule = 2;
+    read_capability();
+    phase_cycles = 8192 / mac_lanes;
+    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
+    set_pilot(1500.0, 0.0, 3, 0);
+
+    // Every phase above the threshold, phase 0 masked
+    set_transform(8, 2, 1, 63, '0);
+    set_mask(taken_mask);
+    model_alarm_mask = taken_mask;
+    wait_cycles(1200);
+    set_register(COMMAND, 1, 0);
+    wait_count(CAPTURE_COUNT, 1, "capture");
+    check_capture("capture", start);
+    model_transform();
+    if (model_raised != ~taken_mask) fail($sformatf("test setup: the transform raises %h", model_raised));
+
+    // cfg_rst_n alone during the transform and a long response; the first
+    // requests after it read the kept mask, then write and read it
+    start_long_read(SPECTRUM_WINDOW, ticket);
+    assert_cfg_reset();
+    send_read(ALARM_MASK, 1, first);
+    queue_mask_write(32'hFFFF_0002);
+    send_read(ALARM_MASK, 1, second);
+    repeat (4) @(posedge cfg_clk);
+    release_cfg_reset();
+    out_ready_mode = 0;
+    wait_ticket(second);
+    check_mask_read("first request after cfg_rst_n", first, taken_mask);
+    check_mask_read("after a write behind it", second, 16'h0002);
+
+    // Again with the write as the first request
+    start_long_read(CAPTURE_WINDOW, ticket);
+    assert_cfg_reset();
+    queue_mask_write(32'h0000_0006);
+    send_read(ALARM_MASK, 1, second);
+    repeat (4) @(posedge cfg_clk);
+    release_cfg_reset();
+    out_ready_mode = 0;
+    wait_ticket(second);
+    cut_allowed = 1'b0;
+    check_mask_read("write as the first request after cfg_rst_n", second, 16'h0006);
+    if (responses_cut < 2) fail($sformatf("test setup: %0d responses cut by cfg_rst_n", responses_cut));
+
+    // The transform keeps the mask it took, so phase 1 raises the alarm first.
+    // Count whole phases of groups after the capture window to find the phase that raised it
+    while (alarm_rises.size() == 0 && cycle < start + 4 * phase_cycles) @(negedge clk);
+    if (alarm_rises.size() == 0) begin
+      fail("alarm did not rise");
+    end else begin
+      rise = alarm_rises[0];
+      note($sformatf("alarm rose in cycle %0d, in the compare of phase %0d", rise, (rise - start - 256) / phase_cycles - 1));
+      if ((rise - start - 256) / phase_cycles - 1 != 1) fail("the first alarm did not come from phase 1");
+    end
+    expect_alarm_phases("after phase 1", 16'h0002);
+
+    // rst_n alone during the transform and a long response; the first requests
+    // after it read the reset values, then write and read the mask
+    start_long_read(CAPTURE_WINDOW, ticket);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    note("rst_n asserted during the transform");
+    repeat (3) @(posedge cfg_clk);
+    send_read(ALARM_MASK, 1, first);
+    send_read(16'h0000, 22, registers);
+    queue_mask_write(32'h0000_0003);
+    send_read(ALARM_MASK, 1, second);
+    wait_cycles(30);
+    release_core_reset();
+    out_ready_mode = 0;
+    wait_ticket(second);
+    check_mask_read("first request after rst_n", first, '0);
+    if (registers.lost) fail("register read after rst_n lost");
+    else check_reset_values("after rst_n", registers.data, registers.request_cycle, registers.done_cycle);
+    check_mask_read("after a write behind it", second, 16'h0003);
+    if (alarm !== 1'b0) fail("alarm set after rst_n");
+    cut_allowed = 1'b0;
+
+    // Again during a new transform, with the write as the first request
+    set_register(COMMAND, 1, 0);
+    wait_count(CAPTURE_COUNT, 1, "capture after rst_n");
+    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY after the capture");
+    start_long_read(SPECTRUM_WINDOW, ticket);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    note("rst_n asserted during the transform");
+    repeat (3) @(posedge cfg_clk);
+    queue_mask_write(32'h0001_0005);
+    send_read(ALARM_MASK, 1, second);
+    wait_cycles(30);
+    release_core_reset();
+    out_ready_mode = 0;
+    wait_ticket(second);
+    cut_allowed = 1'b0;
+    check_mask_read("write as the first request after rst_n", second, 16'h0005);
+  endtask
+
   // Start the selected run, then close the bench when it is done
   bit run_started = 1'b0;
   bit run_done = 1'b0;
@@ -1965,7 +2534,8 @@
       lane_latency_max[p] = -1;
       lane_latency_checks[p] = 0;
     end
-    if (!(test_name inside {"workload", "hold", "registers", "packets", "core_reset", "cfg_reset", "skew", "extremes", "band"})) begin
+    if (!(test_name inside {"workload", "hold", "registers", "packets", "core_reset", "cfg_reset", "skew", "extremes", "band",
+                           "mask", "mask_reset"})) begin
       fail($sformatf("unknown test %s", test_name));
       run_done = 1'b1;
     end
@@ -2052,5 +2622,21 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "mask") begin
+      run_mask();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "mask_reset") begin
+      run_mask_reset();
+      run_done = 1'b1;
+    end
+  end
 
 endmodule
