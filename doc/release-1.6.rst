=========================
Jyvaskyla-BKR release 1.6
=========================

Release 1.6 adds a derivative of the block for a chip whose slot for it is at most 270 um wide.
The derivative is the same ``bkr_top``, with release 1.5's RTL, ports, port budgets, mode files of
both grades, macros and margins, and with release 1.5's partition placed unchanged four times in
one column. Only its top is laid out again, once at 800 ps, and it is signed off at both grades
with the configurations ``bkr_top_narrow`` (1.188 GHz) and ``bkr_top_narrow_1250`` (1.25 GHz).
The released partition and top stay as they are: both rebuild byte for byte from this release's
commit, with release 1.5's figures.

What changed for you
====================

Nothing changes for a chip that uses the released top. For the narrow slot you take the
derivative's views from ``bkr_top_narrow/`` in the hand-off: its GDS, LEF, Liberty of three
corners, netlist, SPEF, both grades' mode files and its bump table. Its outline is 256.068 x
525.96 um (134,682 um2), about half as wide as tall, so the requirements' outline of about twice as
wide as tall stays the released top's. Its pins keep their edges but for ``clk``, which enters at
the middle of the west edge, and its bumps form a checkerboard in five columns (integration notes,
Narrow derivative). Its scan chains, registers and test access are the released top's.

Floorplan, grid and clock
=========================

The partitions stand in one column with their inputs facing the west strip and their sums facing
the east strip. Each pair faces its north edges across a 9.72 um channel, and a middle channel of
36 rows keeps the upper pair on the M4 tracks. The delay macros stand in one column along the east
edge. Each pad column carries both rails along its rows, so that M8 meets both rails at every
column and the edge term of the grid stays at 0.75 mV. The clock enters from the west and runs
along the middle channel, then on M7 over the partitions to each pair's channel, and each strip's
registers hang below a root of their own. The specification's section Narrow derivative derives
each figure, and the run record "Narrow floorplan, release 1.6" gives the trials.

The narrow top's flow keeps release 1.5's repair rules and tightens three margins where its
sign-off runs asked for it: the test ports' trees are built at a 35% slew margin with their wires
cut at 60 um and built once the register tree stands, since the tree builder moves the clock gates
whose test enables they drive, and the hold ECO keeps 16 ps, and 30 ps on paths from the
partitions' pins.

Sign-off
========

The derivative passes every check of its whole sign-off runs at both grades but DRC, which stays
open on the fault of the sign-off command known since release 1.2: the command draws no ring macro
pin inside the partitions' GDS, so it finds 5,688 M4.W.3 and 24 M4.S.2 markers there, and the
partition's own runs, which draw the pins, find none. ``make drc-macro-pins-narrow`` stands in for
it. Under the project's rules the derivative is therefore not signed off, as the released top is
not. The figures come from the build of a clean checkout of commit 3ecf18b (runs/clean-signoff-1.6.rst).

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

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
   * - Verdict
     - OPEN (DRC, tool)
     - OPEN (DRC, tool)
     - OPEN (DRC, tool)
     - OPEN (DRC, tool)
   * - Worst setup at SS
     - +82.1 ps
     - +40.3 ps
     - +66.3 ps
     - +24.5 ps
   * - Worst hold at FF
     - +6.7 ps
     - +6.7 ps
     - +8.9 ps
     - +8.9 ps
   * - Power at the workload
     - 360.53 mW
     - 379.43 mW
     - 360.95 mW
     - 379.87 mW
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
   * - Mean clock latency at SS
     - 430.7 ps
     - 430.7 ps
     - 434.3 ps
     - 434.3 ps
   * - Clock skew at SS
     - 47.0 ps
     - 47.0 ps
     - 64.7 ps
     - 64.7 ps
   * - Worst port register from the mean
     - 25.2 ps
     - 25.2 ps
     - 30.7 ps
     - 30.7 ps
   * - Die
     - 523.0 x 258.1 um
     - the same
     - 256.1 x 526.0 um
     - the same
   * - Placed cells
     - 30,067
     - the same
     - 35,605
     - the same

The drop of both levels added at 1.25 times peak (``make ir-sum-narrow ir-sum-narrow-1250``) passes
at both grades: VDD 1.83% and VSS 1.73% at the standard grade's power, VDD 1.93% and VSS 1.82% at
the fast grade's (released top: VSS 2.33% and 2.45%). The checkerboard bump map takes the worst
rail's drop at the workload from 1.28% to 0.89%.

Macro pin timing of the derivative's delay macros passes at both periods (``make
macro-timing-narrow macro-timing-narrow-1250``): hold at least +10.7 ps at FF, setup at least
+114.7 ps at 841.75 ps and +72.9 ps at 800 ps. Scan shift passes through all 20 chains of the final
netlists, and the bypass bench passes on the derivative's final netlist, whose BIST case fails
with bit 42 of a delay macro forced to 1 and to 0. The test ports' trees read at most 0.189 ns at
SS on the extracted wires (``make test-port-slew``).

Flat timing of the derivative with the partition's netlist (``make flat-timing-narrow
flat-timing-narrow-1250``) passes setup at both periods, +66.3 ps and +24.5 ps, and misses hold at
FF by 1.5 ps on ``out_ready`` to ``out_data[0]`` and by 0.9 ps to ``out_data[20]``. The whole runs
pass those paths, since they time the input ports from their own reference register, and flat
timing takes the reference from the registers of both levels. This is open, and the fix is a
larger port hold margin in the derivative's hold ECO.

The derivative's tables, cells by class, repair buffers by cause, SLVT by step and its aims, are in
runs/release-1.6.rst.
