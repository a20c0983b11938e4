# Partition views for the top

source $::env(FLOW_DIR)/kit.tcl

# Open the routed partition at this session's corner alone
# With several corners loaded, every view would get the slow clock-to-output.
read_kit_liberty
read_db $::env(RESULTS_DIR)/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_kit_wires

# Free the scan enable and the scan ports
# One view serves every mode of the top, so the arcs of the shift paths stay in it. The top's
# own constraints hold scan_en in each mode, and that constant reaches the view's pin.
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# Time the extracted wires
read_spef $::env(RESULTS_DIR)/final.spef

# Give each supply strap of the outline as pieces along its length
# The drop analysis of the top draws a block's current from the centre of each of its supply pin
# shapes. With whole straps, every partition's current would enter on its vertical centre line,
# while the cells draw it evenly under the straps. The pieces abut, so the metal is unchanged.
proc split_supply_pins {path piece} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set supply 0
  set pieces 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line]} {
      set supply 1
    } elseif {[regexp {^\s*END\s+(VDD|VSS)\s*$} $line]} {
      set supply 0
    }
    if {!$supply || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      lappend output $line
      continue
    }
    set horizontal [expr {($x1 - $x0) >= ($y1 - $y0)}]
    set low [expr {$horizontal ? $x0 : $y0}]
    set high [expr {$horizontal ? $x1 : $y1}]
    set count [expr {max(1, int(round(($high - $low) / $piece)))}]
    for {set index 0} {$index < $count} {incr index} {
      set start [format %.3f [expr {$low + ($high - $low) * $index / $count}]]
      set end [format %.3f [expr {$low + ($high - $low) * ($index + 1) / $count}]]
      if {$index == $count - 1} {
        set end $high
      }
      if {$horizontal} {
        lappend output "${indent}RECT $start $y0 $end $y1 ;"
      } else {
        lappend output "${indent}RECT $x0 $start $x1 $end ;"
      }
      incr pieces
    }
  }
  set handle [open $path w]
  puts -nonewline $handle [join $output "\n"]
  close $handle
  puts "supply pins: $pieces pieces of about $piece um"
}

# Write the outline with pins and blockages, or the timing model of this session's corner
set view $::env(VIEW_FILE)
file mkdir [file dirname $view]
if {[file extension $view] eq ".lef"} {
  write_abstract_lef -bloat_occupied_layers $view
  split_supply_pins $view $::env(SUPPLY_PIN_PIECE)
} else {
  write_timing_model -library_name [file rootname [file tail $view]] $view
}
puts "wrote $view"
