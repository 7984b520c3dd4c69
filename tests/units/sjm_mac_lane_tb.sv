// MAC lane unit testbench
`timescale 1ns/1ps

module sjm_mac_lane_tb;

  localparam int MAC_LANES = 2;
  localparam int GROUP_BITS = 5;
  localparam int POINTS = 128;
  localparam longint SUM_MAX = (64'sd1 <<< 39) - 1;
  localparam longint SUM_MIN = -(64'sd1 <<< 39);
  localparam longint SPEC_BOUND = 64'sd1 <<< 36;
  localparam int LONG_POINTS = 2400;
  localparam int TURN_BACK = 300;

  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [GROUP_BITS-1:0] group = '0;
  logic index_clear = 1'b0;
  logic signed [15:0] sample = '0;
  logic sum_start = 1'b0;
  logic sum_end = 1'b0;
  logic signed [39:0] real_sum [MAC_LANES];
  logic signed [39:0] imag_sum [MAC_LANES];

  // Two lanes share the residual stream, as in the spectrum engine
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : gen_lane
    sjm_mac_lane #(
      .MAC_LANES  (MAC_LANES),
      .LANE       (lane),
      .GROUP_BITS (GROUP_BITS)
    ) u_mac_lane (
      .clk         (clk),
      .core_rst_n  (core_rst_n),
      .group       (group),
      .index_clear (index_clear),
      .sample      (sample),
      .sum_start   (sum_start),
      .sum_end     (sum_end),
      .real_sum    (real_sum[lane]),
      .imag_sum    (imag_sum[lane])
    );
  end

  always #3.571 clk = ~clk;

  // Report failures
  int errors = 0;
  int checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0.3f ns] mac-lane: FAIL %s", $realtime, message);
    end
  endfunction

  // Twiddles of the interface, rounded to nearest
  longint cosine [POINTS];
  longint sine [POINTS];

  initial begin
    for (int m = 0; m < POINTS; m++) begin
      cosine[m] = longint'($floor(16384.0 * $cos(2.0 * 3.14159265358979 * m / POINTS) + 0.5));
      sine[m] = longint'($floor(16384.0 * $sin(2.0 * 3.14159265358979 * m / POINTS) + 0.5));
    end
  end

  // Sum in n order, saturating at 40 bits after each addition
  function automatic longint saturate(longint value);
    if (value > SUM_MAX) begin
      return SUM_MAX;
    end
    if (value < SUM_MIN) begin
      return SUM_MIN;
    end
    return value;
  endfunction

  function automatic void expected_bin(int bin, ref int samples [$], output longint real_part, output longint imag_part);
    real_part = 0;
    imag_part = 0;
    for (int n = 0; n < samples.size(); n++) begin
      real_part = saturate(real_part + longint'(samples[n]) * cosine[(bin * n) % POINTS]);
      imag_part = saturate(imag_part - longint'(samples[n]) * sine[(bin * n) % POINTS]);
    end
  endfunction

  // Run one bin per lane over a list of residuals
  // index_clear in cycle c restarts the twiddle angle, so residual n must be on
  // the sample input in cycle c + 2 + n. The product of residual n reaches the
  // accumulator in cycle c + 4 + n, which is where sum_start and sum_end go.
  // A list longer than 128 residuals is a bin that the engine never runs; the
  // lane's saturating add defines its result, so the long lists test the bounds.
  task automatic run_group(int group_number, ref int samples [$], input string label);
    longint real_expected;
    longint imag_expected;
    int count = samples.size();

    @(negedge clk);
    group = GROUP_BITS'(group_number);
    index_clear = 1'b1;
    @(negedge clk);
    index_clear = 1'b0;
    for (int cycle = 1; cycle <= count + 3; cycle++) begin
      sample = (cycle >= 2 && cycle - 2 < count) ? 16'(samples[cycle - 2]) : 16'sd0;
      sum_start = cycle == 4;
      sum_end = cycle == count + 3;
      @(negedge clk);
    end
    sample = '0;
    sum_start = 1'b0;
    sum_end = 1'b0;
    @(negedge clk);

    for (int lane = 0; lane < MAC_LANES; lane++) begin
      int bin = group_number * MAC_LANES + lane;
      expected_bin(bin, samples, real_expected, imag_expected);
      checked++;
      if (longint'(real_sum[lane]) != real_expected || longint'(imag_sum[lane]) != imag_expected) begin
        fail($sformatf("%s, bin %0d (lane %0d): sum (%0d, %0d), expected (%0d, %0d)", label, bin, lane,
                       real_sum[lane], imag_sum[lane], real_expected, imag_expected));
      end
    end
  endtask

  // Pick each residual's sign so that the bin's sums grow in one direction
  function automatic int pushing(int bin, int n, int direction);
    longint real_twiddle = cosine[(bin * n) % POINTS];
    longint imag_twiddle = -sine[(bin * n) % POINTS];
    longint weight = real_twiddle + imag_twiddle;
    if (direction > 0) begin
      return weight >= 0 ? 32767 : -32768;
    end
    return weight >= 0 ? -32768 : 32767;
  endfunction

  // Draw a residual from a fixed sequence, the same in every simulator
  function automatic int residual(int index);
    logic [31:0] mixed = 32'(index + 1) * 32'h9e3779b1;
    mixed = mixed ^ (mixed >> 15);
    return int'(signed'(mixed[15:0]));
  endfunction

  int samples [$];

  initial begin
    $display("mac-lane: %0d lanes, twiddles of 14 fraction bits, 40-bit saturating sums", MAC_LANES);
    repeat (4) @(negedge clk);
    core_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Check every bin on random residuals
    $display("mac-lane: 64 bins of random residuals");
    samples.delete();
    for (int n = 0; n < POINTS; n++) begin
      samples.push_back(residual(n));
    end
    for (int g = 0; g < 64 / MAC_LANES; g++) begin
      run_group(g, samples, "random residuals");
    end

    // Drive the largest sums that 128 residuals of 16 bits can give
    $display("mac-lane: full-scale residuals, within 2^36 and not saturated");
    for (int g = 0; g < 64 / MAC_LANES; g++) begin
      longint real_expected;
      longint imag_expected;
      samples.delete();
      for (int n = 0; n < POINTS; n++) begin
        samples.push_back(pushing(g * MAC_LANES, n, (g % 2) ? -1 : 1));
      end
      run_group(g, samples, "full scale");
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        expected_bin(g * MAC_LANES + lane, samples, real_expected, imag_expected);
        if (real_expected >= SPEC_BOUND || real_expected <= -SPEC_BOUND
            || imag_expected >= SPEC_BOUND || imag_expected <= -SPEC_BOUND) begin
          fail($sformatf("full scale, bin %0d: the model's sum passes 2^36", g * MAC_LANES + lane));
        end
      end
    end

    // Saturate at each bound, and come back from it
    // Bin 32 of group 16 is lane 0's; its twiddles are 0 or +-16384, so every
    // residual moves one sum by 2^29 and the sums reach 2^39 after about 2,048.
    $display("mac-lane: %0d-residual bins at the positive and negative bounds", LONG_POINTS);
    samples.delete();
    for (int n = 0; n < LONG_POINTS; n++) begin
      samples.push_back(pushing(32, n, 1));
    end
    run_group(16, samples, "long bin at the positive bound");
    if (real_sum[0] != 40'(SUM_MAX) || imag_sum[0] != 40'(SUM_MAX)) begin
      fail($sformatf("positive bound: bin 32 gives (%0d, %0d), not 2^39 - 1 in both", real_sum[0], imag_sum[0]));
    end

    samples.delete();
    for (int n = 0; n < LONG_POINTS; n++) begin
      samples.push_back(pushing(32, n, -1));
    end
    run_group(16, samples, "long bin at the negative bound");
    if (real_sum[0] != 40'(SUM_MIN) || imag_sum[0] != 40'(SUM_MIN)) begin
      fail($sformatf("negative bound: bin 32 gives (%0d, %0d), not -2^39 in both", real_sum[0], imag_sum[0]));
    end

    samples.delete();
    for (int n = 0; n < LONG_POINTS + TURN_BACK; n++) begin
      samples.push_back(pushing(32, n, n < LONG_POINTS ? 1 : -1));
    end
    run_group(16, samples, "long bin back from the positive bound");

    samples.delete();
    for (int n = 0; n < LONG_POINTS + TURN_BACK; n++) begin
      samples.push_back(pushing(32, n, n < LONG_POINTS ? -1 : 1));
    end
    run_group(16, samples, "long bin back from the negative bound");

    // Restart after a saturated bin
    $display("mac-lane: a bin after a saturated one starts from its first product");
    samples.delete();
    for (int n = 0; n < POINTS; n++) begin
      samples.push_back(residual(1000 + n));
    end
    run_group(16, samples, "random residuals after the bounds");

    $display("mac-lane: %0d bins checked, %0d failures", checked, errors);
    if (errors != 0) begin
      $display("BENCH FAIL");
      $error("MAC lane bench failed with %0d failures", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
