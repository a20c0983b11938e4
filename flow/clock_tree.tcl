# Clock tree

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/macro_clock.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/spare_clock.tcl
read_kit_corners
read_db $::env(RESULTS_DIR)/6_detail_place.odb
read_sdc $::env(SDC_FILE)
set_kit_wires
bar_repair_cells
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Buffer the ports, so that none meets logic directly
buffer_ports -inputs -outputs

# Build the test ports' trees behind their port buffers
build_test_port_trees $::env(TEST_PORT_TREES) $::env(TEST_PORT_SLEW_MARGIN)

# Take the ring macros off the clock
# The tree builder would balance the macros with the registers. They are hung on an earlier
# branch once the register tree stands, so that their read starts ahead of the bank's flops.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    $pin disconnect
    lappend macros $inst
  }
}
puts "took [llength $macros] macros off the clock"
set spare_flops [take_spare_flops_off_clock]

# Build the register tree on low-resistance wires with a bound on skew
# Clock gates keep their place in the tree and are not copied.
set_clock_wires
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW) -no_gate_clones
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find where a pin of an instance lies, in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Build a chain of buffers from a tree net to a macro's clock pin
# The buffers stand evenly along the way from the net's driver to the pin, so that a long wire
# from an early branch is cut as the tree's own wires are, and the last one sits beside the pin.
# Where that way crosses a macro, a buffer moves to the channel west of it.
proc build_chain {bank macro net driver length size} {
  global block banks_boxes site_width highest_clock_row
  set macro_pin [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  lassign [pin_location $macro_pin] end_x end_y
  set end_x [expr {$end_x - 2 * $site_width - 1.0}]
  lassign [pin_location $driver] start_x start_y
  set from [$net getName]
  set names {}
  for {set k 1} {$k <= $length} {incr k} {
    set name "macro_clock_buffer_${bank}_$k"
    set x [expr {$start_x + ($end_x - $start_x) * $k / $length}]
    set y [expr {min($start_y + ($end_y - $start_y) * $k / $length, $highest_clock_row)}]
    foreach box $banks_boxes {
      lassign $box left bottom right top
      if {$x > $left - 1.0 && $x < $right && $y > $bottom && $y < $top} {
        set x [expr {$left - 2 * $site_width - 1.0}]
      }
    }
    make_instance $name [expr {$k == $length ? $size : $::env(MACRO_CHAIN_BUFFER)}]
    place_inst -name $name -location [list $x $y]
    set to "macro_clock_${bank}_$k"
    make_net $to
    [$block findNet $to] setSigType CLOCK
    connect_pin $from $name/A
    connect_pin $to $name/Y
    lappend names $name
    set from $to
  }
  connect_pin $from [$macro getName]/$::env(MACRO_CLOCK_PIN)
  return $names
}

# Take a chain out again
proc remove_chain {bank macro names} {
  [$macro findITerm $::env(MACRO_CLOCK_PIN)] disconnect
  for {set k 1} {$k <= [llength $names]} {incr k} {
    delete_instance [lindex $names [expr {$k - 1}]]
    delete_net "macro_clock_${bank}_$k"
  }
}

# Hang one macro on the best chain from its leaf
# The macro alone is tried, then each length with each size of the last buffer, and the bank's
# flops are timed again in every try.
proc hang_macro {macro bank bank_pins} {
  global macro_taps
  set best {}
  lassign [dict get $macro_taps [$macro getName]] net driver
  for {set length 0} {$length <= $::env(MACRO_CHAIN_LONGEST)} {incr length} {
    foreach size [expr {$length ? $::env(MACRO_CLOCK_BUFFERS) : "none"}] {
      set names [build_chain $bank $macro $net $driver $length $size]
      estimate_parasitics -placement
      set miss [lead_miss {*}[macro_lead $macro $bank_pins]]
      remove_chain $bank $macro $names
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $length $size]
      }
    }
  }
  lassign $best miss length size
  set names [build_chain $bank $macro $net $driver $length $size]
  estimate_parasitics -placement
  return [list [$net getName] $size $names $driver]
}

# Give the macros a clock tree of their own
# Chains that tapped the register tree loaded it after the builder had balanced it: the registers
# came 40 ps later at SS and their spread grew from about 23 to 30 ps, with the two gates of some
# banks on branches that the chains slowed differently. A second root beside the register tree's,
# on the port's net, gets a tree to the macros alone, and the register tree stays as built.
set port_net [[$block findBTerm $::env(CLOCK_PORT)] getNet]
set tree_root ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    set tree_root [$iterm getInst]
  }
}
if {$tree_root eq ""} {
  error "the clock port drives no tree"
}
make_instance macro_clock_root $::env(MACRO_ROOT_BUFFER)
set root_box [$tree_root getBBox]
place_inst -name macro_clock_root -location [list [to_microns [$root_box xMax]] [to_microns [$root_box yMin]]]
make_net macro_clock_root_net
[$block findNet macro_clock_root_net] setSigType CLOCK
connect_pin [$port_net getName] macro_clock_root/A
connect_pin macro_clock_root_net macro_clock_root/Y
set_dont_touch [get_cells macro_clock_root]
foreach macro $macros {
  [$macro findITerm $::env(MACRO_CLOCK_PIN)] connect [$block findNet macro_clock_root_net]
}
clock_tree_synthesis -clk_nets macro_clock_root_net -buf_list $::env(MACRO_TREE_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW)
set macro_taps [dict create]
foreach macro $macros {
  set pin [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  set leaf [$pin getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set macro_taps [$macro getName] [list $leaf $iterm]
    }
  }
  $pin disconnect
}

# Keep the macros' clock buffers out of the core's top rows
# The rows along the core's top edge are fed poorly, and the macros of the north banks have their
# clock pins at their top edge. The buffer that drives such a pin draws its current from one rail,
# and beside the pin the partition's drop reached 0.79% of VDD, against about 0.1% eight microns
# lower.
set core [$block getCoreArea]
set highest_clock_row [expr {[to_microns [$core yMax]] - $::env(MACRO_CLOCK_TOP_GAP)}]
dict for {name tap} $macro_taps {
  set leaf [[lindex $tap 1] getInst]
  set box [$leaf getBBox]
  if {[to_microns [$box yMin]] > $highest_clock_row} {
    $leaf setLocation [$box xMin] [to_dbu $highest_clock_row]
  }
}

# Take the macro tree's root out
# Its level below then hangs on the port's net beside the register tree's root, which saves about
# 50 ps at SS and leaves the macros ahead of the aim on their leaves.
set root_net [$block findNet macro_clock_root_net]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
unset_dont_touch [get_cells macro_clock_root]
delete_instance macro_clock_root
delete_net macro_clock_root_net
estimate_parasitics -placement

# Hang each macro on a chain from its leaf
# A chain sets the lead more finely than the tree's levels do: its length and its last buffer's
# size are chosen for each macro.
set site_width [to_microns [[find_site asap7sc7p5t] getWidth]]
set banks_boxes [lmap macro $macros {
  set box [$macro getBBox]
  list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]
}]
set register_pins [all_registers -clock_pins]
set hung {}
foreach macro [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros] {
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank]} {
    error "[$macro getName] belongs to no bank"
  }
  set bank_pins [bank_clock_pins $bank $register_pins]
  dict set hung $bank [list $macro $bank_pins {*}[hang_macro $macro $bank $bank_pins]]
}
for {set pass 1} {$pass <= $::env(MACRO_HANG_PASSES)} {incr pass} {
  set moved 0
  dict for {bank entry} $hung {
    lassign $entry macro bank_pins net size names
    if {[lead_miss {*}[macro_lead $macro $bank_pins]] >= 1000} {
      remove_chain $bank $macro $names
      dict set hung $bank [list $macro $bank_pins {*}[hang_macro $macro $bank $bank_pins]]
      incr moved
    }
  }
  puts "pass $pass hung $moved macros anew"
}
dict for {bank entry} $hung {
  lassign $entry macro bank_pins net size names driver
  foreach name [list [[$driver getInst] getName] {*}$names] {
    set_dont_touch [get_cells $name]
  }
  lassign [macro_lead $macro $bank_pins] lead_slow lead_fast
  puts [format "bank %2d: macro on %s by %d buffers ending in %s, %.1f ps ahead at SS and %.1f ps at FF of its %d flops" \
    $bank $net [llength $names] $size $lead_slow $lead_fast [llength $bank_pins]]
}

# Legalize the tree's cells and the macro buffers
detailed_placement
check_placement

# Hang the spare flops on their nearest leaves
estimate_parasitics -placement
hang_spare_flops $spare_flops {slow fast} $::env(SPARE_LEAF_TRIES) $::env(SPARE_LEAF_MARGIN)

# Time the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by the built tree's FF arrival
order_scan_chains $::env(SCAN_CHAIN_PORTS) fast $::env(SCAN_TAIL_EXCLUDE) $::env(SCAN_LOCKUP_CELL) \
  $::env(SCAN_LOCKUP_SKEW) $::env(SCAN_ORDER_BAND)
estimate_parasitics -placement

# Repair setup at both corners
# Hold waits for global route, since placement estimates put buffers on paths that the routed
# wires time with ample hold.
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
report_clock_skew
report_clock_latency
report_stage_timing 7_clock_tree 10

save_stage 7_clock_tree
