# Flat design of both levels

proc fail {message} {
  puts "$::log_tag: FAIL $message"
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
  puts "$::log_tag: $mended clock gate arcs mended in [file tail $copy]"
  lappend views $copy
}

# Read the libraries and both netlists
foreach library $views {
  if {[catch { read_liberty $library } message]} { fail "read_liberty $library: $message" }
}
foreach netlist $netlists {
  if {[catch { read_verilog $netlist } message]} { fail "read_verilog $netlist: $message" }
  puts "$::log_tag: read $netlist"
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
puts "$::log_tag: linked bkr_top with [llength $leaves] leaf instances"
