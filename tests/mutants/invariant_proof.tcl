# Proof from reset that the unit's own assertions hold in one design, for yosys -c,
# by temporal induction (sat -tempinduct), which fails unless it closes within SEQ steps.
# Environment: UNIT, PARAMS, FILES (the design's files), SEQ (most steps), HELD
# (inputs held at 0) and START_LOW (inputs also held at 0 in the reset step).

set unit $::env(UNIT)
set parameters {}
foreach assignment $::env(PARAMS) {
  lappend parameters -G $assignment
}

# Read the design with its clocks as logic of a global clock
yosys read_slang --top $unit {*}$parameters {*}$::env(FILES)
yosys hierarchy -top $unit
yosys proc
yosys chformal -lower
yosys flatten
yosys memory_map
yosys opt_clean
foreach input $::env(HELD) {
  yosys delete -port $unit/$input
  yosys connect -set $input 1'b0 $unit
}
yosys clk2fflogic
yosys opt_clean
yosys tee -o design_stat.txt stat

# Prove the assertions from a reset held in the first step
set start_values [list -set-at 1 rst_n 0]
foreach input $::env(START_LOW) {
  lappend start_values -set-at 1 $input 0
}
yosys sat -tempinduct -prove-asserts -maxsteps $::env(SEQ) {*}$start_values -verify $unit
puts "invariant-proof: PASS, every assertion of $unit holds from reset"
