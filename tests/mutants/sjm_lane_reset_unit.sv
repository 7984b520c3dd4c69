// Fit lane behind the core reset synchronizer
module sjm_lane_reset_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] sample,
  input  logic [3:0]  fit_shift,
  input  logic        pair_load,
  input  logic        residual_window,
  input  logic        word_load,
  input  logic        snapshot_load,
  input  logic        snapshot_shift,
  input  logic [37:0] snapshot_in,
  output logic        core_rst_n,
  output logic [31:0] capture_word,
  output logic [37:0] snapshot_out
);

  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sjm_fit_lane u_fit_lane (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .sample          (sample),
    .fit_shift       (fit_shift),
    .pair_load       (pair_load),
    .residual_window (residual_window),
    .word_load       (word_load),
    .capture_word    (capture_word),
    .snapshot_load   (snapshot_load),
    .snapshot_shift  (snapshot_shift),
    .snapshot_in     (snapshot_in),
    .snapshot_out    (snapshot_out)
  );

endmodule
