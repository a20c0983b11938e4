# Partition at speed, fast grade (1.25 GHz)

# The standard grade's mode with the core clock at 800 ps
# Only the period differs. Every bound that is written in the period, such as the reset bound and
# the bounds of the clk and tck crossings, tightens with it, and every budget in absolute time stays.
set grade_period 800
source [file join [file dirname [info script]] bkr_layer.func.sdc]
unset grade_period
