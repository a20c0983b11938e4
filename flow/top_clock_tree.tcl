# Top clock tree

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(PORT_MARGIN_TCL)
source $::env(CLOCK_REPORT_TCL)
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_order.tcl
source $::env(FLOW_DIR)/spare_clock.tcl
read_kit_corners
read_db $::env(RESULTS_DIR)/6_detail_place.odb
read_sdc $::env(SDC_FILE)
set_kit_wires
set_clock_wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set block [ord::get_db_block]
set clock_port $::env(CLOCK_PORT)

# Buffer the ports, so that none meets logic directly
buffer_ports -inputs -outputs

# Build the test ports' trees behind their port buffers, here or once the register tree stands
set late_test_trees [expr {[info exists ::env(TEST_PORT_TREES_AFTER_CLOCK)] && $::env(TEST_PORT_TREES_AFTER_CLOCK)}]
if {!$late_test_trees} {
  build_test_port_trees $::env(TEST_PORT_TREES) $::env(TEST_PORT_SLEW_MARGIN)
}

# Find a pin's place in microns
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Chain trunk buffers from one point to another, at most a step apart
# The first buffer goes one step from the start, the last at the end. Each new buffer is put
# in front of the loads, so the chain runs from the start towards them.
proc lay_trunk {name net loads from to} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set hops [expr {max(1, int(ceil($length / $::env(CLOCK_TRUNK_STEP))))}]
  set buffers {}
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$x0 + ($x1 - $x0) * $hop / double($hops)}]
    set y [expr {$y0 + ($y1 - $y0) * $hop / double($hops)}]
    if {[llength $loads]} {
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads \
        -location [list $x $y] -buffer_name ${name}_$hop -net_name ${name}_$hop]
    } else {
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -net $net \
        -location [list $x $y] -buffer_name ${name}_$hop -net_name ${name}_$hop]
      set net [get_name [get_nets -of_objects [get_pins [get_name $buffer]/Y]]]
    }
    lappend buffers [get_name $buffer]
  }
  puts [format "trunk %s: %d buffers over %.1f um" $name $hops $length]
  return $buffers
}

# Take the delay macros off the clock
# The tree builder would put them on a tree of their own. They are hung on the register tree
# once it stands.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    [$inst findITerm $::env(MACRO_CLOCK_PIN)] disconnect
    lappend macros $inst
  }
}
puts "took [llength $macros] delay macros off the clock"
set spare_flops [take_spare_flops_off_clock]

# Find the partitions' clock pins and the trunk's points
# From the south edge the trunk turns where the vertical channel above the clock port meets the
# middle of the horizontal channel, between the pins of the south and north rows. From the west
# edge it turns at the middle of the middle channel, and one branch runs to each pair's channel.
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    set iterm [$inst findITerm $::env(PARTITION_CLOCK_PIN)]
    lappend partition_pins [list [$inst getName]/$::env(PARTITION_CLOCK_PIN) {*}[pin_location $iterm]]
  }
}
set port_box [lindex [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBoxes] 0]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
if {$::env(CLOCK_ENTRY) eq "west"} {
  set port_y [to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set strip_x [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER) ? [to_microns [lindex [$inst getLocation] 0]] : [continue]}}]]
  set partition_width [to_microns [[[ord::get_db] findMaster $::env(PARTITION_MASTER)] getWidth]]
  set turn [list [expr {$strip_x + $partition_width / 2}] $port_y]
  set trunk_ends {}
  foreach side {south north} {
    set pins [lmap pin $partition_pins {
      expr {($side eq "south") == ([lindex $pin 2] < $port_y) ? $pin : [continue]}}]
    set names [lsort [lmap pin $pins {lindex $pin 0}]]
    set pin_x [lindex $pins 0 1]
    set channel_y [expr {([tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 2}]] + \
      [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]) / 2}]
    dict set trunk_ends $side [list $names $pin_x $channel_y]
  }
  puts [format "trunk from (%.3f, %.3f) to (%.3f, %.3f), branches to (%.3f, %.3f) and (%.3f, %.3f) um" \
    $port_x $port_y {*}$turn {*}[lrange [dict get $trunk_ends south] 1 2] {*}[lrange [dict get $trunk_ends north] 1 2]]

  # Lay the trunk east along the middle channel to the column's middle
  # From there each branch runs north or south on M7 over a partition, where no buffer can stand,
  # to one buffer between its pair's pins. Laid through the west strip instead, the trunk's wide
  # wires shared the strip's upright tracks with the west units and the partitions' inputs.
  set rise [lay_trunk clk_trunk $clock_port {} [list $port_x $port_y] $turn]
  set centre_net [get_name [get_nets -of_objects [get_pins [lindex $rise end]/Y]]]
  set branches {}
  dict for {side end} $trunk_ends {
    lassign $end names pin_x channel_y
    set head [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $names \
      -location [list $pin_x $channel_y] -buffer_name clk_${side}_1 -net_name clk_${side}_1]
    lappend branches [list [get_name $head]]
    set length [expr {abs([lindex $turn 0] - $port_x) + abs($channel_y - $port_y) + abs($pin_x - [lindex $turn 0])}]
    puts [format "trunk from the clock port to the channel of %s: %.1f um" [join $names {, }] $length]
  }
} else {
  set centre_y [expr {([tcl::mathfunc::min {*}[lmap pin $partition_pins {lindex $pin 2}]] + \
    [tcl::mathfunc::max {*}[lmap pin $partition_pins {lindex $pin 2}]]) / 2}]
  set west_pins [lsort -unique [lmap pin $partition_pins {expr {[lindex $pin 1] < $port_x ? [lindex $pin 0] : [continue]}}]]
  set east_pins [lsort -unique [lmap pin $partition_pins {expr {[lindex $pin 1] > $port_x ? [lindex $pin 0] : [continue]}}]]
  set west_x [lindex [lsearch -inline -index 0 $partition_pins [lindex $west_pins 0]] 1]
  set east_x [lindex [lsearch -inline -index 0 $partition_pins [lindex $east_pins 0]] 1]
  puts [format "trunk from (%.3f, 0) to (%.3f, %.3f), branches to x = %.3f and %.3f um" \
    $port_x $port_x $centre_y $west_x $east_x]

  # Lay the trunk up the vertical channel, then west and east to the partitions' pins
  # Each branch ends in one buffer midway between the two pins that face each other across the
  # horizontal channel.
  set rise [lay_trunk clk_trunk $clock_port {} [list $port_x 0] [list $port_x $centre_y]]
  set centre_net [get_name [get_nets -of_objects [get_pins [lindex $rise end]/Y]]]
  set west [lay_trunk clk_west {} $west_pins [list $port_x $centre_y] [list $west_x $centre_y]]
  set east [lay_trunk clk_east {} $east_pins [list $port_x $centre_y] [list $east_x $centre_y]]
  set branches [list $west $east]
  set turn [list $port_x $centre_y]
}

# Start the register tree at the turn
set branch_inputs [lmap branch $branches {string cat [lindex $branch 0] /A}]
set register_loads {}
foreach pin [get_pins -of_objects [get_nets $centre_net] -filter "direction == input"] {
  if {[get_full_name $pin] ni $branch_inputs} {
    lappend register_loads [get_full_name $pin]
  }
}
set core_root [get_name [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $register_loads \
  -location $turn -buffer_name clk_core_root -net_name clk_core]]
set top_heads [list $core_root]
set strip_roots {}

# Give each strip a root of its own at its middle, level with the turn, behind the core root
# From the core root alone the builder's tree spread the east strip's sum registers and the west
# strip's gated evaluator stages 94 ps apart on the extracted wires.
if {$::env(CLOCK_ENTRY) eq "west"} {
  set die_width [to_microns [[$block getDieArea] dx]]
  set strip_middles [list west [expr {$strip_x / 2}] east [expr {($strip_x + $partition_width + $die_width) / 2}]]
  set strip_loads {west {} east {}}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $core_root/Y]] -filter "direction == input"] {
    lassign [pin_location [sta::sta_to_db_pin $pin]] x
    dict lappend strip_loads [expr {$x < [lindex $turn 0] ? "west" : "east"}] [get_full_name $pin]
  }
  dict for {side loads} $strip_loads {
    lappend strip_roots [get_name [insert_buffer -buffer_cell $::env(CLOCK_TRUNK_BUFFER) -load_pins $loads \
      -location [list [dict get $strip_middles $side] [lindex $turn 1]] -buffer_name clk_core_$side -net_name clk_core_$side]]
    puts [format "strip root of the %s strip with %d loads at x = %.1f um" $side [llength $loads] [dict get $strip_middles $side]]
  }
}
set trunk [concat $rise {*}$branches $top_heads $strip_roots]
set_dont_touch [get_cells $trunk]
foreach buffer $trunk {
  [[[$block findInst $buffer] findITerm Y] getNet] setSigType CLOCK
}

# Build the register tree under the turn, with a bound on skew
# The builder keeps the trunk, which is dont_touch, and balances the register tree, gated branches
# included, against the partitions' insertion delay from their views. Clock gates keep their
# place in the tree and are not copied.
set rule_options [expr {[info exists ::env(CLOCK_NET_RULE)] ? [list -apply_ndr $::env(CLOCK_NET_RULE)] : {}}]
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_MAX_SKEW) -max_slew $::env(CLOCK_MAX_SLEW) -no_gate_clones \
  {*}$::env(CLOCK_TREE_OPTIONS) {*}$rule_options
set_propagated_clock [all_clocks]

# Take out any buffer that the builder put on the turn
# The builder balances the partitions against the register tree with a buffer in front of one
# side's head, 15 ps at SS in one build, and the balance step below would then delay the other side.
# The step alone sets the gap, so both heads and the core root hang on the turn again.
foreach pin [get_pins -of_objects [get_nets $centre_net] -filter "direction == input"] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {$name in $trunk || ![string match $::env(CLOCK_BUFFER_MASTERS) [get_property $cell ref_name]]} continue
  set output [get_nets -of_objects [get_pins $name/Y]]
  set loads [get_pins -of_objects $output -filter "direction == input"]
  foreach load $loads {
    set load_cell [get_cells -of_objects $load]
    unset_dont_touch $load_cell
    disconnect_pin [get_name $output] [get_full_name $load]
    connect_pin $centre_net [get_full_name $load]
    set_dont_touch $load_cell
  }
  delete_instance $name
  delete_net [get_name $output]
  puts "took the builder's $name off the turn, with [llength $loads] loads"
}
estimate_parasitics -placement

# Collect the nets of the tree from the clock port down to the clock gates, with their drivers
proc ungated_tree {port} {
  set found {}
  set pending [list [get_nets -of_objects [get_ports $port]]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    lappend found [list [get_full_name $net] [expr {[llength $driver] ? [get_full_name $driver] : ""}]]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match $::env(CLOCK_BUFFER_MASTERS) [get_property $cell ref_name]]} {
        lappend pending [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
      }
    }
  }
  return $found
}

# Give each delay macro a buffer of its own beside its clock pin
# The buffer's input is tried on every net of the ungated tree within reach, with each size, and
# the pair that brings the macro's clock nearest the mean of the own registers at SS is kept. A gated net would
# change the logic, since the macros take clk itself. The buffer and its wire load the net that it
# taps, so a try counts as far off as it moves the net's other loads at SS or FF. Judged on the
# macro alone, one build hung two of these buffers on the leaves that clock the delay unit's read
# and command gates, and their registers came 54 and 35 ps after the mean.
set own_mean [mean_register_arrival $clock_port slow]
set candidates [ungated_tree $clock_port]
puts [format "ungated tree has %d nets, own registers at %.1f ps" [llength $candidates] $own_mean]
foreach macro $macros {
  lassign [pin_location [$macro findITerm $::env(MACRO_CLOCK_PIN)]] pin_x pin_y
  set name clk_macro_[regsub -all {\W+} [$macro getName] _]
  make_instance $name [lindex $::env(CLOCK_MACRO_BUFFERS) 0]
  set inward [expr {[$macro getOrient] eq "MY" ? $::env(CLOCK_MACRO_BUFFER_GAP) : -$::env(CLOCK_MACRO_BUFFER_GAP)}]
  place_inst -name $name -location [list [expr {$pin_x + $inward}] $pin_y]
  make_net ${name}_clk
  connect_pin ${name}_clk $name/Y
  connect_pin ${name}_clk [$macro getName]/$::env(MACRO_CLOCK_PIN)
  [$block findNet ${name}_clk] setSigType CLOCK
  set macro_pin [get_pins [$macro getName]/$::env(MACRO_CLOCK_PIN)]
  set best {}
  foreach entry $candidates {
    lassign $entry net driver
    if {$driver eq "" || [string match "*/$::env(MACRO_CLOCK_PIN)" $driver]} continue
    lassign [pin_location [[$block findInst [get_full_name [get_cells -of_objects [get_pins $driver]]]] findITerm Y]] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $::env(CLOCK_MACRO_REACH)} continue
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set before [lmap load $loads {list [get_property $load arrival_max_rise] [get_property $load arrival_min_rise]}]
    connect_pin $net $name/A
    foreach size $::env(CLOCK_MACRO_BUFFERS) {
      replace_cell $name $size
      estimate_parasitics -placement
      set miss [expr {abs([clock_arrival $macro_pin slow] - $own_mean)}]
      set shift 0.0
      foreach load $loads times $before {
        lassign $times slow fast
        set shift [expr {max($shift, abs([get_property $load arrival_max_rise] - $slow),
                                     abs([get_property $load arrival_min_rise] - $fast))}]
      }
      set cost [expr {max($miss, $shift)}]
      if {![llength $best] || $cost < [lindex $best 0]} {
        set best [list $cost $net $size $miss $shift]
      }
    }
    disconnect_pin $net $name/A
  }
  if {![llength $best]} {
    error "no net of the ungated tree within $::env(CLOCK_MACRO_REACH) um of [$macro getName]"
  }
  lassign $best cost net size miss shift
  connect_pin $net $name/A
  replace_cell $name $size
  set_dont_touch [get_cells $name]
  puts [format "%s on %s by %s, %.1f ps from the own registers' mean, its other loads %.1f ps later" \
    [$macro getName] $net $size $miss $shift]
}
estimate_parasitics -placement

# Hang late branches of the tree on earlier nets
# A branch whose registers stand more than LATE_BRANCH_LIMIT after the mean at SS, once the macros
# hang on the tree, moves as a whole: its clock gate's clock pin, or the input of its ungated leaf
# buffer, is tried on each net of the ungated tree within reach. The net kept brings the branch
# nearest the mean at the worse of SS and FF, counting as far off as it moves the net's other
# loads. Only the ungated tree is tried, since a gated net would change the logic.
proc own_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CLOCK_PORT)]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $::env(PARTITION_MASTER) || $master eq $::env(MACRO_MASTER)} continue
    if {![llength [get_nets -quiet -of_objects $pin]]} continue
    lappend pins $pin
  }
  return $pins
}

proc pins_mean {pins} {
  set slow 0.0
  set fast 0.0
  foreach pin $pins {
    set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
    set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
  }
  return [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
}

# Find the pin that moves a register's branch: the clock gate's clock pin above it, or else the
# input of its leaf buffer
proc branch_pin {pin} {
  set net [get_nets -of_objects $pin]
  set leaf ""
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set inst [$driver instance]
    set name [get_full_name $inst]
    if {![string match $::env(CLOCK_BUFFER_MASTERS) [get_property $inst ref_name]]} {
      return $name/CLK
    }
    if {$leaf eq ""} { set leaf $name }
    set net [get_nets -of_objects [get_pins $name/A]]
  }
  if {$leaf eq "" || [[sta::sta_to_db_inst [get_cells $leaf]] isDoNotTouch]} {
    return ""
  }
  return $leaf/A
}

estimate_parasitics -placement
set own_pins [own_register_pins]
lassign [pins_mean $own_pins] late_slow_mean late_fast_mean
set branch_registers [dict create]
foreach pin $own_pins {
  set branch [branch_pin $pin]
  if {$branch ne ""} {
    dict lappend branch_registers $branch $pin
  }
}
set late_moved 0
dict for {branch pins} $branch_registers {
  lassign [pins_mean $pins] slow fast
  set slow_offset [expr {$slow - $late_slow_mean}]
  if {$slow_offset <= $::env(LATE_BRANCH_LIMIT)} continue
  set fast_offset [expr {$fast - $late_fast_mean}]
  set iterm [sta::sta_to_db_pin [get_pins $branch]]
  set inst [$iterm getInst]
  lassign [pin_location $iterm] x y
  set old_net [$iterm getNet]
  set own_output ""
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set own_output [[$other getNet] getName] }
  }
  set best [list [expr {max(abs($slow_offset), abs($fast_offset))}] [$old_net getName] $slow_offset $fast_offset]
  foreach entry [ungated_tree $clock_port] {
    lassign $entry net driver
    if {$driver eq "" || $net eq [$old_net getName] || $net eq $own_output} continue
    set driver_inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $driver]]]
    if {[$driver_inst isDoNotTouch]} continue
    lassign [pin_location [$driver_inst findITerm Y]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > $::env(LATE_BRANCH_REACH)} continue
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    set times [lmap load $loads {list [get_property $load arrival_max_rise] [get_property $load arrival_min_rise]}]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    estimate_parasitics -placement
    lassign [pins_mean $pins] slow fast
    set tried [list [expr {$slow - $late_slow_mean}] [expr {$fast - $late_fast_mean}]]
    set distance [expr {max(abs([lindex $tried 0]), abs([lindex $tried 1]))}]
    foreach load $loads time $times {
      set distance [expr {max($distance, abs([get_property $load arrival_max_rise] - [lindex $time 0]),
                                         abs([get_property $load arrival_min_rise] - [lindex $time 1]))}]
    }
    if {$distance < [lindex $best 0]} {
      set best [list $distance $net {*}$tried]
    }
    $iterm disconnect
    $iterm connect $old_net
  }
  lassign $best distance net slow_after fast_after
  if {$net eq [$old_net getName]} {
    puts [format "late branches: %s with %d registers %+.1f ps at SS, %+.1f at FF, no net within reach brings it nearer" \
      $branch [llength $pins] $slow_offset $fast_offset]
    continue
  }
  $iterm disconnect
  $iterm connect [$block findNet $net]
  incr late_moved
  puts [format "late branches: %s with %d registers from %s to %s, %+.1f to %+.1f ps at SS, %+.1f to %+.1f at FF" \
    $branch [llength $pins] [$old_net getName] $net $slow_offset $slow_after $fast_offset $fast_after]

  # Remove a clock buffer that the move left without loads
  if {[llength [$old_net getITerms]] == 1} {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    if {[string match $::env(CLOCK_BUFFER_MASTERS) [[$driver getMaster] getName]] && ![$driver isDoNotTouch]} {
      puts "late branches: [$old_net getName] left empty, [$driver getName] removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $old_net
    }
  }
  estimate_parasitics -placement
}
puts "late branches: $late_moved moved"
estimate_parasitics -placement

# Balance the register tree against the partitions' registers
# The partitions' registers follow their clock pin by the latest insertion delay of their timing
# view, which the top's own registers must match. The tree builder reads the same views, so this
# is a check first. Over the tolerance, one side alone changes: the size of its head buffer, a
# buffer in front of it, or the trunk point that it taps. Gate delay at FF is about two thirds of
# SS while wire delay is not, so each remedy is timed at both corners and the one with the smaller
# worse gap is kept. The top side is read at its root's output plus a fixed offset to its
# registers' mean, so a try costs one estimate.
set block_masters [list $::env(PARTITION_MASTER)]
set block_pins [lindex [clock_sinks $clock_port] 2]
set balance_corners {slow fast}
set partition_heads [lmap branch $branches {lindex $branch 0}]
set top_probe [get_pins $core_root/Y]
set top_offset [dict create]
foreach corner $balance_corners {
  dict set top_offset $corner [expr {[mean_register_arrival $clock_port $corner] - [clock_arrival $top_probe $corner]}]
}

proc balance_gaps {} {
  global top_probe top_offset block_pins balance_corners
  estimate_parasitics -placement
  return [lmap corner $balance_corners {
    expr {[mean_block_arrival $block_pins $corner] - [clock_arrival $top_probe $corner] - [dict get $top_offset $corner]}
  }]
}

proc worse_gap {gaps} {
  return [tcl::mathfunc::max {*}[lmap gap $gaps {expr {abs($gap)}}]]
}

proc format_gaps {gaps} {
  lassign $gaps slow fast
  return [format "%+.1f ps at SS, %+.1f ps at FF" $slow $fast]
}

# Apply a remedy to one side, or take it back
proc side_cells {side} {
  global top_heads partition_heads
  return [expr {$side eq "top" ? $top_heads : $partition_heads}]
}

proc apply_remedy {side kind value {offset 0}} {
  global block turn
  set cells [side_cells $side]
  switch $kind {
    size {
      foreach cell $cells {
        replace_cell $cell $value
      }
    }
    head {
      # Put the buffer down the vertical channel from the turn, or east along the middle channel
      lassign $turn turn_x turn_y
      if {$::env(CLOCK_ENTRY) eq "west"} {
        set location [list [expr {$turn_x + $offset}] $turn_y]
      } else {
        set location [list $turn_x [expr {$turn_y - $offset}]]
      }
      set ::balance_head [get_name [insert_buffer -buffer_cell $value -load_pins [lmap cell $cells {string cat $cell /A}] \
        -location $location -buffer_name clk_balance_$side -net_name clk_balance_$side]]
    }
    tap {
      set ::tapped_from [dict create]
      foreach cell $cells {
        set net [get_name [get_nets -of_objects [get_pins $cell/A]]]
        dict set ::tapped_from $cell $net
        disconnect_pin $net $cell/A
        connect_pin $value $cell/A
      }
    }
  }
}

proc undo_remedy {side kind value original {offset 0}} {
  global block
  set cells [side_cells $side]
  switch $kind {
    size {
      foreach cell $cells {
        replace_cell $cell $original
      }
    }
    head {
      set buffer [$block findInst $::balance_head]
      set net [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      foreach cell $cells {
        set input [[$block findInst $cell] findITerm A]
        $input disconnect
        $input connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    tap {
      foreach cell $cells {
        disconnect_pin $value $cell/A
        connect_pin [dict get $::tapped_from $cell] $cell/A
      }
    }
  }
}

# List the remedies, each a list of changes to one side
# Either side's head may change size. The earlier side may get a buffer in front of its head,
# beside the turn or down the channel, where the wire to and from it adds delay that is the same
# at both corners. The later side may tap an earlier trunk point, so that it gets earlier. The
# earlier side may also tap an earlier point and take a buffer down the channel, which trades gate
# delay for wire. No remedy delays the later side.
set trunk_master [get_property [get_cells $core_root] ref_name]
set early_nets [list [get_name [get_nets -of_objects [get_ports $clock_port]]]]
foreach buffer [lrange $rise 0 end-1] {
  lappend early_nets [get_name [get_nets -of_objects [get_pins $buffer/Y]]]
}
set early_nets [lrange $early_nets end-1 end]
# Follow the trunk back from the turn instead, since the builder buffers the long wires of the
# narrow top's trunk and the nets that the trunk buffers drove no longer reach the turn.
if {$::env(CLOCK_ENTRY) eq "west"} {
  set early_nets {}
  set pin [get_pins [lindex $rise end]/A]
  while {[llength $early_nets] < 2} {
    set net [get_nets -of_objects $pin]
    set early_nets [linsert $early_nets 0 [get_name $net]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} break
    set pin [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
}
set gaps [balance_gaps]
set earlier [expr {[lindex $gaps 0] > 0 ? "top" : "partitions"}]
set later [expr {$earlier eq "top" ? "partitions" : "top"}]
set remedies {}
foreach side {top partitions} {
  foreach cell $::env(CLOCK_BALANCE_CELLS) {
    if {$cell ne $trunk_master} {
      lappend remedies [list [list $side size $cell $trunk_master 0]]
    }
  }
}
foreach net [concat [list {}] $early_nets] {
  foreach cell $::env(CLOCK_BALANCE_CELLS) {
    foreach offset $::env(CLOCK_BALANCE_OFFSETS) {
      set head [list $earlier head $cell {} $offset]
      lappend remedies [expr {$net eq "" ? [list $head] : [list [list $earlier tap $net {} 0] $head]}]
    }
  }
}
foreach net $early_nets {
  lappend remedies [list [list $later tap $net {} 0]]
}

proc describe_remedy {remedy} {
  return [join [lmap change $remedy {
    lassign $change side kind value original offset
    string cat "$side $kind $value" [expr {$kind eq "head" ? " $offset um down" : ""}]
  }] " and "]
}

# Try each remedy, when the gap is over the tolerance at either corner
unset_dont_touch [get_cells [concat $top_heads $partition_heads]]
puts "balance: gap [format_gaps $gaps] before the step"
set baseline $gaps
set best [list [worse_gap $gaps] {} $gaps]
if {[worse_gap $gaps] > $::env(CLOCK_BALANCE_TOLERANCE)} {
  foreach remedy $remedies {
    foreach change $remedy {
      apply_remedy {*}[lrange $change 0 2] [lindex $change 4]
    }
    set tried [balance_gaps]
    foreach change [lreverse $remedy] {
      undo_remedy {*}$change
    }
    puts "balance: [describe_remedy $remedy] gives [format_gaps $tried]"
    if {[worse_gap $tried] < [lindex $best 0]} {
      set best [list [worse_gap $tried] $remedy $tried]
    }
  }
}

# Check that every try was taken back
set again [balance_gaps]
if {[worse_gap [lmap now $again before $baseline {expr {$now - $before}}]] > 0.1} {
  error "balance: the tries left the gap at [format_gaps $again], against [format_gaps $baseline] before them"
}
lassign $best worse remedy gaps
if {[llength $remedy]} {
  foreach change $remedy {
    apply_remedy {*}[lrange $change 0 2] [lindex $change 4]
  }
  puts "balance: kept [describe_remedy $remedy], [format_gaps $gaps]"
} else {
  puts "balance: kept the tree as built"
}
set balanced [concat $top_heads $partition_heads]
if {[llength [get_cells -quiet clk_balance_*]]} {
  lappend balanced {*}[get_name [get_cells clk_balance_*]]
}
set_dont_touch [get_cells $balanced]

# Legalize the tree
detailed_placement
check_placement
estimate_parasitics -placement

# Measure the gap again over every register
set gaps {}
foreach corner $balance_corners {
  lappend gaps [expr {[mean_block_arrival $block_pins $corner] - [mean_register_arrival $clock_port $corner]}]
}
puts "balance: gap [format_gaps $gaps] after the step"

# Delay the clock gates of the parser's shadow configuration set
# Every shadow register is copied into the evaluator's active set through a single inverter, so
# each of the 1,400 copy paths needed hold repair wherever the evaluator's gated branch came out
# a few ps later than the parser's: over 500 hold cells in one build. A buffer in front of each
# shadow gate's clock pin moves the launch later. The copy has the whole cycle for setup, and the
# shadow registers' own inputs gain hold and lose the same on setup.
set delayed 0
foreach gate [get_cells -quiet $::env(CLOCK_SHADOW_GATES)] {
  set pin [get_full_name $gate]/CLK
  insert_buffer -buffer_cell $::env(CLOCK_SHADOW_DELAY_CELL) -load_pins [get_pins $pin] \
    -buffer_name clk_shadow_delay -net_name clk_shadow_delay
  incr delayed
}
puts "shadow gates: $delayed delayed by a $::env(CLOCK_SHADOW_DELAY_CELL) each"

# Size each shadow gate's delay to bring its registers to the shadow registers' mean
# With one size for all, a gate that drives its registers directly stood 53 ps ahead of one that
# drives leaf buffers, and the two set both ends of the top's skew.
proc gate_register_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set output [$other getNet] }
    }
    if {[string match $::env(CLOCK_BUFFER_MASTERS) [[$inst getMaster] getName]] && $output ne ""} {
      lappend pins {*}[gate_register_pins $output]
    } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend pins [$iterm getName]
    }
  }
  return $pins
}

proc shadow_gate_means {} {
  set means [dict create]
  foreach gate [get_cells -quiet $::env(CLOCK_SHADOW_GATES)] {
    set inst [sta::sta_to_db_inst $gate]
    set pins [gate_register_pins [[$inst findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    set slow 0.0
    set fast 0.0
    foreach name $pins {
      set pin [get_pins $name]
      set slow [expr {$slow + [get_property $pin arrival_max_rise]}]
      set fast [expr {$fast + [get_property $pin arrival_min_rise]}]
    }
    dict set means [get_full_name $gate] [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}] \
      [llength $pins]]
  }
  return $means
}

detailed_placement
estimate_parasitics -placement
set means [shadow_gate_means]
set slow_total 0.0
set fast_total 0.0
set count 0
dict for {gate values} $means {
  lassign $values slow fast pins
  set slow_total [expr {$slow_total + $slow * $pins}]
  set fast_total [expr {$fast_total + $fast * $pins}]
  incr count $pins
}
set shadow_slow [expr {$slow_total / $count}]
set shadow_fast [expr {$fast_total / $count}]
dict for {gate values} $means {
  set delay [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $gate/CLK]] \
    -filter "direction == output"]]
  set name [get_full_name $delay]
  set best [get_property $delay ref_name]
  set best_distance Inf
  foreach cell $::env(CLOCK_BALANCE_CELLS) {
    replace_cell $name $cell
    estimate_parasitics -placement
    lassign [dict get [shadow_gate_means] $gate] slow fast
    set distance [expr {max(abs($slow - $shadow_slow), abs($fast - $shadow_fast))}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  replace_cell $name $best
  puts [format "shadow gates: %s %.1f ps from the shadow mean at SS, %s in front, %.1f ps" $gate \
    [expr {[lindex $values 0] - $shadow_slow}] $best $best_distance]
}
detailed_placement
estimate_parasitics -placement

# Move port registers that the tree clocks far from the mean onto a leaf near the mean
# A register only moves to a leaf below the same clock gate or root.
# The port budgets count from the registers' mean arrival, and a port register may stand 5% of
# the period from it. The tree builder can hang a leaf buffer below another leaf, which put 15
# output registers 50 ps late in one build.
# Find the first cell above a clock net that is not a clock buffer, such as a clock gate
proc clock_source {net} {
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return [get_full_name $net]
    }
    set inst [$driver instance]
    if {![string match $::env(CLOCK_BUFFER_MASTERS) [get_property $inst ref_name]]} {
      return [get_full_name $inst]
    }
    set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
  }
}

# Measure a register's distance from the mean at the worse of SS and FF
# A register within the aim at SS alone stood up to 11 ps late at FF, and the hold cells for it on
# out_ready's shared logic cost the port's path 89 ps at SS.
proc mean_distance {pin} {
  global mean mean_fast
  return [expr {max(abs([get_property $pin arrival_max_rise] - $mean),
                    abs([get_property $pin arrival_min_rise] - $mean_fast))}]
}

set pins_of_net [dict create]
set arrival [dict create]
set total 0.0
set total_fast 0.0
foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock_port]] {
  set at [get_property $pin arrival_max_rise]
  dict set arrival [get_full_name $pin] $at
  dict lappend pins_of_net [get_full_name [get_nets -of_objects $pin]] $at
  set total [expr {$total + $at}]
  set total_fast [expr {$total_fast + [get_property $pin arrival_min_rise]}]
}
set mean [expr {$total / [dict size $arrival]}]
set mean_fast [expr {$total_fast / [dict size $arrival]}]
set aim $::env(PORT_SKEW_AIM)
set leaves {}
# A delay macro's own clock buffer is no leaf: it stands beside the macro, sized for one pin.
dict for {net times} $pins_of_net {
  set net_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set macro_net 0
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property [$pin instance] ref_name] eq $::env(MACRO_MASTER)} { set macro_net 1 }
  }
  if {!$macro_net && abs($net_mean - $mean) < $aim && [llength $times] < $::env(PORT_LEAF_FANOUT)} {
    set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
    set box [[sta::sta_to_db_inst [$driver instance]] getBBox]
    lappend leaves [list $net [$box xCenter] [$box yCenter] [llength $times] [clock_source [get_nets $net]]]
  }
}
set data_ports [get_ports $::env(PORT_SKEW_PORTS)]
set port_registers [concat \
  [get_fanout -from [get_ports $data_ports -filter "direction == input"] -endpoints_only -only_cells] \
  [get_fanin -to [get_ports $data_ports -filter "direction == output"] -startpoints_only -only_cells]]
set moved 0
set move_back {}
set copies [dict create]
set copy_names [dict create]
foreach register [lsort -unique $port_registers] {
  set pin [get_pins -quiet [get_full_name $register]/CLK]
  if {![llength $pin] || ![dict exists $arrival [get_full_name $pin]]} continue
  set distance_before [mean_distance $pin]
  if {$distance_before <= $aim} continue
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  set source [clock_source [get_nets -of_objects $pin]]
  set best -1
  set best_distance 0
  for {set index 0} {$index < [llength $leaves]} {incr index} {
    lassign [lindex $leaves $index] net x y count leaf_source
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$leaf_source eq $source && $count < $::env(PORT_LEAF_FANOUT)
        && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "no leaf near the mean arrival has room for [get_full_name $register]"
  }
  lassign [lindex $leaves $best] net x y count leaf_source
  lset leaves $best 3 [expr {$count + 1}]

  # Hang a far register on a copy of the leaf's buffer beside it
  # The copy hangs on the leaf's own input net, so its arrival is the leaf's. A register 60 um
  # from the leaf added that much wire to it and broke the clock slew limit.
  if {$best_distance > [to_dbu $::env(PORT_LEAF_REACH)]} {
    set copy ""
    foreach {copy_net copy_x copy_y} [expr {[dict exists $copies $net] ? [dict get $copies $net] : {}}] {
      if {abs($copy_x - [$box xCenter]) + abs($copy_y - [$box yCenter]) <= [to_dbu $::env(PORT_LEAF_REACH)]} {
        set copy $copy_net
        break
      }
    }
    if {$copy eq ""} {
      set leaf_buffer [sta::sta_to_db_inst [[lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0] instance]]
      set name port_leaf_[dict size $copy_names]
      set copy_inst [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
      set copy [odb::dbNet_create $block ${name}_net]
      $copy setSigType CLOCK
      [$copy_inst findITerm A] connect [[$leaf_buffer findITerm A] getNet]
      [$copy_inst findITerm Y] connect $copy
      $copy_inst setLocation [$box xCenter] [$box yCenter]
      $copy_inst setPlacementStatus PLACED
      dict set copy_names $name 1
      dict lappend copies $net [$copy getName] [$box xCenter] [$box yCenter]
      set copy [$copy getName]
      puts "port registers: $name copies the buffer of $net"
    }
    set net $copy
  }
  puts "port registers: [get_full_name $register] from [get_full_name [get_nets -of_objects $pin]] to $net, below $source"
  lappend move_back [list $iterm [get_full_name $pin] [$iterm getNet] $distance_before]
  $iterm disconnect
  $iterm connect [$block findNet $net]
  incr moved
}
global_connect

# Move back each register that its new leaf put further from the mean
# A copy hangs on the leaf's input net, whose wire then reaches across to the register. Far from
# the tree's branches that wire made some registers 50 ps late. The old leaf is timed again with
# the register back on it, since the moves may have emptied it, and a register judged on the old
# leaf's earlier timing went back 22 ps early.
estimate_parasitics -placement
set returned 0
foreach entry $move_back {
  lassign $entry iterm pin_name old_net old_distance
  set new_distance [mean_distance [get_pins $pin_name]]
  if {$new_distance <= $aim} continue
  set new_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $old_net
  estimate_parasitics -placement
  set old_distance [mean_distance [get_pins $pin_name]]
  if {$new_distance > $old_distance} {
    puts [format "port registers: %s back to %s, %.1f ps from the mean on the new leaf against %.1f" \
      [[$iterm getInst] getName] [$old_net getName] $new_distance $old_distance]
    incr returned
    incr moved -1
  } else {
    $iterm disconnect
    $iterm connect $new_net
    estimate_parasitics -placement
  }
}

# Remove the copies left without a register
dict for {name unused} $copy_names {
  set copy [$block findInst $name]
  set net [[$copy findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $copy
    odb::dbNet_destroy $net
    puts "port registers: $name removed"
  }
}
puts "port registers: $returned moved back"
puts [format "port registers: %d moved to leaves within %.1f ps of the mean arrival %.1f ps" \
  $moved $aim $mean]
estimate_parasitics -placement

# Remove the leaf buffers that the moves left with no register
# Spare flops hung on such a leaf stood 8 ps ahead of every register and set the skew.
set emptied 0
set old_nets [lsort -unique [lmap entry $move_back {[lindex $entry 2] getName}]]
foreach name $old_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set driver [[lindex [$net getITerms] 0] getInst]
  if {![string match $::env(CLOCK_BUFFER_MASTERS) [[$driver getMaster] getName]]} continue
  puts "port registers: leaf [$net getName] left empty, [$driver getName] removed"
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr emptied
}
puts "port registers: $emptied empty leaves removed"
estimate_parasitics -placement

# Delay the leaves that the tree clocks well ahead of the mean
# Port registers that no leaf near the mean could take went back to leaves 33 ps ahead of it, where
# they set the early end of the skew and shortened the worst input port paths. A buffer in front of
# such a leaf's own buffer moves its registers later, and the size that brings them nearest the
# mean at the worse of SS and FF is kept.
proc leaf_arrivals {} {
  set found [dict create]
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $::env(CLOCK_PORT)]] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    dict lappend found [get_full_name $net] [list [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]]
  }
  return $found
}

proc leaf_distance {times slow_mean fast_mean} {
  set count [llength $times]
  set slow [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 0}]] / $count}]
  set fast [expr {[tcl::mathop::+ {*}[lmap time $times {lindex $time 1}]] / $count}]
  return [list [expr {$slow - $slow_mean}] [expr {$fast - $fast_mean}]]
}

set arrivals [leaf_arrivals]
set all_times [concat {*}[dict values $arrivals]]
set slow_mean [expr {[tcl::mathop::+ {*}[lmap time $all_times {lindex $time 0}]] / [llength $all_times]}]
set fast_mean [expr {[tcl::mathop::+ {*}[lmap time $all_times {lindex $time 1}]] / [llength $all_times]}]
set delayed_leaves 0
dict for {net times} $arrivals {
  lassign [leaf_distance $times $slow_mean $fast_mean] slow_offset fast_offset
  if {$slow_offset > -$::env(EARLY_LEAF_LIMIT) || $fast_offset > 0} continue
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {![llength $driver]} continue
  set leaf [get_cells -of_objects $driver]
  if {![string match $::env(CLOCK_BUFFER_MASTERS) [get_property $leaf ref_name]]} continue
  # Leave a delay macro's own buffer, which is held and clocks no register
  if {[[sta::sta_to_db_inst $leaf] isDoNotTouch]} continue
  set before [expr {max(abs($slow_offset), abs($fast_offset))}]
  set cells $::env(CLOCK_BALANCE_CELLS)
  set delay [insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins [get_full_name $leaf]/A] \
    -buffer_name clk_leaf_delay -net_name clk_leaf_delay]
  set delay_name [get_full_name $delay]
  set box [[sta::sta_to_db_inst $leaf] getBBox]
  [sta::sta_to_db_inst $delay] setLocation [$box xMin] [$box yMin]
  set best ""
  set best_distance $before
  foreach cell $cells {
    replace_cell $delay_name $cell
    estimate_parasitics -placement
    lassign [leaf_distance [dict get [leaf_arrivals] $net] $slow_mean $fast_mean] slow fast
    set distance [expr {max(abs($slow), abs($fast))}]
    if {$distance < $best_distance && $distance <= $::env(PORT_SKEW_AIM)} {
      set best $cell
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set delay_inst [sta::sta_to_db_inst $delay]
    set input_net [[$delay_inst findITerm A] getNet]
    set output_net [[$delay_inst findITerm Y] getNet]
    set leaf_pin [[sta::sta_to_db_inst $leaf] findITerm A]
    $leaf_pin disconnect
    odb::dbInst_destroy $delay_inst
    odb::dbNet_destroy $output_net
    $leaf_pin connect $input_net
    puts [format "early leaves: %s %.1f ps ahead at SS, no delay brings it nearer" $net [expr {-$slow_offset}]]
  } else {
    replace_cell $delay_name $best
    incr delayed_leaves
    puts [format "early leaves: %s %.1f ps ahead at SS and %.1f at FF, %s in front, %.1f ps from the mean" \
      $net [expr {-$slow_offset}] [expr {-$fast_offset}] $best $best_distance]
  }
  estimate_parasitics -placement
}
puts "early leaves: $delayed_leaves delayed"

# Hang the spare flops on their nearest leaves
# They hang after the port registers' moves, which can empty a leaf.
hang_spare_flops $spare_flops $balance_corners $::env(SPARE_LEAF_TRIES) $::env(SPARE_LEAF_MARGIN)
estimate_parasitics -placement

# Report the tree at both corners
report_clock_tree $::env(RESULTS_DIR)/7_clock_tree_clock.txt $clock_port {slow fast}

# Time the ports from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by the built tree's FF arrival
order_scan_chains $::env(SCAN_CHAIN_PORTS) fast $::env(SCAN_TAIL_EXCLUDE) $::env(SCAN_LOCKUP_CELL) \
  $::env(SCAN_LOCKUP_SKEW) $::env(SCAN_ORDER_BAND)
estimate_parasitics -placement

# Build the test ports' trees on the gates' final places
# The tree builder moves clock gates to their registers, and at the narrow top it took the
# sequencer's FIFO gates 200 um along the west strip, stretching a scan enable net built before.
if {$late_test_trees} {
  build_test_port_trees $::env(TEST_PORT_TREES) $::env(TEST_PORT_SLEW_MARGIN)
  estimate_parasitics -placement
}

# Repair setup at both corners
# Hold waits for global route, since placement estimates put buffers on paths that the routed
# wires time with ample hold.
add_port_setup_margin
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement
report_clock_skew
report_stage_timing 7_clock_tree 10

save_stage 7_clock_tree
