# Partition floorplan

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan_cells.tcl
source $::env(FLOW_DIR)/fences.tcl
open_netlist
set block [ord::get_db_block]
set db [ord::get_db]

# Sum macro and cell area, counting each flop at its scan twin's size
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  if {$twin ne "NULL" && $twin ne ""} {
    set master $twin
  }
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "macros %.0f um2, cells %.0f um2 with scan flops" $macro_area $cell_area]

# Size the core from the utilization at the plan's aspect ratio, unless the outline is given
set site [find_site asap7sc7p5t]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr {($macro_area + $cell_area) / $utilization}]
set sites [expr {round(sqrt($core_area / $aspect) / $site_width)}]
set rows [expr {round(sqrt($core_area * $aspect) / $row_height)}]
if {[info exists ::env(CORE_SITES)]} {
  set sites $::env(CORE_SITES)
  set rows $::env(CORE_ROWS)
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# Keep the die margin on the row and site grid
set margin $::env(CORE_MARGIN)
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height \
  [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]

# Find the ring banks by master and number them by their generate index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]
set bank_count [llength $banks]
set per_tier [expr {$bank_count / 2}]
if {$bank_count == 0 || $bank_count % 2} {
  error "expected an even number of ring banks, found $bank_count"
}

# Pack each tier against the east edge, every macro with its bank channel to its west
set core [$block getCoreArea]
set core_lx [to_microns [$core xMin]]
set core_ly [to_microns [$core yMin]]
set core_ux [to_microns [$core xMax]]
set core_uy [to_microns [$core yMax]]
set channel $::env(BANK_CHANNEL_WIDTH)
set master [[lindex $banks 0 1] getMaster]
set macro_width [to_microns [$master getWidth]]
set macro_height [to_microns [$master getHeight]]
set pitch [expr {$macro_width + $channel}]
if {$per_tier * $pitch > $core_ux - $core_lx - $channel} {
  error "a tier of $per_tier banks needs [expr {$per_tier * $pitch}] um, the core is [expr {$core_ux - $core_lx}] um wide"
}
# Find the shift that puts the macro's pins on the tracks of their layer
# The pins are horizontal M4 stripes on the west edge. Placed half a track off, none of them can
# be reached by the router, so each macro is moved by less than a track to bring them onto it.
set pin_box [lindex [[lindex [[$master findMTerm $::env(MACRO_CLOCK_PIN)] getMPins] 0] getGeometry] 0]
set pin_layer [$pin_box getTechLayer]
lassign [[$block findTrackGrid $pin_layer] getGridPatternY 0] track_origin track_count track_pitch
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
foreach term [$master getMTerms] {
  if {[$term getSigType] ne "SIGNAL" && [$term getSigType] ne "CLOCK"} continue
  foreach shape [$term getMPins] {
    foreach box [$shape getGeometry] {
      if {[$box getTechLayer] eq $pin_layer && (([$box yMin] + [$box yMax]) / 2 - $pin_center) % $track_pitch} {
        error "pin [$term getName] of [$master getName] is off the track pitch of its layer"
      }
    }
  }
}
proc track_shift {y_dbu direction} {
  global track_origin track_pitch pin_center
  set off [expr {($y_dbu + $pin_center - $track_origin) % $track_pitch}]
  if {$off == 0} {
    return 0
  }
  return [expr {$direction > 0 ? $track_pitch - $off : -$off}]
}

foreach entry $banks {
  lassign $entry index inst
  set tier [expr {$index / $per_tier}]
  set column [expr {$index % $per_tier}]
  set x [expr {$core_ux - ($per_tier - $column) * $pitch + $channel}]
  set x [expr {$core_lx + floor(($x - $core_lx) / $site_width + 1e-6) * $site_width}]
  if {$tier == 0} {
    set y $core_ly
  } else {
    set y [expr {$core_ly + floor(($core_uy - $macro_height - $core_ly) / $row_height) * $row_height}]
  }
  set y [to_microns [expr {[to_dbu $y] + [track_shift [to_dbu $y] [expr {$tier == 0 ? 1 : -1}]]}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Cut rows around the macros
set halo $::env(MACRO_ROWS_HALO)
cut_rows -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

# Find the logic strip between the tiers
set strip_ly $core_ly
set strip_uy $core_uy
foreach entry $banks {
  set box [[lindex $entry 1] getBBox]
  if {[lindex $entry 0] < $per_tier} {
    set strip_ly [expr {max($strip_ly, [to_microns [$box yMax]])}]
  } else {
    set strip_uy [expr {min($strip_uy, [to_microns [$box yMin]])}]
  }
}
puts [format "logic strip from y %.2f to %.2f um" $strip_ly $strip_uy]

# Pick the seeds of each fence: a bank's registers and its macro, the scatter less the tier
# operands, which belong in the strip, and the prefix sum with the tier select registers
set seeds {}
set boxes {}
foreach entry $banks {
  lassign $entry index inst
  set box [$inst getBBox]
  dict set seeds bank_$index [list $inst]
  dict set boxes bank_$index [list [expr {[to_microns [$box xMin]] - $channel}] [to_microns [$box yMin]] \
    [to_microns [$box xMin]] [to_microns [$box yMax]]]
}
set west_end [expr {$core_ux - $per_tier * $pitch}]
dict set boxes scatter [list $core_lx $core_ly $west_end $core_uy]
dict set boxes prefix [list [expr {$core_ux - $pitch}] $strip_ly $core_ux $strip_uy]
dict set seeds scatter {}
dict set seeds prefix {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^g_bank\\?\[(\d+)\\?\]\.} $name -> index] && [is_boundary $inst]} {
    dict lappend seeds bank_$index $inst
  } elseif {[regexp {^u_scatter\.(?!(end_)?operand)} $name] && [is_boundary $inst]} {
    dict lappend seeds scatter $inst
  } elseif {[regexp {^u_prefix\.} $name] && [is_boundary $inst]} {
    dict lappend seeds prefix $inst
  }
}

# Fill the fences
fill_fences $seeds $boxes [grow_fences $seeds]

# Put clk and rst_n at the middle of the north edge
set die [$block getDieArea]
set die_ux [to_microns [$die xMax]]
set die_uy [to_microns [$die yMax]]
set middle [expr {$die_ux / 2}]
place_pin -pin_name clk -layer M5 -location [list $middle $die_uy] -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$middle + 0.48}] $die_uy] -force_to_die_boundary

# Slot and scatter inputs west, sums east, both facing the logic strip
set north_span $::env(NORTH_PIN_SPAN)
set_io_pin_constraint -pin_names [get_ports {slot_* scat_*}] -region left:$strip_ly-$strip_uy
set_io_pin_constraint -pin_names [get_ports {sum_*}] -region right:$strip_ly-$strip_uy
set_io_pin_constraint -pin_names [get_ports {bist_* scan_*}] \
  -region top:[expr {$middle - $north_span / 2}]-[expr {$middle + $north_span / 2}]
place_pins -hor_layers M4 -ver_layers M5

save_stage 1_floorplan
