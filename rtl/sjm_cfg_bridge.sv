// Configuration clock bridge
module sjm_cfg_bridge (
  // configuration side
  input  logic        cfg_clk,
  // Each reset is also data to the other domain's synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic        cfg_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [31:0] cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [31:0] cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  // core side, {first, data}
  input  logic        clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic [32:0] req_data,
  output logic        req_valid,
  input  logic        req_ready,
  input  logic [32:0] rsp_data,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  output logic        core_bridge_clear,

  input  logic        scan_en
);

  logic        core_alive;
  logic        cfg_alive;
  logic        cfg_clear;
  logic [32:0] response_word;
  logic        response_waiting;
  logic        response_take;
  logic        port_valid;
  logic [32:0] port_word;

  // See each domain's reset in the other one as a synchronous clear
  sjm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk      (cfg_clk),
    .rst_n    (cfg_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_alive)
  );

  sjm_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_cfg_reset_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (cfg_rst_n),
    .sync_out (cfg_alive)
  );

  assign cfg_clear = ~core_alive;
  assign core_bridge_clear = ~cfg_alive;

  // Request words into the core
  sjm_async_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_request_fifo (
    .write_clk   (cfg_clk),
    .write_rst_n (cfg_rst_n),
    .scan_en     (scan_en),
    .write_clear (cfg_clear),
    .write_valid (cfg_in_valid),
    .write_data  ({cfg_in_first, cfg_in_data}),
    .write_ready (cfg_in_ready),
    .read_clk    (clk),
    .read_rst_n  (core_rst_n),
    .read_clear  (core_bridge_clear),
    .read_valid  (req_valid),
    .read_data   (req_data),
    .read_ready  (req_ready)
  );

  // Response words out of the core
  sjm_async_fifo #(
    .WIDTH        (33),
    .ADDRESS_BITS (3)
  ) u_response_fifo (
    .write_clk   (clk),
    .write_rst_n (core_rst_n),
    .scan_en     (scan_en),
    .write_clear (core_bridge_clear),
    .write_valid (rsp_valid),
    .write_data  (rsp_data),
    .write_ready (rsp_ready),
    .read_clk    (cfg_clk),
    .read_rst_n  (cfg_rst_n),
    .read_clear  (cfg_clear),
    .read_valid  (response_waiting),
    .read_data   (response_word),
    .read_ready  (response_take)
  );

  // Register the response port in the cfg_clk domain
  // The FIFO storage is written on clk, so the port is driven from this
  // register rather than through the storage's read mux. The word reads 0
  // between responses.
  assign response_take = response_waiting & (~port_valid | cfg_out_ready);

  always_ff @(posedge cfg_clk or negedge cfg_rst_n) begin
    if (!cfg_rst_n) begin
      port_valid <= 1'b0;
      port_word  <= '0;
    end else if (cfg_clear) begin
      port_valid <= 1'b0;
      port_word  <= '0;
    end else if (response_take) begin
      port_valid <= 1'b1;
      port_word  <= response_word;
    end else if (cfg_out_ready) begin
      port_valid <= 1'b0;
      port_word  <= '0;
    end
  end

  // Drop valid and the word with the clear itself, so that no word moves in the edge after the clear arrives
  assign cfg_out_valid = port_valid & ~cfg_clear;
  assign {cfg_out_first, cfg_out_data} = cfg_clear ? 33'd0 : port_word;

endmodule
