# Parasitics of the flat design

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
  puts "$::log_tag: read $spef $args"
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
    if {[incr missing] <= 10} { puts "$::log_tag: $kind driver $line" }
  }
}
if {$kind ne "partially unannotated"} { fail "no count of partially unannotated drivers in annotation.txt" }
if {$missing} { fail "$missing loaded drivers without parasitics" }
puts "$::log_tag: every loaded net has parasitics"
