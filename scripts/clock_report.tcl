# Clock tree latency and skew

# Read the midpoint of the early and late arrival of a rising clock at a pin, in one corner
proc clock_arrival {pin corner {clock clk}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [expr {($early + $late) / 2}]
}

# Read the late slew of a rising clock at a pin, in one corner
proc clock_slew {pin corner} {
  with_output_to_variable text {report_slews -scene $corner -digits 4 $pin}
  if {![regexp {\^ ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "no slew at [get_full_name $pin] in $corner: $text"
  }
  return $late
}

# Find the timing view of a block for a corner among the files named in CORNER_LIBS_<CORNER>
proc block_view {block corner} {
  set name CORNER_LIBS_[string toupper $corner]
  foreach file [expr {[info exists ::env($name)] ? $::env($name) : ""}] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {[regexp "\\n\\s*cell\\s*\\(\\s*\"?$block\"?\\s*\\)" $text]} {
      return [list $file $text]
    }
  }
  error "no $corner timing view of $block in \$$name"
}

# Read a block's insertion delay from its view, min or max, at the slew on its clock pin
# The view gives the delay from the clock pin to its earliest and latest sink as a table over
# the pin's slew. Rise and fall are averaged into the midpoint the tree is judged by.
proc block_insertion {block pin corner kind slew} {
  lassign [block_view $block $corner] file text
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    set start [string first "pin($pin)" $text]
  }
  if {$start < 0} {
    error "$file has no pin $pin"
  }
  set at [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$at < 0 || [string first "pin(" $text $start+5] < $at && [string first "pin(" $text $start+5] > 0} {
    error "$file gives $pin no ${kind}_clock_tree_path"
  }
  set values {}
  foreach edge {cell_rise cell_fall} {
    set table [string first $edge $text $at]
    if {![regexp {^(\w+)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} [string range $text $table end] -> - template row]} {
      error "$file: unreadable $edge table of ${kind}_clock_tree_path on $pin"
    }
    lappend values [split [string map {" " ""} $row] ,]
    set index $template
  }
  if {$index eq "scalar"} {
    return [expr {([lindex $values 0 0] + [lindex $values 1 0]) / 2.0}]
  }
  set pattern {lu_table_template\s*\(\s*NAME\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}
  if {![regexp [string map [list NAME $index] $pattern] $text -> axis]} {
    error "$file: no index_1 in template $index"
  }
  set axis [split [string map {" " ""} $axis] ,]
  set result 0.0
  foreach row $values {
    set result [expr {$result + [interpolate $axis $row $slew] / 2.0}]
  }
  return $result
}

# Interpolate a table row linearly, holding the ends
proc interpolate {axis row value} {
  if {$value <= [lindex $axis 0]} {
    return [lindex $row 0]
  }
  for {set i 1} {$i < [llength $axis]} {incr i} {
    set low [lindex $axis [expr {$i - 1}]]
    set high [lindex $axis $i]
    if {$value <= $high} {
      set share [expr {($value - $low) / ($high - $low)}]
      return [expr {[lindex $row [expr {$i - 1}]] + $share * ([lindex $row $i] - [lindex $row [expr {$i - 1}]])}]
    }
  }
  return [lindex $row end]
}

# Collect the rising-edge register clock pins of a clock, blocks and macros apart
proc clock_sinks {clock} {
  set registers {}
  set macros {}
  set blocks {}
  foreach pin [all_registers -clock [get_clocks $clock] -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
      lappend registers $pin
    } elseif {[info exists ::block_masters] && $master in $::block_masters} {
      lappend blocks $pin
    } else {
      lappend macros $pin
    }
  }
  return [list $registers $macros $blocks]
}

# Sum up a list of arrivals
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list $low $mean $high]
}

# Average the clock arrival over the top's own registers
proc mean_register_arrival {clock corner} {
  lassign [clock_sinks $clock] registers
  return [lindex [spread [lmap pin $registers {clock_arrival $pin $corner $clock}]] 1]
}

# Average the partitions' register arrival, pin arrival plus the view's latest insertion
proc mean_block_arrival {pins corner} {
  set values {}
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set slew [clock_slew $pin $corner]
    lappend values [expr {[clock_arrival $pin $corner] + \
      [block_insertion [get_property $cell ref_name] [get_property $pin lib_pin_name] $corner max $slew]}]
  }
  return [lindex [spread $values] 1]
}

# Write the latency and skew of every group of sinks at each corner
proc report_clock_tree {file clock corners} {
  set out [open $file w]
  puts $out "Clock $clock of [current_design], arrival of the rising edge (midpoint of early and late), ps"
  puts $out "A block's registers are its clock pin's arrival plus the insertion delay of its timing view."
  lassign [clock_sinks $clock] registers macros blocks
  foreach corner $corners {
    puts $out ""
    puts $out "corner $corner"
    puts $out [format "  %-34s %7s %9s %9s %9s %9s" group sinks least mean most spread]
    set all {}
    set register_values [lmap pin $registers {clock_arrival $pin $corner $clock}]
    lassign [spread $register_values] low mean high
    puts $out [format "  %-34s %7d %9.1f %9.1f %9.1f %9.1f" "own registers" [llength $registers] $low $mean $high [expr {$high - $low}]]
    set all [concat $all $register_values]
    if {[llength $macros]} {
      lassign [spread [lmap pin $macros {clock_arrival $pin $corner $clock}]] low mean high
      puts $out [format "  %-34s %7d %9.1f %9.1f %9.1f %9.1f" "memory macros" [llength $macros] $low $mean $high [expr {$high - $low}]]
    }
    foreach pin $blocks {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      set arrival [clock_arrival $pin $corner $clock]
      set slew [clock_slew $pin $corner]
      set least [expr {$arrival + [block_insertion $master [get_property $pin lib_pin_name] $corner min $slew]}]
      set most [expr {$arrival + [block_insertion $master [get_property $pin lib_pin_name] $corner max $slew]}]
      puts $out [format "  %-34s %7s %9.1f %9s %9.1f %9.1f" "[get_full_name $cell] pin" 1 $arrival "" $arrival 0.0]
      puts $out [format "  %-34s %7s %9.1f %9s %9.1f %9.1f  slew at pin %.1f" "[get_full_name $cell] inside" "" $least "" $most [expr {$most - $least}] $slew]
      lappend all $most
    }
    lassign [spread $all] low mean high
    puts $out [format "  %-34s %7s %9.1f %9.1f %9.1f %9.1f" "registers of both levels" "" $low $mean $high [expr {$high - $low}]]
    if {[llength $blocks]} {
      set block_mean [lindex [spread [lrange $all [llength $register_values] end]] 1]
      puts $out [format "  partitions' latest sinks against own registers' mean: %+.1f ps" \
        [expr {$block_mean - [lindex [spread $register_values] 1]}]]
    }
  }
  if {[llength $blocks]} {
    puts $out ""
    puts $out "Trunk from the clock port to each partition's clock pin, along the cells that drive it"
    foreach pin $blocks {
      lassign [trunk_length $pin] cells length
      puts $out [format "  %-34s %3d cells %8.1f um" [get_full_name $pin] $cells $length]
    }
  }
  close $out
  puts "wrote $file"
}

# Sum the Manhattan distances from a clock pin back to the port, hop by hop
proc trunk_length {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set length 0.0
  set cells 0
  while 1 {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      set port [lindex [$net getBTerms] 0]
      set box [$port getBBox]
      set length [expr {$length + abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      break
    }
    set box [$driver getBBox]
    set length [expr {$length + abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    incr cells
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
  }
  return [list $cells [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Run as a report on a saved layout
if {[info exists ::env(CLOCK_REPORT_FILE)]} {
  source $::env(FLOW_DIR)/kit.tcl
  read_kit_corners
  read_db $::env(CLOCK_REPORT_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_kit_wires
  set_clock_wires
  if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
    foreach {corner spef} $::env(CLOCK_REPORT_SPEF) {
      read_spef -corner $corner $spef
    }
  } else {
    estimate_parasitics -placement
  }
  set block_masters [expr {[info exists ::env(PARTITION_MASTER)] ? $::env(PARTITION_MASTER) : ""}]
  report_clock_tree $::env(CLOCK_REPORT_FILE) $::env(CLOCK_PORT) {slow fast}
}
