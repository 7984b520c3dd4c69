# Proof from reset that the unit's own assertions hold in one design, for yosys -c,
# by temporal induction (sat -tempinduct), which fails unless it closes within SEQ steps.
# Environment: UNIT, PARAMS, FILES (the design's files), SEQ (most steps), HELD
# (inputs held at 0), START_LOW (inputs also held at 0 in the reset step) and
# CLOCKING as in reset_proof.tcl (logic where it is not set).

set unit $::env(UNIT)
set parameters {}
foreach assignment $::env(PARAMS) {
  lappend parameters -G $assignment
}

set clocking logic
if {[info exists ::env(CLOCKING)] && $::env(CLOCKING) ne ""} {
  set clocking $::env(CLOCKING)
}

# Read the design; with enables, the kit's clock gate cell is a box with its pins alone
if {$clocking eq "enables"} {
  set handle [open gate_box.v w]
  puts $handle "(* blackbox *)"
  puts $handle "module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);"
  puts $handle "endmodule"
  close $handle
  yosys read_verilog -lib gate_box.v
}
yosys read_slang --top $unit {*}$parameters {*}$::env(FILES)
yosys hierarchy -top $unit
yosys proc
yosys chformal -lower
yosys flatten
yosys memory_map
yosys opt_clean
if {$clocking eq "enables"} {
  # Each register behind a clock gate takes the gate's enable instead
  yosys write_rtlil design.gated.il
  exec python3 [file dirname [info script]]/gates_to_enables.py design.gated.il design.enables.il $unit >@ stdout
  yosys design -reset
  yosys read_rtlil design.enables.il
  yosys hierarchy -top $unit
}
foreach input $::env(HELD) {
  yosys delete -port $unit/$input
  yosys connect -set $input 1'b0 $unit
}

# A step is a clock cycle, or with logic a step of a global clock that every clock is logic of
if {$clocking eq "logic"} {
  yosys clk2fflogic
} else {
  yosys async2sync
}
yosys opt_clean
yosys tee -o design_stat.txt stat

# Prove the assertions from a reset held in the first step
set start_values [list -set-at 1 rst_n 0]
foreach input $::env(START_LOW) {
  lappend start_values -set-at 1 $input 0
}
yosys sat -tempinduct -prove-asserts -maxsteps $::env(SEQ) {*}$start_values -verify $unit
puts "invariant-proof: PASS, every assertion of $unit holds from reset"
