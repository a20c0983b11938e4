# Kit views and stage handling

set platform $::env(PLATFORM_DIR)
set vt_flavours [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT SLVT"}]
set corner_tag [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# Read the physical views
proc read_kit_lefs {} {
  global platform vt_flavours
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
  foreach lef [expr {[info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : ""}] {
    read_lef $lef
  }
}

# Read the timing views of one corner
proc read_kit_liberty {} {
  global platform vt_flavours corner_tag
  foreach vt $vt_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
  foreach lib [expr {[info exists ::env(ADDITIONAL_LIBS)] ? $::env(ADDITIONAL_LIBS) : ""}] {
    read_liberty $lib
  }
}

# Read the slow and fast corners into one session
# Repair after the clock tree works on both at once, setup at SS and hold at both.
proc read_kit_corners {} {
  global platform vt_flavours
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt $vt_flavours {
      foreach group {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] {
          read_liberty -corner $corner $lib
        }
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
    set views CORNER_LIBS_[string toupper $corner]
    foreach lib [expr {[info exists ::env($views)] ? $::env($views) : ""}] {
      read_liberty -corner $corner $lib
    }
  }
}

# Set wire values, and keep repairs off cells the design does not use
proc set_kit_wires {} {
  global platform
  source $platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
}

# Start from the netlist
proc open_netlist {} {
  read_kit_lefs
  read_kit_liberty
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::env(DESIGN_NAME)
  read_sdc $::env(SDC_FILE)
  set_kit_wires
}

# Start from the database an earlier stage left
proc open_stage {name} {
  read_kit_liberty
  read_db $::env(RESULTS_DIR)/$name.odb
  read_sdc $::env(SDC_FILE)
  set_kit_wires
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# Start from a database with a clock tree, timed at both corners
# The port budgets count from the mean clock arrival of the registers once the tree is built.
proc open_clocked_stage {name} {
  read_kit_corners
  read_db $::env(RESULTS_DIR)/$name.odb
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_kit_wires
  set_clock_wires
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  bar_repair_cells
}

# Keep the repairs from the clock tree on off the cells that the settings name
proc bar_repair_cells {} {
  if {[info exists ::env(REPAIR_DONT_USE)]} {
    set_dont_use $::env(REPAIR_DONT_USE)
  }
}

# Time hold on the scan ports too
# The functional constraints take the scan ports out of timing. Shift mode checks their hold against
# the same mean arrival and a zero outside delay, and hold does not depend on the period, so the
# hold repair of the functional mode can cover them. Their setup stays with shift mode.
proc time_scan_port_hold {} {
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# Time hold on the core reset as shift mode does
# In shift mode the tester drives the reset past the bypassed synchroniser, timed from the mean
# clock arrival like the scan inputs. The functional constraints check no hold on it, so the
# hold repair of the functional mode takes it in here.
proc time_test_reset_hold {} {
  if {![info exists ::env(TEST_RESET_PORT)]} {
    return
  }
  set port [get_ports $::env(TEST_RESET_PORT)]
  unset_path_exceptions -hold -from $port
  set_input_delay {*}[at_mean_arrival clk] -min 0 $port
}

# Buffer each port that meets logic directly
# Setup repair can take out the buffer that buffer_ports put on a port once hold repair has put
# another beside it, which left one port of the top meeting a gate.
proc buffer_bare_ports {cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set bare {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|HB)} [$master getName]]} continue
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend bare [get_pins [$iterm getName]]
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend bare [get_pins [$iterm getName]]
      }
    }
    if {![llength $bare]} continue
    if {[$bterm getIoType] eq "INPUT"} {
      set buffer [insert_buffer -buffer_cell $cell -load_pins $bare -buffer_name port_buffer -net_name port_net]

      # Stand the buffer at its port
      # Put beside a far load, it left the port's own driver a wire of 300 um.
      set box [$bterm getBBox]
      [sta::sta_to_db_inst $buffer] setLocation [$box xCenter] [$box yCenter]
    } else {
      insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -buffer_name port_buffer \
        -net_name port_net
    }
    puts "port [$bterm getName]: buffered [llength $bare] pins"
    incr added
  }
  puts "ports buffered again: $added"
  return $added
}

# Estimate clock wires on the low-resistance layer that the tree is routed on
proc set_clock_wires {} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Save a stage as database and DEF
proc save_stage {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  puts "saved $name"
}

# Convert between microns and database units
proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find a placement site in the libraries
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL" && $site ne ""} {
      return $site
    }
  }
  error "site $name not found"
}
