// Lichinga-SJM reference model
package sjm_model_pkg;

  localparam int PHASES = 16;
  localparam int FRAMES = 64;
  localparam int POINTS = 128;
  localparam int BINS = 64;
  localparam int WINDOW_WORDS = PHASES * FRAMES;

  typedef logic signed [11:0] sample_t;
  typedef logic signed [35:0] mean_t;
  typedef logic signed [36:0] difference_t;
  typedef logic signed [16:0] raw_residual_t;
  typedef logic signed [18:0] part_t;
  typedef logic signed [15:0] residual_t;
  typedef logic signed [20:0] vector_t;
  typedef logic [15:0] angle_t;
  typedef logic signed [15:0] twiddle_t;
  typedef logic signed [39:0] accumulator_t;
  typedef logic [31:0] power_t;
  typedef logic [37:0] band_t;

  // Fit lane

  function automatic difference_t fit_difference(sample_t x, mean_t mean);
    /*verilator no_inline_task*/
    difference_t scaled;
    scaled = {x[11], x, 24'd0};
    return scaled - {mean[35], mean};
  endfunction

  function automatic mean_t fit_update(mean_t mean, difference_t difference, logic [3:0] shift);
    /*verilator no_inline_task*/
    difference_t step;
    difference_t sum;
    step = difference >>> shift;
    sum = {mean[35], mean} + step;
    return sum[35:0];
  endfunction

  // Return (ma - mb) >>> 18, the I or Q part with 6 fraction bits
  function automatic part_t fit_part(mean_t ma, mean_t mb);
    /*verilator no_inline_task*/
    difference_t delta;
    difference_t shifted;
    delta = {ma[35], ma} - {mb[35], mb};
    shifted = delta >>> 18;
    return shifted[18:0];
  endfunction

  function automatic raw_residual_t raw_residual(difference_t difference);
    /*verilator no_inline_task*/
    difference_t shifted;
    shifted = difference >>> 20;
    return shifted[16:0];
  endfunction

  function automatic logic [19:0] magnitude(part_t value);
    /*verilator no_inline_task*/
    logic signed [19:0] wide;
    wide = value;
    return wide[19] ? 20'(-wide) : 20'(wide);
  endfunction

  // Quadrants 1 and 3 are stored when |I| >= |Q|, else 0 and 2
  function automatic logic odd_pair(part_t in_phase, part_t quadrature);
    /*verilator no_inline_task*/
    return magnitude(in_phase) >= magnitude(quadrature);
  endfunction

  function automatic logic falling_crossing(int quadrant, part_t in_phase, part_t quadrature);
    /*verilator no_inline_task*/
    case (quadrant)
      0: return !quadrature[18];
      1: return !in_phase[18];
      2: return quadrature[18];
      default: return in_phase[18];
    endcase
  endfunction

  function automatic residual_t saturate16(logic signed [33:0] value);
    /*verilator no_inline_task*/
    if (value > 34'sd32767) return 16'sh7FFF;
    if (value < -34'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  // Negate before saturating, so -2048 at a falling crossing gives +32767
  function automatic residual_t residual(raw_residual_t raw, logic negate);
    /*verilator no_inline_task*/
    logic signed [17:0] wide;
    wide = raw;
    if (negate) wide = -wide;
    return saturate16(34'(wide));
  endfunction

  function automatic logic [31:0] pack_frame(residual_t early, residual_t late);
    /*verilator no_inline_task*/
    return {late, early};
  endfunction

  function automatic int capture_offset(int phase, int frame);
    /*verilator no_inline_task*/
    return phase * FRAMES + frame;
  endfunction

  function automatic int spectrum_offset(int phase, int bin);
    /*verilator no_inline_task*/
    return phase * BINS + bin;
  endfunction

  // Phase unit

  function automatic angle_t angle_step(int iteration);
    /*verilator no_inline_task*/
    case (iteration)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      9: return 16'd20;
      10: return 16'd10;
      11: return 16'd5;
      12: return 16'd3;
      13: return 16'd1;
      14: return 16'd1;
      default: return 16'd0;
    endcase
  endfunction

  function automatic angle_t cordic_angle(part_t in_phase, part_t quadrature);
    /*verilator no_inline_task*/
    int cordic_steps = 16;
    vector_t x;
    vector_t y;
    vector_t x_next;
    vector_t y_next;
    vector_t wide_i;
    vector_t wide_q;
    angle_t z;
    wide_i = in_phase;
    wide_q = quadrature;

    // Rotate into the first quadrant
    if (!in_phase[18] && !quadrature[18]) begin
      x = wide_i;
      y = wide_q;
      z = 16'd0;
    end else if (in_phase[18] && !quadrature[18]) begin
      x = wide_q;
      y = -wide_i;
      z = 16'd16384;
    end else if (in_phase[18] && quadrature[18]) begin
      x = -wide_i;
      y = -wide_q;
      z = 16'd32768;
    end else begin
      x = -wide_q;
      y = wide_i;
      z = 16'd49152;
    end

    // Iterate towards y = 0
    for (int i = 0; i < cordic_steps; i++) begin
      if (y[20]) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - angle_step(i);
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + angle_step(i);
      end
      x = x_next;
      y = y_next;
    end
    return z;
  endfunction

  function automatic angle_t nominal_phase(logic [3:0] pilot_index, int phase);
    /*verilator no_inline_task*/
    logic [31:0] product;
    product = (32'(pilot_index) * 4 + 1) * 32'(phase) * 1024;
    return product[15:0];
  endfunction

  // Skew of every phase from the sixteen CORDIC angles of one round
  function automatic void skew_round(input angle_t angle[PHASES], input logic [3:0] pilot_index,
                                     input logic [15:0] skew_scale, output logic [15:0] skew[PHASES]);
    /*verilator no_inline_task*/
    int phase_count = PHASES;
    logic signed [15:0] error[PHASES];
    logic signed [15:0] relative[PHASES];
    logic signed [19:0] sum;
    logic signed [19:0] mean_wide;
    logic signed [15:0] mean;
    logic signed [16:0] centred;
    logic signed [33:0] product;
    logic signed [33:0] scaled;

    for (int p = 0; p < phase_count; p++) begin
      error[p] = angle[p] - nominal_phase(pilot_index, p);
    end
    sum = '0;
    for (int p = 0; p < phase_count; p++) begin
      relative[p] = error[p] - error[0];
      sum = sum + 20'(relative[p]);
    end
    mean_wide = sum >>> 4;
    mean = mean_wide[15:0];
    for (int p = 0; p < phase_count; p++) begin
      centred = 17'(relative[p]) - 17'(mean);
      product = 34'(centred) * $signed({18'd0, skew_scale});
      scaled = product >>> 12;
      skew[p] = saturate16(scaled);
    end
  endfunction

  // Spectrum engine

  function automatic twiddle_t quarter_sine(int index);
    /*verilator no_inline_task*/
    case (index)
      0: return 16'sd0;
      1: return 16'sd804;
      2: return 16'sd1606;
      3: return 16'sd2404;
      4: return 16'sd3196;
      5: return 16'sd3981;
      6: return 16'sd4756;
      7: return 16'sd5520;
      8: return 16'sd6270;
      9: return 16'sd7005;
      10: return 16'sd7723;
      11: return 16'sd8423;
      12: return 16'sd9102;
      13: return 16'sd9760;
      14: return 16'sd10394;
      15: return 16'sd11003;
      16: return 16'sd11585;
      17: return 16'sd12140;
      18: return 16'sd12665;
      19: return 16'sd13160;
      20: return 16'sd13623;
      21: return 16'sd14053;
      22: return 16'sd14449;
      23: return 16'sd14811;
      24: return 16'sd15137;
      25: return 16'sd15426;
      26: return 16'sd15679;
      27: return 16'sd15893;
      28: return 16'sd16069;
      29: return 16'sd16207;
      30: return 16'sd16305;
      31: return 16'sd16364;
      default: return 16'sd16384;
    endcase
  endfunction

  // S[m] = round(16384 * sin(2 pi m / 128))
  function automatic twiddle_t sine_twiddle(int index);
    /*verilator no_inline_task*/
    int m;
    m = index % POINTS;
    if (m <= 32) return quarter_sine(m);
    if (m <= 64) return quarter_sine(64 - m);
    if (m <= 96) return -quarter_sine(m - 64);
    return -quarter_sine(128 - m);
  endfunction

  // C[m] = round(16384 * cos(2 pi m / 128))
  function automatic twiddle_t cosine_twiddle(int index);
    /*verilator no_inline_task*/
    return sine_twiddle(index + 32);
  endfunction

  function automatic accumulator_t saturating_add(accumulator_t accumulator, logic signed [31:0] product);
    /*verilator no_inline_task*/
    logic signed [40:0] sum;
    sum = 41'(accumulator) + 41'(product);
    if (sum > 41'sh7F_FFFF_FFFF) return 40'sh7F_FFFF_FFFF;
    if (sum < -41'sh80_0000_0000) return 40'sh80_0000_0000;
    return sum[39:0];
  endfunction

  function automatic void dft_bin(input residual_t x[POINTS], input int bin,
                                  output accumulator_t real_part, output accumulator_t imaginary_part);
    /*verilator no_inline_task*/
    int point_count = POINTS;
    accumulator_t sine_sum;
    logic signed [40:0] negated;
    logic signed [31:0] product;
    int index;
    real_part = '0;
    sine_sum = '0;
    for (int n = 0; n < point_count; n++) begin
      index = (bin * n) % POINTS;
      product = 32'(x[n]) * 32'(cosine_twiddle(index));
      real_part = saturating_add(real_part, product);
      product = 32'(x[n]) * 32'(sine_twiddle(index));
      sine_sum = saturating_add(sine_sum, product);
    end

    // Negate the sine sum, saturating the one value that has no positive twin
    negated = -41'(sine_sum);
    imaginary_part = (negated > 41'sh7F_FFFF_FFFF) ? 40'sh7F_FFFF_FFFF : negated[39:0];
  endfunction

  function automatic logic signed [15:0] saturate40(accumulator_t value);
    /*verilator no_inline_task*/
    if (value > 40'sd32767) return 16'sh7FFF;
    if (value < -40'sd32768) return 16'sh8000;
    return value[15:0];
  endfunction

  function automatic power_t bin_power(accumulator_t real_part, accumulator_t imaginary_part,
                                       logic [4:0] power_shift);
    /*verilator no_inline_task*/
    accumulator_t shifted;
    logic signed [15:0] real_short;
    logic signed [15:0] imaginary_short;
    logic [32:0] sum;
    shifted = real_part >>> power_shift;
    real_short = saturate40(shifted);
    shifted = imaginary_part >>> power_shift;
    imaginary_short = saturate40(shifted);
    sum = 33'(32'(real_short) * 32'(real_short)) + 33'(32'(imaginary_short) * 32'(imaginary_short));
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic power_t average_update(power_t average, power_t power, logic [3:0] average_shift);
    /*verilator no_inline_task*/
    logic signed [32:0] difference;
    logic signed [32:0] step;
    logic signed [33:0] sum;
    difference = $signed({1'b0, power}) - $signed({1'b0, average});
    step = difference >>> average_shift;
    sum = $signed({2'b00, average}) + 34'(step);
    return sum[31:0];
  endfunction

  function automatic band_t band_power(input power_t average[BINS], input logic [5:0] band_lo,
                                       input logic [5:0] band_hi);
    /*verilator no_inline_task*/
    band_t sum;
    sum = '0;
    if (band_lo > band_hi) return sum;
    for (int k = int'(band_lo); k <= int'(band_hi); k++) begin
      sum = sum + 38'(average[k]);
    end
    return sum;
  endfunction

  // Alarm

  // Read value of ALARM_MASK after a write: bits 15:0 are kept, bits 31:16 read 0
  function automatic logic [31:0] alarm_mask_read(logic [31:0] written);
    /*verilator no_inline_task*/
    return {16'd0, written[15:0]};
  endfunction

  // A phase sets alarm and its ALARM_PHASES bit when its band power exceeds the
  // threshold, unless its bit of the mask that the transform took is set
  function automatic logic raises_alarm(band_t band, band_t threshold, logic masked);
    /*verilator no_inline_task*/
    return !masked && band > threshold;
  endfunction

  // A phase sets STATUS.MASKED_OVER when its band power exceeds the threshold
  // and its bit of the mask that the transform took is set
  function automatic logic sets_masked_over(band_t band, band_t threshold, logic masked);
    /*verilator no_inline_task*/
    return masked && band > threshold;
  endfunction

  // MASKED_OVER after one cycle; a set and an alarm clear in one cycle leave it set
  function automatic logic masked_over_next(logic flag, logic set, logic clear);
    /*verilator no_inline_task*/
    return set || (flag && !clear);
  endfunction

  // Residuals of one phase in capture order from its 64 window words
  function automatic void unpack_phase(input logic [31:0] word[FRAMES], output residual_t x[POINTS]);
    /*verilator no_inline_task*/
    int frame_count = FRAMES;
    for (int f = 0; f < frame_count; f++) begin
      x[2 * f] = word[f][15:0];
      x[2 * f + 1] = word[f][31:16];
    end
  endfunction

  // New averages of one phase after a transform of its residuals
  function automatic void transform_phase(input logic [31:0] word[FRAMES], input power_t average[BINS],
                                          input logic [4:0] power_shift, input logic [3:0] average_shift,
                                          output power_t updated[BINS]);
    /*verilator no_inline_task*/
    int bin_count = BINS;
    residual_t x[POINTS];
    accumulator_t real_part;
    accumulator_t imaginary_part;
    unpack_phase(word, x);
    for (int k = 0; k < bin_count; k++) begin
      dft_bin(x, k, real_part, imaginary_part);
      updated[k] = average_update(average[k], bin_power(real_part, imaginary_part, power_shift), average_shift);
    end
  endfunction

endpackage
