# Partition in scan shift, fast grade (1.25 GHz)

# Scan shift runs at 250 MHz at both grades, so the mode is the standard grade's
source [file join [file dirname [info script]] bkr_layer.shift.sdc]
