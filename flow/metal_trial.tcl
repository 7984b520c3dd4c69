# Metal-only trial on the final layout

set stage_input $::env(TRIAL_START)
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [file normalize [info script]]] incremental.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
set report_file $pnr_dir/4_trial.rpt
set drc_file $pnr_dir/4_trial_drc.rpt
set spef_file $pnr_dir/4_trial.spef
file delete -force $report_file $drc_file $pnr_dir/4_route.odb

# Time both modes on the extracted wires of the start
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $liberty_files(slow)
define_scene shift_fast -mode shift -liberty $liberty_files(fast)
puts "metal trial: extracting the wires of $stage_input"
extract_routed $spef_file
foreach mode {func shift} {
  set ::env(SJM_MODE) $mode
  set_mode $mode
  read_sdc $::env(SDC_FILE)
}

# Find the worst slack of a pin in both modes, setup at the slow corner and hold at the fast one
# An endpoint is reached with -to, any other pin with -through.
proc pin_slack {name check} {
  set pin [get_pins $name]
  set scenes [expr {$check eq "setup" ? {slow shift_slow} : {fast shift_fast}}]
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -to $pin -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scenes -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths] == 0} {
    return {}
  }
  return [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}

proc worst_slack_of {names check} {
  set slacks [lsearch -all -inline -not -exact [lmap name $names { pin_slack $name $check }] {}]
  if {[llength $slacks] == 0} {
    return {}
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc ns {slack} {
  if {$slack eq {}} {
    return untimed
  }
  return [format %.3f $slack]
}

# Places, distances and names
proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc microns {value} {
  return [format %.1f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Collect the unused spares of a kind, whose input is on a tie net and output open
proc unused_spares {block kind master} {
  set spares {}
  foreach inst [$block getInsts] {
    if {![regexp "^spare_c\\d+_r\\d+_${kind}_\\d+$" [$inst getName]]} continue
    if {[[$inst getMaster] getName] ne $master} {
      error "spare [$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [[$inst findITerm X] getNet] ne "NULL"} continue
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
    lappend spares [list $inst [center $inst]]
  }
  if {[llength $spares] == 0} {
    error "the layout has no unused spare of kind $kind"
  }
  puts "metal trial: [llength $spares] unused spares of kind $kind"
  return $spares
}

proc nearest_spare {spares place} {
  set best {}
  foreach spare $spares {
    set gap [distance $place [lindex $spare 1]]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list [lindex $spare 0] $gap]
    }
  }
  return $best
}

# Follow the static test controls through their buffers
# No net of these trees joins the trial, and no clock net either.
set test_nets {}
set frontier [lmap port {scan_en test_mode} { [$block findBTerm $port] getNet }]
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [dict exists $test_nets [$net getName]]} continue
  dict set test_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend frontier [$output getNet]
        }
      }
    }
  }
}
puts "metal trial: [dict size $test_nets] nets carry scan_en or test_mode"

# Pick the long net with the most wire among those of six loads or more on data pins
# The far half is the half of the loads farthest from the driver. A spare
# buffer must stand near their center, and they need setup slack for its delay.
set dbu [$block getDbUnitsPerMicron]
set buffer_spares [unused_spares $block buf sg13g2_buf_4]
set buffer_reach [expr {50 * $dbu}]
set buffer_setup_need 0.5
set control_pins {CLK GATE SCE RESET_B SET_B}
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} continue
  if {[dict exists $test_nets [$net getName]] || [$net getWire] eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {[llength $loads] < 6} continue
  set control 0
  foreach load $loads {
    if {[[$load getMTerm] getName] in $control_pins || [[$load getMTerm] getSigType] eq "CLOCK"} {
      set control 1
    }
  }
  if {!$control} {
    lappend candidates [list $net [[$net getWire] getLength]]
  }
}
set chosen_net {}
foreach candidate [lsort -integer -decreasing -index 1 $candidates] {
  lassign $candidate net length
  set driver [$net getFirstOutput]
  set origin [center [$driver getInst]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads [list $iterm [distance $origin [center [$iterm getInst]]]]
    }
  }
  set loads [lmap load [lsort -integer -index 1 $loads] { lindex $load 0 }]
  set far [lrange $loads [expr {[llength $loads] - [llength $loads] / 2}] end]
  set far_center [list \
    [expr {[tcl::mathop::+ {*}[lmap iterm $far { lindex [center [$iterm getInst]] 0 }]] / [llength $far]}] \
    [expr {[tcl::mathop::+ {*}[lmap iterm $far { lindex [center [$iterm getInst]] 1 }]] / [llength $far]}]]
  lassign [nearest_spare $buffer_spares $far_center] buffer gap
  if {$gap > $buffer_reach} continue
  set far_setup [worst_slack_of [lmap iterm $far { pin_name $iterm }] setup]
  if {$far_setup eq {} || $far_setup < $buffer_setup_need} continue
  set chosen_net [list $net $length $driver $loads $far $buffer $gap]
  break
}
if {$chosen_net eq {}} {
  error "no net of six loads or more has a spare buffer within [microns $buffer_reach] um of its far half"
}
lassign $chosen_net net length driver loads far buffer gap
set net_name [$net getName]
set far_names [lmap iterm $far { pin_name $iterm }]
set near_names [lmap iterm [lrange $loads 0 end-[llength $far]] { pin_name $iterm }]
set net_before [dict create \
  "far setup" [worst_slack_of $far_names setup] "far hold" [worst_slack_of $far_names hold] \
  "near setup" [worst_slack_of $near_names setup] "near hold" [worst_slack_of $near_names hold]]
puts "metal trial: net $net_name, [microns $length] um of wire, [llength $loads] loads, driven by [pin_name $driver]"
puts "metal trial: [llength $far] far loads go to [$buffer getName], [microns $gap] um from their center"

# Pick the hold endpoint with the least fast-corner hold slack, ample setup slack and a spare delay cell near it
# Only flip-flop data pins and SRAM write inputs are taken, since the delay
# cell goes on the pin's own branch, and none that the net change touches.
set delay_spares [unused_spares $block dly sg13g2_dlygate4sd3_1]
set delay_reach [expr {40 * $dbu}]
set delay_setup_need 2.0
set hold_paths [find_timing_paths -path_delay min -scenes {fast shift_fast} -group_path_count 2000 \
  -endpoint_path_count 1 -sort_by_slack]
set touched [concat [list $net_name] [lmap iterm $loads { [$iterm getInst] getName }]]
set chosen_endpoint {}
set seen {}
foreach path $hold_paths {
  set pin [get_property $path endpoint]
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} continue
  dict set seen $name 1
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} continue
  set pin_kind [[$iterm getMTerm] getName]
  if {$pin_kind ne "D" && ![regexp {^A_(DIN|ADDR)\[} $pin_kind]} continue
  set endpoint_net [$iterm getNet]
  if {$endpoint_net eq "NULL" || [$endpoint_net getName] in $touched || [[$iterm getInst] getName] in $touched} continue
  lassign [nearest_spare $delay_spares [center $iterm]] delay delay_gap
  if {$delay_gap > $delay_reach} continue
  set setup [pin_slack $name setup]
  if {$setup eq {} || $setup < $delay_setup_need} continue
  set chosen_endpoint [list $iterm $name [get_full_name [get_property $path startpoint]] $delay $delay_gap]
  break
}
if {$chosen_endpoint eq {}} {
  error "no hold endpoint with [format %.1f $delay_setup_need] ns of setup slack has a spare delay cell within [microns $delay_reach] um"
}
lassign $chosen_endpoint endpoint endpoint_name startpoint delay delay_gap
set path_before [dict create setup [pin_slack $endpoint_name setup] hold [pin_slack $endpoint_name hold]]
puts "metal trial: path from $startpoint to $endpoint_name on [[$endpoint getNet] getName], hold [ns [dict get $path_before hold]] ns, setup [ns [dict get $path_before setup]] ns"
puts "metal trial: [$delay getName] goes in front of it, [microns $delay_gap] um away"

# Record the start, and open an incremental global route
set cells_before [placement_snapshot $block]
set nets_before [net_signatures $block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Take a spare off its tie net and put it on a net of its own
# dont_touch is lifted on the spare and its tie net for the edit and set
# again once they are routed, so that no later step resizes or moves them.
set released {}
proc take_spare {spare input_net output_name} {
  set tie_net [[$spare findITerm A] getNet]
  foreach object [list $spare $tie_net] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend ::released $object
    }
  }
  [$spare findITerm A] disconnect
  [$spare findITerm A] connect $input_net
  set output_net [odb::dbNet_create [ord::get_db_block] $output_name]
  if {$output_net eq "NULL"} {
    error "cannot add net $output_name, which the layout already holds"
  }
  [$spare findITerm X] connect $output_net
  puts "metal trial: [$spare getName] leaves [$tie_net getName] with [expr {[llength [$tie_net getITerms]] - 1}] other inputs and takes [$input_net getName]"
  return $output_net
}

# Move the far loads behind the spare buffer
set buffered_net [take_spare $buffer $net ${net_name}_far]
foreach iterm $far {
  $iterm disconnect
  $iterm connect $buffered_net
}

# Put the spare delay cell in front of the hold endpoint
set endpoint_net [$endpoint getNet]
set delayed_net [take_spare $delay $endpoint_net [$endpoint_net getName]_delayed]
$endpoint disconnect
$endpoint connect $delayed_net

# Route the changed nets in metal alone
set routed [route_in_metal $block $nets_before $drc_file $pnr_dir/congestion_trial.rpt]
foreach object $released {
  $object setDoNotTouch 1
}
set changes [cell_changes $cells_before [placement_snapshot $block]]
set failures {}
foreach kind {added resized moved removed} {
  if {[llength [dict get $changes $kind]] > 0} {
    lappend failures "[llength [dict get $changes $kind]] cells $kind, such as [lindex [dict get $changes $kind] 0]"
  }
}
if {[dict get $routed router_violations] > 0} {
  lappend failures "[dict get $routed router_violations] router violations in $drc_file"
}
if {[dict get $routed antenna_nets] > 0} {
  lappend failures "[dict get $routed antenna_nets] nets over the antenna ratio"
}

# Time the changed nets on their new wires
puts "metal trial: extracting the changed wires"
extract_routed $spef_file
set net_after [dict create \
  "far setup" [worst_slack_of $far_names setup] "far hold" [worst_slack_of $far_names hold] \
  "near setup" [worst_slack_of $near_names setup] "near hold" [worst_slack_of $near_names hold]]
set path_after [dict create setup [pin_slack $endpoint_name setup] hold [pin_slack $endpoint_name hold]]
foreach {figures check} [list $net_after "far setup" $net_after "near setup" $path_after setup $path_after hold] {
  set slack [dict get $figures $check]
  if {$slack eq {} || $slack < 0} {
    lappend failures "$check slack [ns $slack] after the change"
  }
}
if {[dict get $path_after hold] ne {} && [dict get $path_after hold] <= [dict get $path_before hold]} {
  lappend failures "the delay cell left the hold slack of $endpoint_name at [ns [dict get $path_after hold]] ns"
}

# Write the report
set report [list "Metal-only trial on $stage_input, generated by flow/metal_trial.tcl" "" \
  "Long net: $net_name, [microns $length] um of wire, [llength $loads] loads, driven by [pin_name $driver]" \
  "  [$buffer getName] ([[$buffer getMaster] getName]) drives the [llength $far] far loads on ${net_name}_far, [microns $gap] um from their center:" \
  {*}[lmap name $far_names { format "    %s" $name }] \
  "Hold path: from $startpoint to $endpoint_name" \
  "  [$delay getName] ([[$delay getMaster] getName]) drives it on [$endpoint_net getName]_delayed, [microns $delay_gap] um away" "" \
  [format "%-26s %12s %12s" "Slack, worst of both modes" "Before (ns)" "After (ns)"]]
foreach check {"far setup" "far hold" "near setup" "near hold"} {
  lappend report [format "%-26s %12s %12s" "net, $check" [ns [dict get $net_before $check]] [ns [dict get $net_after $check]]]
}
foreach check {setup hold} {
  lappend report [format "%-26s %12s %12s" "endpoint, $check" [ns [dict get $path_before $check]] [ns [dict get $path_after $check]]]
}
lappend report "" "Setup at the slow corner, hold at the fast corner, on extracted wires." "" \
  "Cells added, resized, moved, removed (fill included): [join [lmap kind {added resized moved removed} { llength [dict get $changes $kind] }] {, }]" \
  "Nets rerouted: [llength [dict get $routed rerouted]] ([join [dict get $routed rerouted] {, }])" \
  "Nets given layer jumpers: [dict get $routed jumpered]" \
  "Router violations: [dict get $routed router_violations]" \
  "Antenna violations: [dict get $routed antenna_nets] nets" ""
if {[llength $failures] > 0} {
  lappend report "METAL TRIAL FAIL: [join $failures {, }]"
} else {
  lappend report "METAL TRIAL PASS"
}
set channel [open $report_file w]
puts $channel [join $report \n]
close $channel
puts [join $report \n]
if {[llength $failures] > 0} {
  error "the metal trial left [join $failures {, }]"
}

# Write the changed layout for the ECO stage
write_db $pnr_dir/4_route.odb
