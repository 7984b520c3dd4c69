# Engineering change on the routed design

set stage_input $::env(PNR_DIR)/4_route.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir incremental.tcl]
set spef_file $pnr_dir/5_eco.spef
set drc_file $pnr_dir/5_eco_drc.rpt
set report_file $pnr_dir/5_eco.rpt
file delete -force $spef_file [file rootname $spef_file]_slow.spef [file rootname $spef_file]_fast.spef \
  $drc_file $report_file $pnr_dir/5_eco.odb

# Mode, corner, check and scene of each reported slack
set timing_checks {
  func  slow setup slow
  func  slow hold  slow
  func  fast setup fast
  func  fast hold  fast
  shift slow setup shift_slow
  shift slow hold  shift_slow
  shift fast setup shift_fast
  shift fast hold  shift_fast
}

# Collect worst and total negative slack of each check, and limit violations
proc timing_figures {} {
  set figures {}
  foreach {mode corner check scene} $::timing_checks {
    set side [expr {$check eq "setup" ? "-max" : "-min"}]
    dict set figures "$mode $corner $check" \
      [list [worst_slack $side -scene $scene] [total_negative_slack $side -scene $scene]]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  return $figures
}

# List the checks whose worst slack lies below the given margins
proc timing_misses {figures setup_margin hold_margin} {
  set misses {}
  foreach {mode corner check scene} $::timing_checks {
    set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
    set slack [lindex [dict get $figures "$mode $corner $check"] 0]
    if {$slack < $margin} {
      lappend misses [format "%s %s %s %.4f ns" $mode $corner $check $slack]
    }
  }
  return $misses
}

# List the slew, capacitance and fanout limits that are broken
proc limit_misses {figures} {
  set misses {}
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures $limit] > 0} {
      lappend misses "$limit [dict get $figures $limit] pins"
    }
  }
  return $misses
}

# Tabulate slack before and after
proc slack_table {before after} {
  set lines [list [format "%-6s %-6s %-6s %12s %12s %12s %12s" \
    Mode Corner Check "Before (ns)" "After (ns)" "TNS before" "TNS after"]]
  foreach {mode corner check scene} $::timing_checks {
    lassign [dict get $before "$mode $corner $check"] slack_before tns_before
    lassign [dict get $after "$mode $corner $check"] slack_after tns_after
    lappend lines [format "%-6s %-6s %-6s %12.3f %12.3f %12.3f %12.3f" \
      $mode $corner $check $slack_before $slack_after $tns_before $tns_after]
  }
  lappend lines ""
  foreach limit {slew capacitance fanout} {
    lappend lines [format "%s violations: %d before, %d after" \
      [string totitle $limit] [dict get $before $limit] [dict get $after $limit]]
  }
  return $lines
}

# Name the endpoints below the margins and the pins over a limit
proc miss_details {setup_margin hold_margin limits_file} {
  set lines {}
  foreach {mode corner check scene} $::timing_checks {
    set margin [expr {$check eq "setup" ? $setup_margin : $hold_margin}]
    set paths [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -scenes $scene \
      -slack_max $margin -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
    foreach path [lrange $paths 0 19] {
      lappend lines [format "  %-6s %-6s %-6s %8.3f ns  %s" $mode $corner $check \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  sta::redirect_file_begin $limits_file
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  sta::redirect_file_end
  set channel [open $limits_file]
  foreach line [split [read $channel] \n] {
    if {[string trim $line] ne ""} {
      lappend lines "  $line"
    }
  }
  close $channel
  return $lines
}

# Write the report with its verdict, and stop on any failure
proc finish_report {report failures} {
  if {[llength $failures] > 0} {
    lappend report "ECO FAIL: [join $failures {, }]"
  } else {
    lappend report "ECO PASS"
  }
  set channel [open $::report_file w]
  puts $channel [join $report \n]
  close $channel
  puts [join $report \n]
  if {[llength $failures] > 0} {
    error "the ECO left [join $failures {, }]"
  }
}

# Note the checks that meet the bar of a metal-only change but not the normal margins
proc below_normal_margins {figures} {
  set below [timing_misses $figures $::normal_eco_setup_margin $::normal_eco_hold_margin]
  if {[llength $below] == 0} {
    return [list [format "Every check meets the normal margins (setup %.3f ns, hold %.3f ns)" \
      $::normal_eco_setup_margin $::normal_eco_hold_margin]]
  }
  return [list "Below the normal margins, with no violation: [join $below {, }]"]
}

# A metal-only change is judged against the taped-out start
# The cells must be those of the start, fill included, and every net whose
# connections differ from the start's is routed again here, whether or not
# the patch routed it, together with any antenna left on the input.
set metal_report {}
set metal_rerouted {}
if {$eco_metal_only} {
  if {![info exists ::env(ECO_FROZEN_START)] || ![file exists $::env(ECO_FROZEN_START)]} {
    error "a metal-only ECO needs ECO_FROZEN_START, the DEF of the taped-out start"
  }
  set frozen_start $::env(ECO_FROZEN_START)
  set changed_nets [compare_with_start $frozen_start $pnr_dir/5_eco_input]
  set antenna_input [check_antennas]
  lappend metal_report "Metal only, against $frozen_start: no cell added, moved, resized or removed, fill included" \
    "Nets whose connections differ from the start: [llength $changed_nets]" \
    "Antenna violations on the input: $antenna_input nets" ""
  if {[llength $changed_nets] > 0 || $antenna_input > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    set routed [route_nets_in_metal $block $changed_nets $drc_file $pnr_dir/congestion_eco.rpt]
    set metal_rerouted [dict get $routed rerouted]
    lappend metal_report "Nets rerouted: [llength $metal_rerouted]" \
      "Nets given layer jumpers: [dict get $routed jumpered]" \
      "Router violations: [dict get $routed router_violations]" \
      "Antenna violations: [dict get $routed antenna_nets] nets" ""
    set failures {}
    if {[dict get $routed router_violations] > 0} {
      lappend failures "[dict get $routed router_violations] router violations in $drc_file"
    }
    if {[dict get $routed antenna_nets] > 0} {
      lappend failures "[dict get $routed antenna_nets] nets over the antenna ratio, which layer jumpers did not mend"
    }
    if {[llength $failures] > 0} {
      finish_report [concat [list "ECO report of $stage_input, generated by flow/eco.tcl" ""] $metal_report] $failures
    }
  }

  # Stop only where sign-off would fail, unless margins are given
  # The margins of the normal setting guard what its own repair changes,
  # and a metal-only stage repairs nothing.
  foreach {variable name} {eco_setup_margin ECO_SETUP_MARGIN eco_hold_margin ECO_HOLD_MARGIN} {
    set normal_$variable [set $variable]
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      set $variable 0.0
    }
  }
}

# Read both modes' constraints after the extracted wires
# The port budgets count from the mean clock arrival, which the constraints
# measure when they are read, so the wires must be known by then. The first
# mode takes over the corners of the setup and the second gets its own.
# Both stay loaded, so every report and repair sees both modes.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $liberty_files(slow)
define_scene shift_fast -mode shift -liberty $liberty_files(fast)
puts "Extracting the routed wires"
extract_routed $spef_file
foreach mode {func shift} {
  set ::env(SJM_MODE) $mode
  set_mode $mode
  read_sdc $::env(SDC_FILE)
}

# Find what misses the ECO margins
set before [timing_figures]
set timing_misses [timing_misses $before $eco_setup_margin $eco_hold_margin]
set limit_misses [limit_misses $before]
set report [list "ECO report of $stage_input, generated by flow/eco.tcl" \
  [format "Margins: setup %.3f ns, hold %.3f ns, on extracted wires" $eco_setup_margin $eco_hold_margin] ""]

lappend report {*}$metal_report

# Pass the database on unchanged when nothing misses
if {[llength $timing_misses] == 0 && [llength $limit_misses] == 0 && [llength $metal_rerouted] == 0} {
  lappend report "Nothing to fix: every check meets its margin and no limit is broken." ""
  lappend report [format "%-6s %-6s %-6s %12s %12s" Mode Corner Check "Slack (ns)" "TNS (ns)"]
  foreach {mode corner check scene} $timing_checks {
    lassign [dict get $before "$mode $corner $check"] slack tns
    lappend report [format "%-6s %-6s %-6s %12.3f %12.3f" $mode $corner $check $slack $tns]
  }
  lappend report "" [format "Limit violations: slew %d, capacitance %d, fanout %d" \
    [dict get $before slew] [dict get $before capacitance] [dict get $before fanout]] ""
  if {$eco_metal_only} {
    lappend report {*}[below_normal_margins $before]
  }
  finish_report $report {}
  file copy -force $stage_input $pnr_dir/5_eco.odb
  file mtime $pnr_dir/5_eco.odb [clock seconds]
  puts "Wrote $pnr_dir/5_eco.odb, a copy of $stage_input"
  exit
}

# Stop a metal-only change on any miss, which no repair may mend
# Repair would add or resize cells, so each miss is listed for a change by
# hand with spare cells, and the database is not passed on.
if {$eco_metal_only && [llength [concat $timing_misses $limit_misses]] > 0} {
  lappend report "Misses, not repaired: [join [concat $timing_misses $limit_misses] {, }]" "" \
    "Endpoints below the margins (20 worst of each check) and pins over a limit:" \
    {*}[miss_details $eco_setup_margin $eco_hold_margin $pnr_dir/5_eco_limits.rpt] ""
  finish_report $report [concat $timing_misses $limit_misses]
}

# Pass on a metal-only change that meets every bar
# The cells are compared with the start once more before the database is written.
if {$eco_metal_only} {
  lappend report [format "%-6s %-6s %-6s %12s %12s" Mode Corner Check "Slack (ns)" "TNS (ns)"]
  foreach {mode corner check scene} $timing_checks {
    lassign [dict get $before "$mode $corner $check"] slack tns
    lappend report [format "%-6s %-6s %-6s %12.3f %12.3f" $mode $corner $check $slack $tns]
  }
  lappend report "" [format "Limit violations: slew %d, capacitance %d, fanout %d" \
    [dict get $before slew] [dict get $before capacitance] [dict get $before fanout]] \
    {*}[below_normal_margins $before] ""
  compare_with_start $frozen_start $pnr_dir/5_eco_output
  finish_report $report {}
  write_db $pnr_dir/5_eco.odb
  exit
}
puts "ECO misses: [join [concat $timing_misses $limit_misses] {, }]"

# Take out the fill and open an incremental global route
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set cells_before [placement_snapshot $block]
set nets_before [net_signatures $block]
global_route -start_incremental

# Repair limits, then setup, then hold, each only where it misses
if {[llength $limit_misses] > 0} {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
if {[lsearch -glob $timing_misses "* setup *"] >= 0} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[lsearch -glob $timing_misses "* hold *"] >= 0} {
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
}

# Legalize the new and resized cells around the others
# Every cell that kept its master and place is locked, so that the
# legalizer cannot shift neighbours whose wires are to stay.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Sort the cells into added, resized, moved and removed
set cells_after [placement_snapshot $block]
set added {}
set resized {}
set moved {}
dict for {name cell} $cells_after {
  if {![dict exists $cells_before $name]} {
    dict incr added [lindex $cell 0]
  } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $cell 0]} {
    dict incr resized "[lindex [dict get $cells_before $name] 0] to [lindex $cell 0]"
  } elseif {[dict get $cells_before $name] ne $cell} {
    lappend moved $name
  }
}
set removed {}
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    lappend removed $name
  }
}

# Drop the wires of every net whose pins changed or moved
set rerouted [drop_changed_wires $block $nets_before]
puts "Rerouting [llength $rerouted] nets"
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_eco.rpt

# Fill the rows again before detailed routing
filler_placement $fill_cells
global_connect
check_supplies

# Route the dropped nets in detail
detailed_route -output_drc $drc_file \
  -droute_end_iter $route_iterations \
  -verbose 1
set drc_count [router_violations $drc_file]
set antenna_nets [check_antennas]

# Repair antennas on the new wires and route what that changed
if {$drc_count == 0 && $antenna_nets > 0} {
  puts "Repairing antennas on $antenna_nets nets"
  remove_fillers
  set nets_before [net_signatures $block]
  repair_antennas -iterations 5 -ratio_margin 30
  detailed_placement
  filler_placement $fill_cells
  global_connect
  lappend rerouted {*}[drop_changed_wires $block $nets_before]
  detailed_route -output_drc $drc_file \
    -droute_end_iter $route_iterations \
    -verbose 1
  set drc_count [router_violations $drc_file]
  set antenna_nets [check_antennas]
}

# List what changed
lappend report "Misses before the change: [join [concat $timing_misses $limit_misses] {, }]" ""
lappend report "Cells added: [tcl::mathop::+ 0 {*}[dict values $added]]"
foreach master [lsort [dict keys $added]] {
  lappend report [format "  %-24s %6d" $master [dict get $added $master]]
}
lappend report "Cells resized: [tcl::mathop::+ 0 {*}[dict values $resized]]"
foreach change [lsort [dict keys $resized]] {
  lappend report [format "  %-48s %6d" $change [dict get $resized $change]]
}
lappend report "Cells moved: [llength $moved]" \
  "Cells removed: [llength $removed]" \
  "Nets rerouted: [llength [lsort -unique $rerouted]]" \
  "Router violations: $drc_count" \
  "Antenna violations: $antenna_nets nets" ""

# Stop on a router or antenna violation, which extraction cannot time
set failures {}
if {$drc_count > 0} {
  lappend failures "$drc_count router violations in $drc_file"
}
if {$antenna_nets > 0} {
  lappend failures "$antenna_nets nets over the antenna ratio"
}
if {[llength $failures] > 0} {
  finish_report $report $failures
}

# Time the changed design on newly extracted wires
# The constraints stay as read, so the port budgets keep the reference
# registers that they chose before the change.
puts "Extracting the changed wires"
extract_routed $spef_file
set after [timing_figures]

# Report slack before and after
lappend report {*}[slack_table $before $after]
set below_margin [timing_misses $after $eco_setup_margin $eco_hold_margin]
if {[llength $below_margin] > 0} {
  lappend report "Below the ECO margin, with no violation: [join $below_margin {, }]"
}
lappend report ""

# Fail on a timing or limit violation that the change left behind
finish_report $report [concat [timing_misses $after 0.0 0.0] [limit_misses $after]]

# Write the stage
write_db $pnr_dir/5_eco.odb
