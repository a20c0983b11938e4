# Clock skew and macro lead

source $::env(FLOW_DIR)/kit.tcl

# Load the layout at one corner
foreach name {CLOCK_DEF CORNER LEAD_SLOW_MIN LEAD_SLOW_MAX} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(CLOCK_DEF)]} {
  puts "FAIL: no layout $::env(CLOCK_DEF)"
  exit 1
}
read_kit_lefs
read_kit_liberty
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  puts "reading extracted wires from $::env(CLOCK_SPEF)"
  read_spef $::env(CLOCK_SPEF)
} else {
  puts "estimating wires from the placement"
  estimate_parasitics -placement
}

# Read the midpoint of the early and late arrival of the rising clock at a pin
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Sort the clock pins into registers and macros
set registers {}
set macros {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {[get_property $cell ref_name] eq $::env(MACRO_MASTER)} {
    dict set macros [get_full_name $cell] $time
  } else {
    dict set registers [get_full_name $cell] $time
  }
}
set failed 0
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] clock pins see no rising clock, first [lindex $unclocked 0]"
  set failed 1
}
if {![dict size $registers] || ![dict size $macros]} {
  puts "FAIL: found [dict size $registers] registers and [dict size $macros] macros on the clock"
  exit 1
}

# Report insertion delay and skew of the registers
set times [dict values $registers]
set least [tcl::mathfunc::min {*}$times]
set most [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts [format "corner %s: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
  $::env(CORNER) [llength $times] $least $most $mean [expr {$most - $least}]]

# Compare each macro with the flops of its bank
# The lead has a window at SS only. At FF it is reported, and sign-off hold judges the macro pins.
if {$::env(CORNER) eq "FF"} {
  set window [list -inf inf]
} else {
  set window [list $::env(LEAD_SLOW_MIN) $::env(LEAD_SLOW_MAX)]
}
puts [format "%-36s %6s %8s %8s %8s %8s  %s" macro flops macro "bank" "lead" "spread" verdict]
foreach macro [lsort -dictionary [dict keys $macros]] {
  if {![regexp {^(g_bank\\?\[\d+\\?\])\.} $macro -> bank]} {
    puts "FAIL: $macro belongs to no bank"
    set failed 1
    continue
  }
  set bank_times {}
  dict for {name time} $registers {
    if {[string first "$bank." $name] == 0} {
      lappend bank_times $time
    }
  }
  if {![llength $bank_times]} {
    puts "FAIL: no flops found for $macro"
    set failed 1
    continue
  }
  set bank_mean [expr {[tcl::mathop::+ {*}$bank_times] / [llength $bank_times]}]
  set lead [expr {$bank_mean - [dict get $macros $macro]}]
  set spread [expr {[tcl::mathfunc::max {*}$bank_times] - [tcl::mathfunc::min {*}$bank_times]}]
  set pass [expr {$lead >= [lindex $window 0] && $lead <= [lindex $window 1]}]
  if {!$pass} {
    set failed 1
  }
  puts [format "%-36s %6d %8.1f %8.1f %8.1f %8.1f  %s" $macro [llength $bank_times] \
    [dict get $macros $macro] $bank_mean $lead $spread [expr {!$pass ? "FAIL" : $::env(CORNER) eq "FF" ? "figure" : "pass"}]]
}

# Give the verdict against the lead window of this corner
set leads [expr {$::env(CORNER) eq "FF" ? "lead reported, no window" : "lead window [lindex $window 0] to [lindex $window 1] ps"}]
if {$failed} {
  puts "clock check at $::env(CORNER): FAIL ($leads)"
  exit 1
}
puts "clock check at $::env(CORNER): PASS ($leads)"
