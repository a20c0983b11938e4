# Narrow top floorplan

source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan_cells.tcl
source $::env(FLOW_DIR)/fences.tcl
open_netlist
set block [ord::get_db_block]
set db [ord::get_db]
set site [find_site asap7sc7p5t]
set site_width [to_microns [$site getWidth]]
set row_height [to_microns [$site getHeight]]

# Find the partitions and the delay macros
set partitions {}
set delay_macros {}
set own_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "bkr_layer"} {
    regexp {u_layer(\d+)} [$inst getName] -> index
    dict set partitions $index $inst
    continue
  }
  if {[$master isBlock]} {
    regexp {g_row\\?\[(\d+)\\?\]} [$inst getName] -> index
    dict set delay_macros $index $inst
  }
  set twin [$db findMaster [scan_twin_name [$master getName]]]
  if {$twin ne "NULL" && $twin ne ""} {
    set master $twin
  }
  set own_area [expr {$own_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
if {[dict size $partitions] != 4} {
  error "expected four partitions, found [dict size $partitions]"
}
set partition_master [[dict get $partitions 0] getMaster]
set partition_width [to_microns [$partition_master getWidth]]
set partition_height [to_microns [$partition_master getHeight]]
set macro_master [[lindex [dict values $delay_macros] 0] getMaster]
set macro_width [to_microns [$macro_master getWidth]]
set macro_height [to_microns [$macro_master getHeight]]
puts [format "own cells and delay macros %.0f um2, partitions %.3f x %.3f um" $own_area $partition_width $partition_height]

# Stack the column: a pair, the middle channel, a pair
# Each pair's upper partition is mirrored to face the lower one's north edge. The partition is
# 2,587.5 M4 pitches tall, so a pair with its channel is a whole number of pitches only with a
# channel of an odd number of half pitches, and the middle channel must be one as well, or the
# upper pair would stand half a track off. 4 + 8k rows are such channels.
set pin_pitch 0.048
set limit $::env(CHANNEL_WIDTH)
set pair_rows [expr {int(floor($limit / $row_height))}]
set middle_rows [expr {4 + 8 * int(floor(($limit / $row_height - 4) / 8))}]
# Take another middle channel when given, as the test of the residue check does
if {[info exists ::env(MIDDLE_CHANNEL_ROWS)]} {
  set middle_rows $::env(MIDDLE_CHANNEL_ROWS)
}
set channel_rows [list $pair_rows $middle_rows $pair_rows]

# Size the strips from the top's own cells and delay macros at the utilization
# The east strip is the delay macros' column along the east edge and a logic column between it and
# the partitions, and the west strip takes the rest.
proc column_height {rows} {
  global partition_height row_height
  return [expr {4 * $partition_height + [tcl::mathop::+ {*}$rows] * $row_height}]
}
set die_height [column_height $channel_rows]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set step [expr {$pin_pitch * 9}]
set east_strip [expr {$macro_width + $::env(DELAY_LOGIC_COLUMN)}]
set west_strip [expr {$own_area / $utilization / $die_height - $east_strip}]
set west_strip [expr {max($west_strip, $::env(WEST_STRIP_MIN))}]
set west_x [expr {ceil($west_strip / $step) * $step}]
set die_width [expr {ceil(($west_x + $partition_width + $east_strip) / $site_width) * $site_width}]
if {$die_width > $::env(DIE_WIDTH_MAX)} {
  error [format "die width %.3f um is over the slot's %.1f um" $die_width $::env(DIE_WIDTH_MAX)]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# Find the M4 track grid and the partitions' M4 pin heights
set m4 [[[ord::get_db] getTech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_pitch
set pin_centers {}
foreach term [$partition_master getMTerms] {
  foreach shape [$term getMPins] {
    foreach box [$shape getGeometry] {
      if {[$box getTechLayer] eq $m4} {
        lappend pin_centers [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
set height_dbu [$partition_master getHeight]

# Place each partition's origin and orientation from south to north
# The upper partition of each pair is mirrored, and its pin at height p stands at its origin + H - p.
proc column_places {rows} {
  global height_dbu row_height
  set places {}
  set y 0
  foreach index {0 1 2 3} {
    lappend places [list $y [expr {$index % 2 ? "MX" : "R0"}]]
    set y [expr {$y + $height_dbu + ($index < 3 ? [to_dbu [expr {[lindex $rows $index] * $row_height}]] : 0)}]
  }
  return $places
}

# Tell the M4 residues of every partition's pins against the tracks, one list a partition
proc column_residues {places} {
  global height_dbu pin_centers track_origin track_pitch
  set residues {}
  foreach place $places {
    lassign $place y orientation
    set offsets {}
    foreach center $pin_centers {
      set pin_y [expr {$orientation eq "MX" ? $y + $height_dbu - $center : $y + $center}]
      lappend offsets [expr {($pin_y - $track_origin) % $track_pitch}]
    }
    lappend residues [lsort -unique -integer $offsets]
  }
  return $residues
}

proc off_track {residues} {
  foreach residue $residues {
    if {$residue ne "0"} {
      return 1
    }
  }
  return 0
}

# Narrow the pair channels until the mirrored partitions' pins meet the tracks
while {[off_track [column_residues [column_places [list $pair_rows $middle_rows $pair_rows]]]] \
    && $pair_rows > 1} {
  incr pair_rows -1
}
set channel_rows [list $pair_rows $middle_rows $pair_rows]
set places [column_places $channel_rows]
set residues [column_residues $places]
puts "M4 pin residues from south to north: [join [lmap residue $residues {join $residue ,}] { }] dbu"
if {[off_track $residues]} {
  error "no pair channel of whole rows puts every partition's M4 pins on the tracks with a middle channel of $middle_rows rows"
}
if {$die_height != [column_height $channel_rows]} {
  set die_height [column_height $channel_rows]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
  source $platform/openRoad/make_tracks.tcl
}
puts [format "die %.3f x %.3f um, %.0f um2, aspect %.2f; west strip %.3f, east strip %.3f um" \
  $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}] \
  $west_x [expr {$die_width - $west_x - $partition_width}]]
puts [format "channels from south to north: %s rows, %s um" [join $channel_rows /] \
  [join [lmap rows $channel_rows {format %.2f [expr {$rows * $row_height}]}] /]]

# Place the layers in the column
foreach index $::env(LAYER_ORDER) place $places {
  lassign $place y orientation
  set inst [dict get $partitions $index]
  place_macro -macro_name [$inst getName] -location [list $west_x [to_microns $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Shift a macro's height by less than a track to put its M4 pins on the tracks
proc on_track {y master direction} {
  global m4 track_origin track_pitch
  set box [lindex [[lindex [[$master findMTerm $::env(MACRO_CLOCK_PIN)] getMPins] 0] getGeometry] 0]
  set offset [expr {([to_dbu $y] + ([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch}]
  if {$offset == 0} {
    return $y
  }
  return [to_microns [expr {[to_dbu $y] + ($direction > 0 ? $track_pitch - $offset : -$offset)}]]
}

# Stack the delay macros at both ends of the east column, pins facing the logic column
# The middle of the strip stays free for the compositor and the output ports.
set gap [expr {2 * $row_height}]
set macro_x [expr {$die_width - $macro_width}]
set levels {0 1 2 3 -1 -2 -3 -4}
if {[dict size $delay_macros] > [llength $levels]} {
  error "[dict size $delay_macros] delay macros, the east column has [llength $levels] places"
}
foreach index [lsort -integer [dict keys $delay_macros]] level $levels {
  if {$index eq ""} {
    break
  }
  set inst [dict get $delay_macros $index]
  if {$level >= 0} {
    set y [expr {$level * ($macro_height + $gap)}]
  } else {
    set y [expr {$die_height + $level * ($macro_height + $gap) + $gap}]
  }
  set y [on_track [expr {floor($y / $row_height) * $row_height}] $macro_master [expr {$level >= 0 ? 1 : -1}]]
  place_macro -macro_name [$inst getName] -location [list $macro_x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Cut rows around partitions and macros
set halo $::env(MACRO_ROWS_HALO)
cut_rows -halo_width_x [lindex $halo 0] -halo_width_y [lindex $halo 1]

# Fence the west units, the east units with the sum registers, and the test access port
# The west units take a band of the west strip about the middle, where the input ports stand, and
# the test access port the strip's south end at half density, beside the test pins. At the
# utilization the band filled to 75% and global routing overflowed there by 138 tracks, mostly
# upright ones, since the partitions' inputs and the strip's own wires all run north and south.
# Over the whole strip the clock gates' groups spread out, and one gated branch took 230 ps.
# The channel registers of each pair stand at the west end of the pair's channel. Left free, all
# four layers' registers gathered beside the evaluator at the middle channel's mouth, where their
# wires to the partitions' pins ran 130 to 200 um north and south through the west strip, the most
# crowded part of the die.
set pair_of {}
foreach index $::env(LAYER_ORDER) position {0 1 2 3} {
  dict set pair_of $index [expr {$position < 2 ? "south_pair" : "north_pair"}]
}
set seeds {west {} east {} tap {} south_pair {} north_pair {}}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_boundary $inst] || [[$inst getMaster] getName] eq "bkr_layer"} {
    continue
  }
  if {[regexp {^g_channel\\?\[(\d)\\?\]\.} $name -> index]} {
    dict lappend seeds [dict get $pair_of $index] $inst
  } elseif {[regexp {^u_(parser|evaluator|sequencer)\.} $name]} {
    dict lappend seeds west $inst
  } elseif {[regexp {^u_(compositor|delay|mbist)\.} $name] || [regexp {^(first|second)_sum_} $name]} {
    dict lappend seeds east $inst
  } elseif {[regexp {^u_tap\.} $name]} {
    dict lappend seeds tap $inst
  }
}
set owner [grow_fences $seeds]
set tap_height [expr {2 * [fence_area $seeds $owner tap] / $west_x}]
set tap_height [expr {max($::env(TAP_AREA_HEIGHT_MIN), ceil($tap_height / $row_height) * $row_height)}]
set west_height [expr {[fence_area $seeds $owner west] / ($::env(WEST_FENCE_UTILIZATION) / 100.0) / $west_x}]
set west_height [expr {min(ceil($west_height / $row_height) * $row_height, $die_height - 2 * $tap_height)}]
set west_ly [expr {floor(($die_height - $west_height) / 2 / $row_height) * $row_height}]
set boxes [dict create \
  west [list 0 $west_ly $west_x [expr {$west_ly + $west_height}]] \
  east [list [expr {$west_x + $partition_width}] 0 $die_width $die_height] \
  tap [list 0 0 $west_x $tap_height]]
set halo_y [lindex $::env(MACRO_ROWS_HALO) 1]
foreach pair {south_pair north_pair} bottom [list [lindex $places 1 0] [lindex $places 3 0]] rows [list [lindex $channel_rows 0] [lindex $channel_rows 2]] {
  set channel_ly [expr {[to_microns $bottom] - $rows * $row_height + $halo_y}]
  set channel_uy [expr {[to_microns $bottom] - $halo_y}]
  set length [expr {[fence_area $seeds $owner $pair] / ($::env(WEST_FENCE_UTILIZATION) / 100.0) / ($channel_uy - $channel_ly)}]
  set length [expr {ceil($length / $site_width) * $site_width}]
  dict set boxes $pair [list $west_x $channel_ly [expr {$west_x + $length}] $channel_uy]
}
fill_fences $seeds $boxes $owner

save_stage 1_floorplan
