# Floorplan and scan check

set failures 0
set target_utilization 54.0
set utilization_window {-2.0 4.0}
set max_channel_width 10.0
set min_bank_channel 6.5
set middle_tolerance 2.0

# Count a result and print it
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

# Read the variables of a make settings file
proc read_settings {path} {
  set settings {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}

# Read one quoted value of the locked limits
proc read_limit {path key} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line "^\\s*$key\\s*=\\s*\"(\[^\"\]+)\"" $text -> value]} {
    error "no $key in $path"
  }
  return $value
}

# Read the ceiling of one goal figure of the limits
proc read_goal {path figure} {
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file
  set goals {}
  foreach line $lines {
    if {[regexp {^\s*\[} $line]} {
      lappend goals [regexp {^\s*\[\[goal\]\]} $line] "" ""
    } elseif {[llength $goals] && [regexp {^\s*(figure|max)\s*=\s*"?([^"\s]+)"?\s*$} $line -> key value]} {
      lset goals [expr {[llength $goals] - ($key eq "figure" ? 2 : 1)}] $value
    }
  }
  foreach {is_goal name value} $goals {
    if {$is_goal && $name eq $figure && [string is double -strict $value]} {
      return $value
    }
  }
  error "no goal $figure with a max in $path"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Tell repeaters, which the repairs may put on any net, from logic
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB\d|CKBUF|CKINV)} [[$inst getMaster] getName]]
}

# Follow a net forward through repeaters and lockup latches to scan inputs and ports
proc fanout_through_buffers {net} {
  set scan_inputs {}
  set bterms {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    lappend bterms {*}[$net getBTerms]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[is_repeater $inst] || ([string match DLL* [[$inst getMaster] getName]]
          && [[$iterm getMTerm] getName] eq "D")} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict create scan_inputs $scan_inputs bterms $bterms]
}

# Follow a net back through repeaters to its ports
proc fanin_through_buffers {net} {
  set bterms {}
  while {$net ne "NULL" && $net ne ""} {
    lappend bterms {*}[$net getBTerms]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_repeater [$iterm getInst]]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [dict create bterms $bterms]
}

# Open the placed design
set settings [read_settings $::env(CHECK_SETTINGS)]
set level [dict get $settings DESIGN_NAME]
set arrangement [expr {[dict exists $settings PARTITION_ARRANGEMENT] ? [dict get $settings PARTITION_ARRANGEMENT] : "rows"}]
if {$arrangement ni {rows column}} {
  error "unknown PARTITION_ARRANGEMENT $arrangement"
}
source $::env(FLOW_DIR)/kit.tcl
read_kit_lefs
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "design [$block getName] is not $level"
}
puts "checking $level in $::env(CHECK_DEF)"

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [box_area $core]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Sort the instances
set macros {}
set partitions {}
set cells {}
set plain_flops {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "bkr_layer"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
    continue
  }
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  lappend cells $inst
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan_flops $inst
  } elseif {[regexp {^DFF[HL]QN} [$master getName]]} {
    lappend plain_flops $inst
  }
}
puts [format "%d cells, %d macros, %d partitions, core %.2f x %.2f um" [llength $cells] \
  [llength $macros] [llength $partitions] [microns [$core dx]] [microns [$core dy]]]

# Utilization
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
}
set macro_area 0.0
foreach inst [concat $macros $partitions] {
  set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
}
set signoff_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

if {$level eq "bkr_top"} {
  # Count the top's own area over its strips, west and east of the partitions
  set block_lx [$core xMax]
  set block_ux [$core xMin]
  foreach inst $partitions {
    set block_lx [expr {min($block_lx, [[$inst getBBox] xMin])}]
    set block_ux [expr {max($block_ux, [[$inst getBBox] xMax])}]
  }
  set strip_area [expr {[microns [expr {$block_lx - [$core xMin] + [$core xMax] - $block_ux}]] * [microns [$core dy]]}]
  set strip_used 0.0
  set channel_used 0.0
  foreach inst [concat $cells $macros] {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$centre < $block_lx || $centre > $block_ux} {
      set strip_used [expr {$strip_used + [box_area $box]}]
    } else {
      set channel_used [expr {$channel_used + [box_area $box]}]
    }
  }
  set project_utilization [expr {100.0 * $strip_used / $strip_area}]
  puts [format "strips %.0f um2 hold %.0f um2, channels hold %.0f um2" $strip_area $strip_used $channel_used]
} else {
  set project_utilization $signoff_utilization
}
puts [format "utilization: project %.1f%%, signoff %.1f%%" $project_utilization $signoff_utilization]
verdict [expr {[dict get $settings CORE_UTILIZATION] == $target_utilization}] \
  "the flow sizes the core for $target_utilization%"
verdict [expr {$project_utilization >= $target_utilization + [lindex $utilization_window 0] &&
               $project_utilization <= $target_utilization + [lindex $utilization_window 1]}] \
  [format "utilization %.1f%% within %s of %.0f%%" $project_utilization $utilization_window $target_utilization]

# Macros never rotate, and only the top may mirror them about y
foreach inst $macros {
  set allowed [expr {$level eq "bkr_top" && $arrangement eq "rows" ? {R0 MY} : {R0}}]
  if {[lsearch -exact $allowed [$inst getOrient]] < 0} {
    verdict 0 "macro [$inst getName] is [$inst getOrient], allowed $allowed"
  }
}
verdict [expr {[llength $macros] > 0}] "[llength $macros] macros placed in [lsort -unique [lmap inst $macros {$inst getOrient}]]"

if {$level eq "bkr_layer"} {
  # Two tiers along the north and south edges, each bank with its channel to the west
  set tiers {south {} north {}}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[microns [expr {[$box yMin] - [$core yMin]}]] < $row_height} {
      dict lappend tiers south $box
    } elseif {[microns [expr {[$core yMax] - [$box yMax]}]] < $row_height} {
      dict lappend tiers north $box
    } else {
      verdict 0 "macro [$inst getName] stands on neither the north nor the south edge"
    }
  }
  foreach tier {south north} {
    set boxes [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} [dict get $tiers $tier]]
    verdict [expr {[llength $boxes] * 2 == [llength $macros]}] "$tier tier holds [llength $boxes] of [llength $macros] macros"
    set west [$core xMin]
    set narrowest 1e9
    foreach box $boxes {
      set narrowest [expr {min($narrowest, [microns [expr {[$box xMin] - $west}]])}]
      set west [$box xMax]
    }
    verdict [expr {$narrowest >= $min_bank_channel}] [format "$tier tier bank channels at least %.2f um" $narrowest]
  }
  set strip_ly [$core yMin]
  set strip_uy [$core yMax]
  foreach box [dict get $tiers south] {
    set strip_ly [expr {max($strip_ly, [$box yMax])}]
  }
  foreach box [dict get $tiers north] {
    set strip_uy [expr {min($strip_uy, [$box yMin])}]
  }
  puts [format "logic strip %.2f um high" [microns [expr {$strip_uy - $strip_ly}]]]
} elseif {$arrangement eq "column"} {
  # Outline against the slot and the die area goal
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]
  set die_area [expr {$die_width * $die_height}]
  set width_limit [dict get $settings DIE_WIDTH_MAX]
  set area_limit [read_goal $::env(CHECK_LIMITS) die_area_um2]
  puts [format "die %.3f x %.3f um, %.0f um2, aspect %.2f (width over height)" \
    $die_width $die_height $die_area [expr {$die_width / $die_height}]]
  verdict [expr {$die_width <= $width_limit}] [format "die width %.3f um, slot at most %s um" $die_width $width_limit]
  verdict [expr {$die_area <= $area_limit}] [format "die area %.0f um2, goal at most %s um2" $die_area $area_limit]

  # Four partitions in one column, R0 and MX from the south, each pair facing across a channel
  verdict [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
  set column_x [lsort -unique -integer [lmap inst $column {[$inst getBBox] xMin}]]
  verdict [expr {[llength $column_x] == 1}] \
    "partitions stand at x = [join [lmap x $column_x {format %.3f [microns $x]}] {, }] um"
  foreach inst $column orientation {R0 MX R0 MX} {
    if {$inst ne ""} {
      verdict [expr {[$inst getOrient] eq $orientation}] "[$inst getName] is [$inst getOrient], wanted $orientation"
    }
  }
  if {[llength $column]} {
    verdict [expr {[[[lindex $column 0] getBBox] yMin] == [$core yMin]}] "[[lindex $column 0] getName] stands on the south core edge"
    verdict [expr {[[[lindex $column end] getBBox] yMax] == [$core yMax]}] "[[lindex $column end] getName] stands on the north core edge"
  }

  # Channels from south to north, the middle one 4 + 8k rows
  set channel_limit [expr {min($max_channel_width, [dict get $settings CHANNEL_WIDTH])}]
  set row_dbu [[[lindex [$block getRows] 0] getSite] getHeight]
  set channels {}
  foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    lappend channels $gap
    verdict [expr {$gap > 0 && [microns $gap] <= $channel_limit}] [format "channel between %s and %s %.2f um, at most %s um" \
      [$lower getName] [$upper getName] [microns $gap] $channel_limit]
  }
  if {[llength $channels] == 3} {
    set middle [lindex $channels 1]
    set middle_rows [expr {double($middle) / $row_dbu}]
    verdict [expr {$middle % $row_dbu == 0 && ($middle / $row_dbu - 4) % 8 == 0}] \
      [format "middle channel %.2f rows, 4 + 8k wanted" $middle_rows]
  }
  puts "channels from south to north: [join [lmap gap $channels {format %.2f [microns $gap]}] {, }] um"

  # Every partition's M4 pins on the top's M4 tracks
  set m4 [[ord::get_db_tech] findLayer M4]
  set tracks [$block findTrackGrid $m4]
  if {$tracks eq "NULL" || $tracks eq ""} {
    error "the layout has no M4 tracks"
  }
  lassign [$tracks getGridPatternY 0] track_origin track_count track_pitch
  set pin_centers {}
  if {[llength $column]} {
    set partition_master [[lindex $column 0] getMaster]
    foreach term [$partition_master getMTerms] {
      foreach pin [$term getMPins] {
        foreach shape [$pin getGeometry] {
          if {[$shape getTechLayer] eq $m4} {
            lappend pin_centers [expr {([$shape yMin] + [$shape yMax]) / 2}]
          }
        }
      }
    }
    set partition_height [$partition_master getHeight]
  }
  verdict [expr {[llength $pin_centers] > 0}] "[llength $pin_centers] M4 pin shapes in the partition's view"
  foreach inst $column {
    set bottom [[$inst getBBox] yMin]
    set flipped [expr {[$inst getOrient] in {MX R180}}]
    set residues {}
    foreach center $pin_centers {
      set pin_y [expr {$flipped ? $bottom + $partition_height - $center : $bottom + $center}]
      lappend residues [expr {($pin_y - $track_origin) % $track_pitch}]
    }
    set off [llength [lsearch -all -not -exact $residues 0]]
    verdict [expr {$off == 0}] "[$inst getName]: $off M4 pins off the tracks, residues [lsort -unique -integer $residues] dbu"
  }

  # Delay macros in one column along the east edge, in the east strip
  set macro_x [lsort -unique -integer [lmap inst $macros {[$inst getBBox] xMax}]]
  verdict [expr {[llength $macro_x] == 1 && [lindex $macro_x 0] == [$core xMax]}] \
    "delay macros end at x = [join [lmap x $macro_x {format %.3f [microns $x]}] {, }] um, east core edge at [format %.3f [microns [$core xMax]]] um"
  foreach inst $macros {
    if {[[$inst getBBox] xMin] < $block_ux} {
      verdict 0 "delay macro [$inst getName] lies outside the east strip"
    }
  }
  puts [format "west strip %.2f um, east strip %.2f um" \
    [microns [expr {$block_lx - [$core xMin]}]] [microns [expr {[$core xMax] - $block_ux}]]]
} else {
  # Four partitions in two rows, the north row mirrored, with narrow channels
  verdict [expr {[llength $partitions] == 4}] "[llength $partitions] partitions"
  set south_row {}
  set north_row {}
  foreach inst $partitions {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
      lappend south_row $inst
      verdict [expr {[$inst getOrient] eq "R0"}] "[$inst getName] in the south row is [$inst getOrient]"
    } elseif {[$box yMax] == [$core yMax]} {
      lappend north_row $inst
      verdict [expr {[$inst getOrient] eq "MX"}] "[$inst getName] in the north row is [$inst getOrient]"
    } else {
      verdict 0 "[$inst getName] touches neither the north nor the south core edge"
    }
  }
  if {[llength $south_row] == 2 && [llength $north_row] == 2} {
    set south_top [expr {max([[[lindex $south_row 0] getBBox] yMax], [[[lindex $south_row 1] getBBox] yMax])}]
    set north_bottom [expr {min([[[lindex $north_row 0] getBBox] yMin], [[[lindex $north_row 1] getBBox] yMin])}]
    set horizontal [microns [expr {$north_bottom - $south_top}]]
    set xs [lsort -integer [lmap inst $partitions {[$inst getBBox] xMin}]]
    set west_column [lindex $partitions [lsearch -exact [lmap inst $partitions {[$inst getBBox] xMin}] [lindex $xs 0]]]
    set west_column_ux [[$west_column getBBox] xMax]
    set east_column_lx [lindex $xs end]
    set vertical [microns [expr {$east_column_lx - $west_column_ux}]]
    verdict [expr {$horizontal > 0 && $horizontal <= $max_channel_width}] [format "horizontal channel %.2f um" $horizontal]
    verdict [expr {$vertical > 0 && $vertical <= $max_channel_width}] [format "vertical channel %.2f um" $vertical]
  }
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < $block_ux} {
      verdict 0 "delay macro [$inst getName] lies outside the east strip"
    }
  }
  puts [format "west strip %.2f um, east strip %.2f um" \
    [microns [expr {$block_lx - [$core xMin]}]] [microns [expr {[$core xMax] - $block_ux}]]]
}

# Keep-outs around macros and partitions
set halo [dict get $settings MACRO_ROWS_HALO]
set halo_x [expr {round([lindex $halo 0] * [$block getDbUnitsPerMicron]) - 1}]
set halo_y [expr {round([lindex $halo 1] * [$block getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [concat $macros $partitions] {
  set box [$inst getBBox]
  set lx [expr {[$box xMin] - $halo_x}]
  set ly [expr {[$box yMin] - $halo_y}]
  set ux [expr {[$box xMax] + $halo_x}]
  set uy [expr {[$box yMax] + $halo_y}]
  foreach cell $cells {
    set c [$cell getBBox]
    if {[$c xMax] > $lx && [$c xMin] < $ux && [$c yMax] > $ly && [$c yMin] < $uy} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro keep-out of $halo um"

# Pin sides by interface
if {$level eq "bkr_layer"} {
  set sides {
    west  {^(slot_|scat_)}
    east  {^sum_}
    north {^(clk|rst_n|bist_|scan_)}
  }
  set centred {clk rst_n}
} elseif {$arrangement eq "column"} {
  set sides {
    west  {^(in_|clk$)}
    east  {^out_}
    south {^(rst_n|tck|tms|tdi|trst_n|tdo|scan_|test_mode)}
  }
  set centred {clk}
} else {
  set sides {
    west  {^in_}
    east  {^out_}
    south {^(clk|rst_n|tck|tms|tdi|trst_n|tdo|scan_|test_mode)}
  }
  set centred {clk rst_n}
}
set top_layer [read_limit $::env(CHECK_LIMITS) top_layer]
set top_supply_layer [read_limit $::env(CHECK_LIMITS) top_supply_layer]
set misplaced 0
set counts {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer_ok 1
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        set layer_ok [expr {$layer_ok && $layer eq $top_supply_layer}]
      } else {
        set layer_ok [expr {$layer_ok && [layer_level $layer] <= [layer_level $top_layer]}]
      }
    }
  }
  if {!$layer_ok} {
    verdict 0 "pin $name lies on a layer beyond the limits"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge ""
  if {[$box xMin] == [$die xMin]} { set edge west }
  if {[$box xMax] == [$die xMax]} { set edge east }
  if {[$box yMin] == [$die yMin]} { set edge south }
  if {[$box yMax] == [$die yMax]} { set edge north }
  set wanted ""
  dict for {side pattern} $sides {
    if {[regexp $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq "" || $edge ne $wanted} {
    puts "  $name on '$edge', wanted '$wanted'"
    incr misplaced
    continue
  }
  dict incr counts $edge
  if {$level eq "bkr_layer" && $edge in {west east}} {
    if {[$box yMin] < $strip_ly || [$box yMax] > $strip_uy} {
      puts "  $name leaves the logic strip"
      incr misplaced
    }
  }
  if {$arrangement eq "column" && $edge eq "south" && [$box xMax] > $block_lx && [$box xMin] < $block_ux} {
    puts [format "  %s at x %.3f um lies along a partition's south edge, not at a strip's end" $name [microns [$box xMin]]]
    incr misplaced
  }
  if {$arrangement eq "column" && $edge eq "east"} {
    foreach inst $macros {
      set macro_box [$inst getBBox]
      if {[$box yMax] > [$macro_box yMin] && [$box yMin] < [$macro_box yMax]} {
        puts [format "  %s at y %.3f um stands beside delay macro %s" $name [microns [$box yMin]] [$inst getName]]
        incr misplaced
      }
    }
  }
  if {$name in $centred} {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$level eq "bkr_layer"} {
      set offset [microns [expr {abs($x - ([$die xMin] + [$die xMax]) / 2)}]]
      verdict [expr {$offset <= $middle_tolerance}] [format "$name %.2f um from the middle of the north edge" $offset]
    } elseif {$arrangement eq "column"} {
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set offset [microns [expr {abs($y - ([$die yMin] + [$die yMax]) / 2)}]]
      verdict [expr {$offset <= $middle_tolerance}] [format "$name %.2f um from the middle of the west edge" $offset]
    } else {
      verdict [expr {$x > $west_column_ux && $x < $east_column_lx}] \
        [format "$name at x %.2f um, below the vertical channel" [microns $x]]
    }
  }
}
verdict [expr {$misplaced == 0}] "$misplaced pins off their side, pins by side: $counts"

# Routing layers of the flow and the grid
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "signal routing up to [dict get $settings MAX_ROUTING_LAYER], limit $top_layer"
set grid_top 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        set grid_top [expr {max($grid_top, [$layer getRoutingLevel])}]
      }
    }
  }
}
verdict [expr {$grid_top > 0 && $grid_top <= [layer_level $top_supply_layer]}] \
  "grid reaches routing level $grid_top, limit $top_supply_layer"

# Scan flops and chains
set exclude [dict get $settings SCAN_EXCLUDE]
set stray 0
foreach inst $plain_flops {
  if {$exclude eq "" || ![regexp $exclude [$inst getName]]} {
    incr stray
  }
}
verdict [expr {$stray == 0}] "$stray flops without scan outside [expr {$exclude eq {} ? {no exclusion} : $exclude}]"
set scan_enable [$block findBTerm scan_en]
set loose 0
foreach inst $scan_flops {
  if {[lsearch -exact [dict get [fanin_through_buffers [[$inst findITerm SE] getNet]] bterms] $scan_enable] < 0} {
    incr loose
  }
}
verdict [expr {$loose == 0}] "$loose scan flops with SE not fed from scan_en"

set tail_exclude [dict get $settings SCAN_TAIL_EXCLUDE]
set visited {}
set lengths {}
foreach port [dict get $settings SCAN_CHAIN_PORTS] {
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    verdict 0 "chain $port has no ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set fault ""
  while {$fault eq ""} {
    if {$net eq "NULL"} {
      set fault "open"
      break
    }
    set reached [fanout_through_buffers $net]
    if {[lsearch -exact [dict get $reached bterms] $scan_out] >= 0} {
      break
    }
    set next [dict get $reached scan_inputs]
    if {[llength $next] != 1} {
      set fault "[llength $next] scan inputs on net [$net getName]"
      break
    }
    set last [lindex $next 0]
    if {[dict exists $visited $last]} {
      set fault "[$last getName] is met twice"
      break
    }
    dict set visited $last $port
    incr length
    set net [[$last findITerm QN] getNet]
  }
  lappend lengths $length
  verdict [expr {$fault eq "" && $length > 0}] "chain $port: $length flops from scan_in\[$port\] to scan_out\[$port\] $fault"
  if {$last ne "" && $tail_exclude ne ""} {
    verdict [expr {![regexp $tail_exclude [$last getName]]}] "chain $port ends on [$last getName]"
  }
}
verdict [expr {[dict size $visited] == [llength $scan_flops]}] \
  "[dict size $visited] of [llength $scan_flops] scan flops on chains, lengths $lengths"

# Rows and taps by region
set reach [expr {[dict get $settings TAP_REACH] * [$block getDbUnitsPerMicron]}]
set taps {}
foreach inst $cells {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set regions {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$level eq "bkr_layer"} {
    if {[microns [$box dx]] < 14.0} {
      set region "short rows beside banks"
    } elseif {[$box yMin] >= $strip_ly && [$box yMax] <= $strip_uy} {
      set region "logic strip"
    } else {
      set region "west of the tiers"
    }
  } else {
    if {$centre < $block_lx} {
      set region "west strip"
    } elseif {$centre > $block_ux} {
      set region "east strip"
    } elseif {$arrangement eq "column"} {
      set region "channels"
    } elseif {[$box yMin] >= $south_top && [$box yMax] <= $north_bottom} {
      set region "horizontal channel"
    } else {
      set region "vertical channel"
    }
  }
  set inside {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} {
        lappend inside $x
      }
    }
  }
  set farthest 1e12
  if {[llength $inside]} {
    set inside [lsort -integer $inside]
    set farthest [expr {max([lindex $inside 0] - [$box xMin], [$box xMax] - [lindex $inside end])}]
    foreach a [lrange $inside 0 end-1] b [lrange $inside 1 end] {
      set farthest [expr {max($farthest, ($b - $a) / 2.0)}]
    }
  }
  dict update regions $region entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0 0}}] rows count worst bare
    set entry [list [incr rows] [expr {$count + [llength $inside]}] [expr {max($worst, $farthest)}] \
      [expr {$bare + ($farthest > $reach)}]]
  }
}
dict for {region entry} $regions {
  lassign $entry rows count worst bare
  set farthest [expr {$worst >= 1e12 ? "a row without a tap" : [format "farthest site %.2f um from a tap" [microns $worst]]}]
  verdict [expr {$bare == 0}] [format "%-24s %5d rows, %5d taps, %s, %d rows beyond %s um" \
    $region $rows $count $farthest $bare [dict get $settings TAP_REACH]]
}

# Macros and partitions inside the die, on the manufacturing grid, apart from each other
set grid [[ord::get_db_tech] getManufacturingGrid]
set blocks [concat $macros $partitions]
set illegal 0
foreach inst $blocks {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "  [$inst getName] reaches outside the die"
    incr illegal
  }
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    puts "  [$inst getName] stands off the manufacturing grid"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "  [$inst getName] is [$inst getPlacementStatus]"
    incr illegal
  }
}
for {set i 0} {$i < [llength $blocks]} {incr i} {
  set a [[lindex $blocks $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $blocks]} {incr j} {
    set b [[lindex $blocks $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "  [[lindex $blocks $i] getName] overlaps [[lindex $blocks $j] getName]"
      incr illegal
    }
  }
}
verdict [expr {$illegal == 0}] "$illegal faults in the place of [llength $blocks] macros and partitions"

# Every supply pin on a supply net of its kind
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      if {$unconnected < 5} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
      incr unconnected
    }
  }
}
verdict [expr {$unconnected == 0}] "$unconnected supply pins off their supply nets"

if {$failures} {
  puts "check_floorplan: FAIL, $failures findings"
  exit 1
}
puts "check_floorplan: PASS"
exit 0
