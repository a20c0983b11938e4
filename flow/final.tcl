# Fill and final database

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
open_clocked_stage 9_detail_route

# Fill every gap in the rows and tie the fillers' supply pins
# Fillers go in after routing: they carry only the rails, which the routes already avoid.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

# Save before extraction, which drops the router's patches
save_stage 10_final

# Extract the routed wires for the hold ECO and time both corners
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
write_spef $::env(RESULTS_DIR)/10_final.spef
read_spef -corner slow $::env(RESULTS_DIR)/10_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/10_final.spef
report_clock_skew
report_stage_timing 10_final 10 none
