// Idle self-test check of the top
// The check drives the top's pins and reads its self-test signals through hierarchical
// names. Bit 3 of every request word, scan_en and test_mode are held at 0. The other
// inputs are free within the reset rule of the interface.
module sjm_self_test_idle_check #(
  parameter int MAC_LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] sample_in,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_first,
  input  logic         cfg_in_valid,
  input  logic         cfg_out_ready,
  input  logic [15:0]  scan_in
);

  logic [191:0] sample_out;
  logic [15:0]  skew_value;
  logic [3:0]   skew_phase;
  logic         skew_valid;
  logic         alarm;
  logic         cfg_in_ready;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_first;
  logic         cfg_out_valid;
  logic [15:0]  scan_out;

  lichinga_sjm #(
    .MAC_LANES (MAC_LANES)
  ) u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .sample_in     (sample_in),
    .sample_out    (sample_out),
    .skew_value    (skew_value),
    .skew_phase    (skew_phase),
    .skew_valid    (skew_valid),
    .alarm         (alarm),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_in_data   ({cfg_in_data[31:4], 1'b0, cfg_in_data[2:0]}),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic started;

  // Hold the reset pins to the interface's rule
  sjm_reset_rule u_reset_rule (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .started   (started)
  );

  // The self-test never starts, REFUSED stays clear and the sequencer drives 0
  logic idle;

  assign idle = ~u_top.u_control.self_test_start
              & ~u_top.u_control.self_test_refused
              & ~u_top.u_self_test.busy
              & ~u_top.u_self_test.done
              & (u_top.u_self_test.fail == '0)
              & ~u_top.u_self_test.bist_enable
              & ~u_top.u_self_test.bist_write
              & ~u_top.u_self_test.bist_read
              & (u_top.u_self_test.bist_address == '0)
              & (u_top.u_self_test.bist_data == '0)
              & ~u_top.u_self_test.bist_check
              & (u_top.u_self_test.bist_expect == '0)
              & ~u_top.u_self_test.bist_clear;

  always_comb begin
    if (started) begin
      assert (idle);
    end
  end

endmodule
