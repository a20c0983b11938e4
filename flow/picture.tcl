# Layout picture

source $::env(FLOW_DIR)/kit.tcl
read_kit_lefs
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set resolution $::env(PICTURE_RESOLUTION)

# Frame the die with a small margin
# The frame is given as an area so that a point of the layout maps onto a known pixel.
set die [$block getDieArea]
set margin [expr {0.02 * max([$die dx], [$die dy]) / $unit}]
set left [expr {[$die xMin] / double($unit) - $margin}]
set bottom [expr {[$die yMin] / double($unit) - $margin}]
set right [expr {[$die xMax] / double($unit) + $margin}]
set top [expr {[$die yMax] / double($unit) + $margin}]

# Leave out the fill cells, the rails and the layers that would hide the cells
set options [list -display_option [list "Instances/Physical/Fill cell" false]]
foreach layer $::env(PICTURE_HIDE) {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution $resolution -area [list $left $bottom $right $top] {*}$options $::env(PICTURE_PNG)

# Gather the spare cells by cluster
set spares 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
  set box [$inst getBBox]
  if {[info exists bounds($cluster)]} {
    lassign $bounds($cluster) x0 y0 x1 y1
    set bounds($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    set bounds($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  incr spares
}
set clusters [lsort -dictionary [array names bounds]]
puts "picture: [llength $clusters] spare clusters of $spares cells"

# Outline each cluster in image pixels, a little outside its cells
# The stroke is set from the final width so that the outline stays about 3 pixels wide once the
# picture is scaled down.
set pixels [expr {($right - $left) / $resolution}]
set stroke [expr {max(1, round(3.0 * $pixels / $::env(PICTURE_WIDTH)))}]
set pad [expr {1.0 + $stroke * $resolution}]
set marks [open $::env(PICTURE_MARKS) w]
if {$spares} {
  puts $marks "# [llength $clusters] clusters of $spares cells"
  puts $marks "fill none stroke $::env(PICTURE_MARK_COLOUR) stroke-width $stroke"
} else {
  puts $marks "# none"
}
foreach cluster $clusters {
  lassign $bounds($cluster) x0 y0 x1 y1
  set west [expr {round(($x0 / double($unit) - $pad - $left) / $resolution)}]
  set east [expr {round(($x1 / double($unit) + $pad - $left) / $resolution)}]
  set north [expr {round(($top - $y1 / double($unit) - $pad) / $resolution)}]
  set south [expr {round(($top - $y0 / double($unit) + $pad) / $resolution)}]
  puts $marks "rectangle $west,$north $east,$south"
}
close $marks
