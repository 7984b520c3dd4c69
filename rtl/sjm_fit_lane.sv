// Fit lane
module sjm_fit_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // sample of this phase from stage 1
  input  logic [11:0] sample,
  input  logic [3:0]  fit_shift,

  // capture schedule
  input  logic        pair_load,
  input  logic        residual_window,
  input  logic        word_load,
  output logic [31:0] capture_word,

  // skew snapshot chain
  input  logic        snapshot_load,
  input  logic        snapshot_shift,
  input  logic [37:0] snapshot_in,
  output logic [37:0] snapshot_out
);

  logic               sample_valid;
  logic [1:0]         quadrant;
  logic signed [35:0] sample_scaled;
  logic signed [35:0] mean [4];
  logic [3:0]         mean_clk;
  logic signed [35:0] difference_mean;
  logic signed [36:0] difference_next;

  logic signed [36:0] difference;
  logic [1:0]         difference_quadrant;
  logic               difference_valid;
  logic [3:0]         difference_shift;
  logic signed [35:0] update_next;

  logic signed [35:0] update;
  logic [1:0]         update_quadrant;
  logic               update_valid;
  logic signed [35:0] update_mean;
  logic signed [35:0] mean_next;

  logic signed [36:0] in_phase_full;
  logic signed [36:0] quadrature_full;
  logic [37:0]        iq;

  logic               pair_clk;
  logic [37:0]        pair_iq;
  logic               flag_load;
  logic signed [18:0] pair_in_phase;
  logic signed [18:0] pair_quadrature;
  logic [18:0]        in_phase_magnitude;
  logic [18:0]        quadrature_magnitude;
  logic               pair_odd;
  logic               in_phase_negative;
  logic               quadrature_negative;

  logic signed [16:0] residual_raw;
  logic signed [17:0] residual_signed;
  logic               falling;
  logic [15:0]        residual;
  logic               stored;
  logic               early_enable;
  logic               late_enable;
  logic               early_clk;
  logic               late_clk;
  logic               word_clk;
  logic [15:0]        residual_early;
  logic [15:0]        residual_late;

  logic               snapshot_clk;
  logic               flag_clk;

  // Count quadrants locally
  // The lane repeats the sample counter's low bits so that the mean select
  // needs no select lines from across the die. Both leave reset on the same
  // edge, so quadrant equals sample_count[1:0] in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      quadrant     <= '0;
    end else begin
      sample_valid <= 1'b1;
      if (sample_valid) begin
        quadrant <= quadrant + 2'd1;
      end
    end
  end

  // Difference stage
  assign sample_scaled   = {sample, 24'd0};
  assign difference_mean = mean[quadrant];
  assign difference_next = 37'(sample_scaled) - 37'(difference_mean);

  always_ff @(posedge clk) begin
    difference       <= difference_next;
    difference_shift <= fit_shift;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_quadrant <= '0;
      difference_valid    <= 1'b0;
    end else begin
      difference_quadrant <= quadrant;
      difference_valid    <= sample_valid;
      no_mean_hazard : assert (!(sample_valid && update_valid && update_quadrant == quadrant));
    end
  end

  // Shift stage
  // FIT_SHIFT is at least 1, so the shifted difference fits the mean's width
  assign update_next = 36'(difference >>> difference_shift);

  always_ff @(posedge clk) begin
    update <= update_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_quadrant <= '0;
      update_valid    <= 1'b0;
    end else begin
      update_quadrant <= difference_quadrant;
      update_valid    <= difference_valid;
    end
  end

  // Sum stage and write-back
  // Each mean is clocked only in its write-back cycle, two cycles after its
  // quadrant, so the difference stage never reads a mean being written.
  assign update_mean = mean[update_quadrant];
  assign mean_next = update_mean + update;

  for (genvar q = 0; q < 4; q++) begin : gen_mean
    sjm_clock_gate u_mean_gate (
      .clk         (clk),
      .enable      (update_valid && update_quadrant == 2'(q)),
      .test_enable (scan_en),
      .gated_clk   (mean_clk[q])
    );

    logic signed [35:0] value;

    always_ff @(posedge mean_clk[q] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= mean_next;
      end
    end

    assign mean[q] = value;
  end

  // In-phase and quadrature parts
  assign in_phase_full   = 37'(mean[0]) - 37'(mean[2]);
  assign quadrature_full = 37'(mean[3]) - 37'(mean[1]);
  assign iq = {19'(in_phase_full >>> 18), 19'(quadrature_full >>> 18)};

  // Latch I and Q for the quadrant pair
  sjm_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_load),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_iq <= iq;
  end

  // Decide the quadrant pair and crossing signs
  assign pair_in_phase   = pair_iq[37:19];
  assign pair_quadrature = pair_iq[18:0];
  assign in_phase_magnitude   = pair_in_phase[18] ? 19'(-pair_in_phase) : pair_in_phase;
  assign quadrature_magnitude = pair_quadrature[18] ? 19'(-pair_quadrature) : pair_quadrature;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_load <= 1'b0;
    end else begin
      flag_load <= pair_load;
    end
  end

  sjm_clock_gate u_flag_gate (
    .clk         (clk),
    .enable      (flag_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (flag_clk)
  );

  always_ff @(posedge flag_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_odd            <= 1'b0;
      in_phase_negative   <= 1'b0;
      quadrature_negative <= 1'b0;
    end else if (flag_load) begin
      pair_odd            <= in_phase_magnitude >= quadrature_magnitude;
      in_phase_negative   <= pair_in_phase[18];
      quadrature_negative <= pair_quadrature[18];
    end
  end

  // Select the stored quadrants
  assign stored       = residual_window && (difference_quadrant[0] == pair_odd);
  assign early_enable = stored && !difference_quadrant[1];
  assign late_enable  = stored && difference_quadrant[1];

  // Residual of the sample in the difference stage
  // Force the operand and the sign to zero outside the residual window, so that
  // the negate and saturate logic stays still between captures. The residual
  // registers are its only readers and load only inside the window. The window
  // strobe is used rather than stored, which would put the quadrant compare
  // ahead of the negate's carry chain.
  assign residual_raw = difference[36:20] & {17{residual_window}};

  always_comb begin
    case (difference_quadrant)
      2'd0:    falling = residual_window && !quadrature_negative;
      2'd1:    falling = residual_window && !in_phase_negative;
      2'd2:    falling = residual_window && quadrature_negative;
      default: falling = residual_window && in_phase_negative;
    endcase
  end

  // Negate before saturating, so that -32768 at a falling crossing becomes 32767
  assign residual_signed = falling ? -18'(residual_raw) : 18'(residual_raw);

  always_comb begin
    if (residual_signed > 18'sd32767) begin
      residual = 16'h7fff;
    end else if (residual_signed < -18'sd32768) begin
      residual = 16'h8000;
    end else begin
      residual = residual_signed[15:0];
    end
  end

  // Keep the residuals of the stored quadrants
  sjm_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (early_enable),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  sjm_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (late_enable),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge early_clk) begin
    residual_early <= residual;
  end

  always_ff @(posedge late_clk) begin
    residual_late <= residual;
  end

  // Pack the frame's word
  sjm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    capture_word <= {residual_late, residual_early};
  end

  // Copy I and Q, then pass the copies towards phase 0
  sjm_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot_load || snapshot_shift),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_out <= snapshot_load ? iq : snapshot_in;
  end

endmodule
