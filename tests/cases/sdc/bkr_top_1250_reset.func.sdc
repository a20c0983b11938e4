# Top level at speed, fast grade with the reset bound left at the standard period

# Read the fast grade's mode, then bound the core reset to 841.75 ps again
# The comparison with the standard grade must fail on this bound, which must tighten to 800 ps.
source [file join [file dirname [info script]] .. .. .. constraints bkr_top_1250.func.sdc]
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 841.75
