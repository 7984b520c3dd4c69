// Sample ingress
module sjm_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] sample_in,
  output logic [191:0] sample_out,
  output logic [191:0] stage1,
  output logic         sample_valid,
  output logic [31:0]  sample_count
);

  logic [191:0] stage2;
  logic [191:0] stage3;

  // Pass samples through four stages without reset
  always_ff @(posedge clk) begin
    stage1     <= sample_in;
    stage2     <= stage1;
    stage3     <= stage2;
    sample_out <= stage3;
  end

  // Count samples from the first edge out of reset
  // The edge that leaves reset loads sample -1 into stage 1, so the count
  // starts one edge later and sample_valid marks the cycles from sample 0 on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_count <= '0;
    end else begin
      sample_valid <= 1'b1;
      if (sample_valid) begin
        sample_count <= sample_count + 32'd1;
      end
    end
  end

endmodule
