// SRAM wrapper, 256 x 32
module sjm_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_dout;
  logic        read_strobe;
  logic        read_clk;

  // Tie BIST off, the delay select and the bit mask high
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (enable & write),
    .A_REN       (enable & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Mark the cycle in which a read word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= enable & ~write;
    end
  end

  // Register read data at the macro's pins
  // A_DOUT changes only on a read edge and holds through writes and idle
  // cycles, so loading it only in the cycle after a read keeps read_data as
  // it was. The gate also opens in reset, so that the reset value loads in
  // simulation even when the reset has no falling edge.
  sjm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_strobe | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
