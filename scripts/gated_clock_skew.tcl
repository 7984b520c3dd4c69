# Skew of the clock branches behind named clock gates
#
# Reads a routed layout at the slow corner with its clock trees propagated,
# extracts its wires, and for each clock gate named in GATES reports the
# clock arrival at every register behind it (the latest rising arrival, with
# the late derate, and the same with the derate taken out), their spread,
# and the leaf buffers that give the earliest and the latest arrival. The first
# row, clk, gives the same for the registers on the core clock's tree outside
# every gate (macros left out), against which each branch is balanced.
# The spread without derate is the branch's skew as the tree builds it; the
# derated one adds on-chip variation on the whole insertion delay, most of
# which a path between two registers of one branch takes back as clock
# reconvergence pessimism.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set def_file $::env(SKEW_DEF)
set report_file $::env(SKEW_REPORT)
set gates $::env(GATES)

foreach liberty_file $liberty_files(slow) {
  read_liberty $liberty_file
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spef_file [file rootname $report_file].spef
write_spef $spef_file
read_spef $spef_file

# Registers behind a gate, through clock buffers, with the leaf that drives each
# The name clk stands for the core clock's port, whose registers are taken up to
# the clock gates, which are left out.
proc gated_sinks {gate} {
  set block [ord::get_db_block]
  if {$gate eq "clk"} {
    set start [[$block findBTerm clk] getNet]
  } else {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      error "No clock gate $gate in the layout"
    }
    set start [[$inst findITerm GCLK] getNet]
  }
  set sinks {}
  set frontier [list $start]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
          lappend next [[$load findITerm X] getNet]
        } elseif {$master eq $::clock_gate_cell || [[$load getMaster] isBlock]} {
          continue
        } else {
          set driver [[$net getFirstOutput] getInst]
          lappend sinks [list "[$load getName]/[[$iterm getMTerm] getName]" [$driver getName]]
        }
      }
    }
    set frontier $next
  }
  return $sinks
}

# GATES=all takes every clock gate that drives a register
if {$gates eq "all"} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] < 2} continue
    lappend gates [$inst getName]
  }
}
# The registers of the core clock's own tree come first, for comparison
set gates [linsert $gates 0 clk]

set out [open $report_file w]
puts $out "# Clock arrival behind each named clock gate, slow corner, extracted wires of $def_file"
puts $out "# gate sinks leaves latest_ns earliest_ns spread_ns spread_without_derate_ns latest_leaf earliest_leaf"
set late_derate 1.05
foreach gate $gates {
  set sinks [gated_sinks $gate]
  if {![llength $sinks]} {
    error "Clock gate $gate drives no register"
  }
  set rows {}
  set leaves {}
  foreach sink $sinks {
    lassign $sink pin_name leaf
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    lappend rows [list $arrival $leaf $pin_name]
    dict set leaves $leaf 1
  }
  set rows [lsort -real -index 0 $rows]
  lassign [lindex $rows 0] early early_leaf
  lassign [lindex $rows end] late late_leaf
  set spread [expr {$late - $early}]
  puts $out [format "%s %d %d %.4f %.4f %.4f %.4f %s %s" $gate [llength $rows] [dict size $leaves] \
    $late $early $spread [expr {$spread / $late_derate}] $late_leaf $early_leaf]
}
close $out
puts "gated clock skew: [llength $gates] gates, report $report_file"
