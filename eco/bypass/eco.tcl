# Bypass change in metal

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl

# Open the base top's final database, timed at both corners
read_kit_corners
read_db $::env(BASE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_wires
set_clock_wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set base_cells [llength [$block getInsts]]

# Connections, one line a pin: instance, pin and net
# Net names are the base database's. bypass_* nets are new, and QN:INSTANCE is the net on a
# flop's output. Spare gate inputs not named here stay on their cluster's tie cell, so an AO22
# with its B pair low is an AND2 and an OA22 with its B pair high is an OR2.
set connections {
  spare_c24_ao_0    A1  _09068_
  spare_c24_ao_0    A2  _28064_
  spare_c24_ao_0    Y   bypass_decode_write
  spare_c24_ao_1    A1  _09071_
  spare_c24_ao_1    A2  _01174_
  spare_c24_ao_1    Y   bypass_decode_middle
  spare_c24_nor     A   _28063_
  spare_c24_nor     B   _01168_
  spare_c24_nor     Y   bypass_decode_low
  spare_c24_nand    A   bypass_decode_low
  spare_c24_nand    B   _01171_
  spare_c24_nand    Y   bypass_decode_low_n
  spare_c25_nand    A   bypass_decode_write
  spare_c25_nand    B   bypass_decode_middle
  spare_c25_nand    Y   bypass_decode_high_n
  spare_c25_nor     A   bypass_decode_high_n
  spare_c25_nor     B   bypass_decode_low_n
  spare_c25_nor     Y   bypass_write
  spare_c24_inv_0   A   bypass_write
  spare_c24_inv_0   Y   bypass_write_n
  spare_c25_ao_0    A1  bypass_write
  spare_c25_ao_0    A2  _01136_
  spare_c25_ao_0    B1  bypass_write_n
  spare_c25_ao_0    B2  QN:spare_c24_flop_0
  spare_c25_ao_0    Y   bypass_shadow_next_n
  spare_c25_inv_0   A   bypass_shadow_next_n
  spare_c25_inv_0   Y   bypass_shadow_next
  spare_c25_ao_1    A1  _07423_
  spare_c25_ao_1    A2  bypass_shadow_next
  spare_c25_ao_1    Y   bypass_shadow_d
  spare_c24_flop_0  D   bypass_shadow_d
  spare_c24_oa      A1  _28069_
  spare_c24_oa      A2  bypass_write
  spare_c24_oa      Y   bypass_unknown_n
  _46538_           A2  bypass_unknown_n

  spare_c24_inv_1   A   QN:spare_c24_flop_0
  spare_c24_inv_1   Y   bypass_shadow
  spare_c00_flop_0  D   bypass_shadow
  spare_c00_flop_0  CLK clknet_leaf_6__08339_
  spare_c00_inv_0   A   QN:spare_c00_flop_0
  spare_c00_inv_0   Y   bypass_active
  spare_c02_flop_0  D   bypass_active
  spare_c02_flop_0  CLK clknet_leaf_4__08327_
  spare_c02_inv_0   A   QN:spare_c02_flop_0
  spare_c02_inv_0   Y   bypass_offset_7
  spare_c02_flop_1  D   bypass_offset_7
  spare_c02_flop_1  CLK clknet_leaf_2__08325_
  spare_c02_inv_1   A   QN:spare_c02_flop_1
  spare_c02_inv_1   Y   bypass_result

  spare_c24_flop_1  D   bypass_result
  spare_c24_flop_1  CLK clknet_leaf_7__08321_
  spare_c25_flop_0  D   bypass_result
  spare_c25_flop_0  CLK clknet_leaf_0__08322_
  spare_c25_flop_1  D   bypass_result
  spare_c25_flop_1  CLK clknet_leaf_8__08323_
  spare_c01_flop_0  D   bypass_result
  spare_c01_flop_0  CLK clknet_leaf_7__08324_
  spare_c25_oa      A1  _08987_
  spare_c25_oa      A2  QN:spare_c24_flop_1
  spare_c25_oa      B1  _08985_
  spare_c25_oa      B2  QN:spare_c25_flop_0
  spare_c25_oa      Y   bypass_head_low_n
  spare_c01_oa      A1  _08989_
  spare_c01_oa      A2  QN:spare_c25_flop_1
  spare_c01_oa      B1  _08988_
  spare_c01_oa      B2  QN:spare_c01_flop_0
  spare_c01_oa      Y   bypass_head_high_n
  spare_c01_nand    A   bypass_head_low_n
  spare_c01_nand    B   bypass_head_high_n
  spare_c01_nand    Y   bypass_head
  spare_c01_ao_0    A1  _09007_
  spare_c01_ao_0    A2  bypass_head
  spare_c01_ao_0    Y   bypass_delay_d
  spare_c01_flop_1  D   bypass_delay_d
  spare_c01_flop_1  CLK clknet_leaf_14__08320_

  spare_c01_inv_0   A   QN:spare_c01_flop_1
  spare_c01_inv_0   Y   bypass_delay_0
  spare_c05_buf_big A   bypass_delay_0
  spare_c05_buf_big Y   bypass_delay_1
  spare_c08_buf_big A   bypass_delay_1
  spare_c08_buf_big Y   bypass_delay_2
  spare_c13_buf_big A   bypass_delay_2
  spare_c13_buf_big Y   bypass_delay_3
  spare_c17_buf_big A   bypass_delay_3
  spare_c17_buf_big Y   bypass_delay_4
  spare_c21_flop_0  D   bypass_delay_4
  spare_c21_flop_0  CLK clknet_leaf_5__08441_
  spare_c21_inv_0   A   QN:spare_c21_flop_0
  spare_c21_inv_0   Y   bypass_word
  spare_c21_ao_0    A1  _08749_
  spare_c21_ao_0    A2  _08905_
  spare_c21_ao_0    B1  _07433_
  spare_c21_ao_0    B2  bypass_word
  spare_c21_ao_0    Y   _08906_

  spare_c27_ao_0    A1  _16961_
  spare_c27_ao_0    A2  _07850_
  spare_c27_ao_0    B1  _16963_
  spare_c27_ao_0    B2  _07914_
  spare_c27_ao_0    Y   bypass_read_01
  spare_c27_ao_1    A1  _17020_
  spare_c27_ao_1    A2  _07978_
  spare_c27_ao_1    B1  _17019_
  spare_c27_ao_1    B2  _08042_
  spare_c27_ao_1    Y   bypass_read_23
  spare_c26_ao_0    A1  _17023_
  spare_c26_ao_0    A2  _08106_
  spare_c26_ao_0    B1  _17025_
  spare_c26_ao_0    B2  _08170_
  spare_c26_ao_0    Y   bypass_read_45
  spare_c26_ao_1    A1  _17027_
  spare_c26_ao_1    A2  _08234_
  spare_c26_ao_1    B1  _16965_
  spare_c26_ao_1    B2  _08298_
  spare_c26_ao_1    Y   bypass_read_67
  spare_c27_nor     A   bypass_read_01
  spare_c27_nor     B   bypass_read_23
  spare_c27_nor     Y   bypass_read_low_n
  spare_c26_nor     A   bypass_read_45
  spare_c26_nor     B   bypass_read_67
  spare_c26_nor     Y   bypass_read_high_n
  spare_c27_nand    A   bypass_read_low_n
  spare_c27_nand    B   bypass_read_high_n
  spare_c27_nand    Y   bypass_read_d
  spare_c27_flop_0  D   bypass_read_d
  spare_c27_flop_0  CLK clknet_leaf_1__08440_
  spare_c27_inv_0   A   QN:spare_c27_flop_0
  spare_c27_inv_0   Y   bypass_read
  spare_c27_buf     A   bypass_read
  spare_c27_buf     Y   bypass_read_held
  spare_c27_flop_1  D   bypass_read_held
  spare_c27_flop_1  CLK clknet_leaf_3__08439_
  spare_c27_inv_1   A   QN:spare_c27_flop_1
  spare_c27_inv_1   Y   bypass_sharp
  spare_c26_flop_0  D   bypass_sharp
  spare_c26_flop_0  CLK clknet_leaf_8__08438_
  spare_c26_inv_0   A   _28023_
  spare_c26_inv_0   Y   bypass_no_cover_n
  spare_c26_nand    A   bypass_no_cover_n
  spare_c26_nand    B   QN:spare_c26_flop_0
  spare_c26_nand    Y   bypass_use_sharp_d
  u_compositor.no_cover$_DFF_P_ D bypass_use_sharp_d
}

# Output pins that the change leaves open
# The AND that gave the delay macros their bit 42 from the BIST data alone loses its load.
set opened {
  _28652_ Y
}

# Find an instance or net of the base, and stop on any that is missing
proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "eco: no instance $name in the base database"
  }
  return $inst
}

proc net_named {name} {
  set block [ord::get_db_block]
  if {[string match QN:* $name]} {
    set net [[[base_inst [string range $name 3 end]] findITerm QN] getNet]
  } else {
    set net [$block findNet $name]
    if {($net eq "NULL" || $net eq "") && [string match bypass_* $name]} {
      set net [odb::dbNet_create $block $name]
    }
  }
  if {$net eq "NULL" || $net eq ""} {
    error "eco: no net $name in the base database"
  }
  return $net
}

# Free the used spares and their ties of dont_touch
# The flag only kept the flow's repairs off them; it draws nothing.
set touched [dict create]
foreach {name pin net_name} $connections {
  set inst [base_inst $name]
  $inst setDoNotTouch 0
  set old [[$inst findITerm $pin] getNet]
  if {$old ne "NULL" && $old ne ""} { $old setDoNotTouch 0 }
  set net [$block findNet $net_name]
  if {$net ne "NULL" && $net ne ""} { $net setDoNotTouch 0 }
}

# Make the connections
# Every net that gains or loses a pin is routed again, the spare flops' old clock leaves included.
set changed 0
foreach {name pin net_name} $connections {
  set iterm [[base_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco: $name has no pin $pin"
  }
  set net [net_named $net_name]
  set old [$iterm getNet]
  if {$old eq $net} continue
  if {$old ne "NULL" && $old ne ""} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched [$net getName] 1
  incr changed
}
foreach {name pin} $opened {
  set iterm [[base_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ne ""} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
}
puts "eco: $changed pins connected, [dict size $touched] nets to route again"

# Check that no cell was added, moved or removed
set cells [llength [$block getInsts]]
if {$cells != $base_cells} {
  error "eco: $cells instances, the base has $base_cells"
}

# Route the touched nets again
proc route_again {nets} {
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
}
route_again [dict keys $touched]

# Find the hold endpoints under the margin on the extracted wires
# The spare flops now sit on gated leaves, so their scan hops and some functional ones see new skew.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
time_scan_port_hold
time_test_reset_hold
set margin $::env(ECO_HOLD_MARGIN)
proc short_endpoints {margin} {
  extract_parasitics -for_timing
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend short [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
  return $short
}

# Give each short endpoint the nearest unused spare buffer, round by round
# A spare buffer is unused while its input stays on its cluster's tie net.
proc spare_buffers {} {
  set free {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_c\d+_buf} [$inst getName]]} continue
    if {![string match spare_c*_low [[[$inst findITerm A] getNet] getName]]} continue
    lappend free $inst
  }
  return $free
}

proc nearest_buffer {free inst} {
  lassign [[$inst getBBox] xMin] x
  set y [[$inst getBBox] yMin]
  set best ""
  set best_distance -1
  foreach spare $free {
    set box [$spare getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $spare
    }
  }
  return [list $best $best_distance]
}

set short [short_endpoints $margin]
set round 0
set used_buffers 0
while {[llength $short] && $round < $::env(ECO_ROUNDS)} {
  incr round
  set nets {}
  foreach item $short {
    lassign $item pin slack
    set free [spare_buffers]
    if {![llength $free]} {
      error "eco: no spare buffer left for $pin"
    }
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[base_inst $inst_name] findITerm $pin_name]
    lassign [nearest_buffer $free [base_inst $inst_name]] buffer distance
    set net [$iterm getNet]
    set held [odb::dbNet_create $block bypass_hold_[incr used_buffers]]
    set input [$buffer findITerm A]
    set tie [$input getNet]
    $buffer setDoNotTouch 0
    $tie setDoNotTouch 0
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $held
    $iterm disconnect
    $iterm connect $held
    lappend nets [$net getName] [$held getName] [$tie getName]
    puts [format "eco: round %d, %-44s %6.1f ps, %s at %.1f um" $round $pin $slack [$buffer getName] \
      [to_microns $distance]]
  }
  route_again [lsort -unique $nets]
  set short [short_endpoints $margin]
}
puts "eco: $used_buffers spare buffers for hold in $round rounds, [llength $short] endpoints left under $margin ps"
check_placement
save_stage 11_eco

# Write the final database and netlist
file copy -force $::env(RESULTS_DIR)/11_eco.def $::env(RESULTS_DIR)/final.def
file copy -force $::env(RESULTS_DIR)/11_eco.odb $::env(RESULTS_DIR)/final.odb
write_verilog -remove_cells "$::env(TAP_CELL_NAME) $::env(FILL_CELLS)" $::env(RESULTS_DIR)/final.v

# Extract the final wires and time both corners
extract_parasitics
write_spef $::env(RESULTS_DIR)/final.spef
read_spef -corner slow $::env(RESULTS_DIR)/final.spef
read_spef -corner fast $::env(RESULTS_DIR)/final.spef
report_stage_timing 11_eco 10 none

# Report the new registers' worst paths and the top's worst setup path
set new_pins {}
foreach {name pin net_name} $connections {
  if {$pin eq "D" && [string match spare_* $name]} { lappend new_pins $name/D }
}
lappend new_pins {u_compositor.no_cover$_DFF_P_/D}
report_checks -path_delay min -corner fast -to [get_pins $new_pins] -group_path_count 20 \
  -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -to [get_pins $new_pins] -group_path_count 20 \
  -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -through [get_nets {bypass_* _08906_}] -format end \
  -group_path_count 20
report_checks -path_delay min -corner fast -through [get_nets {bypass_* _08906_}] -format end \
  -group_path_count 20
report_checks -path_delay max -corner slow -from [get_ports out_ready]
report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end
