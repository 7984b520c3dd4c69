# Routing

set stage_input $::env(PNR_DIR)/3_cts.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Route globally with less room on the crowded lower layers
# The usage of each layer is printed for the run records.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 \
  -congestion_report_file $pnr_dir/congestion.rpt \
  -guide_file $pnr_dir/route.guide -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $pnr_dir/congestion_repair.rpt -verbose

# Save the globally routed database, which judges a change before detailed routing
report_worst_slack -max
report_tns
write_db $pnr_dir/4_groute.odb

# Protect long nets from antenna charge
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Fill the rows before detailed routing
# Decap cells are left out because they break rule M1.b next to routed wires.
filler_placement $fill_cells

# Route in detail
detailed_route -output_drc $pnr_dir/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1

# Report the stage
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
check_antennas

# Write the stage
write_db $pnr_dir/4_route.odb
write_def $pnr_dir/4_route.def
