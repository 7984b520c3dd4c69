# Clock tree and timing repair

set stage_input $::env(PNR_DIR)/2_place.odb
source [file join [file dirname [info script]] setup.tcl]
set block [ord::get_db_block]

# Build both trees within the fanout limit of 8
# The kit's Liberty limits fanout to 8 on clock nets as well, so sinks are
# clustered by eight, and the root buffers spaced for the long SRAM rows.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew

# Read the constraints again, so that port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew

# Legalize the tree's cells
detailed_placement

# Repair slew and capacitance, then setup, then hold with its margin
# Hold into the SRAM inputs needs 0.1 ns of margin to survive extraction.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
check_placement -verbose

# Report the stage
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_design_area

# Write the stage
write_db $pnr_dir/3_cts.odb
write_def $pnr_dir/3_cts.def
