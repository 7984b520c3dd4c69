// SRAM wrapper, 256 x 32
module sjm_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // memory self-test bus
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_address,
  input  logic [1:0]  bist_data,
  input  logic        bist_check,
  input  logic [1:0]  bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic [31:0] macro_dout;
  logic        read_strobe;
  logic        read_clk;
  logic        fail_clk;
  logic        mismatch;

  // Share the functional clock with the test port, tie the delay select and the bit masks high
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
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_write | bist_read),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Mark the cycle in which a read word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_strobe <= 1'b0;
    end else begin
      read_strobe <= (enable & ~write) | bist_read;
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

  // Compare a test read with the expected background
  assign mismatch = |(read_data ^ {16{bist_expect}});

  sjm_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (bist_check | bist_clear | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
