# Top power grid

source $::env(FLOW_DIR)/kit.tcl
open_stage 3_taps

# Strap sizes from the peak current
# The drop is judged at the typical corner (0.70 V). The limit here is 1.7% of 0.70 V,
# 11.9 mV a rail, from the bumps to the partitions' M6 pins and to the top's own cells.
# The partitions draw about 80 mW each over 220 x 124.5 um, 4.2 uA/um2 a rail, which sizes the
# mesh. M8 and M9 carry no signals. M7 to M9 are taken as 0.4 ohm/sq.
#   M9, six 1.6 um straps under each 22 um pad column (0.042 ohm/um together), gathering
#     4.2 x 100 = 420 uA/um between pads 50 um apart, 28 um of it uncovered:
#     420e-6 x 0.042 x 28^2 / 8                                               1.7 mV
#   M8, 2.0 um straps every 6 um a rail (1.2 ohm/sq in all), fed from both sides between
#     bundles 21.6 um wide and 100 um apart, so 39.2 um from the middle to a bundle:
#     4.2e-6 x 1.2 x 39.2^2 / 2                                               3.9 mV
#   M7, 0.544 um straps every 5.4 um (0.74 ohm/um), gathering 4.2 x 5.4 = 23 uA/um
#     between M8 straps 6 um apart                                           0.1 mV
#   vias M9 down to M6 at each crossing, multi-cut                           about 1.5 mV
#   total                                                                     7.2 mV
# The bump columns are centred on the die as the bump map places them, and the rails
# alternate, so one rail's outermost columns stand a bump pitch further in than the other's.
# Between such a column and the die edge M8 is fed from one side only. The top's own strips
# lie there, sized at 2.0 W/mm2 (2.86 uA/um2), which costs 2.86e-6 x 1.2 x L^2 / 2 for a span
# of L from the bundle's edge, 4.4 mV at L = 50.6 um on the present die. M8 cannot be widened at
# this pitch (2.0 um is its widest, with the 1 um spacing of long wide wires), so the script
# derives L from the die and stops if that term takes more than the 4.7 mV that the other
# terms leave of 11.9 mV.
# Below M7, the top's own areas take the partition's straps: M5 0.216 um about every 4 um
# and M6 0.288 um every 5.4 um, since their logic is as dense as a bank channel's.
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
set rail_current_density 2.86e-6
set m8_edge_budget 4.7e-3

# Centre the bump columns on the die, as the bump map does
set die_width [to_microns [[[ord::get_db_block] getDieArea] dx]]
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set first_column [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set edge_span 0.0
foreach rail {0 1} {
  set west [expr {$first_column + $rail * $bump_pitch}]
  set east [expr {$first_column + ($columns - 1 - (($columns - 1 - $rail) % 2)) * $bump_pitch}]
  set edge_span [expr {max($edge_span, $west, $die_width - $east)}]
}
set bundle_half [expr {(($m9_bundle - 1) * $m9_step + $m9_width) / 2}]
set edge_span [expr {$edge_span - $bundle_half}]
set m8_edge_drop [expr {$rail_current_density * $m8_sheet * $edge_span * $edge_span / 2}]
puts [format "bump columns: %d from x = %.3f um, widest M8 span to the die edge %.1f um, %.2f mV" \
  $columns $first_column $edge_span [expr {$m8_edge_drop * 1000}]]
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

# Bundle the M9 straps under the pad columns, each column on its own rail
# Straps are centred on their offset. With gaps of 2.0 um or less the grid tool drops every
# second strap of a bundle without a message, so the gap is 2.4 um and the straps are counted.
for {set strap 0} {$strap < $m9_bundle} {incr strap} {
  set shift [expr {($strap - ($m9_bundle - 1) / 2.0) * $m9_step}]
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$first_column + $shift}] -nets VDD
  add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch [expr {2 * $bump_pitch}] \
    -offset [expr {$first_column + $bump_pitch + $shift}] -nets VSS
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

# Find the partition columns and the vertical channel between them
set block [ord::get_db_block]
set partition_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PARTITION_MASTER)} {
    lappend partition_x [to_microns [lindex [$inst getLocation] 0]]
    set partition_width [to_microns [[$inst getMaster] getWidth]]
  }
}
set west_x [tcl::mathfunc::min {*}$partition_x]
set east_x [tcl::mathfunc::max {*}$partition_x]
set vertical_channel [expr {$east_x - $west_x - $partition_width}]
set die_height [to_microns [[$block getDieArea] dy]]

# Place the pins once the grid stands, which keeps them off its straps
# Placed with the floorplan, the test pins on M5 landed on the M5 straps of the vertical channel.

# Put clk and rst_n at the south end of the vertical channel, the test pins beside them
set middle [expr {$west_x + $partition_width + $vertical_channel / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.48}] 0] -force_to_die_boundary
set channel_lx [expr {$west_x + $partition_width + 0.5}]
set channel_ux [expr {$east_x - 0.5}]
set_io_pin_constraint -pin_names [get_ports {tck tms tdi trst_n tdo scan_* test_mode}] \
  -region bottom:$channel_lx-$channel_ux

# Stream input west and output east, around the middle of each edge
set band [expr {$die_height / 4}]
set_io_pin_constraint -pin_names [get_ports {in_*}] -region left:$band-[expr {3 * $band}]
set_io_pin_constraint -pin_names [get_ports {out_*}] -region right:$band-[expr {3 * $band}]
place_pins -hor_layers M4 -ver_layers M5

save_stage 4_grid
