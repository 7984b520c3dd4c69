// Vectoring CORDIC
module sjm_cordic (
  input  logic               clk,
  input  logic               load,
  input  logic [3:0]         iteration,
  input  logic signed [18:0] in_phase,
  input  logic signed [18:0] quadrature,
  output logic signed [15:0] angle
);

  logic signed [20:0] in_phase_wide;
  logic signed [20:0] quadrature_wide;
  logic signed [20:0] load_x;
  logic signed [20:0] load_y;
  logic signed [15:0] load_z;

  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [20:0] x_shifted;
  logic signed [20:0] y_shifted;
  logic signed [15:0] table_angle;

  // Rotate into the first quadrant and preset the angle
  assign in_phase_wide   = 21'(in_phase);
  assign quadrature_wide = 21'(quadrature);

  always_comb begin
    case ({in_phase[18], quadrature[18]})
      2'b00: begin
        load_x = in_phase_wide;
        load_y = quadrature_wide;
        load_z = 16'sd0;
      end
      2'b10: begin
        load_x = quadrature_wide;
        load_y = -in_phase_wide;
        load_z = 16'sd16384;
      end
      2'b11: begin
        load_x = -in_phase_wide;
        load_y = -quadrature_wide;
        load_z = 16'sh8000;
      end
      default: begin
        load_x = -quadrature_wide;
        load_y = in_phase_wide;
        load_z = -16'sd16384;
      end
    endcase
  end

  // Look up atan(2^-i) in 1/65536 of a turn
  always_comb begin
    case (iteration)
      4'd0:    table_angle = 16'sd8192;
      4'd1:    table_angle = 16'sd4836;
      4'd2:    table_angle = 16'sd2555;
      4'd3:    table_angle = 16'sd1297;
      4'd4:    table_angle = 16'sd651;
      4'd5:    table_angle = 16'sd326;
      4'd6:    table_angle = 16'sd163;
      4'd7:    table_angle = 16'sd81;
      4'd8:    table_angle = 16'sd41;
      4'd9:    table_angle = 16'sd20;
      4'd10:   table_angle = 16'sd10;
      4'd11:   table_angle = 16'sd5;
      4'd12:   table_angle = 16'sd3;
      4'd13:   table_angle = 16'sd1;
      4'd14:   table_angle = 16'sd1;
      default: table_angle = 16'sd0;
    endcase
  end

  // Load, or turn towards the x axis by one step
  assign x_shifted = x >>> iteration;
  assign y_shifted = y >>> iteration;

  always_ff @(posedge clk) begin
    if (load) begin
      x     <= load_x;
      y     <= load_y;
      angle <= load_z;
    end else if (y < 0) begin
      x     <= x - y_shifted;
      y     <= y + x_shifted;
      angle <= angle - table_angle;
    end else begin
      x     <= x + y_shifted;
      y     <= y - x_shifted;
      angle <= angle + table_angle;
    end
  end

endmodule
