// Spectrum window read testbench
`timescale 1ns/1ps

module sjm_spectrum_read_tb;

  localparam int MAC_LANES = 1;
  localparam int PHASES = 16;
  localparam int BINS = 64;
  localparam int WORDS = PHASES * BINS;
  localparam int GROUP_CYCLES = 128;
  localparam int TRANSFORMS = 2;
  localparam int TRANSFORM_LIMIT = 131072 / MAC_LANES + 64;
  localparam int WATCHDOG_CYCLES = TRANSFORMS * (TRANSFORM_LIMIT + 20000);
  localparam int CLEAR_WAIT_LIMIT = 300;
  localparam int READ_WAIT_LIMIT = 16;
  localparam int AIM_LEADS = 16;
  localparam int AIM_WINDOW = 12;
  localparam int MIN_ENGINE_MEETINGS = 100 / MAC_LANES;
  localparam int MAX_REPEATS = 8;

  logic clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic capture_done = 1'b0;
  logic eng_cap_rd_en;
  logic [9:0] eng_cap_rd_addr;
  logic [31:0] cap_rd_data = '0;
  logic ctl_spec_rd_req = 1'b0;
  logic [9:0] ctl_spec_rd_addr = '0;
  logic [31:0] spec_rd_data;
  logic ctl_spec_rd_valid;
  logic transform_busy;
  logic clear_busy;
  logic restart_held;
  logic transform_started;
  logic transform_ending;
  logic transform_done;
  logic alarm;
  logic [15:0] alarm_phases;
  logic masked_over;

  // POWER_SHIFT 16 keeps every bin of the bench's residuals below saturation
  sjm_spectrum #(
    .MAC_LANES (MAC_LANES)
  ) dut (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .capture_done      (capture_done),
    .restart           (1'b0),
    .alarm_clear       (1'b0),
    .power_shift       (5'd16),
    .avg_shift         (4'd1),
    .band_lo           (6'd1),
    .band_hi           (6'd63),
    .threshold         ('1),
    .alarm_mask        (16'd0),
    .eng_cap_rd_en     (eng_cap_rd_en),
    .eng_cap_rd_addr   (eng_cap_rd_addr),
    .cap_rd_data       (cap_rd_data),
    .ctl_spec_rd_req   (ctl_spec_rd_req),
    .ctl_spec_rd_addr  (ctl_spec_rd_addr),
    .spec_rd_data      (spec_rd_data),
    .ctl_spec_rd_valid (ctl_spec_rd_valid),
    .transform_busy    (transform_busy),
    .clear_busy        (clear_busy),
    .restart_held      (restart_held),
    .transform_started (transform_started),
    .transform_ending  (transform_ending),
    .transform_done    (transform_done),
    .alarm             (alarm),
    .alarm_phases      (alarm_phases),
    .masked_over       (masked_over),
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

  always #3.125 clk = ~clk;

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0.3f ns] spectrum-read: FAIL %s", $realtime, message);
    end
  endfunction

  // Count cycles. The count moves after the edge, so blocks woken by the edge
  // read the number of the cycle that it ends.
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_bench();
    end
  end

  // Residual n of phase p in the capture before transform t
  // The residuals are 12-bit values, so no bin saturates and the averages of a
  // bank all differ, which lets a wrong word show.
  function automatic logic [15:0] residual(int transform_number, int phase, int n);
    logic [31:0] mixed;
    mixed = 32'(transform_number * 32'h9e3779b9) ^ 32'(phase * 32'h85ebca6b) ^ 32'(n * 32'hc2b2ae35);
    mixed = mixed * 32'h27d4eb2d;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h165667b1;
    return {{4{mixed[31]}}, mixed[31:20]};
  endfunction

  // Return capture words two cycles after the engine's request, as the capture switch does
  int transform_number = 0;
  logic capture_read_delay = 1'b0;
  int capture_read_address = 0;

  always @(posedge clk) begin
    capture_read_delay <= eng_cap_rd_en;
    capture_read_address <= int'(eng_cap_rd_addr);
    if (capture_read_delay) begin
      cap_rd_data <= {residual(transform_number, capture_read_address / 64, 2 * (capture_read_address % 64) + 1),
                      residual(transform_number, capture_read_address / 64, 2 * (capture_read_address % 64))};
    end
  end

  // Watch the spectrum banks at their wrapper ports
  logic [3:0] port_enable;
  logic [3:0] port_write;
  logic [7:0] port_address [4];
  logic [31:0] port_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : gen_port
    assign port_enable[bank] = dut.gen_bank[bank].u_spectrum_bank.enable;
    assign port_write[bank] = dut.gen_bank[bank].u_spectrum_bank.write;
    assign port_address[bank] = dut.gen_bank[bank].u_spectrum_bank.address;
    assign port_data[bank] = dut.gen_bank[bank].u_spectrum_bank.write_data;
  end

  // Bank of offset p * 64 + k, and the word of the bin in it
  function automatic int bank_of(int offset);
    return offset % 4;
  endfunction

  function automatic int address_of(int offset);
    return (offset / BINS) * 16 + (offset % BINS) / 4;
  endfunction

  // Contents of every bank, unknown until written
  logic [31:0] contents [4][256];

  initial begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        contents[bank][address] = 'x;
      end
    end
  end

  // State of the one control read in flight
  bit read_open = 1'b0;
  bit read_granted = 1'b0;
  bit read_served = 1'b0;
  bit read_met_clear = 1'b0;
  int read_offset = 0;
  int read_request_cycle = 0;
  logic [31:0] read_expected = '0;

  // Grant decision of the last cycle, judged by the bank access that follows it
  bit judge = 1'b0;
  bit judge_grant = 1'b0;
  bit judge_clear = 1'b0;

  int reads = 0;
  int transform_reads = 0;
  int engine_read_meetings = 0;
  int engine_write_meetings = 0;
  int clear_meetings = 0;
  int busy_grants = 0;
  int wrong_words = 0;
  int aimed_reads = 0;
  int transforms_done = 0;
  int transform_first = -1;
  int last_average_write = -1;
  int last_average_bank = 0;

  // Check each grant against the engine's use of the banks, and each word
  // In the cycle after a grant the bank must read the word of the offset, and
  // any other access there is the engine's or the clear pass's. The read then
  // returns the word that the bank held when it read it.
  always @(posedge clk) begin
    if (core_rst_n) begin
      if (judge) begin
        judge_access();
      end
      judge = 1'b0;

      if (read_open && !read_granted && cycle > read_request_cycle) begin
        judge = 1'b1;
        judge_grant = dut.read_grant;
        judge_clear = clear_busy;
        read_granted = dut.read_grant;
      end else if (dut.read_grant) begin
        fail("control read granted with no read waiting");
      end

      if (ctl_spec_rd_valid) begin
        take_response();
      end

      if (read_open && cycle - read_request_cycle > (read_met_clear ? CLEAR_WAIT_LIMIT : READ_WAIT_LIMIT)) begin
        fail($sformatf("control read of offset %0d not answered after %0d cycles", read_offset,
                       cycle - read_request_cycle));
        finish_bench();
      end

      if (ctl_spec_rd_req) begin
        if (read_open) begin
          fail("the bench asked for a read while one was open");
        end
        read_open = 1'b1;
        read_granted = 1'b0;
        read_served = 1'b0;
        read_met_clear = clear_busy;
        read_offset = int'(ctl_spec_rd_addr);
        read_request_cycle = cycle;
        if (transform_busy) begin
          transform_reads++;
        end
      end

      follow_writes();
      if (transform_started) begin
        transform_first = cycle;
      end
      if (transform_done) begin
        transforms_done++;
      end
    end
  end

  function automatic void judge_access();
    int bank = bank_of(read_offset);
    int address = address_of(read_offset);
    bit control_access = port_enable[bank] && !port_write[bank] && int'(port_address[bank]) == address;
    if (judge_grant) begin
      read_expected = contents[bank][address];
      read_served = 1'b1;
      if (control_access) begin
        return;
      end
      busy_grants++;
      if (judge_clear) begin
        fail($sformatf("control read of offset %0d granted during the clear pass", read_offset));
      end else if (port_enable[bank]) begin
        fail($sformatf("control read of offset %0d granted while the engine %s address %0d of bank %0d",
                       read_offset, port_write[bank] ? "writes" : "reads", port_address[bank], bank));
      end else begin
        fail($sformatf("control read of offset %0d granted, but bank %0d is not read", read_offset, bank));
      end
    end else if (!port_enable[bank]) begin
      fail($sformatf("control read of offset %0d held in a cycle in which bank %0d is free", read_offset, bank));
    end else if (judge_clear) begin
      read_met_clear = 1'b1;
    end else if (port_write[bank]) begin
      engine_write_meetings++;
    end else begin
      engine_read_meetings++;
    end
  endfunction

  function automatic void take_response();
    if (!read_open || !read_served) begin
      fail($sformatf("control read data %08h with no word read for it", spec_rd_data));
    end else if (spec_rd_data !== read_expected) begin
      wrong_words++;
      fail($sformatf("read of offset %0d (phase %0d, bin %0d) returns %08h, the bank held %08h when it read it",
                     read_offset, read_offset / BINS, read_offset % BINS, spec_rd_data, read_expected));
    end
    if (read_met_clear) begin
      clear_meetings++;
    end
    reads++;
    read_open = 1'b0;
  endfunction

  function automatic void follow_writes();
    for (int bank = 0; bank < 4; bank++) begin
      if (port_enable[bank] && port_write[bank]) begin
        contents[bank][port_address[bank]] = port_data[bank];
        if (transform_busy) begin
          last_average_write = cycle;
          last_average_bank = bank;
        end
      end
    end
  endfunction

  // Ask for one word as control does, a request for one cycle, then wait for the word
  // Call it in the low phase of the clock.
  task automatic spectrum_read(int offset);
    ctl_spec_rd_req = 1'b1;
    ctl_spec_rd_addr = 10'(offset);
    @(negedge clk);
    ctl_spec_rd_req = 1'b0;
    while (read_open) begin
      @(negedge clk);
    end
  endtask

  // End a capture, so that a transform follows
  task automatic end_capture();
    capture_done = 1'b1;
    @(negedge clk);
    capture_done = 1'b0;
  endtask

  // Read while a transform runs, until it ends
  // Most reads take a random offset after a random gap. Once a group has
  // written its averages, one read is asked for in the bank that the next
  // group uses, 0 to 15 cycles before that group's write is due, so that some
  // reads meet the engine's read and write of the bank.
  task automatic reads_in_transform(int number);
    int lead = 0;
    int aimed_write = -1;
    int aim;
    int bank;
    while (transforms_done < number) begin
      aim = last_average_write + GROUP_CYCLES - lead;
      if (last_average_write > transform_first && last_average_write != aimed_write
          && aim - cycle < AIM_WINDOW) begin
        aimed_write = last_average_write;
        lead = (lead + 1) % AIM_LEADS;
        if (aim >= cycle) begin
          while (cycle < aim) begin
            @(negedge clk);
          end
          bank = (last_average_bank + 1 + $urandom_range(0, MAC_LANES - 1)) % 4;
          spectrum_read($urandom_range(0, PHASES - 1) * BINS + 4 * $urandom_range(0, BINS / 4 - 1) + bank);
          aimed_reads++;
        end
      end else begin
        spectrum_read($urandom_range(0, WORDS - 1));
        repeat ($urandom_range(0, 3)) @(negedge clk);
      end
    end
  endtask

  // Read the whole window while the engine is idle
  task automatic read_window(string label);
    int reads_before = reads;
    $display("spectrum-read: %s, all %0d words", label, WORDS);
    for (int offset = 0; offset < WORDS; offset++) begin
      spectrum_read(offset);
    end
    if (reads - reads_before != WORDS) begin
      fail($sformatf("%s: %0d words returned of %0d", label, reads - reads_before, WORDS));
    end
  endtask

  // Check that the averages differ enough for a wrong word to show
  function automatic void check_averages(string label);
    int zeros = 0;
    int repeats = 0;
    int unknown = 0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int address = 0; address < 256; address++) begin
        if ($isunknown(contents[bank][address])) begin
          unknown++;
        end else if (contents[bank][address] == 32'd0) begin
          zeros++;
        end
        for (int other = 0; other < address; other++) begin
          if (contents[bank][other] === contents[bank][address]) begin
            repeats++;
            break;
          end
        end
      end
    end
    $display("spectrum-read: %s, %0d averages unknown, %0d zero, %0d equal to another of their bank", label,
             unknown, zeros, repeats);
    if (unknown != 0 || zeros != 0 || repeats > MAX_REPEATS) begin
      fail($sformatf("%s: the averages are too alike to tell the words apart", label));
    end
  endfunction

  task automatic finish_bench();
    $display("spectrum-read: %0d reads, %0d during transforms, %0d aimed at the next group's bank", reads,
             transform_reads, aimed_reads);
    $display("spectrum-read: reads held %0d cycles by engine reads and %0d by engine writes", engine_read_meetings,
             engine_write_meetings);
    $display("spectrum-read: reads that waited for the clear pass: %0d", clear_meetings);
    $display("spectrum-read: %0d grants in a cycle of another access to the bank, %0d wrong words, %0d failures",
             busy_grants, wrong_words, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("spectrum read bench failed with %0d failures", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    $display("spectrum-read: %0d MAC lanes, %0d transforms", MAC_LANES, TRANSFORMS);
    #1;
    core_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;

    // End the first capture in the clear pass, so that its transform starts as the pass ends
    for (int number = 1; number <= TRANSFORMS; number++) begin
      transform_number = number;
      $display("spectrum-read: transform %0d, with reads from cycle %0d", number, cycle);
      end_capture();
      reads_in_transform(number);
      read_window($sformatf("after transform %0d", number));
      check_averages($sformatf("after transform %0d", number));
    end

    if (engine_read_meetings < MIN_ENGINE_MEETINGS || engine_write_meetings < MIN_ENGINE_MEETINGS) begin
      fail($sformatf("reads met the engine's reads in %0d cycles and its writes in %0d, fewer than %0d",
                     engine_read_meetings, engine_write_meetings, MIN_ENGINE_MEETINGS));
    end
    if (clear_meetings == 0) begin
      fail("no read met the clear pass");
    end
    finish_bench();
  end

endmodule
