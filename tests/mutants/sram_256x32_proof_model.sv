// Abstract 256x32 SRAM for the reset proof
// Same ports as RM_IHPSG13_1P_256x32_c2_bm_bist. A read returns any word, taken from
// the unit input sram_read_value of this bank, which the two designs share, and is
// registered on the read edge and held otherwise, as in the kit's functional view
// (write-through merges the word under the bit mask). The array itself is left out.
module RM_IHPSG13_1P_256x32_c2_bm_bist #(
  parameter int BANK = 0
) (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] read_register;
  logic [31:0] stored;
  logic [31:0] data_in;
  logic [31:0] bit_mask;
  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic        clock;

  // Select the BIST port
  assign data_in       = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bit_mask      = A_BIST_EN ? A_BIST_BM : A_BM;
  assign memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write_enable  = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read_enable   = A_BIST_EN ? A_BIST_REN : A_REN;
  assign clock         = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign stored        = sjm_spectrum_invariant_unit.sram_read_value[BANK];

  // Read any word, or write through
  always_ff @(posedge clock) begin
    if (memory_enable && write_enable) begin
      if (read_enable) begin
        read_register <= (stored & ~bit_mask) | (data_in & bit_mask);
      end
    end else if (memory_enable && read_enable) begin
      read_register <= stored;
    end
  end

  assign A_DOUT = read_register;

endmodule
