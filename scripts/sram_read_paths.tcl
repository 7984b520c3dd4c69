# SRAM read paths

if {[info exists ::env(READ_PATHS_DB)]} {
  set stage_input $::env(READ_PATHS_DB)
} else {
  set stage_input $::env(PNR_DIR)/2_place.odb
}
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/setup.tcl
source $flow_dir/sram_reads.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(READ_PATHS_REPORT)

# Time the placed wires by their estimate, with ideal clocks
estimate_parasitics -placement

# Measure each bank's read paths and the paths out of its read registers
set rows {}
set worst_slack ""
set macro_names {}
foreach macro [$block getInsts] {
  if {[[$macro getMaster] isBlock]} {
    lappend macro_names [$macro getName]
  }
}
foreach inst [lsort -dictionary $macro_names] {
  set macro [$block findInst $inst]
  set farthest 0.0
  set bank_slack ""
  set edges {}
  set outputs {}
  foreach entry [read_registers $macro] {
    lassign $entry bit pin cell load
    lappend edges [pin_edge $macro $pin]
    lassign [pin_center $pin] pin_x pin_y
    lassign [pin_center $load] load_x load_y
    set distance [expr {hypot($pin_x - $load_x, $pin_y - $load_y) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    set dout [get_pins "$inst/A_DOUT\[$bit\]"]
    set data_pin [get_pins "[$cell getName]/[[$load getMTerm] getName]"]
    set ends [find_timing_paths -through $dout -to $data_pin -path_delay max -corner slow]
    if {[llength $ends] == 0} {
      error "No timed path from $inst/A_DOUT\[$bit\] to [$cell getName]"
    }
    set slack [get_property [lindex $ends 0] slack]
    if {$bank_slack eq "" || $slack < $bank_slack} {
      set bank_slack $slack
      set bank_bit $bit
      set bank_data_pin $data_pin
      set bank_dout $dout
    }
    lappend outputs [get_pins "[$cell getName]/Q"]
  }
  set out_ends [find_timing_paths -from $outputs -path_delay max -corner slow]
  set out_slack [get_property [lindex $out_ends 0] slack]
  lappend rows [list $inst [lsort -unique $edges] $farthest $bank_slack $bank_bit $out_slack \
    [get_full_name [get_property [lindex $out_ends 0] endpoint]]]
  if {$worst_slack eq "" || $bank_slack < $worst_slack} {
    set worst_slack $bank_slack
    set worst_dout $bank_dout
    set worst_data_pin $bank_data_pin
  }
  puts [format "%-48s %-6s farthest %6.1f um, read %+.3f ns (A_DOUT\[%d\]), out %+.3f ns" \
    $inst [lsort -unique $edges] $farthest $bank_slack $bank_bit $out_slack]
}

# Write the table and the worst read path with its clock
set handle [open $report_file w]
puts $handle [format "%-48s %-6s %10s %10s %4s %10s  %s" Macro Edge "Far (um)" "Read (ns)" Bit "Out (ns)" "Worst end out"]
foreach row $rows {
  puts $handle [format "%-48s %-6s %10.1f %+10.3f %4d %+10.3f  %s" {*}$row]
}
puts $handle ""
close $handle
sta::redirect_file_append_begin $report_file
report_checks -through $worst_dout -to $worst_data_pin -path_delay max -corner slow \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3
sta::redirect_file_end
puts [format "Worst SRAM read slack %+.3f ns, table and path in %s" $worst_slack $report_file]
