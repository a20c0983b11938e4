# Jyvaskyla-BKR narrow derivative bkr_top_narrow: the top's limits of the 1.25 GHz grade

kind = "block"
kit = "asap7"

# twice the planned 16,000 cells of the top level's own logic
cells = 32000

# 3% per rail at 1.25 times peak power, shared between the levels,
# is 2.4% at the workload's own power: 1.7% here and 0.7% in a partition
[limits]
ir_drop_pct = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated power of one delay macro for the drop analysis, the specification's
# 0.5 mW at 1.188 GHz scaled to 1.25 GHz and rounded up
[power]
macro_mw.fakeram_256x64 = 0.53

# core clock, eight cycles a 156.25 MHz pixel
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.800
uncertainty_ns = [0.008, 0.025]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# test access clock, asynchronous to clk
[[timing.clock]]
name = "tck"
modes = ["func", "shift", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.025]

# west: the stripe reader abuts the block
[[timing.port]]
name = "in_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.337]
output_ns = [0.0, 0.337]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# east: the upsampler is across a channel
[[timing.port]]
name = "out_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.421]
output_ns = [0.0, 0.421]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# test access port on the south edge
[[timing.port]]
name = "tms"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tdi"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tdo"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 5.0]
load_ff = 5.0

# scan ports on the south edge, timed in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 1.0]
load_ff = 5.0

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# one pixel in and one out every 8 cycles in the sustained workload
[[goal]]
figure = "bench_cycles_per_pixel"
max = 8.0

# Outline at the planned 54% utilization, fixed at RTL freeze: four partitions
# at their own outline (at most 28,500 um2 each), the top's cells and eight
# delay macros over 0.54 in the west and east strips (about 20,500 um2), and
# the two channels of at most 10 um (about 6,600 um2).
[[goal]]
figure = "die_area_um2"
max = 140000
