# Port register clock check

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set skew_limit 0.143
if {[info exists ::env(PORT_SKEW_LIMIT)]} {
  set skew_limit $::env(PORT_SKEW_LIMIT)
}

# Read the routed design at the slow corner with its clock trees propagated
foreach liberty_file $liberty_files(slow) {
  read_liberty $liberty_file
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $pnr_dir/6_final.def
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Read the extracted wires back, since the timer ignores them until then
set spef_file $pnr_dir/port_clocks.spef
write_spef $spef_file
read_spef $spef_file

# Find the register behind each port, through buffers and hold delay cells only
proc port_register {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    if {$input} {
      set pins [lsearch -all -inline -not -exact [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : ""}
      }] {}]
    } else {
      set driver [$net getFirstOutput]
      set pins [expr {$driver eq "NULL" ? {} : [list $driver]}]
    }
    if {[llength $pins] != 1} {
      return ""
    }
    set inst [[lindex $pins 0] getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_sdfrbp*" $master]} {
      return [$inst getName]
    }
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_dlygate*" $master]} {
      return ""
    }
    set net [[$inst findITerm [expr {$input ? "X" : "A"}]] getNet]
  }
  return ""
}

# Measure the clock arrival at the registers of each port group
set failures 0
foreach {group patterns} {
  sample_in  {sample_in*}
  sample_out {sample_out*}
  skew       {skew_*}
  alarm      {alarm}
} {
  set arrivals {}
  foreach port [get_ports $patterns] {
    set register [port_register [get_full_name $port]]
    if {$register eq ""} {
      puts "FAIL $group: no register found behind [get_full_name $port]"
      incr failures
      continue
    }
    set clock_pin [get_pins "$register/CLK"]
    lappend arrivals [get_property $clock_pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    continue
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {$high - $low}]
  set verdict [expr {$spread <= $skew_limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "%s %-10s %3d registers, insertion delay %.3f ns mean, %.3f to %.3f ns, skew %.3f ns (limit %.3f)" \
    $verdict $group [llength $arrivals] $mean $low $high $spread $skew_limit]
}

if {$failures > 0} {
  puts "PORT CLOCKS FAIL: $failures misses"
  exit 1
}
puts "PORT CLOCKS PASS"
