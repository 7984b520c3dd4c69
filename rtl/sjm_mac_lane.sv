// Direct-DFT MAC lane
module sjm_mac_lane #(
  parameter int MAC_LANES  = 2,
  parameter int LANE       = 0,
  parameter int GROUP_BITS = 5
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic [GROUP_BITS-1:0] group,
  input  logic                  index_clear,
  input  logic signed [15:0]    sample,
  input  logic                  sum_start,
  input  logic                  sum_end,
  output logic signed [39:0]    real_sum,
  output logic signed [39:0]    imag_sum
);

  localparam logic signed [39:0] SUM_MAX = {1'b0, {39{1'b1}}};
  localparam logic signed [39:0] SUM_MIN = {1'b1, {39{1'b0}}};

  logic [6:0]         bin;
  logic [6:0]         angle;
  logic signed [15:0] cosine;
  logic signed [15:0] minus_sine;
  logic signed [23:0] real_high;
  logic signed [24:0] real_low;
  logic signed [23:0] imag_high;
  logic signed [24:0] imag_low;
  logic signed [31:0] real_product;
  logic signed [31:0] imag_product;
  logic signed [39:0] real_accumulator;
  logic signed [39:0] imag_accumulator;
  logic signed [39:0] real_next;
  logic signed [39:0] imag_next;

  // Quarter-wave sine, round(16384 * sin(2 pi m / 128)) for m = 0 to 32
  function automatic logic [14:0] quarter_sine(input logic [5:0] index);
    case (index)
      6'd0:    return 15'd0;
      6'd1:    return 15'd804;
      6'd2:    return 15'd1606;
      6'd3:    return 15'd2404;
      6'd4:    return 15'd3196;
      6'd5:    return 15'd3981;
      6'd6:    return 15'd4756;
      6'd7:    return 15'd5520;
      6'd8:    return 15'd6270;
      6'd9:    return 15'd7005;
      6'd10:   return 15'd7723;
      6'd11:   return 15'd8423;
      6'd12:   return 15'd9102;
      6'd13:   return 15'd9760;
      6'd14:   return 15'd10394;
      6'd15:   return 15'd11003;
      6'd16:   return 15'd11585;
      6'd17:   return 15'd12140;
      6'd18:   return 15'd12665;
      6'd19:   return 15'd13160;
      6'd20:   return 15'd13623;
      6'd21:   return 15'd14053;
      6'd22:   return 15'd14449;
      6'd23:   return 15'd14811;
      6'd24:   return 15'd15137;
      6'd25:   return 15'd15426;
      6'd26:   return 15'd15679;
      6'd27:   return 15'd15893;
      6'd28:   return 15'd16069;
      6'd29:   return 15'd16207;
      6'd30:   return 15'd16305;
      6'd31:   return 15'd16364;
      default: return 15'd16384;
    endcase
  endfunction

  // Fold a full-turn angle onto the quarter table
  function automatic logic signed [15:0] sine(input logic [6:0] turn);
    logic [5:0]         index;
    logic signed [15:0] magnitude;
    index = turn[5] ? 6'd32 - {1'b0, turn[4:0]} : {1'b0, turn[4:0]};
    magnitude = {1'b0, quarter_sine(index)};
    return turn[6] ? -magnitude : magnitude;
  endfunction

  // Add with saturation at 40 bits
  function automatic logic signed [39:0] saturating_add(input logic signed [39:0] sum, input logic signed [31:0] product);
    logic signed [40:0] total;
    total = 41'(sum) + 41'(product);
    if (total[40] != total[39]) begin
      return total[40] ? SUM_MIN : SUM_MAX;
    end
    return total[39:0];
  endfunction

  assign bin = 7'(int'(group) * MAC_LANES + LANE);

  // Step the twiddle angle by the bin, k * n mod 128
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      angle <= '0;
    end else if (index_clear) begin
      angle <= '0;
    end else begin
      angle <= angle + bin;
    end
  end

  // Look up cos and -sin as sines a quarter and a half turn on
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cosine <= '0;
      minus_sine <= '0;
    end else begin
      cosine <= sine(angle + 7'd32);
      minus_sine <= sine(angle + 7'd64);
    end
  end

  // Multiply by the signed high and the unsigned low byte of each twiddle
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      real_high <= '0;
      real_low <= '0;
      imag_high <= '0;
      imag_low <= '0;
    end else begin
      real_high <= sample * signed'(cosine[15:8]);
      real_low <= sample * signed'({1'b0, cosine[7:0]});
      imag_high <= sample * signed'(minus_sine[15:8]);
      imag_low <= sample * signed'({1'b0, minus_sine[7:0]});
    end
  end

  // Join the partial products
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      real_product <= '0;
      imag_product <= '0;
    end else begin
      real_product <= (32'(real_high) <<< 8) + 32'(real_low);
      imag_product <= (32'(imag_high) <<< 8) + 32'(imag_low);
    end
  end

  // Accumulate, restarting on the first product of a bin
  assign real_next = sum_start ? 40'(real_product) : saturating_add(real_accumulator, real_product);
  assign imag_next = sum_start ? 40'(imag_product) : saturating_add(imag_accumulator, imag_product);

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      real_accumulator <= '0;
      imag_accumulator <= '0;
    end else begin
      real_accumulator <= real_next;
      imag_accumulator <= imag_next;
    end
  end

  // Hold the finished bin while the next one accumulates
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      real_sum <= '0;
      imag_sum <= '0;
    end else if (sum_end) begin
      real_sum <= real_next;
      imag_sum <= imag_next;
    end
  end

endmodule
