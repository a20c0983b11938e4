# Hold ECO on the routed database

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(PORT_MARGIN_TCL)
open_clocked_stage 10_final

# Keep the input ports' setup margin in the setup guard below
add_port_setup_margin

# Find the hold endpoints under the margin on the extracted wires
# Sign-off derates the macros' hold checks by 10%, and so do the constraints read here.
set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
time_scan_port_hold
time_test_reset_hold
set margin $::env(ECO_HOLD_MARGIN)

# Give paths from the input ports a margin of their own, and paths from the partitions too where
# the settings give one
# Sign-off times each corner in a session of its own and takes the register nearest that corner's
# mean arrival as the ports' reference, while this session, with both corners, takes the one
# nearest both means. At the partition the two stood 11.6 ps apart at FF.
proc clock_net_of {cell} {
  set pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {![llength $pin]} { return "" }
  set net [get_nets -quiet -of_objects $pin]
  return [expr {[llength $net] ? [get_full_name $net] : ""}]
}

# Check that every path under the margin into a pin starts at a register on the pin's own leaf
proc same_leaf {pin margin} {
  set capture [clock_net_of [get_cells -of_objects $pin]]
  if {$capture eq ""} { return 0 }
  foreach path [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 20 \
      -endpoint_path_count 20 -slack_max $margin] {
    set start [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {![llength $start] || [clock_net_of $start] ne $capture} { return 0 }
  }
  return 1
}

# Where the settings give ECO_LEAF_HOLD_MARGIN, an endpoint whose paths under the margin all start
# on its own leaf keeps that smaller margin
# Sign-off's later timing of long clock nets, which the larger margin allows for, falls on launch
# and capture alike where both hang on one leaf.
proc short_endpoints {margin} {
  extract_parasitics -for_timing
  set short {}
  set leaf_margin [expr {[info exists ::env(ECO_LEAF_HOLD_MARGIN)] ? $::env(ECO_LEAF_HOLD_MARGIN) : $margin}]
  set leaf_kept 0
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    set pin [get_property $end endpoint]
    set slack [get_property $end slack]
    if {$slack >= $leaf_margin && $leaf_margin < $margin && [same_leaf $pin $margin]} {
      incr leaf_kept
      continue
    }
    dict set short [get_full_name $pin] $slack
  }
  if {$leaf_kept} {
    puts "eco: $leaf_kept endpoints on their launch's leaf keep $leaf_margin ps"
  }
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $::env(ECO_PORT_HOLD_MARGIN) -sort_by_slack] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set slack [get_property $end slack]
    # Where the settings give a setup guard, a path short of the port margin alone gets a buffer
    # only while its setup slack at SS can pay for one
    if {[info exists ::env(ECO_PORT_SETUP_GUARD)] && $slack >= $margin && ![dict exists $short $name]} {
      set paths [find_timing_paths -to $pin -path_delay max -corner slow]
      set late [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : Inf}]
      if {$late < $::env(ECO_PORT_SETUP_GUARD)} {
        puts [format "eco: %-48s hold %6.1f ps, setup %6.1f ps, left under the port margin" $name $slack $late]
        continue
      }
    }
    dict set short $name $slack
  }
  if {[info exists ::env(ECO_BLOCK_HOLD_MARGIN)]} {
    set block_outputs [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $::env(PARTITION_MASTER)" *] \
      -filter "direction == output"]
    foreach end [find_timing_paths -through $block_outputs -path_delay min -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_BLOCK_HOLD_MARGIN) -sort_by_slack] {
      dict set short [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
  }

  # Leave output ports, which the flow times against the early arrival of its reference
  return [lmap {pin slack} $short {expr {[llength [get_ports -quiet $pin]] ? [continue] : [list $pin $slack]}}]
}
set short [short_endpoints $margin]
puts "eco: [llength $short] hold endpoints under $margin ps"

# Find the setup endpoints under the margin at SS
proc late_endpoints {margin} {
  return [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack]
}
set late [late_endpoints $::env(ECO_SETUP_MARGIN)]
puts "eco: [llength $late] setup endpoints under $::env(ECO_SETUP_MARGIN) ps"
set block [ord::get_db_block]

# Find the surplus hold cells of the repair before routing on scan hops
# Where the settings give ECO_SCAN_HOLD_TRIM, a hold cell whose loads are only scan inputs goes when
# the worst hold through it keeps the margin after its delay at FF, at most one a hop. The repair
# on the global routes left hold cells on scan hops that the extracted wires time with the margin
# without them. The hold rounds below put a buffer back where one is still short.
set trims {}
if {[info exists ::env(ECO_SCAN_HOLD_TRIM)]} {
  set hops {}
  foreach cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    set output [get_pins $name/Y]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set scan [llength $loads]
    foreach load $loads {
      if {[get_property $load lib_pin_name] ne "SI"} { set scan 0 }
    }
    if {!$scan} continue
    set input [get_pins $name/A]
    set delay [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                         [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
    set paths [find_timing_paths -through $output -path_delay min -corner fast]
    if {![llength $paths]} continue
    set hop [get_full_name [get_property [lindex $paths 0] endpoint]]
    if {[dict exists $hops $hop]} continue
    if {[get_property [lindex $paths 0] slack] - $delay < $margin} continue
    dict set hops $hop 1
    lappend trims $name
  }
  puts "eco: [llength $trims] surplus hold cells on scan hops"
}

set filled 1
if {[llength $short] || [llength $late] || [llength $trims]} {
  remove_fillers
  set filled 0
}

# Take surplus hold buffers off the late paths
# Hold repair after the tree, on placement estimates, can leave a chain of hold buffers on a path
# that the extracted wires time with ample hold, and at SS the path then misses setup. A buffer
# goes when the worst hold through it keeps the margin after its delay at FF.
set removed 0
if {[llength $late] || [llength $trims]} {
  global_route -start_incremental
  set nets {}
  set candidates {}
  foreach end $late {
    set buffers {}
    foreach point [[$end path] pins] {
      if {[regexp {^(\S*hold\S*)/Y$} [get_full_name $point] -> buffer]} { lappend buffers $buffer }
    }
    lappend candidates [get_full_name [get_property $end endpoint]] $buffers
  }
  foreach {pin buffers} $candidates {
    foreach buffer $buffers {
      if {![llength [get_cells -quiet $buffer]]} continue
      set target [get_pins -quiet $pin]
      if {![llength $target]} {
        set target [get_ports $pin]
      }
      set slack [get_property [lindex [find_timing_paths -to $target -path_delay max -corner slow] 0] slack]
      if {$slack >= $::env(ECO_SETUP_MARGIN)} break
      set hold [get_property [lindex [find_timing_paths -through [get_pins $buffer/Y] -path_delay min \
        -corner fast] 0] slack]
      if {$hold - $::env(ECO_HOLD_BUFFER_DELAY) < $margin} continue
      dict set nets [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] 1
      dict set nets [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]] 1
      puts [format "eco: %-48s setup %6.1f ps, hold through %-12s %6.1f ps, buffer taken off" \
        $pin $slack $buffer $hold]
      remove_buffers $buffer
      incr removed
    }
  }
  set trimmed 0
  foreach buffer $trims {
    if {![llength [get_cells -quiet $buffer]]} continue
    dict set nets [get_full_name [get_nets -of_objects [get_pins $buffer/A]]] 1
    dict set nets [get_full_name [get_nets -of_objects [get_pins $buffer/Y]]] 1
    remove_buffers $buffer
    incr trimmed
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: $removed hold buffers taken off late paths, $trimmed off scan hops, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/11_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set short [short_endpoints $margin]
  puts "eco: [llength $short] hold endpoints under $margin ps"
}

# Size up the drivers of nets whose extracted slew at SS is over the settings' limit
# Where the settings give ECO_SLEW_LIMIT, each buffer or inverter that drives a pin over it takes
# the next cell of ECO_SLEW_CELLS of its own kind and threshold voltage until the pin is under the
# limit, and its nets and those of any cell that moved are routed again. The hold endpoints are
# then found again.
proc slow_pins {} {
  set pins {}
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+(\S+)\s+\S+\s+\(VIOLATED\)\s*$} $line -> name slew]} {
      if {[llength [get_pins -quiet $name]]} { dict set pins $name $slew }
    }
  }
  return $pins
}

set sized 0
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  extract_parasitics -for_timing
  set slow [slow_pins]
  puts "eco: [dict size $slow] pins over the slew limit of $::env(ECO_SLEW_LIMIT) ps"
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  if {[dict size $slow]} {
    if {$filled} {
      remove_fillers
      set filled 0
    }
    global_route -start_incremental
  }
  dict for {name slew} $slow {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    # Buffer the net beside a driver that is no buffer or inverter, where the settings give a cell
    if {![regexp {^((BUF|INV)x[0-9a-z]+)(_.*)$} $master -> size kind suffix]} {
      if {![info exists ::env(ECO_SLEW_BUFFER)]} {
        puts "eco: $name at $slew ps, driver [get_full_name $cell] ($master) is not a buffer or inverter, left"
        continue
      }
      set box [[sta::sta_to_db_inst $cell] getBBox]
      set buffer [insert_buffer -buffer_cell $::env(ECO_SLEW_BUFFER) \
        -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -location [list [to_microns [$box xCenter]] [to_microns [$box yCenter]]] \
        -buffer_name load_slew -net_name load_slew_net]
      dict set nets [get_full_name $net] 1
      dict set nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]] 1
      incr sized
      puts [format "eco: %-40s %6.1f ps, driver %s (%s), net buffered by %s" $name $slew [get_full_name $cell] \
        $master [get_full_name $buffer]]
      continue
    }
    set stronger [lrange $::env(ECO_SLEW_CELLS) [expr {[lsearch $::env(ECO_SLEW_CELLS) $size] + 1}] end]
    foreach candidate $stronger {
      if {![string match "${kind}x*" $candidate]} continue
      replace_cell [get_full_name $cell] $candidate$suffix
      if {![dict exists [slow_pins] $name]} break
    }
    set now [get_property $cell ref_name]
    puts [format "eco: %-40s %6.1f ps, driver %s %s -> %s" $name $slew [get_full_name $cell] $master $now]
    if {$now ne $master} {
      incr sized
      dict set nets [get_full_name $net] 1
      foreach pin [get_pins -of_objects $cell] {
        set other [get_nets -quiet -of_objects $pin]
        if {[llength $other]} { dict set nets [get_full_name $other] 1 }
      }
    }
  }
  if {[dict size $slow]} {
    detailed_placement
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
      }
    }
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: $sized drivers sized up, [dict size $nets] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(RESULTS_DIR)/11_eco_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    set short [short_endpoints $margin]
    puts "eco: [llength $short] hold endpoints under $margin ps"
  }
}

# Delay each short endpoint by a buffer at its pin, round by round on new routes
# Hold repair across the design put thousands of buffers on these few endpoints, so each gets
# its own buffer, and a round adds another where one is not enough.
set round 0
set added 0
while {[llength $short] && $round < $::env(ECO_ROUNDS)} {
  incr round
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
  global_route -start_incremental
  set nets {}
  set listed 0
  foreach item $short {
    lassign $item pin slack
    if {[incr listed] <= 20} { puts [format "eco: round %d, %-56s %6.1f ps" $round $pin $slack] }
    dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $pin] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr added
  }
  detailed_placement

  # Route the split nets and the nets of every cell that moved again
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] 1 }
    }
  }
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: round $round routes [dict size $nets] nets again"
  global_route -end_incremental
  detailed_route -output_drc $::env(RESULTS_DIR)/11_eco_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set short [short_endpoints $margin]
}
puts "eco: $added buffers in $round rounds, [llength $short] hold endpoints left under $margin ps"
if {[info exists ::env(ECO_SLEW_LIMIT)]} {
  extract_parasitics -for_timing
  puts "eco: [dict size [slow_pins]] pins left over the slew limit of $::env(ECO_SLEW_LIMIT) ps"
}

# Swap SLVT cells back to LVT where setup at SS keeps the settings' slack
# Where the settings give ECO_VT_SLACK, each SLVT cell off the clock network takes its LVT twin, most
# slack first, and keeps it while the worst setup path through it keeps that slack on the extracted
# wires and its loads stay under the slew limit. The twins share their footprint and pins, so no wire changes, and each adds delay at FF,
# which only helps hold. The swap comes after the hold buffers, whose delay the setup paths then
# already carry.
set swapped 0
if {[info exists ::env(ECO_VT_SLACK)]} {
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base] || [$inst isDoNotTouch]} continue
    if {[[ord::get_db] findMaster ${base}_ASAP7_75t_L] eq "NULL"} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set outputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    if {![llength $outputs]} continue
    set loads {}
    foreach pin $outputs {
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net]} { lappend loads {*}[get_pins -of_objects $net -filter "direction == input"] }
    }
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    if {$slack < $::env(ECO_VT_SLACK)} continue
    lappend candidates [list $slack [$inst getName] $base $outputs $loads]
  }
  set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : Inf}]
  set kept_slvt 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry before name base outputs loads
    replace_cell $name ${base}_ASAP7_75t_L
    set slack [tcl::mathfunc::min {*}[lmap pin $outputs {get_property $pin slack_max}]]
    set slew [tcl::mathfunc::max 0 {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$slack < $::env(ECO_VT_SLACK) || $slew > $slew_limit} {
      replace_cell $name ${base}_ASAP7_75t_SL
      incr kept_slvt
      continue
    }
    incr swapped
  }
  puts "eco: $swapped SLVT cells swapped to LVT, [llength $candidates] tried, $kept_slvt kept SLVT"
  report_worst_slack -max -digits 1
}

# Fill the rows again
if {$added || $removed || $sized} {
  filler_placement $::env(FILL_CELLS)
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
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
