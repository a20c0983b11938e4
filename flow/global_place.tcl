# Global placement

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/report.tcl
open_stage 4_grid

# Spread the cells with the timing of the ideal clock
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Place the spare cells, whose flops the chains take in
source $::env(FLOW_DIR)/spares.tcl

# Stitch the chains on the placed flops
stitch_scan_chains $::env(SCAN_CHAIN_PORTS) $::env(SCAN_BAND_HEIGHT) $::env(SCAN_TAIL_EXCLUDE)

report_stage_timing 5_global_place 10

save_stage 5_global_place

# Write the netlist without the taps, which carry no logic
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/5_global_place.v
