# Partition at speed

# Mode settings
set clk_period 841.75
# The fast grade's mode file reads this file with its own period in grade_period
if {[info exists grade_period]} { set clk_period $grade_period }

# Hold the scan enable
# Scan enable is static, and low in functional mode.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] bkr_layer.common.sdc]

# Scan ports carry no data at speed, and the chains are timed in shift mode
set_false_path -from [get_ports scan_in*]
# No scan output is timed at speed either
set_false_path -to [get_ports scan_out*]
