// Memory self-test activity bench
`timescale 1ns/1ps

module sjm_self_test_power_tb;
  import sjm_sram_operations_pkg::*;

  localparam logic [15:0] COMMAND = 16'h0002;
  localparam logic [15:0] STATUS = 16'h0003;
  localparam logic [15:0] SELF_TEST = 16'h0016;
  localparam int CLEAR_BUSY = 3;
  localparam int RUNNING = 0;
  localparam int DONE = 1;
  localparam int REFUSED = 2;
  localparam int PASS = 3;
  localparam int MACROS = 8;
  localparam int PHASES = 16;
  localparam int TEST_CYCLES = 5127;
  localparam real CFG_PERIOD = 20.0;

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

  // Run settings
  // With +activity_from_ps the run is the second of a pair: the simulator
  // writes activity from that time, which the first run found as the rise of
  // A_BIST_EN, and this run ends at its fall, so that the activity covers the
  // test's cycles alone.
  real period_ns = 7.142;
  longint activity_from_ps = -1;
  bit never_start = 1'b0;

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("activity_from_ps=%d", activity_from_ps));
    never_start = $test$plusargs("never_start");
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.317;
    forever #(CFG_PERIOD / 2.0) cfg_clk = ~cfg_clk;
  end

  longint cycle = 0;
  int skew_rounds = 0;
  logic skew_valid_before = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (skew_valid === 1'b1 && skew_valid_before !== 1'b1) skew_rounds++;
    skew_valid_before = skew_valid;
  end

  // Reporting
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("FAIL [%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("self-test-power: [cycle %0d] %s", cycle, message);
  endfunction

  // Samples as the workload drives them
  // The pilot of PILOT_INDEX 0 turns a quarter a sample in every phase and
  // 1/64 of a turn from one phase to the next. It is 1,500 LSB high, with a
  // small phase offset of each lane's own and uniform noise of 3 LSB at most.
  real phase_offset [PHASES];

  function automatic int clip12(int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic logic [191:0] next_samples(longint number);
    logic [191:0] word;
    real turns;
    int value;
    word = '0;
    for (int p = 0; p < PHASES; p++) begin
      turns = real'(number % 4) * 0.25 + real'(p % 64) / 64.0;
      value = int'($floor(1500.0 * $cos(2.0 * 3.14159265358979 * turns + phase_offset[p]) + 0.5));
      value = clip12(value + int'($urandom % 7) - 3);
      word[12 * p +: 12] = 12'(value);
    end
    return word;
  endfunction

  initial begin
    for (int p = 0; p < PHASES; p++) phase_offset[p] = (real'($urandom % 2001) - 1000.0) * 1.0e-4;
  end

  always @(negedge clk) sample_in <= next_samples(cycle);

  // Packet streams
  logic [31:0] request_words [$];
  logic [31:0] request_firsts [$];
  logic [31:0] response_words [$];

  always @(posedge cfg_clk) begin
    if (cfg_in_valid && cfg_in_ready === 1'b1) begin
      void'(request_words.pop_front());
      void'(request_firsts.pop_front());
    end
    if (cfg_out_valid === 1'b1 && cfg_out_ready) begin
      response_words.push_back(cfg_out_data);
      if (cfg_out_first !== (response_words.size() == 1)) fail($sformatf("response word %h with first %b", cfg_out_data,
                                                                         cfg_out_first));
    end
    if (request_words.size() != 0) begin
      cfg_in_valid <= 1'b1;
      cfg_in_data <= request_words[0];
      cfg_in_first <= request_firsts[0][0];
    end else begin
      cfg_in_valid <= 1'b0;
      cfg_in_data <= '0;
      cfg_in_first <= 1'b0;
    end
  end

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    request_words.push_back({4'h1, 12'd0, address});
    request_firsts.push_back(32'd1);
    request_words.push_back(value);
    request_firsts.push_back(32'd0);
    while (request_words.size() != 0) @(posedge cfg_clk);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] value);
    logic [31:0] header;
    int waited = 0;
    header = {4'h2, 12'd0, address};
    response_words.delete();
    request_words.push_back(header);
    request_firsts.push_back(32'd1);
    while (response_words.size() < 2 && waited < 200) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (response_words.size() < 2) begin
      fail($sformatf("no response to the read of %h", address));
      value = 'x;
    end else begin
      if (response_words[0] !== header) fail($sformatf("response header %h to a read of %h", response_words[0], address));
      value = response_words[1];
    end
  endtask

  // Resets, clear pass, start and poll
  longint start_cycle = 0;
  logic [31:0] self_test = '0;

  initial begin
    logic [31:0] status;
    int polls;
    #0.1;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    #1.0;
    cfg_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    note($sformatf("resets released, clk period %0.3f ns", period_ns));
    while (cfg_in_ready !== 1'b1) @(posedge cfg_clk);

    // Wait for the clear pass to end
    polls = 0;
    do begin
      read_register(STATUS, status);
      polls++;
    end while (status[CLEAR_BUSY] !== 1'b0 && polls < 100);
    if (status[CLEAR_BUSY] !== 1'b0) fail($sformatf("STATUS %h after %0d reads", status, polls));
    note($sformatf("clear pass over, STATUS %h", status));

    // Let the lanes and the phase unit reach steady operation
    // The first rounds of the skew port leave after sample 811 and 1,323, and
    // before them some pipeline registers without reset still hold unknown values.
    while (skew_rounds < 2) @(posedge clk);
    note($sformatf("%0d skew rounds seen", skew_rounds));

    // Start the test, or write a command word without bit 3 for the failure case
    start_cycle = cycle;
    if (never_start) begin
      write_register(COMMAND, 32'h0000_0004);
      note("COMMAND written with bit 2 alone, so the test must not run");
    end else begin
      write_register(COMMAND, 32'h0000_0008);
      note("COMMAND written with bit 3");
    end

    // Poll SELF_TEST until DONE
    polls = 0;
    do begin
      read_register(SELF_TEST, self_test);
      polls++;
      if (self_test[REFUSED] === 1'b1) fail($sformatf("start refused, SELF_TEST %h", self_test));
      if (polls == 1) note($sformatf("first SELF_TEST read %h", self_test));
    end while (self_test[DONE] !== 1'b1 && self_test[REFUSED] !== 1'b1 && cycle < start_cycle + 2 * TEST_CYCLES);
    note($sformatf("SELF_TEST %h after %0d reads", self_test, polls));
    if (self_test[DONE] !== 1'b1) fail("DONE never rose");
    else if (self_test[PASS] !== 1'b1 || self_test[15:8] !== 8'h00) fail($sformatf("test failed, SELF_TEST %h", self_test));
    finish_bench();
  end

  // End the second run of a pair at the fall of A_BIST_EN
  initial begin
    wait (activity_from_ps >= 0);
    wait (probes > 0 && windows_closed == probes);
    finish_bench();
  end

  // Watchdog
  initial begin
    #(200000.0);
    fail("watchdog");
    finish_bench();
  end

  // Judge the window and close the bench
  function automatic void finish_bench();
    longint from_ps;
    longint to_ps;
    from_ps = longint'(first_rise * 1000.0);
    to_ps = longint'(first_fall * 1000.0);
    if (probes != MACROS) fail($sformatf("%0d operation probes bound, %0d macros expected", probes, MACROS));
    if (windows_opened != probes || windows_closed != probes) begin
      fail($sformatf("A_BIST_EN rose at %0d and fell at %0d of %0d macros", windows_opened, windows_closed, probes));
    end else begin
      if (last_rise != first_rise || last_fall != first_fall) fail("A_BIST_EN changed at different times");
      $display("WINDOW from_ps %0d to_ps %0d cycles %0d", from_ps, to_ps,
               longint'($floor((first_fall - first_rise) / period_ns + 0.5)));
    end
    if (unknown_samples != 0) fail($sformatf("%0d samples of macro enables were unknown", unknown_samples));
    if (activity_from_ps >= 0 && from_ps != activity_from_ps) begin
      fail($sformatf("activity written from %0d ps, the test started at %0d ps", activity_from_ps, from_ps));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $error("the bench found %0d errors", errors);
    end
    $finish;
  endfunction
endmodule
