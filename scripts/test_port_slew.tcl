# Test port tree slew

# Check the inputs
set failed 0
foreach name {PLATFORM_DIR PORT_SLEW_DEF PORT_SLEW_SPEF_SS PORT_SLEW_SPEF_FF PORT_SLEW_SDC PORT_SLEW_PORTS PORT_SLEW_LIMIT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FAIL: $name is not set"
    set failed 1
  }
}
if {$failed} {
  puts "test port slew: FAIL"
  exit 1
}
set extra_lefs [expr {[info exists ::env(PORT_SLEW_LEFS)] ? $::env(PORT_SLEW_LEFS) : ""}]
set extra_libs [dict create \
  slow [expr {[info exists ::env(PORT_SLEW_LIBS_SS)] ? $::env(PORT_SLEW_LIBS_SS) : ""}] \
  fast [expr {[info exists ::env(PORT_SLEW_LIBS_FF)] ? $::env(PORT_SLEW_LIBS_FF) : ""}]]
foreach file [concat $::env(PORT_SLEW_DEF) $::env(PORT_SLEW_SPEF_SS) $::env(PORT_SLEW_SPEF_FF) \
    $::env(PORT_SLEW_SDC) $extra_lefs {*}[dict values $extra_libs]] {
  if {![file isfile $file]} {
    puts "FAIL: missing input $file"
    set failed 1
  }
}
set limit_ns $::env(PORT_SLEW_LIMIT)
if {![string is double -strict $limit_ns] || $limit_ns <= 0} {
  puts "FAIL: limit '$limit_ns' is not a time in ns"
  set failed 1
}
if {$failed} {
  puts "test port slew: FAIL"
  exit 1
}
set limit [expr {$limit_ns * 1000.0}]
puts "limit $limit_ns ns, ports $::env(PORT_SLEW_PORTS)"

# Read the physical views
set platform $::env(PLATFORM_DIR)
set vt_flavours [expr {[info exists ::env(ASAP7_USE_VT)] ? $::env(ASAP7_USE_VT) : "LVT SLVT"}]
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach lef $extra_lefs {
  read_lef $lef
}

# Read both corners' timing views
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
  foreach lib [dict get $extra_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Load the layout and its extracted wires
read_def $::env(PORT_SLEW_DEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SLEW_SDC)
set_propagated_clock [all_clocks]
puts "reading SS wires from $::env(PORT_SLEW_SPEF_SS)"
read_spef -corner slow $::env(PORT_SLEW_SPEF_SS)
puts "reading FF wires from $::env(PORT_SLEW_SPEF_FF)"
read_spef -corner fast $::env(PORT_SLEW_SPEF_FF)

# Collect the drivers and loads of a port's buffer and inverter tree
# The walk follows the rule of the flow's tree builder (BUF, INV and HB masters), and goes by
# connected pins because the timer gives a top-level port pin no net.
proc port_tree {port_pin} {
  set stack [list $port_pin]
  set drivers {}
  set loads {}
  set cells 0
  while {[llength $stack]} {
    set driver [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set driver_name [get_full_name $driver]
    if {[dict exists $drivers $driver_name]} continue
    dict set drivers $driver_name 1
    set iterator [$driver connected_pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {$pin eq $driver} continue
      set direction [get_property $pin direction]
      if {[sta::Pin_is_top_level_port $pin]} {
        if {$direction in {output bidirect}} {
          lappend loads $pin
        }
        continue
      }
      if {$direction ni {input bidirect}} continue
      lappend loads $pin
      set cell [get_cells -of_objects $pin]
      if {![regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} continue
      incr cells
      foreach out [get_pins -of_objects $cell -filter "direction == output"] {
        lappend stack $out
      }
    }
    $iterator finish
  }
  return [list [dict size $drivers] $cells $loads]
}

# Read the worst rising or falling slew of a pin at one corner, in ps
proc worst_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 4 $pin]
  if {![regexp {\^\s+[-0-9.]+:([-0-9.]+)\s+v\s+[-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    return ""
  }
  return [expr {max($rise, $fall)}]
}

# Check each tree at both corners
puts [format "%-10s %-6s %5s %5s %6s %9s %9s %8s  %-44s %s" \
  port corner nets cells loads "slew ns" "margin ps" "margin %" "worst pin" verdict]
foreach port $::env(PORT_SLEW_PORTS) {
  set port_object [get_ports -quiet $port]
  if {![llength $port_object]} {
    puts "FAIL: $port is not a port of the layout"
    set failed 1
    continue
  }
  set port_pin [sta::get_port_pin $port_object]
  unset_case_analysis $port_object
  lassign [port_tree $port_pin] nets cells loads
  if {!$cells} {
    puts "FAIL: $port has no tree (no buffer or inverter behind the port)"
    set failed 1
  }
  if {![llength $loads]} {
    puts "FAIL: $port has no load pin"
    set failed 1
    continue
  }
  foreach {corner tag} {slow SS fast FF} {
    set worst -1
    set worst_pin ""
    set unread {}
    foreach pin $loads {
      set slew [worst_slew $pin $corner]
      if {$slew eq ""} {
        lappend unread [get_full_name $pin]
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    if {[llength $unread]} {
      puts "FAIL: $port at $tag: no slew read on [llength $unread] load pins, first [lindex $unread 0]"
      set failed 1
    }
    if {$worst_pin eq ""} continue
    set margin [expr {$limit - $worst}]
    set pass [expr {$worst <= $limit}]
    if {!$pass} {
      set failed 1
    }
    puts [format "%-10s %-6s %5d %5d %6d %9.4f %9.1f %8.1f  %-44s %s" $port $tag $nets $cells \
      [llength $loads] [expr {$worst / 1000.0}] $margin [expr {100.0 * $margin / $limit}] $worst_pin \
      [expr {$pass ? "pass" : "FAIL over the limit"}]]
  }
}

# Give the verdict
if {$failed} {
  puts "test port slew: FAIL"
  exit 1
}
puts "test port slew: PASS"
