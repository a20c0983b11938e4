# Flat timing across the hierarchy

# Gather the sessions into one table
if {[info exists ::env(FLAT_SUMMARY)]} {
  set row_format "%-6s %-6s %10s %12s %12s  %s"
  set table [list [format $row_format mode corner "clk (ps)" "setup (ps)" "hold (ps)" result]]
  set details {}
  set periods {}
  set failed 0
  foreach mode $::env(FLAT_MODES) {
    foreach corner $::env(FLAT_CORNERS) {
      set result $::env(FLAT_DIR)/$mode/$corner/result.txt
      if {![file isfile $result]} {
        lappend table [format $row_format $mode $corner - - - "FAIL, no result"]
        incr failed
        continue
      }
      set channel [open $result r]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
      set header [lindex $lines 0]
      if {![regexp {^session (\S+) (\S+) period ([0-9.]+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} $header \
              -> seen_mode seen_corner period setup hold]
          || $seen_mode ne $mode || $seen_corner ne $corner} {
        lappend table [format $row_format $mode $corner - - - "FAIL, unparsed result"]
        incr failed
        continue
      }
      set verdict PASS
      if {$setup < 0 || $hold < 0} { set verdict FAIL }
      if {[dict exists $periods $mode] && [dict get $periods $mode] != $period} {
        set verdict "FAIL, clk period differs between corners"
      }
      dict set periods $mode $period
      set paths {}
      foreach line [lrange $lines 1 end] {
        if {![regexp {^path (setup|hold) (-?[0-9.]+) (\S+) (\S+)$} $line -> side slack from to]} {
          set verdict "FAIL, unparsed path"
          break
        }
        lappend paths [format "  %-5s %10s  %s -> %s" $side $slack $from $to]
      }
      if {$verdict ne "PASS"} { incr failed }
      lappend table [format $row_format $mode $corner $period $setup $hold $verdict]
      lappend details "" "Worst paths, $mode at $corner" {*}$paths
    }
  }
  set summary [join [concat $table $details] \n]
  set channel [open $::env(FLAT_DIR)/summary.txt w]
  puts $channel "Flat timing of bkr_top with its partitions"
  puts $channel "Constraints: constraints/bkr_top$::env(FLAT_GRADE).MODE.sdc"
  puts $channel "Partition: $::env(FLAT_LAYER_OUT)"
  puts $channel "Top: $::env(FLAT_TOP_OUT)\n"
  puts $channel $summary
  close $channel
  puts [join $table \n]
  set checked {}
  dict for {mode period} $periods { lappend checked "$mode $period" }
  set checked "clk period in ps: [join $checked {, }]"
  if {$failed} {
    puts "flat_timing: FAIL in $failed of the sessions ($checked), see $::env(FLAT_DIR)/summary.txt"
    exit 1
  }
  puts "flat_timing: PASS ($checked), see $::env(FLAT_DIR)/summary.txt"
  exit 0
}

# Time one mode at one corner
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set layer_out $::env(FLAT_LAYER_OUT)
set top_out $::env(FLAT_TOP_OUT)
set session_dir $::env(FLAT_DIR)/$mode/$corner
set platform $::env(PLATFORM_DIR)
set partitions {u_layer0 u_layer1 u_layer2 u_layer3}
file mkdir $session_dir
file delete -force $session_dir/result.txt
set log_tag flat_timing
puts "flat_timing: mode $mode, corner $corner"

# Read both levels
set scripts [file dirname [info script]]
source $scripts/flat_design.tcl
set sdc [need constraints/bkr_top$::env(FLAT_GRADE).$mode.sdc]

# Read the mode's constraints
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
# Keep the clocks ideal only for a netlist that has no clock tree yet, such as a placed one.
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS)}]
set ::clock_tree_built [expr {!$ideal}]
if {[catch { uplevel #0 [list source $sdc] } message]} { fail "$sdc: $message" }
if {$ideal} {
  puts "flat_timing: clocks left ideal"
} else {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
puts "flat_timing: read $sdc"

source $scripts/flat_parasitics.tcl

# Read the constraints and the parasitics again
# The port budgets count from the register nearest the mean clock arrival. Chosen before the
# wires were read, that register's extracted arrival stood 40 ps past the mean of both levels.
# The parasitics are read again because a port load set after them is timed wrongly until then.
if {!$ideal} {
  if {[catch { uplevel #0 [list source $sdc] } message]} { fail "$sdc: $message" }
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
  source $scripts/flat_parasitics.tcl
  puts "flat_timing: read $sdc again on the extracted wires"
}

# Note the period of the core clock
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} { fail "$sdc creates no clock clk" }
set period [format %.2f [get_property $clock period]]
puts "flat_timing: clk period $period ps"

# Report each check
proc check {side delay} {
  set worst [capture [list report_worst_slack -$delay -digits 3]]
  if {![regexp "^worst slack $delay (\\S+)\\s*$" [string trim $worst] -> slack] || ![string is double -strict $slack]} {
    fail "unparsed worst $side slack: [string trim $worst]"
  }
  set paths [capture [list report_checks -path_delay $delay -group_path_count 10 -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3]]
  save $side.txt $paths
  set table [capture [list report_checks -path_delay $delay -group_path_count 10 -sort_by_slack \
    -format summary -digits 3]]
  save ${side}_summary.txt $table
  set rows {}
  foreach line [split $table \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Startpoint\s+Endpoint\s+Slack$} $line]} continue
    # The timer finds no common period for the crossings between clk and tck, which the
    # constraints bound by maximum delays alone, and says so once.
    if {[regexp {^Warning 1010: No common period was found between clocks (tck and clk|clk and tck)\.$} $line]} continue
    if {![regexp {^(\S+) \(\S+\)\s+(\S+) \(\S+\)\s+(-?[0-9.]+)$} $line -> from to slack_path]} {
      fail "unparsed line in ${side}_summary.txt: $line"
    }
    lappend rows [list $slack_path $from $to]
  }
  if {![llength $rows]} { fail "no $side paths reported" }
  set rows [lrange [lsort -real -index 0 $rows] 0 9]
  if {abs([lindex $rows 0 0] - $slack) > 0.002} {
    fail "worst $side slack $slack differs from the worst path's [lindex $rows 0 0]"
  }
  puts "flat_timing: worst $side slack $slack ps"
  return [list $slack $rows]
}
lassign [check setup max] setup setup_rows
lassign [check hold min] hold hold_rows

# Write the session's result
set lines [list "session $mode $corner period $period setup $setup hold $hold"]
foreach {side rows} [list setup $setup_rows hold $hold_rows] {
  foreach row $rows { lappend lines [join [list path $side {*}$row]] }
}
save result.txt [join $lines \n]\n
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL negative slack in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS $mode at $corner"
