// SRAM operations during the memory self-test

package sjm_sram_operations_pkg;
  int probes = 0;
  int windows_opened = 0;
  int windows_closed = 0;
  int unknown_samples = 0;
  realtime first_rise = -1.0;
  realtime last_rise = -1.0;
  realtime first_fall = -1.0;
  realtime last_fall = -1.0;
endpackage

// Operation counter of one macro
// The bench binds one into every SRAM macro. It counts the operations that the
// macro's rising clock edges take while A_BIST_EN is high. Each cycle is
// sampled at the falling edge before the rising one, where every pin is settled
// in a simulation without delays. The states are counted by {MEN, WEN, REN} of
// each port, the conditions under which the macro's Liberty gives the clock
// pins' energy.
module sjm_sram_operations (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_CLK,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);
  import sjm_sram_operations_pkg::*;

  bit window_open = 1'b0;
  bit window_done = 1'b0;
  logic enable_before = 1'b0;
  realtime rise_time = 0.0;
  int cycles = 0;
  int writes = 0;
  int reads = 0;
  int other = 0;
  int functional = 0;
  int test_states [8];
  int port_states [8];
  string path;

  initial begin
    foreach (test_states[i]) test_states[i] = 0;
    foreach (port_states[i]) port_states[i] = 0;
    probes++;
    path = $sformatf("%m");
  end

  function automatic void report();
    $display("OPERATIONS %s cycles %0d writes %0d reads %0d other %0d functional %0d", path, cycles, writes, reads,
             other, functional);
    $display("STATES %s test %0d %0d %0d %0d %0d %0d %0d %0d port %0d %0d %0d %0d %0d %0d %0d %0d",
             path, test_states[0], test_states[1], test_states[2], test_states[3],
             test_states[4], test_states[5], test_states[6], test_states[7],
             port_states[0], port_states[1], port_states[2], port_states[3],
             port_states[4], port_states[5], port_states[6], port_states[7]);
  endfunction

  // Report a window that never closed at the end of the run
  final begin
    if (!window_done) report();
  end

  // Open the window at the rise of A_BIST_EN and close it at its fall
  always @(A_BIST_EN) begin
    if (A_BIST_EN === 1'b1 && enable_before === 1'b0 && !window_done) begin
      window_open = 1'b1;
      rise_time = $realtime;
      if (windows_opened == 0 || $realtime < first_rise) first_rise = $realtime;
      if ($realtime > last_rise) last_rise = $realtime;
      windows_opened++;
    end else if (A_BIST_EN === 1'b0 && window_open) begin
      window_open = 1'b0;
      window_done = 1'b1;
      if (windows_closed == 0 || $realtime < first_fall) first_fall = $realtime;
      if ($realtime > last_fall) last_fall = $realtime;
      windows_closed++;
      report();
    end
    enable_before = A_BIST_EN;
  end

  // Count the state that the next rising edge takes
  always @(negedge A_BIST_CLK) begin
    if (window_open) begin
      cycles++;
      if ($isunknown({A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_MEN, A_WEN, A_REN})) begin
        unknown_samples++;
      end else begin
        test_states[{A_BIST_MEN, A_BIST_WEN, A_BIST_REN}]++;
        port_states[{A_MEN, A_WEN, A_REN}]++;
        if (A_BIST_MEN && A_BIST_WEN && !A_BIST_REN) writes++;
        else if (A_BIST_MEN && !A_BIST_WEN && A_BIST_REN) reads++;
        else if (A_BIST_MEN || A_BIST_WEN || A_BIST_REN) other++;
        if (A_MEN || A_WEN || A_REN) functional++;
      end
    end
  end
endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sjm_sram_operations u_operations (.*);
