# Proof from reset of a broken copy with a lost reset against the RTL, for the open
# synthesis tool's Tcl mode (yosys -c), in two parts:
#  1. induction: every pair of same-named signals of the two designs stays equal
#     once it has been equal for SEQ steps, with the lost register and the signals
#     that read it named in UNPAIRED left out of the pairs;
#  2. start: from a reset held in the first step, every shared signal but those of
#     UNPAIRED is equal in the first SEQ steps, for any power-up state. Registers
#     start unknown, and a signal that is unknown in the RTL (such as a register
#     without a reset in both designs, which powers up alike in both) is not judged;
#     every other one must be known and equal in the broken copy.
# Together they show that the broken copy and the RTL agree at every output after
# a reset. A step is a clock cycle where CLOCKING is sync (one clock, and
# asynchronous resets taken at the next edge) or enables (the same, with every
# register behind a clock gate given the gate's enable, tests/mutants/gates_to_enables.py),
# and a step of a fast global clock where it is logic (every clock, gated ones
# included, as logic of that clock).
# Environment: UNIT, PARAMS (NAME=VALUE ...), RTL (the RTL's files), COPY (the
# broken copy's files), UNPAIRED (signal names), CLOCKING, SEQ, HELD (inputs held
# at 0), PARTS (the parts to run, both by default) and START_LOW (inputs also held
# at 0 in the reset step of the start part: clk for a design with clock-gate latches),
# ASSUMES (1: the unit's own assertions are taken as assumptions of the induction;
# each of them must first be proved from reset in each design alone, by
# tests/mutants/invariant_proof.tcl) and SHARED (state without a reset that starts
# alike in both designs in the start part, such as a memory model's read register).

set unit $::env(UNIT)
set seq $::env(SEQ)
set parameters {}
foreach assignment $::env(PARAMS) {
  lappend parameters -G $assignment
}

# With enables, the kit's clock gate cell is read as a box with its pins alone
set gate_box gate_box.v
set handle [open $gate_box w]
puts $handle "(* blackbox *)"
puts $handle "module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);"
puts $handle "endmodule"
close $handle

proc assumes {} {
  return [expr {[info exists ::env(ASSUMES)] && $::env(ASSUMES) eq "1"}]
}

proc read_design {name files} {
  global unit parameters gate_box
  yosys design -reset
  if {$::env(CLOCKING) eq "enables"} {
    yosys read_verilog -lib $gate_box
  }
  yosys read_slang --top $unit {*}$parameters {*}$files
  yosys hierarchy -top $unit
  yosys proc
  if {[assumes]} {
    yosys chformal -lower
    yosys chformal -assert2assume
  }
  yosys flatten
  # The kit's tables become logic: a ROM's contents would be state, free in an induction
  yosys memory_map
  yosys opt_clean
  if {$::env(CLOCKING) eq "enables"} {
    # Each register behind a clock gate takes the gate's enable instead
    yosys write_rtlil $name.gated.il
    exec python3 [file dirname [info script]]/gates_to_enables.py $name.gated.il $name.enables.il $unit >@ stdout
    yosys design -reset
    yosys read_rtlil $name.enables.il
    yosys hierarchy -top $unit
  }
  yosys rename $unit $name
  yosys design -stash $name
}

read_design gold $::env(RTL)
read_design gate $::env(COPY)

set unpaired_file unpaired.txt
set handle [open $unpaired_file w]
foreach name $::env(UNPAIRED) {
  puts $handle $name
}
close $handle

proc load_pair {} {
  yosys design -reset
  yosys design -copy-from gold -as gold gold
  yosys design -copy-from gate -as gate gate
  foreach input $::env(HELD) {
    foreach module {gold gate} {
      yosys delete -port $module/$input
      yosys connect -set $input 1'b0 $module
    }
  }
}

proc clocking {} {
  if {$::env(CLOCKING) ne "logic"} {
    yosys async2sync
  } else {
    yosys clk2fflogic
  }
}

set parts {induction start}
if {[info exists ::env(PARTS)]} {
  set parts $::env(PARTS)
}

# 1. Induction over the pairs
if {"induction" in $parts} {
  load_pair
  if {$::env(CLOCKING) ne "logic"} {
    yosys async2sync
  }
  yosys equiv_make -blacklist $unpaired_file gold gate equiv
  yosys hierarchy -top equiv
  if {$::env(CLOCKING) eq "logic"} {
    yosys clk2fflogic
  }
  yosys opt_clean
  yosys equiv_struct
  set assume_words {}
  if {[assumes]} {
    set assume_words -set-assumes
  }
  yosys equiv_simple {*}$assume_words -seq $seq
  yosys equiv_induct {*}$assume_words -seq $seq
  yosys equiv_status -assert
  puts "reset-proof: induction PASS, pairs stay equal once equal for $seq steps"
}

# 2. The start: every shared signal but the unpaired ones, for SEQ cycles from reset
if {"start" in $parts} {
  load_pair
  yosys expose -shared gold gate
  # The unpaired signals leave the ports again, so that the miter does not compare them
  foreach module {gold gate} {
    foreach name $::env(UNPAIRED) {
      yosys delete -port $module/$name
    }
  }
  clocking
  yosys miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
  yosys hierarchy -top miter
  yosys opt -fast
  set start_values [list -set-at 1 in_rst_n 0]
  if {[info exists ::env(START_LOW)]} {
    foreach input $::env(START_LOW) {
      lappend start_values -set-at 1 in_$input 0
    }
  }
  if {[info exists ::env(SHARED)]} {
    foreach name $::env(SHARED) {
      lappend start_values -set-at 1 gold_$name gate_$name
    }
  }
  yosys sat -verify -enable_undef -set-init-undef -set-def-inputs -seq $seq {*}$start_values -prove trigger 0 -show-ports miter
  puts "reset-proof: start PASS, every pair equal in the first $seq steps from reset"
}
