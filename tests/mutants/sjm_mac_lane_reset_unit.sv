// MAC lane behind the core reset synchronizer
// The lane's clock is the spectrum engine's gated clock, whose gate is enabled
// while the core reset is low, so the unit's free-running clock stands for it
// during the reset; after the reset every input is free, clock edges included.
module sjm_mac_lane_reset_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic [5:0]         group,
  input  logic               index_clear,
  input  logic signed [15:0] sample,
  input  logic               sum_start,
  input  logic               sum_end,
  output logic               core_rst_n,
  output logic signed [39:0] real_sum,
  output logic signed [39:0] imag_sum
);

  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sjm_mac_lane #(
    .MAC_LANES  (1),
    .LANE       (0),
    .GROUP_BITS (6)
  ) u_mac_lane (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .group       (group),
    .index_clear (index_clear),
    .sample      (sample),
    .sum_start   (sum_start),
    .sum_end     (sum_end),
    .real_sum    (real_sum),
    .imag_sum    (imag_sum)
  );

endmodule
