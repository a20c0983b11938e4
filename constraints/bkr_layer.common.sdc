# Partition constraints shared by the modes

# Core clock (ps)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derate cells and nets for variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The ring macro has only a typical view, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Derate the macros' setup and hold by 10%, larger in both cases
# Their checks too come from the typical view at every corner, so a fast or slow macro could need
# more than the view says.
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram_256x64]

# Drive and load every port
# Timing views are written without drivers, which would be counted into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every partition input is captured by a flop at its pin and every output is driven by one, and the
# top puts two registers in the channel on each of these paths. So each port sits on a path from one
# register to the next with a wire and no logic on either side of the pin: the channel register and
# its wire in the top, the pin's own flop and its wire here. The cycle less the setup uncertainty
# is shared between the two wires, 816.75 ps at the standard grade's 841.75 ps and 775 ps at the
# fast grade's 800 ps. The outside gets 421 ps at both grades, as the top's east edge does across
# its channel, which covers a clock-to-output, about 115 um of channel wire and its repeaters at SS
# with the derates, and none of these shrinks with the clock. That leaves 395.75 ps inside at the
# standard grade and 354 ps at the fast grade for the wire from the pin to its flop and the flop's
# setup, still several times what a flop at the pin needs.
# The earliest arrival is taken as 0, so hold at the pin's flop is met without help from the top.
# The scan ports are timed only in shift. The top's scan pins have 1000 ps outside the die, and the
# top's wires from its south edge to a partition get as much again, so the partition's scan ports
# have 2000 ps outside, half the shift period, and 1975 ps inside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Reset, registered at the pin
set_input_delay {*}$outside -max 421 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Slot and pixel from the west channel registers
set_input_delay {*}$outside -max 421 [get_ports {slot_* scat_*}]
set_input_delay {*}$outside -min 0 [get_ports {slot_* scat_*}]

# Disc sums to the east channel registers
set_output_delay {*}$outside -max 421 [get_ports sum_*]
set_output_delay {*}$outside -min 0 [get_ports sum_*]

# Memory test handshake with the top's test control
set_input_delay {*}$outside -max 421 [get_ports bist_start]
set_input_delay {*}$outside -min 0 [get_ports bist_start]
set_output_delay {*}$outside -max 421 [get_ports {bist_done bist_fail bist_fail_bank bist_fail_addr}]
set_output_delay {*}$outside -min 0 [get_ports {bist_done bist_fail bist_fail_bank bist_fail_addr}]

# Scan chains from and to the top's test pins
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
