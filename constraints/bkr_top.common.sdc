# Top-level constraints shared by the modes

# Core clock (ps)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Test access clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 25 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# Derate cells and nets for variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The delay macros have only a typical view, so they carry twice the derate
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
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y \
    [get_ports {clk rst_n in_valid in_data* out_ready tck trst_n scan_en test_mode}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {tms tdi}]
  set_driving_cell -lib_cell $scan_in_driver -pin Y [get_ports scan_in*]
}
set_load 4 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_data*}]
set_load 5 [get_ports {tdo scan_out*}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# Stripe reader on the west edge
set_input_delay {*}$outside -max 337 [get_ports {in_valid in_data*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$outside -max 337 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Upsampler across the east channel
set_output_delay {*}$outside -max 421 [get_ports {out_valid out_data*}]
set_output_delay {*}$outside -min 0 [get_ports {out_valid out_data*}]
set_input_delay {*}$outside -max 421 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# Test access port
# tdo is launched on the falling edge of tck and sampled outside on the next rising edge.
set_input_delay {*}$tap -max 5000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 5000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan chains from and to the tester
set_input_delay {*}$outside -max 1000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 1000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Crossings between clk and tck
# The clocks are asynchronous. Every crossing enters a two-stage synchroniser, or is data that stays
# stable while its synchronised qualifier is high, so a bound of one clk period keeps it ahead of
# that qualifier. Hold across the crossing is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
# Bound the status and error bits read by the TAP in the same way
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
# No hold check between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# No hold check back from clk to tck either
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# Test reset
# trst_n clears the TAP asynchronously, so its wires are only bounded, to half a tck period, and get
# no hold check.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 10000
# No hold check on the asynchronous test reset
set_false_path -hold -from [get_ports trst_n]
