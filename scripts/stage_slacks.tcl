# Endpoint slacks of a layout stage's database, for the class report
#
# Reads STAGE_DB (a database of the placement, clock tree or global-route stage)
# with the constraints of SJM_MODE and SJM_GRADE, estimates the wires from the
# placement or, with STAGE_GUIDES, from the global routes, and writes one row an
# endpoint at each corner into STAGE_OUT/timing/func/CORNER/sta.tsv, in the
# columns that scripts/path_classes.py reads from a sign-off timing run:
# slack, max or min, check, whether the endpoint is a port, slack, endpoint,
# startpoint. The clocks are propagated once the database holds a tree
# (STAGE_PROPAGATED=1). Every endpoint of each corner and path delay is
# written, or the script stops with an error.

set stage_input $::env(STAGE_DB)
source [file join [file dirname [info script]] .. flow setup.tcl]
if {$::env(STAGE_PROPAGATED)} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
}
if {[info exists ::env(STAGE_GUIDES)] && $::env(STAGE_GUIDES) ne ""} {
  read_guides $::env(STAGE_GUIDES)
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set corner_folders {slow slow_1p08V_125C fast fast_1p32V_m40C}
foreach {corner folder} $corner_folders {
  set out_dir $::env(STAGE_OUT)/timing/func/$folder
  file mkdir $out_dir
  set handle [open $out_dir/sta.tsv w]
  foreach {delay kind} {max setup min hold} {
    set path_ends [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e6]
    if {![llength $path_ends]} {
      error "No $kind path was found at the $corner corner"
    }
    foreach path_end $path_ends {
      set end_pin [get_property $path_end endpoint]
      set start_pin [get_property $path_end startpoint]
      set end_name [string map {\\ ""} [get_full_name $end_pin]]
      set start_name [string map {\\ ""} [get_full_name $start_pin]]
      set is_port [expr {[string first / $end_name] < 0}]
      set check $kind
      if {$is_port} {
        set check "output $kind"
      } elseif {[string match */RESET_B $end_name]} {
        set check [expr {$kind eq "setup" ? "recovery" : "removal"}]
      }
      puts $handle [join [list slack $delay $check $is_port [get_property $path_end slack] $end_name $start_name] \t]
    }
    puts "$corner $kind: [llength $path_ends] endpoints"
  }
  close $handle
}
