# Top level with four hardened partitions
include = ["signoff/bkr_top.limits.toml", "signoff/bkr_top.sources.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/bkr_top/synth.v"
def = "build/pnr/bkr_top/final.def"
gds = "build/pnr/bkr_top/final.gds"

# The hold ECO on the routed database adds buffers only
[frozen]
start = "build/pnr/bkr_top/10_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "outline"]
reason = "the hold ECO inserts one buffer ahead of each short endpoint and routes the split nets again"

[[mode]]
name = "func"
sdc = ["constraints/bkr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bkr_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/bkr_top.mbist.sdc"]

# ring and delay memory, own model with a settable stuck-at fault
[[macro]]
name = "fakeram_256x64"
model = ["models/bkr_sram_fault_pkg.sv", "models/fakeram_256x64.sv"]

# hardened partition, one view per corner
[[macro]]
name = "bkr_layer"
lef = "build/views/bkr_layer.lef"
gds = "build/pnr/bkr_layer/final.gds"
report = "build/signoff/layer_full/report.json"
lib = { slow = "build/views/bkr_layer_slow.lib", typical = "build/views/bkr_layer_typical.lib", fast = "build/views/bkr_layer_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# One lockup latch a chain, between its earliest flop and its latest
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain is ordered by FF clock arrival after the tree; it starts on its earliest flop, and a latch open while the clock is low passes that flop's bit to the latest one, so the chain's one rise in clock arrival needs no hold buffers; the latch adds no shift cycle and no inversion, and with scan_en low no functional path passes it"

# In shift the reset synchroniser is bypassed and the tester drives rst_n
# like the scan inputs
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 1.0]

# Unreachable code
[[coverage.exclude]]
module = "bkr_compositor"
text = ["assign read_wait = (~out_valid & stored) ? read_next : store_read;"]
reason = "The store holds a word only while out_valid is high, because a result is stored only behind a full output register and the register is refilled from the store whenever it empties. The store is therefore never read with out_valid low, and no input selects this arm."

# Crossings between clk, tck and the asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_parser.errors", "u_tap.bist_start"]
reason = "each error bit crosses into tck on its own two-stage synchroniser, and the TAP's start bit into clk"

[[crossing]]
scheme = "synchroniser"
from = ["bist_status"]
to = ["u_tap.g_done_sync[*].u_sync.stage"]
reason = "each BIST controller's done bit crosses into tck on its own two-stage synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.g_done_sync[*].u_sync.stage"]
to = ["g_status[*].u_seen_sync.stage"]
reason = "each controller's synchronised done returns into clk on its own two-stage synchroniser, which tells the top when the TAP no longer reads that controller's fields"

[[crossing]]
scheme = "qualified"
from = ["bist_status"]
to = ["u_tap.dr"]
reason = "the top changes a controller's fail, bank and address only while its done and the TAP's synchronised done, sent back into clk, are both low, rst_n included, and the TAP captures them only after it has sampled that done high at three tck edges in a row"

[[crossing]]
scheme = "qualified"
from = ["u_tap.bist_mask"]
to = ["u_sequencer.mask"]
reason = "the TAP loads the controller select only at an Update-DR that finds the start bit 0, so the select holds while the start bit is 1, and the sequencer loads it only on a grant, which needs the synchronised start high"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n enters only the two-stage reset synchroniser outside test mode, and reaches the bypass only through a gate that test_mode closes"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.bist_start", "u_tap.ir", "u_tap.ir_shift", "u_tap.state", "u_tap.tdo"]
reason = "trst_n is the TAP's asynchronous reset and clears its flops directly; its wire is bounded to half a tck period"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_layer*.scan_in"]
reason = "the scan inputs reach only the scan inputs of the partitions' flops, which are selected only with scan_en high in shift mode; scan_en is held low in the functional and BIST modes"

# Bypass cases in a bench of their own, since the locked bench predicts error bit 4 from the
# release 1.1 addresses
[[extra_bench]]
top = "bkr_bypass_tb"
files = ["tests/bkr_bypass_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=stripes", "+test=write", "+test=cut", "+test=stalls +seed=1", "+test=reset +seed=1", "+test=bist42"]
