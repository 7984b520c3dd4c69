// STATUS probe in control
`timescale 1ns/1ps

module sjm_status_probe (
  input logic        clk,
  input logic        core_rst_n,
  input logic [15:0] address,
  input logic [32:0] rsp_data,
  input logic        rsp_valid,
  input logic        rsp_ready
);

  initial sjm_tb.status_probed = 1'b1;

  // Pass the response word to the bench while the decoder's address is 0x0003
  // Outside a header echo (bit 32 set) and a window word, which never has this
  // address, the response word is the register read data of the decoder's
  // address in every decoder state. A STATUS read that takes the register in a
  // cycle returns that cycle's word, so the word at the falling edge of cycle n
  // is STATUS as a read taken in cycle n returns it. A word moved with valid and
  // ready is a STATUS read that the decoder took.
  always @(negedge clk) begin
    if (core_rst_n === 1'b1 && address === 16'h0003 && rsp_data[32] === 1'b0) begin
      sjm_tb.status_presented(rsp_data[31:0]);
      if (rsp_valid === 1'b1 && rsp_ready === 1'b1) sjm_tb.status_taken(rsp_data[31:0]);
    end
  end

endmodule

bind sjm_control sjm_status_probe u_status_probe (
  .clk        (clk),
  .core_rst_n (core_rst_n),
  .address    (address),
  .rsp_data   (rsp_data),
  .rsp_valid  (rsp_valid),
  .rsp_ready  (rsp_ready)
);
