# Lichinga-SJM constraints

# Select the mode: flow (scan controls free), func or shift
set sjm_mode flow
if {[info exists ::env(SJM_MODE)]} {
  set sjm_mode $::env(SJM_MODE)
}
if {$sjm_mode ni {flow func shift}} {
  error "SJM_MODE must be flow, func or shift, not $sjm_mode"
}

# Select the speed grade: 140 (the specification's 140 MHz) or 160 (the 160 MHz grade)
# The grade sets the core period in the functional mode and the bound on every
# crossing and asynchronous input, which is just under one core period; shift
# mode, the packet clock and the port budgets are the same in both grades.
set sjm_grade 140
if {[info exists ::env(SJM_GRADE)] && $::env(SJM_GRADE) ne ""} {
  set sjm_grade $::env(SJM_GRADE)
}
switch -exact -- $sjm_grade {
  140 {
    set functional_core_period 7.142
    set crossing_bound 7.0
  }
  160 {
    set functional_core_period 6.25
    set crossing_bound 6.0
  }
  default {
    error "SJM_GRADE must be 140 or 160, not $sjm_grade"
  }
}

# Clocks
if {$sjm_mode eq "shift"} {
  set core_period 40.0
  set cfg_period  40.0
} else {
  set core_period $functional_core_period
  set cfg_period  20.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {clk cfg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode controls
if {$sjm_mode eq "func"} {
  # Hold both scan controls low, as functional operation requires
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}
if {$sjm_mode eq "shift"} {
  # Hold both high, which opens every clock gate and bypasses the reset synchronizers
  set_case_analysis 1 [get_ports {scan_en test_mode}]
  # Hold both resets inactive, because a reset in shift would clear the chains
  set_case_analysis 1 [get_ports {rst_n cfg_rst_n}]
}

# Drivers and loads
# Leave the driver out of the macro's timing views, which would count it into every arc
if {![info exists ::env(SJM_VIEW)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_load 0.050 [get_ports {cfg_in_ready cfg_out_data* cfg_out_first cfg_out_valid alarm}]

# Ports by domain
set core_inputs   [get_ports sample_in*]
set core_outputs  [get_ports {sample_out* skew_*}]
set alarm_output  [get_ports alarm]
set cfg_inputs    [get_ports {cfg_in_data* cfg_in_first cfg_in_valid cfg_out_ready}]
set cfg_outputs   [get_ports {cfg_in_ready cfg_out_data* cfg_out_first cfg_out_valid}]
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set cfg_scan_in   [get_ports {scan_in[15]}]
set cfg_scan_out  [get_ports {scan_out[15]}]
set scan_controls [get_ports {scan_en test_mode}]
set core_reset    [get_ports rst_n]
set cfg_reset     [get_ports cfg_rst_n]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set cfg_edge  [at_mean_arrival cfg_clk]

# Functional port budgets
if {$sjm_mode ne "shift"} {
  # Samples, skew port and alarm
  set_input_delay  {*}$core_edge -max 2.9 $core_inputs
  set_input_delay  {*}$core_edge -min 0.0 $core_inputs
  set_output_delay {*}$core_edge -max 3.2 $core_outputs
  set_output_delay {*}$core_edge -min 0.0 $core_outputs
  set_output_delay {*}$core_edge -max 3.6 $alarm_output
  set_output_delay {*}$core_edge -min 0.0 $alarm_output

  # Packet streams
  set_input_delay  {*}$cfg_edge -max 10.0 $cfg_inputs
  set_input_delay  {*}$cfg_edge -min 0.0 $cfg_inputs
  set_output_delay {*}$cfg_edge -max 10.0 $cfg_outputs
  set_output_delay {*}$cfg_edge -min 0.0 $cfg_outputs

  # Scan ports, with chain 15 on cfg_clk
  set_input_delay  {*}$core_edge -max 10.0 [concat $core_scan_in $scan_controls]
  set_input_delay  {*}$core_edge -min 0.0 [concat $core_scan_in $scan_controls]
  set_output_delay {*}$core_edge -max 10.0 $core_scan_out
  set_output_delay {*}$core_edge -min 0.0 $core_scan_out
  set_input_delay  {*}$cfg_edge -max 10.0 $cfg_scan_in
  set_input_delay  {*}$cfg_edge -min 0.0 $cfg_scan_in
  set_output_delay {*}$cfg_edge -max 10.0 $cfg_scan_out
  set_output_delay {*}$cfg_edge -min 0.0 $cfg_scan_out

  # Resets, which the bounds below time
  set_input_delay {*}$core_edge 0.0 $core_reset
  set_input_delay {*}$cfg_edge 0.0 $cfg_reset
}

# Tester budgets in shift
if {$sjm_mode eq "shift"} {
  set core_tester_inputs  [concat $core_inputs $core_scan_in $scan_controls]
  set core_tester_outputs [concat $core_outputs $alarm_output $core_scan_out]
  set cfg_tester_inputs   [concat $cfg_inputs $cfg_scan_in]
  set cfg_tester_outputs  [concat $cfg_outputs $cfg_scan_out]

  set_input_delay  {*}$core_edge -max 10.0 $core_tester_inputs
  set_input_delay  {*}$core_edge -min 0.0 $core_tester_inputs
  set_output_delay {*}$core_edge -max 10.0 $core_tester_outputs
  set_output_delay {*}$core_edge -min 0.0 $core_tester_outputs
  set_input_delay  {*}$cfg_edge -max 10.0 $cfg_tester_inputs
  set_input_delay  {*}$cfg_edge -min 0.0 $cfg_tester_inputs
  set_output_delay {*}$cfg_edge -max 10.0 $cfg_tester_outputs
  set_output_delay {*}$cfg_edge -min 0.0 $cfg_tester_outputs
}

# Asynchronous resets
if {$sjm_mode ne "shift"} {
  # Bound the assertion of both resets by one core period, since it is asynchronous
  set_max_delay $crossing_bound -ignore_clock_latency -from [concat $core_reset $cfg_reset]

  # Leave their hold to the two-flop synchronizers that release them
  set_false_path -hold -from [concat $core_reset $cfg_reset]
}

# Scan ports outside shift
if {$sjm_mode eq "func"} {
  # Skip the setup of scan_in, whose 10 ns tester budget exceeds the core period and which carries no data here
  set_false_path -setup -from $core_scan_in
  # Skip the setup of scan_out for the same reason, since shift mode checks both and hold stays checked
  set_false_path -setup -to $core_scan_out
}
if {$sjm_mode eq "flow"} {
  # Skip the setup of the free scan controls and scan data, which shift mode checks at 25 MHz
  set_false_path -setup -from [concat $core_scan_in $scan_controls]
  # Skip the setup of scan_out likewise, keeping hold so that shift paths get hold repair
  set_false_path -setup -to $core_scan_out
}

# Crossings between clk and cfg_clk
# Every crossing passes the bridge, as Gray pointers and each domain's reset into
# synchronizer first stages, or as FIFO words that are read only after their pointer
# has crossed.
# The flat layout joins the levels of inner names with a dot. Synthesis keeps module
# borders and sets inner_separator to the character that it joins them with.
proc bridge_cells {patterns} {
  set separator .
  if {[info exists ::inner_separator]} {
    set separator $::inner_separator
  }
  get_cells [lmap pattern $patterns { string map [list . $separator] u_cfg_bridge.$pattern }]
}
set into_core [bridge_cells {
  u_cfg_reset_sync.stage[0]*
  u_request_fifo.u_write_pointer_sync.stage[0]*
  u_response_fifo.u_read_pointer_sync.stage[0]*
}]
set into_cfg [bridge_cells {
  u_core_reset_sync.stage[0]*
  u_request_fifo.u_read_pointer_sync.stage[0]*
  u_response_fifo.u_write_pointer_sync.stage[0]*
}]
set request_words  [bridge_cells u_request_fifo.storage*]
set response_words [bridge_cells u_response_fifo.storage*]

# Bound the pointers and the reset from cfg_clk by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to $into_core
# Leave their hold to the synchronizers, which absorb any arrival time
set_false_path -hold -from [get_clocks cfg_clk] -to $into_core

# Bound the pointers and the reset from clk by one core period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to $into_cfg
# Leave their hold to the synchronizers, which absorb any arrival time
set_false_path -hold -from [get_clocks clk] -to $into_cfg

# Bound the request words, read by clk only after their write pointer has crossed
set_max_delay $crossing_bound -ignore_clock_latency -from $request_words -to [get_clocks clk]
# Leave their hold unchecked, since each word stays still until it is read
set_false_path -hold -from $request_words -to [get_clocks clk]

# Bound the response words, read by cfg_clk only after their write pointer has crossed
set_max_delay $crossing_bound -ignore_clock_latency -from $response_words -to [get_clocks cfg_clk]
# Leave their hold unchecked, since each word stays still until it is read
set_false_path -hold -from $response_words -to [get_clocks cfg_clk]
