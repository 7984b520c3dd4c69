# Synthesis of lichinga_sjm with gatesyn

set top       $::env(SYNTH_TOP)
set out       $::env(SYNTH_OUT)
set kit       $::env(KIT_REF)
file mkdir $out

# Parameters of the top, MAC_LANES unless a unit is built alone
set parameters "MAC_LANES=$::env(MAC_LANES)"
if {[info exists ::env(SYNTH_PARAMS)]} {
  set parameters $::env(SYNTH_PARAMS)
}
puts "synth: $top with parameters {$parameters} into $out"

set_thread_count $::env(THREADS)

# Read the slow corner, cells first since they set the units
# The cells' Liberty is the flow platform's copy, which sign-off times.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Read the LEF, without which the wire load model is taken
# The platform's technology LEF is the one that sign-off reads.
read_lef -tech $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Bar cells that synthesis must not choose
# Scan flip-flops and lockup latches are added by the scan step, and delay cells by hold repair.
set_dont_use -quiet {
  sg13g2_IOPad* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_sighold
  sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlhq_* sg13g2_dlhr* sg13g2_dllr*
  sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_*
}

# Read the RTL
set parameter_words {}
foreach parameter $parameters {
  lappend parameter_words -G $parameter
}
read_slang -top $top {*}$parameter_words {*}$::env(SYNTH_FILES)

# Keep registers as written
# Constant and equal registers stay, so that sign-off can pair every register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module borders in the cell names, and optimize across them
set_keep_hierarchy -all -across

# Read the constraints of the flow, whose inner names join kept levels with a slash
# A unit built alone for an equivalence proof has none, since they name the top's ports.
set inner_separator /
if {$::env(SYNTH_SDC) ne ""} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
}

# Keep every instantiated clock gate, also one that is always enabled
# The whole design must hold some; a unit built alone may hold none.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" u_cell]
puts "synth: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
} elseif {$::env(SYNTH_SDC) ne ""} {
  error "no instantiated clock gate was found"
}

# Synthesize
synthesize -stages $out/stages
report_results > $out/results.rpt
report_results

# Write the netlist with hierarchical names
write_netlist -flat -paths $out/$top.v

# Report timing and cells
report_checks -path_count 40 > $out/timing.rpt
report_checks -path_count 1000 -format end > $out/endpoints.rpt
foreach clock {clk cfg_clk} {
  report_checks -path_count 20 -to [get_clocks $clock] > $out/timing_$clock.rpt
}
report_estimate -path_count 4 > $out/estimate.rpt
report_cell_usage -flat > $out/cell_usage.rpt
report_check_types > $out/electrical.rpt

# Count cells and area by top-level instance
proc tally {table key amount} {
  upvar 1 $table column
  if {![info exists column($key)]} {
    set column($key) 0
  }
  set column($key) [expr {$column($key) + $amount}]
}

proc unit_of {name} {
  set unit [lindex [split $name /] 0]
  if {$unit eq $name} {
    return top
  }
  return $unit
}

set units {}
foreach cell [get_cells *] {
  set unit [unit_of [get_full_name $cell]]
  set cell_area [get_property $cell area]
  set is_buffer [get_property $cell is_buffer]
  lappend units $unit
  tally cells $unit 1
  tally buffers $unit $is_buffer
  tally area $unit $cell_area
  tally buffer_area $unit [expr {$is_buffer ? $cell_area : 0.0}]
  tally flops $unit 0
}
foreach cell [all_registers -cells -edge_triggered] {
  if {![get_property $cell is_macro] && [get_property $cell ref_name] ne "sg13g2_slgcp_1"} {
    tally flops [unit_of [get_full_name $cell]] 1
  }
}

# Add groups of repeated instances, such as the lanes
set units [lsort -unique -dictionary $units]
set groups {}
foreach unit $units {
  if {[regsub {\[[0-9]+\]} $unit {[*]} group]} {
    lappend groups $group
    foreach table {cells buffers area buffer_area flops} {
      tally $table $group [set ${table}($unit)]
    }
  }
}
foreach table {cells buffers area buffer_area flops} {
  foreach unit $units {
    tally $table total [set ${table}($unit)]
  }
}

# Write the table
set report [open $out/units.rpt w]
set line "%-28s %8s %8s %8s %8s %12s %12s"
puts $report [format $line unit cells buffers unbuffered flops area_um2 unbuffered_um2]
foreach unit [concat $units total {} [lsort -unique -dictionary $groups]] {
  if {$unit eq ""} {
    puts $report ""
    continue
  }
  puts $report [format $line $unit $cells($unit) $buffers($unit) [expr {$cells($unit) - $buffers($unit)}] $flops($unit) \
                  [format %.0f $area($unit)] [format %.0f [expr {$area($unit) - $buffer_area($unit)}]]]
}
close $report

puts "synth: cells $cells(total), buffers $buffers(total), flip-flops $flops(total), area [format %.0f $area(total)] um2"
puts "synth: worst setup slack [worst_slack -max] ns"
