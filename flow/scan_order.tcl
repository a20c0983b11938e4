# Scan chain order by clock arrival

# Find the flop that drives a scan input, through any buffers on the way
proc scan_driver {net} {
  while 1 {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $net]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SI] ne ""} {
      return [list flop $inst]
    }
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne ""} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      error "scan path through [$inst getName] has no input"
    }
    set net $input
  }
}

# List a chain's flops from its scan_in port to its scan_out port
# The chain's head is the net that its first flop's scan input hangs on, and its tail the pin that
# the last flop's output feeds towards scan_out, either of which may lie behind a port buffer.
proc trace_chain {port} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set members {}
  set tail [find_tail [$scan_out getNet] $scan_out]
  set source [scan_driver [$scan_out getNet]]
  while {[lindex $source 0] eq "flop"} {
    set flop [lindex $source 1]
    if {[llength $members] > 100000} {
      error "chain $port does not end"
    }
    set members [linsert $members 0 $flop]
    set source [scan_driver [[$flop findITerm SI] getNet]]
  }
  if {[lindex $source 1] ne [$scan_in getNet]} {
    error "chain $port starts at [[lindex $source 1] getName], not at its scan_in port"
  }
  set head [[[lindex $members 0] findITerm SI] getNet]
  return [list $members $head $tail]
}

# Find the load on the last flop's output net that leads to scan_out
# The walk stops at the first net that has other loads, since a buffer there also drives the
# flop's functional loads and must stay on that flop.
proc find_tail {net load} {
  while 1 {
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    set inst [$driver getInst]
    if {$loads > 1 || ([$inst findITerm SI] ne "NULL" && [$inst findITerm SI] ne "")} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
}

# Take away buffers that drive nothing, and their nets
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net eq "NULL" || $net eq ""} continue
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set again 1
    }
  }
  return $removed
}

# Find the entry of a list whose place lies nearest to a point
proc nearest {entries x_index y_index point} {
  lassign $point x y
  set best 0
  set best_distance 1e12
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry $x_index] - $x) + abs([lindex $entry $y_index] - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Read how far the late clock arrival at a pin trails the early one, in one corner
proc clock_spread {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [expr {$late - $early}]
}

# List the clock cells from the root to a pin, with the spread at each
proc clock_branch {pin corner} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while 1 {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return $cells
    }
    set cells [linsert $cells 0 [list [[$driver getInst] getName] \
      [clock_spread [get_pins [$driver getName]] $corner]]]
    set iterm [[$driver getInst] findITerm A]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set iterm [[$driver getInst] findITerm CLK]
    }
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq ""} {
      return $cells
    }
  }
}

# Take the derate's pessimism that the shared clock path does not give back
proc hop_pessimism {from to} {
  set common 0.0
  foreach a $from b $to {
    if {[lindex $a 0] ne [lindex $b 0]} break
    set common [lindex $a 1]
  }
  return [expr {([lindex $from end 1] + [lindex $to end 1]) / 2 - $common}]
}

# Restitch each chain so that no hop is captured much later than it is launched
# The members of a chain stay the same, so lengths stay balanced. Flops are grouped by the clock
# leaf that drives them, and the leaves run from the latest FF arrival to the earliest. A hop then
# launches on a clock no earlier, or only a band earlier, than the one that captures it, and keeps
# the flop's own clock-to-output over the scan input's hold.
proc order_scan_chains {chain_ports corner tail_exclude lockup_cell lockup_skew band_width} {
  set block [ord::get_db_block]
  set serial 0
  set common_path $::env(SCAN_ORDER_COMMON_PATH)
  set clock_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set clock_pins [[sta::sta_to_db_pin $pin] getInst] $pin
  }
  foreach port $chain_ports {
    lassign [trace_chain $port] members head tail

    # Read each flop's clock arrival, place and leaf
    set leaves [dict create]
    foreach flop $members {
      set at [clock_arrival [dict get $clock_pins $flop] $corner]
      set box [$flop getBBox]
      dict lappend leaves [[[$flop findITerm CLK] getNet] getName] \
        [list $at $flop [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
    }

    # Sort the leaves into bands of arrival, latest first
    # With a band of 0 every leaf is a band of its own, in order of its mean arrival, and its flops
    # run from the earliest to the latest. A hop inside a leaf then rises by a small step, and the
    # hop from a leaf's latest flop to the next leaf's earliest falls. With a wider band the leaves of one band, and the flops
    # of one leaf, are taken nearest first, which keeps the scan wires short where the hold
    # margin leaves room for a few ps of rise.
    set latest -1e9
    set ranked {}
    dict for {leaf entries} $leaves {
      set count [llength $entries]
      set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 0}]] / $count}]
      set x [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 2}]] / $count}]
      set y [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 3}]] / $count}]
      set latest [expr {max($latest, $mean)}]
      set branch {}
      if {$common_path} {
        set branch [clock_branch [dict get $clock_pins [lindex $entries 0 1]] $corner]
      }
      lappend ranked [list $mean $x $y $entries $branch]
    }
    set bands [dict create]
    foreach entry [lsort -real -decreasing -index 0 $ranked] {
      set band [expr {$band_width > 0 ? int(($latest - [lindex $entry 0]) / $band_width) : [incr serial]}]
      dict lappend bands $band $entry
    }
    set order {}
    set times {}
    set here [lrange [lindex $ranked 0] 1 2]
    set last_branch {}
    foreach band [lsort -integer [dict keys $bands]] {
      set pending [dict get $bands $band]
      while {[llength $pending]} {
        set pick [expr {$band_width > 0 ? [nearest $pending 1 2 $here] : 0}]

        # Pick the leaf that parts least from the last one, and the nearest of those
        # The derate on clock cells that two leaves do not share eats the scan hop's hold, so a
        # leaf that parts high in the tree costs the hop up to 25 ps at the top.
        if {$common_path && $band_width > 0 && [llength $last_branch]} {
          set costs [lmap entry $pending {hop_pessimism $last_branch [lindex $entry 4]}]
          set least [tcl::mathfunc::min {*}$costs]
          set close {}
          set indices {}
          for {set index 0} {$index < [llength $pending]} {incr index} {
            if {[lindex $costs $index] <= $least + 1.0} {
              lappend close [lindex $pending $index]
              lappend indices $index
            }
          }
          set pick [lindex $indices [nearest $close 1 2 $here]]
        }
        set last_branch [lindex $pending $pick 4]
        set entries [lindex $pending $pick 3]
        set pending [lreplace $pending $pick $pick]
        if {$band_width > 0} {
          while {[llength $entries]} {
            set next [nearest $entries 2 3 $here]
            lassign [lindex $entries $next] at flop x y
            set entries [lreplace $entries $next $next]
            lappend order $flop
            lappend times $at
            set here [list $x $y]
          }
        } else {
          foreach member [lsort -real -increasing -index 0 $entries] {
            lassign $member at flop x y
            lappend order $flop
            lappend times $at
            set here [list $x $y]
          }
        }
      }
    }

    # Start on the earliest flop, ahead of a lockup latch
    # The scan_in port launches at the mean arrival, so a chain that starts on its latest flop
    # needs hold buffers there. The earliest flop goes first, and the one rise of the chain, from
    # it to the latest flop, passes a latch that is open while its clock is low. With bands, the
    # flop nearest the latest one among the earlier half is taken instead, since the latch gives
    # its path half a period, and the top's earliest flops lie far from its latest.
    set first_flop [lindex $order 0]
    set latch ""
    set earliest [lsearch -exact -real $times [tcl::mathfunc::min {*}$times]]
    if {$band_width > 0} {
      set start [$first_flop getBBox]
      set best_distance 1e15
      set median [lindex [lsort -real $times] [expr {[llength $times] / 2}]]
      for {set index 1} {$index < [llength $order]} {incr index} {
        if {[lindex $times $index] > $median} continue
        set box [[lindex $order $index] getBBox]
        set distance [expr {abs([$box xCenter] - [$start xCenter]) + abs([$box yCenter] - [$start yCenter])}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set earliest $index
        }
      }
    }

    # Keep the latch beside the flop that it feeds
    # The latch stands at the flop that goes first, and its path to the next flop has half a
    # period. Where the chosen flop lies further than the reach from that next flop, the earliest
    # flop within the reach goes first instead. A latch 264 um from its load missed setup at the
    # top, and the repair that it set off sized thousands of cells on paths that met.
    set start [$first_flop getBBox]
    set reach [to_dbu $::env(SCAN_LOCKUP_REACH)]
    set box [[lindex $order $earliest] getBBox]
    if {abs([$box xCenter] - [$start xCenter]) + abs([$box yCenter] - [$start yCenter]) > $reach} {
      set nearby -1
      for {set index 1} {$index < [llength $order]} {incr index} {
        set box [[lindex $order $index] getBBox]
        if {abs([$box xCenter] - [$start xCenter]) + abs([$box yCenter] - [$start yCenter]) > $reach} continue
        if {$nearby < 0 || [lindex $times $index] < [lindex $times $nearby]} {
          set nearby $index
        }
      }
      if {$nearby > 0} {
        set earliest $nearby
      }
    }
    if {[tcl::mathfunc::max {*}$times] - [lindex $times $earliest] > $lockup_skew} {
      set order [linsert [lreplace $order $earliest $earliest] 0 [lindex $order $earliest]]
      set times [linsert [lreplace $times $earliest $earliest] 0 [lindex $times $earliest]]
      set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] "scan_lockup_$port"]
      set first [lindex $order 0]
      $latch setLocation {*}[$first getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm CLK] connect [[$first findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_${port}_q"]
      [$latch findITerm Q] connect $latch_net
    }
    if {$tail_exclude ne "" && [regexp $tail_exclude [[lindex $order end] getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # Link the chain again in the new order
    set previous $head
    foreach flop $order {
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $flop]
      if {$latch ne "" && $flop eq [lindex $order 0]} {
        [$latch findITerm D] connect $previous
        set previous $latch_net
      }
    }
    $tail disconnect
    $tail connect $previous
    puts [format "chain %s: %d flops on %d leaves, %s lockup latch, clock at %s from %.1f to %.1f ps" \
      $port [llength $order] [dict size $leaves] [expr {$latch eq "" ? "no" : "one"}] $corner \
      [tcl::mathfunc::max {*}$times] [tcl::mathfunc::min {*}$times]]
  }
  global_connect
  puts "scan order: removed [remove_unloaded_buffers] buffers that fed only scan inputs"
}
