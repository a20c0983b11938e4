# Top level at speed

# Mode settings
# Only shift mode drives the scan inputs from the tester's weaker buffer.
set clk_period 841.75
# The fast grade's mode file reads this file with its own period in grade_period
if {[info exists grade_period]} { set clk_period $grade_period }
set scan_in_driver BUFx4_ASAP7_75t_L

# Hold the test controls
# Scan enable is static, and low in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is static, and low in functional mode.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bkr_top.common.sdc]

# Scan ports carry no data at speed, and the chains are timed in shift mode
set_false_path -from [get_ports scan_in*]
# No scan output is timed at speed either
set_false_path -to [get_ports scan_out*]

# Core reset
# rst_n is asynchronous and enters only the reset synchroniser outside test mode, so its wire is
# bounded to one clk period and gets no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
# No hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_n]
