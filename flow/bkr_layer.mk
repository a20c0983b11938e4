# Partition layout settings

export DESIGN_NAME = bkr_layer
export SYNTH_NETLIST ?= $(CURDIR)/build/synth/bkr_layer/synth.v
# The layout is closed at the fast grade's period, 800 ps, and signed off at both grades
export SDC_FILE ?= $(CURDIR)/constraints/bkr_layer_1250.func.sdc

# Floorplan
export FLOORPLAN_TCL = $(FLOW_DIR)/layer_floorplan.tcl
export CORE_UTILIZATION = 54
export CORE_ASPECT_RATIO = 0.561
# The outline is kept as the utilization sized it in release 1.3. The netlist synthesized for
# 800 ps is 1% larger, and the sizing would have made the core 5 sites wider and a row taller.
export CORE_SITES = 4032
export CORE_ROWS = 452
export CORE_MARGIN = 1.08
export BANK_CHANNEL_WIDTH = 7.02
export MACRO_ROWS_HALO = 0.54 0.54
export NORTH_PIN_SPAN = 20

# Spare cells
# A cluster of 14 spares goes to each tile of the pitch that holds placed logic, which makes
# about 1% of the placed cells.
export SPARE_PITCH = 45
export SPARE_MIN_CELLS = 10
export SPARE_CLUSTER_WIDTH = 4
export SPARE_DENSE_STEP = 2
export SPARE_DENSE = 

# Scan
export SCAN_EXCLUDE =
export SCAN_CHAIN_PORTS = 0 1 2 3
export SCAN_BAND_HEIGHT = 5.4
export SCAN_TAIL_EXCLUDE = stage\\?\[0\\?\]
# Chains are ordered by FF clock arrival after the tree, and a chain whose flops spread over more
# than this many ps gets one lockup latch
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_SKEW = 7
# The flop that goes first, with the latch beside it, lies within this many um of the next flop
export SCAN_LOCKUP_REACH = 25
# Leaves run strictly by arrival here, because a same-leaf hop keeps about 15 ps of hold slack,
# which is the partition's whole repair margin.
export SCAN_ORDER_BAND = 0
export SCAN_ORDER_COMMON_PATH = 0

# Taps and grid
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export TAP_REACH = 30
export GRID_TCL = $(FLOW_DIR)/layer_grid.tcl

# Placement and routing
export PLACE_DENSITY = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Clock tree
CLOCK_TREE_INPUTS = flow/macro_clock.tcl
export CLOCK_PORT = clk
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The builder keeps 35 to 39 ps of this limit back for routing, so at 20 ps it had no room left,
# and its levels followed sub-micron moves of the registers (one more level and 15 to 40 ps
# later once the spare cells were legalized in). From 25 ps up the tree comes out the same.
export CLOCK_MAX_SKEW = 25
export CLOCK_MAX_SLEW = 40

# Spare flops stay out of the tree's balance and hang afterwards on one of their nearest leaves
# whose registers are at least the margin, in ps, ahead of the latest
export SPARE_LEAF_TRIES = 8
export SPARE_LEAF_MARGIN = 10

# Macro clock lead over the bank's flops, in ps, and the chains that may give it
export MACRO_MASTER = fakeram_256x64
export MACRO_CLOCK_PIN = clk
export MACRO_LEAD_AIM = 72
export MACRO_LEAD_SLOW_MIN = 56
export MACRO_LEAD_SLOW_MAX = 82
export MACRO_LEAD_FAST_MIN = 50
export MACRO_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export MACRO_TREE_BUFFERS = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# A chain now adds delay on a short way from the macro's leaf, so its buffers are small: with BUFx12
# two or three of them stood together in the core's top row, where the supply drop was worst.
export MACRO_CHAIN_BUFFER = BUFx4_ASAP7_75t_L
export MACRO_CLOCK_TOP_GAP = 8
export MACRO_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export MACRO_CHAIN_LONGEST = 3
export MACRO_HANG_PASSES = 3
export MACRO_RETUNE_ROUNDS = 3

# Window on extracted wires, a few ps inside the specification's 40 to 80 ps at SS
# The floor at FF is only an aim. It keeps the macros' inputs out of the hold repair: on the
# routed wires each bank whose macro led by less than 45 ps at FF took 3 to 28 hold cells on its
# write data and address, and those at 45 ps or more took none.
export MACRO_ROUTED_LEAD_AIM = 62
export MACRO_ROUTED_LEAD_SLOW_MIN = 45
export MACRO_ROUTED_LEAD_SLOW_MAX = 76
export MACRO_ROUTED_LEAD_FAST_MIN = 45

# Test ports' trees
# They are built behind the port buffers with every other net held. The later repairs leave the
# nets of ports under case analysis alone, and in a release 1.4 build the partition's scan enable
# tree read 0.332 ns on its extracted wires against the 0.32 ns limit, so the margin is 15% of each
# limit (48 ps). The router keeps its own allowance for what routing may add below that margin and
# none from 15% up.
export TEST_PORT_TREES = scan_en rst_n
export TEST_PORT_SLEW_MARGIN = 15

# Repair after the tree
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export SETUP_MARGIN = 10
# Hold repair may use the kit's delay cells, which the kit's own settings bar. Most hold misses
# left after ordering are skew between gated branches, and one delay cell does the work of up to
# four buffers there.
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_MARGIN = 15
export CASE_PORTS = scan_en
# Repairs from the clock tree on leave the strongest scan flop out. Its fast clock-to-output left
# same-leaf scan hops inside the 15 ps hold margin, and setup repair at 800 ps had raised it from
# 174 to 252 flops, which took the scan hold cells from 80 to 94.
export REPAIR_DONT_USE = SDFHx4_ASAP7_75t_L SDFHx4_ASAP7_75t_SL

# Hold ECO on the extracted routes
# Hold inside the partition reads 4 to 6 ps worse in flat timing than alone, so the partition keeps 8.
export ECO_HOLD_MARGIN = 8
export ECO_PORT_HOLD_MARGIN = 20
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
export ECO_ROUNDS = 3
# Setup endpoints under the margin may lose hold buffers that cost at most this much hold at FF
# (9.5 to 9.7 ps for BUFx2 on the top's extracted wires).
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_BUFFER_DELAY = 12

# Routing
export MIN_CLOCK_ROUTING_LAYER = M4
export ROUTING_ADJUSTMENT = 0.25
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# Views
# Supply pins are written in pieces of about one M7 strap pitch of the top.
export SUPPLY_PIN_PIECE = 5.4

# Pictures
PICTURE_RESOLUTION = 0.1
PICTURE_WIDTH = 1000
PICTURE_HIDE = M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5
