# Timing at the macro pins

# Gather the sessions into one table
if {[info exists ::env(MACRO_SUMMARY)]} {
  set row_format "%-10s %-6s %-6s %10s %12s %12s  %s"
  set lines [list [format $row_format level mode corner "clk (ps)" "setup (ps)" "hold (ps)" "worst hold endpoint"]]
  set periods {}
  set failed 0
  foreach level $::env(MACRO_LEVELS) {
    foreach mode $::env(MACRO_MODES) {
      foreach corner $::env(MACRO_CORNERS) {
        set result $::env(MACRO_DIR)/$level/$mode/$corner/result.txt
        set row "-"
        if {[file isfile $result]} {
          set channel [open $result r]
          set row [string trim [read $channel]]
          close $channel
        }
        if {![regexp {^macro_pins (\S+) (\S+) (\S+) period ([0-9.]+) setup (-?[0-9.]+) (\S+) hold (-?[0-9.]+) (\S+)$} $row \
            -> seen_level seen_mode seen_corner period setup setup_pin hold hold_pin]
            || "$seen_level $seen_mode $seen_corner" ne "$level $mode $corner"} {
          lappend lines [format $row_format $level $mode $corner - - - "FAIL, no result"]
          incr failed
          continue
        }
        if {$setup < 0 || $hold < 0} { incr failed }
        if {[dict exists $periods $mode] && [dict get $periods $mode] != $period} {
          lappend lines "clk period of $level $mode $corner differs from the mode's first session"
          incr failed
        }
        dict set periods $mode $period
        lappend lines [format "%-10s %-6s %-6s %10.2f %12.1f %12.1f  %s" $level $mode $corner $period $setup $hold $hold_pin]
      }
    }
  }
  set checked {}
  dict for {mode period} $periods { lappend checked "$mode $period" }
  set checked "clk period in ps: [join $checked {, }]"
  set channel [open $::env(MACRO_DIR)/summary.txt w]
  puts $channel "Constraints: constraints/LEVEL$::env(MACRO_GRADE).MODE.sdc"
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]
  if {$failed} {
    puts "macro_timing: FAIL in $failed of the sessions ($checked)"
    exit 1
  }
  puts "macro_timing: PASS ($checked), see $::env(MACRO_DIR)/summary.txt"
  exit 0
}

# Time one level in one mode at one corner
set level $::env(MACRO_LEVEL)
set mode $::env(MACRO_MODE)
set corner $::env(MACRO_CORNER)
set out $::env(MACRO_OUT)
set session_dir $::env(MACRO_DIR)/$level/$mode/$corner
set platform $::env(PLATFORM_DIR)
file mkdir $session_dir
file delete -force $session_dir/result.txt

proc fail {message} {
  puts "macro_timing: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

# Read the kit's libraries of the corner
# The sign-off timing reads these releases, and the fast corner holds a second, newer SIMPLE RVT file.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library of $release at $corner, found [llength $found]" }
    set library [lindex $found 0]
    if {$group ne "SEQ"} {
      read_liberty $library
      continue
    }

    # Mend the clock gates
    # A gate held open by its enable or test enable would pass no rising edge, as in flat timing.
    set channel [open $library rb]
    if {[string match *.gz $library]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set copy $session_dir/[file rootname [file tail [string map {.gz {}} $library]]].lib
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $copy
  }
}
read_liberty [need $platform/lib/NLDM/fakeram_256x64.lib]

# Read the partition's view of the corner at the top
if {$level eq "bkr_top"} {
  set view [dict get {SS slow TT typical FF fast} $corner]
  read_liberty [need $::env(MACRO_VIEWS)/bkr_layer_$view.lib]
}

# Read the level's netlist, constraints and parasitics
if {[catch { read_verilog [need $out/layout/final.v] } message]} { fail "read_verilog: $message" }
if {[catch { link_design $level } message]} { fail "link_design $level: $message" }
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sdc [need constraints/$level$::env(MACRO_GRADE).$mode.sdc]
if {[catch { uplevel #0 [list source $sdc] } message]} { fail "$sdc: $message" }
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
}
set_operating_conditions -analysis_type on_chip_variation
if {[catch { read_spef [need $out/parasitics/$corner.spef] } message]} { fail "read_spef: $message" }

# Find the macros' timed input pins
set macros [get_cells -quiet -hierarchical -filter "ref_name == fakeram_256x64"]
if {![llength $macros]} { fail "no macros in $level" }
set pins [get_pins -quiet -of_objects $macros -filter "direction == input"]

# Report the worst check of each side
proc worst {pins delay} {
  set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { fail "no $delay paths end on a macro pin" }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack]} { fail "unparsed $delay slack $slack" }
  return [list $slack [get_full_name [get_property $end endpoint]]]
}
lassign [worst $pins max] setup setup_pin
lassign [worst $pins min] hold hold_pin
report_checks -to $pins -path_delay min -group_path_count 3 -fields {slew cap input_pins} -digits 1 \
  > $session_dir/hold.txt
report_checks -to $pins -path_delay max -group_path_count 3 -digits 1 > $session_dir/setup.txt

# Write the session's result
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} { fail "$sdc creates no clock clk" }
set period [get_property $clock period]
set row [format "macro_pins %s %s %s period %.2f setup %.1f %s hold %.1f %s" $level $mode $corner $period $setup $setup_pin \
  $hold $hold_pin]
set channel [open $session_dir/result.txt w]
puts $channel $row
close $channel
puts $row
