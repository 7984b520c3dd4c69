// Empty top around one block

module sjm_empty_top (clk, rst_n, data_in, data_out);
  input clk;
  input rst_n;
  input data_in;
  output data_out;

  wire [191:0] block_sample_in;
  wire [191:0] block_sample_out;

  // Register that drives phase 0, bit 0 of the sample bus
  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(data_in), .RESET_B(rst_n), .Q(block_sample_in[0]));

  lichinga_sjm u_block (
    .clk(clk),
    .rst_n(rst_n),
    .sample_in(block_sample_in),
    .sample_out(block_sample_out)
  );

  // Register that takes the same bit back from the east edge
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(block_sample_out[0]), .RESET_B(rst_n), .Q(data_out));
endmodule
