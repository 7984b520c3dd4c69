// Timestamp register testbench
`timescale 1ns/1ps

module sjm_timestamp_tb;

  localparam int MAC_LANES = 1;
  localparam logic [15:0] COMMAND = 16'h0002;
  localparam logic [15:0] CAPTURE_TIME = 16'h0010;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0013;
  localparam logic [31:0] CAPTURE = 32'd1;
  localparam int RECORDS = 6;
  localparam longint BIT_24 = 64'd1 << 24;
  // Captures at these cycles: the first soon after reset, the second with its
  // transform running across sample 2^24, and the third with S past 2^24
  localparam int COMMAND_CYCLES [3] = '{1000, (1 << 24) - 20000, (1 << 24) + 50000};
  localparam int TRANSFORM_LIMIT = 131072 / MAC_LANES + 64;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic core_rst_n;

  logic [191:0] sample_out;
  logic [191:0] stage1;
  logic         sample_valid;
  logic [31:0]  sample_count;

  logic [32:0] req_data = '0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [32:0] rsp_data;
  logic        rsp_valid;

  logic [3:0]  fit_shift;
  logic [3:0]  pilot_index;
  logic [15:0] skew_scale;
  logic [15:0] skew_interval;
  logic [4:0]  power_shift;
  logic [3:0]  avg_shift;
  logic [5:0]  band_lo;
  logic [5:0]  band_hi;
  logic [37:0] threshold;
  logic [15:0] alarm_mask;
  logic        restart;
  logic        alarm_clear;
  logic        capture_arm;
  logic        capture_busy;
  logic        capture_done;
  logic        pair_load;
  logic        residual_window;
  logic        word_load;
  logic        eng_cap_rd_en;
  logic [9:0]  eng_cap_rd_addr;
  logic        ctl_cap_rd_req;
  logic [9:0]  ctl_cap_rd_addr;
  logic        ctl_cap_rd_gnt;
  logic        ctl_cap_rd_valid;
  logic [31:0] cap_rd_data;
  logic        ctl_spec_rd_req;
  logic [9:0]  ctl_spec_rd_addr;
  logic        ctl_spec_rd_valid;
  logic [31:0] spec_rd_data;
  logic        transform_busy;
  logic        clear_busy;
  logic        restart_held;
  logic        transform_started;
  logic        transform_ending;
  logic        transform_done;
  logic        engine_alarm;
  logic [15:0] alarm_phases;
  logic        masked_over;
  logic        alarm;

  // The core as the top joins it, without the lanes, the phase unit and the bridge
  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  sjm_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_in    (192'd0),
    .sample_out   (sample_out),
    .stage1       (stage1),
    .sample_valid (sample_valid),
    .sample_count (sample_count)
  );

  sjm_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .capture_arm      (capture_arm),
    .pair_load        (pair_load),
    .residual_window  (residual_window),
    .word_load        (word_load),
    .lane_word        ('0),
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

  sjm_spectrum #(
    .MAC_LANES (MAC_LANES)
  ) u_spectrum (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .capture_done      (capture_done),
    .restart           (restart),
    .alarm_clear       (alarm_clear),
    .power_shift       (power_shift),
    .avg_shift         (avg_shift),
    .band_lo           (band_lo),
    .band_hi           (band_hi),
    .threshold         (threshold),
    .alarm_mask        (alarm_mask),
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
    .alarm             (engine_alarm),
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

  sjm_control #(
    .MAC_LANES (MAC_LANES)
  ) u_control (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (1'b0),
    .core_bridge_clear (1'b0),
    .req_data          (req_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (1'b1),
    .fit_shift         (fit_shift),
    .pilot_index       (pilot_index),
    .skew_scale        (skew_scale),
    .skew_interval     (skew_interval),
    .power_shift       (power_shift),
    .avg_shift         (avg_shift),
    .band_lo           (band_lo),
    .band_hi           (band_hi),
    .threshold         (threshold),
    .alarm_mask        (alarm_mask),
    .restart           (restart),
    .alarm_clear       (alarm_clear),
    .sample_count      (sample_count),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .capture_arm       (capture_arm),
    .ctl_cap_rd_req    (ctl_cap_rd_req),
    .ctl_cap_rd_addr   (ctl_cap_rd_addr),
    .ctl_cap_rd_gnt    (ctl_cap_rd_gnt),
    .cap_rd_data       (cap_rd_data),
    .ctl_cap_rd_valid  (ctl_cap_rd_valid),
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
    .alarm             (engine_alarm),
    .alarm_phases      (alarm_phases),
    .masked_over       (masked_over),
    .alarm_out         (alarm),
    .self_test_start   (),
    .self_test_busy    (1'b0),
    .self_test_done    (1'b0),
    .self_test_fail    (8'd0)
  );

  always #3.571 clk = ~clk;

  // Count cycles in the interface's time base
  // rst_n rises between two edges, and the sample registered into stage 1 at
  // the third rising edge after it is sample 0, so cycle 0 starts there. The
  // count moves after the edge, so a block woken by the edge reads the number
  // of the cycle that the edge ends.
  longint cycle = -1000;
  int release_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges <= 0;
    end else if (release_edges < 3) begin
      release_edges <= release_edges + 1;
      if (release_edges == 2) begin
        cycle <= 0;
      end
    end else begin
      cycle <= cycle + 1;
    end
  end

  // Report failures
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("[cycle %0d] timestamps: FAIL %s", cycle, message);
  endfunction

  // Check the sample counter against the time base
  always @(negedge clk) begin
    if (cycle >= 0 && longint'(sample_count) != cycle % (64'd1 << 32)) begin
      fail($sformatf("sample counter holds %0d", sample_count));
      finish_bench();
    end
  end

  // Observe each capture's window and each transform
  // The lanes' difference register holds sample n in cycle n + 1 (plan, "Fit
  // update"), and residual_window marks the cycles in which it holds the window's
  // samples, so S is one cycle before the first of them. A transform starts in
  // the first cycle of TRANSFORM_BUSY and ends in the cycle of its last write of
  // an average into the spectrum banks.
  longint window_start [$];
  longint transform_first [$];
  longint transform_last [$];
  longint last_average_write = -1;
  bit in_window = 1'b0;
  bit in_transform = 1'b0;
  logic [3:0] average_writes;

  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank_write
    assign average_writes[bank] = u_spectrum.gen_bank[bank].u_spectrum_bank.enable
                                  & u_spectrum.gen_bank[bank].u_spectrum_bank.write;
  end

  always @(posedge clk) begin
    if (cycle >= 0) begin
      if (residual_window && !in_window) begin
        window_start.push_back(cycle - 1);
        $display("timestamps: capture window from sample %0d", cycle - 1);
      end
      in_window = residual_window;
      if (transform_busy && !in_transform) begin
        transform_first.push_back(cycle);
      end
      if (transform_busy && average_writes != '0) begin
        last_average_write = cycle;
      end
      if (!transform_busy && in_transform) begin
        transform_last.push_back(last_average_write);
      end
      in_transform = transform_busy;
    end
  end

  // Packets on control's request and response streams, one word a cycle
  logic [31:0] response [$];

  always @(posedge clk) begin
    if (rsp_valid) begin
      response.push_back(rsp_data[31:0]);
    end
  end

  task automatic send_word(logic first, logic [31:0] data);
    @(negedge clk);
    req_data = {first, data};
    req_valid = 1'b1;
    @(posedge clk);
    while (!req_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    send_word(1'b1, {4'd1, 12'd0, address});
    send_word(1'b0, data);
  endtask

  task automatic read_registers(logic [15:0] address, int count, output logic [31:0] words [$],
                                output longint sent, output longint answered);
    logic [31:0] header = {4'd2, 12'(count - 1), address};
    response.delete();
    send_word(1'b1, header);
    sent = cycle;
    while (response.size() < count + 1) begin
      @(posedge clk);
    end
    answered = cycle;
    if (response[0] != header) begin
      fail($sformatf("read of %04h: response header %08h, expected %08h", address, response[0], header));
    end
    words = response[1:count];
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) begin
      @(posedge clk);
    end
  endtask

  // Run one capture from a command and check the records once its transform ends
  task automatic capture_and_check(int number);
    logic [31:0] words [$];
    longint sent;
    longint answered;
    longint command_cycle;
    int windows_before = window_start.size();
    int transforms_before = transform_last.size();

    wait_until(COMMAND_CYCLES[number]);
    $display("timestamps: capture %0d, command in cycle %0d", number + 1, cycle);
    command_cycle = cycle;
    write_register(COMMAND, CAPTURE);
    while (transform_last.size() == transforms_before) begin
      @(posedge clk);
      if (cycle > command_cycle + 400 + TRANSFORM_LIMIT) begin
        fail($sformatf("capture %0d: no transform ended", number + 1));
        finish_bench();
      end
    end
    if (window_start.size() != windows_before + 1 || transform_first.size() != transform_last.size()) begin
      fail($sformatf("capture %0d: %0d windows and %0d transform starts", number + 1,
                     window_start.size() - windows_before, transform_first.size()));
      finish_bench();
    end

    read_registers(CAPTURE_TIME, RECORDS, words, sent, answered);
    check_record("CAPTURE_TIME", words[0], window_start[$]);
    check_record("TRANSFORM_START", words[1], transform_first[$]);
    check_record("TRANSFORM_END", words[2], transform_last[$]);
    check_record("CAPTURE_COUNT", words[4], number + 1);
    check_record("TRANSFORM_COUNT", words[5], number + 1);
    if (window_start[$] % 4 != 0 || window_start[$] <= command_cycle) begin
      fail($sformatf("capture %0d: S = %0d is not a frame boundary after the command", number + 1, window_start[$]));
    end
    $display("timestamps: SAMPLE_COUNT reads %0d, in a read from cycle %0d to %0d", words[3], sent, answered);
    if (longint'(words[3]) < sent || longint'(words[3]) > answered) begin
      fail($sformatf("SAMPLE_COUNT reads %0d, outside the read's cycles %0d to %0d", words[3], sent, answered));
    end
  endtask

  function automatic void check_record(string name, logic [31:0] value, longint expected);
    $display("timestamps: %s reads %0d (%08h)", name, value, value);
    if (longint'(value) != expected) begin
      fail($sformatf("%s reads %0d (%08h), expected %0d (%08h)%s", name, value, value, expected, 32'(expected),
                     (value ^ 32'(expected)) == 32'(BIT_24) ? ": bit 24 differs" : ""));
    end
  endfunction

  task automatic finish_bench();
    $display("timestamps: %0d captures observed, %0d failures", window_start.size(), errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("timestamp bench failed with %0d failures", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    $display("timestamps: %0d MAC lanes, %0d cycles to sample 2^24", MAC_LANES, BIT_24);
    #1;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int number = 0; number < 3; number++) begin
      capture_and_check(number);
    end
    if ((window_start[2] & BIT_24) == 0 || transform_last[1] < BIT_24 || window_start[1] >= BIT_24) begin
      fail("the captures did not straddle sample 2^24 as planned");
    end
    finish_bench();
  end

endmodule
