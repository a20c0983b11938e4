# Narrow top layout settings

# The derivative for a slot at most 270 um wide places release 1.5's partition unchanged
export DESIGN_NAME = bkr_top
LEVEL_KIND = top
export SYNTH_NETLIST ?= $(CURDIR)/build/synth/bkr_top/synth.v
# The layout is closed at the fast grade's period, 800 ps, and signed off at both grades
export SDC_FILE ?= $(CURDIR)/constraints/bkr_top_1250.func.sdc
export ADDITIONAL_LEFS = $(VIEWS_DIR)/bkr_layer.lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/bkr_layer_slow.lib

# Floorplan
# Four partitions in one column, each pair facing its north edges across a channel, a third
# channel between the pairs, the west strip for the parser, evaluator and sequencer, and the east
# strip for the compositor with the delay macros in one column along the east edge
export FLOORPLAN_TCL = $(FLOW_DIR)/narrow_floorplan.tcl
PARTITION_ARRANGEMENT = column
export CORE_UTILIZATION = 54
export CHANNEL_WIDTH = 10
export WEST_STRIP_MIN = 8
# The logic column between the partitions and the delay macros carries the macros' pins. At 2.7 um
# global routing overflowed there by 82 tracks.
export DELAY_LOGIC_COLUMN = 6.48
export MACRO_ROWS_HALO = 0.54 0.54
export TAP_AREA_HEIGHT_MIN = 20
# The west units' band is sized for their cells at this share
export WEST_FENCE_UTILIZATION = 45
export DIE_WIDTH_MAX = 270
# Layers from south to north
export LAYER_ORDER = 0 1 2 3

# Spare cells
# A cluster of 14 spares goes to each tile of the pitch that holds placed logic, which makes
# about 1% of the placed cells. The parser's configuration decode and the compositor's output
# stage get two more each.
export SPARE_PITCH = 60
export SPARE_MIN_CELLS = 10
export SPARE_CLUSTER_WIDTH = 4
export SPARE_DENSE_STEP = 2
export SPARE_DENSE = u_parser.head* 2 u_compositor.out_data* 2

# Scan
export SCAN_EXCLUDE = ^u_tap\.
export SCAN_CHAIN_PORTS = 16 17 18 19
export SCAN_BAND_HEIGHT = 5.4
export SCAN_TAIL_EXCLUDE = stage\\?\[0\\?\]
# Chains are ordered by FF clock arrival after the tree, and a chain whose flops spread over more
# than this many ps gets one lockup latch
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_L
export SCAN_LOCKUP_SKEW = 7
# The flop that goes first, with the latch beside it, lies within this many um of the next flop
export SCAN_LOCKUP_REACH = 25
# Leaves within 6 ps of arrival are taken by the least clock pessimism from the leaf just left,
# and the nearest of those. The top repairs hold to 5 ps, so a hop may rise by a few ps, and
# ordering by arrival alone left the top 142% congested.
export SCAN_ORDER_BAND = 6
export SCAN_ORDER_COMMON_PATH = 1

# Taps and grid
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAPCELL_DISTANCE = 25
export TAP_REACH = 30
export GRID_TCL = $(FLOW_DIR)/narrow_grid.tcl
# Every pad column carries both rails, alternating along its rows
export BUMP_RAILS = rows

# Placement and routing
export PLACE_DENSITY = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
# The partitions' views of each corner give their insertion delay.
export CORNER_LIBS_SLOW = $(VIEWS_DIR)/bkr_layer_slow.lib
export CORNER_LIBS_FAST = $(VIEWS_DIR)/bkr_layer_fast.lib
export CLOCK_TREE_TCL = $(FLOW_DIR)/top_clock_tree.tcl
export CLOCK_REPORT_TCL = $(CURDIR)/scripts/clock_report.tcl
CLOCK_TREE_INPUTS = $(CLOCK_REPORT_TCL) $(CORNER_LIBS_SLOW) $(CORNER_LIBS_FAST)
export CLOCK_PORT = clk
# clk enters at the middle of the west edge and runs along the middle channel to the column's
# middle, from where one branch runs on M7 over a partition to each pair's channel
export CLOCK_ENTRY = west
export CLOCK_WIRE_LAYER = M5
export CLOCK_TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
# The trunk reaches each pair's channel over 257 um, against the released top's 244 um, and 134 um
# of that run over a partition with no buffer. Its buffers along the middle channel stand further
# apart, to keep the mean latency of the released top.
export CLOCK_TRUNK_STEP = 63
export CLOCK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_BUFFER_MASTERS = BUF*
# Balance between the top's registers and the partitions', in ps at SS and FF
export CLOCK_BALANCE_CELLS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CLOCK_BALANCE_TOLERANCE = 2
export CLOCK_BALANCE_OFFSETS = 0 20 40 60 80
# The builder keeps about 56 ps of its limit back for routing. At 30 ps it had no room, and its
# tree followed small changes of the placement; from 50 ps up it gives the same tree.
export CLOCK_MAX_SKEW = 50
# The builder balances the tree for skew alone (the router's option in tools/flow.mk). Left to
# spend skew on the data paths, it put a gated leaf 34 ps after the mean and two leaves 31 ps
# before it in one build, 62.4 ps of skew against 51.4 ps.
export CLOCK_MAX_SLEW = 50
# The tree's nets keep the default spacing. The strips carry most wires upright, and with the wider
# spacing on half the tree's levels global routing overflowed there by 931 tracks once the hold
# repair had put in its cells, against 1 track without.
export CLOCK_NET_RULE = none

# Later launch for the shadow-to-active copy, one buffer in front of each shadow gate
export CLOCK_SHADOW_GATES = u_parser.*u_gate_*.u_icg
export CLOCK_SHADOW_DELAY_CELL = BUFx4_ASAP7_75t_L

# Spare flops stay out of the tree's balance and hang afterwards on one of their nearest leaves
# whose registers are at least the margin, in ps, ahead of the latest
export SPARE_LEAF_TRIES = 8
export SPARE_LEAF_MARGIN = 10
# A spare flop that no leaf keeps ahead of the latest register stays on a leaf of fewer loads
export SPARE_LEAF_FANOUT = 30
export CLOCK_MACRO_BUFFERS = BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CLOCK_MACRO_BUFFER_GAP = 1.0
export CLOCK_MACRO_REACH = 200
# Port registers stay within 10 ps of the mean arrival at SS and FF, a quarter of the 42 ps that
# the ports allow, moved if need be onto leaves of at most 30 sinks, or onto a copy of the leaf's
# buffer beside them when the leaf is over 20 um away. Each ps late at FF costs a port's path hold
# cells, which its setup pays for at 800 ps.
export PORT_SKEW_AIM = 10
export PORT_SKEW_PORTS = in_valid in_data* in_ready out_valid out_data* out_ready
export PORT_LEAF_FANOUT = 30
export PORT_LEAF_REACH = 20
# A leaf whose registers stand more than this many ps ahead of the mean at SS, and ahead at FF,
# gets a delay buffer in front of it
export EARLY_LEAF_LIMIT = 15
# A branch whose registers stand more than this many ps after the mean at SS is hung on the
# nearest net of the ungated tree, within reach in um, that brings it nearer the mean
export LATE_BRANCH_LIMIT = 15
export LATE_BRANCH_REACH = 100
export PARTITION_MASTER = bkr_layer
export PARTITION_CLOCK_PIN = clk
export MACRO_MASTER = fakeram_256x64
export MACRO_CLOCK_PIN = clk

# Test ports' trees
# They are built behind the port buffers with every other net held. The later repairs leave the
# nets of ports under case analysis alone, and in a release 1.4 build the partition's scan enable
# tree read 0.332 ns on its extracted wires against the 0.32 ns limit, so the margin is 15% of each
# limit (48 ps). The router keeps its own allowance for what routing may add below that margin and
# none from 15% up.
export TEST_PORT_TREES = scan_en test_mode rst_n
# In the narrow top's strips the routes of these trees run longer than their estimates: at 15% a net
# of scan enable over 226 um of the west strip read 0.367 ns at SS in sign-off, and at 35% one that
# drove 65 pins read 0.343 ns. Held to 16 loads as well, the repair sized that net's driver down to a
# BUFx2 and it read 0.529 ns, so the trees' wires are cut at 60 um instead.
export TEST_PORT_SLEW_MARGIN = 35
export TEST_PORT_MAX_WIRE = 60
# The trees are built once the register tree stands, since the tree builder moves clock gates, whose
# test enables the scan enable tree drives
export TEST_PORT_TREES_AFTER_CLOCK = 1

# Repair after the tree
# The reset port is timed for hold as shift mode times it.
export PORT_BUFFER_CELL = BUFx3_ASAP7_75t_SL
export SETUP_MARGIN = 10
# Sign-off launches the input ports' paths from its reference register's late arrival, which stood
# 10.1 ps later at SS than the flow's own reference on release 1.4's extracted wires. The worst of
# those paths also lost 8.1 ps from the global routes to extraction in a first build of this flow,
# so they are repaired to 20 ps over the margin, at global route and in the hold ECO.
export PORT_SETUP_MARGIN = 20
# Setup repair on the global routes changes the cells of failing paths alone, with the router's
# option in tools/flow.mk. Sizing every cell together for slack and area there turned 1,632 cells
# SLVT (13.0% of the top), and the limited repair turned 9 at the same setup.
# Hold repair may use the kit's delay cells, which the kit's own settings bar. Most hold misses
# left after ordering are skew between gated branches, and one delay cell does the work of up to
# four buffers there.
export HOLD_DELAY_CELLS ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
export HOLD_MARGIN = 5
export TEST_RESET_PORT = rst_n
export CASE_PORTS = scan_en test_mode

# Hold ECO on the extracted routes
# Sign-off reads the macros' hold up to 3 ps below these wires, and other paths up to 12 ps below
# them where the capture clock crosses the east strip's long clock nets (a compositor path read
# -4.4 ps against the flow's +7.0 ps), so the narrow top keeps 16.
export ECO_HOLD_MARGIN = 16
# Flat timing across both levels takes the ports' reference register from the registers of both.
# On the narrow top it read the input ports' paths up to 26.7 ps below the flow's own timing of
# them (in_data[45]: +25.4 ps here, -1.3 ps flat at FF), so those paths get 30 ps.
export ECO_PORT_HOLD_MARGIN = 30
# A hold buffer costs these paths about 21 ps of setup at SS, so a path short of the port margin
# alone gets one only while its setup slack here, port setup margin counted, is at least 18 ps.
# With 31 ps, the setup margin and one buffer, nine paths from in_data kept 17 to 19 ps of hold
# here and read down to -1.7 ps in flat timing at FF. A buffer may now take such a path 3 ps into
# the 20 ps port setup margin, whose 8 ps for the global routes are already spent on these
# extracted wires.
export ECO_PORT_SETUP_GUARD = 18
# Sign-off timed the east strip's long clock nets up to 22 ps later than the flow's own timing of
# the same extracted wires, and 57 paths from the partitions' sum pins missed hold at FF by up to
# 14.7 ps with the flow reading +8 ps, so those paths get a margin of their own.
export ECO_BLOCK_HOLD_MARGIN = 30
export ECO_HOLD_CELL = BUFx2_ASAP7_75t_L
# Hold cells that the repair on the global routes left on scan hops, and that the extracted
# wires time with the margin without them, are taken off
export ECO_SCAN_HOLD_TRIM = 1
# An endpoint whose paths under the margin all start on its own leaf keeps the released top's
# 8 ps, since the long clock nets that the margin allows for then carry launch and capture alike
export ECO_LEAF_HOLD_MARGIN = 8
# Paths from the partitions' pins need up to three buffers each to reach their margin, and after
# three rounds 45 were left under it.
export ECO_ROUNDS = 5
# Setup endpoints under the margin may lose hold buffers that cost at most this much hold at FF
# (9.5 to 9.7 ps for BUFx2 on the top's extracted wires).
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_BUFFER_DELAY = 12
# Sign-off read a 175 um M7 net of the west strip at 0.324 ns at SS, over its 0.32 ns, where these
# wires read 0.267 ns, so drivers of pins over 250 ps here are sized up.
export ECO_SLEW_LIMIT = 250
export ECO_SLEW_CELLS = BUFx2 BUFx3 BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f INVx1 INVx2 INVx3 INVx4 INVx6 INVx8 INVx11
# A driver that is no buffer or inverter gets this buffer beside it for its whole net
export ECO_SLEW_BUFFER = BUFx4_ASAP7_75t_L
# The repair before routing leaves SLVT cells on paths that the extracted wires time with ample
# slack, 11.0% of the cells in one build against the 10% aim, so the ECO swaps each back to LVT
# while the worst setup path through it keeps 30 ps at SS, the setup margin and 20 ps for the
# long clock nets that sign-off times later than these wires.
export ECO_VT_SLACK = 30

# Routing
# Signals stay on M2 to M7, and M8 and M9 carry only the grid.
export MIN_CLOCK_ROUTING_LAYER = M4
# Only the strips and channels carry the top's wires, and at the channels' mouths a reserve of a
# quarter of the tracks left global routing short by up to 13 tracks on a gcell edge; 0.1 left
# 2 tracks short on 15 edges.
export ROUTING_ADJUSTMENT = 0.05
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL

# GDS
# The partitions' own layout fills their cells in the top's GDS.
GDS_BLOCKS = $(CURDIR)/build/pnr/bkr_layer/final.gds

# Pictures
PICTURE_NAME = bkr_top_narrow
PICTURE_TARGET = picture-narrow
PICTURE_RESOLUTION = 0.2
PICTURE_WIDTH = 1200
PICTURE_HIDE = M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8
