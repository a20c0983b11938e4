# Flat timing across the hierarchy

# Gather the sessions into one table
if {[info exists ::env(FLAT_SUMMARY)]} {
  set table [list [format "%-6s %-6s %12s %12s  %s" mode corner "setup (ps)" "hold (ps)" result]]
  set details {}
  set failed 0
  foreach mode $::env(FLAT_MODES) {
    foreach corner $::env(FLAT_CORNERS) {
      set result $::env(FLAT_DIR)/$mode/$corner/result.txt
      if {![file isfile $result]} {
        lappend table [format "%-6s %-6s %12s %12s  %s" $mode $corner - - "FAIL, no result"]
        incr failed
        continue
      }
      set channel [open $result r]
      set lines [split [string trimright [read $channel] \n] \n]
      close $channel
      set header [lindex $lines 0]
      if {![regexp {^session (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+)$} $header -> seen_mode seen_corner setup hold]
          || $seen_mode ne $mode || $seen_corner ne $corner} {
        lappend table [format "%-6s %-6s %12s %12s  %s" $mode $corner - - "FAIL, unparsed result"]
        incr failed
        continue
      }
      set verdict PASS
      if {$setup < 0 || $hold < 0} { set verdict FAIL }
      set paths {}
      foreach line [lrange $lines 1 end] {
        if {![regexp {^path (setup|hold) (-?[0-9.]+) (\S+) (\S+)$} $line -> side slack from to]} {
          set verdict "FAIL, unparsed path"
          break
        }
        lappend paths [format "  %-5s %10s  %s -> %s" $side $slack $from $to]
      }
      if {$verdict ne "PASS"} { incr failed }
      lappend table [format "%-6s %-6s %12s %12s  %s" $mode $corner $setup $hold $verdict]
      lappend details "" "Worst paths, $mode at $corner" {*}$paths
    }
  }
  set summary [join [concat $table $details] \n]
  set channel [open $::env(FLAT_DIR)/summary.txt w]
  puts $channel "Flat timing of bkr_top with its partitions"
  puts $channel "Partition: $::env(FLAT_LAYER_OUT)"
  puts $channel "Top: $::env(FLAT_TOP_OUT)\n"
  puts $channel $summary
  close $channel
  puts [join $table \n]
  if {$failed} {
    puts "flat_timing: FAIL in $failed of the sessions, see $::env(FLAT_DIR)/summary.txt"
    exit 1
  }
  puts "flat_timing: PASS, see $::env(FLAT_DIR)/summary.txt"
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

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

# The timer's capture swallows errors, so the command records its own.
proc capture {command} {
  set ::capture_failed 1
  with_output_to_variable text "set ::capture_failed \[catch [list $command] ::capture_message\]"
  if {$::capture_failed} { fail "[lindex $command 0]: $::capture_message" }
  return $text
}

proc save {name text} {
  set channel [open $::session_dir/$name w]
  puts -nonewline $channel $text
  close $channel
}

puts "flat_timing: mode $mode, corner $corner"

# Gather the inputs
# Name each release of the kit's Liberty, because the fast corner holds a second, newer SIMPLE
# RVT file that the sign-off timing does not read.
set libraries {}
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library of $release at $corner, found [llength $found]" }
    lappend libraries [need [lindex $found 0]]
  }
}
# The delay and ring macros have a typical view only, derated by the SDC.
lappend libraries [need $platform/lib/NLDM/fakeram_256x64.lib]
set netlists [list [need $layer_out/layout/final.v] [need $top_out/layout/final.v]]
set top_spef [need $top_out/parasitics/$corner.spef]
set layer_spef [need $layer_out/parasitics/$corner.spef]
set sdc [need constraints/bkr_top.$mode.sdc]

# Mend the clock gates of the kit
# The falling arc of each clock gate carries a condition on ENA and SE. With the gate held open
# the condition disables the default arc too, and the gated clock would lose its rising edge,
# so the condition is taken out of a copy, as the sign-off timing does.
file mkdir $::env(FLAT_DIR)/liberty
set views {}
foreach library $libraries {
  if {![string match *_SEQ_* [file tail $library]]} {
    lappend views $library
    continue
  }
  set channel [open $library rb]
  if {[string match *.gz $library]} { zlib push gunzip $channel }
  set text [read $channel]
  close $channel
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  set copy $::env(FLAT_DIR)/liberty/[file rootname [file tail [string map {.gz {}} $library]]].lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  puts "flat_timing: $mended clock gate arcs mended in [file tail $copy]"
  lappend views $copy
}

# Read the libraries and both netlists
foreach library $views {
  if {[catch { read_liberty $library } message]} { fail "read_liberty $library: $message" }
}
foreach netlist $netlists {
  if {[catch { read_verilog $netlist } message]} { fail "read_verilog $netlist: $message" }
  puts "flat_timing: read $netlist"
}
if {[catch { link_design bkr_top } message]} { fail "link_design bkr_top: $message" }

# Check the link
# A module or cell that is not found becomes an empty black box with a warning only.
foreach partition $partitions {
  set cell [get_cells -quiet $partition]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} { fail "$partition is not linked to the partition's netlist" }
}
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
if {![llength $leaves]} { fail "bkr_top has no leaf instances" }
set unbound 0
foreach leaf $leaves {
  if {[get_property $leaf liberty_cell] eq ""} { incr unbound }
}
if {$unbound} { fail "$unbound leaf instances have no Liberty cell" }
puts "flat_timing: linked bkr_top with [llength $leaves] leaf instances"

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

# Read the parasitics, the partitions' under each instance
# The SDC is read first because the timer keeps each net's reduced load once an arrival has been
# asked for, and the port budgets ask for one.
proc read_parasitics {spef args} {
  set channel [open $spef r]
  set divider /
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $channel
  set_hierarchy_separator $divider
  set failed [catch { read_spef {*}$args $spef } message]
  set_hierarchy_separator /
  if {$failed} { fail "read_spef $args $spef: $message" }
  puts "flat_timing: read $spef $args"
}
read_parasitics $top_spef
foreach partition $partitions {
  read_parasitics $layer_spef -path $partition
}

# Check the annotation
# Extraction leaves out a net that drives nothing, such as an unused adder output, so only a
# driver with a load counts against the parasitics.
set annotation [capture {report_parasitic_annotation -report_unannotated}]
save annotation.txt $annotation
set kind ""
set missing 0
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} continue
  if {$kind eq "" || [regexp {\s} $line]} { fail "unparsed line in annotation.txt: $line" }
  set net [get_nets -quiet -of_objects [get_pins -quiet $line]]
  if {$kind eq "partially unannotated" || ![llength $net] || [llength [get_pins -quiet -of_objects $net]] > 1
      || [llength [get_ports -quiet -of_objects $net]]} {
    if {[incr missing] <= 10} { puts "flat_timing: $kind driver $line" }
  }
}
if {$kind ne "partially unannotated"} { fail "no count of partially unannotated drivers in annotation.txt" }
if {$missing} { fail "$missing loaded drivers without parasitics" }
puts "flat_timing: every loaded net has parasitics"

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
set lines [list "session $mode $corner setup $setup hold $hold"]
foreach {side rows} [list setup $setup_rows hold $hold_rows] {
  foreach row $rows { lappend lines [join [list path $side {*}$row]] }
}
save result.txt [join $lines \n]\n
if {$setup < 0 || $hold < 0} {
  puts "flat_timing: FAIL negative slack in $mode at $corner"
  exit 1
}
puts "flat_timing: PASS $mode at $corner"
