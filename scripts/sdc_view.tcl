# Constraints as the timer holds them

proc fail {message} {
  puts "sdc_view: FAIL $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path] || [file size $path] == 0} { fail "missing input $path" }
  return $path
}

foreach name {PLATFORM_DIR SDC_VIEW_LEVEL SDC_VIEW_NETLISTS SDC_VIEW_SDC SDC_VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set platform $::env(PLATFORM_DIR)
set level $::env(SDC_VIEW_LEVEL)
set sdc [need $::env(SDC_VIEW_SDC)]
set out $::env(SDC_VIEW_OUT)
file mkdir [file dirname $out]
file delete -force $out
puts "sdc_view: $level with [file tail $sdc]"

# Read the slow corner's libraries
# Each release of the kit's Liberty is named, as in flat timing, because some corners hold a
# second, newer file of one group.
set releases {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {RVT LVT SLVT} {
  dict for {group release} $releases {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib*]
    if {[llength $found] != 1} { fail "expected one $group $vt library of $release at SS, found [llength $found]" }
    if {[catch { read_liberty [lindex $found 0] } message]} { fail "read_liberty [lindex $found 0]: $message" }
  }
}
set macro [need $platform/lib/NLDM/fakeram_256x64.lib]
if {[catch { read_liberty $macro } message]} { fail "read_liberty $macro: $message" }

# Read and link the netlists
foreach netlist $::env(SDC_VIEW_NETLISTS) {
  if {[catch { read_verilog [need $netlist] } message]} { fail "read_verilog $netlist: $message" }
  puts "sdc_view: read $netlist"
}
if {[catch { link_design $level } message]} { fail "link_design $level: $message" }

# Check the link
# A module or cell that is not found becomes an empty black box with a warning only.
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *]
if {![llength $leaves]} { fail "$level has no leaf instances" }
set unbound 0
foreach leaf $leaves {
  if {[get_property $leaf liberty_cell] eq ""} { incr unbound }
}
if {$unbound} { fail "$unbound leaf instances have no Liberty cell" }
puts "sdc_view: linked $level with [llength $leaves] leaf instances"

# Read the mode's constraints
if {[catch { read_sdc $sdc } message]} { fail "read_sdc $sdc: $message" }
puts "sdc_view: read $sdc with [llength [all_clocks]] clocks"

# Note what the written file leaves out
# write_sdc drops a waveform at its default, and the port budgets' reference comes from the sign-off
# helper, which gives the clock alone on a netlist without a clock tree.
set notes {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [format %.4f [sta::time_sta_ui [$clock period]]]
  set waveform [lmap edge [$clock waveform] { format %.4f [sta::time_sta_ui $edge] }]
  lappend notes "## timer: clock $name -period $period -waveform {$waveform}"
  if {[catch { at_mean_arrival $name } words]} { fail "at_mean_arrival $name: $words" }
  lappend notes "## timer: reference $name {$words}"
  puts "sdc_view: at_mean_arrival $name gave {$words}"
}

# Write the constraints as the timer holds them
if {[catch { write_sdc -no_timestamp -digits 4 $out } message]} { fail "write_sdc: $message" }
need $out
set channel [open $out a]
puts $channel "###############################################################################"
puts $channel "# Held by the timer, not written by write_sdc"
puts $channel "###############################################################################"
puts $channel [join $notes \n]
close $channel
puts "sdc_view: wrote $out"
