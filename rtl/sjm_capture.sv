// Capture switch and banks
module sjm_capture (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // capture start and lane schedule
  input  logic              capture_arm,
  output logic              pair_load,
  output logic              residual_window,
  output logic              word_load,
  input  logic [15:0][31:0] lane_word,
  output logic              capture_busy,
  output logic              capture_done,

  // engine reads
  input  logic              eng_cap_rd_en,
  input  logic [9:0]        eng_cap_rd_addr,

  // control reads
  input  logic              ctl_cap_rd_req,
  input  logic [9:0]        ctl_cap_rd_addr,
  output logic              ctl_cap_rd_gnt,
  output logic              ctl_cap_rd_valid,

  output logic [31:0]       cap_rd_data,

  // memory self-test bus
  input  logic              bist_enable,
  input  logic              bist_write,
  input  logic              bist_read,
  input  logic [7:0]        bist_address,
  input  logic [1:0]        bist_data,
  input  logic              bist_check,
  input  logic [1:0]        bist_expect,
  input  logic              bist_clear,
  output logic [3:0]        bist_fail
);

  // Steps are counted from the arm cycle, 16 cycles before sample S. The
  // lanes hold sample S in their difference stage at step 17 and load their
  // words at steps 21 + 4f. Bank b writes lane 4b+s of frame f at step
  // 24 + 4f + s, which is slot s of frame f+2.
  localparam int PairStep        = 11;
  localparam int WindowFirstStep = 17;
  localparam int WindowLastStep  = 272;
  localparam int WordFirstStep   = 21;
  localparam int WordLastStep    = 273;
  localparam int SelectFirstStep = 22;
  localparam int WriteFirstStep  = 24;
  localparam int WriteLastStep   = 279;

  logic [8:0]        capture_step;
  logic              word_move;
  logic              schedule_clk;
  logic              word_clk;
  logic [1:0]        select_slot;
  logic [3:0][31:0]  select_word;
  logic [3:0][31:0]  write_data;
  logic              write_active;
  logic [7:0]        write_index;

  logic              read_request;
  logic [9:0]        read_address;
  logic [7:0]        bank_address;
  logic [3:0]        bank_enable;
  logic [3:0][31:0]  bank_read_data;
  logic [1:0]        read_bank_delay1;
  logic [1:0]        read_bank_delay2;
  logic              control_read_delay1;

  // Step the capture schedule
  sjm_clock_gate u_schedule_gate (
    .clk         (clk),
    .enable      (capture_arm | (capture_step != '0) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (schedule_clk)
  );

  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_step <= '0;
      capture_busy <= 1'b0;
    end else begin
      if (capture_arm) begin
        capture_step <= 9'd1;
        capture_busy <= 1'b1;
      end else if (capture_step == 9'(WriteLastStep)) begin
        capture_step <= '0;
        capture_busy <= 1'b0;
      end else if (capture_step != '0) begin
        capture_step <= capture_step + 9'd1;
      end
    end
  end

  // Flag the last write step
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_done <= 1'b0;
    end else begin
      capture_done <= capture_step == 9'(WriteLastStep);
      arm_when_idle : assert (!(capture_arm && capture_busy));
      no_read_in_write : assert (!(eng_cap_rd_en && write_active));
    end
  end

  // Drive the lane strobes one step ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_load       <= 1'b0;
      residual_window <= 1'b0;
      word_load       <= 1'b0;
    end else begin
      pair_load       <= capture_step == 9'(PairStep - 1);
      residual_window <= capture_step >= 9'(WindowFirstStep - 1)
                         && capture_step <= 9'(WindowLastStep - 1);
      word_load       <= capture_step >= 9'(WordFirstStep - 1)
                         && capture_step <= 9'(WordLastStep - 1)
                         && capture_step[1:0] == 2'd0;
    end
  end

  // Select one lane of each group per cycle, then register it at the bank
  assign word_move   = capture_step >= 9'(SelectFirstStep)
                       && capture_step <= 9'(WriteLastStep - 1);
  assign select_slot = capture_step[1:0] + 2'd2;

  sjm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_move),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int b = 0; b < 4; b++) begin
      select_word[b] <= lane_word[4 * b + int'(select_slot)];
      write_data[b]  <= select_word[b];
    end
  end

  // Count the 256 writes, frame f of slot s at address s*64 + f
  always_ff @(posedge schedule_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_index  <= '0;
    end else begin
      if (capture_step == 9'(WriteFirstStep - 1)) begin
        write_active <= 1'b1;
      end else if (capture_step == 9'(WriteLastStep)) begin
        write_active <= 1'b0;
      end
      if (write_active) begin
        write_index <= write_index + 8'd1;
      end
    end
  end

  // Grant control reads in cycles the engine and the capture leave free
  assign ctl_cap_rd_gnt = ctl_cap_rd_req && !eng_cap_rd_en && !capture_busy;
  assign read_request   = eng_cap_rd_en || ctl_cap_rd_gnt;
  assign read_address   = eng_cap_rd_en ? eng_cap_rd_addr : ctl_cap_rd_addr;

  // Drive the banks, writes from registers and reads straight from the request
  assign bank_address = write_active ? {write_index[1:0], write_index[7:2]} : read_address[7:0];

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_enable[b] = write_active || (read_request && read_address[9:8] == 2'(b));

    sjm_sram_256x32 u_capture_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .enable       (bank_enable[b]),
      .write        (write_active),
      .address      (bank_address),
      .write_data   (write_data[b]),
      .read_data    (bank_read_data[b]),
      .bist_enable  (bist_enable),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_address (bist_address),
      .bist_data    (bist_data),
      .bist_check   (bist_check),
      .bist_expect  (bist_expect),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // Return read data two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank_delay1    <= '0;
      read_bank_delay2    <= '0;
      control_read_delay1 <= 1'b0;
      ctl_cap_rd_valid    <= 1'b0;
    end else begin
      read_bank_delay1    <= read_address[9:8];
      read_bank_delay2    <= read_bank_delay1;
      control_read_delay1 <= ctl_cap_rd_gnt;
      ctl_cap_rd_valid    <= control_read_delay1;
    end
  end

  assign cap_rd_data = bank_read_data[read_bank_delay2];

endmodule
