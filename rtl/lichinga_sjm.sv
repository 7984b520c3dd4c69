// Lichinga-SJM top
module lichinga_sjm #(
  parameter int MAC_LANES = 2
) (
  // core clock and samples
  input  logic         clk,
  input  logic         rst_n,
  input  logic [191:0] sample_in,
  output logic [191:0] sample_out,

  // skew port
  output logic [15:0]  skew_value,
  output logic [3:0]   skew_phase,
  output logic         skew_valid,

  // alarm
  output logic         alarm,

  // configuration clock and packet streams
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic [31:0]  cfg_in_data,
  input  logic         cfg_in_first,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [31:0]  cfg_out_data,
  output logic         cfg_out_first,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
