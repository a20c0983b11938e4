# Causes of the repair buffers

set level $::env(HOLD_CAUSES_LEVEL)
set step $::env(HOLD_CAUSES_STEP)
set pnr $::env(HOLD_CAUSES_PNR)/$level
set out $::env(HOLD_CAUSES_OUT)/$level
file mkdir $out
puts "hold_causes: $level, step $step, layout $pnr"

# Take the level's settings from its make file
# Only plain values are taken. Paths that the make file builds from its own variables are set here.
set settings [open $::env(FLOW_DIR)/$level.mk r]
foreach line [split [read $settings] \n] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value] && ![string match {*$(*} $value]
      && ![info exists ::env($name)]} {
    set ::env($name) [string trim $value]
  }
}
close $settings
set ::env(SDC_FILE) [file dirname $::env(FLOW_DIR)]/constraints/$level.func.sdc

# Pick the corner of the step
# Hold is timed at FF and setup at SS, one corner in each session.
set ::env(CORNER) [expr {[string match hold* $step] ? "FF" : "SS"}]
if {$level eq "bkr_top"} {
  set ::env(ADDITIONAL_LIBS) $::env(HOLD_CAUSES_VIEWS)/bkr_layer_[expr {$::env(CORNER) eq "FF" ? "fast" : "slow"}].lib
}
source $::env(FLOW_DIR)/kit.tcl

# Open the final database as the hold ECO does
read_kit_liberty
read_db $pnr/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_wires
set_clock_wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
time_scan_port_hold
time_test_reset_hold
set block [ord::get_db_block]
set hold_margin $::env(ECO_HOLD_MARGIN)

proc ps {seconds} { return [format %.2f [expr {$seconds * 1e12}]] }

proc write_rows {name header rows} {
  set channel [open $::out/$name w]
  puts $channel [join $header \t]
  foreach row $rows { puts $channel [join $row \t] }
  close $channel
  puts "hold_causes: wrote $::out/$name, [llength $rows] rows"
}

proc read_list {name} {
  set channel [open $::out/$name r]
  set items [split [string trim [read $channel]] \n]
  close $channel
  return $items
}

# Name pins and sort out the cells that repair adds
# The database escapes the brackets in names and the timer does not, so names are kept unescaped
# and escaped again to look an instance up.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc iterm_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc find_inst {name} {
  return [$::block findInst [string map {[ \\[ ] \\]} $name]]
}

proc is_repair_cell {inst} {
  return [expr {[regexp {^(hold|eco_hold|rebuffer|load_slew|max_length|input|output|split|wire|port_buffer)_?\d*$} \
    [$inst getName]] && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]}]
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Walk back from a pin through repair cells to the logic that drives it
proc trace_back {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list [plain [$bterm getName]] $chain] }
      }
      return [list - $chain]
    }
    set inst [$driver getInst]
    if {![is_repair_cell $inst]} { return [list [iterm_name $driver] $chain] }
    lappend chain [$inst getName]
    set net [[cell_input $inst] getNet]
  }
  return [list - $chain]
}

# Walk forward from a net through repair cells to the pins that it feeds
proc trace_forward {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[is_repair_cell $inst]} {
        set next [[cell_output $inst] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } else {
        lappend sinks [iterm_name $term]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend sinks [plain [$bterm getName]] }
    }
  }
  return $sinks
}

# Find the clock pin of the instance behind a path's start or end
proc clock_pin_of {pin_name} {
  if {[string first / $pin_name] < 0} { return "" }
  set inst [find_inst [file dirname $pin_name]]
  if {$inst eq "NULL"} { return "" }
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
  }
  return ""
}

proc pin_kind {pin_name} {
  if {[string first / $pin_name] < 0} { return port }
  set inst [find_inst [file dirname $pin_name]]
  if {$inst eq "NULL"} { return other }
  set master [[$inst getMaster] getName]
  if {$master eq "bkr_layer"} { return partition }
  if {$master eq "fakeram_256x64"} { return macro }
  if {[clock_pin_of $pin_name] eq ""} { return logic }
  return register
}

proc clock_arrival {iterm side} {
  if {$iterm eq ""} { return - }
  set value [get_property [get_pins [iterm_name $iterm]] arrival_${side}_rise]
  return [expr {$value eq "" ? "-" : [format %.2f $value]}]
}

proc leaf_of {iterm} {
  if {$iterm eq ""} { return - }
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
}

# Count the endpoints under a hold slack across the design
proc hold_summary {label} {
  set counts {}
  foreach limit [list $::hold_margin 5 0] {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit]
    lappend counts "under $limit ps [llength $ends]"
  }
  puts "hold_causes: $label, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    endpoints [join $counts {, }]"

  # Report the partitions' input pins, whose hold check comes from the partition's view
  set partitions [get_cells -quiet -filter "ref_name == bkr_layer" *]
  if {![llength $partitions]} return
  set ends [find_timing_paths -to [get_pins -of_objects $partitions -filter "direction == input"] -path_delay min \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e6]
  set worst [lindex $ends 0]
  set checks [lmap end $ends {expr {[$end margin] * 1e12}}]
  puts "hold_causes: $label, [llength $ends] partition input pins timed for hold, worst\
    [get_full_name [get_property $worst endpoint]] [ps [$worst slack]] ps with a hold check of [ps [$worst margin]] ps,\
    checks [format %.1f [tcl::mathfunc::min {*}$checks]] to [format %.1f [tcl::mathfunc::max {*}$checks]] ps"
}

proc setup_summary {label} {
  set late [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set violators [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "hold_causes: $label, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    [llength $late] setup endpoints under 0 ps, $violators slew and load violations"
}

# Take repair buffers off in the loaded copy and route their nets again
# The nets are routed as the hold ECO routes its own, and the whole design is extracted with the
# flow's rules, so the joined nets get extracted wires like every other net.
proc strip_buffers {names} {
  set nets {}
  foreach name $names {
    set inst [$::block findInst $name]
    foreach iterm [list [cell_input $inst] [cell_output $inst]] {
      if {[$iterm getNet] ne "NULL"} { dict lappend nets [[$iterm getNet] getName] $name }
    }
  }
  set ::stripped_nets $nets
  global_route -start_incremental
  remove_buffers $names
  set left 0
  foreach name $names {
    if {[$::block findInst $name] ne "NULL"} { incr left }
  }
  foreach name [dict keys $nets] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "hold_causes: [expr {[llength $names] - $left}] of [llength $names] buffers taken off, $left kept,\
    [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::out/${::step}_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  extract_parasitics -for_timing
  write_db $::out/$::step.odb
  return $left
}

proc extracted_rules {} {
  set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc worst_to {names delay} {
  set rows {}
  set pins [get_pins -quiet [lsearch -all -inline $names */*]]
  set ports [get_ports -quiet [lsearch -all -inline -not $names */*]]
  foreach end [find_timing_paths -to [concat $pins $ports] -path_delay $delay -group_path_count 1000000 \
      -endpoint_path_count 1] {
    lappend rows [list [get_full_name [get_property $end endpoint]] [ps [$end slack]] \
      [get_full_name [get_property $end startpoint]]]
  }
  return $rows
}

set hold_pattern {^(hold|eco_hold)_?\d*$}
set setup_pattern {^(rebuffer|split|load_slew)_?\d*$}

if {$step eq "hold"} {
  read_spef $pnr/final.spef
  hold_summary "as built, final.spef"

  # Trace every scan hop back from its scan input
  set hops {}
  set scan_buffers {}
  set si_pins {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || $si eq "" || [$si getNet] eq "NULL"} continue
    lassign [trace_back $si] driver chain
    set holds [lsearch -all -inline -regexp $chain $hold_pattern]
    foreach buffer $chain { dict set scan_buffers $buffer 1 }
    set chain [lmap buffer $chain {plain $buffer}]
    dict set hops [iterm_name $si] [list $driver $chain $holds]
    lappend si_pins [iterm_name $si]
  }
  puts "hold_causes: [dict size $hops] scan hops, [dict size $scan_buffers] repair cells on them"

  # Time each hop at FF
  set rows {}
  foreach end [find_timing_paths -to [get_pins $si_pins] -path_delay min -group_path_count 1000000 \
      -endpoint_path_count 1] {
    set capture [get_full_name [get_property $end endpoint]]
    lassign [dict get $hops $capture] driver chain holds
    set start [get_full_name [get_property $end startpoint]]
    set launch_clock [clock_pin_of $start]
    set capture_clock [clock_pin_of $capture]
    set launch_arrival -
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq $start} { set launch_arrival [get_property $point arrival] }
    }
    set launch_early [clock_arrival $launch_clock min]
    set clock_to_output -
    if {$launch_early ne "-" && $launch_arrival ne "-"} {
      set clock_to_output [format %.2f [expr {$launch_arrival - $launch_early}]]
    }
    lappend rows [list $capture $driver [pin_kind $start] $start \
      $launch_early [clock_arrival $launch_clock max] [clock_arrival $capture_clock min] \
      [clock_arrival $capture_clock max] [leaf_of $launch_clock] [leaf_of $capture_clock] [ps [$end crpr]] \
      $clock_to_output [ps [$end margin]] [ps [$end slack]] [llength $holds] [llength $chain] \
      [expr {[llength $chain] ? [join $chain ,] : "-"}]]
  }
  write_rows hops.tsv {capture launch launch_kind startpoint launch_early launch_late capture_early capture_late
    launch_leaf capture_leaf crpr clock_to_output si_hold slack hold_buffers repair_cells chain} $rows

  # Trace each functional hold buffer to the endpoints under it
  set rows {}
  set endpoints [dict create]
  foreach pin $si_pins { dict set endpoints $pin 1 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $hold_pattern $name] || [dict exists $scan_buffers $name]} continue
    set output [iterm_name [cell_output $inst]]
    lassign [trace_back [cell_input $inst]] driver chain_back
    set sinks [trace_forward [[cell_output $inst] getNet]]
    set ends [find_timing_paths -through [get_pins $output] -path_delay min -group_path_count 200 \
      -endpoint_path_count 1 -slack_max 150]
    if {![llength $ends]} {
      lappend rows [list $name $driver [llength $sinks] [lindex $sinks 0] - - - - - - - - - - - 0 -]
      continue
    }
    set worst [lindex $ends 0]
    set start [get_full_name [get_property $worst startpoint]]
    set end_pin [get_full_name [get_property $worst endpoint]]
    set end_names {}
    foreach path $ends {
      set pin [get_full_name [get_property $path endpoint]]
      lappend end_names $pin
      dict set endpoints $pin 1
    }
    set start_clock [clock_pin_of $start]
    set end_clock [clock_pin_of $end_pin]
    lappend rows [list $name $driver [llength $sinks] [lindex $sinks 0] $start [pin_kind $start] $end_pin \
      [pin_kind $end_pin] [ps [$worst slack]] [clock_arrival $start_clock min] [clock_arrival $end_clock max] \
      [ps [$worst crpr]] [ps [$worst margin]] [leaf_of $start_clock] [leaf_of $end_clock] [llength $ends] \
      [join $end_names ,]]
  }
  write_rows functional.tsv {buffer driver sinks first_sink startpoint start_kind endpoint end_kind slack
    launch_early capture_late crpr hold_check launch_leaf capture_leaf endpoints endpoint_list} $rows
  set channel [open $out/hold_endpoints.txt w]
  puts $channel [join [dict keys $endpoints] \n]
  close $channel
} elseif {$step eq "hold_stripped"} {
  extracted_rules
  extract_parasitics -for_timing
  hold_summary "as built, extracted again"

  # Take every hold buffer off and time the endpoints again
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp $hold_pattern [$inst getName]]} { lappend names [$inst getName] }
  }
  strip_buffers $names
  hold_summary "without hold buffers, extracted"
  write_rows hold_stripped.tsv {endpoint slack startpoint} [worst_to [read_list hold_endpoints.txt] min]
} elseif {$step eq "setup"} {
  read_spef $pnr/final.spef
  setup_summary "as built, final.spef"

  # Trace each setup buffer to its driver and loads, and time the paths through it at SS
  set rows {}
  set endpoints [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $setup_pattern $name]} continue
    set input [cell_input $inst]
    set output [cell_output $inst]
    lassign [trace_back $input] driver chain
    set driver_net [$input getNet]
    if {[llength $chain]} { set driver_net [[cell_input [$block findInst [lindex $chain end]]] getNet] }
    set fanout [llength [trace_forward $driver_net]]
    set sinks [trace_forward [$output getNet]]
    set units {}
    foreach sink $sinks {
      if {[string first / $sink] < 0} {
        dict incr units port
      } elseif {[string first . [file dirname $sink]] >= 0} {
        dict incr units [lindex [split $sink .] 0].
      } else {
        dict incr units [file dirname $sink]
      }
    }
    set ends [find_timing_paths -through [get_pins [iterm_name $output]] -path_delay max -group_path_count 20 \
      -endpoint_path_count 1]
    set end_names {}
    foreach path $ends {
      set pin [get_full_name [get_property $path endpoint]]
      lappend end_names $pin
      dict set endpoints $pin 1
    }
    set slack [expr {[llength $ends] ? [ps [[lindex $ends 0] slack]] : "-"}]
    set start [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] startpoint]] : "-"}]
    set sink_units {}
    dict for {unit count} $units { lappend sink_units $unit:$count }
    lappend rows [list $name [[$inst getMaster] getName] $driver $fanout [llength $sinks] [join $sink_units ,] \
      $slack $start [expr {[llength $end_names] ? [join $end_names ,] : "-"}]]
  }
  write_rows setup.tsv {buffer master driver driver_fanout sinks sink_units slack startpoint endpoint_list} $rows
  set channel [open $out/setup_endpoints.txt w]
  puts $channel [join [dict keys $endpoints] \n]
  close $channel
} elseif {$step eq "setup_stripped"} {
  extracted_rules
  extract_parasitics -for_timing
  setup_summary "as built, extracted again"

  # Take the trial's setup buffers off and time their endpoints again
  set names [read_list setup_remove.txt]
  strip_buffers $names
  setup_summary "without setup buffers, extracted"

  # Blame the buffers whose joined nets break a slew or load limit
  report_check_types -max_slew -max_capacitance -violators > $out/setup_limits.txt
  set channel [open $out/setup_limits.txt r]
  set blamed {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\S+/\S+|\S+)\s+.*\(VIOLATED\)\s*$} $line -> pin]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {![llength $net]} continue
    set name [get_full_name $net]
    foreach key [list $name [string map {[ \\[ ] \\]} $name]] {
      if {[dict exists $::stripped_nets $key]} {
        foreach buffer [dict get $::stripped_nets $key] { dict set blamed $buffer 1 }
      }
    }
  }
  close $channel
  set channel [open $out/setup_blamed.txt w]
  puts $channel [join [dict keys $blamed] \n]
  close $channel
  puts "hold_causes: [dict size $blamed] buffers blamed for slew and load violations"
  write_rows setup_stripped.tsv {endpoint slack startpoint} [worst_to [read_list setup_endpoints.txt] max]
} else {
  error "unknown step $step"
}
puts "hold_causes: $level $step done"
