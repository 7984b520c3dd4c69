# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Read one corner alone, so that its view carries only its own delays
foreach liberty_file $liberty_files($corner) {
  read_liberty $liberty_file
}
read_db $pnr_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Extract the routed wires
extract_parasitics -ext_model_file $rules
write_spef $view_dir/${top_name}_$corner.spef

# Write the timing view of this corner
write_timing_model -library_name ${top_name}_$corner $view_dir/${top_name}_$corner.lib

# Write the corner-free views once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$top_name.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $view_dir/$top_name.v
  write_sdc $view_dir/$top_name.sdc
}
