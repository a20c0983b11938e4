===========
Release 1.5
===========

Release 1.5 lays out both levels once more at 800 ps, on release 1.4's RTL, constraints, ports,
outline and margins, to take back the cells, SLVT share and scan hold that the speed grade cost.
Every figure of release 1.5 below comes from the release 1.5 layouts (commit 80d1bfe), built in
the working build from that commit's files, and from the four whole sign-off runs of those layouts
with ``--record`` (``build/signoff/layer_full``, ``layer_full_1250``, ``top_full`` and
``top_full_1250``). The baselines are release 1.4's clean build of commit 2c49ac2
(``runs/census-1.4.csv`` and the run record "Release 1.4") and release 1.3 (``runs/census-1.3.csv``,
layouts from fe75922). The census of release 1.5 is ``runs/census-1.5.csv``, made by ``make census`` with
``CENSUS_BEFORE=runs/census-1.4.csv`` from the clean checkout's build of commit 0c8b04f, whose
layouts are byte for byte these and whose four runs give the same figures. The causes and the fixes are in the run
record "Area recovery, 1.5" and in rows R57 to R66 of the design review.

Whole sign-off runs
===================

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN bkr_top_1250 (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Both top runs find the same DRC markers, 6,568 M4.W.3 and 28 M4.S.2 in 276 of the die's 1,378
windows, and each rule stands on the pending row of the sign-off command's known fault with the ring
macros' pins (release 1.4: 6,218 and 28). No other check is open. The fast top's worst setup path
is an input port path, ``out_ready`` into ``u_compositor.store_fill[1]``, at +40.3 ps.

Before and after
================

Cells are counted in the final netlists, design cells without the spares. Power is at the peak
workload, leakage at the power check's corner. Slacks are the worst of every mode. Hold does not
depend on the period, and both grades' runs give the same hold figures, clock latency and skew.

.. list-table:: bkr_layer
   :header-rows: 1
   :widths: 40 14 14 18 14

   * - Figure
     - 1.3
     - 1.4
     - 1.5
     - Grade
   * - Placed cells
     - 23,628
     - 24,185
     - 24,096
     - both
   * - Design cells, spares apart
     - 23,418
     - 23,975
     - 23,886 (-0.4% on 1.4)
     - both
   * - Spare cells
     - 210
     - 210
     - 210
     - both
   * - Logic units
     - 20,021
     - 20,697
     - 20,691
     - both
   * - Clock tree cells
     - 305
     - 265
     - 265
     - both
   * - Setup buffers, functional
     - 2,317
     - 2,346
     - 2,337
     - both
   * - Slew and load buffers, functional
     - 73
     - 150
     - 140
     - both
   * - Wire length buffers, functional
     - 0
     - 0
     - 0
     - both
   * - Port buffers, functional
     - 153
     - 154
     - 154
     - both
   * - Functional hold repair, ECO included
     - 440
     - 196
     - 171
     - both
   * - Scan hold repair and latches, design's flops
     - 80
     - 94
     - 58
     - both
   * - Power at the workload
     - 80.20 mW
     - 80.33 mW
     - 80.16 mW
     - standard
   * - Power at the workload
     - --
     - 84.55 mW
     - 84.37 mW
     - fast
   * - Leakage
     - 2.11 mW
     - 2.11 mW
     - 2.10 mW
     - both
   * - Mean clock latency at SS
     - 231.1 ps
     - 226.3 ps
     - 225.5 ps
     - both
   * - Clock skew
     - 37.5 ps
     - 19.3 ps
     - 23.0 ps
     - both
   * - Worst setup at SS / FF
     - +72.7 / +260.5 ps
     - +114.1 / +285.1 ps
     - +82.1 / +279.8 ps
     - standard
   * - Worst setup at SS / FF
     - --
     - +72.3 / +243.4 ps
     - +40.3 / +238.1 ps
     - fast
   * - Worst hold at SS / FF
     - +13.8 / +6.9 ps
     - +22.3 / +10.9 ps
     - +33.0 / +12.0 ps
     - both
   * - SLVT share
     - 6.8%
     - 4.6%
     - 1.9%
     - both
   * - Utilization (project measure)
     - 56.1%
     - 56.3%
     - 56.2%
     - both

.. list-table:: bkr_top
   :header-rows: 1
   :widths: 40 14 14 18 14

   * - Figure
     - 1.3
     - 1.4
     - 1.5
     - Grade
   * - Placed cells
     - 29,756
     - 34,992
     - 30,067
     - both
   * - Design cells, spares apart
     - 29,392
     - 34,614
     - 29,675 (-14.3% on 1.4)
     - both
   * - Spare cells
     - 364
     - 378
     - 392
     - both
   * - Logic units
     - 25,715
     - 25,951
     - 25,959
     - both
   * - Clock tree cells
     - 461
     - 477
     - 623
     - both
   * - Setup buffers, functional
     - 2,112
     - 2,058
     - 2,088
     - both
   * - Slew and load buffers, functional
     - 45
     - 4,258
     - 58
     - both
   * - Wire length buffers, functional
     - 86
     - 434
     - 70
     - both
   * - Port buffers, functional
     - 107
     - 106
     - 106
     - both
   * - Functional hold repair, ECO included
     - 551
     - 523
     - 545
     - both
   * - Scan hold repair and latches, design's flops
     - 108
     - 139
     - 77
     - both
   * - Power at the workload
     - 360.35 mW
     - 361.26 mW
     - 360.53 mW
     - standard
   * - Power at the workload
     - --
     - 380.20 mW
     - 379.43 mW
     - fast
   * - Leakage
     - 1.10 mW
     - 1.15 mW
     - 1.11 mW
     - both
   * - Mean clock latency at SS
     - 430.9 ps
     - 411.2 ps
     - 430.7 ps
     - both
   * - Clock skew
     - 43.5 ps
     - 50.4 ps
     - 47.0 ps
     - both
   * - Balance gap at SS / FF
     - -1.4 / +2.4 ps
     - +0.1 / -0.0 ps
     - +1.7 / +0.9 ps
     - both
   * - Worst setup at SS / FF
     - +31.7 / +189.5 ps
     - +59.5 / +203.0 ps
     - +82.1 / +215.3 ps
     - standard
   * - Worst setup at SS / FF
     - --
     - +17.8 / +161.2 ps
     - +40.3 / +173.5 ps
     - fast
   * - Worst hold at SS / FF
     - +21.5 / +5.9 ps
     - +23.0 / +6.2 ps
     - +21.7 / +6.7 ps
     - both
   * - SLVT share
     - 6.9%
     - 13.7%
     - 8.1%
     - both
   * - Utilization (project measure)
     - 54.8%
     - 56.2%
     - 55.2%
     - both

The fast grade's power is the standard grade's workload run at 800 ps. Release 1.3 had no fast
grade, so its fast rows are empty. The utilization is the floorplan check's measure, read again
on each final layout by ``make figures`` (runs/figures.rst). The spare flops' scan hops are
counted apart and carry 15 hold cells and latches in the partition (release 1.4: 20) and 2 at the
top (release 1.4: 1).

Repair buffers by stage
=======================

Each slew and load repair now logs every buffer with its net and the limit that took it, or
"allowance" for a net that was over no limit before the repair. Release 1.4's stage logs have no
such lines. Its top's global route stage inserted 4,993 buffers on 4,078 nets on global route
estimates, a repair that release 1.5 no longer runs.

.. list-table::
   :header-rows: 1
   :widths: 22 16 28 34

   * - Stage
     - Level
     - Repair
     - Logged by cause
   * - detailed placement
     - ``bkr_layer``
     - placement
     - 217 buffers on 211 nets, 206 for allowance and 11 for slew, with 14 nets over a limit
       before the repair
   * - clock tree
     - ``bkr_layer``
     - test ports' trees
     - no buffer, with no net of ``scan_en`` or ``rst_n`` over a limit (146 nets free, 25,445
       held), and 138 cells kept from sizing
   * - global route
     - ``bkr_layer``
     - port buffers
     - not run, since no port was left without a buffer
   * - detailed placement
     - ``bkr_top``
     - placement
     - 693 buffers on 254 nets, 464 for allowance and 229 for slew, with 76 nets over a limit
       before the repair
   * - clock tree
     - ``bkr_top``
     - test ports' trees
     - no buffer, with no net of ``scan_en``, ``test_mode`` or ``rst_n`` over a limit (242 nets
       free, 30,763 held), and 239 cells kept from sizing
   * - global route
     - ``bkr_top``
     - port buffers
     - not run, since no port was left without a buffer

The top's placement stage reports:

.. code-block:: text

   placement: 76 nets over a limit before the repair
   placement: 464 buffers for allowance
   placement: 229 buffers for slew
   placement: 693 buffers on 254 nets

Not all of the placement repair's buffers survive the later stages. The top's netlist after
detailed placement holds 401 instances of that repair (304 named for slew and load, 97 for wire
length), and its final netlist holds 152 (82 and 70). The partition's final netlist holds 143
instances named for slew and load and none for wire length. The census puts them in these classes:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Census class
     - ``bkr_layer`` 1.4
     - ``bkr_layer`` 1.5
     - ``bkr_top`` 1.4
     - ``bkr_top`` 1.5
   * - Slew and load buffers, functional
     - 150
     - 140
     - 4,258
     - 58
   * - Wire length buffers, functional
     - 0
     - 0
     - 434
     - 70
   * - Slew and load buffers on scan paths
     - 4
     - 3
     - 452
     - 24
   * - Wire length buffers on scan paths
     - 0
     - 0
     - 0
     - 0
   * - Port buffers, functional and on scan paths
     - 154 and 7
     - 154 and 7
     - 106 and 20
     - 106 and 20
   * - Setup buffers, functional and on scan paths
     - 2,346 and 42
     - 2,337 and 45
     - 2,058 and 195
     - 2,088 and 103
   * - Hold buffers, functional, and of the ECO
     - 178 and 18
     - 162 and 9
     - 461 and 62
     - 513 and 32
   * - Hold buffers on scan paths, and of the ECO
     - 109 and 1
     - 69 and 0
     - 95 and 41
     - 58 and 17

The top's input port paths were repaired with the raised setup target at the clock tree stage and
twice at global route (``port setup margin: 20 ps on the input ports' paths``).

SLVT by step
============

``scripts/vt_mix.py --stages`` on the release 1.5 layouts, against release 1.4's clean build:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Stage
     - ``bkr_layer`` 1.4
     - ``bkr_layer`` 1.5
     - ``bkr_top`` 1.4
     - ``bkr_top`` 1.5
   * - 5_global_place
     - 7.0% (411 turned)
     - 7.0% (411)
     - 6.6% (641)
     - 7.3% (717)
   * - 6_detail_place
     - 7.8% (201)
     - 7.8% (201)
     - 6.3% (415)
     - 9.0% (812)
   * - 7_clock_tree
     - 1.9% (89)
     - 2.3% (87)
     - 8.4% (910)
     - 8.3% (472)
   * - 8_global_route
     - 4.6% (732)
     - 1.9% (111)
     - 13.8% (2,496)
     - 8.1% (4)
   * - 11_eco
     - 4.6% (1,101 of 24,185)
     - 1.9% (458 of 24,096)
     - 13.7% (4,805 of 34,992)
     - 8.1% (2,441 of 30,067)

The top's setup repairs on the global routes now change the cells of failing paths alone and
turned 4 cells SLVT, against 2,496 in release 1.4. The top's share peaks at detailed placement
(9.0%), where 812 cells were turned. On these layouts the whole runs read a worst setup at SS of
+82.1 ps (partition) and +82.1 ps (top) at 841.75 ps, and +40.3 and +40.3 ps at 800 ps.

Top clock skew
==============

The top's skew is 47.0 ps at SS in both top runs, against 50.4 ps in release 1.4, 43.5 ps in
release 1.3 and the aim of at most 45.3 ps. The aim is missed by 1.7 ps. The flow's own clock report
on the final layout gives 48.7 ps. The top's clock tree grew from 477 to 623 cells, because the
leaf delay buffers count with the clock tree.

The skew is set by the spread of the gated branches after routing. In the flow's clock report of
the final top at SS, the design's registers run from 391.6 to 440.3 ps about a mean of 417.2 ps
(spread 48.7 ps). The earliest are shadow-bound registers behind a clock gate that carries no
delay, and the latest are compositor registers on a gated leaf, each end about 25 ps from the
mean. At FF the same report gives a spread of 28.3 ps.

.. code-block:: text

   corner slow
     group                                sinks     least      mean      most    spread
     own registers                         7445     391.6     417.2     440.3      48.7

These changes were made, each with its effect on the flow's clock report at SS:

- Spare flops are hung after the port register moves, leaves emptied by the moves are removed,
  and a register's old leaf is timed again with the register on it before the register moves
  back (R63).
- The register tree is built for skew alone (62.4 to 51.4 ps).
- Leaves whose registers stand more than 15 ps ahead of the mean get a delay buffer sized to bring
  them within the port aim, and each shadow gate's delay is sized to bring its registers to the
  shadow registers' mean (51.4 to 48.7 ps, commit 80d1bfe).

Two trials were dropped. Moving every early register off light or emptied leaves made the spread
worse (49.0 and 51.2 ps against 45.3 ps), and a tighter skew bound for the tree builder gave the
same tree at 40 ps and a worse one (67.3 ps) at 35 ps. The balance gap after the balance step is
+1.7 ps at SS and +0.9 ps at FF.

Flat timing and macro pin timing
================================

Flat timing of both levels' netlists on their extracted wires passes in every mode at SS and FF
at both periods (``make flat-timing flat-timing-1250``): worst setup +82.1 ps at 841.75 ps and
+40.3 ps at 800 ps (functional mode at SS, inside a partition), worst hold +4.9 ps at FF, on
``in_data[37]`` into the parser (release 1.4: +73.5 ps, +31.7 ps and +6.2 ps). Macro pin timing,
with the macros' checks derated 10% (``make macro-timing macro-timing-1250``), passes at both
periods: worst hold +15.5 ps in the partition and +10.3 ps at the top at FF, setup at least
+155.5 ps at 841.75 ps and +113.7 ps at 800 ps (the partition's functional mode at SS; release 1.4:
+16.6, +11.4, +144.2 and +102.4 ps).

Drop of both levels
===================

The drop of both levels added at 1.25 times peak (``make ir-sum ir-sum-1250``) passes at both
grades: VDD 1.28% and VSS 2.33% at the standard grade's power, VDD 1.35% and VSS 2.45% at the fast
grade's (release 1.4: 1.27% / 2.39% and 1.33% / 2.52%).

Each level's own drop in the whole runs:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Drop, VDD / VSS
     - ``bkr_layer``
     - ``bkr_layer_1250``
     - ``bkr_top``
     - ``bkr_top_1250``
   * - Release 1.4
     - 0.57% / 0.63%
     - 0.60% / 0.66%
     - 0.44% / 1.29%
     - 0.46% / 1.35%
   * - Release 1.5
     - 0.57% / 0.58%
     - 0.60% / 0.61%
     - 0.45% / 1.28%
     - 0.48% / 1.35%

Size against the estimate
=========================

The requirements estimate about 116,000 cells, 25,000 in each partition and 16,000 at the top.
Counted as the size table counts them (placed cells, every partition counted):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - 1.3
     - 1.4
     - 1.5
   * - Partition, placed cells
     - 23,628
     - 24,185
     - 24,096
   * - Top, placed cells
     - 29,756
     - 34,992
     - 30,067
   * - Chip, 4 partitions and the top
     - 124,268 (+7.1%)
     - 131,732 (+13.6%)
     - 126,451 (+9.0%)

The partition is 3.6% under its estimate and the top is at 1.88 times its 16,000. The top's excess of
14,067 cells is more than the chip's whole excess of 10,451. Against release 1.4 the chip has 5,281
fewer cells, 4,925 of them at the top.

Aims
====

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Aim
     - Release 1.4
     - Release 1.5
     - State
   * - Whole runs the same at both grades
     - partition PASS, top OPEN on its DRC tool rows alone
     - partition PASS, top OPEN on its DRC tool rows alone
     - met
   * - Top design cells, spares apart, at most 30,274
     - 34,614
     - 29,675 (-14.3%)
     - met
   * - Partition design cells, spares apart, at most 23,975
     - 23,975
     - 23,886 (-0.4%)
     - met
   * - Top slew, load and wire length buffers at most 300
     - 4,258 + 434
     - 58 + 70
     - met
   * - Top SLVT share at most 10%
     - 13.7%
     - 8.1%
     - met
   * - Top skew at SS at most 45.3 ps
     - 50.4 ps
     - 47.0 ps
     - missed
   * - Partition scan hold repair and latches on the design's flops at most 82
     - 94
     - 58
     - met
   * - Top scan hold repair and latches on the design's flops at most 108
     - 139
     - 77
     - met
   * - Worst setup at 800 ps in the whole runs at least +10 ps
     - +72.3 and +17.8 ps
     - +40.3 and +40.3 ps
     - met
   * - Top power at most release 1.4's at each clock, with leakage
     - 361.26 and 380.20 mW, leakage 1.15 mW
     - 360.53 and 379.43 mW, leakage 1.11 mW
     - met
   * - Partition skew at most 32.6 ps, functional hold repair at most 200
     - 19.3 ps, 196
     - 23.0 ps, 171
     - met
   * - Top balance gap under 5 ps at SS and FF
     - +0.1 / -0.0 ps
     - +1.7 / +0.9 ps
     - met
   * - Top mean latency at most 430.9 ps
     - 411.2 ps
     - 430.7 ps
     - met
   * - Top functional hold repair under 749
     - 523
     - 545
     - met
   * - Drop sum of both levels within 3% per rail at both grades
     - 1.27% / 2.39% and 1.33% / 2.52%
     - 1.28% / 2.33% and 1.35% / 2.45%
     - met
   * - Flat timing and macro pin timing at 800 and 841.75 ps
     - both periods
     - both periods, every mode at SS and FF
     - met

Unchecked
=========

Flat timing, macro pin timing and the drop sum come from the clean checkout's make signoff of
commit 0c8b04f on the same layouts (the run record "Release 1.5 from a clean checkout"). The
repair traces give the cause that each buffer was inserted for, not whether a later stage kept it.
The sign-off runs give the top's skew alone, so the registers at its two ends are named from the
flow's analysis of the final layout. The census and the figures were made again from the clean
checkout's build and are the same.
