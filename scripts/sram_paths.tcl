# SRAM paths of a routed layout
#
# Reads SRAM_DEF with the kit's libraries at the slow and the fast corner, extracts
# its wires with the kit's rules, takes the constraints of SJM_MODE and SJM_GRADE,
# and writes to SRAM_REPORT: the clock arrival at each SRAM's clock pin and at its
# read registers (slow corner, late), the worst read path with its clock paths
# expanded (the SRAM's access, the wire to the register and its setup), and the
# worst setup and hold slack into the SRAMs' inputs at both corners.

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach liberty_file $liberty_files($corner) {
    read_liberty -corner $corner $liberty_file
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(SRAM_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
set spef_file $::env(SRAM_REPORT).spef
write_spef $spef_file
read_spef $spef_file

set report [open $::env(SRAM_REPORT) w]
puts $report "SRAM paths of $::env(SRAM_DEF), mode $::env(SJM_MODE), grade $::env(SJM_GRADE), extracted wires"
puts $report ""
puts $report "Clock arrival at the slow corner, late (ns)"
puts $report [format "%-48s %8s %8s %8s %8s" sram sram_clk reg_min reg_max reg_less_sram]
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $sram_master_pattern [[$inst getMaster] getName]]} {
    lappend macros [$inst getName]
  }
}
if {[llength $macros] != 8} {
  error "[llength $macros] SRAMs found, not 8"
}
# The read registers of an SRAM: the flip-flops that each A_DOUT bit reaches
# through buffers and inverters alone
proc read_registers {macro} {
  set inst [[ord::get_db_block] findInst $macro]
  set registers {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set nets [list [$iterm getNet]]
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} continue
          set cell [$load getInst]
          set master [[$cell getMaster] getName]
          if {[string match sg13g2_*dfrbp* $master]} {
            lappend registers [$cell getName]
          } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            foreach output [$cell getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $registers]
}

foreach macro $macros {
  set clock_pin [get_pins $macro/A_CLK]
  set sram_arrival [get_property $clock_pin arrival_max_rise]
  set arrivals {}
  foreach register [read_registers $macro] {
    lappend arrivals [get_property [get_pins $register/CLK] arrival_max_rise]
  }
  if {[llength $arrivals] != 32} {
    error "$macro: [llength $arrivals] read registers found, not 32"
  }
  set arrivals [lsort -real $arrivals]
  puts $report [format "%-48s %8.3f %8.3f %8.3f %8.3f" [string map {\\ ""} $macro] $sram_arrival \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals 0] - $sram_arrival}]]
}

puts $report ""
puts $report "Worst setup and hold slack by side and corner (ns)"
set read_pins [get_pins -hierarchical */A_DOUT*]
set write_pins [get_pins -hierarchical {*/A_DIN* */A_ADDR* */A_MEN */A_WEN */A_REN */A_BM* */A_DLY}]
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    # A search frees the paths of the one before, so each is read at once
    foreach {side options} [list read [list -through $read_pins] write [list -to $write_pins]] {
      set path_end [lindex [find_timing_paths {*}$options -path_delay $delay -corner $corner] 0]
      if {$path_end eq ""} {
        error "No $side $check path at the $corner corner"
      }
      puts $report [format "%-6s %-6s %-6s %8.3f  %s" $side $corner $check [get_property $path_end slack] \
        [string map {\\ ""} [get_full_name [get_property $path_end endpoint]]]]
    }
  }
}
close $report

# The worst read path at the slow corner and the worst write hold at the fast corner, in full
set handle [open $::env(SRAM_REPORT) a]
puts $handle ""
close $handle
sta::redirect_file_append_begin $::env(SRAM_REPORT)
report_checks -through $read_pins -path_delay max -corner slow -format full_clock_expanded -fields {slew cap} -digits 3
report_checks -to $write_pins -path_delay min -corner fast -format full_clock_expanded -fields {slew cap} -digits 3
sta::redirect_file_end
file delete $spef_file
puts "Wrote $::env(SRAM_REPORT)"
