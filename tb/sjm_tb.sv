// Lichinga-SJM testbench
`timescale 1ns/1ps

module sjm_tb;
  import sjm_model_pkg::*;

  localparam int RING = 16384;
  localparam int SKEW_DELAY = 300;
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
  localparam logic [15:0] CAPTURE_TIME = 16'h0010;
  localparam logic [15:0] TRANSFORM_START = 16'h0011;
  localparam logic [15:0] TRANSFORM_END = 16'h0012;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0013;
  localparam logic [15:0] CAPTURE_COUNT = 16'h0014;
  localparam logic [15:0] TRANSFORM_COUNT = 16'h0015;
  localparam logic [15:0] CAPTURE_WINDOW = 16'h1000;
  localparam logic [15:0] SPECTRUM_WINDOW = 16'h2000;

  localparam int CAPTURE_BUSY = 0;
  localparam int CAPTURE_HELD = 1;
  localparam int TRANSFORM_BUSY = 2;
  localparam int CLEAR_BUSY = 3;
  localparam int RESTART_HELD = 4;
  localparam int ALARM = 5;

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
  initial begin
    #3.317;
    forever #10.0 cfg_clk = ~cfg_clk;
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
    limit = (test_name == "workload" || test_name == "hold") ? 3.5e6 : (test_name == "band") ? 5.0e6 : 0.4e6;
    #(limit);
    fail($sformatf("watchdog expired after %0t", $time));
    finish_bench();
  end

  // Time base and reference model state

  longint edge_count = 0;
  int cycle = -1;
  int release_edges = 0;
  bit core_live = 1'b0;
  bit reset_seen = 1'b0;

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
  end

  // Pilot generator

  localparam int SIGNAL_MUTED = 0;
  localparam int SIGNAL_PILOT = 1;
  localparam int SIGNAL_SQUARE = 2;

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
        if (match < latency_min) latency_min = match;
        if (match > latency_max) latency_max = match;
      end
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

  function automatic void check_alarm_port();
    if (alarm_rule == 0 && alarm !== 1'b0) fail($sformatf("alarm is %b, expected 0", alarm));
    if (alarm_rule == 1 && alarm !== 1'b1) fail($sformatf("alarm is %b, expected 1", alarm));
  endfunction

  // Observe and drive the core side at the falling edge
  always @(negedge clk) begin
    if (reset_seen && edge_count > 8) check_passthrough();
    if (!rst_n) begin
      reset_seen = 1'b1;
      reset_model();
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
  endclass

  class RequestWord;
    logic first;
    logic [31:0] data;
    ReadTicket ticket;
    bit moved;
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
    end else begin
      if (!response_open) begin
        fail($sformatf("response word %h without a header", data));
        return;
      end
      open_response.data.push_back(data);
      if (open_response.data.size() == open_response.length) begin
        open_response.done = 1'b1;
        open_response.done_cycle = cycle;
        response_open = 1'b0;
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
    write_register(address, value);
    read_register(address, seen);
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
  band_t largest_band = '0;
  logic [31:0] captured [WINDOW_WORDS];
  int dropped_residuals = 0;
  int capture_span = 256;
  int spectrum_new_seen = 0;
  int mac_lanes = 2;
  int transform_last = 0;
  int saturated_falling = 0;
  int saturated_other = 0;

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
      if (band > model_threshold) model_alarm_phases[p] = 1'b1;
    end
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

  // Compare the spectrum window; during a transform a bin may hold its old value
  task automatic check_spectrum(string label, bit either);
    logic [31:0] data[$];
    int wrong = 0;
    int old_seen = 0;
    spectrum_new_seen = 0;
    read_block(SPECTRUM_WINDOW, WINDOW_WORDS, data);
    for (int p = 0; p < PHASES; p++) begin
      for (int k = 0; k < BINS; k++) begin
        int offset = spectrum_offset(p, k);
        logic [31:0] seen = (offset < data.size()) ? data[offset] : 32'hx;
        if (seen === model_average[p][k]) begin
          if (seen !== previous_average[p][k]) spectrum_new_seen++;
          continue;
        end
        if (either && seen === previous_average[p][k]) begin
          old_seen++;
          continue;
        end
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("%s: phase %0d bin %0d: seen %0d, model %0d (before %0d)", label, p, k, seen,
                         model_average[p][k], previous_average[p][k]));
        end
      end
    end
    if (wrong > 8) fail($sformatf("%s: %0d averages wrong in all", label, wrong));
    note($sformatf("%s: %0d of 1024 averages wrong, %0d still before their update", label, wrong, old_seen));
  endtask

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

  task automatic run_workload();
    int start;
    int cycles_first;
    int cycles_second;
    logic [31:0] value;
    int earlier;

    start_bench();
    read_capability();
    for (int p = 0; p < PHASES; p++) phase_offset[p] = small_skew();
    set_pilot(1500.0, 0.0, 3, 0);
    wait_cycles(1200);

    // Capture and transform back to back
    earlier = cycle;
    set_register(CONTROL, 1, 1);
    wait_count(CAPTURE_COUNT, 1, "capture");
    check_capture("first capture", start);
    if (start < earlier || start > cycle) fail($sformatf("first capture started at %0d, command near %0d", start, earlier));
    model_transform();
    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY");
    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("first transform", cycles_first);
    read_register(TRANSFORM_START, value);
    if (int'(value) < start + 255) fail($sformatf("TRANSFORM_START %0d before the capture ended", value));

    // The second capture starts at the first frame boundary after the transform
    wait_count(CAPTURE_COUNT, 2, "capture");
    check_capture("second capture", start);
    if (start != ((transform_last >> 2) + 1) << 2) begin
      fail($sformatf("second capture started at %0d, transform ended at %0d", start, transform_last));
    end
    model_transform();
    check_spectrum("averages during the second transform", 1'b1);
    set_register(CONTROL, 0, 0);
    wait_count(TRANSFORM_COUNT, 2, "transform");
    check_transform_time("second transform", cycles_second);
    if (cycles_second != cycles_first) fail($sformatf("transforms took %0d and %0d cycles", cycles_first, cycles_second));
    check_spectrum("averages after the second transform", 1'b0);

    // Nothing more starts once CONTINUOUS is cleared
    wait_cycles(600);
    read_register(CAPTURE_COUNT, value);
    if (value !== 32'd2) fail($sformatf("CAPTURE_COUNT %0d after CONTINUOUS was cleared", value));
    read_register(STATUS, value);
    if (value[4:0] !== 5'd0) fail($sformatf("STATUS %h when idle", value));
    check_alarm_registers("workload");

    $display("FIGURE latency_min_cycles %0d", latency_min);
    $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE dropped_residuals %0d", dropped_residuals);
    $display("FIGURE capture_cycles %0d", capture_span);
    $display("FIGURE transform_cycles %0d", cycles_first > cycles_second ? cycles_first : cycles_second);
    $display("FIGURE mac_lanes %0d", mac_lanes);
  endtask

  task automatic run_hold();
    int start;
    int cycles_first;
    int cycles_second;
    logic [31:0] value;
    logic [31:0] data[$];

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
    check_spectrum("averages during the first transform", 1'b1);
    set_register(THRESHOLD_LO, 1000, 1000);
    set_register(THRESHOLD_HI, 0, 0);

    // Hold a restart; old averages stay readable until the transform ends
    wait_cycles(30000);
    set_register(COMMAND, 2, 0);
    expect_status(RESTART_HELD, 1'b1, "RESTART_HELD");
    set_register(COMMAND, 1, 0);
    check_spectrum("averages after the held restart", 1'b1);
    if (spectrum_new_seen == 0) fail("no updated average readable while the restart was held");
    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("first transform", cycles_first);
    check_alarm_registers("quiet input");
    alarm_rule = 2;

    // The clear pass and the held capture follow the transform
    clear_spectrum_model();
    check_spectrum("averages after the clear pass", 1'b0);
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
    check_spectrum("averages after the restart", 1'b0);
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
    logic [15:0] read_only [8] = '{CAPABILITY, STATUS, ALARM_PHASES, CAPTURE_TIME, TRANSFORM_START,
                                   TRANSFORM_END, CAPTURE_COUNT, TRANSFORM_COUNT};
    logic [15:0] unmapped [12] = '{16'h000F, 16'h0016, 16'h001F, 16'h0020, 16'h0100, 16'h0FFF, 16'h1400,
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
      if (value !== 0) fail($sformatf("unmapped address %h reads %h", unmapped[i], value));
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
    check_spectrum("averages after reset", 1'b0);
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

  // Compare a window response word for word with the words at its addresses.
  // During a transform a spectrum word may still hold its old average.
  task automatic check_window_read(string label, ReadTicket ticket, bit spectrum, bit either);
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
        good = ticket.data[i] === model_average[word / BINS][word % BINS]
            || (either && ticket.data[i] === previous_average[word / BINS][word % BINS]);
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
    foreach (tickets[i]) check_window_read($sformatf("capture read %0d during the transform", i), tickets[i], 1'b0, 1'b0);

    // Hold the response stream during a long capture read, then take it at random
    out_ready_mode = 2;
    send_read(CAPTURE_WINDOW + 16'd200, 300, tickets[0]);
    wait_cycles(400);
    out_ready_mode = 1;
    wait_ticket(tickets[0]);
    out_ready_mode = 0;
    check_window_read("capture read under back-pressure during the transform", tickets[0], 1'b0, 1'b0);
    expect_status(TRANSFORM_BUSY, 1'b1, "TRANSFORM_BUSY after the window reads");

    wait_count(TRANSFORM_COUNT, 1, "transform");
    check_transform_time("first transform", cycles);
    check_spectrum("averages at POWER_SHIFT 12 and AVG_SHIFT 1", 1'b0);
    check_alarm_registers("maximum threshold");

    // Hold the response stream during a long spectrum read, then take it at random
    out_ready_mode = 2;
    send_read(SPECTRUM_WINDOW + 16'd100, 600, tickets[0]);
    wait_cycles(400);
    out_ready_mode = 1;
    wait_ticket(tickets[0]);
    out_ready_mode = 0;
    check_window_read("spectrum read under back-pressure", tickets[0], 1'b1, 1'b0);

    // Hold a capture read in the same way with the engine idle
    out_ready_mode = 2;
    send_read(CAPTURE_WINDOW + 16'd700, 300, tickets[0]);
    wait_cycles(400);
    out_ready_mode = 1;
    wait_ticket(tickets[0]);
    out_ready_mode = 0;
    check_window_read("capture read under back-pressure", tickets[0], 1'b0, 1'b0);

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
    foreach (tickets[i]) check_window_read($sformatf("spectrum read %0d during the transform", i), tickets[i], 1'b1, 1'b1);
    out_ready_mode = 0;

    wait_count(TRANSFORM_COUNT, 2, "transform");
    check_transform_time("second transform", cycles);
    check_spectrum("averages of the quiet capture at AVG_SHIFT 2", 1'b0);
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
    check_spectrum("averages of the quiet capture at AVG_SHIFT 5", 1'b0);
    check_alarm_registers("threshold equal to a band power");
    alarm_rule = 1;
  endtask

  // Start the selected run, then close the bench when it is done
  bit run_started = 1'b0;
  bit run_done = 1'b0;

  initial begin
    wait (test_name.len() != 0);
    #1;
    note($sformatf("run %s, clk period %0.3f ns", test_name, period_ns));
    reset_skew_tracking();
    clear_spectrum_model();
    for (int p = 0; p < PHASES; p++) quadrants_seen[p] = '0;
    if (!(test_name inside {"workload", "hold", "registers", "packets", "core_reset", "cfg_reset", "skew", "extremes", "band"})) begin
      fail($sformatf("unknown test %s", test_name));
      run_done = 1'b1;
    end
    run_started = 1'b1;
    wait (run_done);
    wait_cycles(20);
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

endmodule
