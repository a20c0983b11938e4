# Stream port arcs, flat or from the top's view

set side $::env(ARCS_SIDE)
set corner $::env(ARCS_CORNER)
set result $::env(ARCS_RESULT)
set sdc constraints/bkr_top.func.sdc
set session_dir [file dirname $result]
set log_tag port_arcs
set scripts [file dirname [info script]]
file mkdir $session_dir
file delete -force $result

proc fail {message} {
  puts "port_arcs: FAIL $message"
  exit 1
}

puts "port_arcs: $side at $corner"

# Read both levels' netlists, or the top's view inside a wrapper with the top's ports
if {$side eq "flat"} {
  set layer_out $::env(FLAT_LAYER_OUT)
  set top_out $::env(FLAT_TOP_OUT)
  set platform $::env(PLATFORM_DIR)
  set partitions {u_layer0 u_layer1 u_layer2 u_layer3}
  source $scripts/flat_design.tcl
} elseif {$side eq "model"} {
  # The kit's delay macro is read for the derates that the constraints give it.
  foreach library [list $::env(ARCS_LIBERTY) $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib] {
    if {[catch { read_liberty $library } message]} { fail "read_liberty $library: $message" }
  }
  if {[catch { read_verilog $::env(ARCS_WRAPPER) } message]} { fail "read_verilog: $message" }
  if {[catch { link_design $::env(ARCS_WRAPPER_TOP) } message]} { fail "link_design: $message" }
  set view [get_cells -quiet u_top]
  if {[llength $view] != 1 || [get_property $view ref_name] ne "bkr_top"} { fail "u_top is not the view of bkr_top" }
  puts "port_arcs: read $::env(ARCS_LIBERTY)"
} else {
  fail "unknown side $side"
}

# Read the functional constraints as the views were written
# The port delays are set again below, so they are read without a reference register.
set ::env(SDC_VIEWS) 1
set ::clock_tree_built 0
if {[catch { uplevel #0 [list source $sdc] } message]} { fail "$sdc: $message" }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
puts "port_arcs: read $sdc"

# Time the flat design on its parasitics
# The view holds its checks derated and its clock-to-output arcs not, so a user's derates, here
# those of the constraints, give it the flat design's timing.
if {$side eq "flat"} {
  source $scripts/flat_parasitics.tcl
}

# Launch and capture at the clock pin with nothing outside
# A view's arcs leave out the clock uncertainty.
set inputs [get_ports {in_valid in_data[*] out_ready}]
set outputs [get_ports {in_ready out_valid out_data[*]}]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs
set period [get_property [get_clocks clk] period]

# Find the worst slack of the paths that match
proc worst {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} { return "" }
  return [get_property [lindex $ends 0] slack]
}

# Turn each port's worst slacks into arc values
# With no outside delay and no uncertainty, setup is the period less the slack, hold the negated
# slack, and the clock-to-output the period less the late slack or the early slack itself.
set lines [list "session $side $corner period $period"]
set empty 0
foreach port [lmap object $inputs {get_full_name $object}] {
  foreach edge {rise fall} {
    set setup [worst -${edge}_from [get_ports $port] -path_delay max]
    set hold [worst -${edge}_from [get_ports $port] -path_delay min]
    foreach class {setup hold} slack [list $setup $hold] {
      if {$slack eq ""} {
        lappend lines "arc $class $port $edge none"
        incr empty
        continue
      }
      set value [expr {$class eq "setup" ? $period - $slack : -$slack}]
      lappend lines [format "arc %s %s %s %.3f" $class $port $edge $value]
    }
  }
}
foreach port [lmap object $outputs {get_full_name $object}] {
  foreach edge {rise fall} {
    set late [worst -${edge}_to [get_ports $port] -path_delay max]
    set early [worst -${edge}_to [get_ports $port] -path_delay min]
    foreach class {clock_to_output_late clock_to_output_early} slack [list $late $early] {
      if {$slack eq ""} {
        lappend lines "arc $class $port $edge none"
        incr empty
        continue
      }
      set value [expr {$class eq "clock_to_output_late" ? $period - $slack : $slack}]
      lappend lines [format "arc %s %s %s %.3f" $class $port $edge $value]
    }
  }
}

# Write the session's arcs
set channel [open $result w]
puts $channel [join $lines \n]
close $channel
puts "port_arcs: [expr {[llength $lines] - 1}] arcs written to $result, $empty without a path"
