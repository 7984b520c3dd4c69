# Clock tree report

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set def_file $::env(TREE_DEF)
set report_file $::env(TREE_REPORT)

# Read the layout at the slow corner
foreach liberty_file $liberty_files(slow) {
  read_liberty $liberty_file
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
source $flow_dir/wire_rc.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Time the tree on the routed wires if there are any, else on estimates
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  set spef_file [file rootname $report_file].spef
  write_spef $spef_file
  read_spef $spef_file
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}

# Walk a clock from its port through buffers and clock gates
# Each sink is a clock pin of a flip-flop or a macro. Depth counts the cells
# between the port and the sink, clock gates included.
proc walk_clock {port_name} {
  global block depth_of_sink cells_at_level fanout_at_level gates buffers_by_master
  set start [[$block findBTerm $port_name] getNet]
  set frontier [list [list $start 0]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net level
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "sg13g2_buf_*" $master]} {
          dict incr buffers_by_master $master
          dict lappend cells_at_level [expr {$level + 1}] $master
          lappend next [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
        } elseif {$master eq "sg13g2_slgcp_1"} {
          if {[$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
          incr gates
          dict lappend cells_at_level [expr {$level + 1}] $master
          lappend next [list [[$inst findITerm GCLK] getNet] [expr {$level + 1}]]
        } else {
          dict lappend depth_of_sink $level [$inst getName]
        }
      }
      if {$level > 0} {
        dict lappend fanout_at_level $level $loads
      }
    }
    set frontier $next
  }
}

set report [open $report_file w]
proc say {text} {
  puts $::report $text
  puts $text
}
say "Clock tree report of $def_file, slow corner, $wires"

foreach clock_port {clk cfg_clk} {
  set depth_of_sink {}
  set cells_at_level {}
  set fanout_at_level {}
  set buffers_by_master {}
  set gates 0
  walk_clock $clock_port

  set sinks 0
  dict for {level names} $depth_of_sink {
    incr sinks [llength $names]
  }
  set buffers 0
  dict for {master count} $buffers_by_master {
    incr buffers $count
  }
  say ""
  say "Clock $clock_port: $sinks sinks, $buffers buffers, $gates clock gates"
  foreach master [lsort [dict keys $buffers_by_master]] {
    say [format "  %-20s %6d" $master [dict get $buffers_by_master $master]]
  }
  say [format "  %-6s %8s %8s %10s" level cells sinks "mean fanout"]
  set levels [lsort -integer [lsort -unique [concat [dict keys $cells_at_level] [dict keys $depth_of_sink]]]]
  foreach level $levels {
    set cells [expr {[dict exists $cells_at_level $level] ? [llength [dict get $cells_at_level $level]] : 0}]
    set level_sinks [expr {[dict exists $depth_of_sink $level] ? [llength [dict get $depth_of_sink $level]] : 0}]
    set fanout "-"
    if {[dict exists $fanout_at_level $level]} {
      set counts [dict get $fanout_at_level $level]
      set fanout [format %.2f [expr {double([tcl::mathop::+ {*}$counts]) / [llength $counts]}]]
    }
    say [format "  %-6d %8d %8d %10s" $level $cells $level_sinks $fanout]
  }

  # Insertion delay and skew at the sinks
  set arrivals {}
  dict for {level names} $depth_of_sink {
    foreach name $names {
      set inst [$block findInst $name]
      foreach pin_name {CLK A_CLK} {
        if {[$inst findITerm $pin_name] ne "NULL"} {
          set pin [get_pins $name/$pin_name]
          lappend arrivals [get_property $pin arrival_max_rise]
          break
        }
      }
    }
  }
  set arrivals [lsort -real [lsearch -all -inline -not -exact $arrivals INF]]
  if {[llength $arrivals]} {
    say [format "  insertion delay %.3f to %.3f ns, spread %.3f ns" [lindex $arrivals 0] [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
}

close $report
