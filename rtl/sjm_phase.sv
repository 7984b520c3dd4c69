// Phase unit and skew port
module sjm_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        sample_valid,

  // settings
  input  logic [3:0]  pilot_index,
  input  logic [15:0] skew_scale,
  input  logic [15:0] skew_interval,

  // snapshot chain, read at phase 0
  output logic        snapshot_load,
  output logic        snapshot_shift,
  input  logic [37:0] snapshot,

  // skew port
  output logic [15:0] skew_value,
  output logic [3:0]  skew_phase,
  output logic        skew_valid
);

  // Steps are counted from the cycle of the copy decision (sample n). The
  // lanes copy in step 3, and lane p enters the CORDIC at step 4 + 17p with
  // its angle ready at step 21 + 17p. The scaling pipeline starts at step 297
  // so that phase 0 reaches the port at step 300.
  localparam int LoadStep        = 3;
  localparam int OutputFirstStep = 297;
  localparam int OutputLastStep  = 312;
  localparam int RoundLastStep   = 315;

  logic [15:0]        since_copy;
  logic [15:0]        interval_limit;
  logic               copy;

  logic               round_clk;
  logic               round_active;
  logic [8:0]         round_step;
  logic [5:0]         pilot_step;
  logic [15:0]        round_scale;

  logic               cordic_run;
  logic [4:0]         cordic_cycle;
  logic [3:0]         cordic_lane;
  logic               cordic_load;
  logic [3:0]         cordic_iteration;
  logic signed [15:0] angle;

  logic               result_valid;
  logic [3:0]         result_lane;
  logic signed [15:0] phase_reference;
  logic signed [15:0] phase_base;
  logic signed [15:0] lane_skew;
  logic               skew_ready;
  logic signed [19:0] skew_sum;
  logic signed [15:0] skew_mean;
  logic signed [15:0] skew_store [16];

  logic               output_run;
  logic               centered_valid;
  logic [3:0]         centered_phase;
  logic signed [16:0] centered;
  logic signed [8:0]  scale_low;
  logic signed [8:0]  scale_high;
  logic               product_valid;
  logic [3:0]         product_phase;
  logic signed [25:0] product_low;
  logic signed [25:0] product_high;
  logic signed [33:0] product;
  logic signed [21:0] scaled;
  logic [15:0]        saturated;

  // Count samples since the last copy
  // The comparison is >= so that a smaller interval written mid-way takes
  // the next copy at once.
  assign interval_limit = skew_interval < 16'd512 ? 16'd511 : skew_interval - 16'd1;
  assign copy = sample_valid && since_copy >= interval_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_copy <= '0;
    end else if (sample_valid) begin
      since_copy <= copy ? 16'd0 : since_copy + 16'd1;
    end
  end

  // Gate the round logic while idle
  assign round_active = round_step != '0;

  sjm_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (copy || round_active),
    .test_enable (scan_en),
    .gated_clk   (round_clk)
  );

  // Step the round
  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      round_step <= '0;
    end else if (copy) begin
      round_step <= 9'd1;
    end else if (round_step == 9'(RoundLastStep)) begin
      round_step <= '0;
    end else begin
      round_step <= round_step + 9'd1;
    end
  end

  // Take the settings at the copy
  always_ff @(posedge round_clk) begin
    if (copy) begin
      pilot_step  <= {pilot_index, 2'b01};
      round_scale <= skew_scale;
    end
  end

  // Sequence the lanes through the CORDIC
  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_load  <= 1'b0;
      snapshot_shift <= 1'b0;
      cordic_run     <= 1'b0;
      cordic_cycle   <= '0;
      cordic_lane    <= '0;
      result_valid   <= 1'b0;
      result_lane    <= '0;
    end else begin
      snapshot_load  <= round_step == 9'(LoadStep - 1);
      snapshot_shift <= round_step == 9'(LoadStep)
                        || (cordic_run && cordic_cycle == 5'd16 && cordic_lane != 4'd15);
      result_valid   <= cordic_run && cordic_cycle == 5'd16;
      if (round_step == 9'(LoadStep)) begin
        cordic_run   <= 1'b1;
        cordic_cycle <= '0;
        cordic_lane  <= '0;
      end else if (cordic_run) begin
        if (cordic_cycle == 5'd16) begin
          cordic_cycle <= '0;
          cordic_lane  <= cordic_lane + 4'd1;
          cordic_run   <= cordic_lane != 4'd15;
        end else begin
          cordic_cycle <= cordic_cycle + 5'd1;
        end
      end
      if (round_step == 9'(LoadStep)) begin
        result_lane <= '0;
      end else if (result_valid) begin
        result_lane <= result_lane + 4'd1;
      end
    end
  end

  assign cordic_load      = cordic_cycle == 5'd0;
  assign cordic_iteration = 4'(cordic_cycle - 5'd1);

  sjm_cordic u_cordic (
    .clk        (round_clk),
    .load       (cordic_load),
    .iteration  (cordic_iteration),
    .in_phase   (snapshot[37:19]),
    .quadrature (snapshot[18:0]),
    .angle      (angle)
  );

  // Remove the nominal phase and lane 0's error
  // The reference starts at lane 0's angle and advances by the nominal step
  // (4 * PILOT_INDEX + 1) * 1024 per lane, so lane_skew is e_p - e_0.
  assign phase_reference = result_lane == 4'd0 ? angle : phase_base;

  always_ff @(posedge round_clk) begin
    if (result_valid) begin
      phase_base <= phase_reference + {pilot_step, 10'd0};
      lane_skew  <= angle - phase_reference;
    end
  end

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_ready <= 1'b0;
    end else begin
      skew_ready <= result_valid;
    end
  end

  // Sum the lane skews and store them, then shift them out for scaling
  assign output_run = round_step >= 9'(OutputFirstStep) && round_step <= 9'(OutputLastStep);

  always_ff @(posedge round_clk) begin
    if (round_step == 9'(LoadStep)) begin
      skew_sum <= '0;
    end else if (skew_ready) begin
      skew_sum <= skew_sum + 20'(lane_skew);
    end
    if (skew_ready || output_run) begin
      for (int p = 0; p < 15; p++) begin
        skew_store[p] <= skew_store[p + 1];
      end
      skew_store[15] <= lane_skew;
    end
  end

  assign skew_mean = skew_sum[19:4];

  // Subtract the mean
  always_ff @(posedge round_clk) begin
    centered       <= 17'(skew_store[0]) - 17'(skew_mean);
    centered_phase <= 4'(round_step - 9'(OutputFirstStep));
  end

  // Multiply by SKEW_SCALE in two byte halves
  assign scale_low  = {1'b0, round_scale[7:0]};
  assign scale_high = {1'b0, round_scale[15:8]};

  always_ff @(posedge round_clk) begin
    product_low   <= 26'(centered) * 26'(scale_low);
    product_high  <= 26'(centered) * 26'(scale_high);
    product_phase <= centered_phase;
  end

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      centered_valid <= 1'b0;
      product_valid  <= 1'b0;
    end else begin
      centered_valid <= output_run;
      product_valid  <= centered_valid;
    end
  end

  // Shift, saturate and drive the port
  assign product = (34'(product_high) <<< 8) + 34'(product_low);
  assign scaled  = 22'(product >>> 12);

  always_comb begin
    if (scaled > 22'sd32767) begin
      saturated = 16'h7fff;
    end else if (scaled < -22'sd32768) begin
      saturated = 16'h8000;
    end else begin
      saturated = scaled[15:0];
    end
  end

  always_ff @(posedge round_clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_value <= '0;
      skew_phase <= '0;
      skew_valid <= 1'b0;
    end else begin
      skew_value <= product_valid ? saturated : 16'd0;
      skew_phase <= product_valid ? product_phase : 4'd0;
      skew_valid <= product_valid;
    end
  end

endmodule
