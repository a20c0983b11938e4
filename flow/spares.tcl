# Spare cells

# Cluster contents: instance suffix and master
# Gate inputs are tied to the cluster's own tie cells and outputs stay open. The flops are scan
# flops like every other register, so the chains take them in.
set spare_mix {
  flop_0  SDFHx1_ASAP7_75t_L
  flop_1  SDFHx1_ASAP7_75t_L
  nand    NAND2x1_ASAP7_75t_L
  nor     NOR2x1_ASAP7_75t_L
  inv_0   INVx1_ASAP7_75t_L
  inv_1   INVx1_ASAP7_75t_L
  ao_0    AO22x1_ASAP7_75t_L
  ao_1    AO22x1_ASAP7_75t_L
  oa      OA22x2_ASAP7_75t_L
  xor     XOR2x1_ASAP7_75t_L
  buf     BUFx2_ASAP7_75t_L
  buf_big BUFx4_ASAP7_75t_L
  tiehi   TIEHIx1_ASAP7_75t_L
  tielo   TIELOx1_ASAP7_75t_L
}

# Inputs tied high, by master prefix; all other gate inputs are tied low
set spare_tied_high {NOR2 OA22}

# Placed logic cells, with their centres
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match $::env(TAP_CELL_NAME) [$master getName]]} continue
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
  return $cells
}

# Pick the cell of a group that lies nearest to the group's centroid
proc anchor_of {cells} {
  set sum_x 0
  set sum_y 0
  foreach cell $cells {
    lassign $cell x y
    incr sum_x $x
    incr sum_y $y
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set best {}
  set best_distance -1
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best [list $x $y]
    }
  }
  return $best
}

# Find the row nearest to a point, among those that span it
# Global placement may leave a cell a little outside the rows.
proc row_at {x y} {
  set best ""
  set best_distance -1
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} continue
    set distance [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $row
    }
  }
  return $best
}

# Give the scan enable net of the scan flop nearest to a point
# Taking the port's own net would leave the port without its buffer.
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance -1
  foreach entry $::scan_enables {
    lassign $entry flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "spares: no scan flop to take the scan enable from"
  }
  return $best
}

# Create one cluster around a point, cells side by side on neighbouring rows
proc place_cluster {index x y} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format "spare_c%02d" $index]
  set row_width [to_dbu $::env(SPARE_CLUSTER_WIDTH)]
  set row [row_at $x $y]
  if {$row eq ""} {
    error "spares: no row under cluster $prefix at ([to_microns $x], [to_microns $y])"
  }
  set height [[$row getSite] getHeight]
  set left [expr {$x - $row_width / 2}]
  set bottom [[$row getBBox] yMin]

  set tie_high [odb::dbNet_create $block ${prefix}_high]
  set tie_low [odb::dbNet_create $block ${prefix}_low]
  set scan_enable [nearest_scan_enable $x $y]
  set clock [[$block findBTerm $::env(CLOCK_PORT)] getNet]

  set cursor $left
  set line 0
  foreach {suffix master_name} $::spare_mix {
    set master [$db findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$suffix]
    if {$cursor + [$master getWidth] > $left + $row_width} {
      set cursor $left
      incr line
    }
    set line_row [row_at $cursor [expr {$bottom + $line * $height + $height / 2}]]
    set orient [expr {$line_row eq "" ? "R0" : [$line_row getOrient]}]
    $inst setOrient $orient
    $inst setLocation $cursor [expr {$bottom + $line * $height}]
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + [$master getWidth]}]

    # Tie cells drive the cluster's two nets
    if {[string match TIEHI* $master_name]} {
      [$inst findITerm H] connect $tie_high
      $inst setDoNotTouch 1
      continue
    }
    if {[string match TIELO* $master_name]} {
      [$inst findITerm L] connect $tie_low
      $inst setDoNotTouch 1
      continue
    }

    # Flops join the clock and scan enable, with D tied low
    # They stay free of dont_touch, which would stop the tree builder.
    if {[string match SDF* $master_name]} {
      [$inst findITerm D] connect $tie_low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect $clock
      continue
    }

    set tie $tie_low
    foreach prefix_high $::spare_tied_high {
      if {[string match ${prefix_high}* $master_name]} { set tie $tie_high }
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie }
    }
    $inst setDoNotTouch 1
  }

  # Keep repair from buffering or cloning the ties
  $tie_high setDoNotTouch 1
  $tie_low setDoNotTouch 1
}

# Find the cluster sites
# A cluster goes to each tile of the pitch that holds enough logic, at the cell nearest to the
# tile's centroid, so clusters stay inside the strips and channels and never land on a macro.
set cells [logic_cells]
set scan_enables {}
foreach inst [[ord::get_db_block] getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || $enable eq "" || [$enable getNet] eq "NULL"} continue
  lappend scan_enables [list {*}[$inst getLocation] [$enable getNet]]
}
set pitch [to_dbu $::env(SPARE_PITCH)]
set core [[ord::get_db_block] getCoreArea]
set tiles [dict create]
foreach cell $cells {
  lassign $cell x y
  set key [list [expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]]
  dict lappend tiles $key $cell
}
set sites {}
foreach key [lsort -dictionary [dict keys $tiles]] {
  set members [dict get $tiles $key]
  if {[llength $members] < $::env(SPARE_MIN_CELLS)} continue
  lappend sites [anchor_of $members]
}
set regular [llength $sites]

# Add clusters beside the logic where functional changes are most likely
# Each entry names a pattern of instance names and a count of extra clusters, which stand
# above and below the group's anchor, since some logic columns are narrow.
set step [to_dbu $::env(SPARE_DENSE_STEP)]
foreach {pattern count} $::env(SPARE_DENSE) {
  set members {}
  foreach cell $cells {
    if {[string match $pattern [[lindex $cell 2] getName]]} { lappend members $cell }
  }
  if {![llength $members]} {
    error "spares: no cell matches $pattern"
  }
  lassign [anchor_of $members] x y
  for {set i 0} {$i < $count} {incr i} {
    set offset [expr {($i % 2 ? -1 : 1) * (($i + 2) / 2) * $step}]
    lappend sites [list $x [expr {$y + $offset}]]
  }
}

# Place every cluster and power it
set index 0
foreach site $sites {
  place_cluster $index {*}$site
  incr index
}
global_connect
set flops 0
foreach {suffix master_name} $spare_mix {
  if {[string match SDF* $master_name]} { incr flops }
}
puts [format "spares: %d clusters (%d on the %.0f um pitch, %d dense), %d cells, %d flops" \
  $index $regular $::env(SPARE_PITCH) [expr {$index - $regular}] \
  [expr {$index * [llength $spare_mix] / 2}] [expr {$index * $flops}]]
