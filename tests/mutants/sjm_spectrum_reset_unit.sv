// Spectrum engine behind the core reset synchronizer
// Every engine input but the clock and reset is a free unit input.
module sjm_spectrum_reset_unit #(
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
  output logic        core_rst_n
);

  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sjm_spectrum #(
    .MAC_LANES (MAC_LANES)
  ) u_spectrum (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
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
    .alarm             (alarm),
    .alarm_phases      (alarm_phases),
    .masked_over       (masked_over)
  );

endmodule
