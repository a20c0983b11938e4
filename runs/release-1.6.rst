===========
Release 1.6
===========

Release 1.6 adds a derivative of the block for a chip whose slot for it is at most 270 um wide. The
derivative's top places release 1.5's partition views unchanged, four times in one column, and it is
laid out once at 800 ps and signed off at both grades (specification, Narrow derivative). The
partition and the released top are release 1.5's. Every figure of the derivative below comes from
the build of a clean checkout of commit 3ecf18b with ``make signoff`` (``<build>``): its final layout
in ``<build>/pnr/bkr_top_narrow`` and its two whole sign-off runs with ``--record``
(``<build>/signoff/narrow_full`` and ``narrow_full_1250``), beside the partition's runs of the same
build. The released top's figures are release 1.5's (``runs/census-1.5.csv`` and the run record
"Release 1.5"). The derivative's census is ``runs/census-narrow-1.6.csv``, and the trials that led
to its layout are in the run record "Narrow floorplan, release 1.6", where this layout is trial 14.

``<build>`` is a clean checkout of commit 3ecf18b, after make signoff.

Whole sign-off runs
===================

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top_narrow (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN bkr_top_narrow_1250 (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record

Both runs of the derivative find the same DRC markers, 5,688 M4.W.3 and 24 M4.S.2 in 276 of the
die's 1,378 windows, and each rule stands on the pending row of the sign-off command's known fault
with the ring macros' pins (released top: 6,568 and 28). No other check is open, and the slew,
capacitance and fanout check passes with the test ports' trees. The worst setup path at both
periods is inside the compositor, ``u_compositor.product[322]`` into ``u_compositor.out_remainder[32]``
at SS, at +24.5 ps at 800 ps and +66.3 ps at 841.75 ps. The worst port path at FF is ``out_ready``
into ``u_compositor.out_data[10]``, and the worst port register stands 29.7 ps from the mean at SS
(``u_compositor.out_data[21]``, limit 40 ps at 800 ps).

The derivative beside the released top
======================================

Cells are counted in the final netlists, design cells without the spares. Power is at the peak
workload, leakage at the power check's corner. Slacks are the worst of every mode. Hold does not
depend on the period, and both grades' runs give the same hold figures, clock latency and skew.

.. list-table::
   :header-rows: 1
   :widths: 40 20 24 16

   * - Figure
     - Released top, 1.5
     - Derivative
     - Grade
   * - Placed cells
     - 30,067
     - 35,605
     - both
   * - Design cells, spares apart
     - 29,675
     - 35,157 (+18.5% on the released top)
     - both
   * - Spare cells
     - 392
     - 448
     - both
   * - Logic units
     - 25,959
     - 25,967
     - both
   * - Clock tree cells
     - 623
     - 965
     - both
   * - Setup buffers, functional
     - 2,088
     - 2,504
     - both
   * - Slew and load buffers, functional
     - 58
     - 269
     - both
   * - Wire length buffers, functional
     - 70
     - 123
     - both
   * - Port buffers, functional
     - 106
     - 106
     - both
   * - Functional hold repair, ECO included
     - 545
     - 3,132
     - both
   * - Scan hold repair and latches, design's flops
     - 77
     - 1,889
     - both
   * - Power at the workload
     - 360.53 mW
     - 360.95 mW
     - standard
   * - Power at the workload
     - 379.43 mW
     - 379.87 mW
     - fast
   * - Leakage
     - 1.11 mW
     - 1.12 mW
     - both
   * - Mean clock latency at SS
     - 430.7 ps
     - 434.3 ps
     - both
   * - Clock skew
     - 47.0 ps
     - 64.7 ps
     - both
   * - Balance gap at SS / FF
     - +1.7 / +0.9 ps
     - +0.3 / -1.3 ps
     - both
   * - Worst setup at SS / FF
     - +82.1 / +215.3 ps
     - +66.3 / +208.9 ps
     - standard
   * - Worst setup at SS / FF
     - +40.3 / +173.5 ps
     - +24.5 / +167.1 ps
     - fast
   * - Worst hold at SS / FF
     - +21.7 / +6.7 ps
     - +20.5 / +8.9 ps
     - both
   * - SLVT share
     - 8.1%
     - 8.8%
     - both
   * - Utilization of the strips (floorplan check)
     - 55.2%
     - 58.7%
     - both

Repairs
=======

The derivative's stage logs trace every slew, load and wire length buffer to its net and to the
limit that took it, or to the router's allowance for a net that was over no limit before the
repair.

.. list-table::
   :header-rows: 1
   :widths: 18 16 33 33

   * - Stage
     - Repair
     - Released top, release 1.5
     - Derivative
   * - detailed placement
     - placement
     - 693 buffers on 254 nets, 464 for allowance and 229 for slew, with 76 nets over a limit
       before the repair
     - 882 buffers on 389 nets, 659 for allowance and 223 for slew, with 103 nets over a limit
       before the repair
   * - clock tree
     - test ports' trees
     - no buffer, with no net over a limit (242 nets free, 30,763 held), and 239 cells kept from
       sizing
     - 133 buffers on 70 nets, 98 for allowance and 35 for slew, with 38 nets over a limit before
       the repair (247 nets free, 30,984 held), and 378 cells kept from sizing
   * - global route
     - port buffers
     - not run, since no port was left without a buffer
     - not run, since no port was left without a buffer
   * - hold ECO
     - hold
     - 49 buffers in 1 round for 49 endpoints under 8 ps
     - 3,971 buffers in 5 rounds for 1,055 endpoints under 16 ps, with 2 left under it

The derivative's logs report:

.. code-block:: text

   placement: 103 nets over a limit before the repair
   placement: 659 buffers for allowance
   placement: 223 buffers for slew
   placement: 882 buffers on 389 nets
   test port trees: 247 nets of scan_en test_mode rst_n free, 30984 held
   test port trees: 38 nets over a limit before the repair
   test port trees: 98 buffers for allowance
   test port trees: 35 buffers for slew
   test port trees: 133 buffers on 70 nets
   eco: 1055 hold endpoints under 16 ps
   eco: 3971 buffers in 5 rounds, 2 hold endpoints left under 16 ps

The derivative's final netlist holds 418 instances of the slew, load and wire length repairs, and
each of them is in a stage log with its net and cause: 285 from placement (242 for allowance and 43
for slew) and 133 from the test ports' trees (98 for allowance and 35 for slew). The released top's
final netlist holds 152, all from placement (122 for allowance and 30 for slew). The test ports'
trees are built once the register tree stands, with a slew margin of 35% and their wires cut at
60 um, because the strips' long scan enable nets read up to 0.367 ns at SS in sign-off with the
released top's settings (run record "Narrow floorplan, release 1.6", trials 11 to 14). The census
puts the repair buffers in these classes:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Census class
     - Released top, 1.5
     - Derivative
   * - Slew and load buffers, functional
     - 58
     - 269
   * - Wire length buffers, functional
     - 70
     - 123
   * - Slew and load buffers on scan paths
     - 24
     - 22
   * - Wire length buffers on scan paths
     - 0
     - 4
   * - Port buffers, functional and on scan paths
     - 106 and 20
     - 106 and 21
   * - Setup buffers, functional and on scan paths
     - 2,088 and 103
     - 2,504 and 98
   * - Hold buffers, functional, and of the ECO
     - 513 and 32
     - 914 and 2,218
   * - Hold buffers on scan paths, and of the ECO
     - 58 and 17
     - 189 and 1,753

The hold ECO sets the derivative's size. It keeps 16 ps on every endpoint and 30 ps on the paths
from the partitions' pins, against 8 ps at the released top, because sign-off read a compositor
path 11.4 ps below the flow and 57 sum paths missed hold at FF by up to 14.7 ps where the flow read
+8 ps (run record "Narrow floorplan, release 1.6"). Of its 3,971 buffers, 2,218 are on functional
paths and 1,753 on scan paths. Without them the derivative would have 31,186 design cells, 27 over
its aim.

SLVT by step
============

``scripts/vt_mix.py --stages`` on the derivative's layout, against the released top's:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Released top, 1.5
     - Derivative
   * - 5_global_place
     - 7.3% (717 turned)
     - 10.2% (1,424 turned)
   * - 6_detail_place
     - 9.0% (812)
     - 10.5% (693)
   * - 7_clock_tree
     - 8.3% (472)
     - 10.3% (611)
   * - 8_global_route
     - 8.1% (4)
     - 10.0% (21)
   * - 11_eco
     - 8.1% (2,441 of 30,067)
     - 8.8% (3,151 of 35,605)

The derivative has 710 more SLVT cells than the released top. Its global placement turned 1,424
cells against 717, and the share stays between 10.0% and 10.5% until the hold ECO adds 3,971 LVT
buffers. Without them the final share would be 10.0% (3,151 of 31,634).

Clock
=====

The clock enters at the middle of the west edge and runs 256.8 um along the middle channel and over
a partition to each pair's channel. The tree stage reports the trunk and the balance step:

.. code-block:: text

   trunk from the clock port to the channel of u_layer0/clk, u_layer1/clk: 256.8 um
   trunk from the clock port to the channel of u_layer2/clk, u_layer3/clk: 256.8 um
   balance: gap +13.1 ps at SS, +16.3 ps at FF before the step
   balance: gap +0.3 ps at SS, -1.3 ps at FF after the step

Along the cells that drive them, the partitions' clock pins lie 291.4 to 291.8 um from the port,
behind 6 cells each.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released top, 1.5
     - Derivative
   * - Trunk from the port to the pin channels
     - 244 um
     - 256.8 um to each
   * - Mean clock latency at SS
     - 430.7 ps
     - 434.3 ps
   * - Clock skew at SS
     - 47.0 ps
     - 64.7 ps
   * - Balance gap at SS / FF
     - +1.7 / +0.9 ps
     - +0.3 / -1.3 ps
   * - Worst port register from the mean at SS
     - 14.9 ps
     - 29.7 ps

The skew misses its aim of at most 47.0 ps by 17.7 ps. At the tree stage the spread of the top's
own registers at SS is already 56.6 ps (430.2 to 486.9 ps about a mean of 456.6 ps), and the whole
runs read 64.7 ps on the extracted wires. The run record "Narrow floorplan, release 1.6" found the
cause on trial 10. The tree stage times the branches over the partitions with M5's resistance while
they are routed on M7, and the early end of the spread was the evaluator's gated stages and the late
end the sum registers along the east strip.

Power and drop
==============

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``bkr_top``
     - ``bkr_top_1250``
     - ``bkr_top_narrow``
     - ``bkr_top_narrow_1250``
   * - ``clk`` period
     - 841.75 ps
     - 800 ps
     - 841.75 ps
     - 800 ps
   * - Power at the workload
     - 360.53 mW
     - 379.43 mW
     - 360.95 mW
     - 379.87 mW
   * - Standard cells, total less macros
     - 9.26 mW
     - 9.74 mW
     - 9.67 mW
     - 10.17 mW
   * - Leakage
     - 1.11 mW
     - 1.11 mW
     - 1.12 mW
     - 1.12 mW
   * - Drop, VDD / VSS
     - 0.45% / 1.28%
     - 0.48% / 1.35%
     - 0.89% / 0.80%
     - 0.94% / 0.84%
   * - Drop sum at 1.25 x peak, VDD / VSS
     - 1.28% / 2.33%
     - 1.35% / 2.45%
     - 1.83% / 1.73%
     - 1.93% / 1.82%

The derivative draws 0.41 mW more than the released top at 1.188 GHz and 0.43 mW more at 1.25 GHz,
all of it in the top's own cells. The macros and the partitions draw the same. The derivative's
worst drop is on VDD, at a delay macro's clock buffer (6.23 mV at x = 238.2, y = 169.3 um). The drop
sum of both levels is that of ``scripts/ir_sum.py`` on the narrow top's whole run and the
partition's run of each grade, as ``make ir-sum-narrow ir-sum-narrow-1250`` runs it.

Outline and utilization
=======================

The derivative's outline comes from its slot. The requirements' outline of about twice as wide as
tall stays the released top's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Released top, 1.5
     - Derivative
   * - Die
     - 523.044 x 258.120 um
     - 256.068 x 525.960 um
   * - Area
     - 135,008 um2
     - 134,682 um2
   * - Aspect, width over height
     - 2.03
     - 0.49
   * - Strips, west and east
     - 30.67 and 42.66 um
     - 12.96 and 23.22 um
   * - Channels
     - --
     - three of 9.72 um, south to north
   * - Utilization of the strips, placed
     - 54.2%
     - 55.7%
   * - Utilization of the strips, final
     - 55.2%
     - 58.7%

The utilization is the floorplan check's own measure (``make -f tools/flow.mk LEVEL=bkr_top_narrow
check_only``), read on the detailed placement and on the final layout. The check passes on the
placed derivative and fails on its final layout, whose 58.7% is over the check's window of 52% to
58%. The strips gained 562 um2 of cells after placement, about half of it the hold ECO's buffers
(290 um2 in the size table). The floorplan stage put every partition's M4 pins on the top's tracks:

.. code-block:: text

   M4 pin residues from south to north: 0 0 0 0 dbu
   die 256.068 x 525.960 um, 134682 um2, aspect 0.49; west strip 12.960, east strip 23.220 um
   channels from south to north: 36/36/36 rows, 9.72/9.72/9.72 um

Flat timing and macro pin timing
================================

Flat timing of the derivative with the partition's netlist (``make flat-timing-narrow
flat-timing-narrow-1250``, clean build of commit 3ecf18b) read setup +66.3 ps at 841.75 ps and
+24.5 ps at 800 ps (func at SS), and missed hold at FF by 1.5 ps on ``out_ready`` into
``u_compositor.out_data[0]`` and by 0.9 ps into ``out_data[20]``, in every mode, with every other
path met. Macro pin timing of the delay macros (``make macro-timing-narrow
macro-timing-narrow-1250``) passed at both periods: hold at least +10.7 ps at FF, setup at least
+114.7 ps at 841.75 ps and +72.9 ps at 800 ps (func at SS). The fix of the flat hold miss, a port
margin of 22 ps in the narrow top's hold ECO, came after this release (run record "Narrow
floorplan, release 1.6", trial 15).

Aims
====

The aims of the plan's section "Release 1.6", with the released top's figures of release 1.5:

.. list-table::
   :header-rows: 1
   :widths: 34 22 30 14

   * - Aim
     - Released top, 1.5
     - Derivative
     - State
   * - Whole runs the same at both grades: partition PASS, top OPEN on its DRC tool rows alone
     - OPEN on DRC (tool) alone
     - OPEN on DRC (tool) alone, at both grades
     - met
   * - Outline at most 270 um wide and 140,000 um2, channels at most 10 um, every partition pin on
       its track
     - 523.0 x 258.1 um, 135,008 um2
     - 256.1 x 526.0 um, 134,682 um2, aspect 0.49, channels 9.72 um, M4 residues 0
     - met
   * - Strips at 54%
     - 54.2% placed, 55.2% final
     - 55.7% placed, 58.7% final, over the floorplan check's window
     - missed
   * - Top design cells, spares apart, at most 31,159
     - 29,675
     - 35,157 (+18.5% on the released top)
     - missed
   * - Top slew, load and wire length buffers at most 300 in all, each traced to a net and a limit
     - 58 + 70
     - 269 + 123, and 22 + 4 on scan paths, each traced to its net and cause, 340 of the 418 for
       allowance
     - missed
   * - Top SLVT share at most 10%, counted by step
     - 8.1%
     - 8.8%, 10.0% before the hold ECO and 10.5% at detailed placement
     - met
   * - Top skew at SS at most 47.0 ps
     - 47.0 ps
     - 64.7 ps
     - missed
   * - Mean latency at most 440 ps, with the trunk's length to each pin channel
     - 430.7 ps over 244 um
     - 434.3 ps over 256.8 um to each pin channel
     - met
   * - Balance gap under 5 ps at SS and FF
     - +1.7 / +0.9 ps
     - +0.3 / -1.3 ps
     - met
   * - Top functional hold repair under 749
     - 545
     - 3,132
     - missed
   * - Top scan hold repair and latches on the design's flops at most 108
     - 77
     - 1,889
     - missed
   * - Worst setup at 800 ps in the whole runs at least +10 ps, port paths included
     - +40.3 ps
     - +24.5 ps
     - met
   * - Top power at most release 1.5's plus 2% at each clock (367.74 and 387.02 mW), with leakage
     - 360.53 and 379.43 mW, leakage 1.11 mW
     - 360.95 and 379.87 mW, leakage 1.12 mW
     - met
   * - Top drop at the workload at most 1.7% per rail
     - VSS 1.28% / 1.35%
     - VDD 0.89% / 0.94%, VSS 0.80% / 0.84%
     - met
   * - Drop sum within 3% per rail at both grades
     - VSS 2.33% / 2.45%
     - VDD 1.83% / 1.93%, VSS 1.73% / 1.82%
     - met
   * - Flat timing and macro pin timing at 800 and 841.75 ps
     - both periods
     - macro pins met at both; flat setup +66.3 / +24.5 ps, flat hold -1.5 ps at FF on two input
       port paths from ``out_ready``
     - missed (flat hold)
   * - Released levels rebuild byte for byte, with release 1.5's figures
     - release 1.5
     - partition GDS ea74d2e0, top GDS 00d05b6a, top DEF e86cc379; both tops' whole runs within
       the record of runs/signoff.csv
     - met

Seven aims are missed on this layout: the cell count, the repair buffers, the skew, both hold repair
counts, the strips' final utilization and the flat hold on two input port paths. The hold ECO's margins account for most of the cells and
both hold counts, and the test ports' trees for a third of the repair buffers. Each miss stands with
its figure here until it is fixed or has had the three attempts that a listed miss needs.

Unchecked
=========

The repair traces name the net and cause of every slew, load and
wire length buffer in the final netlist, but the hold ECO's buffers are split only between
functional and scan paths, not by the margin (16 or 30 ps) that took them. The floorplan check's
verdict on the final layout is its own and is not a sign-off item. The sign-off runs give the skew
alone, so the registers at its two ends are not named here.
