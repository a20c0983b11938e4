# Spare flops on the clock tree

# Take the spare flops off the clock
# On the port's net they are sinks of their own far from any register group, and they gave the
# partition's tree a whole extra level. They are hung on a leaf once the tree stands.
proc take_spare_flops_off_clock {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || $clock eq ""} continue
    $clock disconnect
    lappend flops $inst
  }
  puts "took [llength $flops] spare flops off the clock"
  return $flops
}

# Read the late rising clock arrival at a pin
proc spare_clock_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 4 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner"
  }
  return $late
}

# Hang each spare flop on the nearest leaf that stays clear of the tree's latest arrival
# A leaf is a net that clocks design registers, below a clock buffer or a clock gate. The nearest
# register of each leaf sets its distance. Leaves whose registers come within the margin of the
# latest design register are left out, and a flop whose own arrival comes within 1 ps of it at
# either corner moves on to the next leaf, so that no spare flop sets or loads the latest branch.
proc hang_spare_flops {flops corners tries margin} {
  set block [ord::get_db_block]
  set leaves [dict create]
  set latest [dict create]
  set leaf_latest [dict create]
  foreach corner $corners {
    dict set latest $corner 0.0
  }
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock [get_clocks $::env(CLOCK_PORT)]] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} continue
    set box [$inst getBBox]
    dict lappend leaves [get_full_name $net] [list [$box xCenter] [$box yCenter]]
    foreach corner $corners {
      set arrival [spare_clock_arrival $pin $corner]
      dict set latest $corner [expr {max([dict get $latest $corner], $arrival)}]
      set key [list [get_full_name $net] $corner]
      dict set leaf_latest $key [expr {[dict exists $leaf_latest $key] ? max([dict get $leaf_latest $key], $arrival) : $arrival}]
    }
  }
  set all_leaves $leaves
  foreach net [dict keys $leaves] {
    foreach corner $corners {
      if {[dict get $leaf_latest [list $net $corner]] > [dict get $latest $corner] - $margin} {
        dict unset leaves $net
        break
      }
    }
  }
  puts [format "spare flops: %d leaves clear of the latest register by %.0f ps, latest %s" [dict size $leaves] $margin \
    [join [lmap corner $corners {format "%.1f ps at %s" [dict get $latest $corner] $corner}] ", "]]

  # Rank the leaves of each flop by distance, the clear ones first
  # A flop inside the latest region has no clear leaf near enough, and then takes the nearest
  # leaf of any kind on which it stays ahead of the latest register.
  set choices [dict create]
  foreach flop $flops {
    set box [$flop getBBox]
    set order {}
    foreach group [list $leaves $all_leaves] {
      set ranked {}
      dict for {net points} $group {
        set nearest -1
        foreach point $points {
          lassign $point x y
          set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
          if {$nearest < 0 || $distance < $nearest} {
            set nearest $distance
          }
        }
        lappend ranked [list $nearest $net]
      }
      foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$tries - 1}]] {
        if {[lsearch -exact -index 1 $order [lindex $entry 1]] < 0} {
          lappend order $entry
        }
      }
    }
    dict set choices [$flop getName] $order
  }

  # Connect, time and move the late ones on
  set pending $flops
  set choice [dict create]
  set overs [dict create]
  foreach flop $flops {
    dict set choice [$flop getName] 0
  }
  while {[llength $pending]} {
    foreach flop $pending {
      set name [$flop getName]
      set entry [lindex [dict get $choices $name] [dict get $choice $name]]
      set clock [$flop findITerm CLK]
      if {[$clock getNet] ne "NULL"} {
        $clock disconnect
      }
      $clock connect [$block findNet [lindex $entry 1]]
    }
    estimate_parasitics -placement
    set late {}
    foreach flop $pending {
      set name [$flop getName]
      set over [tcl::mathfunc::max {*}[lmap corner $corners {
        expr {[spare_clock_arrival [get_pins $name/CLK] $corner] - [dict get $latest $corner] + 1.0}}]]
      if {$over > 0} {
        lappend late $flop
        dict lappend overs $name [list [dict get $choice $name] $over]
      }
    }

    # Leave a flop that no leaf keeps ahead on the leaf where it is least late
    # Against release 1.4's partition, one spare cluster in the top's latest corner had no such leaf
    # among its 8 nearest, nor among its 16.
    set pending {}
    foreach flop $late {
      set name [$flop getName]
      dict incr choice $name
      if {[dict get $choice $name] < [llength [dict get $choices $name]]} {
        lappend pending $flop
        continue
      }
      # Where the settings give SPARE_LEAF_FANOUT, the flop stays only on a leaf with fewer loads
      # than that, if any of its tries has one. A spare flop on a leaf of 32 registers of the
      # narrow top's BIST gate read 63.9 ps of clock slew at TT in sign-off, over the 60 ps limit.
      set tried [dict get $overs $name]
      if {[info exists ::env(SPARE_LEAF_FANOUT)]} {
        set open {}
        foreach entry $tried {
          set net [$block findNet [lindex [dict get $choices $name] [lindex $entry 0] 1]]
          set loads 0
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} { incr loads }
          }
          if {$loads < $::env(SPARE_LEAF_FANOUT)} { lappend open $entry }
        }
        if {[llength $open]} { set tried $open }
      }
      lassign [lindex [lsort -real -index 1 $tried] 0] best over
      dict set choice $name $best
      set clock [$flop findITerm CLK]
      $clock disconnect
      $clock connect [$block findNet [lindex [dict get $choices $name] $best 1]]
      puts [format "spare flops: %s stays %.1f ps after the latest register on its best leaf" $name $over]
    }
  }

  # Report each flop's leaf
  foreach flop $flops {
    set name [$flop getName]
    lassign [lindex [dict get $choices $name] [dict get $choice $name]] distance net
    puts [format "spare flops: %s on %s%s, %.1f um from its nearest register, %s" $name $net \
      [expr {[dict exists $leaves $net] ? "" : " (inside the latest region)"}] \
      [to_microns $distance] [join [lmap corner $corners {
        format "%.1f ps at %s" [spare_clock_arrival [get_pins $name/CLK] $corner] $corner}] ", "]]
  }
}
