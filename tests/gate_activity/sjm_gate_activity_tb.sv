// Clock-gate activity testbench
`timescale 1ns/1ps

module sjm_gate_activity_tb;

  localparam logic [15:0] CAPABILITY = 16'h0000;
  localparam logic [15:0] COMMAND = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] THRESHOLD_LO = 16'h000C;
  localparam logic [15:0] ALARM_PHASES = 16'h000E;
  localparam logic [15:0] CAPTURE_TIME = 16'h0010;
  localparam logic [15:0] SELF_TEST = 16'h0016;
  localparam logic [15:0] CAPTURE_WINDOW = 16'h1000;
  localparam logic [15:0] SPECTRUM_WINDOW = 16'h2000;

  localparam logic [31:0] CAPTURE = 32'd1;
  localparam logic [31:0] RESTART = 32'd2;
  localparam logic [31:0] ALARM_CLEAR = 32'd4;
  localparam logic [31:0] SELF_TEST_START = 32'd8;

  localparam int SKEW_COPY = 511;
  localparam int SKEW_PERIOD = 512;
  localparam int ROUND_LAST = 315;
  localparam int SKEW_DELAY = 300;
  localparam int WINDOW_LAST = 255;
  localparam int LAST_WRITE = 263;
  localparam int CLEAR_CYCLES = 256;
  localparam int TEST_CYCLES = 5127;
  localparam int TEST_READS = 2560;
  localparam int PRINT_LIMIT = 8;

  // Allow the sequencer's gate a few openings beyond the test's 5,127 cycles,
  // because the interface fixes the test's length but not the cycles in which
  // the gate must be open.
  localparam int TEST_ROOM = TEST_CYCLES + 3;

  // Ports and design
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
  logic cfg_out_ready = 1'b1;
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

  // Drive the clocks
  real period_ns = 7.142;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #2.9;
    forever #10.0 cfg_clk = ~cfg_clk;
  end

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] gate-activity: FAIL %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (errors != 0) begin
      $display("gate-activity: %0d failures", errors);
      $display("BENCH FAIL");
      $error("gate activity run failed with %0d failures", errors);
    end else begin
      $display("gate-activity: no failures");
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #2.5ms;
    fail("watchdog expired");
    finish_bench();
  end

  // Count ticks and find cycle 0 after each reset
  // A tick is one clk cycle from the start of the run. Cycle n of the interface's
  // time base is tick base_tick + n, so cycle 0 starts at the third rising edge
  // after rst_n rises. Ticks from a reset's assertion until cycle 0 are not judged.
  int tick = 0;
  int base_tick = 0;
  int release_edges = 0;
  bit core_live = 1'b0;
  int epoch_base [$];
  int epoch_end [$];

  always @(posedge clk) begin
    tick++;
    if (!rst_n) begin
      core_live = 1'b0;
      release_edges = 0;
    end else if (!core_live) begin
      release_edges++;
      if (release_edges == 3) begin
        core_live = 1'b1;
        base_tick = tick;
        epoch_base.push_back(tick);
      end
    end
  end

  function automatic int cycle();
    return tick - base_tick;
  endfunction

  task automatic wait_cycle(int number);
    while (!core_live || cycle() < number) begin
      @(posedge clk);
    end
  endtask

  // Drive a pilot with a little noise on every phase
  int pilot [16][4];
  logic [15:0] noise = 16'hACE1;

  initial begin
    for (int p = 0; p < 16; p++) begin
      for (int q = 0; q < 4; q++) begin
        pilot[p][q] = $rtoi(900.0 * $cos(3.14159265 * (0.5 * q + 0.11 * p)));
      end
    end
  end

  always @(posedge clk) begin
    logic [191:0] word;
    for (int p = 0; p < 16; p++) begin
      noise = {noise[14:0], noise[15] ^ noise[13] ^ noise[12] ^ noise[10]};
      word[12 * p +: 12] = 12'(pilot[p][tick % 4] + int'(noise[2:0]) - 3);
    end
    sample_in <= word;
  end

  // List the gates by kind
  typedef enum int {
    MEAN, PAIR, FLAG, EARLY, LATE, LANE_WORD, SNAPSHOT, SCHEDULE, SWITCH_WORD, ROUND,
    ENGINE, CLEAR, MASK, GROUP, ALARM_BITS, SPECTRUM_READ, CAPTURE_READ, SPECTRUM_BANK_READ,
    DECODE, WINDOW, REGISTER, RECORD, REQUEST_WORD, RESPONSE_WORD, SEQUENCER, CAPTURE_FAIL, SPECTRUM_FAIL
  } kind_t;

  localparam int KINDS = 27;
  localparam int GATES = 206;
  localparam int KIND_FIRST [KINDS] = '{
    0, 64, 80, 96, 112, 128, 144, 160, 161, 162, 163, 164, 165, 166, 167, 168, 169, 173, 177, 178, 179, 180,
    181, 189, 197, 198, 202
  };
  localparam int KIND_COUNT [KINDS] = '{
    64, 16, 16, 16, 16, 16, 16, 1, 1, 1, 1, 1, 1, 1, 1, 1, 4, 4, 1, 1, 1, 1, 8, 8, 1, 4, 4
  };
  localparam string KIND_PATH [KINDS] = '{
    "gen_lane[*].u_fit_lane.gen_mean[*].u_mean_gate", "gen_lane[*].u_fit_lane.u_pair_gate",
    "gen_lane[*].u_fit_lane.u_flag_gate", "gen_lane[*].u_fit_lane.u_early_gate",
    "gen_lane[*].u_fit_lane.u_late_gate", "gen_lane[*].u_fit_lane.u_word_gate",
    "gen_lane[*].u_fit_lane.u_snapshot_gate", "u_capture.u_schedule_gate", "u_capture.u_word_gate",
    "u_phase.u_round_gate", "u_spectrum.u_engine_clock_gate", "u_spectrum.u_clear_clock_gate",
    "u_spectrum.u_mask_clock_gate", "u_spectrum.u_group_clock_gate", "u_spectrum.u_alarm_clock_gate",
    "u_spectrum.u_read_clock_gate", "u_capture.gen_bank[*].u_capture_bank.u_read_gate",
    "u_spectrum.gen_bank[*].u_spectrum_bank.u_read_gate", "u_control.u_decode_clock_gate",
    "u_control.u_window_clock_gate", "u_control.u_register_clock_gate", "u_control.u_record_clock_gate",
    "u_cfg_bridge.u_request_fifo.gen_word[*].u_word_gate", "u_cfg_bridge.u_response_fifo.gen_word[*].u_word_gate",
    "u_self_test.u_test_clock_gate", "u_capture.gen_bank[*].u_capture_bank.u_fail_gate",
    "u_spectrum.gen_bank[*].u_spectrum_bank.u_fail_gate"
  };

  function automatic int kind_of(int gate);
    for (int kind = KINDS - 1; kind >= 0; kind--) begin
      if (gate >= KIND_FIRST[kind]) begin
        return kind;
      end
    end
    return 0;
  endfunction

  function automatic string gate_name(int gate);
    int kind = kind_of(gate);
    int index = gate - KIND_FIRST[kind];
    if (kind == MEAN) begin
      return $sformatf("gen_lane[%0d].u_fit_lane.gen_mean[%0d].u_mean_gate", index / 4, index % 4);
    end
    if (KIND_COUNT[kind] == 1) begin
      return KIND_PATH[kind];
    end
    if (kind == REQUEST_WORD || kind == RESPONSE_WORD) begin
      return $sformatf("%s, word %0d", KIND_PATH[kind], index);
    end
    if (kind == CAPTURE_READ || kind == SPECTRUM_BANK_READ || kind == CAPTURE_FAIL || kind == SPECTRUM_FAIL) begin
      return $sformatf("%s, bank %0d", KIND_PATH[kind], index);
    end
    return $sformatf("%s, lane %0d", KIND_PATH[kind], index);
  endfunction

  // Keep the observations
  int checked [GATES];
  int opened [GATES];
  int faults [GATES];

  // Keep 256 queues and index them with the gate's low byte. Verilator 5.046 keeps
  // only the last push_back on an element of a queue array of another size.
  int open_ticks [256][$];

  // Print the first few faults of each gate and count the rest
  function automatic void gate_fault(int gate, int at_tick, string reason);
    faults[gate]++;
    if (faults[gate] <= PRINT_LIMIT) begin
      fail($sformatf("%s open in tick %0d: %s", gate_name(gate), at_tick, reason));
    end else begin
      errors++;
    end
  endfunction

  // Find a gate by the path of its cell
  // The probes are bound to the cell rather than named through the wrappers,
  // because sign-off's mutant runs flatten the design and keep only the cells'
  // names. A cell that matches no rule fails the run.
  int registered [GATES];

  function automatic string fill_path(string pattern, int first, int second);
    string path = "";
    int stars = 0;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "*") begin
        path = {path, $sformatf("%0d", stars == 0 ? first : second)};
        stars++;
      end else begin
        path = {path, string'(pattern[i])};
      end
    end
    return path;
  endfunction

  function automatic string gate_path(int gate);
    int kind = kind_of(gate);
    int index = gate - KIND_FIRST[kind];
    if (kind == MEAN) begin
      return fill_path(KIND_PATH[kind], index / 4, index % 4);
    end
    return fill_path(KIND_PATH[kind], index, 0);
  endfunction

  function automatic int gate_index(string probe);
    string head = "sjm_gate_activity_tb.dut.";
    string tail = ".u_cell.u_activity_probe";
    string path;
    if (probe.len() <= head.len() + tail.len() || probe.substr(0, head.len() - 1) != head
        || probe.substr(probe.len() - tail.len(), probe.len() - 1) != tail) begin
      fail($sformatf("clock gate cell outside the design: %s", probe));
      return -1;
    end
    path = probe.substr(head.len(), probe.len() - tail.len() - 1);
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_path(gate) == path) begin
        registered[gate]++;
        return gate;
      end
    end
    fail($sformatf("clock gate %s has no rule in this bench", path));
    return -1;
  endfunction

  // Take a clk-domain gate's state at the falling edge, which is the enable
  // that its latch passes to the next rising edge
  function automatic void sample(int gate, logic enable, logic test_enable);
    logic open = enable | test_enable;
    int number = cycle();
    if (kind_of(gate) == REQUEST_WORD) begin
      sample_request(gate, enable, test_enable);
      return;
    end
    if (!core_live) begin
      return;
    end
    checked[gate]++;
    if ($isunknown(open)) begin
      gate_fault(gate, tick, "enable unknown");
      return;
    end
    if (!open) begin
      return;
    end
    opened[gate]++;
    if (kind_of(gate) == MEAN) begin
      if (number < 2 || number % 4 != ((gate % 4) + 2) % 4) begin
        gate_fault(gate, tick, $sformatf("cycle %0d is not a write-back of its quadrant", number));
      end
    end else begin
      open_ticks[gate[7:0]].push_back(tick);
    end
  endfunction

  // Judge the request FIFO words in each cfg_clk cycle
  int cfg_cycles = 0;
  int request_open_now = 0;

  function automatic void sample_request(int gate, logic enable, logic test_enable);
    logic open = enable | test_enable;
    if (!cfg_rst_n) begin
      return;
    end
    checked[gate]++;
    if ($isunknown(open)) begin
      gate_fault(gate, cfg_cycles, "enable unknown");
      return;
    end
    if (!open) begin
      return;
    end
    opened[gate]++;
    request_open_now++;
    if (!(cfg_in_valid && cfg_in_ready)) begin
      gate_fault(gate, tick, $sformatf("cfg_clk cycle %0d moves no request word", cfg_cycles));
    end
  endfunction

  always @(posedge cfg_clk) begin
    if (request_open_now > 1) begin
      fail($sformatf("%0d request FIFO word gates open in cfg_clk cycle %0d", request_open_now, cfg_cycles));
    end
    request_open_now = 0;
    cfg_cycles++;
  end

  // Send packets in bursts
  // A burst ends with a read, and packets are decoded and answered in order, so
  // everything that a burst does in the core lies between its first header on
  // cfg_in and the last word of its last response on cfg_out.
  typedef struct {
    string name;
    int first;
    int last;
    int request_words;
    int write_words;
    int response_words;
    int capture_words [4];
    int spectrum_words [4];
    int alarm_clears;
  } burst_t;

  burst_t bursts [$];
  burst_t burst;
  bit in_burst = 1'b0;
  logic [32:0] received [$];

  always @(negedge cfg_clk) begin
    if (cfg_rst_n && cfg_in_valid && cfg_in_ready && in_burst) begin
      if (burst.request_words == 0) begin
        burst.first = tick;
      end
      burst.request_words++;
    end
    if (cfg_rst_n && cfg_out_valid && cfg_out_ready) begin
      received.push_back({cfg_out_first, cfg_out_data});
      if (in_burst) begin
        burst.response_words++;
        burst.last = tick;
      end
    end
  end

  task automatic put_word(logic first, logic [31:0] data);
    bit moved = 1'b0;
    cfg_in_first = first;
    cfg_in_data = data;
    cfg_in_valid = 1'b1;
    while (!moved) begin
      @(negedge cfg_clk);
      moved = cfg_in_ready;
      @(posedge cfg_clk);
      #1;
    end
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_data = '0;
  endtask

  task automatic start_burst(string name);
    burst.name = name;
    burst.first = -1;
    burst.last = -1;
    burst.request_words = 0;
    burst.write_words = 0;
    burst.response_words = 0;
    burst.alarm_clears = 0;
    for (int b = 0; b < 4; b++) begin
      burst.capture_words[b] = 0;
      burst.spectrum_words[b] = 0;
    end
    in_burst = 1'b1;
    @(posedge cfg_clk);
    #1;
  endtask

  task automatic finish_burst();
    in_burst = 1'b0;
    bursts.push_back(burst);
  endtask

  task automatic write_words(logic [15:0] address, logic [31:0] data [$]);
    put_word(1'b1, {4'd1, 12'(data.size() - 1), address});
    foreach (data[i]) begin
      put_word(1'b0, data[i]);
      burst.write_words++;
      if (address + 16'(i) == COMMAND && data[i][2]) begin
        burst.alarm_clears++;
      end
    end
  endtask

  task automatic write_word(logic [15:0] address, logic [31:0] value);
    logic [31:0] data [$];
    data.push_back(value);
    write_words(address, data);
  endtask

  task automatic read_words(logic [15:0] address, int count, output logic [31:0] data [$]);
    logic [31:0] header = {4'd2, 12'(count - 1), address};
    int waited = 0;
    received.delete();
    put_word(1'b1, header);
    for (int i = 0; i < count; i++) begin
      logic [15:0] word_address = address + 16'(i);
      if (word_address[15:10] == 6'b000100) begin
        burst.capture_words[word_address[9:8]]++;
      end else if (word_address[15:10] == 6'b001000) begin
        burst.spectrum_words[word_address[1:0]]++;
      end
    end
    while (received.size() < count + 1 && waited < 2000) begin
      @(posedge cfg_clk);
      waited++;
    end
    data.delete();
    if (received.size() != count + 1) begin
      fail($sformatf("read of %0d words at 0x%04h returned %0d words", count, address, received.size()));
      return;
    end
    if (received[0] != {1'b1, header}) begin
      fail($sformatf("read at 0x%04h answered with header %h", address, received[0]));
    end
    for (int i = 1; i <= count; i++) begin
      data.push_back(received[i][31:0]);
    end
    #1;
  endtask

  task automatic read_word(logic [15:0] address, output logic [31:0] value);
    logic [31:0] data [$];
    read_words(address, 1, data);
    value = (data.size() == 1) ? data[0] : 32'hFFFF_FFFF;
  endtask

  // Keep the captures and transforms in ticks
  int capture_start [$];
  int transform_first [$];
  int transform_last [$];
  int transform_restart [$];
  int mac_lanes = 1;
  int cut_transform_first = -1;
  int cut_transform_last = -1;

  // Keep the self-test's bounds in ticks
  // The test lies between the first tick of its start burst and the last tick
  // of the poll that first reads DONE. It certainly holds the banks from the
  // last tick of the start burst to the first tick of the last poll that reads
  // RUNNING, since both reads take SELF_TEST inside their bursts.
  int test_first = -1;
  int test_last = -1;
  int hold_first = -1;
  int hold_last = -1;

  // Read the records after a capture or a transform and keep their ticks
  task automatic read_records(int captures, int transforms, output logic [31:0] data [$]);
    read_words(CAPTURE_TIME, 6, data);
    if (data.size() != 6) begin
      return;
    end
    if (data[4][15:0] != 16'(captures) || data[5][15:0] != 16'(transforms)) begin
      fail($sformatf("records show %0d captures and %0d transforms, %0d and %0d expected",
                     data[4][15:0], data[5][15:0], captures, transforms));
    end
    if (data[0][1:0] != 2'd0) begin
      fail($sformatf("capture start %0d is not a frame boundary", data[0]));
    end
  endtask

  // Check the bench's time base on the skew port
  // The default interval copies after samples 511 + 512k, and phase p of each
  // round leaves in cycle n + 300 + p, so a port off that count shows that the
  // bench's cycle numbers are wrong.
  int skew_results = 0;

  always @(negedge clk) begin
    int number;
    int offset;
    number = cycle();
    if (core_live && skew_valid === 1'b1) begin
      skew_results++;
      offset = (number - SKEW_COPY) % SKEW_PERIOD - SKEW_DELAY;
      if (number < SKEW_COPY + SKEW_DELAY || offset < 0 || offset > 15 || skew_phase != 4'(offset)) begin
        fail($sformatf("skew result of phase %0d in cycle %0d is off the time base", skew_phase, number));
      end
    end
  end

  // Judge openings against spans
  // A rule is a list of spans, each with the number of openings that it allows.
  // An opening is charged to the first span that holds it and has room.
  typedef struct {
    int first;
    int last;
    int room;
  } span_t;

  span_t rule [$];
  int rule_used [$];

  function automatic void allow(int first, int last, int room);
    rule.push_back('{first: first, last: last, room: room});
    rule_used.push_back(0);
  endfunction

  // List the gates whose registers the self-test holds
  function automatic bit held_by_test(int gate);
    case (kind_of(gate))
      SCHEDULE, SWITCH_WORD, ENGINE, CLEAR, MASK, GROUP, SPECTRUM_READ, WINDOW, RECORD: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void judge(int gate, string outside, string crowded);
    int held_openings = 0;
    for (int i = 0; i < open_ticks[gate].size(); i++) begin
      int at = open_ticks[gate][i];
      bit held = 1'b0;
      bit placed = 1'b0;
      if (held_by_test(gate) && at >= hold_first && at <= hold_last) begin
        gate_fault(gate, at, "the self-test holds its registers");
        held_openings++;
        continue;
      end
      foreach (rule[j]) begin
        if (at >= rule[j].first && at <= rule[j].last) begin
          held = 1'b1;
          if (rule_used[j] < rule[j].room) begin
            rule_used[j]++;
            placed = 1'b1;
            break;
          end
        end
      end
      if (!held) begin
        gate_fault(gate, at, outside);
      end else if (!placed) begin
        gate_fault(gate, at, crowded);
      end
    end
    if (held_openings > 0) begin
      $display("gate-activity: %s opened %0d times while the self-test held its registers", gate_name(gate),
               held_openings);
    end
  endfunction

  function automatic void clear_rule();
    rule.delete();
    rule_used.delete();
  endfunction

  // Allow a span of each capture, in ticks from its first sample S
  function automatic void allow_captures(int first_offset, int last_offset, int room);
    foreach (capture_start[c]) begin
      allow(capture_start[c] + first_offset, capture_start[c] + last_offset, room);
    end
  endfunction

  // Allow one opening in each frame of each capture
  function automatic void allow_frames(int first_offset, int last_offset);
    foreach (capture_start[c]) begin
      for (int f = 0; f < 64; f++) begin
        allow(capture_start[c] + 4 * f + first_offset, capture_start[c] + 4 * f + last_offset, 1);
      end
    end
  endfunction

  function automatic void allow_transforms(int first_offset, int last_offset, int room);
    foreach (transform_first[t]) begin
      allow(transform_first[t] + first_offset, transform_last[t] + last_offset, room);
    end
    if (cut_transform_first >= 0) begin
      allow(cut_transform_first, cut_transform_last, room);
    end
  endfunction

  function automatic void allow_rounds(int room);
    foreach (epoch_base[e]) begin
      for (int copy = epoch_base[e] + SKEW_COPY; copy <= epoch_end[e]; copy += SKEW_PERIOD) begin
        allow(copy, copy + ROUND_LAST, room);
      end
    end
  endfunction

  // Allow the openings that a burst's traffic gives
  function automatic int burst_room(int index, kind_t kind, int bank);
    int capture_total = 0;
    int spectrum_total = 0;
    for (int b = 0; b < 4; b++) begin
      capture_total += bursts[index].capture_words[b];
      spectrum_total += bursts[index].spectrum_words[b];
    end
    case (kind)
      DECODE:             return bursts[index].request_words + bursts[index].response_words;
      REGISTER:           return bursts[index].write_words;
      RESPONSE_WORD:      return bursts[index].response_words;
      ALARM_BITS:         return bursts[index].alarm_clears;
      CAPTURE_READ:       return bursts[index].capture_words[bank];
      SPECTRUM_BANK_READ: return bursts[index].spectrum_words[bank];
      SPECTRUM_READ:      return 2 * spectrum_total;
      WINDOW:             return 2 * (spectrum_total + capture_total);
      default:            return 0;
    endcase
  endfunction

  function automatic void allow_bursts(kind_t kind, int bank);
    foreach (bursts[i]) begin
      if (burst_room(i, kind, bank) > 0) begin
        allow(bursts[i].first, bursts[i].last, burst_room(i, kind, bank));
      end
    end
  endfunction

  // Check that one lane keeps one quadrant pair for a capture
  function automatic void check_pair_parity(int lane);
    foreach (capture_start[c]) begin
      int parity = -1;
      for (int gate = 96 + lane; gate <= 112 + lane; gate += 16) begin
        for (int i = 0; i < open_ticks[gate].size(); i++) begin
          int offset = open_ticks[gate][i] - 1 - capture_start[c];
          if (offset >= 0 && offset <= WINDOW_LAST) begin
            if (parity >= 0 && offset % 2 != parity) begin
              fail($sformatf("lane %0d stores quadrants of both pairs in capture %0d", lane, c));
            end
            parity = offset % 2;
          end
        end
      end
    end
  endfunction

  function automatic void judge_all();
    int groups = 16 * 64 / mac_lanes;
    int engine_reads = 16 * 64 * 64 / mac_lanes / 4;

    for (int p = 0; p < 16; p++) begin
      clear_rule();
      foreach (capture_start[c]) begin
        allow(capture_start[c] - 5, capture_start[c] - 5, 1);
      end
      judge(64 + p, "I and Q of sample S-8 are in the means only in cycle S-5", "loaded twice for one capture");

      clear_rule();
      allow_captures(-5, -1, 1);
      judge(80 + p, "outside cycles S-5 to S-1 of every capture", "loaded twice for one capture");

      clear_rule();
      allow_frames(1, 2);
      judge(96 + p, "no earlier residual of a frame's stored pair is taken then", "two early residuals in one frame");

      clear_rule();
      allow_frames(3, 4);
      judge(112 + p, "no later residual of a frame's stored pair is taken then", "two late residuals in one frame");

      check_pair_parity(p);

      clear_rule();
      allow_frames(4, 7);
      judge(128 + p, "outside frame f+1 of every frame f of a capture", "two words packed in one frame");

      clear_rule();
      allow_rounds(17);
      judge(144 + p, "outside every skew round", "more than one copy and 16 moves in a round");
    end

    clear_rule();
    allow_captures(-16, LAST_WRITE, 280);
    judge(160, "no capture is armed, in its window or writing", "");

    clear_rule();
    allow_captures(4, LAST_WRITE, 260);
    judge(161, "outside frames 1 to 65 of every capture", "");

    clear_rule();
    allow_rounds(ROUND_LAST + 1);
    judge(162, "outside every skew round", "");

    clear_rule();
    allow_transforms(0, 0, 1 << 30);
    judge(163, "no transform runs", "");

    clear_rule();
    foreach (epoch_base[e]) begin
      allow(epoch_base[e] - 1, epoch_base[e] + CLEAR_CYCLES - 2, CLEAR_CYCLES);
    end
    foreach (transform_restart[t]) begin
      allow(transform_restart[t], transform_restart[t] + CLEAR_CYCLES, CLEAR_CYCLES + 1);
    end
    judge(164, "no clear pass runs", "");

    clear_rule();
    foreach (transform_first[t]) begin
      allow(transform_first[t], transform_first[t], 1);
    end
    if (cut_transform_first >= 0) begin
      allow(cut_transform_first, cut_transform_last, 1);
    end
    judge(165, "not in the first cycle of a transform", "");

    clear_rule();
    allow_transforms(-1, 1, groups + 1);
    judge(166, "no transform runs", "more openings than groups in a transform");

    clear_rule();
    allow_bursts(ALARM_BITS, 0);
    allow_transforms(0, 1, 16);
    judge(167, "no alarm clear is sent and no transform compares a band", "more openings than phases and clears");

    clear_rule();
    allow_bursts(SPECTRUM_READ, 0);
    judge(168, "no spectrum window read is in flight", "more than two openings a spectrum word");

    for (int b = 0; b < 4; b++) begin
      clear_rule();
      allow_bursts(CAPTURE_READ, b);
      allow_transforms(0, 0, engine_reads);
      allow(test_first, test_last, TEST_READS);
      judge(169 + b, "no transform runs and no capture window read of the bank is in flight",
            "more openings than reads of the bank");

      clear_rule();
      allow_bursts(SPECTRUM_BANK_READ, b);
      allow_transforms(0, 0, 256);
      allow(test_first, test_last, TEST_READS);
      judge(173 + b, "no transform runs and no spectrum window read of the bank is in flight",
            "more openings than reads of the bank");
    end

    clear_rule();
    allow(test_first, test_last, TEST_ROOM);
    judge(197, "outside the self-test", "more openings than the self-test has cycles");

    for (int gate = 198; gate < 206; gate++) begin
      clear_rule();
      allow(test_first, test_last, TEST_READS + 1);
      judge(gate, "outside the self-test", "more openings than one clear and the self-test's reads");
    end

    clear_rule();
    allow_bursts(DECODE, 0);
    judge(177, "no packet is in flight", "more openings than packet words");

    clear_rule();
    allow_bursts(WINDOW, 0);
    judge(178, "no window read is in flight", "more than two openings a window word");

    clear_rule();
    allow_bursts(REGISTER, 0);
    judge(179, "no write packet is in flight", "more openings than written words");

    clear_rule();
    allow_captures(-17, -14, 1);
    allow_captures(LAST_WRITE - 1, LAST_WRITE + 2, 1);
    foreach (transform_first[t]) begin
      allow(transform_first[t] - 1, transform_first[t] + 2, 1);
      allow(transform_last[t] - 1, transform_last[t] + 2, 1);
    end
    if (cut_transform_first >= 0) begin
      allow(cut_transform_first, cut_transform_last, 1);
    end
    judge(180, "not beside a capture's arm or last write, or a transform's start or end", "loaded twice for one event");

    clear_rule();
    allow_bursts(RESPONSE_WORD, 0);
    for (int i = 0; i < 8; i++) begin
      judge(189 + i, "no read response is in flight", "more openings than response words");
    end
  endfunction

  // Print the table of the gates
  function automatic void report();
    $display("gate-activity: %0d ticks of clk and %0d cycles of cfg_clk; reset ticks are not judged", tick, cfg_cycles);
    $display("gate-activity: %5s %9s %9s %8s %8s %6s  %s", "gates", "checked", "openings", "open min", "open max",
             "faults", "gate");
    for (int kind = 0; kind < KINDS; kind++) begin
      longint cycles_checked = 0;
      longint openings = 0;
      int fault_count = 0;
      real share_min = 100.0;
      real share_max = 0.0;
      for (int gate = KIND_FIRST[kind]; gate < KIND_FIRST[kind] + KIND_COUNT[kind]; gate++) begin
        real share = (checked[gate] == 0) ? 0.0 : 100.0 * opened[gate] / checked[gate];
        cycles_checked += checked[gate];
        openings += opened[gate];
        fault_count += faults[gate];
        share_min = (share < share_min) ? share : share_min;
        share_max = (share > share_max) ? share : share_max;
        if (registered[gate] != 1) begin
          fail($sformatf("%s has %0d cells with a probe, where one is expected", gate_name(gate), registered[gate]));
        end
        if (kind != MEAN && kind != REQUEST_WORD && open_ticks[gate].size() != opened[gate]) begin
          fail($sformatf("%s kept %0d of its %0d openings for the rules", gate_name(gate), open_ticks[gate].size(),
                         opened[gate]));
        end
        if (checked[gate] == 0 || opened[gate] == 0) begin
          fail($sformatf("%s was %s, so its rule was not exercised", gate_name(gate),
                         checked[gate] == 0 ? "never checked" : "never open"));
        end
      end
      $display("gate-activity: %5d %9d %9d %7.3f%% %7.3f%% %6d  %s", KIND_COUNT[kind], cycles_checked / KIND_COUNT[kind],
               openings, share_min, share_max, fault_count, KIND_PATH[kind]);
    end
  endfunction

  // Run the captures, the transform and the resets
  initial begin
    logic [31:0] value;
    logic [31:0] data [$];
    logic [31:0] status;
    int capture_tick;
    int polls;
    bit commands_sent;

    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #1;
    cfg_rst_n = 1'b1;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_cycle(300);
    $display("gate-activity: out of reset, cycle 0 is tick %0d", base_tick);

    // Set the band threshold to 0 and read the capability
    start_burst("settings");
    data = '{32'd0, 32'd0};
    write_words(THRESHOLD_LO, data);
    read_word(CAPABILITY, value);
    finish_burst();
    mac_lanes = value[2:0];
    if (mac_lanes != 1 && mac_lanes != 2 && mac_lanes != 4) begin
      fail($sformatf("capability register reads %0d MAC lanes", mac_lanes));
      mac_lanes = 1;
    end
    $display("gate-activity: %0d MAC lanes, band threshold 0", mac_lanes);

    // Start the self-test in an idle block
    start_burst("self-test start");
    write_word(COMMAND, SELF_TEST_START);
    read_word(SELF_TEST, value);
    finish_burst();
    test_first = bursts[$].first;
    hold_first = bursts[$].last;
    if (value[2] || !(value[0] || value[1])) begin
      fail($sformatf("self-test start not taken in an idle block, SELF_TEST %04h", value[15:0]));
    end
    $display("gate-activity: self-test started between cycles %0d and %0d", test_first - base_tick, hold_first - base_tick);

    // Poll until DONE, with one burst of commands in the test
    polls = 0;
    commands_sent = 1'b0;
    while (!value[1] && value[0] && polls < 1000) begin
      hold_last = bursts[$].first;
      if (!commands_sent && tick > test_first + 2000) begin
        start_burst("commands in the self-test");
        write_word(COMMAND, CAPTURE | RESTART | ALARM_CLEAR);
        read_word(STATUS, status);
        read_word(SELF_TEST, value);
        finish_burst();
        commands_sent = 1'b1;
        if (status[7] != 1'b1 || status[4:0] != 5'd0) begin
          fail($sformatf("STATUS reads %08b after a capture and a restart in the self-test", status[7:0]));
        end
        $display("gate-activity: capture, restart and alarm clear sent in the self-test, STATUS %08b", status[7:0]);
      end else begin
        start_burst("self-test poll");
        read_word(SELF_TEST, value);
        finish_burst();
      end
      polls++;
    end
    test_last = bursts[$].last;

    // Check the result and the test's length against the bursts
    if (!value[1] || value[3] != 1'b1 || value[15:8] != 8'd0 || value[2]) begin
      fail($sformatf("self-test ended without PASS, SELF_TEST %04h after %0d polls", value[15:0], polls));
    end
    if (test_last < test_first + TEST_CYCLES) begin
      fail($sformatf("DONE read within %0d cycles of the start burst", test_last - test_first));
    end
    if (hold_last >= hold_first + TEST_CYCLES) begin
      fail($sformatf("RUNNING read %0d cycles after the start burst", hold_last - hold_first));
    end
    $display("gate-activity: self-test passed, DONE read by cycle %0d after %0d polls", test_last - base_tick, polls);

    // Start the first capture
    wait_cycle(cycle() + 100);
    start_burst("capture command");
    write_word(COMMAND, CAPTURE);
    read_word(STATUS, value);
    finish_burst();
    wait_cycle(cycle() + 600);
    start_burst("first capture's records");
    read_records(1, 0, data);
    finish_burst();
    capture_start.push_back(base_tick + int'(data[0]));
    $display("gate-activity: capture 1 starts at cycle %0d", data[0]);

    // Read both windows and hold a capture and a restart in mid-transform
    wait_cycle(int'(data[0]) + 6000);
    start_burst("window reads");
    read_words(CAPTURE_WINDOW + 16'h00FE, 4, data);
    read_words(CAPTURE_WINDOW + 16'h03FE, 2, data);
    read_words(SPECTRUM_WINDOW, 6, data);
    write_word(COMMAND, CAPTURE | RESTART);
    read_word(STATUS, value);
    finish_burst();
    if (value[2:1] != 2'b11 || value[4] != 1'b1) begin
      fail($sformatf("STATUS reads %06b in mid-transform, with a capture and a restart held", value[5:0]));
    end
    $display("gate-activity: window reads done, capture and restart held, STATUS %06b", value[5:0]);

    wait_cycle(cycle() + 60000);
    start_burst("alarm clear");
    write_word(COMMAND, ALARM_CLEAR);
    read_word(ALARM_PHASES, value);
    finish_burst();
    $display("gate-activity: alarm cleared in mid-transform, ALARM_PHASES %04h", value[15:0]);

    // Read the records of the first transform and the second capture
    capture_tick = capture_start[0] - base_tick;
    wait_cycle(capture_tick + LAST_WRITE + 131072 / mac_lanes + 64 + 600);
    start_burst("second capture's records");
    read_records(2, 1, data);
    finish_burst();
    capture_start.push_back(base_tick + int'(data[0]));
    transform_first.push_back(base_tick + int'(data[1]));
    transform_last.push_back(base_tick + int'(data[2]));
    transform_restart.push_back(base_tick + int'(data[2]));
    cut_transform_first = base_tick + int'(data[0]) + LAST_WRITE + 1;
    $display("gate-activity: transform 1 from cycle %0d to %0d, capture 2 starts at cycle %0d", data[1], data[2], data[0]);

    // Reset the core in the second transform
    wait_cycle(int'(data[0]) + LAST_WRITE + 2000);
    @(posedge clk);
    #1;
    cut_transform_last = tick;
    epoch_end.push_back(tick - 1);
    rst_n = 1'b0;
    core_live = 1'b0;
    repeat (30) @(posedge clk);
    #1;
    rst_n = 1'b1;
    wait_cycle(900);
    $display("gate-activity: core reset in transform 2, out of reset again");

    start_burst("after the reset");
    read_words(CAPTURE_TIME, 6, data);
    finish_burst();
    if (data.size() == 6 && (data[4] != 0 || data[5] != 0)) begin
      fail("capture and transform counts survive the core reset");
    end
    epoch_end.push_back(tick);

    judge_all();
    report();
    if (skew_results == 0) begin
      fail("the skew port gave no result");
    end
    finish_bench();
  end

endmodule

// Clock gate probe
module sjm_gate_probe (
  input logic CLK,
  input logic GATE,
  input logic SCE
);

  int gate = -1;

  initial begin
    gate = sjm_gate_activity_tb.gate_index($sformatf("%m"));
  end

  always @(negedge CLK) begin
    if (gate >= 0) begin
      sjm_gate_activity_tb.sample(gate, GATE, SCE);
    end
  end

endmodule

bind sg13g2_slgcp_1 sjm_gate_probe u_activity_probe (
  .CLK  (CLK),
  .GATE (GATE),
  .SCE  (SCE)
);
