# Detailed routing

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/macro_clock.tcl
open_clocked_stage 8_global_route

# Rebuild the guides of the repaired routes
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route

# Route on the tracks and check the rules
set drc_report $::env(RESULTS_DIR)/9_detail_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

# Set the macros' clock lead on the extracted wires and route the changed buffers again
# The estimates of global routing still read the upper tier's lead at FF some 10 ps high.
# The top's delay macros have no lead, so it runs no round.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set rounds [expr {[info exists ::env(MACRO_RETUNE_ROUNDS)] ? $::env(MACRO_RETUNE_ROUNDS) : 0}]
for {set round 1} {$round <= $rounds} {incr round} {
  extract_parasitics -for_timing
  global_route -start_incremental
  set changed [retune_macro_buffers none MACRO_ROUTED_LEAD]
  puts "round $round changed $changed macro buffers"
  if {!$changed} {
    global_route -end_incremental
    break
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $drc_report \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
check_placement

save_stage 9_detail_route
