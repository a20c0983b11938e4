# Jyvaskyla-BKR partition bkr_layer: limits of the 1.25 GHz grade

kind = "block"
kit = "asap7"

# twice the planned 25,000 cells of one partition
cells = 50000

# 3% per rail at 1.25 times peak power, shared between the levels,
# is 2.4% at the workload's own power: 0.7% here and 1.7% at the top
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# estimated power of one ring bank for the drop analysis, the specification's
# 1.2 mW at 1.188 GHz scaled to 1.25 GHz and rounded up
[power]
macro_mw.fakeram_256x64 = 1.27

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# Outline at the planned 54% utilization, fixed at RTL freeze: standard cells
# (3,577 um2) and sixteen 702.24 um2 ring macros over 0.54 give a core of about
# 27,430 um2, and the die margin around the core brings it to about 28,200 um2.
[[goal]]
figure = "die_area_um2"
max = 28500
