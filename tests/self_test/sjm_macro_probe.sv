// SRAM macro probes for the self-test runs
`timescale 1ns/1ps

module sjm_macro_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  localparam int MACROS = 8;

  int macro = -1;
  string name = "";

  // Find the macro's number from its instance path
  // The path holds the unit and the bank's generate index in the RTL and in
  // the flat netlists alike, whatever the netlist does to the separators.
  initial begin
    string path;
    int bank = -1;
    bit capture = 1'b0;
    bit spectrum = 1'b0;
    path = $sformatf("%m");
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "capture") capture = 1'b1;
      if (path.substr(i, i + 7) == "spectrum") spectrum = 1'b1;
      if (path.substr(i, i + 8) == "gen_bank[" && path.getc(i + 9) >= "0" && path.getc(i + 9) <= "3") begin
        bank = path.getc(i + 9) - "0";
      end
    end
    if (bank >= 0 && capture != spectrum) begin
      macro = spectrum ? 4 + bank : bank;
      name = $sformatf("%s bank %0d", spectrum ? "spectrum" : "capture", bank);
      sjm_tb.macro_probed[macro] = 1'b1;
    end else begin
      sjm_tb.fail($sformatf("self-test probe: no macro number in the path %s", path));
    end
  end

  // Sample the pins at each edge, as the macro does
  logic enable_before = 1'b0;
  bit operation_before = 1'b0;
  bit live_before = 1'b0;
  bit edge_seen = 1'b0;
  bit functional_edge = 1'b0;
  bit guard_broken = 1'b0;
  bit functional_in_test = 1'b0;
  bit enable_rose = 1'b0;
  bit enable_fell = 1'b0;
  int reports [3] = '{0, 0, 0};

  always @(posedge A_CLK) begin
    bit live;
    bit operation;
    live = sjm_tb.rst_n === 1'b1 && sjm_tb.scan_en === 1'b0;
    operation = (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1))
             || (A_BIST_MEN === 1'b1 && (A_BIST_WEN === 1'b1 || A_BIST_REN === 1'b1));

    // No operation at the edge before or after a change of A_BIST_EN
    guard_broken = live && live_before && (A_BIST_EN === 1'b1 || A_BIST_EN === 1'b0)
                && (enable_before === 1'b1 || enable_before === 1'b0) && A_BIST_EN !== enable_before
                && (operation || operation_before);
    enable_rose = live && live_before && A_BIST_EN === 1'b1 && enable_before === 1'b0;
    enable_fell = live && live_before && A_BIST_EN === 1'b0 && enable_before === 1'b1;

    // No functional access while the test holds the macro
    functional_in_test = live && A_BIST_EN === 1'b1 && A_MEN === 1'b1;
    functional_edge = live && A_MEN === 1'b1;

    enable_before = A_BIST_EN;
    operation_before = operation;
    live_before = live;
    edge_seen = 1'b1;
  end

  // Judge the edge half a cycle later, when the bench's cycle count has moved on
  // The edge that has just passed ended cycle sjm_tb.cycle - 1.
  logic shadow_bit;
  logic [31:0] shadow_word;
  logic [31:0] shadow_partner;
  int active_kind = 0;

  always @(negedge A_CLK) begin
    int ended;
    if (edge_seen && macro >= 0) begin
      edge_seen = 1'b0;
      ended = sjm_tb.cycle - 1;
      if (guard_broken) begin
        report(0, $sformatf("self-test guard: macro %0d (%s): an operation at the edge ending cycle %0d or the one before, next to a change of A_BIST_EN",
                            macro, name, ended));
      end
      if (functional_in_test) begin
        report(1, $sformatf("self-test probe: macro %0d (%s): functional access with A_BIST_EN high at the edge ending cycle %0d",
                            macro, name, ended));
      end
      if (functional_edge && ended >= sjm_tb.test_window_first && ended <= sjm_tb.test_window_last) begin
        report(2, $sformatf("self-test probe: macro %0d (%s): functional access in cycle %0d, while STATUS bit 7 reads 1 (cycles %0d to %0d)",
                            macro, name, ended, sjm_tb.test_window_first, sjm_tb.test_window_last));
      end
      if (enable_rose) begin
        sjm_tb.enable_rise_cycle[macro] = ended;
        sjm_tb.enable_rises[macro]++;
      end
      if (enable_fell) sjm_tb.enable_fall_cycle[macro] = ended;
    end
    inject_fault();
  end

  // Fail the run on every finding, but print only the first two of a kind
  // at each macro, so that the bench's own messages still show
  function automatic void report(int kind, string message);
    reports[kind]++;
    if (reports[kind] <= 2) sjm_tb.fail(message);
    else sjm_tb.errors++;
  endfunction

  // Put the bench's fault into this macro's model
  // A cell fault acts between edges on the stored words, so the next read or
  // write sees it; the read fault holds one bit of the output register. A
  // coupling fault's aggressor is bit fault_bit of word fault_address, and its
  // victim bit fault_partner_bit of word fault_partner.
  task automatic inject_fault();
    int kind = (sjm_tb.fault_macro == macro) ? sjm_tb.fault_kind : 0;
    int address = sjm_tb.fault_address;
    int partner = sjm_tb.fault_partner;
    int bit_index = sjm_tb.fault_bit;
    int partner_bit = sjm_tb.fault_partner_bit;
    if (kind != active_kind) begin
      shadow_bit = i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      shadow_word = i_SRAM_1P_behavioral_bm_bist.memory[address];
      shadow_partner = i_SRAM_1P_behavioral_bm_bist.memory[partner];
      if (kind == sjm_tb.FAULT_NO_WORD) i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'h0F0F_0F0F;
      active_kind = kind;
    end
    case (kind)
      sjm_tb.FAULT_STUCK_0, sjm_tb.FAULT_STUCK_1: begin
        logic stuck = (kind == sjm_tb.FAULT_STUCK_1);
        if (i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] !== stuck) begin
          i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = stuck;
          sjm_tb.fault_hits++;
        end
      end
      sjm_tb.FAULT_RISE, sjm_tb.FAULT_FALL: begin
        logic from = (kind == sjm_tb.FAULT_FALL);
        if (shadow_bit === from && i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] === !from) begin
          i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = from;
          sjm_tb.fault_hits++;
        end
        shadow_bit = i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
      end
      sjm_tb.FAULT_ALIAS: begin
        if (i_SRAM_1P_behavioral_bm_bist.memory[address] !== shadow_word) begin
          i_SRAM_1P_behavioral_bm_bist.memory[partner] = i_SRAM_1P_behavioral_bm_bist.memory[address];
          sjm_tb.fault_hits++;
        end else if (i_SRAM_1P_behavioral_bm_bist.memory[partner] !== shadow_partner) begin
          i_SRAM_1P_behavioral_bm_bist.memory[address] = i_SRAM_1P_behavioral_bm_bist.memory[partner];
          sjm_tb.fault_hits++;
        end
        shadow_word = i_SRAM_1P_behavioral_bm_bist.memory[address];
        shadow_partner = i_SRAM_1P_behavioral_bm_bist.memory[partner];
      end
      sjm_tb.FAULT_NO_WORD: begin
        if (i_SRAM_1P_behavioral_bm_bist.memory[address] !== 32'h0F0F_0F0F) begin
          i_SRAM_1P_behavioral_bm_bist.memory[address] = 32'h0F0F_0F0F;
          sjm_tb.fault_hits++;
        end
      end
      sjm_tb.FAULT_SEVERAL_WORDS: begin
        if (i_SRAM_1P_behavioral_bm_bist.memory[address] !== shadow_word) begin
          i_SRAM_1P_behavioral_bm_bist.memory[partner] = i_SRAM_1P_behavioral_bm_bist.memory[address];
          sjm_tb.fault_hits++;
        end
        shadow_word = i_SRAM_1P_behavioral_bm_bist.memory[address];
      end
      sjm_tb.FAULT_COUPLING_INVERSION, sjm_tb.FAULT_COUPLING_IDEMPOTENT: begin
        logic aggressor = i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index];
        if (kind == sjm_tb.FAULT_COUPLING_INVERSION && shadow_bit === 1'b0 && aggressor === 1'b1) begin
          i_SRAM_1P_behavioral_bm_bist.memory[partner][partner_bit] = !i_SRAM_1P_behavioral_bm_bist.memory[partner][partner_bit];
          sjm_tb.fault_hits++;
        end
        if (kind == sjm_tb.FAULT_COUPLING_IDEMPOTENT && shadow_bit === 1'b1 && aggressor === 1'b0
            && i_SRAM_1P_behavioral_bm_bist.memory[partner][partner_bit] !== 1'b1) begin
          i_SRAM_1P_behavioral_bm_bist.memory[partner][partner_bit] = 1'b1;
          sjm_tb.fault_hits++;
        end
        shadow_bit = aggressor;
      end
      sjm_tb.FAULT_COUPLING_STATE: begin
        if (i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] === 1'b1
            && i_SRAM_1P_behavioral_bm_bist.memory[partner][partner_bit] !== 1'b0) begin
          i_SRAM_1P_behavioral_bm_bist.memory[partner][partner_bit] = 1'b0;
          sjm_tb.fault_hits++;
        end
      end
      sjm_tb.FAULT_READ_STUCK_1: begin
        if (i_SRAM_1P_behavioral_bm_bist.dr_r[bit_index] !== 1'b1) begin
          i_SRAM_1P_behavioral_bm_bist.dr_r[bit_index] = 1'b1;
          sjm_tb.fault_hits++;
        end
      end
      default: ;
    endcase
  endtask

endmodule

bind RM_IHPSG13_1P_256x32_c2_bm_bist sjm_macro_probe u_self_test_probe (
  .A_CLK      (A_CLK),
  .A_MEN      (A_MEN),
  .A_WEN      (A_WEN),
  .A_REN      (A_REN),
  .A_BIST_EN  (A_BIST_EN),
  .A_BIST_MEN (A_BIST_MEN),
  .A_BIST_WEN (A_BIST_WEN),
  .A_BIST_REN (A_BIST_REN)
);
