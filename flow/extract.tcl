# Extraction of the routed wires

source [file join [file dirname [info script]] settings.tcl]

# Read the routed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)

# Extract with the kit's nominal rules
# The layout tool's own extractor read the slow-corner setup of one layout
# about 0.09 ns worse than the sign-off command, which extracts with this
# open extractor, these rules and the LEF's via resistances. The flow uses
# the same, so that its slack is sign-off's.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "Wrote $::env(EXTRACT_SPEF)"
