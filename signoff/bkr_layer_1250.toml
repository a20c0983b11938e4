# Hardened partition at the 1.25 GHz grade, tested where it stands in the top
include = "signoff/bkr_layer_1250.limits.toml"
design = "designs/bkr_layer_1250.json"

[files]
synth = "build/synth/bkr_layer/synth.v"
def = "build/pnr/bkr_layer/final.def"
gds = "build/pnr/bkr_layer/final.gds"


[[mode]]
name = "func"
sdc = ["constraints/bkr_layer_1250.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkr_layer_1250.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bkr_layer_1250.mbist.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/bkr_sram_fault_pkg.sv", "models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# One lockup latch a chain, between its earliest flop and its latest
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain is ordered by FF clock arrival after the tree; it starts on its earliest flop, and a latch open while the clock is low passes that flop's bit to the latest one, so the chain's one rise in clock arrival needs no hold buffers; the latch adds no shift cycle and no inversion, and with scan_en low no functional path passes it"

# Port budgets of the partition, derived in the specification from the pin
# flops and the top's channel registers. The outside budget keeps the standard
# grade's 421 ps, because a channel register's clock-to-output and wire do not
# shrink with the clock, which leaves 354 ps inside a pin at 800 ps.
[[timing.port]]
name = "slot_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "scat_*"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "bist_start"
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 0.421]

[[timing.port]]
name = "sum_*"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "bist_done"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.421]

[[timing.port]]
name = "bist_fail*"
modes = ["func", "shift", "mbist"]
output_ns = [0.0, 0.421]

# scan pins of the top and the wires to the partition, timed in shift
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# every other port, clocks included
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
