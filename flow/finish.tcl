# Final database

set stage_input $::env(PNR_DIR)/5_eco.odb
source [file join [file dirname [info script]] setup.tcl]

# Join fill and repair cells to the supplies
global_connect
check_supplies
check_placement -verbose

# Write the database and the DEF that sign-off reads
write_db $pnr_dir/6_final.odb
write_def $pnr_dir/6_final.def
