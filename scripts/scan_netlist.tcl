# Netlist of a layout for the scan shift run

source $::env(FLOW_DIR)/kit.tcl

# Read the layout with its cell views
read_kit_lefs
read_def $::env(SCAN_DEF)

# Write it without the taps and fillers, which carry no logic
write_verilog -remove_cells $::env(SCAN_PLAIN_CELLS) $::env(SCAN_NETLIST)
puts "wrote $::env(SCAN_NETLIST)"
