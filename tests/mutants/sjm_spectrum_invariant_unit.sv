// Spectrum unit with a sum-start observer for the reset proof
// The observer reads the engine through hierarchical names and drives nothing in it.
// It marks the first sum start that reaches the MAC lane after the core reset, and
// shows each accumulator only from then on, so that the proof pairs the masked value
// while the raw register stays unpaired. Its assertions are properties of each copy
// alone and hold the engine's step pipeline to a bin start before any bin end.
// The observer's values leave as outputs, so that the flow keeps and pairs them.
module sjm_spectrum_invariant_unit #(
  parameter int MAC_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        capture_done,
  input  logic        restart,
  input  logic        alarm_clear,
  input  logic [4:0]  power_shift,
  input  logic [3:0]  avg_shift,
  input  logic [5:0]  band_lo,
  input  logic [5:0]  band_hi,
  input  logic [37:0] threshold,
  input  logic [15:0] alarm_mask,
  output logic        eng_cap_rd_en,
  output logic [9:0]  eng_cap_rd_addr,
  input  logic [31:0] cap_rd_data,
  input  logic        ctl_spec_rd_req,
  input  logic [9:0]  ctl_spec_rd_addr,
  output logic [31:0] spec_rd_data,
  output logic        ctl_spec_rd_valid,
  output logic        transform_busy,
  output logic        clear_busy,
  output logic        restart_held,
  output logic        transform_started,
  output logic        transform_ending,
  output logic        transform_done,
  output logic        alarm,
  output logic [15:0] alarm_phases,
  output logic        masked_over,
  output logic        core_rst_n,
  input  logic [3:0][31:0] sram_read_value,
  output logic               sum_seen,
  output logic signed [39:0] real_started,
  output logic signed [39:0] imag_started
);

  sjm_spectrum_reset_unit #(
    .MAC_LANES (MAC_LANES)
  ) u_unit (.*);

  // Give each abstract spectrum bank its own read word
  defparam u_unit.u_spectrum.gen_bank[1].u_spectrum_bank.u_macro.BANK = 1;
  defparam u_unit.u_spectrum.gen_bank[2].u_spectrum_bank.u_macro.BANK = 2;
  defparam u_unit.u_spectrum.gen_bank[3].u_spectrum_bank.u_macro.BANK = 3;

  logic               no_end_pending;
  logic               first_in_step;

  // Mark the first sum start since the core reset
  always_ff @(posedge u_unit.u_spectrum.engine_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sum_seen <= 1'b0;
    end else if (u_unit.u_spectrum.step5_flags[0]) begin
      sum_seen <= 1'b1;
    end
  end

  // Show the accumulators once a sum has started
  assign real_started = sum_seen ? u_unit.u_spectrum.gen_lane[0].u_mac_lane.real_accumulator : '0;
  assign imag_started = sum_seen ? u_unit.u_spectrum.gen_lane[0].u_mac_lane.imag_accumulator : '0;

  // Hold the step pipeline to a bin start before any bin end
  assign no_end_pending = ~u_unit.u_spectrum.step1_last
                        & ~u_unit.u_spectrum.step2_flags[1]
                        & ~u_unit.u_spectrum.step3_flags[1]
                        & ~u_unit.u_spectrum.step4_flags[1]
                        & ~u_unit.u_spectrum.step5_flags[1]
                        & (u_unit.u_spectrum.drain_valid == '0)
                        & ~u_unit.u_spectrum.transform_done;

  assign first_in_step = (u_unit.u_spectrum.step == '0)
                       | ((u_unit.u_spectrum.step == 17'd1) & u_unit.u_spectrum.step1_first)
                       | ((u_unit.u_spectrum.step == 17'd2) & u_unit.u_spectrum.step2_flags[0])
                       | ((u_unit.u_spectrum.step == 17'd3) & u_unit.u_spectrum.step3_flags[0])
                       | ((u_unit.u_spectrum.step == 17'd4) & u_unit.u_spectrum.step4_flags[0])
                       | ((u_unit.u_spectrum.step == 17'd5) & u_unit.u_spectrum.step5_flags[0]);

  always_comb begin
    assert (sum_seen | no_end_pending);
    assert (sum_seen | ~u_unit.u_spectrum.issuing | (u_unit.u_spectrum.transform_busy & first_in_step));
  end

endmodule
