# Hand-off views of the top

source $::env(FLOW_DIR)/kit.tcl

set view $::env(VIEW_FILE)
set kind [string trimleft [file extension $view] .]
file mkdir [file dirname $view]

# Open the routed top with its partitions' views
# A Liberty view is written with one corner loaded, as the partition's are. The constraints
# pick their reference register from the clock arrivals of both corners, as at the clock tree.
if {$kind eq "sdc"} {
  read_kit_corners
} else {
  read_kit_liberty
}
read_db $::env(RESULTS_DIR)/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_wires

# Apply the timer settings that the make include gives for views
source $::env(VIEW_TIMER_SETTINGS)

# Read the bump table into pad squares
proc read_bumps {path} {
  set handle [open $path]
  set pads {}
  set header {}
  while {[gets $handle line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    set fields [split $line ,]
    if {$header eq ""} {
      set header $fields
      if {$header ne {name rail x_um y_um pad_um}} {
        error "$path: header must be name,rail,x_um,y_um,pad_um, found $header"
      }
      continue
    }
    foreach name $header value $fields {
      dict set row $name $value
    }
    set half [expr {[dict get $row pad_um] / 2.0}]
    set x [dict get $row x_um]
    set y [dict get $row y_um]
    dict lappend pads [dict get $row rail] [list [expr {$x - $half}] [expr {$y - $half}] \
      [expr {$x + $half}] [expr {$y + $half}]]
  }
  close $handle
  if {![dict exists $pads VDD] || ![dict exists $pads VSS]} {
    error "$path holds no pads of one rail"
  }
  return $pads
}

# Cover the die on one layer, leaving out the pads
# The die is cut into columns at every pad edge, and each column is covered between the pads
# that span it.
proc cover_around {width height squares} {
  set edges [list 0.0 $width]
  foreach square $squares {
    lappend edges [lindex $square 0] [lindex $square 2]
  }
  set edges [lsort -real -unique $edges]
  set rects {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set gaps {}
    foreach square $squares {
      lassign $square x0 y0 x1 y1
      if {$x0 <= $left && $x1 >= $right} {
        lappend gaps [list $y0 $y1]
      }
    }
    set bottom 0.0
    foreach gap [lsort -real -index 0 $gaps] {
      if {[lindex $gap 0] > $bottom} {
        lappend rects [list $left $bottom $right [lindex $gap 0]]
      }
      set bottom [lindex $gap 1]
    }
    if {$bottom < $height} {
      lappend rects [list $left $bottom $right $height]
    }
  }
  return $rects
}

# Format a rectangle as a LEF shape
proc lef_rect {rect} {
  return "RECT [join [lmap value $rect {format %.3f $value}] { }] ;"
}

# Free the scan enable and the scan ports of a Liberty view
# One view serves every mode, as the partition's does, so the arcs of the shift paths stay in it.
# test_mode stays held low, so the reset keeps its functional path through the synchroniser.
if {$kind eq "lib"} {
  unset_case_analysis [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
}

# Write the mode's constraints as the timer holds them
# The timer names each port driver's library, which is that of one corner, so the name is taken
# out and the driver found by its cell in every corner.
if {$kind eq "sdc"} {
  write_sdc $view
  set handle [open $view]
  set text [read $handle]
  close $handle
  set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
  set handle [open $view w]
  puts -nonewline $handle $text
  close $handle
  puts "port drivers: $count named by cell alone"
  puts "wrote $view"
  exit
}

# Write the timing model of this corner on the sign-off parasitics
if {$kind eq "lib"} {
  read_spef $::env(VIEW_SPEF)
  write_timing_model -library_name [file rootname [file tail $view]] $view
  puts "wrote $view"
  exit
}

# Write the outline with its pins and blockages
write_abstract_lef -bloat_occupied_layers $view
set pads [read_bumps $::env(VIEW_BUMPS)]
set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle

# Give each supply as its bumps' pad squares on M9, and keep M9 free under the pads
# The top's own M9 straps stand in the abstract as supply pins and as a blockage over the whole
# die. A bump lands on the pad, so the pads alone are the supply pins.
set size [regexp -inline {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [join $lines "\n"]]
if {![llength $size]} {
  error "$view has no SIZE"
}
lassign $size -> width height
set output {}
set supply ""
set obstruction 0
set blocked_layer ""
set replaced {}
foreach line $lines {
  if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> supply]} {
    lappend output $line
    continue
  }
  if {$supply ne ""} {
    if {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      lappend output "    DIRECTION INOUT ;" "    USE [expr {$supply eq "VDD" ? "POWER" : "GROUND"}] ;"
      foreach square [dict get $pads $supply] {
        lappend output "    PORT" "      CLASS BUMP ;" "      LAYER M9 ;" "        [lef_rect $square]" "    END"
      }
      lappend output $line
      lappend replaced $supply
      set supply ""
    }
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set obstruction 1
  } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
    set obstruction 0
  }
  if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> blocked_layer]} {
    if {$blocked_layer eq "M9"} {
      lappend output $line
      set squares [concat {*}[dict values $pads]]
      foreach rect [cover_around $width $height $squares] {
        lappend output "     [lef_rect $rect]"
      }
      continue
    }
  }
  if {$obstruction && $blocked_layer eq "M9" && [regexp {^\s*RECT\s} $line]} continue
  lappend output $line
}
if {[lsort $replaced] ne {VDD VSS}} {
  error "$view: supply pins found: $replaced"
}
set handle [open $view w]
puts -nonewline $handle [join $output "\n"]
close $handle
puts "supply pins: [llength [dict get $pads VDD]] VDD and [llength [dict get $pads VSS]] VSS pads on M9"
puts "wrote $view"
