# Block timing in an empty top

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
set view_dir $::env(TOP_VIEW_DIR)
set block_lef $view_dir/$top_name.lef
set block_libs [dict create slow $view_dir/${top_name}_func_slow.lib fast $view_dir/${top_name}_func_fast.lib]
set corners {slow fast}

set failures {}
proc miss {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

proc microns {value} {
  return [expr {$value / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc to_dbu {value} {
  return [expr {round($value * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Load both corners once, the block by its functional models
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [lindex $liberty_files($corner) 0]
  read_liberty -corner $corner [dict get $block_libs $corner]
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef

# Read the abstract: pins, supplies and obstructions by layer
set master [[ord::get_db] findMaster $top_name]
if {$master eq "NULL"} {
  error "$block_lef holds no macro $top_name"
}
puts [format "LEF: macro %s, %.2f x %.2f um, class %s" $top_name \
  [microns [$master getWidth]] [microns [$master getHeight]] [$master getType]]
set signal_layers_planned {Metal1 Metal2 Metal3 Metal4 Metal5}
set lef_directions [dict create]
set pin_layers [dict create]
set supply_pins {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins "$name on [join $layers {, }]"
    if {$layers ne "TopMetal1"} {
      miss "supply pin $name is on $layers, planned TopMetal1"
    }
    continue
  }
  dict set lef_directions $name [string tolower [$mterm getIoType]]
  foreach layer $layers {
    dict incr pin_layers $layer
  }
  if {[llength $layers] != 1 || $layers ni $signal_layers_planned} {
    miss "pin $name is on [join $layers {, }], planned one of Metal1 to Metal5"
  }
}
puts "LEF: [dict size $lef_directions] signal pins ([join [lmap {layer count} $pin_layers {string cat "$count on $layer"}] {, }])"
puts "LEF: supply pins [join $supply_pins {; }]"
set obstruction_layers {}
foreach box [$master getObstructions] {
  dict incr obstruction_layers [[$box getTechLayer] getName]
}
puts "LEF: obstructions [join [lmap {layer count} $obstruction_layers {string cat "$layer $count"}] {, }]"
foreach layer [concat $signal_layers_planned TopMetal1] {
  if {![dict exists $obstruction_layers $layer]} {
    miss "the abstract has no obstruction on $layer"
  }
}
if {[dict exists $obstruction_layers TopMetal2] || [dict exists $pin_layers TopMetal2]} {
  miss "the abstract uses TopMetal2, which belongs to the chip"
}
puts "LEF: not read by the timer: obstructions and antenna data, which only the router uses"

# Find the block's cell in the library of one corner
proc block_cell {corner} {
  set libraries [sta::liberty_library_iterator]
  set found ""
  while {[$libraries has_next]} {
    set library [$libraries next]
    if {[$library name] eq "${::top_name}_func_$corner"} {
      set found [$library find_liberty_cell $::top_name]
    }
  }
  $libraries finish
  if {$found eq ""} {
    error "no library ${::top_name}_func_$corner holds a cell $::top_name"
  }
  return $found
}

# Ports of the models that must carry arcs, by the clock that times them
set timed_inputs {
  clk     {sample_in*}
  cfg_clk {cfg_in_data* cfg_in_first cfg_in_valid cfg_out_ready}
}
set timed_outputs {
  clk     {sample_out* skew_* alarm}
  cfg_clk {cfg_in_ready cfg_out_data* cfg_out_first cfg_out_valid}
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Read the arcs of each model and hold them against the abstract
foreach corner $corners {
  set cell [block_cell $corner]
  set lib_directions [dict create]
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set members [list $port]
    if {[$port is_bus]} {
      set members {}
      set bits [$port member_iterator]
      while {[$bits has_next]} {
        lappend members [$bits next]
      }
      $bits finish
    }
    foreach member $members {
      if {[$member is_pwr_gnd]} continue
      dict set lib_directions [$member name] [sta::liberty_port_direction $member]
    }
  }
  $ports finish

  set misses {}
  dict for {name direction} $lef_directions {
    if {![dict exists $lib_directions $name]} {
      lappend misses "$name is in the LEF only"
    } elseif {[dict get $lib_directions $name] ne $direction} {
      lappend misses "$name is $direction in the LEF and [dict get $lib_directions $name] in Liberty"
    }
  }
  dict for {name direction} $lib_directions {
    if {![dict exists $lef_directions $name]} {
      lappend misses "$name is in Liberty only"
    }
  }
  foreach text [lrange $misses 0 4] {
    miss "$corner: $text"
  }
  puts "Liberty $corner: [dict size $lib_directions] pins, [llength $misses] that the LEF does not match"

  # Group the arcs by clock and kind
  set arcs [dict create]
  set kinds_by_pin [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    switch -- $role {
      setup - hold - recovery - removal {set kind $role}
      "Reg Clk to Q" {set kind clock-to-output}
      default {set kind $role}
    }
    set pin [[$arc_set to] name]
    set clock $pin
    if {[$arc_set from] ne "NULL"} {
      set clock [[$arc_set from] name]
    }
    dict set arcs $clock $kind $pin 1
    dict lappend kinds_by_pin $pin "$kind $clock"
  }
  dict for {clock kinds} $arcs {
    set counts [lmap {kind pins} $kinds {string cat "$kind [dict size $pins]"}]
    puts "Liberty $corner: arcs of $clock by pins: [join $counts {, }]"
  }

  # Check the functional interfaces
  foreach name [dict keys $lib_directions] {
    foreach {clock patterns} $timed_inputs {
      if {![matches_any $name $patterns]} continue
      foreach kind {setup hold} {
        if {![dict exists $arcs $clock $kind $name]} {
          miss "$corner: $name has no $kind check against $clock"
        }
      }
    }
    foreach {clock patterns} $timed_outputs {
      if {[matches_any $name $patterns] && ![dict exists $arcs $clock clock-to-output $name]} {
        miss "$corner: $name has no clock-to-output arc from $clock"
      }
    }
  }
  set untimed [lsort -dictionary [lmap name [dict keys $lib_directions] {
    expr {[dict exists $kinds_by_pin $name] ? [continue] : $name}
  }]]
  puts "Liberty $corner: pins with no arc, not timed at the top: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]"
}

# Read the block's clock tree delay from one model
# The top's clock is ideal, so the timer takes this delay off the block's
# arcs, as if a chip tree reached the top's registers at the block's insertion delay.
proc clock_tree_delays {corner} {
  set handle [open [dict get $::block_libs $corner]]
  set text [read $handle]
  close $handle
  set start [string first {pin("clk")} $text]
  set end [string first {pin(} $text [expr {$start + 1}]]
  set clock_pin [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {$start < 0 || ![regexp "timing_type : $kind;\[^v\]*values\\(\"(\[0-9.\]+)" $clock_pin match value]} {
      miss "$corner: clk has no $kind arc"
      set value 0.0
    }
    lappend values $value
  }
  return $values
}

# Place the block in an empty top
read_verilog $::env(TOP_NETLIST)
link_design sjm_empty_top
set margin 100.0
set die_width [expr {[microns [$master getWidth]] + 2 * $margin}]
set die_height [expr {[microns [$master getHeight]] + 2 * $margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 10 10 [expr {$die_width - 10}] [expr {$die_height - 10}]] -site $site_name
set block [ord::get_db_block]
set block_inst [$block findInst u_block]
$block_inst setOrigin [to_dbu $margin] [to_dbu $margin]
$block_inst setPlacementStatus FIRM

# Put each register 20 um outside the block's pin that it serves
foreach {register pin offset} {u_launch sample_in\[0\] -20.0 u_capture sample_out\[0\] 20.0} {
  set pin_box [[$block_inst findITerm $pin] getBBox]
  set x [expr {($offset < 0 ? [$pin_box xMin] : [$pin_box xMax]) + [to_dbu $offset]}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set inst [$block findInst $register]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "Top: %s placed at (%.2f, %.2f) um, beside u_block/%s" $register [microns $x] [microns $y] $pin]
}

# Estimate the top's wires from the placement
set_wire_rc -signal -layer Metal3
estimate_parasitics -placement

# Clock the top ideally, at the block's period and uncertainty
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set top_registers [get_cells {u_launch u_capture}]
set_timing_derate -early 0.95 -cell_delay $top_registers
set_timing_derate -late 1.05 -cell_delay $top_registers
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Time one path into the block and one out of it at each corner
set results {}
foreach corner $corners {
  puts [format "Top %s: clock tree delay of the block %.3f to %.3f ns" $corner {*}[clock_tree_delays $corner]]
  foreach {path arguments} {
    into_block  {-to u_block/sample_in[0]}
    out_of_block {-through u_block/sample_out[0] -to u_capture/D}
  } {
    foreach {check side} {setup max hold min} {
      set ends [find_timing_paths {*}$arguments -path_delay $side -corner $corner]
      if {[llength $ends] == 0} {
        miss "$corner: no $check check on the path $path"
        lappend results [list $corner $path $check none]
        continue
      }
      set slack [get_property [lindex $ends 0] slack]
      lappend results [list $corner $path $check [format %.3f $slack]]
      if {$slack < 0} {
        miss "$corner: $check slack of $path is [format %.3f $slack] ns"
      }
      report_checks {*}$arguments -path_delay $side -corner $corner -format full
    }
  }
}

# Report the slack table and the verdict
puts [format "%-6s %-13s %-6s %s" corner path check "slack (ns)"]
foreach row $results {
  puts [format "%-6s %-13s %-6s %s" {*}$row]
}
if {[llength $failures] > 0} {
  puts "TOP TIMING FAIL: [llength $failures] problems, the first: [lindex $failures 0]"
  exit 1
}
puts "TOP TIMING PASS: both functional models and the abstract read, every path met at [join $corners { and }]"
exit 0
