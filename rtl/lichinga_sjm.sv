// Lichinga-SJM top
module lichinga_sjm #(
  parameter int MAC_LANES = 1
) (
  // core clock and samples
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] sample_in,
  output logic [191:0] sample_out,

  // skew port
  output logic [15:0]  skew_value,
  output logic [3:0]   skew_phase,
  output logic         skew_valid,

  // alarm
  output logic         alarm,

  // configuration clock and packet streams
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_first,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_first,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic               core_rst_n;
  logic               cfg_domain_rst_n;

  logic [191:0]       stage1;
  logic               sample_valid;
  logic [31:0]        sample_count;

  logic [3:0]         fit_shift;
  logic [3:0]         pilot_index;
  logic [15:0]        skew_scale;
  logic [15:0]        skew_interval;
  logic               capture_arm;
  logic               restart;
  logic               alarm_clear;
  logic [4:0]         power_shift;
  logic [3:0]         avg_shift;
  logic [5:0]         band_lo;
  logic [5:0]         band_hi;
  logic [37:0]        threshold;
  logic [15:0]        alarm_mask;

  logic               pair_load;
  logic               residual_window;
  logic               word_load;
  logic [15:0][31:0]  lane_word;
  logic               capture_busy;
  logic               capture_done;

  logic               snapshot_load;
  logic               snapshot_shift;
  logic [16:0][37:0]  snapshot;

  logic               eng_cap_rd_en;
  logic [9:0]         eng_cap_rd_addr;
  logic               ctl_cap_rd_req;
  logic [9:0]         ctl_cap_rd_addr;
  logic               ctl_cap_rd_gnt;
  logic               ctl_cap_rd_valid;
  logic [31:0]        cap_rd_data;

  logic               ctl_spec_rd_req;
  logic [9:0]         ctl_spec_rd_addr;
  logic               ctl_spec_rd_valid;
  logic [31:0]        spec_rd_data;

  logic               transform_busy;
  logic               clear_busy;
  logic               restart_held;
  logic               transform_started;
  logic               transform_ending;
  logic               transform_done;
  logic               engine_alarm;
  logic [15:0]        alarm_phases;
  logic               masked_over;

  logic [32:0]        req_data;
  logic               req_valid;
  logic               req_ready;
  logic [32:0]        rsp_data;
  logic               rsp_valid;
  logic               rsp_ready;
  logic               core_bridge_clear;

  logic               self_test_start;
  logic               self_test_busy;
  logic               self_test_done;
  logic [7:0]         self_test_fail;
  logic               bist_enable;
  logic               bist_write;
  logic               bist_read;
  logic [7:0]         bist_address;
  logic [1:0]         bist_data;
  logic               bist_check;
  logic [1:0]         bist_expect;
  logic               bist_clear;
  logic [7:0]         bist_fail;

  // Reset synchronizers
  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  sjm_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (cfg_domain_rst_n)
  );

  // Pass-through and sample counter
  sjm_ingress u_ingress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .sample_in    (sample_in),
    .sample_out   (sample_out),
    .stage1       (stage1),
    .sample_valid (sample_valid),
    .sample_count (sample_count)
  );

  // Fit lanes, with the snapshot chain running towards phase 0
  assign snapshot[16] = '0;

  for (genvar p = 0; p < 16; p++) begin : gen_lane
    sjm_fit_lane u_fit_lane (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .sample          (stage1[12 * p +: 12]),
      .fit_shift       (fit_shift),
      .pair_load       (pair_load),
      .residual_window (residual_window),
      .word_load       (word_load),
      .capture_word    (lane_word[p]),
      .snapshot_load   (snapshot_load),
      .snapshot_shift  (snapshot_shift),
      .snapshot_in     (snapshot[p + 1]),
      .snapshot_out    (snapshot[p])
    );
  end

  // Capture switch and banks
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
    .cap_rd_data      (cap_rd_data),
    .bist_enable      (bist_enable),
    .bist_write       (bist_write),
    .bist_read        (bist_read),
    .bist_address      (bist_address),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .bist_fail        (bist_fail[3:0])
  );

  // Phase unit and skew port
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
    .snapshot       (snapshot[0]),
    .skew_value     (skew_value),
    .skew_phase     (skew_phase),
    .skew_valid     (skew_valid)
  );

  // Spectrum engine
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
    .masked_over       (masked_over),
    .bist_enable       (bist_enable),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_check        (bist_check),
    .bist_expect       (bist_expect),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail[7:4])
  );

  // Packet decoder and registers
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
    .alarm_out         (alarm),
    .self_test_start   (self_test_start),
    .self_test_busy    (self_test_busy),
    .self_test_done    (self_test_done),
    .self_test_fail    (self_test_fail)
  );

  // Memory self-test sequencer
  sjm_self_test u_self_test (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (self_test_start),
    .bist_enable  (bist_enable),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail),
    .busy         (self_test_busy),
    .done         (self_test_done),
    .fail         (self_test_fail)
  );

  // Clock-domain bridge
  sjm_cfg_bridge u_cfg_bridge (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_domain_rst_n),
    .cfg_in_data       (cfg_in_data),
    .cfg_in_first      (cfg_in_first),
    .cfg_in_valid      (cfg_in_valid),
    .cfg_in_ready      (cfg_in_ready),
    .cfg_out_data      (cfg_out_data),
    .cfg_out_first     (cfg_out_first),
    .cfg_out_valid     (cfg_out_valid),
    .cfg_out_ready     (cfg_out_ready),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .req_data          (req_data),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .rsp_data          (rsp_data),
    .rsp_valid         (rsp_valid),
    .rsp_ready         (rsp_ready),
    .core_bridge_clear (core_bridge_clear),
    .scan_en           (scan_en)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
