# Global-route grid and self-test bus

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/sram_reads.tcl
set sequencer_pattern {^u_self_test\.}

# Stop on a database that is missing or cannot be read
set database $::env(CONGESTION_DB)
set dump_file $::env(CONGESTION_DUMP)
set free_run [expr {[info exists ::env(CONGESTION_FREE)] && $::env(CONGESTION_FREE) eq "1"}]
if {![file isfile $database] || ![file readable $database]} {
  error "$database is missing or cannot be read"
}
puts "macro_edge_congestion: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Take the signal layers of the flow
regexp {^(\w+)-(\w+)$} $signal_layers match lowest_layer highest_layer
set lowest_level [[$tech findLayer $lowest_layer] getRoutingLevel]
set highest_level [[$tech findLayer $highest_layer] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest_level && $level <= $highest_level} {
    lappend layers $layer
  }
}

# Route one net alone for the free capacity
# The grid then holds only the tracks that blockages, supply straps and the
# layer adjustments take. A database routed before would keep its routes in
# the grid, so only one without a global route is accepted here. The net's
# pins must share one gcell of the routed database's grid, so that its route
# takes no gcell edge.
set grid [$block getGCellGrid]
if {$free_run} {
  if {$grid ne "NULL"} {
    error "$database holds a global route already, so its grid cannot give the free capacity"
  }
  set routed_grid [open $::env(CONGESTION_GRID)]
  while {[gets $routed_grid line] >= 0} {
    if {[regexp {^grid_([xy]) (.*)$} $line match axis values]} {
      set origin($axis) [expr {round([lindex $values 0] * $dbu)}]
      set pitch($axis) [expr {round(([lindex $values 1] - [lindex $values 0]) * $dbu)}]
    }
  }
  close $routed_grid
  if {![info exists pitch(x)] || ![info exists pitch(y)]} {
    error "$::env(CONGESTION_GRID) gives no gcell grid"
  }
  set short_net ""
  set shortest ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < 2} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    if {($x0 - $origin(x)) / $pitch(x) != ($x1 - $origin(x)) / $pitch(x)} continue
    if {($y0 - $origin(y)) / $pitch(y) != ($y1 - $origin(y)) / $pitch(y)} continue
    set span [expr {$x1 - $x0 + $y1 - $y0}]
    if {$shortest eq "" || $span < $shortest} {
      set short_net [$net getName]
      set shortest $span
    }
  }
  if {$short_net eq ""} {
    error "$database has no signal net within one gcell to route alone"
  }
  puts "macro_edge_congestion: routing $short_net alone, its pins [microns $shortest] um apart"
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set_nets_to_route [list $short_net]
  global_route
  set grid [$block getGCellGrid]
} elseif {$grid eq "NULL"} {
  error "$database holds no global route"
}

# Write the grid, a line a layer and gcell row
file mkdir [file dirname $dump_file]
set out [open $dump_file w]
puts $out "database $database"
puts $out "kind [expr {$free_run ? "free" : "routed"}]"
puts $out "die [box_microns [$block getDieArea]]"
puts $out "core [box_microns [$block getCoreArea]]"
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
puts $out "grid_x [lmap value $grid_x {microns $value}]"
puts $out "grid_y [lmap value $grid_y {microns $value}]"
set total_usage 0
foreach layer $layers {
  set name [$layer getName]
  puts $out "layer $name [$layer getDirection]"
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set capacities {}
    set usages {}
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      lappend capacities [expr {int([$grid getCapacity $layer $column $row])}]
      lappend usages [expr {int([$grid getUsage $layer $column $row])}]
    }
    puts $out "capacity $name $row $capacities"
    puts $out "usage $name $row $usages"
    set total_usage [expr {$total_usage + [tcl::mathop::+ {*}$usages]}]
  }
}
if {$total_usage == 0} {
  close $out
  error "$database has an empty global-route grid"
}
puts "macro_edge_congestion: [llength $grid_x] x [llength $grid_y] gcells on [llength $layers] layers"
if {$free_run} {
  close $out
  puts "macro_edge_congestion: wrote $dump_file"
  exit
}

# Record each SRAM with the edge of its A_DOUT and A_BIST pins
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts $out "read_register_depth [microns [expr {$read_register_rows * $site_height}]]"
set macros {}
foreach inst [$block getInsts] {
  if {[string match $sram_master_pattern [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  close $out
  error "$database holds no SRAM macro ($sram_master_pattern)"
}
foreach macro $macros {
  set edges {}
  foreach pin [$macro getITerms] {
    if {[regexp {^A_(DOUT|BIST_)} [[$pin getMTerm] getName]]} {
      lappend edges [pin_edge $macro $pin]
    }
  }
  set edges [lsort -unique $edges]
  if {[llength $edges] != 1} {
    error "[$macro getName] has A_DOUT and A_BIST pins on edges $edges"
  }
  puts $out "macro [$macro getName] [$macro getOrient] [box_microns [$macro getBBox]] $edges"
}

# Record the placement keep-outs
foreach blockage [$block getBlockages] {
  puts $out "blockage [box_microns [$blockage getBBox]]"
}

# Sort every A_BIST pin by what drives it
# A pin on the macro's own A_CLK net is a clock pin, one driven by a cell
# without inputs is tied, and any other is driven by the test bus.
proc signal_inputs {cell} {
  set inputs {}
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set pin_count 0
set bus_nets {}
set tie_nets {}
foreach macro $macros {
  set clock_net [[$macro findITerm A_CLK] getNet]
  foreach pin [$macro getITerms] {
    set pin_name [[$pin getMTerm] getName]
    if {![string match A_BIST_* $pin_name]} continue
    incr pin_count
    set net [$pin getNet]
    if {$net eq "NULL"} {
      set kind open
      set net_name -
    } else {
      set net_name [$net getName]
      set source [driver $net]
      if {$net eq $clock_net} {
        set kind clock
      } elseif {$source ne "NULL" && [llength [signal_inputs [$source getInst]]] == 0} {
        set kind tied
        lappend tie_nets $net
      } else {
        set kind bus
        lappend bus_nets $net
      }
    }
    puts $out "bist_pin [$macro getName] $pin_name $kind $net_name"
  }
}
puts "macro_edge_congestion: $pin_count A_BIST pins on [llength $macros] macros"

# Follow the bus back through repeaters to the cells that drive it
# A repeater is a cell with one signal input and one output and no clock,
# such as the buffers, inverters and delay cells of timing repair.
set queue [lsort -unique $bus_nets]
set tree_nets {}
set repeaters {}
set sources {}
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[lsearch -exact $tree_nets $net] >= 0} continue
  lappend tree_nets $net
  set source [driver $net]
  if {$source eq "NULL"} continue
  set cell [$source getInst]
  set inputs [signal_inputs $cell]
  set master [$cell getMaster]
  if {[llength $inputs] == 1 && [$master findMTerm CLK] eq "NULL"} {
    lappend repeaters [$cell getName]
    set input_net [[lindex $inputs 0] getNet]
    if {$input_net ne "NULL"} {
      lappend queue $input_net
    }
  } else {
    lappend sources $cell
  }
}
set sources [lsort -unique $sources]
foreach cell $sources {
  puts $out "bus_source [$cell getName] [[$cell getMaster] getName] [box_microns [$cell getBBox]]"
}
puts $out "bus_repeaters [llength [lsort -unique $repeaters]]"

# Measure the global routes of the bus, its repeater trees and the tie nets
set measured [lsort -unique [concat $tree_nets $tie_nets]]
set roles {}
foreach net $tree_nets {
  dict set roles [$net getName] bus
}
foreach net $tie_nets {
  dict set roles [$net getName] tied
}
set length_file [file rootname $dump_file]_lengths.txt
file delete $length_file
if {[llength $measured] > 0} {
  report_wire_length -net [lmap net $measured {$net getName}] -global_route -file $length_file
  set lengths [open $length_file]
  set measured_count 0
  while {[gets $lengths line] >= 0} {
    if {[regexp {^grt: (\S+) ([0-9.]+) (\d+)} $line match name length pins]} {
      if {![dict exists $roles $name]} {
        error "the wire length report names $name, which was not asked for"
      }
      puts $out "net [dict get $roles $name] $name $length $pins"
      incr measured_count
    }
  }
  close $lengths
  if {$measured_count != [llength $measured]} {
    error "the wire length report gives $measured_count of [llength $measured] nets"
  }
}

# Locate the self-test sequencer by its cells
set cells 0
foreach inst [$block getInsts] {
  if {![regexp $sequencer_pattern [$inst getName]]} continue
  set box [$inst getBBox]
  set master [$inst getMaster]
  set flop [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm Q] ne "NULL"}]
  puts $out "sequencer_cell [$inst getName] [microns [expr {([$box xMin] + [$box xMax]) / 2}]]\
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $flop"
  incr cells
}
close $out
puts "macro_edge_congestion: [llength $tree_nets] bus nets, [llength $tie_nets] tie nets, $cells sequencer cells"
puts "macro_edge_congestion: wrote $dump_file"
