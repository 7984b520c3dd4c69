// Capture, control and spectrum engine behind the core reset synchronizer
module sjm_engine_reset_unit #(
  parameter int MAC_LANES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              core_bridge_clear,
  input  logic [32:0]       req_data,
  input  logic              req_valid,
  input  logic              rsp_ready,
  input  logic [31:0]       sample_count,
  input  logic [15:0][31:0] lane_word,
  output logic              core_rst_n,
  output logic              req_ready,
  output logic [32:0]       rsp_data,
  output logic              rsp_valid,
  output logic [3:0]        fit_shift,
  output logic [3:0]        pilot_index,
  output logic [15:0]       skew_scale,
  output logic [15:0]       skew_interval,
  output logic              pair_load,
  output logic              residual_window,
  output logic              word_load,
  output logic              alarm
);

  logic        capture_arm;
  logic        capture_busy;
  logic        capture_done;
  logic        restart;
  logic        alarm_clear;
  logic [4:0]  power_shift;
  logic [3:0]  avg_shift;
  logic [5:0]  band_lo;
  logic [5:0]  band_hi;
  logic [37:0] threshold;
  logic [15:0] alarm_mask;
  logic        eng_cap_rd_en;
  logic [9:0]  eng_cap_rd_addr;
  logic        ctl_cap_rd_req;
  logic [9:0]  ctl_cap_rd_addr;
  logic        ctl_cap_rd_gnt;
  logic        ctl_cap_rd_valid;
  logic [31:0] cap_rd_data;
  logic        ctl_spec_rd_req;
  logic [9:0]  ctl_spec_rd_addr;
  logic        ctl_spec_rd_valid;
  logic [31:0] spec_rd_data;
  logic        transform_busy;
  logic        clear_busy;
  logic        restart_held;
  logic        transform_started;
  logic        transform_ending;
  logic        transform_done;
  logic        engine_alarm;
  logic [15:0] alarm_phases;
  logic        masked_over;

  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sjm_capture u_capture (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .capture_arm      (capture_arm),
    .pair_load        (pair_load),
    .residual_window  (residual_window),
    .word_load        (word_load),
    .lane_word        (lane_word),
    .capture_busy     (capture_busy),
    .capture_done     (capture_done),
    .eng_cap_rd_en    (eng_cap_rd_en),
    .eng_cap_rd_addr  (eng_cap_rd_addr),
    .ctl_cap_rd_req   (ctl_cap_rd_req),
    .ctl_cap_rd_addr  (ctl_cap_rd_addr),
    .ctl_cap_rd_gnt   (ctl_cap_rd_gnt),
    .ctl_cap_rd_valid (ctl_cap_rd_valid),
    .cap_rd_data      (cap_rd_data)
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
    .alarm             (engine_alarm),
    .alarm_phases      (alarm_phases),
    .masked_over       (masked_over)
  );

  sjm_control #(
    .MAC_LANES (MAC_LANES)
  ) u_control (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .core_bridge_clear (core_bridge_clear),
    .req_data          (req_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .fit_shift         (fit_shift),
    .pilot_index       (pilot_index),
    .skew_scale        (skew_scale),
    .skew_interval     (skew_interval),
    .power_shift       (power_shift),
    .avg_shift         (avg_shift),
    .band_lo           (band_lo),
    .band_hi           (band_hi),
    .threshold         (threshold),
    .alarm_mask        (alarm_mask),
    .restart           (restart),
    .alarm_clear       (alarm_clear),
    .sample_count      (sample_count),
    .capture_busy      (capture_busy),
    .capture_done      (capture_done),
    .capture_arm       (capture_arm),
    .ctl_cap_rd_req    (ctl_cap_rd_req),
    .ctl_cap_rd_addr   (ctl_cap_rd_addr),
    .ctl_cap_rd_gnt    (ctl_cap_rd_gnt),
    .cap_rd_data       (cap_rd_data),
    .ctl_cap_rd_valid  (ctl_cap_rd_valid),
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
    .alarm             (engine_alarm),
    .alarm_phases      (alarm_phases),
    .masked_over       (masked_over),
    .alarm_out         (alarm)
  );

endmodule
