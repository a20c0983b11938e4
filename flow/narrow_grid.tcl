# Narrow top power grid

source $::env(FLOW_DIR)/kit.tcl
open_stage 3_taps

# Strap sizes from the peak current
# The straps are those of the released top (its grid script gives their estimate). On a die under
# 272 um only five pad columns fit, so with the rails alternating by column, as the released map has
# them, the rail with two columns feeds each die edge from one side over 67 um or more. Here every
# pad column carries both rails, alternating along its rows, and its bundle of six M9 straps
# alternates rails as well, so that each pad lands on the three straps of its own rail. M8 then
# meets both rails at every column, and its one-sided span at the die edge is the outermost
# column's distance less half a bundle. That span lies mostly over partitions, so its term is taken
# at their 4.2 uA/um2, and the script stops if it takes more than the 4.7 mV that the other
# terms leave of 11.9 mV.
set rail_width 0.018
set m5_width 0.216
set m5_pitch 3.96
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set m8_width 2.0
set m8_pitch 6.0
set m8_sheet 1.2
set m9_width 1.6
set m9_bundle 6
set m9_step 4.0
set bump_pitch 50.0
set bump_pad 22.0
set rail_current_density 4.2e-6
set m8_edge_budget 4.7e-3

# Centre the bump columns on the die, as the bump map does
# BUMP_RAILS = columns gives the released map's rails, one a column, which this die cannot take.
set die_width [to_microns [[[ord::get_db_block] getDieArea] dx]]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set bump_rails $::env(BUMP_RAILS)
set edge_span 0.0
foreach rail {0 1} {
  if {$bump_rails eq "rows"} {
    set west $first_column
    set east [expr {$first_column + ($columns - 1) * $bump_pitch}]
  } else {
    set west [expr {$first_column + $rail * $bump_pitch}]
    set east [expr {$first_column + ($columns - 1 - (($columns - 1 - $rail) % 2)) * $bump_pitch}]
  }
  set edge_span [expr {max($edge_span, $west, $die_width - $east)}]
}
set bundle_half [expr {(($m9_bundle - 1) * $m9_step + $m9_width) / 2}]
set edge_span [expr {$edge_span - $bundle_half}]
set m8_edge_drop [expr {$rail_current_density * $m8_sheet * $edge_span * $edge_span / 2}]
puts [format "bump columns: %d from x = %.3f um, rails by %s, widest M8 span to the die edge %.1f um, %.2f mV" \
  $columns $first_column $bump_rails $edge_span [expr {$m8_edge_drop * 1000}]]
if {$m8_edge_drop > $m8_edge_budget} {
  error [format "M8 from the outer straps to the die edge drops %.2f mV, over its %.1f mV" \
    [expr {$m8_edge_drop * 1000}] [expr {$m8_edge_budget * 1000}]]
}

# Tie every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps of the top's own areas, and the mesh over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}] -snap_to_grid
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]

# Bundle the M9 straps under the pad columns, rails alternating within each bundle
# Straps are centred on their offset. With gaps of 2.0 um or less the grid tool drops every
# second strap of a bundle without a message, so the gap is 2.4 um and the straps are counted.
for {set strap 0} {$strap < $m9_bundle} {incr strap} {
  set shift [expr {($strap - ($m9_bundle - 1) / 2.0) * $m9_step}]
  if {$bump_rails eq "rows"} {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $bump_pitch \
      -offset [expr {$first_column + $shift}] -nets [lindex {VDD VSS} [expr {$strap % 2}]]
  } else {
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
      -offset [expr {$first_column + $shift}] -nets VDD
    add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
      -offset [expr {$first_column + $bump_pitch + $shift}] -nets VSS
  }
}

# Connect the layers
# The cut pitches keep the V6 and V8 arrays of the default vias within the spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Drop M7 onto the partitions' M6 pins
# The halo keeps the channels' M6 straps clear of the partitions' corners, where a strap that ended
# flush with a partition broke the M6 spacing to its obstruction.
define_pdn_grid -name partitions -macro -cells bkr_layer -voltage_domains CORE -halo 0.54
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Join the delay macros' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name delay_macros -macro -cells fakeram_256x64 -voltage_domains CORE -halo 0.54
add_pdn_connect -grid delay_macros -layers {M4 M5}

pdngen

# Keep only the M9 supply pins
# The rails reach the die's edge, since the core is the die, and their ends become pins too.
set m9 [[[ord::get_db] getTech] findLayer M9]
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set kept {}
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[$shape getTechLayer] eq $m9} {
        lappend kept [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  foreach box $kept {
    odb::dbBox_create $pin $m9 {*}$box
  }
  $pin setPlacementStatus FIRM
}
check_power_grid -net VDD
check_power_grid -net VSS

# Count the M9 straps, a bundle under every pad column
set straps 0
foreach name {VDD VSS} {
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] eq $m9 && [$wire getDX] < [$wire getDY]} {
        incr straps
      }
    }
  }
}
if {$straps != $columns * $m9_bundle} {
  error "found $straps M9 straps, expected [expr {$columns * $m9_bundle}] ($columns columns of $m9_bundle)"
}
puts "M9 straps: $straps, $m9_bundle under each of $columns pad columns"

# Find the west strip, the partitions' column standing east of it
set block [ord::get_db_block]
set partition_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partition_x [to_microns [lindex [$inst getLocation] 0]]
  }
}
set west_x [tcl::mathfunc::min {*}$partition_x]
set die_height [to_microns [[$block getDieArea] dy]]

# Place the pins once the grid stands, which keeps them off its straps
# Placed with the floorplan, the test pins on M5 landed on the M5 straps of the released top's
# vertical channel.

# Put clk at the middle of the west edge, where the trunk reaches both pairs' channels alike
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer M4 -location [list 0 $middle] -force_to_die_boundary

# Put rst_n and the test pins on the south edge at the west strip's end
# The rest of the south edge is the south partition's own.
set strip_lx 0.5
set strip_ux [expr {$west_x - 0.5}]
set_io_pin_constraint -pin_names [get_ports {rst_n tck tms tdi trst_n tdo scan_* test_mode}] \
  -region bottom:$strip_lx-$strip_ux

# Stream input west and output east, about the middle of each edge
# The east edge is free of delay macros over its middle third.
set band [expr {$die_height / 8}]
set_io_pin_constraint -pin_names [get_ports {in_*}] -region left:[expr {3 * $band}]-[expr {5 * $band}]
set_io_pin_constraint -pin_names [get_ports {out_*}] -region right:[expr {3 * $band}]-[expr {5 * $band}]
place_pins -hor_layers M4 -ver_layers M5

save_stage 4_grid
