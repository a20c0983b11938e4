# Macro clock lead

# Read the midpoint of the early and late arrival of a rising clock at a pin, in one corner
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $corner: $text"
  }
  return [expr {($early + $late) / 2}]
}

# Average the arrival over a list of pins
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Find the clock pins of a bank's own flops
proc bank_clock_pins {bank register_pins} {
  set pins {}
  foreach pin $register_pins {
    set cell [get_cells -of_objects $pin]
    if {[string match "g_bank\\\[$bank\\\].*" [get_full_name $cell]] && [get_property $cell ref_name] ne $::env(MACRO_MASTER)} {
      lappend pins $pin
    }
  }
  return $pins
}

# Measure how far a macro's clock leads the mean of its bank's flops at both corners
proc macro_lead {macro bank_pins} {
  set pin [get_pins [$macro getName]/$::env(MACRO_CLOCK_PIN)]
  return [list [expr {[mean_arrival $bank_pins slow] - [clock_arrival $pin slow]}] \
    [expr {[mean_arrival $bank_pins fast] - [clock_arrival $pin fast]}]]
}

# Score a lead: its distance from the aim, or over 1000 outside the window
# The window is the placement's unless the names of the routed one are given.
proc lead_miss {lead_slow lead_fast {stage MACRO_LEAD}} {
  set outside [expr {max(0, $::env(${stage}_SLOW_MIN) - $lead_slow, $lead_slow - $::env(${stage}_SLOW_MAX)) \
    + max(0, $::env(${stage}_FAST_MIN) - $lead_fast)}]
  return [expr {$outside > 0 ? 1000 + $outside : abs($lead_slow - $::env(${stage}_AIM))}]
}

# Size the buffer that drives each macro's clock again on the given wires
# Routed clock wires delay the macros' clocks more than the estimates that chose them, so each
# macro's own buffer, the last of its chain or its leaf, is tried again at every size and the size
# nearest the aim is kept. With extracted wires
# (none), the wires are kept as they stand while the sizes are tried. Stage names the window that
# applies. Returns how many changed.
proc retune_macro_buffers {wires stage} {
  set block [ord::get_db_block]
  set register_pins [all_registers -clock_pins]
  set changed 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $::env(MACRO_MASTER)} continue
    regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank
    set bank_pins [bank_clock_pins $bank $register_pins]
    set clock_net [[$macro findITerm $::env(MACRO_CLOCK_PIN)] getNet]
    set last ""
    foreach iterm [$clock_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set last [[$iterm getInst] getName]
      }
    }
    if {$last eq ""} {
      error "[$macro getName] has no clock driver"
    }
    set before [[[$block findInst $last] getMaster] getName]
    unset_dont_touch [get_cells $last]
    set best {}
    foreach size $::env(MACRO_CLOCK_BUFFERS) {
      replace_cell $last $size
      if {$wires ne "none"} {
        estimate_parasitics $wires
      }
      set lead [macro_lead $macro $bank_pins]
      set miss [lead_miss {*}$lead $stage]
      if {![llength $best] || $miss < [lindex $best 0]} {
        set best [list $miss $size {*}$lead]
      }
    }
    lassign $best miss size lead_slow lead_fast
    replace_cell $last $size
    set_dont_touch [get_cells $last]
    if {$size ne $before} {
      incr changed
    }
    puts [format "bank %2d: last buffer %s, was %s, %.1f ps ahead at SS and %.1f ps at FF" \
      $bank $size $before $lead_slow $lead_fast]
  }
  if {$wires ne "none"} {
    estimate_parasitics $wires
  }
  return $changed
}
