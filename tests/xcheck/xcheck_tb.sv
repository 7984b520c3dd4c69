// Four-state reset testbench
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_PERIOD = 7.142ns;
  localparam realtime CFG_PERIOD = 20ns;
  localparam int CHECK_CYCLES = 1200;

  // Every input but the clocks starts unknown
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n;
  logic cfg_rst_n;
  logic [191:0] sample_in;
  logic [31:0] cfg_in_data;
  logic cfg_in_first;
  logic cfg_in_valid;
  logic cfg_out_ready;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;

  logic [191:0] sample_out;
  logic [15:0] skew_value;
  logic [3:0] skew_phase;
  logic skew_valid;
  logic alarm;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_valid;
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

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;

  // Control outputs and their unknown cycles
  localparam int OUTPUT_COUNT = 7;
  localparam string OUTPUT_NAMES [OUTPUT_COUNT] = '{
    "skew_valid", "skew_phase", "alarm", "cfg_in_ready", "cfg_out_valid", "cfg_out_first", "scan_out"
  };

  // Registers of the address map, read once after the checks above
  localparam int REGISTER_COUNT = 22;
  int read_failures = 0;

  bit checking = 1'b0;
  int unknown_count [OUTPUT_COUNT];
  int high_count [OUTPUT_COUNT];
  realtime first_unknown [OUTPUT_COUNT];
  int clk_checks = 0;
  int cfg_checks = 0;

  // Bits of scan_out that were ever unknown, one a chain in a stitched netlist
  logic [15:0] scan_unknown_chains = '0;

  function automatic void check_output(int index, logic [15:0] value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xcheck: %s unknown at %0t", OUTPUT_NAMES[index], $realtime);
      end
      unknown_count[index]++;
    end else if (value != 0) begin
      high_count[index]++;
    end
  endfunction

  // Sample each output in the middle of its own clock's cycle
  always @(negedge clk) begin
    if (checking) begin
      check_output(0, 16'(skew_valid));
      check_output(1, 16'(skew_phase));
      check_output(2, 16'(alarm));
      check_output(6, scan_out);
      for (int chain = 0; chain < 16; chain++) begin
        if ($isunknown(scan_out[chain])) scan_unknown_chains[chain] = 1'b1;
      end
      clk_checks++;
    end
  end

  always @(negedge cfg_clk) begin
    if (checking) begin
      check_output(3, 16'(cfg_in_ready));
      check_output(4, 16'(cfg_out_valid));
      check_output(5, 16'(cfg_out_first));
      cfg_checks++;
    end
  end

  initial begin
    int failures;

    // Run both clocks with every input unknown. The RTL's assertions are
    // held off until the resets are low, because they read unknown state.
    $assertoff;
    $timeformat(-9, 1, " ns", 0);
    $display("xcheck: inputs unknown");
    repeat (4) @(posedge cfg_clk);

    // Assert both resets and define the other inputs at the same time. An
    // unknown scan_en while the resets are low would open every clock gate
    // with unknown edges, which load reset values into registers that have
    // no reset of their own and so hide them.
    #3ns;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    sample_in = '0;
    cfg_in_data = '0;
    cfg_in_first = 1'b0;
    cfg_in_valid = 1'b0;
    cfg_out_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    $display("xcheck: both resets asserted and inputs defined at %0t", $realtime);
    $asserton;

    // Release both resets after ten configuration cycles
    repeat (10) @(posedge cfg_clk);
    #3ns;
    cfg_rst_n = 1'b1;
    #5ns;
    rst_n = 1'b1;
    $display("xcheck: both resets released at %0t", $realtime);

    // Check every cycle from a few cycles after release, through the first skew round
    repeat (4) @(posedge cfg_clk);
    checking = 1'b1;
    $display("xcheck: checking from %0t for %0d core cycles", $realtime, CHECK_CYCLES);
    repeat (CHECK_CYCLES) @(posedge clk);
    checking = 1'b0;

    // Read every register of the address map once (0x0000 to 0x0015): each data
    // word must be known, so that a register without its reset, which no port
    // above shows, is seen through the read data
    begin
      int words;
      int unknown_words;
      int waited;
      words = 0;
      unknown_words = 0;
      waited = 0;
      @(negedge cfg_clk);
      cfg_in_data = {4'd2, 12'(REGISTER_COUNT - 1), 16'h0000};
      cfg_in_first = 1'b1;
      cfg_in_valid = 1'b1;
      while (!cfg_in_ready) @(negedge cfg_clk);
      @(negedge cfg_clk);
      cfg_in_valid = 1'b0;
      cfg_in_first = 1'b0;
      cfg_in_data = '0;
      while (words < REGISTER_COUNT + 1 && waited < 2000) begin
        if (cfg_out_valid === 1'b1) begin
          if (words == 0 && cfg_out_first !== 1'b1) begin
            $display("xcheck: the read's first word is no header");
            unknown_words++;
          end else if (words > 0 && $isunknown(cfg_out_data)) begin
            $display("xcheck: register 0x%04h reads %b", words - 1, cfg_out_data);
            unknown_words++;
          end
          words++;
        end
        waited++;
        @(negedge cfg_clk);
      end
      if (words < REGISTER_COUNT + 1) begin
        $display("xcheck: register reads FAIL, %0d of %0d words arrived", words, REGISTER_COUNT + 1);
        read_failures = 1;
      end else if (unknown_words > 0) begin
        $display("xcheck: register reads FAIL, %0d of %0d words unknown", unknown_words, REGISTER_COUNT);
        read_failures = 1;
      end else begin
        $display("xcheck: register reads known, %0d registers", REGISTER_COUNT);
      end
    end

    failures = read_failures;
    for (int index = 0; index < OUTPUT_COUNT; index++) begin
      if (index == 6) begin
        for (int chain = 0; chain < 16; chain++) begin
          if (scan_unknown_chains[chain]) $display("xcheck: scan_out[%0d] unknown after reset", chain);
        end
      end
      if (unknown_count[index] == 0) begin
        $display("xcheck: %s known in every cycle, nonzero in %0d", OUTPUT_NAMES[index], high_count[index]);
      end else begin
        $display("xcheck: %s FAIL, unknown in %0d cycles from %0t", OUTPUT_NAMES[index], unknown_count[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures != 0) begin
      $error("XCHECK FAIL: %0d of %0d checks failed: control outputs unknown after reset, or register reads", failures, OUTPUT_COUNT + 1);
    end else begin
      $display("XCHECK PASS: %0d control outputs known over %0d core and %0d configuration cycles, and %0d registers read known",
        OUTPUT_COUNT, clk_checks, cfg_checks, REGISTER_COUNT);
    end
    $finish;
  end

endmodule
