// Lichinga-SJM testbench
`timescale 1ns/1ps

module sjm_tb;
  import sjm_model_pkg::*;

  localparam int RING = 16384;
  localparam int SKEW_DELAY = 300;
  localparam int TRANSFORMS = 3;
  localparam int UNCONFIRMED = 32'h7FFF_FFFF;

  localparam logic [15:0] CAPABILITY = 16'h0000;
  localparam logic [15:0] CONTROL = 16'h0001;
  localparam logic [15:0] COMMAND = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] FIT_SHIFT = 16'h0004;
  localparam logic [15:0] PILOT_INDEX = 16'h0005;
  localparam logic [15:0] SKEW_SCALE = 16'h0006;
  localparam logic [15:0] SKEW_INTERVAL = 16'h0007;
  localparam logic [15:0] POWER_SHIFT = 16'h0008;
  localparam logic [15:0] AVG_SHIFT = 16'h0009;
  localparam logic [15:0] BAND_LO = 16'h000A;
  localparam logic [15:0] BAND_HI = 16'h000B;
  localparam logic [15:0] THRESHOLD_LO = 16'h000C;
  localparam logic [15:0] THRESHOLD_HI = 16'h000D;
  localparam logic [15:0] ALARM_PHASES = 16'h000E;
  localparam logic [15:0] ALARM_MASK = 16'h000F;
  localparam logic [15:0] CAPTURE_TIME = 16'h0010;
  localparam logic [15:0] TRANSFORM_START = 16'h0011;
  localparam logic [15:0] TRANSFORM_END = 16'h0012;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0013;
  localparam logic [15:0] CAPTURE_COUNT = 16'h0014;
  localparam logic [15:0] TRANSFORM_COUNT = 16'h0015;
  localparam logic [15:0] SELF_TEST = 16'h0016;
  localparam logic [15:0] CAPTURE_WINDOW = 16'h1000;
  localparam logic [15:0] SPECTRUM_WINDOW = 16'h2000;

  localparam int CAPTURE_BUSY = 0;
  localparam int CAPTURE_HELD = 1;
  localparam int TRANSFORM_BUSY = 2;
  localparam int CLEAR_BUSY = 3;
  localparam int RESTART_HELD = 4;
  localparam int ALARM = 5;
  localparam int MASKED_OVER = 6;
  localparam int SELF_TEST_BUSY = 7;

  // Ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [191:0] sample_in = '0;
  logic [191:0] sample_out;
  logic [15:0] skew_value;
  logic [3:0] skew_phase;
  logic skew_valid;
  logic alarm;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic [31:0] cfg_in_data = '0;
  logic cfg_in_first = 1'b0;
  logic cfg_in_valid = 1'b0;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_valid;
  logic cfg_out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  lichinga_sjm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_in     (sample_in),
    .sample_out    (sample_out),
    .skew_value    (skew_value),
    .skew_phase    (skew_phase),
    .skew_valid    (skew_valid),
    .alarm         (alarm),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection and clocks

  string test_name = "workload";
  real period_ns = 7.142;

  // Assert both resets with a falling edge that every simulator sees
  initial begin
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_streams = $test$plusargs("trace_streams");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start the configuration clock off a multiple of the core period
  // A run can lengthen one low phase to move the next rising edge to a chosen
  // point of the core cycle, which an asynchronous clock is free to do.
  localparam real CFG_PERIOD = 20.0;
  real cfg_delay_ns = 0.0;
  realtime cfg_rise_time = 0.0;

  initial begin
    #3.317;
    forever begin
      #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
      if (!cfg_clk && cfg_delay_ns > 0.0) begin
        #(cfg_delay_ns);
        cfg_delay_ns = 0.0;
      end
    end
  end

  // Reporting

  int errors = 0;
  int error_prints = 0;

  function automatic void fail(string message);
    errors++;
    if (error_prints < 60) begin
      $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    end else if (error_prints == 60) begin
      $display("[%0.3f ns] further mismatches not printed", $realtime);
    end
    error_prints++;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] cycle %0d: %s", $realtime, cycle, message);
  endfunction

  task automatic finish_bench();
    $display("[%0.3f ns] %s: %0d mismatches", $realtime, test_name, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("test %s failed with %0d mismatches", test_name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    realtime limit;
    #1;
    limit = (test_name == "workload") ? 4.5e6 : (test_name == "hold") ? 3.5e6 : (test_name == "band") ? 5.0e6
          : (test_name == "mask") ? 3.0e6 : (test_name == "mask_reset") ? 0.6e6
          : (test_name == "masked_over") ? 2.5e6 : (test_name == "self_test") ? 2.5e6
          : (test_name == "self_test_faults") ? 1.0e6 : (test_name == "self_test_meet") ? 3.0e6 : 0.4e6;
    #(limit + follow_up_allowance());
    fail($sformatf("watchdog expired after %0t", $time));
    finish_bench();
  end

  // Time base and reference model state

  longint edge_count = 0;
  int cycle = -1;
  int release_edges = 0;
  bit core_live = 1'b0;
  bit reset_seen = 1'b0;
  realtime clk_rise_time = 0.0;

  logic [191:0] driven [16];
  mean_t means [PHASES][4];
  logic [3:0] model_fit_shift = 4'd8;
  bit fit_exact = 1'b1;
  raw_residual_t raw_ring [RING][PHASES];
  part_t in_phase_ring [RING][PHASES];
  part_t quadrature_ring [RING][PHASES];
  int ring_cycle [RING];

  // Count rising edges since the core reset was released
  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      release_edges = 0;
      core_live = 1'b0;
      cycle = -1;
    end else if (!core_live) begin
      release_edges++;
      if (release_edges == 3) begin
        core_live = 1'b1;
        cycle = 0;
      end
    end else begin
      cycle++;
    end
    clk_rise_time = $realtime;
  end

  // Pilot generator

  localparam int SIGNAL_MUTED = 0;
  localparam int SIGNAL_PILOT = 1;
  localparam int SIGNAL_SQUARE = 2;
  localparam int SIGNAL_PATTERN = 3;

  int signal_kind = SIGNAL_MUTED;
  int pilot_tone = 0;
  real pilot_amplitude = 1500.0;
  real pilot_offset = 0.0;
  int noise_span = 3;
  real phase_offset [PHASES];

  function automatic int clip12(int value);
    /*verilator no_inline_task*/
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int noise();
    if (noise_span == 0) return 0;
    return int'($urandom % (2 * noise_span + 1)) - noise_span;
  endfunction

  function automatic int full_scale();
    /*verilator no_inline_task*/
    return ($urandom % 2) ? 2047 : -2048;
  endfunction

  // Each quarter of the lanes has its own falling-crossing quadrant
  function automatic int square_sample(int phase, int quadrant);
    /*verilator no_inline_task*/
    int lane_kind = phase % 4;
    int leading = (lane_kind == 0 || lane_kind == 2) ? 2047 : -2048;
    int trailing = (lane_kind == 0 || lane_kind == 2) ? -2048 : 2047;
    if (lane_kind < 2) begin
      if (quadrant == 0) return leading;
      if (quadrant == 2) return trailing;
      return full_scale();
    end
    if (quadrant == 3) return leading;
    if (quadrant == 1) return trailing;
    return full_scale();
  endfunction

  function automatic logic [191:0] next_samples(longint number);
    logic [191:0] word;
    real turns;
    real value;
    int quadrant = int'(number % 4);
    word = '0;
    for (int p = 0; p < PHASES; p++) begin
      int x = 0;
      if (signal_kind == SIGNAL_PILOT) begin
        turns = real'(quadrant) * 0.25 + real'(((4 * pilot_tone + 1) * p) % 64) / 64.0;
        value = pilot_offset + pilot_amplitude * $cos(2.0 * 3.14159265358979 * turns + phase_offset[p]);
        x = clip12(int'($floor(value + 0.5)) + noise());
      end else if (signal_kind == SIGNAL_SQUARE) begin
        x = square_sample(p, quadrant);
      end else if (signal_kind == SIGNAL_PATTERN) begin
        x = pattern_sample(p, number);
      end
      word[12 * p +: 12] = 12'(x);
    end
    return word;
  endfunction

  // Model step for the sample held in stage 1

  function automatic void reset_model();
    for (int p = 0; p < PHASES; p++) begin
      for (int q = 0; q < 4; q++) means[p][q] = '0;
    end
    model_fit_shift = 4'd8;
    fit_exact = 1'b1;
  endfunction

  function automatic void model_step(logic [191:0] word);
    int quadrant = cycle % 4;
    int slot = cycle % RING;
    for (int p = 0; p < PHASES; p++) begin
      sample_t x = word[12 * p +: 12];
      difference_t difference = fit_difference(x, means[p][quadrant]);
      means[p][quadrant] = fit_update(means[p][quadrant], difference, model_fit_shift);
      raw_ring[slot][p] = raw_residual(difference);
      in_phase_ring[slot][p] = fit_part(means[p][0], means[p][2]);
      quadrature_ring[slot][p] = fit_part(means[p][3], means[p][1]);
    end
    ring_cycle[slot] = cycle;
  endfunction

  function automatic bit ring_holds(int number);
    if (number < 0) return 1'b1;
    if (ring_cycle[number % RING] != number) begin
      fail($sformatf("model history no longer holds sample %0d", number));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic part_t history_in_phase(int number, int phase);
    if (number < 0) return '0;
    return in_phase_ring[number % RING][phase];
  endfunction

  function automatic part_t history_quadrature(int number, int phase);
    if (number < 0) return '0;
    return quadrature_ring[number % RING][phase];
  endfunction

  // Pass-through latency

  int latency_min = 1000;
  int latency_max = -1;
  longint latency_checks = 0;
  int lane_latency_min [PHASES];
  int lane_latency_max [PHASES];
  longint lane_latency_checks [PHASES];

  function automatic void check_passthrough();
    for (int p = 0; p < PHASES; p++) begin
      logic [11:0] seen = sample_out[12 * p +: 12];
      int match = -1;
      int match_count = 0;
      bit nominal = 1'b0;
      for (int delay = 1; delay <= 8; delay++) begin
        if (driven[(edge_count - delay + 1) % 16][12 * p +: 12] === seen) begin
          match_count++;
          match = delay;
          if (delay == 4) nominal = 1'b1;
        end
      end
      if (match_count == 0) begin
        fail($sformatf("sample_out phase %0d holds %h, not a sample of the last 8 cycles", p, seen));
      end else if (!nominal) begin
        fail($sformatf("sample_out phase %0d latency %0d cycles", p, match));
      end
      if (match_count == 1) begin
        latency_checks++;
        lane_latency_checks[p]++;
        if (match < latency_min) latency_min = match;
        if (match > latency_max) latency_max = match;
        if (match < lane_latency_min[p]) lane_latency_min[p] = match;
        if (match > lane_latency_max[p]) lane_latency_max[p] = match;
      end
    end
  endfunction

  // Print the latency of every lane, which must be one value on all 16
  function automatic void report_lane_latency();
    for (int p = 0; p < PHASES; p++) begin
      if (lane_latency_checks[p] == 0) begin
        fail($sformatf("no sample of phase %0d identified at sample_out", p));
      end else if (lane_latency_min[p] != lane_latency_max[p]) begin
        fail($sformatf("phase %0d latency varied from %0d to %0d cycles", p, lane_latency_min[p], lane_latency_max[p]));
      end else if (lane_latency_max[p] != lane_latency_max[0]) begin
        fail($sformatf("phase %0d latency %0d cycles, phase 0 %0d", p, lane_latency_max[p], lane_latency_max[0]));
      end
      $display("FIGURE latency_lane_%0d_cycles %0d", p, lane_latency_max[p]);
    end
  endfunction

  // Register values the model needs, each with the window in which a write landed

  typedef struct {
    int old_value;
    int new_value;
    int change_start;
    int change_end;
  } timeline_t;

  timeline_t pilot_timeline;
  timeline_t scale_timeline;
  timeline_t interval_timeline;

  function automatic timeline_t fixed_timeline(int value);
    /*verilator no_inline_task*/
    timeline_t timeline;
    timeline.old_value = value;
    timeline.new_value = value;
    timeline.change_start = -1;
    timeline.change_end = -1;
    return timeline;
  endfunction

  function automatic void timeline_values(timeline_t timeline, int number, output int first, output int second);
    /*verilator no_inline_task*/
    if (number < timeline.change_start) begin
      first = timeline.old_value;
      second = timeline.old_value;
    end else if (number > timeline.change_end) begin
      first = timeline.new_value;
      second = timeline.new_value;
    end else begin
      first = timeline.old_value;
      second = timeline.new_value;
    end
  endfunction

  function automatic int effective_interval(int value);
    /*verilator no_inline_task*/
    return (value < 512) ? 512 : value;
  endfunction

  // Skew port

  int round_phase = -1;
  int round_copy = 0;
  int last_copy = -1;
  int rounds_seen = 0;
  int rounds_exact = 0;
  logic [15:0] round_values [PHASES];
  bit [3:0] quadrants_seen [PHASES];
  int largest_part = 0;
  int round_missing_reported = -1;
  bit skew_checks_on = 1'b1;

  function automatic void reset_skew_tracking();
    round_phase = -1;
    last_copy = -1;
    pilot_timeline = fixed_timeline(0);
    scale_timeline = fixed_timeline(4096);
    interval_timeline = fixed_timeline(512);
  endfunction

  function automatic void check_round_schedule(int copy);
    int low;
    int high;
    int first;
    int second;
    if (!skew_checks_on) return;
    timeline_values(interval_timeline, last_copy + 1, first, second);
    low = effective_interval(first);
    high = effective_interval(second);
    if (copy >= interval_timeline.change_start && last_copy < interval_timeline.change_end) begin
      low = (effective_interval(interval_timeline.old_value) < effective_interval(interval_timeline.new_value))
          ? effective_interval(interval_timeline.old_value) : effective_interval(interval_timeline.new_value);
      high = (effective_interval(interval_timeline.old_value) > effective_interval(interval_timeline.new_value))
           ? effective_interval(interval_timeline.old_value) : effective_interval(interval_timeline.new_value);
    end
    if (copy - last_copy < low || copy - last_copy > high) begin
      fail($sformatf("skew round for the copy after sample %0d: previous copy after %0d, interval %0d to %0d",
                     copy, last_copy, low, high));
    end
  endfunction

  function automatic void evaluate_round();
    angle_t angle [PHASES];
    logic [15:0] expected [PHASES];
    int pilot_first;
    int pilot_second;
    int scale_first;
    int scale_second;
    bit matched = 1'b0;
    rounds_seen++;
    if (!skew_checks_on || !fit_exact || !ring_holds(round_copy)) return;
    for (int p = 0; p < PHASES; p++) begin
      part_t in_phase = history_in_phase(round_copy, p);
      part_t quadrature = history_quadrature(round_copy, p);
      angle[p] = cordic_angle(in_phase, quadrature);
      quadrants_seen[p][{in_phase[18], quadrature[18]}] = 1'b1;
      if (int'(magnitude(in_phase)) > largest_part) largest_part = int'(magnitude(in_phase));
      if (int'(magnitude(quadrature)) > largest_part) largest_part = int'(magnitude(quadrature));
    end
    timeline_values(pilot_timeline, round_copy, pilot_first, pilot_second);
    timeline_values(scale_timeline, round_copy, scale_first, scale_second);
    for (int choice = 0; choice < 4 && !matched; choice++) begin
      int pilot = choice[0] ? pilot_second : pilot_first;
      int scale = choice[1] ? scale_second : scale_first;
      bit same = 1'b1;
      skew_round(angle, 4'(pilot), 16'(scale), expected);
      for (int p = 0; p < PHASES; p++) begin
        if (round_values[p] !== expected[p]) same = 1'b0;
      end
      matched = same;
    end
    if (matched) begin
      rounds_exact++;
    end else begin
      skew_round(angle, 4'(pilot_second), 16'(scale_second), expected);
      for (int p = 0; p < PHASES; p++) begin
        if (round_values[p] !== expected[p]) begin
          fail($sformatf("skew round after sample %0d phase %0d: seen %0d, model %0d (PILOT_INDEX %0d, SKEW_SCALE %0d)",
                         round_copy, p, $signed(round_values[p]), $signed(expected[p]), pilot_second, scale_second));
        end
      end
    end
  endfunction

  function automatic void check_skew_port();
    int first;
    int second;
    if (skew_valid === 1'b1) begin
      if (round_phase < 0) begin
        round_copy = cycle - SKEW_DELAY;
        check_round_schedule(round_copy);
        last_copy = round_copy;
        round_phase = 0;
      end
      if (skew_phase !== 4'(round_phase)) begin
        fail($sformatf("skew_phase %0d in position %0d of the round after sample %0d", skew_phase, round_phase, round_copy));
      end
      round_values[round_phase] = skew_value;
      round_phase++;
      if (round_phase == PHASES) begin
        evaluate_round();
        round_phase = -1;
      end
    end else begin
      if (skew_valid !== 1'b0) fail("skew_valid unknown");
      if (round_phase >= 0) begin
        fail($sformatf("skew round after sample %0d ended after %0d phases", round_copy, round_phase));
        round_phase = -1;
      end
      if (skew_value !== 16'd0 || skew_phase !== 4'd0) begin
        fail($sformatf("skew_value %h skew_phase %h while skew_valid is low", skew_value, skew_phase));
      end
      first = effective_interval(interval_timeline.new_value);
      second = effective_interval(interval_timeline.old_value);
      if (last_copy >= interval_timeline.change_end) second = first;
      if (skew_checks_on && cycle > last_copy + (first > second ? first : second) + SKEW_DELAY + 1
          && round_missing_reported != last_copy) begin
        fail($sformatf("no skew round after the copy after sample %0d", last_copy));
        round_missing_reported = last_copy;
      end
    end
  endfunction

  // Alarm port: 0 must be low, 1 must be high, 2 either
  int alarm_rule = 0;
  bit alarm_seen = 1'b0;
  int alarm_rises [$];
  int alarm_falls [$];

  // Also log the cycles in which alarm rose and fell
  function automatic void check_alarm_port();
    if (alarm_rule == 0 && alarm !== 1'b0) fail($sformatf("alarm is %b, expected 0", alarm));
    if (alarm_rule == 1 && alarm !== 1'b1) fail($sformatf("alarm is %b, expected 1", alarm));
    if (alarm === 1'b1 && !alarm_seen) alarm_rises.push_back(cycle);
    if (alarm !== 1'b1 && alarm_seen) alarm_falls.push_back(cycle);
    alarm_seen = alarm === 1'b1;
  endfunction

  // Observe and drive the core side at the falling edge
  always @(negedge clk) begin
    if (reset_seen && edge_count > 8) check_passthrough();
    if (!rst_n) begin
      reset_seen = 1'b1;
      alarm_seen = 1'b0;
      reset_model();
      flag_reset();
      reset_skew_tracking();
      if (skew_valid !== 1'b0 || alarm !== 1'b0) begin
        fail($sformatf("skew_valid %b alarm %b while rst_n is low", skew_valid, alarm));
      end
    end else if (core_live) begin
      model_step(driven[edge_count % 16]);
      check_skew_port();
      check_alarm_port();
    end else if (reset_seen) begin
      if (skew_valid !== 1'b0 || alarm !== 1'b0) begin
        fail($sformatf("skew_valid %b alarm %b before the core leaves reset", skew_valid, alarm));
      end
    end
    driven[(edge_count + 1) % 16] = next_samples(core_live ? longint'(cycle + 1) : edge_count + 1);
    sample_in = driven[(edge_count + 1) % 16];
  end

  // Packet streams

  class ReadTicket;
    logic [31:0] header;
    int length;
    bit done;
    bit lost;
    int request_cycle;
    int done_cycle;
    logic [31:0] data[$];
    int data_cycles[$];
  endclass

  class RequestWord;
    logic first;
    logic [31:0] data;
    ReadTicket ticket;
    bit moved;
    realtime moved_time;
  endclass

  RequestWord request_queue[$];
  ReadTicket outstanding[$];
  ReadTicket open_response;
  bit response_open = 1'b0;
  int responses_cut = 0;
  bit cut_allowed = 1'b0;
  bit request_gaps = 1'b0;
  int out_ready_mode = 0;
  int cfg_edges_in_core_reset = 0;
  bit trace_streams = 1'b0;
  int ready_low_while_waiting = 0;
  int idle_word_faults = 0;

  function automatic void receive_word(logic first, logic [31:0] data);
    if (first) begin
      if (response_open) begin
        responses_cut++;
        if (!cut_allowed) fail($sformatf("response to %h cut after %0d words", open_response.header, open_response.data.size()));
        response_open = 1'b0;
      end
      if (outstanding.size() == 0) begin
        fail($sformatf("response header %h with no read outstanding", data));
        return;
      end
      if (data !== outstanding[0].header) begin
        fail($sformatf("response header %h, expected %h", data, outstanding[0].header));
      end
      open_response = outstanding.pop_front();
      response_open = 1'b1;
      open_response.data.delete();
      open_response.data_cycles.delete();
    end else begin
      if (!response_open) begin
        fail($sformatf("response word %h without a header", data));
        return;
      end
      open_response.data.push_back(data);
      open_response.data_cycles.push_back(cycle);
      if (open_response.data.size() == open_response.length) begin
        open_response.done = 1'b1;
        open_response.done_cycle = cycle;
        response_open = 1'b0;
        check_status_words(open_response);
      end
    end
  endfunction

  // A reset loses every read that has no complete response yet
  function automatic void lose_reads();
    if (response_open) begin
      responses_cut++;
      open_response.lost = 1'b1;
      response_open = 1'b0;
    end
    foreach (outstanding[i]) outstanding[i].lost = 1'b1;
    outstanding.delete();
  endfunction

  always @(posedge cfg_clk) begin
    bit moved;
    RequestWord word;
    moved = 1'b0;
    cfg_rise_time = $realtime;

    // Check that no stream moves while a domain is in reset
    if (!rst_n) cfg_edges_in_core_reset++;
    else cfg_edges_in_core_reset = 0;
    if (trace_streams && cfg_edges_in_core_reset > 0 && cfg_edges_in_core_reset < 6) begin
      $display("[%0.3f ns] cfg edge %0d after rst_n fell: in_ready %b out_valid %b out_ready %b", $realtime,
               cfg_edges_in_core_reset, cfg_in_ready, cfg_out_valid, cfg_out_ready);
    end
    if (reset_seen && (!cfg_rst_n || cfg_edges_in_core_reset >= 3)) begin
      if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
        fail($sformatf("cfg_in_ready %b cfg_out_valid %b in reset (rst_n %b cfg_rst_n %b)",
                       cfg_in_ready, cfg_out_valid, rst_n, cfg_rst_n));
      end
    end

    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      word = request_queue.pop_front();
      word.moved = 1'b1;
      word.moved_time = $realtime;
      moved = 1'b1;
      if (word.ticket != null) begin
        word.ticket.request_cycle = cycle;
        outstanding.push_back(word.ticket);
      end
    end else if (cfg_in_valid && cfg_rst_n && rst_n) begin
      ready_low_while_waiting++;
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      receive_word(cfg_out_first, cfg_out_data);
    end

    // Check the idle response word
    if (reset_seen && cfg_out_valid !== 1'b1 && (cfg_out_data !== '0 || cfg_out_first !== 1'b0)) begin
      idle_word_faults++;
      if (idle_word_faults <= 4) begin
        fail($sformatf("cfg_out_data %h cfg_out_first %b while cfg_out_valid is %b", cfg_out_data, cfg_out_first, cfg_out_valid));
      end
    end

    // Present the next request word and set the response ready
    if (cfg_in_valid && !moved) begin
      cfg_in_valid <= 1'b1;
    end else if (request_queue.size() != 0 && !(request_gaps && $urandom % 4 == 0)) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= request_queue[0].data;
      cfg_in_first <= request_queue[0].first;
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data <= '0;
      cfg_in_first <= 1'b0;
    end
    case (out_ready_mode)
      0: cfg_out_ready <= 1'b1;
      1: cfg_out_ready <= ($urandom % 3) != 0;
      default: cfg_out_ready <= 1'b0;
    endcase
  end

  function automatic bit words_equal(logic [31:0] seen[$], logic [31:0] expected[$]);
    /*verilator no_inline_task*/
    if (seen.size() != expected.size()) return 1'b0;
    foreach (seen[i]) if (seen[i] !== expected[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic push_word(logic first, logic [31:0] data, ReadTicket ticket, output RequestWord word);
    word = new();
    word.first = first;
    word.data = data;
    word.ticket = ticket;
    word.moved = 1'b0;
    request_queue.push_back(word);
  endtask

  task automatic send_read(logic [15:0] address, int count, output ReadTicket ticket);
    RequestWord word;
    ticket = new();
    ticket.header = {4'h2, 12'(count - 1), address};
    ticket.length = count;
    ticket.done = 1'b0;
    ticket.lost = 1'b0;
    push_word(1'b1, ticket.header, ticket, word);
  endtask

  task automatic wait_ticket(ReadTicket ticket);
    while (!ticket.done && !ticket.lost) @(posedge cfg_clk);
  endtask

  task automatic wait_moved(RequestWord word);
    while (!word.moved) @(posedge cfg_clk);
  endtask

  task automatic read_block(logic [15:0] address, int count, output logic [31:0] data[$]);
    ReadTicket ticket;
    send_read(address, count, ticket);
    wait_ticket(ticket);
    if (ticket.lost) fail($sformatf("read of %0d words at %h lost", count, address));
    data = ticket.data;
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [31:0] data[$];
    read_block(address, 1, data);
    value = (data.size() == 1) ? data[0] : 32'hx;
  endtask

  task automatic write_block(logic [15:0] address, logic [31:0] data[$]);
    RequestWord word;
    note_clear_writes(address, data);
    push_word(1'b1, {4'h1, 12'(data.size() - 1), address}, null, word);
    foreach (data[i]) push_word(1'b0, data[i], null, word);
    wait_moved(word);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [31:0] data[$];
    data.push_back(value);
    write_block(address, data);
  endtask

  // Write, then read back so that the write is known to have landed
  task automatic set_register(logic [15:0] address, logic [31:0] value, logic [31:0] expected);
    logic [31:0] seen;
    int first_change = flag_count();
    write_register(address, value);
    read_register(address, seen);
    flag_bound_clears(first_change, cycle);
    if (seen !== expected) fail($sformatf("register %h reads %h after writing %h, expected %h", address, seen, value, expected));
  endtask

  task automatic set_tracked(inout timeline_t timeline, input logic [15:0] address, input int value);
    timeline.old_value = timeline.new_value;
    timeline.new_value = value;
    timeline.change_start = cycle;
    timeline.change_end = UNCONFIRMED;
    set_register(address, value, value);
    timeline.change_end = cycle;
  endtask

  // Change FIT_SHIFT only while every mean is zero and the input is muted, so
  // the cycle in which it lands cannot change any mean
  task automatic set_fit_shift(int value);
    bit zero = 1'b1;
    int stored = (value < 1) ? 1 : (value > 12) ? 12 : value;
    for (int p = 0; p < PHASES; p++) begin
      for (int q = 0; q < 4; q++) if (means[p][q] != 0) zero = 1'b0;
    end
    if (signal_kind != SIGNAL_MUTED || !zero) fit_exact = 1'b0;
    set_register(FIT_SHIFT, value, stored);
    model_fit_shift = 4'(stored);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_count(logic [15:0] address, int target, string what);
    logic [31:0] value;
    int polls = 0;
    read_register(address, value);
    while (value[15:0] < target) begin
      wait_cycles(500);
      read_register(address, value);
      polls++;
    end
    if (address == TRANSFORM_COUNT) flag_settle(cycle);
    note($sformatf("%s count %0d", what, value[15:0]));
  endtask

  task automatic expect_status(int bit_index, logic value, string what);
    logic [31:0] status;
    read_register(STATUS, status);
    if (status[bit_index] !== value) fail($sformatf("STATUS %h: %s should be %b", status, what, value));
  endtask

  // Resets

  task automatic release_core_reset();
    @(negedge clk);
    #(period_ns / 5.0);
    lose_reads();
    rst_n = 1'b1;
  endtask

  task automatic start_bench();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = 0.0;
    void'($urandom(2024));
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (6) @(posedge cfg_clk);
    #4.1;
    cfg_rst_n = 1'b1;
    release_core_reset();
    wait (core_live);
    out_ready_mode = 0;
    note("both resets released");
  endtask

  // Assert rst_n off the clock edges and hold it for a number of core cycles
  task automatic pulse_core_reset(int low_cycles);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    note("rst_n asserted");
    wait_cycles(low_cycles);
    release_core_reset();
    note("rst_n released");
  endtask

  task automatic assert_cfg_reset();
    @(negedge cfg_clk);
    #3.7;
    cfg_rst_n = 1'b0;
    #0.5;
    if (cfg_in_ready !== 1'b0 || cfg_out_valid !== 1'b0) begin
      fail($sformatf("cfg_in_ready %b cfg_out_valid %b just after cfg_rst_n fell", cfg_in_ready, cfg_out_valid));
    end
    note("cfg_rst_n asserted");
  endtask

  task automatic release_cfg_reset();
    @(negedge cfg_clk);
    #2.9;
    lose_reads();
    cfg_rst_n = 1'b1;
    note("cfg_rst_n released");
  endtask

  // Capture and spectrum model

  power_t model_average [PHASES][BINS];
  power_t previous_average [PHASES][BINS];
  logic [4:0] model_power_shift = 5'd8;
  logic [3:0] model_average_shift = 4'd3;
  logic [5:0] model_band_lo = 6'd1;
  logic [5:0] model_band_hi = 6'd63;
  logic [37:0] model_threshold = 38'h3F_FFFF_FFFF;
  logic [15:0] model_alarm_phases = '0;
  logic [15:0] model_alarm_mask = '0;
  logic [15:0] model_raised = '0;
  logic [15:0] model_masked_over = '0;
  int model_capture_start = 0;
  band_t model_band [PHASES];
  band_t largest_band = '0;
  logic [31:0] captured [WINDOW_WORDS];
  int dropped_residuals = 0;
  int capture_span = 256;
  int mac_lanes = 2;
  int transform_first = 0;
  int transform_last = 0;
  int saturated_falling = 0;
  int saturated_other = 0;

  // Changes of MASKED_OVER, each with the window of cycles in which it lands
  typedef struct {
    logic value;
    int earliest;
    int latest;
    int phase;
  } flag_change_t;

  flag_change_t flag_changes[$];
  int flag_transform_first = 0;
  int flag_last_clear = -1;
  int status_words = 0;
  int status_words_exact = 0;

  function automatic void clear_spectrum_model();
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < BINS; k++) begin
        model_average[p][k] = '0;
        previous_average[p][k] = '0;
      end
    end
  endfunction

  // Window words of the capture that started at sample S
  function automatic void model_capture(int start);
    model_capture_start = start;
    for (int p = 0; p < PHASES; p++) begin
      part_t in_phase;
      part_t quadrature;
      int early;
      int late;
      void'(ring_holds(start - 8));
      in_phase = history_in_phase(start - 8, p);
      quadrature = history_quadrature(start - 8, p);
      early = odd_pair(in_phase, quadrature) ? 1 : 0;
      late = early + 2;
      for (int f = 0; f < FRAMES; f++) begin
        int first_number = start + 4 * f + early;
        int second_number = start + 4 * f + late;
        residual_t first_residual;
        residual_t second_residual;
        void'(ring_holds(first_number));
        void'(ring_holds(second_number));
        first_residual = residual(raw_ring[first_number % RING][p], falling_crossing(early, in_phase, quadrature));
        second_residual = residual(raw_ring[second_number % RING][p], falling_crossing(late, in_phase, quadrature));
        captured[capture_offset(p, f)] = pack_frame(first_residual, second_residual);
        count_saturation(raw_ring[first_number % RING][p], falling_crossing(early, in_phase, quadrature));
        count_saturation(raw_ring[second_number % RING][p], falling_crossing(late, in_phase, quadrature));
      end
    end
  endfunction

  function automatic void count_saturation(raw_residual_t raw, logic falling);
    if (falling && raw <= -17'sd32768) saturated_falling++;
    else if (raw > 17'sd32767 || raw < -17'sd32768) saturated_other++;
  endfunction

  function automatic void model_transform();
    for (int p = 0; p < PHASES; p++) begin
      logic [31:0] words [FRAMES];
      power_t average [BINS];
      power_t updated [BINS];
      band_t band;
      for (int f = 0; f < FRAMES; f++) words[f] = captured[capture_offset(p, f)];
      for (int k = 0; k < BINS; k++) average[k] = model_average[p][k];
      transform_phase(words, average, model_power_shift, model_average_shift, updated);
      for (int k = 0; k < BINS; k++) begin
        previous_average[p][k] = model_average[p][k];
        model_average[p][k] = updated[k];
      end
      band = band_power(updated, model_band_lo, model_band_hi);
      if (band > largest_band) largest_band = band;
      model_band[p] = band;
      model_raised[p] = raises_alarm(band, model_threshold, model_alarm_mask[p]);
      model_masked_over[p] = sets_masked_over(band, model_threshold, model_alarm_mask[p]);
      if (model_raised[p]) model_alarm_phases[p] = 1'b1;
    end
    flag_transform_sets();
  endfunction

  // Read CAPTURE_TIME and the capture window and compare them with the model
  task automatic check_capture(string label, output int start);
    logic [31:0] data[$];
    compare_capture(label, data, start);
  endtask

  // With data empty the window is read after CAPTURE_TIME, else data holds it
  task automatic compare_capture(string label, logic [31:0] data[$], output int start);
    logic [31:0] value;
    int wrong = 0;
    int first_frame = -1;
    int last_frame = -1;
    read_register(CAPTURE_TIME, value);
    start = int'(value);
    if (start % 4 != 0) fail($sformatf("%s: CAPTURE_TIME %0d is not a frame boundary", label, start));
    model_capture(start);
    if (data.size() == 0) read_block(CAPTURE_WINDOW, WINDOW_WORDS, data);
    for (int f = 0; f < FRAMES; f++) begin
      bit frame_good = 1'b1;
      for (int p = 0; p < PHASES; p++) begin
        int offset = capture_offset(p, f);
        logic [31:0] seen = (offset < data.size()) ? data[offset] : 32'hx;
        for (int half = 0; half < 2; half++) begin
          if (seen[16 * half +: 16] !== captured[offset][16 * half +: 16]) begin
            wrong++;
            frame_good = 1'b0;
            if (wrong <= 8) begin
              fail($sformatf("%s: phase %0d frame %0d half %0d: seen %0d, model %0d", label, p, f, half,
                             $signed(seen[16 * half +: 16]), $signed(captured[offset][16 * half +: 16])));
            end
          end
        end
      end
      if (frame_good) begin
        if (first_frame < 0) first_frame = f;
        last_frame = f;
      end
    end
    if (wrong > 8) fail($sformatf("%s: %0d residuals wrong in all", label, wrong));
    dropped_residuals += wrong;
    if (first_frame < 0) capture_span = 0;
    else if (4 * (last_frame - first_frame + 1) < capture_span) capture_span = 4 * (last_frame - first_frame + 1);
    note($sformatf("%s: capture from sample %0d, %0d of 2048 residuals wrong", label, start, wrong));
  endtask

  // Compare the spectrum window with the model
  task automatic check_spectrum(string label);
    logic [31:0] data[$];
    int wrong = 0;
    read_block(SPECTRUM_WINDOW, WINDOW_WORDS, data);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < BINS; k++) begin
        int offset = spectrum_offset(p, k);
        logic [31:0] seen = (offset < data.size()) ? data[offset] : 32'hx;
        if (seen === model_average[p][k]) continue;
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("%s: phase %0d bin %0d: seen %0d, model %0d (before %0d)", label, p, k, seen,
                         model_average[p][k], previous_average[p][k]));
        end
      end
    end
    if (wrong > 8) fail($sformatf("%s: %0d averages wrong in all", label, wrong));
    note($sformatf("%s: %0d of 1024 averages wrong", label, wrong));
  endtask

  // Spectrum reads that meet a transform's updates
  // A transform writes group g of its averages (MAC_LANES bins in window order)
  // in the MAC_LANES cycles that end in cycle TRANSFORM_END - 128 * (groups - 1 - g).
  // Its length is 131,072 / MAC_LANES cycles plus a fill of 0 to 64, so group g
  // ends its writes between start + 127 + 128 * g and 64 cycles later, where the
  // start is known within the cycles of two STATUS reads. A read is planned from
  // these windows and judged once TRANSFORM_END gives the write cycles exactly.
  // A word whose group was written before its request must hold the new
  // average, and one whose group was written after its response word arrived
  // the old one. A word between the two cannot be judged and fails.
  class SpectrumReads;
    string label;
    int start_earliest;
    int start_latest;
    ReadTicket tickets[$];
    int offsets[$];
  endclass

  // Read STATUS back to back from the given cycle until TRANSFORM_BUSY is high
  // after a read that found it low. The transform's first cycle follows the
  // request of that read and comes before the response of the next.
  task automatic bound_transform_start(int from, string what, output int earliest, output int latest);
    ReadTicket ticket;
    int low_request = -1;
    int polls = 0;
    while (cycle < from) @(posedge clk);
    earliest = cycle;
    latest = cycle;
    forever begin
      send_read(STATUS, 1, ticket);
      wait_ticket(ticket);
      polls++;
      if (ticket.lost || ticket.data.size() != 1) begin
        fail($sformatf("%s: STATUS read lost while waiting for TRANSFORM_BUSY", what));
        return;
      end
      if (ticket.data[0][TRANSFORM_BUSY] === 1'b0) begin
        low_request = ticket.request_cycle;
      end else if (low_request >= 0) begin
        break;
      end
      if (cycle > from + 140000) begin
        fail($sformatf("%s: TRANSFORM_BUSY did not rise in cycles %0d to %0d", what, from, cycle));
        return;
      end
    end
    earliest = low_request + 1;
    latest = ticket.done_cycle;
    note($sformatf("%s starts in cycles %0d to %0d, after %0d STATUS reads", what, earliest, latest, polls));
  endtask

  function automatic int group_end_earliest(SpectrumReads reads, int group);
    return reads.start_earliest + 127 + 128 * group;
  endfunction

  function automatic int group_end_latest(SpectrumReads reads, int group);
    return reads.start_latest + 127 + 64 + 128 * group;
  endfunction

  // Read the spectrum window in three parts: the groups ahead of the engine,
  // from the first that a word sent now surely reaches before it is written,
  // the groups surely written, and the groups skipped between them once they
  // are surely written. The plan allows 2 cycles of cfg_clk for the request
  // and 16 for the word. A word that still meets its write fails the run as
  // a test setup fault, and is never judged either way.
  task automatic read_spectrum_during(SpectrumReads reads);
    int groups = WINDOW_WORDS / mac_lanes;
    int ratio = int'($ceil(CFG_PERIOD / period_ns));
    int send_cycle = cycle + 1;
    int written = 0;
    int skipped = 0;
    ReadTicket ticket;

    // Count the groups written for sure, and those the first word may meet
    while (written < groups && group_end_latest(reads, written) < send_cycle) written++;
    while (written + skipped < groups
           && group_end_earliest(reads, written + skipped) - (mac_lanes - 1) <= send_cycle + 18 * ratio + 16) skipped++;
    if ((written + skipped) * mac_lanes >= WINDOW_WORDS) begin
      fail($sformatf("%s: test setup: the transform ends before the spectrum read", reads.label));
      return;
    end
    note($sformatf("%s: spectrum read in cycle %0d, %0d groups written, %0d skipped", reads.label, send_cycle, written,
                   skipped));

    // Read ahead of the engine in packets of 48 words. Each packet waits 0 to 7
    // cycles of cfg_clk after the last response, and its cfg_clk edge is moved
    // by 0.37 of a core cycle, so that the packets start at every phase of the
    // engine's 128-cycle bank schedule at any clock ratio. A read granted in a
    // cycle in which the engine uses its bank is then seen at every period.
    for (int offset = (written + skipped) * mac_lanes; offset < WINDOW_WORDS; offset += 48) begin
      int count = (WINDOW_WORDS - offset < 48) ? WINDOW_WORDS - offset : 48;
      repeat (reads.tickets.size() % 8) @(posedge cfg_clk);
      cfg_delay_ns = 0.37 * period_ns;
      send_read(SPECTRUM_WINDOW + 16'(offset), count, ticket);
      reads.tickets.push_back(ticket);
      reads.offsets.push_back(offset);
      wait_ticket(ticket);
    end

    // Read the groups already written
    if (written > 0) begin
      send_read(SPECTRUM_WINDOW, written * mac_lanes, ticket);
      reads.tickets.push_back(ticket);
      reads.offsets.push_back(0);
      wait_ticket(ticket);
    end

    // Read the skipped groups after their writes
    if (skipped > 0) begin
      while (cycle <= group_end_latest(reads, written + skipped - 1)) @(posedge clk);
      send_read(SPECTRUM_WINDOW + 16'(written * mac_lanes), skipped * mac_lanes, ticket);
      reads.tickets.push_back(ticket);
      reads.offsets.push_back(written * mac_lanes);
      wait_ticket(ticket);
    end
    foreach (reads.tickets[i]) begin
      if (reads.tickets[i].lost) fail($sformatf("%s: spectrum read lost", reads.label));
    end
  endtask

  // Judge the reads against the transform that has since ended
  // The write cycles come from its TRANSFORM_END, and changed counts the words
  // read after their update whose new average differs from the old one.
  task automatic judge_spectrum_reads(SpectrumReads reads, int first, int last, output int changed);
    int groups = WINDOW_WORDS / mac_lanes;
    int wrong = 0;
    int judged = 0;
    int after_update = 0;
    int before_update = 0;
    int after_slack = 1 << 30;
    int before_slack = 1 << 30;
    changed = 0;
    if (first < reads.start_earliest || first > reads.start_latest) begin
      fail($sformatf("%s: TRANSFORM_START %0d outside cycles %0d to %0d, in which STATUS showed TRANSFORM_BUSY rise",
                     reads.label, first, reads.start_earliest, reads.start_latest));
    end
    foreach (reads.tickets[i]) begin
      ReadTicket ticket = reads.tickets[i];
      for (int index = 0; index < ticket.length; index++) begin
        int offset = reads.offsets[i] + index;
        int phase = offset / BINS;
        int bin = offset % BINS;
        int last_write = last - 128 * (groups - 1 - offset / mac_lanes);
        int first_write = last_write - (mac_lanes - 1);
        logic [31:0] seen;
        power_t expected;
        string state;
        judged++;
        if (index >= ticket.data.size()) begin
          wrong++;
          fail($sformatf("%s: phase %0d bin %0d not returned", reads.label, phase, bin));
          continue;
        end
        seen = ticket.data[index];

        // Take the model's value for the state of the bin when it was read
        if (last_write < ticket.request_cycle) begin
          expected = model_average[phase][bin];
          state = "read after its update";
          after_update++;
          if (expected !== previous_average[phase][bin]) changed++;
          if (ticket.request_cycle - last_write < after_slack) after_slack = ticket.request_cycle - last_write;
        end else if (first_write >= ticket.data_cycles[index]) begin
          expected = previous_average[phase][bin];
          state = "read before its update";
          before_update++;
          if (first_write - ticket.data_cycles[index] < before_slack) before_slack = first_write - ticket.data_cycles[index];
        end else begin
          wrong++;
          fail($sformatf("%s: test setup: phase %0d bin %0d read between cycles %0d and %0d, written in cycle %0d",
                         reads.label, phase, bin, ticket.request_cycle, ticket.data_cycles[index], last_write));
          continue;
        end
        if (seen !== expected) begin
          wrong++;
          if (wrong <= 8) begin
            fail($sformatf("%s: phase %0d bin %0d: seen %0d, model %0d (%s)", reads.label, phase, bin, seen, expected, state));
          end
        end
      end
    end
    if (wrong > 8) fail($sformatf("%s: %0d averages wrong in all", reads.label, wrong));
    if (judged != WINDOW_WORDS) fail($sformatf("%s: %0d averages read", reads.label, judged));
    if (after_update == 0 || before_update == 0) fail($sformatf("%s: test setup: the read did not meet the updates", reads.label));
    note($sformatf("%s: %0d of 1024 averages wrong, %0d read after their update and %0d before it", reads.label, wrong,
                   after_update, before_update));
    note($sformatf("%s: transform from cycle %0d (bounded to %0d to %0d), writes at least %0d cycles before a request and %0d after a response word",
                   reads.label, first, reads.start_earliest, reads.start_latest, after_slack, before_slack));
  endtask

  // Judge a spectrum read made during a transform whose last write lies in
  // cycles end_earliest to end_latest. A word must hold the new average when its
  // group was written before the request, and the old one when it was written
  // after the word arrived. Only a word whose write falls between the two may
  // hold either, since the ports do not show the cycle in which it was served.
  task automatic judge_window_during(string label, ReadTicket ticket, int end_earliest, int end_latest);
    int groups = WINDOW_WORDS / mac_lanes;
    int offset = int'(ticket.header[15:0] & 16'h03FF);
    int wrong = 0;
    int after_update = 0;
    int before_update = 0;
    int undecided = 0;
    if (ticket.lost || ticket.data.size() != ticket.length) begin
      fail($sformatf("%s: %0d of %0d words", label, ticket.data.size(), ticket.length));
      return;
    end
    foreach (ticket.data[i]) begin
      int word = (offset + i) % WINDOW_WORDS;
      int phase = word / BINS;
      int bin = word % BINS;
      int last_write = end_latest - 128 * (groups - 1 - word / mac_lanes);
      int first_write = end_earliest - 128 * (groups - 1 - word / mac_lanes) - (mac_lanes - 1);
      bit good;
      if (last_write < ticket.request_cycle) begin
        good = ticket.data[i] === model_average[phase][bin];
        after_update++;
      end else if (first_write >= ticket.data_cycles[i]) begin
        good = ticket.data[i] === previous_average[phase][bin];
        before_update++;
      end else begin
        good = ticket.data[i] === model_average[phase][bin] || ticket.data[i] === previous_average[phase][bin];
        undecided++;
      end
      if (!good) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: phase %0d bin %0d reads %0d, model %0d after its update and %0d before it", label, phase, bin,
                         ticket.data[i], model_average[phase][bin], previous_average[phase][bin]));
        end
      end
    end
    note($sformatf("%s: %0d words, %0d wrong; %0d read after their update, %0d before it and %0d while it was written",
                   label, ticket.length, wrong, after_update, before_update, undecided));
  endtask

  function automatic SpectrumReads spectrum_reads(string label, int start_earliest, int start_latest);
    SpectrumReads reads = new();
    reads.label = label;
    reads.start_earliest = start_earliest;
    reads.start_latest = start_latest;
    return reads;
  endfunction

  task automatic check_transform_time(string label, output int cycles);
    logic [31:0] start;
    logic [31:0] last;
    read_register(TRANSFORM_START, start);
    read_register(TRANSFORM_END, last);
    cycles = int'(last - start) + 1;
    if (cycles < 131072 / mac_lanes || cycles > 131072 / mac_lanes + 64) begin
      fail($sformatf("%s: transform took %0d cycles, expected %0d plus at most 64", label, cycles, 131072 / mac_lanes));
    end
    note($sformatf("%s: transform from cycle %0d to %0d, %0d cycles", label, start, last, cycles));
    transform_first = int'(start);
    transform_last = int'(last);
  endtask

  task automatic read_capability();
    logic [31:0] value;
    read_register(CAPABILITY, value);
    mac_lanes = int'(value[2:0]);
    if (value[31:3] !== '0 || !(mac_lanes == 1 || mac_lanes == 2 || mac_lanes == 4)) begin
      fail($sformatf("CAPABILITY %h", value));
      mac_lanes = 2;
    end
    note($sformatf("CAPABILITY reports %0d MAC lanes", mac_lanes));
  endtask

  task automatic check_alarm_registers(string label);
    logic [31:0] value;
    read_register(ALARM_PHASES, value);
    if (value !== {16'd0, model_alarm_phases}) fail($sformatf("%s: ALARM_PHASES %h, model %h", label, value, model_alarm_phases));
    read_register(STATUS, value);
    if (value[ALARM] !== (model_alarm_phases != 0)) fail($sformatf("%s: STATUS.ALARM %b", label, value[ALARM]));
    if (alarm !== (model_alarm_phases != 0)) fail($sformatf("%s: alarm %b", label, alarm));
  endtask

  function automatic void set_pilot(real amplitude, real offset, int span, int tone);
    pilot_amplitude = amplitude;
    pilot_offset = offset;
    noise_span = span;
    pilot_tone = tone;
    signal_kind = SIGNAL_PILOT;
  endfunction

  function automatic real small_skew();
    /*verilator no_inline_task*/
    return (real'($urandom % 2001) - 1000.0) * 1.0e-4;
  endfunction

  // Runs

  // Send a capture command at a random point of the running transform, which must hold it
  task automatic command_during_transform(int transform_cycles, int number);
    wait_cycles(1000 + int'($urandom % (transform_cycles / 4)));
    set_register(COMMAND, 1, 0);
    expect_status(TRANSFORM_BUSY, 1'b1, $sformatf("TRANSFORM_BUSY at capture command %0d", number));
    expect_status(CAPTURE_HELD, 1'b1, $sformatf("CAPTURE_HELD after capture command %0d", number));
  endtask

  task automatic run_workload();
    int start;
    int cycles [TRANSFORMS];
    int longest = 0;
    int commands = 0;
    int residuals_compared = 0;
    logic [31:0] value;
    int earlier;
    int start_earliest;
    int start_latest;
    int next_earliest;
    int next_latest;
    int changed;
    SpectrumReads during;

    start_bench();
    read_capability();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew();
    set_pilot(1500.0, 0.0, 3, 0);
    wait_cycles(1200);

    // Run captures and transforms back to back in continuous mode
    earlier = cycle;
    set_register(CONTROL, 1, 1);
    bound_transform_start(cycle, "transform 1", start_earliest, start_latest);
    for (int n = 1; n <= TRANSFORMS; n++) begin
      wait_count(CAPTURE_COUNT, n, "capture");
      check_capture($sformatf("capture %0d", n), start);
      residuals_compared += 2 * WINDOW_WORDS;
      if (n == 1 && (start < earlier || start > cycle)) begin
        fail($sformatf("first capture started at %0d, CONTINUOUS set near %0d", start, earlier));
      end
      if (n > 1 && start != ((transform_last >> 2) + 1) << 2) begin
        fail($sformatf("capture %0d started at %0d, transform %0d ended at %0d", n, start, n - 1, transform_last));
      end
      model_transform();
      expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY");
      if (n > 1) begin
        expect_status(CAPTURE_HELD, 1'b0, $sformatf("CAPTURE_HELD after capture %0d started", n));
        during = spectrum_reads($sformatf("averages during transform %0d", n), start_earliest, start_latest);
        read_spectrum_during(during);
      end

      // Capture commands arrive during every transform but the last, during
      // which CONTINUOUS is cleared
      if (n < TRANSFORMS) begin
        repeat (2) begin
          commands++;
          command_during_transform(131072 / mac_lanes, commands);
        end
      end else begin
        set_register(CONTROL, 0, 0);
      end

      // Bound the next transform's start from the earliest end of this one
      if (n < TRANSFORMS) begin
        bound_transform_start(start_earliest + 131072 / mac_lanes - 1, $sformatf("transform %0d", n + 1), next_earliest,
                              next_latest);
      end
      wait_count(TRANSFORM_COUNT, n, "transform");
      check_transform_time($sformatf("transform %0d", n), cycles[n - 1]);
      read_register(TRANSFORM_START, value);
      if (int'(value) < start + 255) fail($sformatf("TRANSFORM_START %0d before capture %0d ended", value, n));
      if (n > 1) begin
        judge_spectrum_reads(during, transform_first, transform_last, changed);
      end else if (transform_first < start_earliest || transform_first > start_latest) begin
        fail($sformatf("transform 1: TRANSFORM_START %0d outside cycles %0d to %0d, in which STATUS showed TRANSFORM_BUSY rise",
                       transform_first, start_earliest, start_latest));
      end
      start_earliest = next_earliest;
      start_latest = next_latest;
      if (cycles[n - 1] != cycles[0]) fail($sformatf("transforms took %0d and %0d cycles", cycles[0], cycles[n - 1]));
      if (cycles[n - 1] > longest) longest = cycles[n - 1];
    end
    check_spectrum($sformatf("averages after transform %0d", TRANSFORMS));

    // Nothing more starts once CONTINUOUS is cleared, and no command stays held
    wait_cycles(600);
    read_register(CAPTURE_COUNT, value);
    if (value !== 32'(TRANSFORMS)) fail($sformatf("CAPTURE_COUNT %0d after CONTINUOUS was cleared", value));
    read_register(TRANSFORM_COUNT, value);
    if (value !== 32'(TRANSFORMS)) fail($sformatf("TRANSFORM_COUNT %0d at the end", value));
    read_register(STATUS, value);
    if ({value[SELF_TEST_BUSY], value[4:0]} !== 6'd0) fail($sformatf("STATUS %h when idle", value));
    check_alarm_registers("workload");
    if (residuals_compared != TRANSFORMS * 2 * WINDOW_WORDS) fail($sformatf("%0d residuals compared", residuals_compared));
    if (dropped_residuals != 0) fail($sformatf("%0d residuals dropped", dropped_residuals));
    note($sformatf("%0d captures and transforms back to back, %0d capture commands held, %0d residuals compared",
                   TRANSFORMS, commands, residuals_compared));

    report_lane_latency();
    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE dropped_residuals %0d", dropped_residuals);
    $display("FIGURE capture_cycles %0d", capture_span);
    $display("FIGURE transform_cycles %0d", longest);
    $display("FIGURE mac_lanes %0d", mac_lanes);
  endtask

  task automatic run_hold();
    int start;
    int cycles_first;
    int cycles_second;
    int first_earliest;
    int first_latest;
    int held_earliest;
    int held_latest;
    int changed;
    logic [31:0] value;
    logic [31:0] data[$];
    SpectrumReads during;
    SpectrumReads restart_held;
    SpectrumReads after_clear;

    start_bench();
    read_capability();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew();
    set_pilot(1500.0, 0.0, 3, 0);

    // Quiet input must stay well below this threshold
    set_register(THRESHOLD_LO, 0, 0);
    set_register(THRESHOLD_HI, 16, 16);
    model_threshold = 38'h10_0000_0000;
    wait_cycles(800);
    set_register(COMMAND, 1, 0);
    bound_transform_start(cycle, "first transform", first_earliest, first_latest);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("first capture", start);
    model_transform();
    if (model_alarm_phases != 0) fail("test setup: the quiet input would raise the alarm");

    // Hold a capture and read both windows during the transform
    wait_cycles(3000);
    set_register(COMMAND, 1, 0);
    expect_status(CAPTURE_HELD, 1'b1, "CAPTURE_HELD");
    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY");
    read_block(CAPTURE_WINDOW, WINDOW_WORDS, data);
    foreach (data[i]) begin
      if (data[i] !== captured[i]) begin
        fail($sformatf("capture word %0d read during the transform: %h, captured %h", i, data[i], captured[i]));
        break;
      end
    end
    during = spectrum_reads("averages during the first transform", first_earliest, first_latest);
    read_spectrum_during(during);
    set_register(THRESHOLD_LO, 1000, 1000);
    set_register(THRESHOLD_HI, 0, 0);

    // Hold a restart; old averages stay readable until the transform ends
    wait_cycles(30000);
    set_register(COMMAND, 2, 0);
    expect_status(RESTART_HELD, 1'b1, "RESTART_HELD");
    set_register(COMMAND, 1, 0);
    restart_held = spectrum_reads("averages after the held restart", first_earliest, first_latest);
    read_spectrum_during(restart_held);

    // The clear pass and the held capture follow the transform, and the held
    // capture's transform starts after both
    bound_transform_start(first_earliest + 131072 / mac_lanes - 1, "held capture's transform", held_earliest, held_latest);
    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("first transform", cycles_first);
    judge_spectrum_reads(during, transform_first, transform_last, changed);
    judge_spectrum_reads(restart_held, transform_first, transform_last, changed);
    if (changed == 0) fail("test setup: no changed average was read after its update while the restart was held");
    check_alarm_registers("quiet input");
    alarm_rule = 2;

    // Meet the held transform's first updates after the clear pass
    clear_spectrum_model();
    after_clear = spectrum_reads("averages after the clear pass", held_earliest, held_latest);
    read_spectrum_during(after_clear);
    model_threshold = 38'd1000;
    wait_count(CAPTURE_COUNT, 2, "capture");
    check_capture("held capture", start);
    if (start != ((transform_last >> 2) + 1) << 2) begin
      fail($sformatf("held capture started at %0d, transform ended at %0d", start, transform_last));
    end
    model_transform();
    if (model_alarm_phases == 0) fail("test setup: the low threshold would not raise the alarm");
    wait_count(TRANSFORM_COUNT, 2, "transform");
    check_transform_time("second transform", cycles_second);
    if (cycles_second != cycles_first) fail($sformatf("transforms took %0d and %0d cycles", cycles_first, cycles_second));
    judge_spectrum_reads(after_clear, transform_first, transform_last, changed);
    check_spectrum("averages after the restart");
    alarm_rule = 1;
    check_alarm_registers("low threshold");
    read_register(CAPTURE_COUNT, value);
    if (value !== 32'd2) fail($sformatf("CAPTURE_COUNT %0d: the command while one was held was not ignored", value));

    // Clear the alarm
    alarm_rule = 2;
    set_register(COMMAND, 4, 0);
    model_alarm_phases = '0;
    alarm_rule = 0;
    check_alarm_registers("alarm clear");
    note($sformatf("largest band power %0d, %0d residuals dropped, transforms of %0d and %0d cycles",
                   largest_band, dropped_residuals, cycles_first, cycles_second));

    // Lose a spectrum read to cfg_rst_n while it waits for a clear pass,
    // at several distances from the clear pass's end
    for (int attempt = 0; attempt < 6; attempt++) lost_read_during_clear(attempt);
    check_spectrum("averages after the restarts");
  endtask

  // Lose a spectrum read that waits for the clear pass to cfg_rst_n, then read
  // the capture window at once. The lost read can still complete inside the
  // block while the capture read runs, and must not replace any of its words.
  task automatic lost_read_during_clear(int attempt);
    ReadTicket waiting;
    ReadTicket ticket;
    int request_cycle;

    // Restart while idle, then read the spectrum window during the clear pass
    write_register(COMMAND, 2);
    clear_spectrum_model();
    send_read(SPECTRUM_WINDOW + 16'(64 * attempt), 4, waiting);
    while (request_queue.size() != 0) @(posedge cfg_clk);
    repeat (6 + attempt) @(posedge cfg_clk);

    // Reset the configuration domain and read the capture window at once
    assert_cfg_reset();
    repeat (5) @(posedge cfg_clk);
    release_cfg_reset();
    if (!waiting.lost || waiting.done) fail($sformatf("attempt %0d: the spectrum read was answered before cfg_rst_n", attempt));
    send_read(CAPTURE_WINDOW + 16'(128 * attempt), 128, ticket);
    request_cycle = cycle;
    wait_ticket(ticket);
    check_window_read($sformatf("capture read after a read lost in the clear pass, attempt %0d", attempt), ticket, 1'b0);
    note($sformatf("attempt %0d: capture read sent in cycle %0d, done in cycle %0d", attempt, request_cycle, ticket.done_cycle));
  endtask

  task automatic check_reset_values(string label, logic [31:0] data[$], int request_cycle, int done_cycle);
    logic [31:0] expected [22];
    logic [31:0] mask [22];
    for (int i = 0; i < 22; i++) begin
      expected[i] = '0;
      mask[i] = '1;
    end
    expected[FIT_SHIFT] = 8;
    expected[SKEW_SCALE] = 4096;
    expected[SKEW_INTERVAL] = 512;
    expected[POWER_SHIFT] = 8;
    expected[AVG_SHIFT] = 3;
    expected[BAND_LO] = 1;
    expected[BAND_HI] = 63;
    expected[THRESHOLD_LO] = 32'hFFFF_FFFF;
    expected[THRESHOLD_HI] = 32'h3F;
    expected[CAPABILITY] = mac_lanes;
    mask[STATUS] = 32'hFFFF_FFF7;
    mask[SAMPLE_COUNT] = '0;
    if (data.size() != 22) begin
      fail($sformatf("%s: %0d registers read", label, data.size()));
      return;
    end
    for (int i = 0; i < 22; i++) begin
      if ((data[i] & mask[i]) !== expected[i]) fail($sformatf("%s: register %h reads %h, reset value %h", label, i, data[i], expected[i]));
    end
    if (int'(data[SAMPLE_COUNT]) < request_cycle || int'(data[SAMPLE_COUNT]) > done_cycle) begin
      fail($sformatf("%s: SAMPLE_COUNT %0d outside cycles %0d to %0d", label, data[SAMPLE_COUNT], request_cycle, done_cycle));
    end
  endtask

  task automatic read_all_registers(output logic [31:0] data[$], output int request_cycle, output int done_cycle);
    ReadTicket ticket;
    send_read(16'h0000, 22, ticket);
    wait_ticket(ticket);
    if (ticket.lost) fail("register read lost");
    data = ticket.data;
    request_cycle = ticket.request_cycle;
    done_cycle = ticket.done_cycle;
  endtask

  task automatic run_registers();
    logic [31:0] data[$];
    logic [31:0] value;
    logic [31:0] earlier;
    int request_cycle;
    int done_cycle;
    logic [15:0] writable [11] = '{CONTROL, PILOT_INDEX, SKEW_SCALE, SKEW_INTERVAL, POWER_SHIFT, AVG_SHIFT,
                                   BAND_LO, BAND_HI, THRESHOLD_LO, THRESHOLD_HI, FIT_SHIFT};
    logic [31:0] masks [11] = '{32'h1, 32'hF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'hF, 32'h3F, 32'h3F, 32'hFFFF_FFFF,
                                32'h3F, 32'hF};
    logic [15:0] read_only [9] = '{CAPABILITY, STATUS, ALARM_PHASES, CAPTURE_TIME, TRANSFORM_START,
                                   TRANSFORM_END, CAPTURE_COUNT, TRANSFORM_COUNT, SELF_TEST};
    logic [15:0] unmapped [12] = '{16'h000F, 16'h0017, 16'h001F, 16'h0020, 16'h0100, 16'h0FFF, 16'h1400,
                                   16'h1FFF, 16'h2400, 16'h3000, 16'h8000, 16'hFFFF};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A};

    start_bench();
    skew_checks_on = 1'b0;
    read_capability();
    wait_cycles(300);

    // Reset values
    read_all_registers(data, request_cycle, done_cycle);
    check_reset_values("after reset", data, request_cycle, done_cycle);
    for (int i = 0; i < 22; i++) begin
      read_register(16'(i), value);
      if (i != SAMPLE_COUNT && i != STATUS && value !== data[i]) fail($sformatf("register %h reads %h alone, %h in a block", i, value, data[i]));
    end
    note("reset values checked");

    // Read and write every field, FIT_SHIFT aside
    for (int r = 0; r < 10; r++) begin
      if (writable[r] == CONTROL) continue;
      foreach (patterns[j]) set_register(writable[r], patterns[j], patterns[j] & masks[r]);
      set_register(writable[r], 0, 0);
    end
    set_register(SKEW_INTERVAL, 100, 100);
    set_register(CONTROL, 32'hFFFF_FFFE, 0);
    note("read and write checked");

    // FIT_SHIFT stores the nearest value from 1 to 12
    for (int w = 0; w < 16; w++) set_fit_shift(w);
    set_fit_shift(8);
    note("FIT_SHIFT clamping checked");

    // Writes to read-only and unmapped addresses are ignored
    foreach (read_only[i]) begin
      read_register(read_only[i], earlier);
      write_register(read_only[i], 32'hFFFF_FFFF);
      read_register(read_only[i], value);
      if (read_only[i] == STATUS) value[CLEAR_BUSY] = earlier[CLEAR_BUSY];
      if (value !== earlier) fail($sformatf("read-only %h changed from %h to %h", read_only[i], earlier, value));
    end
    set_register(COMMAND, 4, 0);
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_register(unmapped[i], value);

      // 0x000F is ALARM_MASK from release 1.2, so it returns bits 15:0 of this
      // write (0x0000FFFF) where release 1.1 returned 0; clear it again at once
      if (unmapped[i] == ALARM_MASK) begin
        if (value !== alarm_mask_read(32'hFFFF_FFFF)) fail($sformatf("ALARM_MASK reads %h after writing FFFFFFFF", value));
        set_register(ALARM_MASK, 0, 0);
      end else if (value !== 0) begin
        fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
      end
    end
    read_register(SAMPLE_COUNT, earlier);
    wait_cycles(100);
    read_register(SAMPLE_COUNT, value);
    if (value - earlier < 100 || value - earlier > 200) fail($sformatf("SAMPLE_COUNT moved from %0d to %0d in about 100 cycles", earlier, value));
    note("read-only and unmapped addresses checked");

    // Capture once in continuous mode, cleared during the capture, and
    // send a capture command that the running capture must ignore
    set_register(CONTROL, 1, 1);
    write_register(COMMAND, 1);
    expect_status(CAPTURE_BUSY, 1'b1, "CAPTURE_BUSY");
    set_register(CONTROL, 0, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    expect_status(CAPTURE_HELD, 1'b0, "CAPTURE_HELD after a command during a capture");
    read_block(CAPTURE_WINDOW, 8, data);
    begin
      logic [31:0] garbage[$] = '{32'h1234_5678, 32'h9ABC_DEF0, 32'h0F0F_0F0F, 32'hF0F0_F0F0};
      logic [31:0] again[$];
      write_block(CAPTURE_WINDOW, garbage);
      write_block(16'h23FC, garbage);
      read_block(CAPTURE_WINDOW, 8, again);
      foreach (again[i]) if (again[i] !== data[i]) fail($sformatf("capture word %0d changed by a write", i));
      read_block(16'h23FC, 4, again);
      foreach (again[i]) if (again[i] !== 0) fail($sformatf("spectrum word %0d of phase 15 changed by a write: %h", 60 + i, again[i]));
    end
    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY");
    wait_cycles(600);
    read_register(CAPTURE_COUNT, value);
    if (value !== 1) fail($sformatf("CAPTURE_COUNT %0d after CONTINUOUS was cleared", value));
    note("window writes checked");

    // Reset values again after a core reset
    pulse_core_reset(20);
    wait (core_live);
    wait_cycles(300);
    read_all_registers(data, request_cycle, done_cycle);
    check_reset_values("after a second reset", data, request_cycle, done_cycle);
  endtask

  task automatic run_packets();
    logic [31:0] data[$];
    logic [31:0] value;
    RequestWord word;
    ReadTicket tickets [6];
    logic [15:0] addresses [6] = '{SKEW_SCALE, 16'h0000, SPECTRUM_WINDOW, 16'hFFFE, THRESHOLD_LO, 16'h1400};
    int counts [6] = '{1, 22, 64, 4, 2, 3};

    start_bench();
    skew_checks_on = 1'b0;
    read_capability();
    wait_cycles(300);

    // Multi-word write and read
    data = '{32'd3, 32'd1234, 32'd700, 32'd9, 32'd4, 32'd2, 32'd50};
    write_block(PILOT_INDEX, data);
    read_block(PILOT_INDEX, 7, data);
    if (!words_equal(data, '{32'd3, 32'd1234, 32'd700, 32'd9, 32'd4, 32'd2, 32'd50})) fail($sformatf("multi-word write and read: %p", data));
    note("multi-word write and read checked");

    // A header ends a write packet and is decoded
    push_word(1'b1, {4'h1, 12'd3, PILOT_INDEX}, null, word);
    push_word(1'b0, 32'd5, null, word);
    push_word(1'b0, 32'd2222, null, word);
    read_block(PILOT_INDEX, 4, data);
    if (!words_equal(data, '{32'd5, 32'd2222, 32'd700, 32'd9})) fail($sformatf("write cut by a header: %p", data));
    note("write packet ended by a header checked");

    // Words without a header, and packets of unknown opcodes, are dropped
    push_word(1'b0, {4'h2, 12'd0, SKEW_SCALE}, null, word);
    push_word(1'b0, {4'h1, 12'd0, SKEW_SCALE}, null, word);
    push_word(1'b0, 32'd77, null, word);
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (opcode == 1 || opcode == 2) continue;
      push_word(1'b1, {4'(opcode), 12'd1, SKEW_SCALE}, null, word);
      push_word(1'b0, {4'h2, 12'd0, SKEW_SCALE}, null, word);
      push_word(1'b0, {4'h1, 12'd0, SKEW_SCALE}, null, word);
    end
    send_read(PILOT_INDEX, 1, tickets[0]);
    push_word(1'b0, {4'h2, 12'd0, SKEW_SCALE}, null, word);
    read_block(SKEW_SCALE, 1, data);
    if (!tickets[0].done || tickets[0].data[0] !== 32'd5) fail("read before a dropped word");
    if (data[0] !== 32'd2222) fail($sformatf("SKEW_SCALE %0d after dropped words", data[0]));
    wait_cycles(200);
    if (outstanding.size() != 0 || response_open) fail("a dropped word was answered");
    note("dropped words checked");

    // Responses keep request order under back-pressure
    out_ready_mode = 1;
    request_gaps = 1'b1;
    foreach (tickets[i]) send_read(addresses[i], counts[i], tickets[i]);
    foreach (tickets[i]) wait_ticket(tickets[i]);
    if (tickets[0].data[0] !== 32'd2222) fail("ordered read 0");
    if (tickets[1].data[PILOT_INDEX] !== 32'd5 || tickets[1].data[CAPABILITY] !== mac_lanes) fail("ordered read 1");
    for (int i = 0; i < tickets[2].data.size(); i++) begin
      if (tickets[2].data[i] !== 0) fail($sformatf("spectrum word %0d reads %h after the clear pass", i, tickets[2].data[i]));
    end
    if (!words_equal(tickets[3].data, '{32'd0, 32'd0, 32'(mac_lanes), 32'd0})) fail($sformatf("wrapped read %p", tickets[3].data));
    if (!words_equal(tickets[4].data, '{32'hFFFF_FFFF, 32'h3F})) fail($sformatf("ordered read 4: %p", tickets[4].data));
    if (!words_equal(tickets[5].data, '{32'd0, 32'd0, 32'd0})) fail($sformatf("ordered read 5: %p", tickets[5].data));
    out_ready_mode = 0;
    request_gaps = 1'b0;
    note("response order checked");

    // A write wraps at 16 bits and skips read-only addresses
    data = '{32'hDEAD_BEEF, 32'h0000_0007, 32'd0};
    write_block(16'hFFFF, data);
    read_block(16'hFFFF, 3, data);
    if (!words_equal(data, '{32'd0, 32'(mac_lanes), 32'd0})) fail($sformatf("wrapped write %p", data));

    // The longest read
    read_block(SPECTRUM_WINDOW, 4096, data);
    foreach (data[i]) if (data[i] !== 0) begin
      fail($sformatf("word %0d of a 4096-word read at %h: %h", i, SPECTRUM_WINDOW, data[i]));
      break;
    end
    note("4096-word read checked");

    // Requests wait behind a response that is not taken, and ready falls
    out_ready_mode = 2;
    send_read(CAPTURE_WINDOW, 64, tickets[0]);
    ready_low_while_waiting = 0;
    for (int i = 0; i < 100; i++) begin
      push_word(1'b1, {4'h1, 12'd0, SKEW_SCALE}, null, word);
      push_word(1'b0, 32'(i), null, word);
    end
    wait_cycles(2000);
    if (ready_low_while_waiting == 0) fail("cfg_in_ready never fell while a response was held");
    if (request_queue.size() == 0) fail("all requests accepted while a response was held");
    out_ready_mode = 0;
    wait_ticket(tickets[0]);
    wait_moved(word);
    read_register(SKEW_SCALE, value);
    if (value !== 32'd99) fail($sformatf("SKEW_SCALE %0d after the queued writes", value));
    note($sformatf("back-pressure checked, ready low for %0d edges", ready_low_while_waiting));
  endtask

  task automatic run_core_reset();
    int start;
    logic [31:0] data[$];
    logic [31:0] value;
    int request_cycle;
    int done_cycle;
    RequestWord word;
    ReadTicket ticket;
    ReadTicket registers;

    start_bench();
    read_capability();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 5.0;
    set_pilot(1500.0, 0.0, 3, 5);
    set_tracked(pilot_timeline, PILOT_INDEX, 5);
    set_tracked(scale_timeline, SKEW_SCALE, 3000);
    wait_cycles(700);
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture before reset", start);
    model_transform();
    wait_cycles(131072 / mac_lanes / 16 + 200);

    // Phase 0 of the transform is done and its averages are not zero
    read_block(SPECTRUM_WINDOW, 64, data);
    foreach (data[k]) begin
      if (data[k] !== model_average[0][k]) fail($sformatf("phase 0 bin %0d: %0d, model %0d", k, data[k], model_average[0][k]));
    end

    // Reset between a header and its data
    push_word(1'b1, {4'h1, 12'd0, SKEW_SCALE}, null, word);
    wait_moved(word);
    repeat (20) @(posedge cfg_clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    note("rst_n asserted between a header and its data");
    repeat (3) @(posedge cfg_clk);
    push_word(1'b0, {4'h2, 12'd0, SKEW_SCALE}, null, word);
    send_read(16'h0000, 22, registers);
    send_read(SPECTRUM_WINDOW, 1024, ticket);
    wait_cycles(40);
    release_core_reset();
    wait_ticket(registers);
    if (registers.lost) fail("register read after reset lost");
    else check_reset_values("after reset between header and data", registers.data, registers.request_cycle, registers.done_cycle);
    if (outstanding.size() != 1) fail("the data word after reset was decoded as a header");

    // Reset during a read that waits for the clear pass
    while (cycle < 150) @(posedge clk);
    if (ticket.done || ticket.data.size() != 0) fail("spectrum read served during the clear pass");
    cut_allowed = 1'b1;
    pulse_core_reset(30);
    if (!ticket.lost) fail("a waiting read survived reset");

    // A spectrum read in the first cycle after reset waits for the new clear pass
    send_read(SPECTRUM_WINDOW + 16'd5, 16, ticket);
    send_read(16'h0000, 22, registers);
    wait_ticket(registers);
    if (ticket.lost || ticket.data.size() != 16) fail($sformatf("spectrum read after reset: %0d words", ticket.data.size()));
    foreach (ticket.data[i]) if (ticket.data[i] !== 0) fail($sformatf("spectrum word %0d after reset: %h", 5 + i, ticket.data[i]));
    if (registers.lost) fail("register read behind the spectrum read lost");
    else check_reset_values("behind the spectrum read", registers.data, registers.request_cycle, registers.done_cycle);

    // Reset while a long response is being sent, at four phases of cfg_clk,
    // from the capture window and then from the spectrum window
    for (int attempt = 0; attempt < 8; attempt++) begin
      out_ready_mode = 1;
      wait_cycles(300);
      send_read((attempt < 4) ? CAPTURE_WINDOW : SPECTRUM_WINDOW, 1024, ticket);
      while (!response_open || open_response.data.size() < 100) @(posedge cfg_clk);
      #(period_ns * 0.37 + 4.9 * (attempt % 4));
      rst_n = 1'b0;
      note("rst_n asserted during a response");
      repeat (3) @(posedge cfg_clk);
      send_read(16'h0000, 22, registers);
      wait_cycles(30);
      release_core_reset();
      out_ready_mode = 0;
      wait_ticket(registers);
      if (registers.lost) fail("register read in the first cycle after reset lost");
      else check_reset_values("first access after reset", registers.data, registers.request_cycle, registers.done_cycle);
    end
    if (responses_cut == 0) fail("no cut response seen");
    cut_allowed = 1'b0;
    note($sformatf("%0d responses cut by reset", responses_cut));

    // Fits, rounds, spectrum and captures start again from zero
    clear_spectrum_model();
    check_spectrum("averages after reset");
    while (cycle < 1400) @(posedge clk);
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture after reset", start);
    read_register(TRANSFORM_COUNT, value);
    if (value !== 0) fail($sformatf("TRANSFORM_COUNT %0d after reset", value));
  endtask

  task automatic run_cfg_reset();
    int start;
    logic [31:0] data[$];
    logic [31:0] kept [22];
    RequestWord word;
    ReadTicket ticket;
    ReadTicket registers;

    start_bench();
    read_capability();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 5.0;
    set_pilot(1500.0, 0.0, 3, 7);
    set_tracked(pilot_timeline, PILOT_INDEX, 7);
    set_tracked(scale_timeline, SKEW_SCALE, 5000);
    set_tracked(interval_timeline, SKEW_INTERVAL, 600);
    data = '{32'd6, 32'd2, 32'd3, 32'd40, 32'h1234_5678, 32'h5};
    write_block(POWER_SHIFT, data);
    wait_cycles(700);
    read_block(16'h0000, 22, data);
    foreach (data[i]) kept[i] = data[i];
    set_register(COMMAND, 1, 0);

    // Reset between a header and its data, during the capture
    push_word(1'b1, {4'h1, 12'd0, SKEW_SCALE}, null, word);
    wait_moved(word);
    repeat (10) @(posedge cfg_clk);
    assert_cfg_reset();
    push_word(1'b0, {4'h2, 12'd0, SKEW_SCALE}, null, word);
    send_read(16'h0000, 22, registers);
    repeat (5) @(posedge cfg_clk);
    release_cfg_reset();
    wait_ticket(registers);
    if (registers.lost) fail("register read after cfg_rst_n lost");
    if (outstanding.size() != 0) fail("the data word after cfg_rst_n was decoded as a header");
    for (int i = 0; i < 22; i++) begin
      if (i == STATUS || i == SAMPLE_COUNT || i == CAPTURE_COUNT || i == CAPTURE_TIME || i == TRANSFORM_START) continue;
      if (registers.data[i] !== kept[i]) fail($sformatf("register %h changed from %h to %h by cfg_rst_n", i, kept[i], registers.data[i]));
    end
    if (int'(registers.data[SAMPLE_COUNT]) < registers.request_cycle || int'(registers.data[SAMPLE_COUNT]) > registers.done_cycle) begin
      fail($sformatf("SAMPLE_COUNT %0d outside cycles %0d to %0d", registers.data[SAMPLE_COUNT], registers.request_cycle, registers.done_cycle));
    end

    // Reset while a long response is being sent
    out_ready_mode = 1;
    send_read(SPECTRUM_WINDOW, 1024, ticket);
    while (!response_open || open_response.data.size() < 100) @(posedge cfg_clk);
    cut_allowed = 1'b1;
    assert_cfg_reset();
    send_read(16'h0000, 22, registers);
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    out_ready_mode = 0;
    wait_ticket(registers);
    if (registers.lost) fail("register read in the first cycle after cfg_rst_n lost");
    if (responses_cut == 0) fail("no cut response seen");
    cut_allowed = 1'b0;
    for (int i = 0; i < 22; i++) begin
      if (i == STATUS || i == SAMPLE_COUNT || i == CAPTURE_COUNT || i == CAPTURE_TIME || i == TRANSFORM_START) continue;
      if (registers.data[i] !== kept[i]) fail($sformatf("register %h changed from %h to %h by cfg_rst_n", i, kept[i], registers.data[i]));
    end
    if (registers.data[CAPTURE_COUNT] !== 32'd1) fail($sformatf("CAPTURE_COUNT %0d after cfg_rst_n", registers.data[CAPTURE_COUNT]));

    // The capture and the fits went on through the reset
    check_capture("capture across cfg_rst_n", start);
    while (rounds_seen < 4) @(posedge clk);
  endtask

  task automatic run_skew();
    int changes = 0;
    int seen;
    int written_from;
    int landed;
    int scales [6] = '{0, 65535, 1, 8192, 12345, 4096};
    real base_skew [PHASES];

    start_bench();
    set_fit_shift(2);
    for (int p = 0; p < PHASES; p++) phase_offset[p] = 3.14159265358979 / 2.0 * real'(p % 4) + small_skew();
    set_pilot(1500.0, 0.0, 2, 0);

    // Step PILOT_INDEX through every value between rounds. The first ten
    // steps turn each lane a quarter further and end at full scale, the last
    // six keep small skews and vary SKEW_SCALE.
    for (int p = 0; p < PHASES; p++) base_skew[p] = small_skew();
    for (int tone = 1; tone <= 16; tone++) begin
      seen = rounds_seen;
      while (rounds_seen == seen) @(posedge clk);
      pilot_amplitude = (tone >= 8 && tone <= 10) ? 4000.0 : 1500.0;
      for (int p = 0; p < PHASES; p++) begin
        if (tone <= 10) begin
          phase_offset[p] = 3.14159265358979 * (0.25 + 0.5 * real'((tone + p) % 4)
                            - real'(((4 * tone + 1) * p) % 64) / 32.0);
          if (tone < 8) phase_offset[p] += base_skew[p];
        end else begin
          phase_offset[p] = base_skew[p];
        end
      end
      pilot_tone = tone % 16;
      set_tracked(pilot_timeline, PILOT_INDEX, tone % 16);
      if (tone >= 11) set_tracked(scale_timeline, SKEW_SCALE, scales[tone - 11]);
      note($sformatf("round %0d checked, PILOT_INDEX now %0d", rounds_seen, tone % 16));
    end
    if (largest_part < 262000) fail($sformatf("test setup: largest |I| or |Q| %0d, full scale not reached", largest_part));

    // SKEW_INTERVAL above, below and at its floor
    set_tracked(interval_timeline, SKEW_INTERVAL, 700);
    seen = rounds_seen;
    while (rounds_seen < seen + 3) @(posedge clk);
    set_tracked(interval_timeline, SKEW_INTERVAL, 100);
    seen = rounds_seen;
    while (rounds_seen < seen + 3) @(posedge clk);
    set_tracked(interval_timeline, SKEW_INTERVAL, 3000);
    seen = rounds_seen;
    while (rounds_seen < seen + 1) @(posedge clk);
    while (cycle < last_copy + 1500) @(posedge clk);

    // A smaller interval takes the next copy at once
    written_from = cycle;
    seen = rounds_seen;
    set_tracked(interval_timeline, SKEW_INTERVAL, 512);
    landed = cycle;
    while (rounds_seen == seen) @(posedge clk);
    if (last_copy < written_from || last_copy > landed + 1) fail($sformatf("copy after sample %0d, SKEW_INTERVAL 512 written between %0d and %0d", last_copy, written_from, landed));
    seen = rounds_seen;
    while (rounds_seen < seen + 2) @(posedge clk);

    for (int p = 0; p < PHASES; p++) begin
      if (quadrants_seen[p] != 4'hF) fail($sformatf("test setup: phase %0d saw quadrants %b only", p, quadrants_seen[p]));
    end
    note($sformatf("%0d skew rounds, %0d compared exactly, largest part %0d", rounds_seen, rounds_exact, largest_part));
    if (rounds_exact != rounds_seen) fail("some skew rounds were not compared");
  endtask

  task automatic run_extremes();
    int start;
    int seen;
    logic [31:0] data[$];

    // Long averaging keeps the fraction of a 100.9 mean
    start_bench();
    set_fit_shift(12);
    for (int p = 0; p < PHASES; p++) phase_offset[p] = 3.14159265358979 / 2.0 * real'(p % 4) + small_skew();
    set_pilot(1200.0, 100.9, 2, 0);
    while (rounds_seen < 2) @(posedge clk);

    // A window read sent during the capture waits for its last word
    write_register(COMMAND, 1);
    read_block(CAPTURE_WINDOW, WINDOW_WORDS, data);
    compare_capture("capture at FIT_SHIFT 12, read during the capture", data, start);
    seen = rounds_seen;
    while (rounds_seen < seen + 1) @(posedge clk);

    // Full-scale samples at both crossings of every quadrant pair
    signal_kind = SIGNAL_MUTED;
    pulse_core_reset(10);
    wait (core_live);
    seen = rounds_seen;
    set_fit_shift(4);
    signal_kind = SIGNAL_SQUARE;
    while (rounds_seen < seen + 1) @(posedge clk);
    saturated_falling = 0;
    saturated_other = 0;
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("full-scale capture", start);
    note($sformatf("%0d residuals saturated at a falling crossing, %0d elsewhere", saturated_falling, saturated_other));
    if (saturated_falling == 0 || saturated_other == 0) fail("test setup: full-scale cases not reached");
    if (rounds_exact != rounds_seen) fail("some skew rounds were not compared");
  endtask

  // Band powers that a transform of all-zero residuals will give
  function automatic void predict_quiet_bands(logic [3:0] average_shift, logic [5:0] band_lo, logic [5:0] band_hi,
                                           output band_t bands[PHASES]);
    power_t updated [BINS];
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < BINS; k++) updated[k] = average_update(model_average[p][k], '0, average_shift);
      bands[p] = band_power(updated, band_lo, band_hi);
    end
  endfunction

  // Pick the band power that has as many phases above it as below
  function automatic band_t middle_band(band_t bands[PHASES]);
    band_t sorted[$];
    foreach (bands[p]) sorted.push_back(bands[p]);
    sorted.sort();
    return sorted[PHASES / 2];
  endfunction

  function automatic bit means_quiet();
    for (int p = 0; p < PHASES; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (raw_residual(fit_difference('0, means[p][q])) != 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Write the transform settings and take them into the model
  task automatic set_transform(int power_shift, int average_shift, int band_lo, int band_hi, band_t threshold);
    logic [31:0] data[$];
    logic [31:0] expected[$];
    data = '{32'(power_shift), 32'(average_shift), 32'(band_lo), 32'(band_hi), threshold[31:0], 32'(threshold[37:32])};
    expected = data;
    write_block(POWER_SHIFT, data);
    read_block(POWER_SHIFT, 6, data);
    if (!words_equal(data, expected)) fail($sformatf("transform settings read %p, written %p", data, expected));
    model_power_shift = 5'(power_shift);
    model_average_shift = 4'(average_shift);
    model_band_lo = 6'(band_lo);
    model_band_hi = 6'(band_hi);
    model_threshold = threshold;
  endtask

  // Compare a window response word for word with the words at its addresses
  task automatic check_window_read(string label, ReadTicket ticket, bit spectrum);
    int offset = int'(ticket.header[15:0] & 16'h03FF);
    int wrong = 0;
    if (ticket.lost || ticket.data.size() != ticket.length) begin
      fail($sformatf("%s: %0d of %0d words", label, ticket.data.size(), ticket.length));
      return;
    end
    foreach (ticket.data[i]) begin
      int word = (offset + i) % WINDOW_WORDS;
      bit good;
      if (spectrum) begin
        good = ticket.data[i] === model_average[word / BINS][word % BINS];
      end else begin
        good = ticket.data[i] === captured[word];
      end
      if (!good) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("%s: word %0d (offset %0d) reads %h", label, i, word, ticket.data[i]));
      end
    end
    note($sformatf("%s: %0d words, %0d wrong", label, ticket.length, wrong));
  endtask

  task automatic run_band();
    int start;
    int cycles;
    int seen_set;
    band_t bands [PHASES];
    band_t middle;
    ReadTicket tickets [4];
    logic [15:0] capture_offsets [4] = '{16'd5, 16'd1000, 16'd333, 16'd640};
    int capture_counts [4] = '{300, 24, 190, 64};
    logic [15:0] spectrum_offsets [4] = '{16'd0, 16'd450, 16'd1020, 16'd128};
    int spectrum_counts [4] = '{64, 200, 4, 256};

    start_bench();
    read_capability();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);

    // Transform at a POWER_SHIFT with bit 2 set, below any threshold
    set_transform(12, 1, 5, 40, 38'h3F_FFFF_FFFF);
    wait_cycles(1200);
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("noisy capture", start);
    model_transform();

    // Mute the input so that the next captures hold only zeros
    signal_kind = SIGNAL_MUTED;

    // Send capture window reads back to back while the engine runs
    out_ready_mode = 1;
    foreach (tickets[i]) send_read(CAPTURE_WINDOW + capture_offsets[i], capture_counts[i], tickets[i]);
    foreach (tickets[i]) wait_ticket(tickets[i]);
    foreach (tickets[i]) check_window_read($sformatf("capture read %0d during the transform", i), tickets[i], 1'b0);

    // Hold the response stream during a long capture read, then take it at random
    out_ready_mode = 2;
    send_read(CAPTURE_WINDOW + 16'd200, 300, tickets[0]);
    wait_cycles(400);
    out_ready_mode = 1;
    wait_ticket(tickets[0]);
    out_ready_mode = 0;
    check_window_read("capture read under back-pressure during the transform", tickets[0], 1'b0);
    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY after the window reads");

    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("first transform", cycles);
    check_spectrum("averages at POWER_SHIFT 12 and AVG_SHIFT 1");
    check_alarm_registers("maximum threshold");

    // Hold the response stream during a long spectrum read, then take it at random
    out_ready_mode = 2;
    send_read(SPECTRUM_WINDOW + 16'd100, 600, tickets[0]);
    wait_cycles(400);
    out_ready_mode = 1;
    wait_ticket(tickets[0]);
    out_ready_mode = 0;
    check_window_read("spectrum read under back-pressure", tickets[0], 1'b1);

    // Hold a capture read in the same way with the engine idle
    out_ready_mode = 2;
    send_read(CAPTURE_WINDOW + 16'd700, 300, tickets[0]);
    wait_cycles(400);
    out_ready_mode = 1;
    wait_ticket(tickets[0]);
    out_ready_mode = 0;
    check_window_read("capture read under back-pressure", tickets[0], 1'b0);

    // Check that the fits have settled on the muted input
    if (!means_quiet()) fail("test setup: the fit means have not settled on the muted input");

    // Set the threshold one below the middle band power, which must set that phase
    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
    middle = middle_band(bands);
    if (middle == 0) fail("test setup: middle band power is 0");
    set_transform(9, 2, 0, 63, middle - 1);
    alarm_rule = 2;
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 2, "capture");
    check_capture("quiet capture", start);
    foreach (captured[i]) if (captured[i] != 0) begin
      fail("test setup: the quiet capture holds residuals");
      break;
    end
    model_transform();
    seen_set = $countones(model_alarm_phases);
    note($sformatf("threshold %0d, one below the middle band power; %0d phases must raise the alarm", middle - 1, seen_set));
    if (seen_set == 0 || seen_set == PHASES) fail("test setup: the threshold does not split the phases");

    // Send spectrum window reads back to back while the engine runs
    wait_cycles(131072 / mac_lanes / 3);
    out_ready_mode = 1;
    foreach (tickets[i]) send_read(SPECTRUM_WINDOW + spectrum_offsets[i], spectrum_counts[i], tickets[i]);
    foreach (tickets[i]) wait_ticket(tickets[i]);
    out_ready_mode = 0;

    wait_count(TRANSFORM_COUNT, 2, "transform");
    check_transform_time("second transform", cycles);
    foreach (tickets[i]) begin
      judge_window_during($sformatf("spectrum read %0d during the transform", i), tickets[i], transform_last, transform_last);
    end
    check_spectrum("averages of the quiet capture at AVG_SHIFT 2");
    check_alarm_registers("threshold one below a band power");
    alarm_rule = 1;

    // Clear the alarm
    alarm_rule = 2;
    set_register(COMMAND, 4, 0);
    model_alarm_phases = '0;
    alarm_rule = 0;
    check_alarm_registers("alarm clear");

    // Set the threshold equal to the middle band power, which must leave that phase clear
    predict_quiet_bands(4'd5, 6'd3, 6'd50, bands);
    middle = middle_band(bands);
    set_transform(10, 5, 3, 50, middle);
    alarm_rule = 2;
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 3, "capture");
    check_capture("second quiet capture", start);
    model_transform();
    seen_set = $countones(model_alarm_phases);
    note($sformatf("threshold %0d, equal to the middle band power; %0d phases must raise the alarm", middle, seen_set));
    if (seen_set == 0 || seen_set >= PHASES / 2 + 1) fail("test setup: the threshold does not split the phases");
    wait_count(TRANSFORM_COUNT, 3, "transform");
    check_transform_time("third transform", cycles);
    check_spectrum("averages of the quiet capture at AVG_SHIFT 5");
    check_alarm_registers("threshold equal to a band power");
    alarm_rule = 1;
  endtask

  // Request timing
  // A write applies at the core clock edge that ends a fixed number of cycles
  // after the cfg_clk edge at which its data word moves, plus one where that
  // edge falls late in the core cycle. The mask runs measure that step and then
  // place every timed write in the middle of the core cycle away from it.

  localparam int TIMING_POINTS = 4;

  int reference_cycle = 0;
  realtime reference_time = 0.0;
  real write_aim = 0.0;
  int write_offset = 0;
  int clear_delay = 0;

  task automatic take_reference();
    @(negedge clk);
    reference_cycle = cycle;
    reference_time = clk_rise_time;
  endtask

  function automatic realtime cycle_start(int number);
    return reference_time + real'(number - reference_cycle) * period_ns;
  endfunction

  // Queue a packet so that its last word moves at move_time, delaying the
  // cfg_clk edge before it by less than a period
  task automatic send_timed(logic [31:0] header, logic [31:0] data[$], realtime move_time, output RequestWord last);
    int count = data.size() + 1;
    int edges;
    real delay;
    while (request_queue.size() != 0 || cfg_in_valid) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #1;
    edges = int'($floor((move_time - cfg_rise_time) / CFG_PERIOD));
    delay = move_time - cfg_rise_time - CFG_PERIOD * real'(edges);
    if (edges < count + 1) begin
      fail($sformatf("test setup: packet %h planned for %0.3f ns, too close", header, move_time));
      edges = count + 1;
    end

    // Present the first word two edges ahead of the one at which it moves
    repeat (edges - count - 1) @(posedge cfg_clk);
    #1;
    push_word(1'b1, header, null, last);
    foreach (data[i]) push_word(1'b0, data[i], null, last);
    repeat (count) @(posedge cfg_clk);
    #1;
    cfg_delay_ns = delay;
    wait_moved(last);
    if (last.moved_time < move_time - 0.002 || last.moved_time > move_time + 0.002) begin
      fail($sformatf("test setup: packet %h moved at %0.3f ns, planned %0.3f ns", header, last.moved_time, move_time));
    end
  endtask

  // Write one register so that the write applies at the clock edge that ends the given cycle
  task automatic write_at(logic [15:0] address, logic [31:0] value, int applied);
    RequestWord word;
    if (address == COMMAND && value[2]) flag_timed_clear(applied);
    send_timed({4'h1, 12'd0, address}, '{value}, cycle_start(applied - write_offset) + write_aim, word);
  endtask

  // Measure the step from the skew copies that writes of SKEW_INTERVAL 512 take at
  // once. A write that applies at the edge ending cycle w is compared from sample
  // w + 1 on, which takes the copy after sample w + 1.
  task automatic measure_write_timing();
    int offsets [TIMING_POINTS];
    int steps = 0;
    int step_after = -1;
    real middle;
    RequestWord word;
    set_register(SKEW_INTERVAL, 65535, 65535);
    for (int i = 0; i < TIMING_POINTS; i++) begin
      int seen;
      int target;
      wait_cycles(1000);
      take_reference();
      target = cycle + 60;
      seen = rounds_seen;
      send_timed({4'h1, 12'd0, SKEW_INTERVAL}, '{32'd512},
                 cycle_start(target) + period_ns * (real'(i) + 0.5) / real'(TIMING_POINTS), word);
      set_register(SKEW_INTERVAL, 65535, 65535);
      while (rounds_seen == seen) @(posedge clk);
      offsets[i] = last_copy - 1 - target;
      note($sformatf("write moved %0.3f of a cycle into cycle %0d applies at the end of cycle %0d",
                     (real'(i) + 0.5) / real'(TIMING_POINTS), target, last_copy - 1));
    end

    // Expect at most one step of one cycle, and aim half a cycle away from it
    for (int i = 1; i < TIMING_POINTS; i++) begin
      if (offsets[i] == offsets[i - 1] + 1) begin
        steps++;
        step_after = i - 1;
      end else if (offsets[i] != offsets[i - 1]) begin
        steps += 2;
      end
    end
    if (steps > 1) fail($sformatf("test setup: write timing offsets %p have no single step", offsets));
    if (step_after < 0) begin
      write_aim = period_ns / 2.0;
      write_offset = offsets[0];
    end else begin
      middle = period_ns * real'(step_after + 1) / real'(TIMING_POINTS);
      write_aim = (middle < period_ns / 2.0) ? middle + period_ns / 2.0 : middle - period_ns / 2.0;
      write_offset = (middle < period_ns / 2.0) ? offsets[TIMING_POINTS - 1] : offsets[0];
    end
    write_aim = $floor(write_aim * 1000.0) / 1000.0;
    note($sformatf("timed writes move %0.3f ns into a cycle and apply %0d cycles later", write_aim, write_offset));
  endtask

  // Alarm timing

  int phase_cycles = 8192;
  int start_delay = 0;
  int transform_length = 0;
  int compare_delay = 0;

  // Cycle in which alarm rises for a phase that raises it
  function automatic int alarm_cycle(int transform_start, int phase);
    return transform_start + (phase + 1) * phase_cycles + compare_delay;
  endfunction

  function automatic int next_transform_start(int transform_start);
    int last = transform_start + transform_length - 1;
    return (((last >> 2) + 1) << 2) + start_delay;
  endfunction

  function automatic string edges_in(int events[$], int from, int to);
    string text = "";
    foreach (events[i]) if (events[i] >= from && events[i] <= to) text = {text, $sformatf(" %0d", events[i])};
    return text;
  endfunction

  function automatic string cycle_list(int first, int second);
    string text = "";
    if (first >= 0) text = $sformatf(" %0d", first);
    if (second >= 0) text = {text, $sformatf(" %0d", second)};
    return text;
  endfunction

  // Wait for the end of a window, then compare the cycles in which alarm rose and fell
  task automatic check_alarm_edges(string label, int from, int to, string rises, string falls);
    while (cycle <= to) @(negedge clk);
    if (edges_in(alarm_rises, from, to) != rises || edges_in(alarm_falls, from, to) != falls) begin
      fail($sformatf("%s: in cycles %0d to %0d alarm rose in {%s} and fell in {%s}, expected {%s} and {%s}", label,
                     from, to, edges_in(alarm_rises, from, to), edges_in(alarm_falls, from, to), rises, falls));
    end else begin
      note($sformatf("%s: alarm rose in {%s} and fell in {%s}", label, rises, falls));
    end
  endtask

  task automatic expect_alarm_phases(string label, logic [15:0] expected);
    logic [31:0] value;
    read_register(ALARM_PHASES, value);
    if (value !== {16'd0, expected}) begin
      fail($sformatf("%s: ALARM_PHASES %h, expected %h", label, value, expected));
    end
    read_register(STATUS, value);
    if (value[ALARM] !== (expected != 0)) fail($sformatf("%s: STATUS.ALARM %b", label, value[ALARM]));
    if (alarm !== (expected != 0)) fail($sformatf("%s: alarm %b", label, alarm));
  endtask

  // Clear the alarm and wait until the port shows it
  task automatic clear_alarm();
    set_register(COMMAND, 4, 0);
    model_alarm_phases = '0;
    while (alarm_seen) @(negedge clk);
  endtask

  task automatic set_mask(logic [31:0] value);
    set_register(ALARM_MASK, value, alarm_mask_read(value));
  endtask

  function automatic int lowest_bit(logic [15:0] bits);
    for (int p = 0; p < PHASES; p++) if (bits[p]) return p;
    return -1;
  endfunction

  // Compare part of the spectrum window with the model, word for word
  task automatic check_spectrum_part(string label, int first_phase);
    ReadTicket ticket;
    send_read(SPECTRUM_WINDOW + 16'(first_phase * BINS), (PHASES - first_phase) * BINS, ticket);
    wait_ticket(ticket);
    check_window_read(label, ticket, 1'b1);
  endtask

  // Find a mask with the bits in ones set and those in zeros clear, under which
  // some raising phases are masked and some not, and which gives another result
  // than the mask before it
  function automatic logic [15:0] choose_mask(logic [15:0] raising, logic [15:0] previous, logic [15:0] ones,
                                              logic [15:0] zeros);
    logic [15:0] candidate = 16'h3C3D;
    for (int attempt = 0; attempt < 200; attempt++) begin
      candidate = {candidate[14:0], candidate[15] ^ candidate[13] ^ candidate[12] ^ candidate[10]};
      candidate = (candidate | ones) & ~zeros;
      if ((raising & candidate) != 0 && (raising & ~candidate) != 0
          && (raising & ~candidate) != (raising & ~previous)) return candidate;
    end
    return '0;
  endfunction

  // Read TRANSFORM_COUNT back to back from the given cycle until the transform
  // ends, so that the start of the next one is known before it comes
  task automatic wait_transform_end(int from, int count, output int first, output int last);
    logic [31:0] value;
    logic [31:0] data[$];
    while (cycle < from) @(posedge clk);
    do read_register(TRANSFORM_COUNT, value); while (value[15:0] < count);
    flag_settle(cycle);
    read_block(TRANSFORM_START, 2, data);
    first = int'(data[0]);
    last = int'(data[1]);
    note($sformatf("transform %0d ran from cycle %0d to %0d, seen in cycle %0d", count, first, last, cycle));
    if (last - first + 1 < 131072 / mac_lanes || last - first + 1 > 131072 / mac_lanes + 64) begin
      fail($sformatf("transform %0d took %0d cycles", count, last - first + 1));
    end
  endtask

  // STATUS.MASKED_OVER model
  // Each change of the flag is known to land in some cycle of a window, given
  // in the cycles in which alarm shows a set or a clear. Changes with
  // overlapping windows can land in either order, so a read allows every value
  // that some order gives. A read is served in some cycle between its request
  // and its response, which the ports do not show, so it is checked against
  // that window. The flag sets and clears at the edges at which the engine's
  // alarm does, and alarm and STATUS.ALARM may follow one cycle later, so a
  // read may also see a change one cycle before alarm shows it.

  function automatic int flag_count();
    return flag_changes.size();
  endfunction

  function automatic void flag_reset();
    flag_changes.delete();
    flag_transform_first = 0;
    flag_last_clear = -1;
  endfunction

  function automatic void flag_change(logic value, int earliest, int latest, int phase);
    flag_change_t change;
    change.value = value;
    change.earliest = earliest;
    change.latest = latest;
    change.phase = phase;
    flag_changes.push_back(change);
  endfunction

  // Sets of the transform just modeled, each in the compare of its phase. Until
  // the run knows when that compare comes, it may come from the end of the
  // capture window until the transform is seen to end.
  function automatic void flag_transform_sets();
    flag_transform_first = flag_changes.size();
    for (int p = 0; p < PHASES; p++) begin
      if (model_masked_over[p]) flag_change(1'b1, model_capture_start + 256, UNCONFIRMED, p);
    end
  endfunction

  // Place the sets of that transform once the cycle is known in which phase 0's
  // compare raises alarm, or would raise it
  function automatic void flag_anchor(int zero_rise);
    for (int i = flag_transform_first; i < flag_changes.size(); i++) begin
      if (flag_changes[i].phase < 0) continue;
      flag_changes[i].earliest = zero_rise + flag_changes[i].phase * phase_cycles;
      flag_changes[i].latest = flag_changes[i].earliest;
    end
  endfunction

  function automatic void flag_settle(int bound);
    foreach (flag_changes[i]) begin
      if (flag_changes[i].phase >= 0 && flag_changes[i].latest == UNCONFIRMED) flag_changes[i].latest = bound;
    end
  endfunction

  function automatic void flag_land(int index, int landed);
    if (index < 0 || index >= flag_changes.size()) return;
    flag_changes[index].earliest = landed;
    flag_changes[index].latest = landed;
  endfunction

  // An alarm clear written in a packet lands before the read that follows it is answered
  function automatic void note_clear_writes(logic [15:0] address, logic [31:0] data[$]);
    foreach (data[i]) begin
      if (16'(address + 16'(i)) == COMMAND && data[i][2]) begin
        flag_change(1'b0, cycle, UNCONFIRMED, -1);
        flag_last_clear = flag_changes.size() - 1;
      end
    end
  endfunction

  function automatic void flag_bound_clears(int first, int bound);
    for (int i = first; i < flag_changes.size(); i++) begin
      if (flag_changes[i].phase < 0 && flag_changes[i].latest == UNCONFIRMED) flag_changes[i].latest = bound;
    end
  endfunction

  // A timed clear lands where it lowers alarm, once that delay has been measured
  function automatic void flag_timed_clear(int applied);
    if (clear_delay > 0) flag_change(1'b0, applied + clear_delay, applied + clear_delay, -1);
    else flag_change(1'b0, applied, UNCONFIRMED, -1);
    flag_last_clear = flag_changes.size() - 1;
  endfunction

  // Bit v of the result is set where a read served in cycles from to to may return v
  function automatic logic [1:0] flag_allowed(int from, int to);
    logic [1:0] allowed = '0;
    bit before_all = 1'b1;
    foreach (flag_changes[j]) if (flag_changes[j].latest <= from) before_all = 1'b0;
    if (before_all) allowed[0] = 1'b1;
    foreach (flag_changes[i]) begin
      bit last = flag_changes[i].earliest <= to;

      // A change that surely landed before the read and surely after this one
      // hides it. One that lands in this one's last cycle or later also hides
      // it where the two in one cycle give the other value, as a set hides a clear.
      foreach (flag_changes[j]) begin
        logic both;
        if (j == i || flag_changes[j].latest > from) continue;
        both = masked_over_next(1'b0, flag_changes[i].value || flag_changes[j].value,
                                !flag_changes[i].value || !flag_changes[j].value);
        if (flag_changes[j].earliest > flag_changes[i].latest) last = 1'b0;
        if (flag_changes[j].earliest == flag_changes[i].latest && both != flag_changes[i].value) last = 1'b0;
      end
      if (last) allowed[flag_changes[i].value] = 1'b1;
    end
    return allowed;
  endfunction

  function automatic void check_status_word(string label, logic [31:0] value, int from, int to);
    logic [1:0] allowed = flag_allowed(from, to + 1);
    status_words++;
    if (allowed != 2'b11) status_words_exact++;
    if (value[31:8] !== '0) fail($sformatf("%s: STATUS %h has unused bits set", label, value));
    if (value[SELF_TEST_BUSY] !== 1'b0 && !self_test_may_run(from, to)) fail($sformatf("%s in cycles %0d to %0d: STATUS %h, SELF_TEST_BUSY set with no self-test running", label, from, to, value));
    if (!(value[MASKED_OVER] === 1'b1 && allowed[1]) && !(value[MASKED_OVER] === 1'b0 && allowed[0])) begin
      fail($sformatf("%s in cycles %0d to %0d: STATUS %h, MASKED_OVER must be %s", label, from, to, value,
                     (allowed == 2'b01) ? "0" : (allowed == 2'b10) ? "1" : "0 or 1"));
    end
  endfunction

  // Check the STATUS word of every response that holds one
  function automatic void check_status_words(ReadTicket ticket);
    foreach (ticket.data[i]) begin
      if (16'(ticket.header[15:0] + 16'(i)) != STATUS) continue;
      check_status_word($sformatf("read %h", ticket.header), ticket.data[i], ticket.request_cycle, ticket.done_cycle);
    end
  endfunction

  task automatic run_mask();
    int start;
    int first_start;
    int first_end;
    int second_start;
    int second_end;
    int third_start;
    int rise;
    int zero_rise;
    ReadTicket during;
    int fall;
    int seen_falls;
    int window;
    int clear_cycle;
    int shots [6] = '{3, 5, 8, 9, 11, 13};
    logic [31:0] value;
    logic [15:0] first_mask = 16'hAAAA;
    logic [15:0] second_mask;
    logic [15:0] late_mask;
    logic [15:0] early_mask;
    logic [15:0] raising = '0;
    logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'hFFFF_0000, 32'h0000_0000};
    band_t bands [PHASES];
    band_t middle;

    start_bench();
    skew_checks_on = 1'b0;
    alarm_rule = 2;
    read_capability();
    phase_cycles = 8192 / mac_lanes;
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);

    // Reset value, then bits 15:0 read back and bits 31:16 read 0
    read_register(ALARM_MASK, value);
    if (value !== 0) fail($sformatf("ALARM_MASK reads %h after reset", value));
    foreach (patterns[i]) set_mask(patterns[i]);
    note("ALARM_MASK reset value and fields checked");

    measure_write_timing();

    // Transform 1: odd phases masked, every phase above a threshold of 0
    set_transform(8, 2, 1, 63, '0);
    set_mask(first_mask);
    model_alarm_mask = first_mask;
    set_register(COMMAND, 1, 0);
    set_register(CONTROL, 1, 1);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture 1", start);
    model_transform();
    if (model_raised != ~first_mask) fail($sformatf("test setup: transform 1 raises %h", model_raised));

    // Transform 2 settings: a quiet capture, with the threshold one below its middle
    // band power. Its mask has bit 8 set, because it is written after phase 8
    // raised the alarm, and bits 1 and 0 set as 0 and 1 for transform 3.
    signal_kind = SIGNAL_MUTED;
    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
    middle = middle_band(bands);
    set_transform(8, 2, 0, 63, middle - 1);
    for (int p = 0; p < PHASES; p++) raising[p] = bands[p] > model_threshold;
    second_mask = choose_mask(raising, first_mask, 16'h0101, 16'h0002);
    if (second_mask == 0 || ((second_mask ^ first_mask) & 16'hFE00) == 0) begin
      fail($sformatf("test setup: no mask fits the quiet phases %h", raising));
    end
    note($sformatf("transform 2 will raise %h unmasked, and take mask %h", raising, second_mask));

    // Phase 0 raises the alarm first, and a clear placed soon after gives the
    // clear's delay to the port. Masked phase 1 must not raise it again.
    while (alarm_rises.size() == 0 && cycle < start + 4 * phase_cycles) @(negedge clk);
    if (alarm_rises.size() == 0) begin
      fail("alarm did not rise in transform 1");
      return;
    end
    zero_rise = alarm_rises[0];
    flag_anchor(zero_rise);
    take_reference();
    clear_cycle = cycle + 40;
    seen_falls = alarm_falls.size();
    write_at(COMMAND, 4, clear_cycle);
    while (alarm_falls.size() == seen_falls && cycle < clear_cycle + 100) @(negedge clk);
    if (alarm_falls.size() == seen_falls) begin
      fail("an alarm clear did not lower alarm");
      return;
    end
    clear_delay = alarm_falls[seen_falls] - clear_cycle;
    flag_land(flag_last_clear, clear_cycle + clear_delay);
    note($sformatf("a clear applied in cycle %0d lowers alarm in cycle %0d", clear_cycle, alarm_falls[seen_falls]));
    check_alarm_edges("transform 1 up to phase 2", start, zero_rise + 2 * phase_cycles,
                      cycle_list(zero_rise, zero_rise + 2 * phase_cycles), cycle_list(clear_cycle + clear_delay, -1));
    window = zero_rise + 2 * phase_cycles + 1;

    // Place an alarm clear in the cycle of odd phases' compares, where the alarm
    // must fall and stay low. Phase 8 raises the alarm in the cycle of its own
    // clear, with the alarm still set by phase 6, so the alarm must stay set and
    // ALARM_PHASES must lose bit 6 and keep bit 8 alone.
    foreach (shots[i]) begin
      int phase = shots[i];
      int target = zero_rise + phase * phase_cycles;
      int next = target + phase_cycles;
      string label = $sformatf("clear in the cycle of phase %0d's compare", phase);

      // Check the earlier bit that the clear in phase 8's set must empty
      if (phase == 8) expect_alarm_phases("phase 6 raised the alarm before phase 8's clear", 16'h0040);

      write_at(COMMAND, 4, target - clear_delay);
      if (phase == 8) begin
        check_alarm_edges(label, window, target + 1, "", "");
        expect_alarm_phases(label, 16'h0100);

        // Setting bit 8 of the mask clears neither alarm nor ALARM_PHASES, and
        // the running transform keeps its mask for phases 9 to 15
        set_mask(second_mask);
        expect_alarm_phases("mask bit 8 set while phase 8 raised the alarm", 16'h0100);
        window = target + 2;
        continue;
      end
      while (cycle <= target + 1) @(negedge clk);
      expect_alarm_phases(label, '0);
      check_alarm_edges(label, window, next, cycle_list(next, -1), cycle_list(target, -1));
      window = next + 1;
    end

    // The next transform starts a fixed delay after the frame that follows this
    // one's end. A write that applies at the edge that ends its first cycle is not taken.
    wait_transform_end(zero_rise + 15 * phase_cycles - 300, 1, first_start, first_end);
    start_delay = first_start - start;
    transform_length = first_end - first_start + 1;
    compare_delay = zero_rise - alarm_cycle(first_start, 0);
    second_start = next_transform_start(first_start);
    late_mask = ~second_mask;
    write_at(ALARM_MASK, {16'h5A5A, late_mask}, second_start);
    note($sformatf("transform starts %0d cycles after its capture; alarm rises %0d cycles after a phase's groups",
                   start_delay, compare_delay));
    check_alarm_edges("end of transform 1", window, cycle, "", "");
    expect_alarm_phases("after transform 1", 16'h4000);
    clear_alarm();
    fall = alarm_falls[$];
    read_register(ALARM_MASK, value);
    if (value !== {16'd0, late_mask}) fail($sformatf("ALARM_MASK reads %h, written %h", value, late_mask));

    // Averages of transform 1, masked phases included, before transform 2 reaches them
    check_spectrum_part("averages of transform 1, phases 1 to 15", 1);

    // Transform 2 took the mask written during transform 1, and its band powers
    // decide the alarm exactly
    model_alarm_mask = second_mask;
    check_capture("capture 2", start);
    if (start + start_delay != second_start) fail($sformatf("capture 2 started at %0d, expected %0d", start, second_start - start_delay));
    foreach (captured[i]) if (captured[i] != 0) begin
      fail("test setup: capture 2 holds residuals");
      break;
    end
    model_transform();
    flag_anchor(alarm_cycle(second_start, 0));
    if (model_raised != (raising & ~second_mask)) fail($sformatf("test setup: transform 2 raises %h", model_raised));
    read_during_transform(during);

    // Transform 3 settings: every phase above the threshold
    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
    if (bands[0] == 0 || bands[1] == 0) fail("test setup: transform 3 leaves a band power of 0");
    set_transform(8, 2, 0, 63, '0);

    // A write that applies one edge before transform 3's first cycle is taken
    third_start = next_transform_start(second_start);
    early_mask = second_mask;
    write_at(ALARM_MASK, {16'hFFFF, early_mask}, third_start - 1);
    wait_transform_end(third_start - 500, 2, second_start, second_end);
    if (second_start != next_transform_start(first_start)) fail("transform 2 did not start in the cycle expected");
    judge_window_during("averages during transform 2", during, second_end, second_end);
    rise = alarm_cycle(second_start, lowest_bit(model_raised));
    check_alarm_edges("transform 2", fall + 1, cycle, cycle_list(rise, -1), "");
    expect_alarm_phases("after transform 2", model_raised);
    clear_alarm();
    fall = alarm_falls[$];

    // Transform 3 masks phase 0 and not phase 1, which the mask before the write does the other way
    check_capture("capture 3", start);
    model_alarm_mask = early_mask;
    model_transform();
    flag_anchor(alarm_cycle(third_start, 0));
    if (model_raised[1:0] != 2'b10) fail($sformatf("test setup: transform 3 raises %h", model_raised));
    rise = alarm_cycle(third_start, 1);
    check_alarm_edges("transform 3 up to phase 1", fall + 1, rise, cycle_list(rise, -1), "");
    expect_alarm_phases("transform 3 after phase 1", 16'h0002);
    read_during_transform(during);
    judge_window_during("averages during transform 3", during, third_start + 131072 / mac_lanes - 1,
                        third_start + 131072 / mac_lanes + 63);
    set_register(CONTROL, 0, 0);
  endtask

  task automatic read_during_transform(output ReadTicket ticket);
    send_read(SPECTRUM_WINDOW, WINDOW_WORDS, ticket);
    wait_ticket(ticket);
  endtask

  task automatic check_mask_read(string label, ReadTicket ticket, logic [15:0] expected);
    if (ticket.lost || ticket.data.size() != 1) begin
      fail($sformatf("%s: read of ALARM_MASK lost", label));
    end else if (ticket.data[0] !== {16'd0, expected}) begin
      fail($sformatf("%s: ALARM_MASK reads %h, expected %h", label, ticket.data[0], expected));
    end else begin
      note($sformatf("%s: ALARM_MASK reads %h", label, ticket.data[0]));
    end
  endtask

  // Hold the response stream back at random until a long read is well under way
  task automatic start_long_read(logic [15:0] address, output ReadTicket ticket);
    out_ready_mode = 1;
    send_read(address, 1024, ticket);
    while (!response_open || open_response.data.size() < 100) @(posedge cfg_clk);
    cut_allowed = 1'b1;
  endtask

  task automatic queue_mask_write(logic [31:0] value);
    RequestWord word;
    push_word(1'b1, {4'h1, 12'd0, ALARM_MASK}, null, word);
    push_word(1'b0, value, null, word);
  endtask

  task automatic run_mask_reset();
    int start;
    int rise;
    logic [15:0] taken_mask = 16'h8001;
    ReadTicket ticket;
    ReadTicket first;
    ReadTicket second;
    ReadTicket registers;

    start_bench();
    skew_checks_on = 1'b0;
    alarm_rule = 2;
    read_capability();
    phase_cycles = 8192 / mac_lanes;
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);

    // Every phase above the threshold, phase 0 masked
    set_transform(8, 2, 1, 63, '0);
    set_mask(taken_mask);
    model_alarm_mask = taken_mask;
    wait_cycles(1200);
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture", start);
    model_transform();
    if (model_raised != ~taken_mask) fail($sformatf("test setup: the transform raises %h", model_raised));

    // cfg_rst_n alone during the transform and a long response; the first
    // requests after it read the kept mask, then write and read it
    start_long_read(SPECTRUM_WINDOW, ticket);
    assert_cfg_reset();
    send_read(ALARM_MASK, 1, first);
    queue_mask_write(32'hFFFF_0002);
    send_read(ALARM_MASK, 1, second);
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    out_ready_mode = 0;
    wait_ticket(second);
    check_mask_read("first request after cfg_rst_n", first, taken_mask);
    check_mask_read("after a write behind it", second, 16'h0002);

    // Again with the write as the first request
    start_long_read(CAPTURE_WINDOW, ticket);
    assert_cfg_reset();
    queue_mask_write(32'h0000_0006);
    send_read(ALARM_MASK, 1, second);
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    out_ready_mode = 0;
    wait_ticket(second);
    cut_allowed = 1'b0;
    check_mask_read("write as the first request after cfg_rst_n", second, 16'h0006);
    if (responses_cut < 2) fail($sformatf("test setup: %0d responses cut by cfg_rst_n", responses_cut));

    // The transform keeps the mask it took, so phase 1 raises the alarm first.
    // Count whole phases of groups after the capture window to find the phase that raised it
    while (alarm_rises.size() == 0 && cycle < start + 4 * phase_cycles) @(negedge clk);
    if (alarm_rises.size() == 0) begin
      fail("alarm did not rise");
    end else begin
      rise = alarm_rises[0];
      note($sformatf("alarm rose in cycle %0d, in the compare of phase %0d", rise, (rise - start - 256) / phase_cycles - 1));
      if ((rise - start - 256) / phase_cycles - 1 != 1) fail("the first alarm did not come from phase 1");
      else flag_anchor(rise - phase_cycles);
    end
    expect_alarm_phases("after phase 1", 16'h0002);

    // rst_n alone during the transform and a long response; the first requests
    // after it read the reset values, then write and read the mask
    start_long_read(CAPTURE_WINDOW, ticket);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    note("rst_n asserted during the transform");
    repeat (3) @(posedge cfg_clk);
    send_read(ALARM_MASK, 1, first);
    send_read(16'h0000, 22, registers);
    queue_mask_write(32'h0000_0003);
    send_read(ALARM_MASK, 1, second);
    wait_cycles(30);
    release_core_reset();
    out_ready_mode = 0;
    wait_ticket(second);
    check_mask_read("first request after rst_n", first, '0);
    if (registers.lost) fail("register read after rst_n lost");
    else check_reset_values("after rst_n", registers.data, registers.request_cycle, registers.done_cycle);
    check_mask_read("after a write behind it", second, 16'h0003);
    if (alarm !== 1'b0) fail("alarm set after rst_n");
    cut_allowed = 1'b0;

    // Again during a new transform, with the write as the first request
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture after rst_n");
    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY after the capture");
    start_long_read(SPECTRUM_WINDOW, ticket);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    note("rst_n asserted during the transform");
    repeat (3) @(posedge cfg_clk);
    queue_mask_write(32'h0001_0005);
    send_read(ALARM_MASK, 1, second);
    wait_cycles(30);
    release_core_reset();
    out_ready_mode = 0;
    wait_ticket(second);
    cut_allowed = 1'b0;
    check_mask_read("write as the first request after rst_n", second, 16'h0005);
  endtask

  // Read STATUS and compare MASKED_OVER and ALARM with what the run expects
  task automatic expect_masked_over(string label, logic flag, logic alarm_bit);
    logic [31:0] value;
    read_register(STATUS, value);
    if (value[MASKED_OVER] !== flag || value[ALARM] !== alarm_bit) begin
      fail($sformatf("%s: STATUS %h, expected MASKED_OVER %b and ALARM %b", label, value, flag, alarm_bit));
    end else begin
      note($sformatf("%s: MASKED_OVER %b, ALARM %b", label, flag, alarm_bit));
    end
  endtask

  // Read STATUS back to back from 150 cycles before the cycle in which alarm
  // shows a change, or would show it, until a read is requested 20 cycles after
  // it. The ports show only the cycles in which a read was requested and
  // answered, not the cycle in which it was served, and MASKED_OVER may change
  // one cycle before alarm. A read that spans those two cycles may return
  // either value. Every read answered before them must return the old value,
  // every read requested after them the new one, and no read may return the
  // old value after one has returned the new.
  task automatic read_status_across(string label, int change, logic previous, logic alarm_bit);
    ReadTicket ticket;
    logic [31:0] value;
    int early = 0;
    int across = 0;
    int across_new = 0;
    int late = 0;
    bit changed = 1'b0;
    string span = $sformatf("cycles %0d and %0d", change - 1, change);
    while (cycle < change - 150) @(posedge clk);
    do begin
      send_read(STATUS, 1, ticket);
      wait_ticket(ticket);
      if (ticket.lost || ticket.data.size() != 1) begin
        fail($sformatf("%s: STATUS read lost", label));
        return;
      end
      value = ticket.data[0];
      if (value[ALARM] !== alarm_bit) begin
        fail($sformatf("%s: STATUS %h in cycles %0d to %0d, ALARM must be %b", label, value, ticket.request_cycle,
                       ticket.done_cycle, alarm_bit));
      end
      if (ticket.done_cycle < change - 1) begin
        early++;
        if (value[MASKED_OVER] !== previous) begin
          fail($sformatf("%s: STATUS %h in cycles %0d to %0d, before %s", label, value, ticket.request_cycle,
                         ticket.done_cycle, span));
        end
      end else if (ticket.request_cycle >= change) begin
        late++;
        if (value[MASKED_OVER] !== !previous) begin
          fail($sformatf("%s: STATUS %h in cycles %0d to %0d, after %s", label, value, ticket.request_cycle,
                         ticket.done_cycle, span));
        end
      end else begin
        across++;
        if (value[MASKED_OVER] === !previous) across_new++;
        note($sformatf("%s: STATUS %h in cycles %0d to %0d, across %s", label, value, ticket.request_cycle,
                       ticket.done_cycle, span));
      end
      if (value[MASKED_OVER] === !previous) begin
        changed = 1'b1;
      end else if (changed) begin
        fail($sformatf("%s: MASKED_OVER back to %b in cycles %0d to %0d", label, previous, ticket.request_cycle,
                       ticket.done_cycle));
      end
    end while (ticket.request_cycle < change + 20);
    if (early == 0 || late == 0) begin
      fail($sformatf("test setup: %s: %0d reads answered before %s and %0d requested after", label, early, span, late));
    end
    note($sformatf("%s: %0d STATUS reads answered before %s, %0d across (%0d with the new value), %0d after", label,
                   early, span, across, across_new, late));
  endtask

  task automatic run_masked_over();
    int start;
    int zero_rise;
    int clear_cycle;
    int seen_falls;
    int first_start;
    int first_end;
    int second_start;
    int setting_phase = -1;
    int compare [PHASES];
    logic [31:0] value;
    logic [15:0] first_mask = 16'hAAAA;
    logic [15:0] second_mask;
    logic [15:0] earlier_phases;
    band_t bands [PHASES];
    ReadTicket ticket;
    ReadTicket first;
    ReadTicket registers;

    start_bench();
    skew_checks_on = 1'b0;
    alarm_rule = 2;
    read_capability();
    phase_cycles = 8192 / mac_lanes;
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);
    expect_masked_over("after reset", 1'b0, 1'b0);
    measure_write_timing();

    // Transform 1: every phase above a threshold of 0, odd phases masked
    set_transform(8, 2, 1, 63, '0);
    set_mask(first_mask);
    model_alarm_mask = first_mask;
    set_register(COMMAND, 1, 0);
    set_register(CONTROL, 1, 1);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture 1", start);
    model_transform();
    if (model_raised != ~first_mask || model_masked_over != first_mask) begin
      fail($sformatf("test setup: transform 1 raises %h and sets MASKED_OVER from %h", model_raised, model_masked_over));
    end

    // Transform 2 follows on a muted input, so its band powers are known now.
    // Its threshold is phase 0's band power and its mask holds phase 0 and the
    // first later phase above that, so that only the later one sets MASKED_OVER.
    // Bit 6 set and bit 7 clear serve the checks of the mask write in transform 1.
    signal_kind = SIGNAL_MUTED;
    predict_quiet_bands(4'd2, 6'd0, 6'd63, bands);
    for (int p = 1; p < PHASES && setting_phase < 0; p++) if (p != 7 && bands[p] > bands[0]) setting_phase = p;
    if (setting_phase < 0) begin
      fail("test setup: no phase of transform 2 is above phase 0");
      setting_phase = 1;
    end
    second_mask = 16'h0041 | (16'd1 << setting_phase);
    set_transform(8, 2, 0, 63, bands[0]);
    note($sformatf("transform 2 will take mask %h and threshold %0d, which phase %0d exceeds", second_mask, bands[0],
                   setting_phase));

    // Phase 0 is not masked: alarm rises and MASKED_OVER stays clear
    while (alarm_rises.size() == 0 && cycle < start + 4 * phase_cycles) @(negedge clk);
    if (alarm_rises.size() == 0) begin
      fail("alarm did not rise in transform 1");
      return;
    end
    zero_rise = alarm_rises[0];
    flag_anchor(zero_rise);
    for (int p = 0; p < PHASES; p++) compare[p] = zero_rise + p * phase_cycles;
    expect_masked_over("phase 0, not masked, over the threshold", 1'b0, 1'b1);

    // Measure the delay from a clear's write to the fall of alarm
    take_reference();
    clear_cycle = cycle + 40;
    seen_falls = alarm_falls.size();
    write_at(COMMAND, 4, clear_cycle);
    while (alarm_falls.size() == seen_falls && cycle < clear_cycle + 100) @(negedge clk);
    if (alarm_falls.size() == seen_falls) begin
      fail("an alarm clear did not lower alarm");
      return;
    end
    clear_delay = alarm_falls[seen_falls] - clear_cycle;
    flag_land(flag_last_clear, clear_cycle + clear_delay);
    note($sformatf("a clear applied in cycle %0d lowers alarm in cycle %0d", clear_cycle, alarm_falls[seen_falls]));

    // Masked phase 1 sets MASKED_OVER in the cycle in which alarm would rise, and alarm stays low
    read_status_across("compare of masked phase 1", compare[1], 1'b0, 1'b0);
    check_alarm_edges("phase 1", clear_cycle + clear_delay + 1, compare[1] + 20, "", "");

    // Check that an alarm clear empties it
    expect_masked_over("before an alarm clear", 1'b1, 1'b0);
    set_register(COMMAND, 4, 0);
    expect_masked_over("after an alarm clear", 1'b0, 1'b0);

    // Phase 2 is not masked: alarm rises and MASKED_OVER stays clear
    check_alarm_edges("phase 2", compare[1] + 21, compare[2] + 20, cycle_list(compare[2], -1), "");
    expect_masked_over("phase 2, not masked, over the threshold", 1'b0, 1'b1);

    // A clear in the cycle of masked phase 3's compare lowers alarm and leaves MASKED_OVER set
    write_at(COMMAND, 4, compare[3] - clear_delay);
    check_alarm_edges("clear in the cycle of phase 3's compare", compare[2] + 21, compare[3] + 1, "",
                      cycle_list(compare[3], -1));
    expect_alarm_phases("clear in the cycle of phase 3's compare", '0);
    expect_masked_over("set and clear in one cycle", 1'b1, 1'b0);

    // Clear it again before phase 4 raises the alarm
    set_register(COMMAND, 4, 0);
    expect_masked_over("after a clear between phases 3 and 4", 1'b0, 1'b0);
    check_alarm_edges("phase 4", compare[3] + 2, compare[4] + 20, cycle_list(compare[4], -1), "");

    // A clear one cycle after masked phase 5's compare lowers both
    write_at(COMMAND, 4, compare[5] + 1 - clear_delay);
    check_alarm_edges("clear one cycle after phase 5's compare", compare[4] + 21, compare[5] + 2, "",
                      cycle_list(compare[5] + 1, -1));
    expect_masked_over("clear one cycle after the set", 1'b0, 1'b0);

    // Transform 1 keeps the mask that it took, so after a write that swaps
    // phases 6 and 7 phase 6 still raises alarm and phase 7 sets MASKED_OVER
    set_mask(second_mask);
    check_alarm_edges("phase 6 after the mask write", compare[5] + 3, compare[6] + 20, cycle_list(compare[6], -1), "");
    expect_masked_over("phase 6, masked only in the register", 1'b0, 1'b1);
    while (cycle < compare[7] + 20) @(negedge clk);
    expect_masked_over("phase 7, masked only in the transform's copy", 1'b1, 1'b1);
    expect_alarm_phases("phase 7, masked only in the transform's copy", 16'h0040);

    // A capture command, which continuous mode holds until the transform ends, clears nothing
    set_register(COMMAND, 1, 0);
    expect_status(CAPTURE_HELD, 1'b1, "CAPTURE_HELD after a capture command during transform 1");
    expect_masked_over("after a capture command", 1'b1, 1'b1);

    // cfg_rst_n alone during a long response keeps MASKED_OVER, and the first
    // request after it reads STATUS
    start_long_read(SPECTRUM_WINDOW, ticket);
    assert_cfg_reset();
    send_read(STATUS, 1, first);
    repeat (4) @(posedge cfg_clk);
    release_cfg_reset();
    out_ready_mode = 0;
    wait_ticket(first);
    cut_allowed = 1'b0;
    if (first.lost || first.data.size() != 1) fail("STATUS read after cfg_rst_n lost");
    else if (first.data[0][MASKED_OVER] !== 1'b1) fail($sformatf("STATUS %h after cfg_rst_n, MASKED_OVER lost", first.data[0]));
    else note("MASKED_OVER kept through cfg_rst_n");
    expect_alarm_phases("after cfg_rst_n", 16'h0040);
    read_register(ALARM_MASK, value);
    if (value !== {16'd0, second_mask}) fail($sformatf("ALARM_MASK %h after cfg_rst_n, written %h", value, second_mask));

    // Phases 8 to 15 follow the copy to the end of transform 1
    wait_transform_end(compare[15] - 300, 1, first_start, first_end);
    expect_alarm_phases("after transform 1", 16'h5540);
    expect_masked_over("after transform 1", 1'b1, 1'b1);
    start_delay = first_start - start;
    transform_length = first_end - first_start + 1;
    compare_delay = zero_rise - alarm_cycle(first_start, 0);
    second_start = next_transform_start(first_start);
    clear_alarm();
    expect_masked_over("cleared before transform 2", 1'b0, 1'b0);

    // Transform 2 takes the mask written during transform 1
    wait_count(CAPTURE_COUNT, 2, "capture");
    check_capture("capture 2", start);
    set_register(CONTROL, 0, 0);
    if (start + start_delay != second_start) fail($sformatf("capture 2 started at %0d, expected %0d", start, second_start - start_delay));
    foreach (captured[i]) if (captured[i] != 0) begin
      fail("test setup: capture 2 holds residuals");
      break;
    end
    model_alarm_mask = second_mask;
    model_transform();
    flag_anchor(alarm_cycle(second_start, 0));
    earlier_phases = (16'd1 << setting_phase) - 16'd1;
    if ((model_masked_over & (earlier_phases | (16'd1 << setting_phase))) != (16'd1 << setting_phase)) begin
      fail($sformatf("test setup: transform 2 sets MASKED_OVER from %h", model_masked_over));
    end

    // Masked phase 0 at the threshold leaves MASKED_OVER clear, and masked
    // phase setting_phase above it sets it
    while (cycle < alarm_cycle(second_start, 0) + 20) @(negedge clk);
    expect_masked_over("phase 0 masked, at the threshold", 1'b0, 1'b0);
    while (cycle < alarm_cycle(second_start, setting_phase) + 20) @(negedge clk);
    expect_masked_over($sformatf("phase %0d masked, over the threshold", setting_phase), 1'b1,
                       (model_raised & earlier_phases) != 0);

    // rst_n alone during the transform and a long response clears MASKED_OVER;
    // the first requests after it read STATUS and every register
    start_long_read(CAPTURE_WINDOW, ticket);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    note("rst_n asserted during transform 2");
    repeat (3) @(posedge cfg_clk);
    send_read(STATUS, 1, first);
    send_read(16'h0000, 22, registers);
    wait_cycles(30);
    release_core_reset();
    out_ready_mode = 0;
    wait_ticket(registers);
    cut_allowed = 1'b0;
    if (first.lost || first.data.size() != 1) fail("STATUS read after rst_n lost");
    else if (first.data[0][MASKED_OVER] !== 1'b0) fail($sformatf("STATUS %h after rst_n, MASKED_OVER kept", first.data[0]));
    else note("MASKED_OVER cleared by rst_n");
    if (registers.lost) fail("register read after rst_n lost");
    else check_reset_values("after rst_n", registers.data, registers.request_cycle, registers.done_cycle);
  endtask

  // Follow-up runs
  // The sign-off command takes at most twelve runs, so these runs follow a
  // listed run in the same simulation, named by +then=NAME. Each one starts
  // from both resets and leaves test_mode low when it is done.

  string follow_up = "";
  bit follow_up_started = 1'b0;
  bit follow_up_done = 1'b0;

  function automatic real follow_up_allowance();
    string name = "";
    void'($value$plusargs("then=%s", name));
    if (name == "decode") return 0.4e6;
    if (name == "fit_ties") return 0.5e6;
    if (name == "capture_order") return 1.8e6;
    if (name == "self_test") return 2.5e6;
    if (name == "self_test_meet") return 3.0e6;
    if (name == "busy_edges") return 4.5e6;
    return 0.0;
  endfunction

  initial begin
    void'($value$plusargs("then=%s", follow_up));
    wait (run_done);
    if (follow_up.len() == 0) begin
      follow_up_done = 1'b1;
    end else if (!(follow_up inside {"decode", "fit_ties", "capture_order", "self_test", "self_test_meet", "busy_edges"})) begin
      fail($sformatf("unknown follow-up run %s", follow_up));
      follow_up_done = 1'b1;
    end else begin
      note($sformatf("follow-up run %s after run %s", follow_up, test_name));
      follow_up_started = 1'b1;
    end
  end

  // Settings that a listed run may have left in the model
  task automatic start_follow_up();
    start_bench();
    skew_checks_on = 1'b1;
    alarm_rule = 0;
    signal_kind = SIGNAL_MUTED;
    cut_allowed = 1'b0;
    request_gaps = 1'b0;
    model_power_shift = 5'd8;
    model_average_shift = 4'd3;
    model_band_lo = 6'd1;
    model_band_hi = 6'd63;
    model_threshold = 38'h3F_FFFF_FFFF;
    model_alarm_mask = '0;
    model_alarm_phases = '0;
    clear_spectrum_model();
    read_capability();
  endtask

  // Hold rst_n low for 100 ns and more, above the 80 ns that the other domain needs to see it
  task automatic pulse_core_reset_long(int extra_cycles);
    pulse_core_reset(int'($ceil(100.0 / period_ns)) + extra_cycles);
  endtask

  // Wait for a response for at most a number of cfg_clk cycles
  task automatic wait_ticket_within(ReadTicket ticket, int edges, string label);
    int waited = 0;
    while (!ticket.done && !ticket.lost && waited < edges) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (!ticket.done) fail($sformatf("%s: no response to %h within %0d cfg_clk cycles", label, ticket.header, edges));
  endtask

  // Address decode

  function automatic bit mapped_address(logic [15:0] address);
    return address <= TRANSFORM_COUNT || address[15:10] == 6'b000100 || address[15:10] == 6'b001000;
  endfunction

  task automatic read_aliases(logic [15:0] aliases[$], string label);
    ReadTicket tickets[$];
    ReadTicket ticket;
    int wrong = 0;
    foreach (aliases[i]) begin
      send_read(aliases[i], 1, ticket);
      tickets.push_back(ticket);
    end
    foreach (tickets[i]) wait_ticket(tickets[i]);
    foreach (tickets[i]) begin
      if (tickets[i].data.size() != 1 || tickets[i].data[0] !== 0) begin
        wrong++;
        if (wrong <= 8) fail($sformatf("unmapped address %h next to a mapped one reads %p %s", aliases[i], tickets[i].data, label));
      end
    end
    note($sformatf("%0d unmapped addresses one bit from a register or window read %s, %0d not 0", aliases.size(), label, wrong));
  endtask

  task automatic run_decode();
    bit listed [logic [15:0]];
    logic [15:0] bases[$];
    logic [15:0] aliases[$];
    logic [31:0] registers_before[$];
    logic [31:0] data[$];
    logic [31:0] value;
    int request_cycle;
    int done_cycle;
    int start;
    ReadTicket tickets[$];
    ReadTicket ticket;
    RequestWord word;

    start_follow_up();
    skew_checks_on = 1'b0;

    // Fill the capture window and the first averages, so that a read that
    // reaches a window by mistake returns words that are not 0
    set_pilot(1500.0, 0.0, 3, 0);
    wait_cycles(600);
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture before the address checks", start);
    wait_cycles(600);

    // List every unmapped address one bit away from a register or a window's ends
    for (int r = 0; r <= TRANSFORM_COUNT; r++) bases.push_back(16'(r));
    bases.push_back(CAPTURE_WINDOW);
    bases.push_back(CAPTURE_WINDOW + 16'h03FF);
    bases.push_back(SPECTRUM_WINDOW);
    bases.push_back(SPECTRUM_WINDOW + 16'h03FF);
    foreach (bases[i]) begin
      for (int b = 0; b < 16; b++) begin
        logic [15:0] neighbour = bases[i] ^ (16'd1 << b);
        if (!mapped_address(neighbour) && !listed.exists(neighbour)) begin
          listed[neighbour] = 1'b1;
          aliases.push_back(neighbour);
        end
      end
    end

    // Read each of them, which must return 0, first with the registers at their
    // reset values, then with every field but CONTINUOUS written to ones
    read_aliases(aliases, "at reset values");
    data = '{32'hF, 32'hFFFF, 32'hFFFF, 32'h1F, 32'hF, 32'h3F, 32'h3F, 32'hFFFF_FFFF, 32'h3F};
    write_block(PILOT_INDEX, data);
    set_register(ALARM_MASK, 32'hFFFF, 32'hFFFF);
    set_register(FIT_SHIFT, 32'hC, 32'hC);
    read_aliases(aliases, "with the fields at ones");

    // Write ones to each of them, which must change no register
    read_all_registers(registers_before, request_cycle, done_cycle);
    foreach (aliases[i]) begin
      push_word(1'b1, {4'h1, 12'd0, aliases[i]}, null, word);
      push_word(1'b0, 32'hFFFF_FFFF, null, word);
    end
    wait_moved(word);
    read_all_registers(data, request_cycle, done_cycle);
    for (int r = 0; r <= TRANSFORM_COUNT; r++) begin
      if (r == SAMPLE_COUNT) continue;
      if (data[r] !== registers_before[r]) fail($sformatf("register %h changed from %h to %h by writes to unmapped addresses", r, registers_before[r], data[r]));
    end
    note("writes to unmapped addresses next to mapped ones checked");

    // Step block reads across each carry of the address counter, except the two into a window
    tickets.delete();
    for (int k = 5; k < 16; k++) begin
      if (k == 12 || k == 13) continue;
      send_read(16'((1 << k) - 2), 4, ticket);
      tickets.push_back(ticket);
    end
    send_read(16'h8000, 22, ticket);
    tickets.push_back(ticket);
    foreach (tickets[i]) wait_ticket(tickets[i]);
    foreach (tickets[i]) begin
      foreach (tickets[i].data[j]) begin
        if (tickets[i].data[j] !== 0) begin
          fail($sformatf("block read at %h: word %0d (address %h) reads %h", tickets[i].header[15:0], j,
                         16'(tickets[i].header[15:0] + 16'(j)), tickets[i].data[j]));
          break;
        end
      end
    end
    note("block reads across address carries checked");

    // Test mode passes both reset pins straight through, so with cfg_rst_n
    // high packets move, and cfg_rst_n resets the configuration side at once
    test_mode = 1'b1;
    note("test_mode raised");
    repeat (4) @(posedge cfg_clk);
    send_read(SKEW_SCALE, 1, ticket);
    wait_ticket_within(ticket, 200, "register read in test mode");
    if (ticket.done && ticket.data[0] !== registers_before[SKEW_SCALE]) fail($sformatf("SKEW_SCALE %h in test mode", ticket.data[0]));
    write_register(SKEW_SCALE, 32'd777);
    assert_cfg_reset();
    send_read(SKEW_SCALE, 1, ticket);
    repeat (5) @(posedge cfg_clk);
    release_cfg_reset();
    wait_ticket_within(ticket, 200, "register read in the first cycle after cfg_rst_n in test mode");
    if (ticket.done && ticket.data[0] !== 32'd777) fail($sformatf("SKEW_SCALE %h after cfg_rst_n in test mode", ticket.data[0]));
    test_mode = 1'b0;
    note("test_mode lowered");
    repeat (4) @(posedge cfg_clk);
    read_register(SKEW_SCALE, value);
    if (value !== 32'd777) fail($sformatf("SKEW_SCALE %h after test mode", value));
  endtask

  // Fit lanes at exact ties
  // With FIT_SHIFT 1 a constant input x moves its mean to (x << 24) - 1 from
  // below and to x << 24 from above, so the lanes' I and Q sit just under or
  // on a multiple of 2^18. In the tie patterns quadrants 0 and 3 hold A, and
  // quadrants 1 and 2 take B1 and B2 in turn, so that m3 follows m0 and m1
  // follows m2 and I equals Q after every quadrant-0 sample. The values were
  // chosen so that I keeps its sign and the parity of its magnitude.

  localparam int PATTERN_EDGES = 0;
  localparam int PATTERN_TIES = 1;

  int pattern_kind = PATTERN_EDGES;
  int tie_set = 0;

  // Levels of quadrants 0 to 3 for lanes p mod 4, giving I and Q of 63 and 0, 128 and 63, 191 and 63, 63 and -128.
  // These small vectors keep the CORDIC's angle sensitive to a step of I or Q, which the
  // skew rounds then show.
  int edge_levels [4][4] = '{'{1, 3, 0, 3}, '{3, 0, 1, 1}, '{2, 0, -1, 1}, '{1, 2, 0, 0}};

  // A, B1 and B2 of each lane: set 0 with I > 0 and odd, set 1 with I > 0 and even on even lanes, I < 0 and even on odd ones
  int tie_levels [2][PHASES][3] = '{
    '{'{11, -104, -347}, '{9, 7, -188}, '{7, -400, -82}, '{13, 7, -188}, '{9, -67, -400}, '{11, -141, 24},
      '{36, -400, 77}, '{9, -400, 77}, '{24, -363, 24}, '{10, -104, -347}, '{30, 44, -241}, '{35, 7, -347},
      '{14, 155, -400}, '{29, 118, -347}, '{21, -400, -241}, '{6, 118, -347}},
    '{'{-29, -400, -241}, '{26, 266, 77}, '{-9, -400, 77}, '{-22, 303, -135}, '{-22, 118, -347}, '{28, 7, 289},
      '{-13, 118, -347}, '{-24, 155, 395}, '{-22, 44, -400}, '{-15, 44, 395}, '{-6, -67, -241}, '{4, -178, 395},
      '{-13, -67, -241}, '{-11, -30, 342}, '{-13, -215, -29}, '{27, 266, 77}}};

  function automatic int pattern_sample(int phase, longint number);
    int quadrant = int'(number % 4);
    int frame = int'(number / 4);
    if (pattern_kind == PATTERN_EDGES) return edge_levels[phase % 4][quadrant];
    if (quadrant == 0 || quadrant == 3) return tie_levels[tie_set][phase][0];
    return tie_levels[tie_set][phase][(frame % 2 == 0) ? 1 : 2];
  endfunction

  // Start the pattern from zero means at FIT_SHIFT 1, with the model exact
  task automatic start_pattern(int kind, int set);
    signal_kind = SIGNAL_MUTED;
    pulse_core_reset_long(0);
    wait (core_live);
    set_fit_shift(1);
    pattern_kind = kind;
    tie_set = set;
    signal_kind = SIGNAL_PATTERN;
  endtask

  task automatic run_fit_ties();
    int start;
    int seen;

    start_follow_up();

    // Skew rounds of lanes whose I and Q sit at the edge of a step
    start_pattern(PATTERN_EDGES, 0);
    seen = rounds_seen;
    while (rounds_seen < seen + 3) @(posedge clk);
    if (rounds_exact != rounds_seen) fail("some skew rounds were not compared");
    note($sformatf("%0d skew rounds of the edge pattern compared", rounds_seen - seen));

    // Captures at ties of |I| and |Q|, which take quadrants 1 and 3
    for (int set = 0; set < 2; set++) begin
      start_pattern(PATTERN_TIES, set);
      wait_cycles(400);
      set_register(COMMAND, 1, 0);
      wait_count(CAPTURE_COUNT, 1, "capture");
      check_capture($sformatf("capture of tie set %0d", set), start);
      for (int p = 0; p < PHASES; p++) begin
        part_t in_phase = history_in_phase(start - 8, p);
        part_t quadrature = history_quadrature(start - 8, p);
        logic [19:0] size = magnitude(in_phase);
        bit positive = (set == 0) || (p % 2 == 0);
        bit odd = (set == 0);
        if (in_phase !== quadrature || (in_phase > 0) != positive || size[0] != odd) begin
          fail($sformatf("test setup: tie set %0d phase %0d has I %0d and Q %0d", set, p, in_phase, quadrature));
        end
      end
    end
    if (rounds_exact != rounds_seen) fail("some skew rounds were not compared");
  endtask

  // Requests that meet a capture

  // A capture window read sent right behind a capture command waits for the
  // capture and returns its words. The command's data word moves at one of
  // eight points of a core cycle in each of four frame phases, and the read
  // header moves on the next cfg_clk edge, so that in some attempt the read
  // reaches the decoder in the cycle in which the capture is armed.
  task automatic read_after_command(int attempt);
    logic [31:0] value;
    logic [15:0] offset = 16'(64 * (attempt % 16) + attempt);
    int target;
    int edges;
    real move_time;
    real delay;
    RequestWord word;
    RequestWord data_word;
    ReadTicket ticket;

    pulse_core_reset_long(0);
    wait (core_live);
    wait_cycles(300);
    take_reference();
    target = cycle + 60 + attempt % 4;
    move_time = cycle_start(target) + period_ns * (real'(attempt / 4) + 0.5) / 8.0;

    // Present the command two edges ahead of the one at which its data word moves
    while (request_queue.size() != 0 || cfg_in_valid) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #1;
    edges = int'($floor((move_time - cfg_rise_time) / CFG_PERIOD));
    delay = move_time - cfg_rise_time - CFG_PERIOD * real'(edges);
    repeat (edges - 3) @(posedge cfg_clk);
    #1;
    push_word(1'b1, {4'h1, 12'd0, COMMAND}, null, word);
    push_word(1'b0, 32'd1, null, data_word);
    send_read(CAPTURE_WINDOW + offset, 4, ticket);
    repeat (2) @(posedge cfg_clk);
    #1;
    cfg_delay_ns = delay;
    wait_moved(data_word);
    if (data_word.moved_time < move_time - 0.002 || data_word.moved_time > move_time + 0.002) begin
      fail($sformatf("test setup: command moved at %0.3f ns, planned %0.3f ns", data_word.moved_time, move_time));
    end
    wait_ticket(ticket);
    read_register(CAPTURE_TIME, value);
    model_capture(int'(value));
    check_window_read($sformatf("capture read behind a capture command, attempt %0d", attempt), ticket, 1'b0);
  endtask

  task automatic run_capture_order();
    int start;
    int cycles;
    int restart_sent;
    int restart_moved;
    int polls = 0;
    int clear_seen = 0;
    logic [31:0] status;
    logic [31:0] value;

    start_follow_up();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);
    for (int attempt = 0; attempt < 32; attempt++) read_after_command(attempt);

    // A restart during a capture runs the clear pass at once, and the
    // capture's transform waits for the pass to end
    pulse_core_reset_long(0);
    wait (core_live);
    wait_cycles(600);
    set_register(COMMAND, 1, 0);
    wait_cycles(100);
    restart_sent = cycle;
    write_register(COMMAND, 2);
    restart_moved = cycle;
    clear_spectrum_model();
    do begin
      read_register(STATUS, status);
      polls++;
      if (status[CLEAR_BUSY]) clear_seen++;
      if (status[CLEAR_BUSY] && status[TRANSFORM_BUSY]) fail($sformatf("STATUS %h: a transform runs during the clear pass", status));
    end while (!(status[TRANSFORM_BUSY] && !status[CLEAR_BUSY]) && polls < 200);
    if (clear_seen == 0) fail("test setup: the clear pass was not seen");
    check_capture("capture across a restart", start);
    if (restart_sent < start + 8 || restart_moved > start + 200) begin
      fail($sformatf("test setup: restart sent in cycle %0d, moved in %0d, capture from sample %0d", restart_sent,
                     restart_moved, start));
    end
    model_transform();

    // Settings written during the transform apply from the next one
    set_transform(12, 1, 0, 63, '0);
    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("transform after the clear pass", cycles);
    read_register(TRANSFORM_START, value);
    if (int'(value) < restart_sent + 256) fail($sformatf("TRANSFORM_START %0d, restart sent in cycle %0d", value, restart_sent));
    check_spectrum("averages of the transform after a restart, with settings written during it");
    check_alarm_registers("settings written during the transform");
    note($sformatf("restart in cycles %0d to %0d of a capture from %0d, clear pass seen in %0d of %0d STATUS reads",
                   restart_sent, restart_moved, start, clear_seen, polls));
  endtask

  // A process for each follow-up run, as for the listed runs
  initial begin
    wait (follow_up_started);
    if (follow_up == "decode") begin
      run_decode();
      follow_up_done = 1'b1;
    end
  end

  initial begin
    wait (follow_up_started);
    if (follow_up == "fit_ties") begin
      run_fit_ties();
      follow_up_done = 1'b1;
    end
  end

  initial begin
    wait (follow_up_started);
    if (follow_up == "capture_order") begin
      run_capture_order();
      follow_up_done = 1'b1;
    end
  end

  // Start the selected run, then close the bench when it is done
  bit run_started = 1'b0;
  bit run_done = 1'b0;

  initial begin
    logic [31:0] status_value;
    wait (test_name.len() != 0);
    #1;
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
    reset_skew_tracking();
    clear_spectrum_model();
    for (int p = 0; p < PHASES; p++) begin
      quadrants_seen[p] = '0;
      lane_latency_min[p] = 1000;
      lane_latency_max[p] = -1;
      lane_latency_checks[p] = 0;
    end
    if (!(test_name inside {"workload", "hold", "registers", "packets", "core_reset", "cfg_reset", "skew", "extremes", "band",
                           "mask", "mask_reset", "masked_over", "self_test", "self_test_faults", "self_test_meet"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    run_started = 1'b1;
    wait (run_done);
    wait (follow_up_done);
    wait_cycles(20);

    // Read STATUS once more, so that every run checks MASKED_OVER
    if (core_live && cfg_rst_n) begin
      out_ready_mode = 0;
      read_register(STATUS, status_value);
    end
    note($sformatf("%0d STATUS words checked, MASKED_OVER exact in %0d", status_words, status_words_exact));
    note($sformatf("%0d skew rounds seen, %0d compared; latency %0d to %0d cycles over %0d checks",
                   rounds_seen, rounds_exact, latency_min, latency_max, latency_checks));
    finish_bench();
  end

  // Give each run a process of its own
  // The simulator inlines every task that a process calls, so one process
  // that could call all runs compiled to one function too large to build
  // in reasonable time.
  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "hold") begin
      run_hold();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "packets") begin
      run_packets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "core_reset") begin
      run_core_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "cfg_reset") begin
      run_cfg_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "skew") begin
      run_skew();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "extremes") begin
      run_extremes();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "band") begin
      run_band();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mask") begin
      run_mask();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "mask_reset") begin
      run_mask_reset();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "masked_over") begin
      run_masked_over();
      run_done = 1'b1;
    end
  end

  // Memory self-test
  // The runs below see the block at its ports alone. The macro probes of
  // tests/self_test, where they are compiled in, also check the guard cycles
  // at each macro, check that no functional access reaches a macro while the
  // test runs, and put faults into the macros' models.

  localparam int SELF_TEST_CYCLES = 5127;
  localparam int MACROS = 8;
  localparam int TEST_RUNNING = 0;
  localparam int TEST_DONE = 1;
  localparam int TEST_REFUSED = 2;
  localparam int TEST_PASS = 3;
  localparam logic [31:0] TEST_RUNS = 32'h0000_0001;
  localparam logic [31:0] TEST_REFUSED_ONLY = 32'h0000_0004;
  localparam logic [31:0] TEST_PASSED = 32'h0000_000A;
  localparam logic [31:0] TEST_PASSED_REFUSED = 32'h0000_000E;
  localparam int NEVER = 1 << 30;

  localparam int FAULT_NONE = 0;
  localparam int FAULT_STUCK_0 = 1;
  localparam int FAULT_STUCK_1 = 2;
  localparam int FAULT_RISE = 3;
  localparam int FAULT_FALL = 4;
  localparam int FAULT_ALIAS = 5;
  localparam int FAULT_READ_STUCK_1 = 6;
  localparam int FAULT_NO_WORD = 7;
  localparam int FAULT_SEVERAL_WORDS = 8;
  localparam int FAULT_COUPLING_INVERSION = 9;
  localparam int FAULT_COUPLING_IDEMPOTENT = 10;
  localparam int FAULT_COUPLING_STATE = 11;

  // Written by the macro probes
  bit macro_probed [MACROS];
  int enable_rises [MACROS];
  int enable_rise_cycle [MACROS];
  int enable_fall_cycle [MACROS];
  int test_window_first = NEVER;
  int test_window_last = -1;
  int fault_kind = FAULT_NONE;
  int fault_macro = -1;
  int fault_address = 0;
  int fault_partner = 0;
  int fault_bit = 0;
  int fault_partner_bit = 0;
  int fault_hits = 0;

  // Cycles in which STATUS bit 7 may read 1
  int busy_from [$];
  int busy_to [$];

  function automatic bit self_test_may_run(int from, int to);
    foreach (busy_from[i]) if (busy_from[i] <= to && busy_to[i] >= from) return 1'b1;
    return 1'b0;
  endfunction

  function automatic void test_may_start(int from);
    busy_from.push_back(from);
    busy_to.push_back(NEVER);
  endfunction

  function automatic void test_has_ended(int by);
    foreach (busy_to[i]) if (busy_to[i] == NEVER) busy_to[i] = by;
  endfunction

  function automatic bit probes_present();
    foreach (macro_probed[m]) if (!macro_probed[m]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string test_word(logic [31:0] value);
    return $sformatf("%h (RUNNING %b, DONE %b, REFUSED %b, PASS %b, FAIL %b)", value, value[TEST_RUNNING],
                     value[TEST_DONE], value[TEST_REFUSED], value[TEST_PASS], value[15:8]);
  endfunction

  // Read SELF_TEST, with the cycles between which the read took the register
  task automatic read_test(output logic [31:0] value, output int from, output int to);
    ReadTicket ticket;
    send_read(SELF_TEST, 1, ticket);
    wait_ticket(ticket);
    value = (!ticket.lost && ticket.data.size() == 1) ? ticket.data[0] : 32'hx;
    from = ticket.request_cycle;
    to = ticket.done_cycle;
  endtask

  task automatic expect_test(string label, logic [31:0] expected);
    logic [31:0] value;
    int from;
    int to;
    read_test(value, from, to);
    if (value !== expected) fail($sformatf("%s: SELF_TEST %s, expected %s", label, test_word(value), test_word(expected)));
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    int polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[CLEAR_BUSY] !== 1'b0 && polls < 100);
    if (status[CLEAR_BUSY] !== 1'b0) fail("the clear pass did not end");
  endtask

  // Start a test with a write timed to take COMMAND in a given cycle
  task automatic start_test_at(int taken, logic [31:0] command);
    test_may_start(taken + 1);
    write_at(COMMAND, command, taken);
    if (taken != test_window_last + 1) test_window_first = taken + 1;
    test_window_last = taken + SELF_TEST_CYCLES - 1;
    note($sformatf("self-test start %h written to take COMMAND in cycle %0d", command, taken));
  endtask

  // Two timed writes in one burst, for cycles closer than two packets sent apart
  // The words between the two packets are single-word reads of SAMPLE_COUNT, and
  // the cfg_clk cycle after the first write is stretched to place the second.
  task automatic send_pair_at(logic [15:0] address, logic [31:0] value, int applied,
                              logic [15:0] second_address, logic [31:0] second_value, int second_applied);
    realtime first_time;
    realtime second_time;
    real gap;
    real stretch;
    real delay;
    int fillers;
    int edges;
    RequestWord word;
    RequestWord first_word;
    RequestWord second_word;
    ReadTicket ticket;
    while (request_queue.size() != 0 || cfg_in_valid) @(posedge cfg_clk);
    @(posedge cfg_clk);
    #1;
    first_time = cycle_start(applied - write_offset) + write_aim;
    second_time = cycle_start(second_applied - write_offset) + write_aim;
    gap = second_time - first_time - 2.0 * CFG_PERIOD;
    if (gap < 0.0) begin
      fail($sformatf("test setup: writes in cycles %0d and %0d are too close", applied, second_applied));
      gap = 0.0;
    end
    fillers = int'($floor(gap / CFG_PERIOD));
    stretch = gap - CFG_PERIOD * real'(fillers);
    edges = int'($floor((first_time - cfg_rise_time) / CFG_PERIOD));
    delay = first_time - cfg_rise_time - CFG_PERIOD * real'(edges);
    if (edges < 3) fail($sformatf("test setup: write for cycle %0d planned too close", applied));

    // Queue the burst two edges ahead of the first data word's edge
    repeat (edges - 3) @(posedge cfg_clk);
    #1;
    push_word(1'b1, {4'h1, 12'd0, address}, null, word);
    push_word(1'b0, value, null, first_word);
    repeat (fillers) send_read(SAMPLE_COUNT, 1, ticket);
    push_word(1'b1, {4'h1, 12'd0, second_address}, null, word);
    push_word(1'b0, second_value, null, second_word);
    repeat (2) @(posedge cfg_clk);
    #1;
    cfg_delay_ns = delay;
    do begin
      @(posedge cfg_clk);
      #1;
    end while (!first_word.moved);
    cfg_delay_ns = stretch;
    wait_moved(second_word);
    if (first_word.moved_time < first_time - 0.002 || first_word.moved_time > first_time + 0.002
        || second_word.moved_time < second_time - 0.002 || second_word.moved_time > second_time + 0.002) begin
      fail($sformatf("test setup: writes moved at %0.3f and %0.3f ns, planned %0.3f and %0.3f ns", first_word.moved_time,
                     second_word.moved_time, first_time, second_time));
    end
  endtask

  // Poll SELF_TEST until DONE reads 1, and bound the first cycle in which it does
  // Each poll is a burst of packets that read SAMPLE_COUNT to SELF_TEST, so the
  // SELF_TEST word of one packet was taken between its own count and the next
  // packet's count.
  task automatic wait_test_done(string label, int from_cycle, output logic [31:0] value, output int low, output int high);
    ReadTicket burst [6];
    int polls = 0;
    low = 0;
    high = NEVER;
    value = 'x;
    while (cycle < from_cycle) @(posedge clk);
    while (polls < 400 && high == NEVER) begin
      foreach (burst[i]) send_read(SAMPLE_COUNT, 4, burst[i]);
      foreach (burst[i]) wait_ticket(burst[i]);
      polls++;
      foreach (burst[i]) begin
        if (burst[i].lost || burst[i].data.size() != 4) begin
          fail($sformatf("%s: SELF_TEST poll lost", label));
          return;
        end
      end
      foreach (burst[i]) begin
        value = burst[i].data[3];
        if (value[TEST_DONE] !== 1'b1) begin
          low = int'(burst[i].data[0]) + 1;
          if (value[TEST_RUNNING] !== 1'b1 || value[15:8] !== '0) fail($sformatf("%s: SELF_TEST %s before DONE", label, test_word(value)));
        end else if (i + 1 < 6) begin
          high = int'(burst[i + 1].data[0]);
          break;
        end
      end
      if (high == NEVER && value[TEST_DONE] !== 1'b1 && polls % 4 == 0) wait_cycles(200);
    end
    test_has_ended(high);
    if (value[TEST_DONE] !== 1'b1) fail($sformatf("%s: DONE not seen after %0d polls", label, polls));
    if (value[TEST_RUNNING] !== 1'b0) fail($sformatf("%s: SELF_TEST %s with DONE", label, test_word(value)));
  endtask

  // DONE first reads 1 in cycle taken + 5,127
  function automatic void check_test_time(string label, int taken, int low, int high);
    if (taken + SELF_TEST_CYCLES < low || taken + SELF_TEST_CYCLES > high) begin
      fail($sformatf("%s: taken in cycle %0d, DONE first read 1 in cycles %0d to %0d, so the test took %0d to %0d cycles, not %0d",
                     label, taken, low, high, low - taken, high - taken, SELF_TEST_CYCLES));
    end
    if (low > taken) begin
      note($sformatf("%s: taken in cycle %0d, DONE first read 1 in cycles %0d to %0d: %0d to %0d cycles (%0d stated)",
                     label, taken, low, high, low - taken, high - taken, SELF_TEST_CYCLES));
    end else begin
      note($sformatf("%s: taken in cycle %0d, DONE read 1 by cycle %0d", label, taken, high));
    end
  endfunction

  // Take the probes' view of a test taken in a known cycle
  // The macros must hold their test port only while the test runs, all in step.
  function automatic void check_probe_window(string label, int taken, int rises_before [MACROS]);
    if (!probes_present()) begin
      note($sformatf("%s: no macro probes compiled in, so the guard, the macros' view and the functional accesses were not checked", label));
      return;
    end
    for (int m = 0; m < MACROS; m++) begin
      if (enable_rises[m] != rises_before[m] + 1) fail($sformatf("%s: A_BIST_EN of macro %0d rose %0d times", label, m, enable_rises[m] - rises_before[m]));
      if (enable_rise_cycle[m] != enable_rise_cycle[0] || enable_fall_cycle[m] != enable_fall_cycle[0]) begin
        fail($sformatf("%s: macro %0d held its test port from cycle %0d to %0d, macro 0 from %0d to %0d", label, m,
                       enable_rise_cycle[m], enable_fall_cycle[m], enable_rise_cycle[0], enable_fall_cycle[0]));
      end
    end
    if (enable_rise_cycle[0] <= taken || enable_fall_cycle[0] >= taken + SELF_TEST_CYCLES) begin
      fail($sformatf("%s: A_BIST_EN high from cycle %0d to %0d, outside the test's cycles %0d to %0d", label,
                     enable_rise_cycle[0], enable_fall_cycle[0] - 1, taken + 1, taken + SELF_TEST_CYCLES - 1));
    end
    note($sformatf("%s: every macro sampled A_BIST_EN high from the end of cycle t+%0d to the end of cycle t+%0d, t = %0d",
                   label, enable_rise_cycle[0] - taken, enable_fall_cycle[0] - 1 - taken, taken));
  endfunction

  // STATUS and SELF_TEST while a test taken in a known cycle runs
  task automatic watch_test(string label, int taken, int stop_cycle, logic [31:0] expected);
    ReadTicket status;
    logic [31:0] value;
    int from;
    int to;
    while (cycle + 100 < stop_cycle) begin
      send_read(STATUS, 1, status);
      wait_ticket(status);
      if (!status.lost && status.request_cycle > taken && status.done_cycle < taken + SELF_TEST_CYCLES) begin
        value = status.data[0];
        if (value[SELF_TEST_BUSY] !== 1'b1 || value[4:0] !== '0) begin
          fail($sformatf("%s: STATUS %h in cycles %0d to %0d, expected SELF_TEST_BUSY alone", label, value,
                         status.request_cycle, status.done_cycle));
        end
      end
      read_test(value, from, to);
      if (from > taken && to < taken + SELF_TEST_CYCLES && value !== expected) begin
        fail($sformatf("%s: SELF_TEST %s in cycles %0d to %0d, expected %s", label, test_word(value), from, to, test_word(expected)));
      end
      if (cycle + 900 < stop_cycle) wait_cycles(900);
      else break;
    end
  endtask

  // Every word of both windows reads 0
  task automatic expect_banks_zero(string label);
    logic [31:0] data[$];
    int wrong = 0;
    read_block(CAPTURE_WINDOW, WINDOW_WORDS, data);
    foreach (data[i]) begin
      if (data[i] !== 0) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("%s: capture word %0d reads %h", label, i, data[i]));
      end
    end
    read_block(SPECTRUM_WINDOW, WINDOW_WORDS, data);
    foreach (data[i]) begin
      if (data[i] !== 0) begin
        wrong++;
        if (wrong <= 8) fail($sformatf("%s: average %0d reads %h", label, i, data[i]));
      end
    end
    note($sformatf("%s: %0d of 2048 window words not 0", label, wrong));
  endtask

  // CAPTURE_TIME to TRANSFORM_COUNT and ALARM_PHASES, SAMPLE_COUNT left out
  task automatic read_kept(output logic [31:0] kept[$]);
    logic [31:0] value;
    read_block(CAPTURE_TIME, 6, kept);
    read_register(ALARM_PHASES, value);
    kept.push_back(value);
    if (kept.size() == 7) kept[SAMPLE_COUNT - CAPTURE_TIME] = '0;
  endtask

  task automatic run_self_test();
    int start;
    int cycles;
    int taken;
    int low;
    int high;
    int rises [MACROS];
    logic [31:0] value;
    logic [31:0] kept_before[$];
    logic [31:0] kept_after[$];

    start_follow_up();
    skew_checks_on = 1'b0;
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew();
    set_pilot(1500.0, 0.0, 3, 0);
    expect_test("after reset", '0);
    measure_write_timing();

    // Fill the capture banks first, so that the test's zeros show there
    // The transform that follows the capture is cut short by rst_n, which
    // leaves the banks as they are. The meet run reads the averages of a
    // transform after a test.
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture before the test", start);
    pulse_core_reset_long(0);
    wait (core_live);
    wait_clear_done();
    read_kept(kept_before);

    // Start the test in a known cycle and watch it run
    rises = enable_rises;
    take_reference();
    taken = cycle + 80;
    start_test_at(taken, 8);
    watch_test("test", taken, taken + SELF_TEST_CYCLES - 900, TEST_RUNS);
    wait_test_done("test", taken + SELF_TEST_CYCLES - 60, value, low, high);
    check_test_time("test", taken, low, high);
    if (value !== TEST_PASSED) fail($sformatf("test on fault-free macros: SELF_TEST %s", test_word(value)));
    check_probe_window("test", taken, rises);

    // Registers and banks after the test
    read_kept(kept_after);
    if (!words_equal(kept_after, kept_before)) fail($sformatf("registers %p after the test, %p before", kept_after, kept_before));
    read_register(STATUS, value);
    if ({value[SELF_TEST_BUSY], value[4:0]} !== 6'd0) fail($sformatf("STATUS %h after the test", value));
    expect_banks_zero("after the test");

    // Capture, transform and window reads after the test, averaging from 0
    clear_spectrum_model();
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture after the test", start);
    model_transform();
    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("transform after the test", cycles);
    check_spectrum("averages after the test");
    check_alarm_registers("after the test");
    expect_test("after the capture and transform", TEST_PASSED);
  endtask

  // One test a fault, each of which must fail its macro alone
  localparam int FAULTS = 16;

  task automatic run_self_test_faults();
    int kinds [FAULTS] = '{FAULT_STUCK_0, FAULT_STUCK_0, FAULT_STUCK_1, FAULT_STUCK_1, FAULT_RISE, FAULT_RISE,
                           FAULT_FALL, FAULT_FALL, FAULT_ALIAS, FAULT_ALIAS, FAULT_READ_STUCK_1, FAULT_NO_WORD,
                           FAULT_SEVERAL_WORDS, FAULT_COUPLING_INVERSION, FAULT_COUPLING_IDEMPOTENT, FAULT_COUPLING_STATE};
    int macros [FAULTS] = '{0, 7, 2, 5, 1, 6, 3, 4, 1, 7, 6, 2, 5, 0, 4, 3};
    int addresses [FAULTS] = '{8'h00, 8'hA5, 8'h5A, 8'hFF, 8'h80, 8'h01, 8'h37, 8'hC0, 8'h10, 8'hC3, 8'h00, 8'h7F,
                               8'h20, 8'h11, 8'hE0, 8'h05};
    int partners [FAULTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 8'h90, 8'h42, 0, 0, 8'hA0, 8'h12, 8'h1F, 8'hF5};
    int bits [FAULTS] = '{0, 7, 16, 31, 12, 1, 11, 20, 0, 0, 5, 0, 0, 3, 8, 30};
    int partner_bits [FAULTS] = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 4, 8, 29};
    string names [12] = '{"none", "stuck-at-0", "stuck-at-1", "up transition", "down transition",
                          "two addresses on one word", "read path stuck-at-1", "address on no word",
                          "address on two words", "inversion coupling", "idempotent coupling", "state coupling"};
    logic [31:0] value;
    int low;
    int high;

    start_follow_up();
    skew_checks_on = 1'b0;
    if (!probes_present()) fail("the macro probes of tests/self_test are not compiled in, so no fault can be put into a macro");
    wait_clear_done();
    for (int i = 0; i < FAULTS; i++) begin
      string label = $sformatf("%s fault in macro %0d", names[kinds[i]], macros[i]);
      fault_kind = kinds[i];
      fault_macro = macros[i];
      fault_address = addresses[i];
      fault_partner = partners[i];
      fault_bit = bits[i];
      fault_partner_bit = partner_bits[i];
      fault_hits = 0;
      test_may_start(cycle);
      write_register(COMMAND, 8);
      wait_test_done(label, cycle + SELF_TEST_CYCLES - 200, value, low, high);
      if (value !== (32'h2 | (32'h100 << macros[i]))) begin
        fail($sformatf("%s: SELF_TEST %s, expected DONE and FAIL bit %0d alone", label, test_word(value), 8 + macros[i]));
      end
      if (fault_hits == 0) fail($sformatf("test setup: the %s never acted", label));
      note($sformatf("%s, %s: SELF_TEST %s, %0d changes made by the fault", label,
                     (kinds[i] == FAULT_ALIAS || kinds[i] == FAULT_SEVERAL_WORDS) ? $sformatf("addresses %02h and %02h", addresses[i], partners[i])
                     : (kinds[i] >= FAULT_COUPLING_INVERSION) ? $sformatf("bit %0d of %02h on bit %0d of %02h", bits[i], addresses[i], partner_bits[i], partners[i])
                     : (kinds[i] == FAULT_NO_WORD) ? $sformatf("address %02h", addresses[i])
                     : (kinds[i] == FAULT_READ_STUCK_1) ? $sformatf("output bit %0d", bits[i])
                     : $sformatf("address %02h bit %0d", addresses[i], bits[i]), test_word(value), fault_hits));
      fault_kind = FAULT_NONE;
    end

    // Without a fault every macro passes again
    test_may_start(cycle);
    write_register(COMMAND, 8);
    wait_test_done("test without a fault", cycle + SELF_TEST_CYCLES - 200, value, low, high);
    if (value !== TEST_PASSED) fail($sformatf("test without a fault: SELF_TEST %s", test_word(value)));
  endtask

  // Requests that meet the self-test

  // A capture command, then a start a number of cycles later, which must be refused
  task automatic start_after_command(int later);
    logic [31:0] status;
    int command_cycle;
    pulse_core_reset_long(0);
    wait (core_live);
    test_has_ended(cycle);
    wait_clear_done();
    take_reference();
    command_cycle = cycle + 60;
    send_pair_at(COMMAND, 1, command_cycle, COMMAND, 8, command_cycle + later);
    expect_test($sformatf("start %0d cycles after a capture command", later), TEST_REFUSED_ONLY);
    read_register(STATUS, status);
    if (status[CAPTURE_BUSY] !== 1'b1 || status[SELF_TEST_BUSY] !== 1'b0) begin
      fail($sformatf("start %0d cycles after a capture command: STATUS %h", later, status));
    end
  endtask

  // Send starts back to back until a cycle, each of which must be refused
  task automatic refuse_starts(string label, int stop_cycle, logic [31:0] expected, output int sent);
    logic [31:0] value;
    int from;
    int to;
    sent = 0;
    while (cycle < stop_cycle) begin
      write_register(COMMAND, 8);
      sent++;
      if (sent % 512 == 0) begin
        read_test(value, from, to);
        if (value !== expected) fail($sformatf("%s: SELF_TEST %s in cycles %0d to %0d", label, test_word(value), from, to));
      end
    end
    read_test(value, from, to);
    if (value !== expected) fail($sformatf("%s: SELF_TEST %s after %0d starts", label, test_word(value), sent));
    note($sformatf("%s: %0d starts refused up to cycle %0d", label, sent, cycle));
  endtask

  task automatic run_self_test_meet();
    int start;
    int cycles;
    int sent;
    int taken;
    int low;
    int high;
    int first_start;
    int latency;
    int predicted_end;
    int shortest;
    int rises [MACROS];
    int later [9];
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] kept[$];
    logic [31:0] data[$];
    ReadTicket capture_read;
    ReadTicket spectrum_read;
    ReadTicket lost_read;
    ReadTicket tickets [2];

    start_follow_up();
    skew_checks_on = 1'b0;
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);

    // A start in the clear pass after reset
    write_register(COMMAND, 8);
    expect_status(CLEAR_BUSY, 1'b1, "CLEAR_BUSY just after a start sent as the core left reset");
    expect_test("start in the clear pass after reset", TEST_REFUSED_ONLY);
    wait_clear_done();
    check_spectrum("averages after a start refused in the clear pass");

    // A start in one word with a restart runs the clear pass and is refused
    pulse_core_reset_long(0);
    wait (core_live);
    wait_clear_done();
    write_register(COMMAND, 32'hA);
    expect_status(CLEAR_BUSY, 1'b1, "CLEAR_BUSY after a restart and start in one word");
    expect_test("start in one word with a restart", TEST_REFUSED_ONLY);
    wait_clear_done();

    // Starts a few cycles after a capture command, each aborted by rst_n
    measure_write_timing();
    shortest = int'($ceil(2.0 * CFG_PERIOD / period_ns));
    later = '{shortest, shortest + 1, shortest + 2, shortest + 3, shortest + 5, shortest + 8, shortest + 12, shortest + 18, 40};
    foreach (later[i]) start_after_command(later[i]);

    // A start in one word after a CONTINUOUS write
    pulse_core_reset_long(0);
    wait (core_live);
    wait_clear_done();
    data = '{32'd1, 32'd8};
    write_block(CONTROL, data);
    expect_test("start in the word after CONTINUOUS was set", TEST_REFUSED_ONLY);
    expect_status(CAPTURE_BUSY, 1'b1, "CAPTURE_BUSY after CONTINUOUS was set");
    pulse_core_reset_long(0);
    wait (core_live);
    wait_clear_done();
    note("starts refused in the clear pass, with a restart, after a capture command and with CONTINUOUS set");

    // Test A, with requests during it, and test C in the first cycle after it
    rises = enable_rises;
    take_reference();
    taken = cycle + 80;
    start_test_at(taken, 8);
    while (cycle < taken + 200) @(posedge clk);
    expect_test("during test A", TEST_RUNS);
    write_register(COMMAND, 1);
    write_register(COMMAND, 2);
    expect_status(RESTART_HELD, 1'b0, "RESTART_HELD after a restart during test A");
    expect_status(CAPTURE_HELD, 1'b0, "CAPTURE_HELD after a capture command during test A");
    set_register(SKEW_SCALE, 5000, 5000);
    write_register(COMMAND, 8);
    expect_test("second start during test A", TEST_RUNS | TEST_REFUSED_ONLY);
    watch_test("test A", taken, taken + SELF_TEST_CYCLES - 900, TEST_RUNS | TEST_REFUSED_ONLY);
    start_test_at(taken + SELF_TEST_CYCLES, 8);
    taken = taken + SELF_TEST_CYCLES;
    while (cycle < taken + 300) @(posedge clk);
    expect_test("test C, started in the first cycle after test A", TEST_RUNS);

    // A start in the last cycle of test C is refused
    write_at(COMMAND, 8, taken + SELF_TEST_CYCLES - 1);
    note($sformatf("start written to take COMMAND in cycle %0d, the last of test C", taken + SELF_TEST_CYCLES - 1));
    wait_test_done("test C", taken + SELF_TEST_CYCLES - 60, value, low, high);
    check_test_time("test C", taken, low, high);
    if (value !== TEST_PASSED_REFUSED) fail($sformatf("test C, with a start in its last cycle: SELF_TEST %s", test_word(value)));
    if (probes_present() && enable_rises[0] != rises[0] + 2) fail($sformatf("A_BIST_EN rose %0d times for tests A and C", enable_rises[0] - rises[0]));
    read_register(STATUS, status);
    if (status[CLEAR_BUSY] !== 1'b0 || status[CAPTURE_BUSY] !== 1'b0) fail($sformatf("STATUS %h after test C", status));
    wait_cycles(600);
    read_register(CAPTURE_COUNT, value);
    if (value !== 0) fail($sformatf("CAPTURE_COUNT %0d after a capture command during test A", value));
    read_register(SKEW_SCALE, value);
    if (value !== 5000) fail($sformatf("SKEW_SCALE %0d after a write during test A", value));

    // Test E: window reads during the test wait for its end and return 0
    test_may_start(cycle);
    write_register(COMMAND, 8);
    wait_cycles(4500);
    send_read(CAPTURE_WINDOW + 16'd100, 8, capture_read);
    send_read(SPECTRUM_WINDOW + 16'd900, 8, spectrum_read);
    wait_test_done("test E", cycle + 200, value, low, high);
    if (value !== TEST_PASSED) fail($sformatf("test E: SELF_TEST %s", test_word(value)));
    tickets[0] = capture_read;
    tickets[1] = spectrum_read;
    foreach (tickets[i]) begin
      if (tickets[i].lost || tickets[i].data.size() != 8) begin
        fail($sformatf("window read %h during test E: %0d words", tickets[i].header, tickets[i].data.size()));
        continue;
      end
      if (tickets[i].data_cycles[0] < tickets[i].request_cycle + 600) begin
        fail($sformatf("window read %h sent in cycle %0d of test E answered in cycle %0d", tickets[i].header,
                       tickets[i].request_cycle, tickets[i].data_cycles[0]));
      end
      foreach (tickets[i].data[j]) begin
        if (tickets[i].data[j] !== 0) fail($sformatf("window read %h during test E: word %0d reads %h", tickets[i].header, j, tickets[i].data[j]));
      end
    end
    note("tests A, C and E: requests during the test and a start in the first cycle after it checked");

    // A start in one word with a capture command, then starts through the capture and its transform
    set_transform(8, 3, 1, 63, '0);
    alarm_rule = 2;
    write_register(COMMAND, 32'h9);
    expect_test("start in one word with a capture command", TEST_PASSED_REFUSED);
    refuse_starts("starts during capture 1", cycle + 300, TEST_PASSED_REFUSED, sent);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture 1, behind refused starts", start);
    first_start = start;
    model_transform();
    refuse_starts("starts during transform 1", first_start + 255 + 131072 / mac_lanes - 20, TEST_PASSED_REFUSED, sent);
    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("transform 1", cycles);
    latency = transform_first - first_start;
    check_spectrum("averages of transform 1");
    check_alarm_registers("transform 1 over a threshold of 0");
    alarm_rule = 1;

    // Test B: alarm clear, configuration reset, register writes and CONTINUOUS during the test
    read_kept(kept);
    take_reference();
    taken = cycle + 80;
    start_test_at(taken, 8);
    while (cycle < taken + 200) @(posedge clk);
    alarm_rule = 2;
    set_register(COMMAND, 4, 0);
    model_alarm_phases = '0;
    alarm_rule = 0;
    check_alarm_registers("alarm clear during test B");
    set_register(BAND_HI, 40, 40);
    model_band_hi = 6'd40;
    send_read(SPECTRUM_WINDOW, 16, lost_read);
    repeat (10) @(posedge cfg_clk);
    assert_cfg_reset();
    repeat (5) @(posedge cfg_clk);
    release_cfg_reset();
    if (!lost_read.lost || lost_read.done) fail("a spectrum read waiting in test B was answered across cfg_rst_n");
    expect_test("test B after cfg_rst_n", TEST_RUNS);
    expect_status(SELF_TEST_BUSY, 1'b1, "SELF_TEST_BUSY after cfg_rst_n in test B");
    kept[6] = '0;
    begin
      logic [31:0] now[$];
      read_kept(now);
      if (!words_equal(now, kept)) fail($sformatf("registers %p during test B, %p before it", now, kept));
    end
    set_register(CONTROL, 1, 1);
    alarm_rule = 2;
    while (cycle < taken + 4500) @(posedge clk);
    send_read(SPECTRUM_WINDOW, WINDOW_WORDS, spectrum_read);
    send_read(CAPTURE_WINDOW + 16'd512, 64, capture_read);
    wait_test_done("test B", cycle + 200, value, low, high);
    if (value !== TEST_PASSED) fail($sformatf("test B: SELF_TEST %s", test_word(value)));
    wait_ticket(spectrum_read);
    wait_count(CAPTURE_COUNT, 2, "capture");
    check_capture("capture 2, CONTINUOUS set during test B", start);
    if (start < taken + SELF_TEST_CYCLES || start > taken + SELF_TEST_CYCLES + 40) begin
      fail($sformatf("capture 2 started at sample %0d, test B ended with cycle %0d", start, taken + SELF_TEST_CYCLES - 1));
    end
    note($sformatf("capture 2 starts %0d cycles after the first cycle after test B", start - taken - SELF_TEST_CYCLES));
    wait_ticket(capture_read);
    check_window_read("capture read during test B with CONTINUOUS set", capture_read, 1'b0);
    if (capture_read.data_cycles.size() != 0 && capture_read.data_cycles[0] < start + 255) begin
      fail($sformatf("capture read during test B answered in cycle %0d, before capture 2 ended", capture_read.data_cycles[0]));
    end
    clear_spectrum_model();
    model_transform();
    alarm_rule = 2;

    // The averages of transform 1 read 0 after test B, or the new value where
    // transform 2 has already written them, judged once transform 2 has ended
    if (!spectrum_read.lost && spectrum_read.data_cycles.size() != 0 && spectrum_read.data_cycles[0] < taken + SELF_TEST_CYCLES) begin
      fail($sformatf("spectrum read during test B answered in cycle %0d, before the end", spectrum_read.data_cycles[0]));
    end

    // Starts through transform 2, then one in its last cycle and one taken after it
    set_register(CONTROL, 0, 0);
    predicted_end = start + latency + cycles - 1;
    refuse_starts("starts during transform 2", predicted_end - 150, TEST_PASSED_REFUSED, sent);
    take_reference();
    rises = enable_rises;
    test_may_start(predicted_end + shortest + 1);
    send_pair_at(COMMAND, 8, predicted_end, COMMAND, 32'hC, predicted_end + shortest);
    expect_test("start in the last cycle of transform 2, then a start with an alarm clear", TEST_RUNS);
    wait_count(TRANSFORM_COUNT, 2, "transform");
    check_transform_time("transform 2", cycles);
    if (transform_last != predicted_end) fail($sformatf("test setup: transform 2 ended in cycle %0d, predicted %0d", transform_last, predicted_end));
    judge_window_during("spectrum read during test B, after the averages of transform 1", spectrum_read, transform_last, transform_last);
    model_alarm_phases = '0;
    alarm_rule = 0;
    check_alarm_registers("start with an alarm clear after transform 2");

    // rst_n in test D
    taken = predicted_end + shortest;
    test_window_first = taken + 1;
    test_window_last = taken + SELF_TEST_CYCLES - 1;
    while (cycle < taken + 1500) @(posedge clk);
    expect_test("test D before rst_n", TEST_RUNS);
    pulse_core_reset_long(0);
    test_has_ended(cycle);
    test_window_last = -1;
    wait (core_live);
    expect_status(CLEAR_BUSY, 1'b1, "CLEAR_BUSY after rst_n in test D");
    expect_test("after rst_n in test D", '0);
    clear_spectrum_model();
    check_spectrum("averages after rst_n in test D");
    wait_cycles(200);
    set_register(COMMAND, 1, 0);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("capture after rst_n in test D", start);
    if (probes_present() && enable_rises[0] != rises[0] + 1) fail($sformatf("A_BIST_EN rose %0d times for test D", enable_rises[0] - rises[0]));
  endtask

  initial begin
    wait (run_started);
    if (test_name == "self_test") begin
      run_self_test();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (follow_up_started);
    if (follow_up == "self_test") begin
      run_self_test();
      follow_up_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "self_test_faults") begin
      run_self_test_faults();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "self_test_meet") begin
      run_self_test_meet();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (follow_up_started);
    if (follow_up == "self_test_meet") begin
      run_self_test_meet();
      follow_up_done = 1'b1;
    end
  end

  // STATUS across a capture's end and a clear pass's end
  // STATUS bits 0 to 4 must show a capture in every cycle from its arm (S - 14)
  // until its transform ends: CAPTURE_BUSY up to the cycle before
  // TRANSFORM_START, then TRANSFORM_BUSY. The busy_edges run follows two
  // captures cycle by cycle through the probe of tests/bench, one in an idle
  // block and one whose transform waits for the clear pass of a restart taken
  // in its window, then reads STATUS back to back at the ports through two more.
  // The sign-off command's bench has no probe, and the run then judges the
  // port reads alone.

  // Written by the STATUS probe
  bit status_probed = 1'b0;
  bit status_recording = 1'b0;
  int status_last_cycle = -1;
  logic [7:0] status_last_word = '0;
  logic [7:0] status_by_cycle [int];
  int status_taken_cycles [$];
  logic [31:0] status_taken_words [$];

  // Keep the word that control presents for STATUS in the current cycle
  function automatic void status_presented(logic [31:0] word);
    if (!status_recording || !core_live) return;
    if (word[31:8] !== '0) fail($sformatf("cycle %0d: STATUS %h presented with unused bits set", cycle, word));
    status_by_cycle[cycle] = word[7:0];
    status_last_cycle = cycle;
    status_last_word = word[7:0];
  endfunction

  // Keep the cycle and word of each STATUS read that the decoder takes
  function automatic void status_taken(logic [31:0] word);
    if (!status_recording || !core_live) return;
    status_taken_cycles.push_back(cycle);
    status_taken_words.push_back(word);
  endfunction

  // Name a cycle by its distance from S, TRANSFORM_START or TRANSFORM_END
  function automatic string busy_place(int number, int start, int first, int last);
    if (number < start) return $sformatf("S - %0d", start - number);
    if (number == start) return "S";
    if (number < first && number - start < first - number) return $sformatf("S + %0d", number - start);
    if (number < first) return $sformatf("TRANSFORM_START - %0d", first - number);
    if (number == first) return "TRANSFORM_START";
    if (number < last && number - first <= last - number) return $sformatf("TRANSFORM_START + %0d", number - first);
    if (number < last) return $sformatf("TRANSFORM_END - %0d", last - number);
    if (number == last) return "TRANSFORM_END";
    return $sformatf("TRANSFORM_END + %0d", number - last);
  endfunction

  function automatic string busy_span(int from, int to, int start, int first, int last);
    if (from == to) return $sformatf("cycle %0d (%s)", from, busy_place(from, start, first, last));
    return $sformatf("cycles %0d to %0d (%s to %s)", from, to, busy_place(from, start, first, last),
                     busy_place(to, start, first, last));
  endfunction

  // Faults of the cycle-by-cycle judgment, each kept as a run of cycles with one word
  localparam int BUSY_FAULTS = 8;
  int busy_fault_from [BUSY_FAULTS];
  int busy_fault_to [BUSY_FAULTS];
  logic [7:0] busy_fault_word [BUSY_FAULTS];
  string busy_fault_text [BUSY_FAULTS];

  function automatic void busy_fault_flush(string label, int kind, int start, int first, int last);
    if (busy_fault_from[kind] < 0) return;
    fail($sformatf("%s: %s: STATUS %h, %s", label, busy_span(busy_fault_from[kind], busy_fault_to[kind], start, first, last),
                   {24'd0, busy_fault_word[kind]}, busy_fault_text[kind]));
    busy_fault_from[kind] = -1;
  endfunction

  // Join a fault to the run of the same fault and word that ends in the cycle before
  function automatic void busy_fault_at(string label, int kind, int number, logic [7:0] word, int start, int first, int last);
    if (busy_fault_from[kind] >= 0 && busy_fault_to[kind] == number - 1 && busy_fault_word[kind] === word) begin
      busy_fault_to[kind] = number;
      return;
    end
    busy_fault_flush(label, kind, start, first, last);
    busy_fault_from[kind] = number;
    busy_fault_to[kind] = number;
    busy_fault_word[kind] = word;
  endfunction

  // Follow STATUS cycle by cycle from a capture command until the block is idle after the transform
  // The command's data word leaves the decoder's address at 0x0003, and no
  // request follows it but the restart, so the probe sees every cycle but
  // those in which the decoder takes the restart. The restart is written 30
  // cycles after CAPTURE_BUSY rises, so that it lands in the capture's window.
  task automatic follow_status(string label, bit restart);
    int begin_cycle;
    int rise = -1;
    int idle = -1;
    bit transform_seen = 1'b0;
    bit restart_sent = 1'b0;
    status_by_cycle.delete();
    status_last_cycle = -1;
    status_recording = 1'b1;
    begin_cycle = cycle;
    write_register(COMMAND, 1);
    while (idle < 0 || cycle < idle + 8) begin
      @(posedge clk);
      if (status_last_cycle >= begin_cycle) begin
        if (rise < 0 && status_last_word[CAPTURE_BUSY] === 1'b1) rise = status_last_cycle;
        if (status_last_word[TRANSFORM_BUSY] === 1'b1) transform_seen = 1'b1;
        if (transform_seen && idle < 0 && status_last_word[4:0] === 5'd0) idle = status_last_cycle;
      end
      if (restart && !restart_sent && rise >= 0 && cycle >= rise + 30) begin
        write_register(COMMAND, 2);
        restart_sent = 1'b1;
      end
      if (cycle > begin_cycle + 140000) begin
        fail($sformatf("%s: the block was not idle again by cycle %0d", label, cycle));
        break;
      end
    end
    status_recording = 1'b0;
    note($sformatf("%s: CAPTURE_BUSY seen rising in cycle %0d, the block idle from cycle %0d", label, rise, idle));
  endtask

  // Read S, TRANSFORM_START and TRANSFORM_END of the capture just followed, and both counts
  task automatic read_busy_times(string label, int number, output int start, output int first, output int last);
    logic [31:0] value;
    int cycles;
    read_register(CAPTURE_TIME, value);
    start = int'(value);
    check_transform_time(label, cycles);
    first = transform_first;
    last = transform_last;
    read_register(CAPTURE_COUNT, value);
    if (value !== 32'(number)) fail($sformatf("%s: CAPTURE_COUNT %0d, expected %0d", label, value, number));
    read_register(TRANSFORM_COUNT, value);
    if (value !== 32'(number)) fail($sformatf("%s: TRANSFORM_COUNT %0d, expected %0d", label, value, number));
    if (start % 4 != 0 || first < start + 256) fail($sformatf("%s: CAPTURE_TIME %0d, TRANSFORM_START %0d", label, start, first));
  endtask

  // Judge STATUS in every cycle from S - 15 to TRANSFORM_END
  // Only the cycles in which the decoder takes the restart may go unseen. They
  // must form one run inside the capture's window, and the restart takes
  // COMMAND in the last of them.
  function automatic void judge_status_cycles(string label, bit restart, int start, int first, int last,
                                              output int taken, output int clear_first, output int clear_last);
    int arm = start - 14;
    int seen = 0;
    int gap_from [$];
    int gap_to [$];
    taken = -1;
    clear_first = -1;
    clear_last = -1;
    busy_fault_text[0] = $sformatf("bits 0 to 4 all 0 between S - 14 (cycle %0d) and TRANSFORM_END (cycle %0d)", arm, last);
    busy_fault_text[1] = $sformatf("CAPTURE_BUSY must be 1 from S - 14 (cycle %0d) to TRANSFORM_START - 1 (cycle %0d)", arm,
                                   first - 1);
    busy_fault_text[2] = $sformatf("CAPTURE_BUSY must be 0 before S - 14 (cycle %0d) and from TRANSFORM_START (cycle %0d) while the transform runs",
                                   arm, first);
    busy_fault_text[3] = $sformatf("TRANSFORM_BUSY must be 1 from TRANSFORM_START (cycle %0d) to TRANSFORM_END (cycle %0d)", first,
                                   last);
    busy_fault_text[4] = $sformatf("TRANSFORM_BUSY must be 0 before TRANSFORM_START (cycle %0d)", first);
    busy_fault_text[5] = "TRANSFORM_BUSY and CLEAR_BUSY both set";
    busy_fault_text[6] = "CAPTURE_HELD and RESTART_HELD must be 0, since no command waits for a transform";
    busy_fault_text[7] = "CLEAR_BUSY set with no restart written";
    foreach (busy_fault_from[k]) busy_fault_from[k] = -1;

    for (int number = arm - 1; number <= last; number++) begin
      logic [7:0] word;

      // Note the cycles that the probe did not see
      if (!status_by_cycle.exists(number)) begin
        if (gap_to.size() != 0 && gap_to[$] == number - 1) begin
          gap_to[$] = number;
        end else begin
          gap_from.push_back(number);
          gap_to.push_back(number);
        end
        continue;
      end
      word = status_by_cycle[number];
      seen++;

      // Check each bit against the cycle
      if (number >= arm && word[4:0] === 5'd0) busy_fault_at(label, 0, number, word, start, first, last);
      if (number >= arm && number < first && word[CAPTURE_BUSY] !== 1'b1) busy_fault_at(label, 1, number, word, start, first, last);
      if ((number < arm || number >= first) && word[CAPTURE_BUSY] !== 1'b0) busy_fault_at(label, 2, number, word, start, first, last);
      if (number >= first && word[TRANSFORM_BUSY] !== 1'b1) busy_fault_at(label, 3, number, word, start, first, last);
      if (number < first && word[TRANSFORM_BUSY] !== 1'b0) busy_fault_at(label, 4, number, word, start, first, last);
      if (word[TRANSFORM_BUSY] === 1'b1 && word[CLEAR_BUSY] === 1'b1) busy_fault_at(label, 5, number, word, start, first, last);
      if (word[CAPTURE_HELD] !== 1'b0 || word[RESTART_HELD] !== 1'b0) busy_fault_at(label, 6, number, word, start, first, last);
      if (word[CLEAR_BUSY] === 1'b1) begin
        if (!restart) busy_fault_at(label, 7, number, word, start, first, last);
        if (clear_first < 0) clear_first = number;
        clear_last = number;
      end
    end
    foreach (busy_fault_from[k]) busy_fault_flush(label, k, start, first, last);

    // Allow one run of unseen cycles for the restart alone
    if (restart && gap_from.size() == 1 && gap_from[0] >= start + 10 && gap_to[0] <= start + 250
        && gap_to[0] - gap_from[0] < 8) begin
      taken = gap_to[0];
    end else begin
      foreach (gap_from[i]) begin
        fail($sformatf("%s: %s not seen by the probe", label, busy_span(gap_from[i], gap_to[i], start, first, last)));
      end
      if (restart) fail($sformatf("test setup: %s: no single run of unseen cycles for the restart", label));
    end
    note($sformatf("%s: S %0d, TRANSFORM_START %0d, TRANSFORM_END %0d; %0d cycles from S - 15 seen, %0d not seen",
                   label, start, first, last, seen, last - arm + 2 - seen));
  endfunction

  // Read STATUS back to back at the ports from a capture command until the block is idle after the transform
  // The restart follows the first read after the one that returned CAPTURE_BUSY, 24 cycles on.
  task automatic read_status_through(string label, bit restart, output ReadTicket tickets[$], output int restart_moved);
    ReadTicket ticket;
    int begin_cycle;
    int rise_seen = -1;
    bit transform_seen = 1'b0;
    tickets.delete();
    restart_moved = -1;
    status_by_cycle.delete();
    status_taken_cycles.delete();
    status_taken_words.delete();
    status_recording = 1'b1;
    begin_cycle = cycle;
    write_register(COMMAND, 1);
    forever begin
      send_read(STATUS, 1, ticket);
      wait_ticket(ticket);
      if (ticket.lost || ticket.data.size() != 1) begin
        fail($sformatf("%s: STATUS read lost", label));
        break;
      end
      tickets.push_back(ticket);
      if (rise_seen < 0 && ticket.data[0][CAPTURE_BUSY] === 1'b1) rise_seen = ticket.done_cycle;
      if (ticket.data[0][TRANSFORM_BUSY] === 1'b1) transform_seen = 1'b1;
      if (transform_seen && ticket.data[0][4:0] === 5'd0) break;
      if (restart && restart_moved < 0 && rise_seen >= 0 && cycle >= rise_seen + 24) begin
        write_register(COMMAND, 2);
        restart_moved = cycle;
      end
      if (cycle > begin_cycle + 140000) begin
        fail($sformatf("%s: the block was not idle again by cycle %0d", label, cycle));
        break;
      end
    end
    status_recording = 1'b0;
  endtask

  // Judge STATUS reads at the ports
  // A read takes the register in some cycle from its request to its response,
  // which the ports do not show, so a read is judged only where every cycle
  // of that span calls for the same value.
  function automatic void judge_status_reads(string label, ReadTicket tickets[$], int start, int first, int last);
    int arm = start - 14;
    int early = 0;
    int inside_capture = 0;
    int inside_transform = 0;
    int across_edge = 0;
    int late = 0;
    foreach (tickets[i]) begin
      logic [31:0] value = tickets[i].data[0];
      int from = tickets[i].request_cycle;
      int to = tickets[i].done_cycle;
      string span = $sformatf("read in cycles %0d to %0d (%s to %s)", from, to, busy_place(from, start, first, last),
                              busy_place(to, start, first, last));
      if (from >= arm && to <= last && value[4:0] === 5'd0) begin
        fail($sformatf("%s: %s: STATUS %h, bits 0 to 4 all 0 between S - 14 (cycle %0d) and TRANSFORM_END (cycle %0d)", label,
                       span, value, arm, last));
      end
      if (to < arm) begin
        early++;
        if (value[CAPTURE_BUSY] !== 1'b0) fail($sformatf("%s: %s: STATUS %h, CAPTURE_BUSY before S - 14 (cycle %0d)", label, span,
                                                         value, arm));
      end else if (from >= arm && to < first) begin
        inside_capture++;
        if (value[CAPTURE_BUSY] !== 1'b1) begin
          fail($sformatf("%s: %s: STATUS %h, CAPTURE_BUSY must be 1 from S - 14 (cycle %0d) to TRANSFORM_START - 1 (cycle %0d)",
                         label, span, value, arm, first - 1));
        end
      end else if (from >= first && to <= last) begin
        inside_transform++;
        if (value[CAPTURE_BUSY] !== 1'b0 || value[TRANSFORM_BUSY] !== 1'b1) begin
          fail($sformatf("%s: %s: STATUS %h, CAPTURE_BUSY must be 0 and TRANSFORM_BUSY 1 from TRANSFORM_START (cycle %0d) to TRANSFORM_END (cycle %0d)",
                         label, span, value, first, last));
        end
      end else if (from > last) begin
        late++;
      end else begin
        across_edge++;
      end
    end
    if (inside_capture == 0 || inside_transform == 0) fail($sformatf("test setup: %s: %0d reads inside the capture and %0d inside the transform", label, inside_capture, inside_transform));
    note($sformatf("%s: S %0d, TRANSFORM_START %0d, TRANSFORM_END %0d; %0d STATUS reads, %0d before S - 14, %0d from it to TRANSFORM_START - 1, %0d in the transform, %0d across an edge, %0d after",
                   label, start, first, last, tickets.size(), early, inside_capture, inside_transform, across_edge, late));
  endfunction

  // Match every read with the cycle in which the probe saw the decoder take it
  // Each must be taken between its request and its response and return the
  // word that the probe saw in that cycle, which is what the cycle-by-cycle
  // judgment relies on.
  function automatic void match_status_takes(string label, ReadTicket tickets[$]);
    int wrong = 0;
    if (status_taken_cycles.size() != tickets.size()) begin
      fail($sformatf("%s: the probe saw %0d STATUS reads taken, the ports %0d", label, status_taken_cycles.size(), tickets.size()));
    end
    foreach (tickets[i]) begin
      if (i >= status_taken_cycles.size()) break;
      if (status_taken_cycles[i] < tickets[i].request_cycle || status_taken_cycles[i] > tickets[i].done_cycle
          || status_taken_words[i] !== tickets[i].data[0]) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s: read in cycles %0d to %0d returned STATUS %h, the probe saw %h taken in cycle %0d", label,
                         tickets[i].request_cycle, tickets[i].done_cycle, tickets[i].data[0], status_taken_words[i],
                         status_taken_cycles[i]));
        end
      end
    end
    note($sformatf("%s: %0d reads matched with the probe, %0d differ", label, tickets.size(), wrong));
  endfunction

  task automatic run_busy_edges();
    int start;
    int first;
    int last;
    int taken;
    int clear_first;
    int clear_last;
    int idle_wait = -1;
    int restart_moved;
    int captures = 0;
    string label;
    ReadTicket tickets[$];

    start_follow_up();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew() * 3.0;
    set_pilot(1500.0, 0.0, 3, 0);
    wait_clear_done();

    // Follow two captures cycle by cycle
    if (status_probed) begin
      label = "cycles of a capture in an idle block";
      follow_status(label, 1'b0);
      captures++;
      read_busy_times(label, captures, start, first, last);
      judge_status_cycles(label, 1'b0, start, first, last, taken, clear_first, clear_last);
      idle_wait = first - start;

      label = "cycles of a capture that waits for a clear pass";
      follow_status(label, 1'b1);
      captures++;
      read_busy_times(label, captures, start, first, last);
      judge_status_cycles(label, 1'b1, start, first, last, taken, clear_first, clear_last);
      if (taken < 0 || clear_first <= taken || clear_first > taken + 8 || first - start <= idle_wait) begin
        fail($sformatf("test setup: %s: restart in cycle %0d, clear pass in cycles %0d to %0d, transform %0d cycles after S (%0d in an idle block)",
                       label, taken, clear_first, clear_last, first - start, idle_wait));
      end
      note($sformatf("%s: restart taken in cycle %0d (S + %0d), clear pass in cycles %0d to %0d, transform from S + %0d, in an idle block from S + %0d",
                     label, taken, taken - start, clear_first, clear_last, first - start, idle_wait));
    end else begin
      note("the STATUS probe of tests/bench is not compiled in, so STATUS is judged at the ports alone");
    end

    // Read STATUS back to back through two more
    label = "reads across a capture in an idle block";
    read_status_through(label, 1'b0, tickets, restart_moved);
    captures++;
    read_busy_times(label, captures, start, first, last);
    judge_status_reads(label, tickets, start, first, last);
    if (status_probed) match_status_takes(label, tickets);
    if (idle_wait < 0) idle_wait = first - start;

    label = "reads across a capture that waits for a clear pass";
    read_status_through(label, 1'b1, tickets, restart_moved);
    captures++;
    read_busy_times(label, captures, start, first, last);
    judge_status_reads(label, tickets, start, first, last);
    if (status_probed) match_status_takes(label, tickets);
    if (restart_moved < start + 8 || restart_moved > start + 240 || first - start <= idle_wait) begin
      fail($sformatf("test setup: %s: restart moved in cycle %0d, transform %0d cycles after S (%0d in an idle block)", label,
                     restart_moved, first - start, idle_wait));
    end
    note($sformatf("%s: restart moved in cycle %0d (S + %0d), transform from S + %0d", label, restart_moved,
                   restart_moved - start, first - start));
  endtask

  initial begin
    wait (follow_up_started);
    if (follow_up == "busy_edges") begin
      run_busy_edges();
      follow_up_done = 1'b1;
    end
  end

endmodule
