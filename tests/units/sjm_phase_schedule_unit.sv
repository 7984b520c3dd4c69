// Phase unit with its round schedule for the proofs
// The assertions read the unit through hierarchical names and drive nothing in it.
// They state the schedule of a round as the unit's own description gives it: steps
// count from the copy decision, the lanes copy in step 3, lane p enters the CORDIC at
// step 4 + 17p and its angle is ready at step 21 + 17p, the round ends at step 315,
// and a copy never falls inside a round, because copies are at least 512 samples apart.
module sjm_phase_schedule_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [3:0]  pilot_index,
  input  logic [15:0] skew_scale,
  input  logic [15:0] skew_interval,
  input  logic [37:0] snapshot,
  output logic        core_rst_n,
  output logic        snapshot_load,
  output logic        snapshot_shift,
  output logic [15:0] skew_value,
  output logic [3:0]  skew_phase,
  output logic        skew_valid
);

  localparam int FirstEntry = 4;
  localparam int LaneSteps  = 17;
  localparam int FirstAngle = 21;
  localparam int LastEntry  = FirstEntry + 16 * LaneSteps - 1;
  localparam int LastAngle  = FirstAngle + 15 * LaneSteps;
  localparam int RoundLast  = 315;

  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sjm_phase u_phase (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sample_valid   (sample_valid),
    .pilot_index    (pilot_index),
    .skew_scale     (skew_scale),
    .skew_interval  (skew_interval),
    .snapshot_load  (snapshot_load),
    .snapshot_shift (snapshot_shift),
    .snapshot       (snapshot),
    .skew_value     (skew_value),
    .skew_phase     (skew_phase),
    .skew_valid     (skew_valid)
  );

  logic [8:0]  step;
  logic        in_cordic;
  logic        angle_step;
  logic [8:0]  since_entry;
  logic [3:0]  cordic_lane_expected;
  logic [4:0]  cordic_cycle_expected;
  logic [3:0]  result_lane_expected;

  // Derive the schedule from the round step
  assign step = u_phase.round_step;
  assign in_cordic = step >= 9'(FirstEntry) && step <= 9'(LastEntry);
  assign since_entry = step - 9'(FirstEntry);
  assign cordic_lane_expected = in_cordic ? 4'(since_entry / 9'(LaneSteps)) : 4'd0;
  assign cordic_cycle_expected = in_cordic ? 5'(since_entry % 9'(LaneSteps)) : 5'd0;
  assign angle_step = step >= 9'(FirstAngle) && step <= 9'(LastAngle)
                      && (step - 9'(FirstAngle)) % 9'(LaneSteps) == 9'd0;

  // Lane p's result is counted from its angle step to the next lane's
  assign result_lane_expected = step >= 9'(FirstAngle) && step <= 9'(LastAngle)
                                ? 4'((step - 9'(FirstAngle - LaneSteps + 1)) / 9'(LaneSteps)) : 4'd0;

  // Hold the unit to the schedule
  always_comb begin
    assert (step <= 9'(RoundLast));
    assert (step == '0 || u_phase.since_copy < 16'(step));
    assert (u_phase.cordic_run == in_cordic);
    assert (u_phase.cordic_lane == cordic_lane_expected);
    assert (u_phase.cordic_cycle == cordic_cycle_expected);
    assert (u_phase.result_valid == angle_step);
    assert (u_phase.result_lane == result_lane_expected);
  end

endmodule
