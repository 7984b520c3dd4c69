--- a/tb/sjm_tb.sv
+++ b/tb/sjm_tb.sv
@@ -40,6 +40,7 @@
   localparam int CLEAR_BUSY = 3;
   localparam int RESTART_HELD = 4;
   localparam int ALARM = 5;
+  localparam int MASKED_OVER = 6;
 
   // Ports
   logic clk = 1'b0;
@@ -162,7 +163,8 @@
     realtime limit;
     #1;
     limit = (test_name == "workload") ? 4.5e6 : (test_name == "hold") ? 3.5e6 : (test_name == "band") ? 5.0e6
-          : (test_name == "mask") ? 3.0e6 : (test_name == "mask_reset") ? 0.6e6 : 0.4e6;
+          : (test_name == "mask") ? 3.0e6 : (test_name == "mask_reset") ? 0.6e6
+          : (test_name == "masked_over") ? 2.5e6 : 0.4e6;
     #(limit);
     fail($sformatf("watchdog expired after %0t", $time));
     finish_bench();
@@ -554,6 +556,7 @@
       reset_seen = 1'b1;
       alarm_seen = 1'b0;
       reset_model();
+      flag_reset();
       reset_skew_tracking();
       if (skew_valid !== 1'b0 || alarm !== 1'b0) begin
         fail($sformatf("skew_valid %b alarm %b while rst_n is low", skew_valid, alarm));
@@ -631,6 +634,7 @@
         open_response.done = 1'b1;
         open_response.done_cycle = cycle;
         response_open = 1'b0;
+        check_status_words(open_response);
       end
     end
   endfunction
@@ -759,6 +763,7 @@
 
   task automatic write_block(logic [15:0] address, logic [31:0] data[$]);
     RequestWord word;
+    note_clear_writes(address, data);
     push_word(1'b1, {4'h1, 12'(data.size() - 1), address}, null, word);
     foreach (data[i]) push_word(1'b0, data[i], null, word);
     wait_moved(word);
@@ -773,8 +778,10 @@
   // Write, then read back so that the write is known to have landed
   task automatic set_register(logic [15:0] address, logic [31:0] value, logic [31:0] expected);
     logic [31:0] seen;
+    int first_change = flag_count();
     write_register(address, value);
     read_register(address, seen);
+    flag_bound_clears(first_change, cycle);
     if (seen !== expected) fail($sformatf("register %h reads %h after writing %h, expected %h", address, seen, value, expected));
   endtask
 
@@ -813,6 +820,7 @@
       read_register(address, value);
       polls++;
     end
+    if (address == TRANSFORM_COUNT) flag_settle(cycle);
     note($sformatf("%s count %0d", what, value[15:0]));
   endtask
 
@@ -886,6 +894,8 @@
   logic [15:0] model_alarm_phases = '0;
   logic [15:0] model_alarm_mask = '0;
   logic [15:0] model_raised = '0;
+  logic [15:0] model_masked_over = '0;
+  int model_capture_start = 0;
   band_t model_band [PHASES];
   band_t largest_band = '0;
   logic [31:0] captured [WINDOW_WORDS];
@@ -897,6 +907,20 @@
   int saturated_falling = 0;
   int saturated_other = 0;
 
+  // Changes of MASKED_OVER, each with the window of cycles in which it lands
+  typedef struct {
+    logic value;
+    int earliest;
+    int latest;
+    int phase;
+  } flag_change_t;
+
+  flag_change_t flag_changes[$];
+  int flag_transform_first = 0;
+  int flag_last_clear = -1;
+  int status_words = 0;
+  int status_words_exact = 0;
+
   function automatic void clear_spectrum_model();
     for (int p = 0; p < PHASES; p++) begin
       for (int k = 0; k < BINS; k++) begin
@@ -908,6 +932,7 @@
 
   // Window words of the capture that started at sample S
   function automatic void model_capture(int start);
+    model_capture_start = start;
     for (int p = 0; p < PHASES; p++) begin
       part_t in_phase;
       part_t quadrature;
@@ -956,8 +981,10 @@
       if (band > largest_band) largest_band = band;
       model_band[p] = band;
       model_raised[p] = raises_alarm(band, model_threshold, model_alarm_mask[p]);
+      model_masked_over[p] = sets_masked_over(band, model_threshold, model_alarm_mask[p]);
       if (model_raised[p]) model_alarm_phases[p] = 1'b1;
     end
+    flag_transform_sets();
   endfunction
 
   // Read CAPTURE_TIME and the capture window and compare them with the model
@@ -2046,6 +2073,7 @@
   // Write one register so that the write applies at the clock edge that ends the given cycle
   task automatic write_at(logic [15:0] address, logic [31:0] value, int applied);
     RequestWord word;
+    if (address == COMMAND && value[2]) flag_timed_clear(applied);
     send_timed({4'h1, 12'd0, address}, '{value}, cycle_start(applied - write_offset) + write_aim, word);
   endtask
 
@@ -2195,6 +2223,7 @@
     logic [31:0] data[$];
     while (cycle < from) @(posedge clk);
     do read_register(TRANSFORM_COUNT, value); while (value[15:0] < count);
+    flag_settle(cycle);
     read_block(TRANSFORM_START, 2, data);
     first = int'(data[0]);
     last = int'(data[1]);
@@ -2204,6 +2233,134 @@
     end
   endtask
 
+  // STATUS.MASKED_OVER model
+  // Each change of the flag is known to land in some cycle of a window, given
+  // in the cycles in which alarm shows a set or a clear. Changes with
+  // overlapping windows can land in either order, so a read allows every value
+  // that some order gives. A read is served in some cycle between its request
+  // and its response, which the ports do not show, so it is checked against
+  // that window. The flag sets and clears at the edges at which the engine's
+  // alarm does, and alarm and STATUS.ALARM may follow one cycle later, so a
+  // read may also see a change one cycle before alarm shows it.
+
+  function automatic int flag_count();
+    return flag_changes.size();
+  endfunction
+
+  function automatic void flag_reset();
+    flag_changes.delete();
+    flag_transform_first = 0;
+    flag_last_clear = -1;
+  endfunction
+
+  function automatic void flag_change(logic value, int earliest, int latest, int phase);
+    flag_change_t change;
+    change.value = value;
+    change.earliest = earliest;
+    change.latest = latest;
+    change.phase = phase;
+    flag_changes.push_back(change);
+  endfunction
+
+  // Sets of the transform just modeled, each in the compare of its phase. Until
+  // the run knows when that compare comes, it may come from the end of the
+  // capture window until the transform is seen to end.
+  function automatic void flag_transform_sets();
+    flag_transform_first = flag_changes.size();
+    for (int p = 0; p < PHASES; p++) begin
+      if (model_masked_over[p]) flag_change(1'b1, model_capture_start + 256, UNCONFIRMED, p);
+    end
+  endfunction
+
+  // Place the sets of that transform once the cycle is known in which phase 0's
+  // compare raises alarm, or would raise it
+  function automatic void flag_anchor(int zero_rise);
+    for (int i = flag_transform_first; i < flag_changes.size(); i++) begin
+      if (flag_changes[i].phase < 0) continue;
+      flag_changes[i].earliest = zero_rise + flag_changes[i].phase * phase_cycles;
+      flag_changes[i].latest = flag_changes[i].earliest;
+    end
+  endfunction
+
+  function automatic void flag_settle(int bound);
+    foreach (flag_changes[i]) begin
+      if (flag_changes[i].phase >= 0 && flag_changes[i].latest == UNCONFIRMED) flag_changes[i].latest = bound;
+    end
+  endfunction
+
+  function automatic void flag_land(int index, int landed);
+    if (index < 0 || index >= flag_changes.size()) return;
+    flag_changes[index].earliest = landed;
+    flag_changes[index].latest = landed;
+  endfunction
+
+  // An alarm clear written in a packet lands before the read that follows it is answered
+  function automatic void note_clear_writes(logic [15:0] address, logic [31:0] data[$]);
+    foreach (data[i]) begin
+      if (16'(address + 16'(i)) == COMMAND && data[i][2]) begin
+        flag_change(1'b0, cycle, UNCONFIRMED, -1);
+        flag_last_clear = flag_changes.size() - 1;
+      end
+    end
+  endfunction
+
+  function automatic void flag_bound_clears(int first, int bound);
+    for (int i = first; i < flag_changes.size(); i++) begin
+      if (flag_changes[i].phase < 0 && flag_changes[i].latest == UNCONFIRMED) flag_changes[i].latest = bound;
+    end
+  endfunction
+
+  // A timed clear lands where it lowers alarm, once that delay has been measured
+  function automatic void flag_timed_clear(int applied);
+    if (clear_delay > 0) flag_change(1'b0, applied + clear_delay, applied + clear_delay, -1);
+    else flag_change(1'b0, applied, UNCONFIRMED, -1);
+    flag_last_clear = flag_changes.size() - 1;
+  endfunction
+
+  // Bit v of the result is set where a read served in cycles from to to may return v
+  function automatic logic [1:0] flag_allowed(int from, int to);
+    logic [1:0] allowed = '0;
+    bit before_all = 1'b1;
+    foreach (flag_changes[j]) if (flag_changes[j].latest <= from) before_all = 1'b0;
+    if (before_all) allowed[0] = 1'b1;
+    foreach (flag_changes[i]) begin
+      bit last = flag_changes[i].earliest <= to;
+
+      // A change that surely landed before the read and surely after this one
+      // hides it. One that lands in this one's last cycle or later also hides
+      // it where the two in one cycle give the other value, as a set hides a clear.
+      foreach (flag_changes[j]) begin
+        logic both;
+        if (j == i || flag_changes[j].latest > from) continue;
+        both = masked_over_next(1'b0, flag_changes[i].value || flag_changes[j].value,
+                                !flag_changes[i].value || !flag_changes[j].value);
+        if (flag_changes[j].earliest > flag_changes[i].latest) last = 1'b0;
+        if (flag_changes[j].earliest == flag_changes[i].latest && both != flag_changes[i].value) last = 1'b0;
+      end
+      if (last) allowed[flag_changes[i].value] = 1'b1;
+    end
+    return allowed;
+  endfunction
+
+  function automatic void check_status_word(string label, logic [31:0] value, int from, int to);
+    logic [1:0] allowed = flag_allowed(from, to + 1);
+    status_words++;
+    if (allowed != 2'b11) status_words_exact++;
+    if (value[31:7] !== '0) fail($sformatf("%s: STATUS %h has unused bits set", label, value));
+    if (!(value[MASKED_OVER] === 1'b1 && allowed[1]) && !(value[MASKED_OVER] === 1'b0 && allowed[0])) begin
+      fail($sformatf("%s in cycles %0d to %0d: STATUS %h, MASKED_OVER must be %s", label, from, to, value,
+                     (allowed == 2'b01) ? "0" : (allowed == 2'b10) ? "1" : "0 or 1"));
+    end
+  endfunction
+
+  // Check the STATUS word of every response that holds one
+  function automatic void check_status_words(ReadTicket ticket);
+    foreach (ticket.data[i]) begin
+      if (16'(ticket.header[15:0] + 16'(i)) != STATUS) continue;
+      check_status_word($sformatf("read %h", ticket.header), ticket.data[i], ticket.request_cycle, ticket.done_cycle);
+    end
+  endfunction
+
   task automatic run_mask();
     int start;
     int first_start;
@@ -2277,6 +2434,7 @@
       return;
     end
     zero_rise = alarm_rises[0];
+    flag_anchor(zero_rise);
     take_reference();
     clear_cycle = cycle + 40;
     seen_falls = alarm_falls.size();
@@ -2287,6 +2445,7 @@
       return;
     end
     clear_delay = alarm_falls[seen_falls] - clear_cycle;
+    flag_land(flag_last_clear, clear_cycle + clear_delay);
     note($sformatf("a clear applied in cycle %0d lowers alarm in cycle %0d", clear_cycle, alarm_falls[seen_falls]));
     check_alarm_edges("transform 1 up to phase 2", start, zero_rise + 2 * phase_cycles,
                       cycle_list(zero_rise, zero_rise + 2 * phase_cycles), cycle_list(clear_cycle + clear_delay, -1));
@@ -2354,6 +2513,7 @@
       break;
     end
     model_transform();
+    flag_anchor(alarm_cycle(second_start, 0));
     if (model_raised != (raising & ~second_mask)) fail($sformatf("test setup: transform 2 raises %h", model_raised));
     check_spectrum("averages during transform 2", 1'b1);
 
@@ -2378,6 +2538,7 @@
     check_capture("capture 3", start);
     model_alarm_mask = early_mask;
     model_transform();
+    flag_anchor(alarm_cycle(third_start, 0));
     if (model_raised[1:0] != 2'b10) fail($sformatf("test setup: transform 3 raises %h", model_raised));
     rise = alarm_cycle(third_start, 1);
     check_alarm_edges("transform 3 up to phase 1", fall + 1, rise, cycle_list(rise, -1), "");
@@ -2474,6 +2635,7 @@
       rise = alarm_rises[0];
       note($sformatf("alarm rose in cycle %0d, in the compare of phase %0d", rise, (rise - start - 256) / phase_cycles - 1));
       if ((rise - start - 256) / phase_cycles - 1 != 1) fail("the first alarm did not come from phase 1");
+      else flag_anchor(rise - phase_cycles);
     end
     expect_alarm_phases("after phase 1", 16'h0002);
 
@@ -2518,11 +2680,287 @@
     check_mask_read("write as the first request after rst_n", second, 16'h0005);
   endtask
 
+  // Read STATUS and compare MASKED_OVER and ALARM with what the run expects
+  task automatic expect_masked_over(string label, logic flag, logic alarm_bit);
+    logic [31:0] value;
+    read_register(STATUS, value);
+    if (value[MASKED_OVER] !== flag || value[ALARM] !== alarm_bit) begin
+      fail($sformatf("%s: STATUS %h, expected MASKED_OVER %b and ALARM %b", label, value, flag, alarm_bit));
+    end else begin
+      note($sformatf("%s: MASKED_OVER %b, ALARM %b", label, flag, alarm_bit));
+    end
+  endtask
+
+  // Read STATUS back to back from 150 cycles before the cycle in which alarm
+  // shows a change, or would show it, until a read is requested 20 cycles after
+  // it. The ports show only the cycles in which a read was requested and
+  // answered, not the cycle in which it was served, and MASKED_OVER may change
+  // one cycle before alarm. A read that spans those two cycles may return
+  // either value. Every read answered before them must return the old value,
+  // every read requested after them the new one, and no read may return the
+  // old value after one has returned the new.
+  task automatic read_status_across(string label, int change, logic previous, logic alarm_bit);
+    ReadTicket ticket;
+    logic [31:0] value;
+    int early = 0;
+    int across = 0;
+    int across_new = 0;
+    int late = 0;
+    bit changed = 1'b0;
+    string span = $sformatf("cycles %0d and %0d", change - 1, change);
+    while (cycle < change - 150) @(posedge clk);
+    do begin
+      send_read(STATUS, 1, ticket);
+      wait_ticket(ticket);
+      if (ticket.lost || ticket.data.size() != 1) begin
+        fail($sformatf("%s: STATUS read lost", label));
+        return;
+      end
+      value = ticket.data[0];
+      if (value[ALARM] !== alarm_bit) begin
+        fail($sformatf("%s: STATUS %h in cycles %0d to %0d, ALARM must be %b", label, value, ticket.request_cycle,
+                       ticket.done_cycle, alarm_bit));
+      end
+      if (ticket.done_cycle < change - 1) begin
+        early++;
+        if (value[MASKED_OVER] !== previous) begin
+          fail($sformatf("%s: STATUS %h in cycles %0d to %0d, before %s", label, value, ticket.request_cycle,
+                         ticket.done_cycle, span));
+        end
+      end else if (ticket.request_cycle >= change) begin
+        late++;
+        if (value[MASKED_OVER] !== !previous) begin
+          fail($sformatf("%s: STATUS %h in cycles %0d to %0d, after %s", label, value, ticket.request_cycle,
+                         ticket.done_cycle, span));
+        end
+      end else begin
+        across++;
+        if (value[MASKED_OVER] === !previous) across_new++;
+        note($sformatf("%s: STATUS %h in cycles %0d to %0d, across %s", label, value, ticket.request_cycle,
+                       ticket.done_cycle, span));
+      end
+      if (value[MASKED_OVER] === !previous) begin
+        changed = 1'b1;
+      end else if (changed) begin
+        fail($sformatf("%s: MASKED_OVER back to %b in cycles %0d to %0d", label, previous, ticket.request_cycle,
+                       ticket.done_cycle));
+      end
+    end while (ticket.request_cycle < change + 20);
+    if (early == 0 || late == 0) begin
+      fail($sformatf("test setup: %s: %0d reads answered before %s and %0d requested after", label, early, span, late));
+    end
+    note($sformatf("%s: %0d STATUS reads answered before %s, %0d across (%0d with the new value), %0d after", label,
+                   early, span, across, across_new, late));
+  endtask
+
+  task automatic run_masked_over();
+    int start;
+    int zero_rise;
+    int clear_cycle;
+    int seen_falls;
+    int first_start;
+    int first_end;
+    int second_start;
+    int setting_phase = -1;
+    int compare [PHASES];
+    logic [31:0] value;
+    logic [15:0] first_mask = 16'hAAAA;
+    logic [15:0] second_mask;
+    logic [15:0] earlier_phases;
+    band_t bands [PHASES];
+    ReadTicket ticket;
+    ReadTicket first;
+    ReadTicket registers;
+
+    start_bench();
+    skew_checks_on = 1'b0;
+    alarm_rule = 2;
+    read_capability();
+    phase_cycles = 8192 / mac_lanes;
+    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
+    set_pilot(1500.0, 0.0, 3, 0);
+    expect_masked_over("after reset", 1'b0, 1'b0);
+    measure_write_timing();
+
+    // Transform 1: every phase above a threshold of 0, odd phases masked
+    set_transform(8, 2, 1, 63, '0);
+    set_mask(first_mask);
+    model_alarm_mask = first_mask;
+    set_register(COMMAND, 1, 0);
+    set_register(CONTROL, 1, 1);
+    wait_count(CAPTURE_COUNT, 1, "capture");
+    check_capture("capture 1", start);
+    model_transform();
+    if (model_raised != ~first_mask || model_masked_over != first_mask) begin
+      fail($sformatf("test setup: transform 1 raises %h and sets MASKED_OVER from %h", model_raised, model_masked_over));
+    end
+
+    // Transform 2 follows on a muted input, so its band powers are known now.
+    // Its threshold is phase 0's band power and its mask holds phase 0 and the
+    // first later phase above that, so that only the later one sets MASKED_OVER.
+    // Bit 6 set and bit 7 clear serve the checks of the mask write in transform 1.
+    signal_kind = SIGNAL_MUTED;
+    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
+    for (int p = 1; p < PHASES && setting_phase < 0; p++) if (p != 7 && bands[p] > bands[0]) setting_phase = p;
+    if (setting_phase < 0) begin
+      fail("test setup: no phase of transform 2 is above phase 0");
+      setting_phase = 1;
+    end
+    second_mask = 16'h0041 | (16'd1 << setting_phase);
+    set_transform(8, 2, 0, 63, bands[0]);
+    note($sformatf("transform 2 will take mask %h and threshold %0d, which phase %0d exceeds", second_mask, bands[0],
+                   setting_phase));
+
+    // Phase 0 is not masked: alarm rises and MASKED_OVER stays clear
+    while (alarm_rises.size() == 0 && cycle < start + 4 * phase_cycles) @(negedge clk);
+    if (alarm_rises.size() == 0) begin
+      fail("alarm did not rise in transform 1");
+      return;
+    end
+    zero_rise = alarm_rises[0];
+    flag_anchor(zero_rise);
+    for (int p = 0; p < PHASES; p++) compare[p] = zero_rise + p * phase_cycles;
+    expect_masked_over("phase 0, not masked, over the threshold", 1'b0, 1'b1);
+
+    // Measure the delay from a clear's write to the fall of alarm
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
+    flag_land(flag_last_clear, clear_cycle + clear_delay);
+    note($sformatf("a clear applied in cycle %0d lowers alarm in cycle %0d", clear_cycle, alarm_falls[seen_falls]));
+
+    // Masked phase 1 sets MASKED_OVER in the cycle in which alarm would rise, and alarm stays low
+    read_status_across("compare of masked phase 1", compare[1], 1'b0, 1'b0);
+    check_alarm_edges("phase 1", clear_cycle + clear_delay + 1, compare[1] + 20, "", "");
+
+    // Check that an alarm clear empties it
+    expect_masked_over("before an alarm clear", 1'b1, 1'b0);
+    set_register(COMMAND, 4, 0);
+    expect_masked_over("after an alarm clear", 1'b0, 1'b0);
+
+    // Phase 2 is not masked: alarm rises and MASKED_OVER stays clear
+    check_alarm_edges("phase 2", compare[1] + 21, compare[2] + 20, cycle_list(compare[2], -1), "");
+    expect_masked_over("phase 2, not masked, over the threshold", 1'b0, 1'b1);
+
+    // A clear in the cycle of masked phase 3's compare lowers alarm and leaves MASKED_OVER set
+    write_at(COMMAND, 4, compare[3] - clear_delay);
+    check_alarm_edges("clear in the cycle of phase 3's compare", compare[2] + 21, compare[3] + 1, "",
+                      cycle_list(compare[3], -1));
+    expect_alarm_phases("clear in the cycle of phase 3's compare", '0);
+    expect_masked_over("set and clear in one cycle", 1'b1, 1'b0);
+
+    // Clear it again before phase 4 raises the alarm
+    set_register(COMMAND, 4, 0);
+    expect_masked_over("after a clear between phases 3 and 4", 1'b0, 1'b0);
+    check_alarm_edges("phase 4", compare[3] + 2, compare[4] + 20, cycle_list(compare[4], -1), "");
+
+    // A clear one cycle after masked phase 5's compare lowers both
+    write_at(COMMAND, 4, compare[5] + 1 - clear_delay);
+    check_alarm_edges("clear one cycle after phase 5's compare", compare[4] + 21, compare[5] + 2, "",
+                      cycle_list(compare[5] + 1, -1));
+    expect_masked_over("clear one cycle after the set", 1'b0, 1'b0);
+
+    // Transform 1 keeps the mask that it took, so after a write that swaps
+    // phases 6 and 7 phase 6 still raises alarm and phase 7 sets MASKED_OVER
+    set_mask(second_mask);
+    check_alarm_edges("phase 6 after the mask write", compare[5] + 3, compare[6] + 20, cycle_list(compare[6], -1), "");
+    expect_masked_over("phase 6, masked only in the register", 1'b0, 1'b1);
+    while (cycle < compare[7] + 20) @(negedge clk);
+    expect_masked_over("phase 7, masked only in the transform's copy", 1'b1, 1'b1);
+    expect_alarm_phases("phase 7, masked only in the transform's copy", 16'h0040);
+
+    // A capture command, which continuous mode holds until the transform ends, clears nothing
+    set_register(COMMAND, 1, 0);
+    expect_status(CAPTURE_HELD, 1'b1, "CAPTURE_HELD after a capture command during transform 1");
+    expect_masked_over("after a capture command", 1'b1, 1'b1);
+
+    // cfg_rst_n alone during a long response keeps MASKED_OVER, and the first
+    // request after it reads STATUS
+    start_long_read(SPECTRUM_WINDOW, ticket);
+    assert_cfg_reset();
+    send_read(STATUS, 1, first);
+    repeat (4) @(posedge cfg_clk);
+    release_cfg_reset();
+    out_ready_mode = 0;
+    wait_ticket(first);
+    cut_allowed = 1'b0;
+    if (first.lost || first.data.size() != 1) fail("STATUS read after cfg_rst_n lost");
+    else if (first.data[0][MASKED_OVER] !== 1'b1) fail($sformatf("STATUS %h after cfg_rst_n, MASKED_OVER lost", first.data[0]));
+    else note("MASKED_OVER kept through cfg_rst_n");
+    expect_alarm_phases("after cfg_rst_n", 16'h0040);
+    read_register(ALARM_MASK, value);
+    if (value !== {16'd0, second_mask}) fail($sformatf("ALARM_MASK %h after cfg_rst_n, written %h", value, second_mask));
+
+    // Phases 8 to 15 follow the copy to the end of transform 1
+    wait_transform_end(compare[15] - 300, 1, first_start, first_end);
+    expect_alarm_phases("after transform 1", 16'h5540);
+    expect_masked_over("after transform 1", 1'b1, 1'b1);
+    start_delay = first_start - start;
+    transform_length = first_end - first_start + 1;
+    compare_delay = zero_rise - alarm_cycle(first_start, 0);
+    second_start = next_transform_start(first_start);
+    clear_alarm();
+    expect_masked_over("cleared before transform 2", 1'b0, 1'b0);
+
+    // Transform 2 takes the mask written during transform 1
+    wait_count(CAPTURE_COUNT, 2, "capture");
+    check_capture("capture 2", start);
+    set_register(CONTROL, 0, 0);
+    if (start + start_delay != second_start) fail($sformatf("capture 2 started at %0d, expected %0d", start, second_start - start_delay));
+    foreach (captured[i]) if (captured[i] != 0) begin
+      fail("test setup: capture 2 holds residuals");
+      break;
+    end
+    model_alarm_mask = second_mask;
+    model_transform();
+    flag_anchor(alarm_cycle(second_start, 0));
+    earlier_phases = (16'd1 << setting_phase) - 16'd1;
+    if ((model_masked_over & (earlier_phases | (16'd1 << setting_phase))) != (16'd1 << setting_phase)) begin
+      fail($sformatf("test setup: transform 2 sets MASKED_OVER from %h", model_masked_over));
+    end
+
+    // Masked phase 0 at the threshold leaves MASKED_OVER clear, and masked
+    // phase setting_phase above it sets it
+    while (cycle < alarm_cycle(second_start, 0) + 20) @(negedge clk);
+    expect_masked_over("phase 0 masked, at the threshold", 1'b0, 1'b0);
+    while (cycle < alarm_cycle(second_start, setting_phase) + 20) @(negedge clk);
+    expect_masked_over($sformatf("phase %0d masked, over the threshold", setting_phase), 1'b1,
+                       (model_raised & earlier_phases) != 0);
+
+    // rst_n alone during the transform and a long response clears MASKED_OVER;
+    // the first requests after it read STATUS and every register
+    start_long_read(CAPTURE_WINDOW, ticket);
+    #(period_ns * 0.37);
+    rst_n = 1'b0;
+    note("rst_n asserted during transform 2");
+    repeat (3) @(posedge cfg_clk);
+    send_read(STATUS, 1, first);
+    send_read(16'h0000, 22, registers);
+    wait_cycles(30);
+    release_core_reset();
+    out_ready_mode = 0;
+    wait_ticket(registers);
+    cut_allowed = 1'b0;
+    if (first.lost || first.data.size() != 1) fail("STATUS read after rst_n lost");
+    else if (first.data[0][MASKED_OVER] !== 1'b0) fail($sformatf("STATUS %h after rst_n, MASKED_OVER kept", first.data[0]));
+    else note("MASKED_OVER cleared by rst_n");
+    if (registers.lost) fail("register read after rst_n lost");
+    else check_reset_values("after rst_n", registers.data, registers.request_cycle, registers.done_cycle);
+  endtask
+
   // Start the selected run, then close the bench when it is done
   bit run_started = 1'b0;
   bit run_done = 1'b0;
 
   initial begin
+    logic [31:0] status_value;
     wait (test_name.len() != 0);
     #1;
     note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
@@ -2535,13 +2973,20 @@
       lane_latency_checks[p] = 0;
     end
     if (!(test_name inside {"workload", "hold", "registers", "packets", "core_reset", "cfg_reset", "skew", "extremes", "band",
-                           "mask", "mask_reset"})) begin
+                           "mask", "mask_reset", "masked_over"})) begin
       fail($sformatf("unknown test %s", test_name));
       run_done = 1'b1;
     end
     run_started = 1'b1;
     wait (run_done);
     wait_cycles(20);
+
+    // Read STATUS once more, so that every run checks MASKED_OVER
+    if (core_live && cfg_rst_n) begin
+      out_ready_mode = 0;
+      read_register(STATUS, status_value);
+    end
+    note($sformatf("%0d STATUS words checked, MASKED_OVER exact in %0d", status_words, status_words_exact));
     note($sformatf("%0d skew rounds seen, %0d compared; latency %0d to %0d cycles over %0d checks",
                    rounds_seen, rounds_exact, latency_min, latency_max, latency_checks));
     finish_bench();
@@ -2638,5 +3083,13 @@
       run_done = 1'b1;
     end
   end
+
+  initial begin
+    wait (run_started);
+    if (test_name == "masked_over") begin
+      run_masked_over();
+      run_done = 1'b1;
+    end
+  end
 
 endmodule
