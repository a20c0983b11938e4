# Partition at speed, fast grade with a west budget changed

# Read the fast grade's mode, then give the slot and pixel inputs 400 ps outside
# The comparison with the standard grade must fail on each of these ports.
source [file join [file dirname [info script]] .. .. .. constraints bkr_layer_1250.func.sdc]
set_input_delay -clock clk -max 400 [get_ports {slot_* scat_*}]
