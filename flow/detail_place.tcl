# Detailed placement

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/repair.tcl
open_stage 5_global_place

# Take off the placement fences
# Global placement has put each unit in its area. The buffers that its repairs added belong to
# no fence, and would be pushed out of every fenced row by the legalizer.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [[ord::get_db_block] getRegions] {
  odb::dbRegion_destroy $region
}

# Repair slew, load and fanout, scan_en included
estimate_parasitics -placement
repair_design_traced "placement"

# Legalize, then repair setup on the placed wires and legalize again
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement
report_design_area
report_stage_timing 6_detail_place 10

save_stage 6_detail_place

# Write the netlist without the taps, which carry no logic
write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/6_detail_place.v
