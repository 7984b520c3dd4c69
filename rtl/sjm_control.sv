// Packet decoder, registers and capture sequencing
module sjm_control #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        core_bridge_clear,

  // request and response words, {first, data}
  input  logic [32:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,
  output logic [32:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,

  // lane and phase settings
  output logic [3:0]  fit_shift,
  output logic [3:0]  pilot_index,
  output logic [15:0] skew_scale,
  output logic [15:0] skew_interval,

  // engine settings and commands
  output logic [4:0]  power_shift,
  output logic [3:0]  avg_shift,
  output logic [5:0]  band_lo,
  output logic [5:0]  band_hi,
  output logic [37:0] threshold,
  output logic [15:0] alarm_mask,
  output logic        restart,
  output logic        alarm_clear,

  // capture sequencing
  input  logic [31:0] sample_count,
  input  logic        capture_busy,
  input  logic        capture_done,
  output logic        capture_arm,

  // capture window
  output logic        ctl_cap_rd_req,
  output logic [9:0]  ctl_cap_rd_addr,
  input  logic        ctl_cap_rd_gnt,
  input  logic [31:0] cap_rd_data,
  input  logic        ctl_cap_rd_valid,

  // spectrum window
  output logic        ctl_spec_rd_req,
  output logic [9:0]  ctl_spec_rd_addr,
  input  logic [31:0] spec_rd_data,
  input  logic        ctl_spec_rd_valid,

  // engine status
  input  logic        transform_busy,
  input  logic        clear_busy,
  input  logic        restart_held,
  input  logic        transform_started,
  input  logic        transform_ending,
  input  logic        transform_done,
  input  logic        alarm,
  input  logic [15:0] alarm_phases,
  input  logic        masked_over,
  output logic        alarm_out,

  // memory self-test
  output logic        self_test_start,
  input  logic        self_test_busy,
  input  logic        self_test_done,
  input  logic [7:0]  self_test_fail
);

  typedef enum logic [2:0] {
    HEADER,
    WRITE,
    DROP,
    ECHO,
    READ,
    WAIT
  } state_t;

  state_t      state;
  logic [15:0] address;
  logic [11:0] count;
  logic        word_first;
  logic [31:0] word;
  logic        word_taken;
  logic        header_taken;
  logic        register_write;
  logic        register_clk;
  logic        decode_clk;
  logic        window_clk;
  logic        record_clk;
  logic        command_write;
  logic        capture_window;
  logic        spectrum_window;
  logic        register_read;
  logic        window_issue;
  logic        window_push;
  logic        advance;
  logic        read_outstanding;
  logic        window_full;
  logic [31:0] window_data;
  logic [31:0] register_data;

  logic        continuous;
  logic [31:0] sample_count_q;
  logic        capture_busy_q;
  logic        capture_done_q;
  logic        started_q;
  logic        ending_q;
  logic        done_q;
  logic        capture_request;
  logic        capture_armed;
  logic        capture_waiting;
  logic        arm_now;
  logic        capture_block;
  logic        capture_shown;
  logic [31:0] capture_start;
  logic [31:0] capture_time;
  logic [15:0] capture_count;
  logic [31:0] transform_start_pending;
  logic [31:0] transform_start_time;
  logic [31:0] transform_end_time;
  logic [15:0] transform_count;
  logic        self_test_hold;
  logic        self_test_idle;
  logic        self_test_accept;
  logic        self_test_refused;
  logic        self_test_ended;

  // Clamp a FIT_SHIFT write into 1 to 12
  function automatic logic [3:0] clamp_fit_shift(input logic [3:0] value);
    if (value == 4'd0) begin
      return 4'd1;
    end
    if (value > 4'd12) begin
      return 4'd12;
    end
    return value;
  endfunction

  assign word_first = req_data[32];
  assign word = req_data[31:0];

  // Take words while decoding headers and write data
  assign req_ready = ~core_bridge_clear & ((state == HEADER) | (state == WRITE) | (state == DROP));
  assign word_taken = req_valid & req_ready;
  assign header_taken = word_taken & word_first;
  assign register_write = word_taken & ~word_first & (state == WRITE);
  assign command_write = register_write & (address == 16'h0002);

  // Hold the banks from the cycle after a self-test start until the test ends
  assign self_test_hold = self_test_start | self_test_busy;

  // Hold capture window reads from a capture command until the capture is
  // written. The capture unit blocks them only from the arm on, which can
  // come a few cycles after the command.
  assign capture_block = capture_armed | ((capture_request | continuous) & ~capture_waiting);

  // Sort the read address
  assign capture_window = address[15:10] == 6'b000100;
  assign spectrum_window = address[15:10] == 6'b001000;
  assign register_read = (state == READ) & ~capture_window & ~spectrum_window & rsp_ready;
  assign window_issue = (state == READ) & ((capture_window & ~capture_block) | spectrum_window) & rsp_ready & ~read_outstanding & ~ctl_cap_rd_req & ~self_test_hold;
  assign window_push = (state == WAIT) & window_full & rsp_ready;
  assign advance = register_read | window_push;

  // Follow the packet
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= HEADER;
    end else if (core_bridge_clear) begin
      state <= HEADER;
    end else if (header_taken) begin
      case (word[31:28])
        4'd1:    state <= WRITE;
        4'd2:    state <= ECHO;
        default: state <= DROP;
      endcase
    end else if (register_write | advance) begin
      if (count == '0) begin
        state <= HEADER;
      end else if (advance) begin
        state <= READ;
      end
    end else if (state == ECHO && rsp_ready) begin
      state <= READ;
    end else if (window_issue) begin
      state <= WAIT;
    end
  end

  // Step the address and count with the packet
  sjm_clock_gate u_decode_clock_gate (
    .clk         (clk),
    .enable      ((~core_bridge_clear & (header_taken | register_write | advance)) | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      address <= '0;
      count <= '0;
    end else if (!core_bridge_clear) begin
      if (header_taken) begin
        address <= word[15:0];
        count <= word[27:16];
      end else if (register_write | advance) begin
        address <= address + 1'b1;
        count <= count - 1'b1;
      end
    end
  end

  // Pick the response word
  always_comb begin
    rsp_valid = 1'b0;
    rsp_data = {1'b0, register_data};
    if (core_bridge_clear) begin
      rsp_valid = 1'b0;
    end else if (state == ECHO) begin
      rsp_valid = 1'b1;
      rsp_data = {1'b1, 4'd2, count, address};
    end else if (state == READ && !capture_window && !spectrum_window) begin
      rsp_valid = 1'b1;
    end else if (state == WAIT && window_full) begin
      rsp_valid = 1'b1;
      rsp_data = {1'b0, window_data};
    end
  end

  // Window reads, one at a time
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctl_cap_rd_req <= 1'b0;
      ctl_spec_rd_req <= 1'b0;
      read_outstanding <= 1'b0;
      window_full <= 1'b0;
    end else begin
      if (core_bridge_clear | (ctl_cap_rd_req & ctl_cap_rd_gnt)) begin
        ctl_cap_rd_req <= 1'b0;
      end else if (window_issue & capture_window & ~core_bridge_clear) begin
        ctl_cap_rd_req <= 1'b1;
      end
      ctl_spec_rd_req <= window_issue & spectrum_window & ~core_bridge_clear;

      // A read that was granted before a bridge clear still returns its word, which is dropped
      if ((ctl_cap_rd_req & ctl_cap_rd_gnt) | ctl_spec_rd_req) begin
        read_outstanding <= 1'b1;
      end else if (ctl_cap_rd_valid | ctl_spec_rd_valid) begin
        read_outstanding <= 1'b0;
      end

      if (core_bridge_clear | window_push) begin
        window_full <= 1'b0;
      end else if ((ctl_cap_rd_valid | ctl_spec_rd_valid) & (state == WAIT)) begin
        window_full <= 1'b1;
      end
    end
  end

  // Window addresses and read data
  sjm_clock_gate u_window_clock_gate (
    .clk         (clk),
    .enable      ((window_issue & ~core_bridge_clear) | ctl_cap_rd_valid | ctl_spec_rd_valid | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctl_cap_rd_addr <= '0;
      ctl_spec_rd_addr <= '0;
      window_data <= '0;
    end else begin
      if (window_issue & capture_window & ~core_bridge_clear & ~(ctl_cap_rd_req & ctl_cap_rd_gnt)) begin
        ctl_cap_rd_addr <= address[9:0];
      end
      if (window_issue & spectrum_window & ~core_bridge_clear) begin
        ctl_spec_rd_addr <= address[9:0];
      end
      if (ctl_cap_rd_valid) begin
        window_data <= cap_rd_data;
      end else if (ctl_spec_rd_valid) begin
        window_data <= spec_rd_data;
      end
    end
  end

  // Register file. The gate also opens in reset, so that the reset values
  // load in simulation even when the reset has no falling edge.
  sjm_clock_gate u_register_clock_gate (
    .clk         (clk),
    .enable      (register_write | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      continuous <= 1'b0;
      fit_shift <= 4'd8;
      pilot_index <= 4'd0;
      skew_scale <= 16'd4096;
      skew_interval <= 16'd512;
      power_shift <= 5'd8;
      avg_shift <= 4'd3;
      band_lo <= 6'd1;
      band_hi <= 6'd63;
      threshold <= {6'h3f, 32'hffffffff};
      alarm_mask <= 16'h0000;
    end else if (register_write) begin
      case (address)
        16'h0001: continuous <= word[0];
        16'h0004: fit_shift <= clamp_fit_shift(word[3:0]);
        16'h0005: pilot_index <= word[3:0];
        16'h0006: skew_scale <= word[15:0];
        16'h0007: skew_interval <= word[15:0];
        16'h0008: power_shift <= word[4:0];
        16'h0009: avg_shift <= word[3:0];
        16'h000A: band_lo <= word[5:0];
        16'h000B: band_hi <= word[5:0];
        16'h000C: threshold[31:0] <= word;
        16'h000D: threshold[37:32] <= word[5:0];
        16'h000F: alarm_mask <= word[15:0];
        default:  ;
      endcase
    end
  end

  // Turn COMMAND bits into pulses
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      restart <= 1'b0;
      alarm_clear <= 1'b0;
    end else begin
      restart <= command_write & word[1] & ~self_test_hold;
      alarm_clear <= command_write & word[2];
    end
  end

  // Register the signals that arrive from across the die
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_count_q <= '0;
      capture_busy_q <= 1'b0;
      capture_done_q <= 1'b0;
      started_q <= 1'b0;
      ending_q <= 1'b0;
      done_q <= 1'b0;
      alarm_out <= 1'b0;
    end else begin
      sample_count_q <= sample_count;
      capture_busy_q <= capture_busy;
      capture_done_q <= capture_done;
      started_q <= transform_started;
      ending_q <= transform_ending;
      done_q <= transform_done;
      alarm_out <= alarm;
    end
  end

  // Arm for the next frame boundary. sample_count_q lags by one cycle and
  // capture_arm rises a cycle later, so S is sample_count_q + 18.
  assign arm_now = (capture_request | continuous) & ~capture_armed & ~capture_waiting & ~self_test_hold & (sample_count_q[1:0] == 2'd2);

  // Request, arm and wait for captures
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_request <= 1'b0;
      capture_armed <= 1'b0;
      capture_waiting <= 1'b0;
      capture_arm <= 1'b0;
    end else begin
      capture_arm <= arm_now;
      if (arm_now) begin
        capture_request <= 1'b0;
      end else if (command_write & word[0] & ~capture_armed & ~self_test_hold) begin
        capture_request <= 1'b1;
      end
      if (arm_now) begin
        capture_armed <= 1'b1;
      end else if (capture_done_q) begin
        capture_armed <= 1'b0;
      end
      if (capture_done_q) begin
        capture_waiting <= 1'b1;
      end else if (ending_q) begin
        capture_waiting <= 1'b0;
      end
    end
  end

  // STATUS bit 0 shows a capture from its arm until its transform starts: the
  // capture unit's busy flag, then the cycle in which the capture is counted,
  // then the wait for the engine, which a clear pass can lengthen
  assign capture_shown = capture_busy_q | capture_done_q | (capture_waiting & ~transform_busy);

  // Start the self-test only when no capture, transform or clear pass runs or waits
  assign self_test_idle = ~continuous & ~capture_request & ~capture_armed & ~capture_waiting & ~transform_busy & ~clear_busy & ~restart_held & ~restart & ~self_test_hold;
  assign self_test_accept = command_write & word[3] & ~word[0] & ~word[1] & self_test_idle;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      self_test_start <= 1'b0;
      self_test_refused <= 1'b0;
    end else begin
      self_test_start <= self_test_accept;
      if (self_test_accept) begin
        self_test_refused <= 1'b0;
      end else if (command_write & word[3]) begin
        self_test_refused <= 1'b1;
      end
    end
  end

  // A result reads only once its test has ended
  assign self_test_ended = self_test_done & ~self_test_hold;

  // Record captures and transforms
  sjm_clock_gate u_record_clock_gate (
    .clk         (clk),
    .enable      (arm_now | capture_done_q | started_q | done_q | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_start <= '0;
      capture_time <= '0;
      capture_count <= '0;
      transform_start_pending <= '0;
      transform_start_time <= '0;
      transform_end_time <= '0;
      transform_count <= '0;
    end else begin
      if (arm_now) begin
        capture_start <= sample_count_q + 32'd18;
      end
      if (capture_done_q) begin
        capture_time <= capture_start;
        capture_count <= capture_count + 1'b1;
      end
      if (started_q) begin
        transform_start_pending <= sample_count_q;
      end
      if (done_q) begin
        transform_start_time <= transform_start_pending;
        transform_end_time <= sample_count_q;
        transform_count <= transform_count + 1'b1;
      end
    end
  end

  // Read the registers
  always_comb begin
    register_data = '0;
    case (address)
      16'h0000: register_data[2:0] = 3'(MAC_LANES);
      16'h0001: register_data[0] = continuous;
      16'h0003: register_data[7:0] = {self_test_hold, masked_over, alarm_out, restart_held, clear_busy, transform_busy, capture_request & capture_waiting, capture_shown};
      16'h0004: register_data[3:0] = fit_shift;
      16'h0005: register_data[3:0] = pilot_index;
      16'h0006: register_data[15:0] = skew_scale;
      16'h0007: register_data[15:0] = skew_interval;
      16'h0008: register_data[4:0] = power_shift;
      16'h0009: register_data[3:0] = avg_shift;
      16'h000A: register_data[5:0] = band_lo;
      16'h000B: register_data[5:0] = band_hi;
      16'h000C: register_data = threshold[31:0];
      16'h000D: register_data[5:0] = threshold[37:32];
      16'h000E: register_data[15:0] = alarm_phases;
      16'h000F: register_data[15:0] = alarm_mask;
      16'h0010: register_data = capture_time;
      16'h0011: register_data = transform_start_time;
      16'h0012: register_data = transform_end_time;
      16'h0013: register_data = sample_count_q;
      16'h0014: register_data[15:0] = capture_count;
      16'h0015: register_data[15:0] = transform_count;
      16'h0016: register_data[15:0] = {self_test_fail & {8{self_test_ended}}, 4'd0, self_test_ended & (self_test_fail == '0), self_test_refused, self_test_ended, self_test_hold};
      default:  register_data = '0;
    endcase
  end

endmodule
