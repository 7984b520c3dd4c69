// Capture switch unit testbench
`timescale 1ns/1ps

module sjm_capture_tb;

  localparam int PHASES = 16;
  localparam int FRAMES = 64;
  localparam int WINDOW = 256;
  localparam int WORDS = PHASES * FRAMES;
  localparam int READ_LATENCY = 2;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic capture_arm = 1'b0;
  logic pair_load;
  logic residual_window;
  logic word_load;
  logic [15:0][31:0] lane_word = '0;
  logic capture_busy;
  logic capture_done;
  logic eng_cap_rd_en = 1'b0;
  logic [9:0] eng_cap_rd_addr = '0;
  logic ctl_cap_rd_req = 1'b0;
  logic [9:0] ctl_cap_rd_addr = '0;
  logic ctl_cap_rd_gnt;
  logic ctl_cap_rd_valid;
  logic [31:0] cap_rd_data;

  sjm_capture dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .capture_arm      (capture_arm),
    .pair_load        (pair_load),
    .residual_window  (residual_window),
    .word_load        (word_load),
    .lane_word        (lane_word),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done),
    .eng_cap_rd_en    (eng_cap_rd_en),
    .eng_cap_rd_addr  (eng_cap_rd_addr),
    .ctl_cap_rd_req   (ctl_cap_rd_req),
    .ctl_cap_rd_addr  (ctl_cap_rd_addr),
    .ctl_cap_rd_gnt   (ctl_cap_rd_gnt),
    .ctl_cap_rd_valid (ctl_cap_rd_valid),
    .cap_rd_data      (cap_rd_data),
    .bist_enable      (1'b0),
    .bist_write       (1'b0),
    .bist_read        (1'b0),
    .bist_address     (8'd0),
    .bist_data        (2'd0),
    .bist_check       (1'b0),
    .bist_expect      (2'd0),
    .bist_clear       (1'b0),
    .bist_fail        ()
  );

  always #3.571 clk = ~clk;

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0.3f ns] capture: FAIL %s", $realtime, message);
    end
  endfunction

  // Count cycles; the count moves after the edge, so blocks woken by the edge
  // read the number of the cycle that it ends
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // Word of frame f of phase p in capture c
  function automatic logic [31:0] lane_value(int capture_number, int phase, int frame);
    logic [31:0] mixed = 32'(capture_number * 32'h9e3779b9) ^ 32'(phase * 32'h85ebca6b) ^ 32'(frame * 32'hc2b2ae35);
    return {4'(capture_number), 4'(phase), 6'(frame), mixed[17:0]};
  endfunction

  // Lanes: each loads the word of its next frame on word_load
  int capture_number = 0;
  int lane_frame = 0;

  always @(posedge clk) begin
    if (word_load) begin
      for (int p = 0; p < PHASES; p++) begin
        lane_word[p] <= lane_value(capture_number, p, lane_frame);
      end
      lane_frame <= lane_frame + 1;
    end
  end

  // Expected contents of the capture window, at offset p * 64 + f
  logic [31:0] window [WORDS];
  bit window_known = 1'b0;

  // Watch the capture's strobes against the frame schedule
  // A capture runs from the cycle after its arm to the cycle before capture_done.
  // The window is one run of 256 residual_window cycles, one for each sample of
  // frames 0 to 63 in the lanes. Frame f's word loads into its lane one frame
  // later, 4f + 4 cycles after the window's first cycle.
  bit in_capture = 1'b0;
  int arm_cycle = -1;
  int window_first = -1;
  int window_cycles = 0;
  int word_loads = 0;
  int pair_loads = 0;
  int done_pulses = 0;
  int capture_grants = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (capture_done) begin
        in_capture = 1'b0;
        done_pulses++;
      end
      if (in_capture && ctl_cap_rd_gnt) begin
        capture_grants++;
        fail($sformatf("control read granted during a capture, in cycle %0d after the arm", cycle - arm_cycle));
      end
      if (ctl_cap_rd_gnt && eng_cap_rd_en) begin
        fail("control read granted in a cycle of an engine read");
      end
      if (ctl_cap_rd_gnt && !ctl_cap_rd_req) begin
        fail("control read granted without a request");
      end
      if (ctl_cap_rd_req && !ctl_cap_rd_gnt && !in_capture && !eng_cap_rd_en) begin
        fail("control read refused in a free cycle");
      end
      if (in_capture && capture_arm) begin
        fail("the bench armed a capture during a capture");
      end
      if (pair_load) begin
        pair_loads++;
        if (window_first >= 0 || !in_capture) begin
          fail("pair_load outside the lead-in of a capture");
        end
      end
      if (residual_window) begin
        if (window_first < 0) begin
          window_first = cycle;
        end else if (cycle != window_first + window_cycles) begin
          fail("residual_window is not one run of cycles");
        end
        window_cycles++;
      end
      if (word_load) begin
        if (window_first < 0 || cycle != window_first + 4 * word_loads + 4) begin
          fail($sformatf("word_load %0d in cycle %0d of the window", word_loads, cycle - window_first));
        end
        word_loads++;
      end
      if (capture_arm) begin
        in_capture = 1'b1;
        arm_cycle = cycle;
        window_first = -1;
        window_cycles = 0;
        word_loads = 0;
        pair_loads = 0;
      end
    end
  end

  // Read data two cycles after the request, for the engine and for control
  int control_pending [$];
  int engine_reads = 0;
  int control_reads = 0;
  int control_grants = 0;
  logic [1:0] engine_delay = '0;
  logic [1:0] control_delay = '0;
  int engine_address [2];

  always @(posedge clk) begin
    if (control_delay[1] != ctl_cap_rd_valid) begin
      fail($sformatf("ctl_cap_rd_valid is %0b where the grant state %0d cycles earlier makes it %0b",
                     ctl_cap_rd_valid, READ_LATENCY, control_delay[1]));
    end
    if (engine_delay[1]) begin
      check_word("engine read", engine_address[1], cap_rd_data);
      engine_reads++;
    end
    if (ctl_cap_rd_valid) begin
      if (control_pending.size() == 0) begin
        fail("control read data with no read granted");
      end else begin
        check_word("control read", control_pending.pop_front(), cap_rd_data);
        control_reads++;
      end
    end
    engine_delay <= {engine_delay[0], eng_cap_rd_en};
    engine_address[1] <= engine_address[0];
    engine_address[0] <= int'(eng_cap_rd_addr);
    control_delay <= {control_delay[0], ctl_cap_rd_gnt};
    if (ctl_cap_rd_gnt) begin
      control_pending.push_back(int'(ctl_cap_rd_addr));
      control_grants++;
    end
  end

  function automatic void check_word(string reader, int offset, logic [31:0] data);
    if (!window_known) begin
      return;
    end
    if (data !== window[offset]) begin
      fail($sformatf("%s at offset %0d (phase %0d, frame %0d): %08h, expected %08h", reader, offset,
                     offset / FRAMES, offset % FRAMES, data, window[offset]));
    end
  endfunction

  // Issue one control read as control does: hold the request until it is granted
  task automatic control_read(int offset);
    int grants_before = control_grants;
    @(negedge clk);
    ctl_cap_rd_req = 1'b1;
    ctl_cap_rd_addr = 10'(offset);
    while (control_grants == grants_before) begin
      @(negedge clk);
    end
    ctl_cap_rd_req = 1'b0;
  endtask

  task automatic wait_reads();
    repeat (READ_LATENCY + 2) @(posedge clk);
    if (control_pending.size() != 0) begin
      fail($sformatf("%0d control reads granted and never returned", control_pending.size()));
      control_pending.delete();
    end
  endtask

  // Run one capture, with a control read held from the arm to its grant
  // Control never asks during a capture. The switch's own rule, that control
  // reads take only cycles that the engine and the capture leave free, defines
  // what it must do when asked, and the interface says that such a read waits
  // for the capture's last word and then returns the new data.
  task automatic run_capture(int held_offset);
    int done_before = done_pulses;
    int grants_before;
    capture_number++;
    $display("capture: capture %0d, with a control read of offset %0d held through it", capture_number,
             held_offset);
    for (int p = 0; p < PHASES; p++) begin
      for (int f = 0; f < FRAMES; f++) begin
        window[p * FRAMES + f] = lane_value(capture_number, p, f);
      end
    end
    window_known = 1'b1;
    @(negedge clk);
    lane_frame = 0;
    capture_arm = 1'b1;
    @(negedge clk);
    capture_arm = 1'b0;
    grants_before = control_grants;
    ctl_cap_rd_req = 1'b1;
    ctl_cap_rd_addr = 10'(held_offset);
    while (control_grants == grants_before) begin
      @(negedge clk);
    end
    ctl_cap_rd_req = 1'b0;
    while (done_pulses == done_before) begin
      @(negedge clk);
    end
    wait_reads();
    if (window_cycles != WINDOW || word_loads != FRAMES || pair_loads != 1) begin
      fail($sformatf("capture %0d: %0d window cycles, %0d word loads and %0d pair loads, expected %0d, %0d and 1",
                     capture_number, window_cycles, word_loads, pair_loads, WINDOW, FRAMES));
    end
    if (capture_busy) begin
      fail("capture_busy still high after capture_done");
    end
  endtask

  // Read the whole window through control
  task automatic read_window(string label);
    int reads_before = control_reads;
    $display("capture: %s, all %0d words through control", label, WORDS);
    for (int offset = 0; offset < WORDS; offset++) begin
      control_read(offset);
    end
    wait_reads();
    if (control_reads - reads_before != WORDS) begin
      fail($sformatf("%s: %0d words returned of %0d", label, control_reads - reads_before, WORDS));
    end
  endtask

  // Let the engine read every other cycle while control asks in every cycle
  task automatic engine_and_control(int first_offset, int count);
    int before_engine = engine_reads;
    int before_control = control_reads;
    int next_control = first_offset;
    int grants_seen = control_grants;
    $display("capture: %0d engine reads every other cycle, control reads in the free cycles", count);
    for (int step = 0; step < 2 * count; step++) begin
      @(negedge clk);
      if (control_grants != grants_seen) begin
        grants_seen = control_grants;
        next_control = (next_control + 129) % WORDS;
      end
      eng_cap_rd_en = step % 2 == 0;
      eng_cap_rd_addr = 10'((first_offset * 7 + step * 37) % WORDS);
      ctl_cap_rd_req = 1'b1;
      ctl_cap_rd_addr = 10'(next_control);
    end
    @(negedge clk);
    eng_cap_rd_en = 1'b0;
    ctl_cap_rd_req = 1'b0;
    wait_reads();
    if (engine_reads - before_engine != count || control_reads - before_control != count) begin
      fail($sformatf("%0d engine reads and %0d control reads returned, expected %0d each",
                     engine_reads - before_engine, control_reads - before_control, count));
    end
  endtask

  task automatic finish_bench();
    $display("capture: %0d engine reads and %0d control reads checked, %0d failures", engine_reads,
             control_reads, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("capture bench failed with %0d failures", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    run_capture(5);
    read_window("after capture 1");
    engine_and_control(17, 300);

    run_capture(1023);
    read_window("after capture 2");
    engine_and_control(400, 300);

    run_capture(512);
    engine_and_control(3, 600);

    if (capture_grants != 0) begin
      fail($sformatf("%0d control reads granted during captures", capture_grants));
    end
    finish_bench();
  end

endmodule
