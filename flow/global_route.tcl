# Global routing

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(PORT_MARGIN_TCL)
source $::env(FLOW_DIR)/macro_clock.tcl
open_clocked_stage 7_clock_tree

# Route signals on M2 to M6 and the clock tree from M4 up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(RESULTS_DIR)/8_global_route_congestion.rpt -verbose

# Set the ring macros' clock lead again on the routed wires
# The top's delay macros hang on its register tree and have no lead to keep.
global_route -start_incremental
if {[info exists ::env(MACRO_ROUTED_LEAD_AIM)]} {
  retune_macro_buffers -global_routing MACRO_LEAD
}

# Repair setup and hold on the routed wires
add_port_setup_margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(ROUTE_SETUP_OPTIONS)
time_scan_port_hold
time_test_reset_hold
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
if {$::env(HOLD_DELAY_CELLS) ne ""} {
  set_dont_use $::env(HOLD_DELAY_CELLS)
}

# Repair slew on the nets of new port buffers, which come after the repairs above
# The new nets have no routes yet, so they are estimated from the placement. Case analysis would
# hold the test ports still and hide their slew, so it is lifted for the repair.
if {[buffer_bare_ports $::env(PORT_BUFFER_CELL)]} {
  unset_case_analysis [get_ports $::env(CASE_PORTS)]
  estimate_parasitics -placement
  repair_design_traced "port buffers"
  read_sdc $::env(SDC_FILE)
  time_scan_port_hold
  time_test_reset_hold
}
detailed_placement
global_route -end_incremental
check_placement

# Repair setup once more on the routes
# The hold cells and the port buffers' repair come after the first setup repair, and at 800 ps they
# left a few long-wire paths of the top up to 8 ps short.
global_route -start_incremental
estimate_parasitics -global_routing
add_port_setup_margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$::env(ROUTE_SETUP_OPTIONS)
detailed_placement
global_route -end_incremental
check_placement

# Time the routes at both corners
estimate_parasitics -global_routing
report_clock_skew
report_stage_timing 8_global_route 10 -global_routing

save_stage 8_global_route
