// Control behind the core reset synchronizer
// Control runs on the free-running core clock. Its spectrum read request leaves the
// unit as its readers see it: each of them is a register that the core reset holds
// (read_outstanding in control, read_pending and read_offset in the spectrum engine)
// or the enable of the engine's read clock gate, which ORs in the inverted core reset.
// So the port carries the request only while the core reset is high.
module sjm_control_reset_unit #(
  parameter int MAC_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        core_bridge_clear,
  input  logic [32:0] req_data,
  input  logic        req_valid,
  output logic        req_ready,
  output logic [32:0] rsp_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [3:0]  fit_shift,
  output logic [3:0]  pilot_index,
  output logic [15:0] skew_scale,
  output logic [15:0] skew_interval,
  output logic [4:0]  power_shift,
  output logic [3:0]  avg_shift,
  output logic [5:0]  band_lo,
  output logic [5:0]  band_hi,
  output logic [37:0] threshold,
  output logic [15:0] alarm_mask,
  output logic        restart,
  output logic        alarm_clear,
  input  logic [31:0] sample_count,
  input  logic        capture_busy,
  input  logic        capture_done,
  output logic        capture_arm,
  output logic        ctl_cap_rd_req,
  output logic [9:0]  ctl_cap_rd_addr,
  input  logic        ctl_cap_rd_gnt,
  input  logic [31:0] cap_rd_data,
  input  logic        ctl_cap_rd_valid,
  output logic        ctl_spec_rd_req,
  output logic [9:0]  ctl_spec_rd_addr,
  input  logic [31:0] spec_rd_data,
  input  logic        ctl_spec_rd_valid,
  input  logic        transform_busy,
  input  logic        clear_busy,
  input  logic        restart_held,
  input  logic        transform_started,
  input  logic        transform_ending,
  input  logic        transform_done,
  input  logic        alarm,
  input  logic [15:0] alarm_phases,
  input  logic        masked_over,
  output logic        alarm_out,
  output logic        core_rst_n
);

  logic spec_read_request;

  assign ctl_spec_rd_req = spec_read_request & core_rst_n;

  sjm_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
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
    .ctl_spec_rd_req   (spec_read_request),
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
    .masked_over       (masked_over),
    .alarm_out         (alarm_out)
  );

endmodule
