# Clock tree

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/macro_clock.tcl
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/spare_clock.tcl
read_kit_corners
read_db $::env(RESULTS_DIR)/6_detail_place.odb
read_sdc $::env(SDC_FILE)
set_kit_wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]

# Buffer the ports, so that none meets logic directly
buffer_ports -inputs -outputs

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

# Collect the nets of the tree above the clock gates, with their drivers
proc tree_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    lappend found [list $net $driver]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|CKINV|INV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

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
  global block banks_boxes site_width
  set macro_pin [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  lassign [pin_location $macro_pin] end_x end_y
  set end_x [expr {$end_x - 2 * $site_width - 1.0}]
  lassign [pin_location $driver] start_x start_y
  set from [$net getName]
  set names {}
  for {set k 1} {$k <= $length} {incr k} {
    set name "macro_clock_buffer_${bank}_$k"
    set x [expr {$start_x + ($end_x - $start_x) * $k / $length}]
    set y [expr {$start_y + ($end_y - $start_y) * $k / $length}]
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
  disconnect_pin "macro_clock_${bank}_[llength $names]" [$macro getName]/$::env(MACRO_CLOCK_PIN)
  for {set k 1} {$k <= [llength $names]} {incr k} {
    delete_instance [lindex $names [expr {$k - 1}]]
    delete_net "macro_clock_${bank}_$k"
  }
}

# Hang one macro on the best chain that it can find
# The tree nets whose own arrival leaves room for a chain are tried, nearest first, with each
# length and each size of the last buffer. The bank's flops are timed again in every try, since
# a chain loads the net that it taps.
proc hang_macro {macro bank bank_pins} {
  global candidates
  lassign [pin_location [$macro findITerm $::env(MACRO_CLOCK_PIN)]] pin_x pin_y
  set latest [expr {[mean_arrival $bank_pins slow] - $::env(MACRO_LEAD_AIM) - $::env(MACRO_CHAIN_LEAST_DELAY)}]
  set nearby {}
  foreach entry $candidates {
    lassign $entry net driver
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
    lassign [pin_location $driver] x y
    if {$arrival <= $latest} {
      lappend nearby [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $net $driver]
    }
  }
  set nearby [lrange [lsort -real -index 0 $nearby] 0 [expr {$::env(MACRO_TAP_TRIES) - 1}]]
  set best {}
  foreach entry $nearby {
    if {[llength $best] && [lindex $best 0] < $::env(MACRO_LEAD_CLOSE)} break
    lassign $entry distance net driver
    for {set length 1} {$length <= $::env(MACRO_CHAIN_LONGEST)} {incr length} {
      foreach size $::env(MACRO_CLOCK_BUFFERS) {
        set names [build_chain $bank $macro $net $driver $length $size]
        estimate_parasitics -placement
        set miss [lead_miss {*}[macro_lead $macro $bank_pins]]
        remove_chain $bank $macro $names
        if {![llength $best] || $miss < [lindex $best 0]} {
          set best [list $miss $net $driver $length $size]
        }
      }
    }
  }
  if {![llength $best]} {
    error "no tree net arrives early enough for [$macro getName]"
  }
  lassign $best miss net driver length size
  set names [build_chain $bank $macro $net $driver $length $size]
  estimate_parasitics -placement
  return [list [$net getName] $size $names]
}

# Hang each macro on an earlier branch than its bank's flops
# A macro is fed by a chain of buffers from a tree net above the clock gates, never from the port's
# own net, which drives the root buffer alone. The length and the last buffer's size set the lead
# more finely than the levels of the tree do. Wire delay is the same at both corners while the
# flops' lead shrinks with the gates at FF, so a far macro needs a longer chain of shorter wires to
# keep its lead at FF. Chains added later load the nets that earlier ones tap, so every lead is
# measured again once all are hung, and a macro that has left the window is hung anew.
set candidates {}
foreach entry [tree_nets [[$block findBTerm $::env(CLOCK_PORT)] getNet]] {
  if {[lindex $entry 1] ne ""} {
    lappend candidates $entry
  }
}
puts "tree has [llength $candidates] nets above its gates"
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
  lassign $entry macro bank_pins net size names
  foreach name $names {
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
