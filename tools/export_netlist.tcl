# Netlist of a layout database

read_db $::env(LAYOUT_DB)
write_verilog $::env(LAYOUT_NETLIST)
puts "export: wrote $::env(LAYOUT_NETLIST)"
