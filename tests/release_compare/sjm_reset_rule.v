// Reset rule of the interface for the formal checks
// Steps are those of the global clock, in which both clocks are free inputs.
module sjm_reset_rule (
  input  wire clk,
  input  wire cfg_clk,
  input  wire rst_n,
  input  wire cfg_rst_n,
  output reg  started
);

  reg       clk_last;
  reg       cfg_clk_last;
  reg       rst_n_last;
  reg       cfg_rst_n_last;
  reg [2:0] core_clk_edges;
  reg [2:0] core_cfg_clk_edges;
  reg [2:0] cfg_clk_edges;
  reg [2:0] cfg_cfg_clk_edges;
  wire      clk_rise;
  wire      cfg_clk_rise;

  initial begin
    started = 1'b0;
    core_clk_edges = 3'd0;
    core_cfg_clk_edges = 3'd0;
    cfg_clk_edges = 3'd0;
    cfg_cfg_clk_edges = 3'd0;
  end

  // Remember the last step
  always @($global_clock) begin
    started <= 1'b1;
    clk_last <= clk;
    cfg_clk_last <= cfg_clk;
    rst_n_last <= rst_n;
    cfg_rst_n_last <= cfg_rst_n;
  end

  assign clk_rise = clk & ~clk_last;
  assign cfg_clk_rise = cfg_clk & ~cfg_clk_last;

  // Count rising edges of each clock while each reset pin is low, up to four
  always @($global_clock) begin
    if (rst_n) begin
      core_clk_edges <= 3'd0;
      core_cfg_clk_edges <= 3'd0;
    end else begin
      if (clk_rise && core_clk_edges != 3'd4)
        core_clk_edges <= core_clk_edges + 3'd1;
      if (cfg_clk_rise && core_cfg_clk_edges != 3'd4)
        core_cfg_clk_edges <= core_cfg_clk_edges + 3'd1;
    end
    if (cfg_rst_n) begin
      cfg_clk_edges <= 3'd0;
      cfg_cfg_clk_edges <= 3'd0;
    end else begin
      if (clk_rise && cfg_clk_edges != 3'd4)
        cfg_clk_edges <= cfg_clk_edges + 3'd1;
      if (cfg_clk_rise && cfg_cfg_clk_edges != 3'd4)
        cfg_cfg_clk_edges <= cfg_cfg_clk_edges + 3'd1;
    end
  end

  // Start in both resets, and hold each reset low for four rising edges of each clock
  always @* begin
    if (!started) begin
      assume (!rst_n && !cfg_rst_n);
    end else begin
      if (!rst_n_last && (core_clk_edges != 3'd4 || core_cfg_clk_edges != 3'd4))
        assume (!rst_n);
      if (!cfg_rst_n_last && (cfg_clk_edges != 3'd4 || cfg_cfg_clk_edges != 3'd4))
        assume (!cfg_rst_n);
    end
  end

endmodule
