// Spectrum engine
module sjm_spectrum #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  // requests and commands
  input  logic        capture_done,
  input  logic        restart,
  input  logic        alarm_clear,

  // settings, taken when a transform starts
  input  logic [4:0]  power_shift,
  input  logic [3:0]  avg_shift,
  input  logic [5:0]  band_lo,
  input  logic [5:0]  band_hi,
  input  logic [37:0] threshold,
  input  logic [15:0] alarm_mask,

  // capture bank read port
  output logic        eng_cap_rd_en,
  output logic [9:0]  eng_cap_rd_addr,
  input  logic [31:0] cap_rd_data,

  // spectrum window read port
  input  logic        ctl_spec_rd_req,
  input  logic [9:0]  ctl_spec_rd_addr,
  output logic [31:0] spec_rd_data,
  output logic        ctl_spec_rd_valid,

  // status
  output logic        transform_busy,
  output logic        clear_busy,
  output logic        restart_held,
  output logic        transform_started,
  output logic        transform_ending,
  output logic        transform_done,
  output logic        alarm,
  output logic [15:0] alarm_phases,
  output logic        masked_over,

  // memory self-test bus
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,
  output logic [3:0]  bist_fail
);

  // Refuse lane counts that do not split the 64 bins into whole groups
  if (MAC_LANES != 1 && MAC_LANES != 2 && MAC_LANES != 4) begin : gen_lane_check
    $fatal(1, "MAC_LANES = %0d is not supported: it must be 1, 2 or 4, so that the 64 bins of a phase split into whole groups whose bins lie in different spectrum banks", MAC_LANES);
  end

  localparam int GROUP_BITS = (MAC_LANES == 4) ? 4 : (MAC_LANES == 2) ? 5 : 6;
  localparam int LANE_BITS  = (MAC_LANES == 4) ? 2 : 1;
  localparam int STEP_BITS  = 11 + GROUP_BITS;

  localparam logic [STEP_BITS-1:0]  LAST_STEP   = '1;
  localparam logic [GROUP_BITS-1:0] LAST_GROUP  = '1;
  localparam logic [LANE_BITS-1:0]  LAST_LANE   = LANE_BITS'(MAC_LANES - 1);

  // The pulse leads the last bin write by 18 cycles, so that the control
  // unit can arm the next capture for the first frame after the transform.
  localparam logic [STEP_BITS-1:0]  ENDING_STEP = LAST_STEP - STEP_BITS'(9 - MAC_LANES);

  logic                  engine_clk;
  logic                  clear_start;
  logic                  clear_clk;
  logic                  group_clk;
  logic                  read_clk;
  logic                  alarm_clk;
  logic                  capture_ready;
  logic                  start;
  logic                  issuing;
  logic [STEP_BITS-1:0]  step;
  logic [STEP_BITS-1:0]  next_step;
  logic [7:0]            clear_count;

  logic                  step1_first;
  logic                  step1_last;
  logic                  step1_read;
  logic [GROUP_BITS-1:0] step1_group;
  logic                  step2_read;
  logic [1:0]            step2_flags;
  logic [1:0]            step3_flags;
  logic [1:0]            step4_flags;
  logic [1:0]            step5_flags;
  logic signed [15:0]    sample_high;
  logic signed [15:0]    sample;

  logic signed [39:0]    real_sum [MAC_LANES];
  logic signed [39:0]    imag_sum [MAC_LANES];

  logic [4:0]            power_shift_used;
  logic [3:0]            avg_shift_used;
  logic [5:0]            band_lo_used;
  logic [5:0]            band_hi_used;
  logic [37:0]           threshold_used;
  logic                  mask_clk;
  logic [15:0]           alarm_mask_used;

  logic [5:0]            drain_valid;
  logic [LANE_BITS-1:0]  drain_lane [6];
  logic [5:0]            drain_bin [6];
  logic [5:0]            group_first_bin;
  logic                  group_finished;
  logic [3:0]            out_phase;
  logic [GROUP_BITS-1:0] out_group;
  logic [7:0]            group_address;

  logic signed [39:0]    selected_real;
  logic signed [39:0]    selected_imag;
  logic signed [15:0]    real_scaled;
  logic signed [15:0]    imag_scaled;
  logic signed [23:0]    real_high;
  logic signed [24:0]    real_low;
  logic signed [23:0]    imag_high;
  logic signed [24:0]    imag_low;
  logic [31:0]           power;
  logic [31:0]           average_old;
  logic signed [32:0]    difference;
  logic [31:0]           average_new;
  logic                  phase_first;
  logic                  in_band;
  logic [37:0]           band_sum;
  logic                  alarm_set;
  logic                  masked_set;

  logic                  read_pending;
  logic [9:0]            read_offset;
  logic                  read_grant;
  logic [3:0]            engine_bank_busy;
  logic [2:0]            read_stage;
  logic [1:0]            read_bank [3];

  logic                  bank_enable [4];
  logic                  bank_write [4];
  logic [7:0]            bank_address [4];
  logic [31:0]           bank_read_data [4];
  logic [31:0]           write_data;

  // Bin of a lane in the group being drained
  function automatic logic [5:0] bin_of(input logic [GROUP_BITS-1:0] group, input logic [LANE_BITS-1:0] lane);
    return 6'(int'(group) * MAC_LANES + int'(lane));
  endfunction

  // Shift and saturate a bin sum to 16 bits
  function automatic logic signed [15:0] scale(input logic signed [39:0] value, input logic [4:0] shift);
    logic signed [39:0] shifted;
    shifted = value >>> shift;
    if (shifted > 40'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -40'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  // Gate the datapath while no transform runs. The gate also opens in reset,
  // so that the reset values load in simulation even when the reset has no
  // falling edge.
  sjm_clock_gate u_engine_clock_gate (
    .clk         (clk),
    .enable      (transform_busy | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  assign start = capture_ready & ~clear_busy & ~transform_busy & ~restart;
  assign next_step = step + 1'b1;

  // Wait for a finished capture
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_ready <= 1'b0;
    end else if (capture_done) begin
      capture_ready <= 1'b1;
    end else if (start) begin
      capture_ready <= 1'b0;
    end
  end

  // Step through phases, groups and residuals
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      issuing <= 1'b0;
      step <= '0;
      eng_cap_rd_en <= 1'b0;
      eng_cap_rd_addr <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      step <= '0;
      eng_cap_rd_en <= 1'b1;
      eng_cap_rd_addr <= '0;
    end else if (issuing) begin
      step <= next_step;
      if (step == LAST_STEP) begin
        issuing <= 1'b0;
      end
      eng_cap_rd_en <= step[0] & (step != LAST_STEP);
      eng_cap_rd_addr <= {next_step[STEP_BITS-1 -: 4], next_step[6:1]};
    end else begin
      eng_cap_rd_en <= 1'b0;
    end
  end

  // Mark the transform's start, end and the cycle that warns of its end
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transform_busy <= 1'b0;
      transform_started <= 1'b0;
      transform_ending <= 1'b0;
      transform_done <= 1'b0;
    end else begin
      transform_started <= start;
      transform_ending <= issuing & (step == ENDING_STEP);
      transform_done <= drain_valid[4] & (drain_lane[4] == LAST_LANE) & (out_phase == 4'd15) & (out_group == LAST_GROUP);
      if (start) begin
        transform_busy <= 1'b1;
      end else if (transform_done) begin
        transform_busy <= 1'b0;
      end
    end
  end

  // Run the clear pass after reset and on restart, holding a restart while a transform runs
  assign clear_start = (restart & ~transform_busy) | (transform_done & (restart | restart_held));

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_busy <= 1'b1;
      restart_held <= 1'b0;
    end else begin
      if (clear_busy) begin
        if (clear_count == 8'd255) begin
          clear_busy <= 1'b0;
        end
      end else if (clear_start) begin
        clear_busy <= 1'b1;
      end
      if (transform_done) begin
        restart_held <= 1'b0;
      end else if (restart & transform_busy) begin
        restart_held <= 1'b1;
      end
    end
  end

  // Count the clear pass
  sjm_clock_gate u_clear_clock_gate (
    .clk         (clk),
    .enable      (clear_busy | clear_start | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clear_clk)
  );

  always_ff @(posedge clear_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clear_count <= '0;
    end else if (clear_busy) begin
      clear_count <= clear_count + 1'b1;
    end else if (clear_start) begin
      clear_count <= '0;
    end
  end

  // Delay the step flags to the stages that use them
  always_ff @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step1_first <= 1'b0;
      step1_last <= 1'b0;
      step1_read <= 1'b0;
      step1_group <= '0;
      step2_read <= 1'b0;
      step2_flags <= '0;
      step3_flags <= '0;
      step4_flags <= '0;
      step5_flags <= '0;
    end else begin
      step1_first <= issuing & (step[6:0] == 7'd0);
      step1_last <= issuing & (step[6:0] == 7'd127);
      step1_read <= eng_cap_rd_en;
      step1_group <= step[7 +: GROUP_BITS];
      step2_read <= step1_read;
      step2_flags <= {step1_last, step1_first};
      step3_flags <= step2_flags;
      step4_flags <= step3_flags;
      step5_flags <= step4_flags;
    end
  end

  // Take the low residual of a word, keep the high one for the next cycle
  always_ff @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample <= '0;
      sample_high <= '0;
    end else if (step2_read) begin
      sample <= cap_rd_data[15:0];
      sample_high <= cap_rd_data[31:16];
    end else begin
      sample <= sample_high;
    end
  end

  // Take the settings for this transform
  always_ff @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      power_shift_used <= '0;
      avg_shift_used <= '0;
      band_lo_used <= '0;
      band_hi_used <= '0;
      threshold_used <= '0;
    end else if (transform_started) begin
      power_shift_used <= power_shift;
      avg_shift_used <= avg_shift;
      band_lo_used <= band_lo;
      band_hi_used <= band_hi;
      threshold_used <= threshold;
    end
  end

  // Take the alarm mask for this transform. Its 16 flip-flops load once a
  // transform, so they have a clock gate of their own.
  sjm_clock_gate u_mask_clock_gate (
    .clk         (clk),
    .enable      (transform_started | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm_mask_used <= '0;
    end else begin
      alarm_mask_used <= alarm_mask;
    end
  end

  // MAC lanes
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
    sjm_mac_lane #(
      .MAC_LANES  (MAC_LANES),
      .LANE       (lane),
      .GROUP_BITS (GROUP_BITS)
    ) u_mac_lane (
      .clk          (engine_clk),
      .core_rst_n  (core_rst_n),
      .group       (step1_group),
      .index_clear (step1_first),
      .sample      (sample),
      .sum_start   (step5_flags[0]),
      .sum_end     (step5_flags[1]),
      .real_sum    (real_sum[lane]),
      .imag_sum    (imag_sum[lane])
    );
  end

  // Drain the finished bins of a group one lane per cycle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drain_valid <= '0;
      for (int i = 0; i < 6; i++) begin
        drain_lane[i] <= '0;
      end
      group_finished <= 1'b0;
    end else begin
      if (step5_flags[1]) begin
        drain_valid[0] <= 1'b1;
        drain_lane[0] <= '0;
      end else if (drain_valid[0]) begin
        if (drain_lane[0] == LAST_LANE) begin
          drain_valid[0] <= 1'b0;
          drain_lane[0] <= '0;
        end else begin
          drain_lane[0] <= drain_lane[0] + 1'b1;
        end
      end
      for (int i = 1; i < 6; i++) begin
        drain_valid[i] <= drain_valid[i-1];
        drain_lane[i] <= drain_lane[i-1];
      end
      group_finished <= drain_valid[5] & (drain_lane[5] == LAST_LANE);
    end
  end

  // Count the drained groups
  sjm_clock_gate u_group_clock_gate (
    .clk         (clk),
    .enable      (start | group_finished | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_phase <= '0;
      out_group <= '0;
    end else if (start) begin
      out_phase <= '0;
      out_group <= '0;
    end else if (group_finished) begin
      {out_phase, out_group} <= {out_phase, out_group} + 1'b1;
    end
  end

  // Name each drain stage's bin before its bits are selected
  assign group_first_bin = bin_of(out_group, '0);
  for (genvar stage = 0; stage < 6; stage++) begin : gen_drain_bin
    assign drain_bin[stage] = bin_of(out_group, drain_lane[stage]);
  end

  assign group_address = {out_phase, group_first_bin[5:2]};

  // Pick the lane being drained
  always_comb begin
    selected_real = real_sum[0];
    selected_imag = imag_sum[0];
    for (int lane = 1; lane < MAC_LANES; lane++) begin
      if (drain_lane[0] == LANE_BITS'(lane)) begin
        selected_real = real_sum[lane];
        selected_imag = imag_sum[lane];
      end
    end
  end

  // Scale, square in two halves and add the squares
  always_ff @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      real_scaled <= '0;
      imag_scaled <= '0;
      real_high <= '0;
      real_low <= '0;
      imag_high <= '0;
      imag_low <= '0;
      power <= '0;
    end else begin
      real_scaled <= scale(selected_real, power_shift_used);
      imag_scaled <= scale(selected_imag, power_shift_used);
      real_high <= real_scaled * signed'(real_scaled[15:8]);
      real_low <= real_scaled * signed'({1'b0, real_scaled[7:0]});
      imag_high <= imag_scaled * signed'(imag_scaled[15:8]);
      imag_low <= imag_scaled * signed'({1'b0, imag_scaled[7:0]});
      power <= 32'((33'(real_high) <<< 8) + 33'(real_low) + (33'(imag_high) <<< 8) + 33'(imag_low));
    end
  end

  // Step the average towards the new power
  always_ff @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      average_old <= '0;
      difference <= '0;
    end else begin
      average_old <= bank_read_data[drain_bin[3][1:0]];
      difference <= signed'({1'b0, power}) - signed'({1'b0, bank_read_data[drain_bin[3][1:0]]});
    end
  end

  assign average_new = 32'(signed'({2'b00, average_old}) + 34'(difference >>> avg_shift_used));

  // Band power of the phase
  assign phase_first = (out_group == '0) & (drain_lane[5] == '0);
  assign in_band = (drain_bin[5] >= band_lo_used) & (drain_bin[5] <= band_hi_used);

  always_ff @(posedge engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      band_sum <= '0;
    end else if (drain_valid[5]) begin
      band_sum <= (phase_first ? 38'd0 : band_sum) + (in_band ? 38'(write_data) : 38'd0);
    end
  end

  // Sticky alarm, a set wins over a clear in the same cycle, and a masked phase never sets it
  assign alarm_set = group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used) & ~alarm_mask_used[out_phase];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm <= 1'b0;
    end else begin
      alarm <= alarm_set | (alarm & ~alarm_clear);
    end
  end

  // Sticky masked-over flag: a masked phase over the threshold in the compare
  // that would have set the alarm; a set wins over a clear in the same cycle
  assign masked_set = group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used) & alarm_mask_used[out_phase];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      masked_over <= 1'b0;
    end else begin
      masked_over <= masked_set | (masked_over & ~alarm_clear);
    end
  end

  sjm_clock_gate u_alarm_clock_gate (
    .clk         (clk),
    .enable      (alarm_set | alarm_clear | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (alarm_clk)
  );

  always_ff @(posedge alarm_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      alarm_phases <= '0;
    end else begin
      alarm_phases <= (alarm_phases & {16{~alarm_clear}}) | ({15'd0, alarm_set} << out_phase);
    end
  end

  // Control reads take a cycle that the engine and the clear pass leave free
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      engine_bank_busy[bank] = (drain_valid[0] & (drain_bin[0][1:0] == 2'(bank)))
                             | (drain_valid[4] & (drain_bin[4][1:0] == 2'(bank)));
    end
  end

  assign read_grant = read_pending & ~clear_busy & ~engine_bank_busy[read_offset[1:0]];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
      read_stage <= '0;
      for (int i = 0; i < 3; i++) begin
        read_bank[i] <= '0;
      end
      ctl_spec_rd_valid <= 1'b0;
    end else begin
      if (ctl_spec_rd_req) begin
        read_pending <= 1'b1;
      end else if (read_grant) begin
        read_pending <= 1'b0;
      end
      read_stage <= {read_stage[1:0], read_grant};
      read_bank[0] <= read_offset[1:0];
      read_bank[1] <= read_bank[0];
      read_bank[2] <= read_bank[1];
      ctl_spec_rd_valid <= read_stage[2];
    end
  end

  // Take the control read's address and word
  sjm_clock_gate u_read_clock_gate (
    .clk         (clk),
    .enable      (ctl_spec_rd_req | read_stage[2] | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_offset <= '0;
      spec_rd_data <= '0;
    end else begin
      if (ctl_spec_rd_req) begin
        read_offset <= ctl_spec_rd_addr;
      end
      if (read_stage[2]) begin
        spec_rd_data <= bank_read_data[read_bank[2]];
      end
    end
  end

  // Drive the bank ports, the clear pass first, then engine writes, engine reads and control reads
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= '0;
      end
      write_data <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (clear_busy) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
          bank_address[bank] <= clear_count;
        end else if (drain_valid[4] && drain_bin[4][1:0] == 2'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b1;
          bank_address[bank] <= group_address;
        end else if (drain_valid[0] && drain_bin[0][1:0] == 2'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b0;
          bank_address[bank] <= group_address;
        end else if (read_grant && read_offset[1:0] == 2'(bank)) begin
          bank_enable[bank] <= 1'b1;
          bank_write[bank] <= 1'b0;
          bank_address[bank] <= {read_offset[9:6], read_offset[5:2]};
        end else begin
          bank_enable[bank] <= 1'b0;
          bank_write[bank] <= 1'b0;
        end
      end
      write_data <= drain_valid[4] ? average_new : 32'd0;
    end
  end

  // Spectrum banks, bin k of phase p in bank k mod 4 at p * 16 + k / 4
  for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
    sjm_sram_256x32 u_spectrum_bank (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .enable       (bank_enable[bank]),
      .write        (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (write_data),
      .read_data    (bank_read_data[bank]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[bank])
    );
  end

endmodule
