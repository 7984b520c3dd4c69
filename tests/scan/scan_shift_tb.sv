// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAIN_COUNT = 16;
  localparam realtime PERIOD = 40ns;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [191:0] sample_out;
  logic [15:0] skew_value;
  logic [3:0] skew_phase;
  logic skew_valid;
  logic alarm;
  logic cfg_in_ready;
  logic [31:0] cfg_out_data;
  logic cfg_out_first;
  logic cfg_out_valid;

  lichinga_sjm dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .sample_in     (192'd0),
    .sample_out    (sample_out),
    .skew_value    (skew_value),
    .skew_phase    (skew_phase),
    .skew_valid    (skew_valid),
    .alarm         (alarm),
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (1'b1),
    .cfg_in_data   (32'd0),
    .cfg_in_first  (1'b0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Start both clocks at 25 MHz once the first bits are on scan_in,
  // cfg_clk a quarter period behind
  bit clocks_on = 1'b0;

  initial begin
    wait (clocks_on);
    forever begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  end

  initial begin
    wait (clocks_on);
    #(PERIOD / 4);
    forever begin
      #(PERIOD / 2) cfg_clk = 1'b1;
      #(PERIOD / 2) cfg_clk = 1'b0;
    end
  end

  // Chains as listed by the stitching step
  int chain_length [CHAIN_COUNT];
  string chain_clock [CHAIN_COUNT];
  bit chain_listed [CHAIN_COUNT];
  int chain_errors [CHAIN_COUNT];
  int first_known [CHAIN_COUNT];
  int failures = 0;

  // Feed one length of 0011, then a walking one whose gap grows by one
  // each time. The gaps never repeat, so a chain of any other length
  // delivers a wrong bit.
  function automatic logic pattern_bit(int length, int position);
    int gap_start = 0;
    int gap = 0;
    if (position < length) begin
      return position % 4 >= 2;
    end
    if (position >= 2 * length) begin
      return 1'b0;
    end
    position -= length;
    while (gap_start < position) begin
      gap++;
      gap_start += gap;
    end
    return gap_start == position;
  endfunction

  task automatic read_chains(string file_name);
    int file;
    string line;
    string clock_name;
    string in_port;
    string out_port;
    int index;
    int length;
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open chain list %s", file_name);
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %s %d %s %s", index, clock_name, length, in_port, out_port) != 5) begin
        continue;
      end
      if (index < 0 || index >= CHAIN_COUNT || chain_listed[index]) begin
        $fatal(1, "scan: chain %0d is out of range or listed twice", index);
      end
      if (clock_name != "clk" && clock_name != "cfg_clk") begin
        $fatal(1, "scan: chain %0d is on clock %s, which the testbench does not drive", index, clock_name);
      end
      if (in_port != $sformatf("scan_in[%0d]", index) || out_port != $sformatf("scan_out[%0d]", index)) begin
        $fatal(1, "scan: chain %0d runs from %s to %s", index, in_port, out_port);
      end
      if (length < 1) begin
        $fatal(1, "scan: chain %0d has length %0d", index, length);
      end
      chain_listed[index] = 1'b1;
      chain_length[index] = length;
      chain_clock[index] = clock_name;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (!chain_listed[chain]) begin
        $fatal(1, "scan: chain %0d is missing from %s", chain, file_name);
      end
    end
  endtask

  // Shift every chain of one clock three lengths, reading scan_out and
  // driving scan_in on the falling edge. After shift k, scan_out must
  // carry pattern bit k - length.
  task automatic shift_clock(string clock_name);
    int shifts = 0;
    int chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_clock[chain] == clock_name) begin
        shifts = chain_length[chain] * 3 > shifts ? chain_length[chain] * 3 : shifts;
        first_known[chain] = -1;
        chains++;
      end
    end
    $display("scan: shifting %0d %s on %s for %0d cycles", chains, chains == 1 ? "chain" : "chains", clock_name, shifts);
    for (int shift = 1; shift <= shifts; shift++) begin
      if (clock_name == "clk") begin
        @(negedge clk);
      end else begin
        @(negedge cfg_clk);
      end
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int length;
        logic expected;
        if (chain_clock[chain] != clock_name) continue;
        length = chain_length[chain];
        if (shift > 3 * length) continue;
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift >= length) begin
          expected = pattern_bit(length, shift - length);
          if (scan_out[chain] !== expected) begin
            if (chain_errors[chain] < 4) begin
              $display("scan: chain %0d shift %0d: scan_out is %b, expected %b", chain, shift, scan_out[chain], expected);
            end
            chain_errors[chain]++;
          end
        end
        if (shift == 3 * length) begin
          report_chain(chain);
        end
        scan_in[chain] = pattern_bit(length, shift);
      end
    end
  endtask

  function automatic void report_chain(int chain);
    string result = chain_errors[chain] == 0 ? "pass" : $sformatf("FAIL, %0d wrong bits", chain_errors[chain]);
    $display("scan: chain %0d on %s, %0d flops, first known bit after %0d shifts: %s",
      chain, chain_clock[chain], chain_length[chain], first_known[chain], result);
    if (chain_errors[chain] != 0) begin
      failures++;
    end
  endfunction

  initial begin
    string file_name;
    int flop_count;
    if (!$value$plusargs("chains=%s", file_name)) begin
      $fatal(1, "scan: give the chain list as +chains=FILE");
    end
    read_chains(file_name);
    flop_count = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flop_count += chain_length[chain];
    end
    $display("scan: %0d chains, %0d flops, from %s", CHAIN_COUNT, flop_count, file_name);

    // Put the first bit of every pattern on scan_in
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern_bit(chain_length[chain], 0);
    end
    clocks_on = 1'b1;

    fork
      shift_clock("clk");
      shift_clock("cfg_clk");
    join

    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAIN_COUNT);
    end else begin
      $display("SCAN PASS: %0d chains, %0d flops", CHAIN_COUNT, flop_count);
    end
    $finish;
  end

endmodule
