# Repairs traced to nets and limits

# Map each net that breaks a limit to the limit
# The checks are read from the timer's own report, which lists the pins over a limit.
proc nets_over_limits {} {
  set over {}
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 4
  }
  set limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} {
      set limit $kind
      continue
    }
    if {$limit eq "" || ![regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> name]} continue
    set pins [get_pins -quiet $name]
    if {[llength $pins]} {
      set net [get_nets -quiet -of_objects $pins]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {![llength $net]} {
      error "nets_over_limits: no net for $name in the $limit report"
    }
    set net_name [get_full_name $net]
    if {![dict exists $over $net_name]} {
      dict set over $net_name $limit
    }
  }
  return $over
}

# Find the net of the first cell ahead of a new buffer that was there before the repair
proc repaired_net {inst before} {
  while 1 {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $before [$driver getName]]} {
      return [$input getName]
    }
    set inst $driver
  }
}

# Run repair_design and log each buffer it adds with its net and the limit that took it
# A net over no limit before the repair was taken by the call's margin or, where none is given,
# by the router's own allowance for routing and long wires; both count as allowance.
proc repair_design_traced {label args} {
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  set over [nets_over_limits]
  puts "$label: [dict size $over] nets over a limit before the repair"
  repair_design {*}$args
  set causes {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    set net [repaired_net $inst $before]
    set cause [expr {[dict exists $over $net] ? [dict get $over $net] : "allowance"}]
    dict incr causes $cause
    dict incr nets $net
    puts "$label: buffer [$inst getName] [[$inst getMaster] getName] on net $net for $cause"
  }
  dict for {cause count} $causes {
    puts "$label: $count buffers for $cause"
  }
  puts "$label: [tcl::mathop::+ 0 {*}[dict values $causes]] buffers on [dict size $nets] nets"
}

# Collect the nets of a port's buffer and inverter tree
proc port_tree_nets {port} {
  set stack [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set nets {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend stack [$out getNet]
        }
      }
    }
  }
  return $nets
}

# Build the test ports' trees to their limits, every other net held
# Case analysis holds these ports still in every mode that the flow times, so no other repair sees
# their slew. The margin covers the gap between the estimate and the extracted wires.
proc build_test_port_trees {ports margin} {
  set tree {}
  foreach port $ports {
    set tree [dict merge $tree [port_tree_nets $port]]
  }
  set held {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $tree [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "test port trees: [dict size $tree] nets of $ports free, [llength $held] held"
  set case_ports [lmap port $ports {
    expr {[llength [get_ports $port]] && $port in $::env(CASE_PORTS) ? $port : [continue]}
  }]
  if {[llength $case_ports]} {
    unset_case_analysis [get_ports $case_ports]
  }

  # Buffer the ports that buffer_ports skipped under case analysis
  buffer_bare_ports $::env(PORT_BUFFER_CELL)
  estimate_parasitics -placement
  set wire_options [expr {[info exists ::env(TEST_PORT_MAX_WIRE)] ? [list -max_wire_length $::env(TEST_PORT_MAX_WIRE)] : {}}]
  repair_design_traced "test port trees" -slew_margin $margin -cap_margin $margin {*}$wire_options
  foreach net $held {
    $net setDoNotTouch 0
  }
  read_sdc $::env(SDC_FILE)

  # Keep the trees' cells from later sizing
  # Sizing for area shrank an unseen tree's first buffer to a BUFx2 in release 1.4.
  set kept 0
  foreach port $ports {
    dict for {name net} [port_tree_nets $port] {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
          incr kept
        }
      }
    }
  }
  puts "test port trees: $kept cells kept from sizing"
}
