=========================
Jyvaskyla-BKR release 1.5
=========================

Release 1.5 is the same block at the same two speed grades as release 1.4, laid out again to
recover the area that the fast grade cost. Each level is laid out once, closed at 800 ps, and
signed off at both grades: at 1.188 GHz with the limits of the requirements and at 1.25 GHz with
the project's own limits. The RTL, the ports, the macros, the outline, the spare cells, the mode
files and every margin are release 1.4's. Only the layout flow changed.

What changed for you
====================

Nothing changes at the block's boundary. The clocks, the port budgets and the mode files of both
grades are release 1.4's, so the integration notes still apply. The layouts are new, so take the
pin positions from the pin list again and regenerate your scan patterns from the hand-off netlist,
since the top's scan chains are ordered differently.

The top has 4,939 fewer design cells than in release 1.4 and takes 0.73 mW less power at
1.188 GHz and 0.76 mW less at 1.25 GHz.

Release 1.4 stays buildable from its own commit, 2c49ac2, with ``make signoff``.

Repairs
=======

Release 1.4's top carried 4,993 buffers that a slew repair on global route estimates had put on
4,078 nets. No net was over a limit on that estimate, which reads within 2% of the extracted wires
at the median. That repair is gone. Every net is repaired at placement as in release 1.3, and the
trees of the test ports (scan enable, test reset and, at the top, test mode) are built at the clock
tree stage with a 15% slew margin and then kept from sizing. You can check those trees with ``make
test-port-slew``, which reports the worst extracted slew of each tree at SS and FF against 0.32 ns.
Every slew and load repair now logs each buffer with its net and the limit that took it.

The top's setup repairs on the global routes change the cells of failing paths alone, which keeps
the top's SLVT share at 8.1%. The top's input port paths are repaired to 20 ps over the setup
margin, because sign-off times them from a reference register that stood 10.1 ps later than the
flow's on release 1.4's wires.

Clock trees and scan
====================

The top's spare flops are hung after the port register moves, leaves that the moves empty are
removed, and a register's old leaf is timed again before the register moves back. The top's
register tree is built for skew alone. Leaves that stand more than 15 ps ahead of the mean get a
delay buffer, and each shadow gate's delay is sized to bring its registers to the shadow registers'
mean.

The top's scan chains take, within a 6 ps band of clock arrival, the leaf that shares the most
clock path with the leaf just left. The partition keeps its order, and its repairs from the clock
tree on leave the SDFHx4 scan flop out, whose short clock-to-output left same-leaf scan hops inside
the hold margin.

Sign-off
========

The partition passes its whole sign-off at both grades. The top passes every check but DRC at
both grades, which stays open on the fault of the sign-off command known since release 1.2, with
``make drc-macro-pins`` standing in for it on the ring macro windows. Under the project's rules the
top is not signed off. The figures are from the whole runs of the release 1.5 layouts (commit
80d1bfe).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``bkr_layer``
     - ``bkr_layer_1250``
     - ``bkr_top``
     - ``bkr_top_1250``
   * - ``clk`` period
     - 841.75 ps
     - 800 ps
     - 841.75 ps
     - 800 ps
   * - Verdict
     - PASS
     - PASS
     - OPEN (DRC, tool)
     - OPEN (DRC, tool)
   * - Worst setup at SS
     - +82.1 ps
     - +40.3 ps
     - +82.1 ps
     - +40.3 ps
   * - Worst hold at FF
     - +12.0 ps
     - +12.0 ps
     - +6.7 ps
     - +6.7 ps
   * - Power at the workload
     - 80.16 mW
     - 84.37 mW
     - 360.53 mW
     - 379.43 mW
   * - Leakage
     - 2.10 mW
     - 2.10 mW
     - 1.11 mW
     - 1.11 mW
   * - Drop, VDD / VSS
     - 0.57% / 0.58%
     - 0.60% / 0.61%
     - 0.45% / 1.28%
     - 0.48% / 1.35%

The drop of both levels added at 1.25 times peak (``make ir-sum ir-sum-1250``) passes at both
grades: VDD 1.28% and VSS 2.33% at the standard grade's power, VDD 1.35% and VSS 2.45% at the fast
grade's (release 1.4: 1.27% / 2.39% and 1.33% / 2.52%).

Flat timing of both levels' netlists on their extracted wires passes in every mode at SS and FF
at both periods (``make flat-timing flat-timing-1250``): worst setup +82.1 ps at 841.75 ps and
+40.3 ps at 800 ps (functional mode at SS, inside a partition), worst hold +4.9 ps at FF, on
``in_data[37]`` into the parser (release 1.4: +73.5 ps, +31.7 ps and +6.2 ps). Macro pin timing,
with the macros' checks derated 10% (``make macro-timing macro-timing-1250``), passes at both
periods: worst hold +15.5 ps in the partition and +10.3 ps at the top at FF, setup at least
+155.5 ps at 841.75 ps and +113.7 ps at 800 ps (the partition's functional mode at SS; release 1.4:
+16.6, +11.4, +144.2 and +102.4 ps).

The run record "Release 1.5" has the before-and-after tables against releases 1.3 and 1.4, the
repairs by stage and cause and the SLVT share by step.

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

The top's skew is the one miss. Its best figure is 47.0 ps in both top runs (48.7 ps in the
flow's own clock report), down from 50.4 ps. What limits it is the spread of the gated branches
after routing. The earliest registers are shadow-bound registers behind a clock gate that carries
no delay, and the latest are compositor registers on a gated leaf, each about 25 ps from the mean.
Three changes brought the skew down, namely the handling of spare flops and emptied leaves in the
port register step (R63), a register tree built for skew alone, and delay buffers on early leaves
with shadow gate delays sized to the shadow registers' mean. Moving every early register off light leaves and a
tighter skew bound for the tree builder both made it worse. The run record "Release 1.5" gives the
figures of each step.

Size
====

The requirements estimate about 116,000 cells, 25,000 in each partition and 16,000 at the top.
Release 1.5 places 24,096 cells in each partition and 30,067 at the top, 126,451 in all, which
is 9.0% over the estimate (release 1.4: 131,732, 13.6% over). The partition is 3.6% under its
estimate and the top is at 1.88 times its 16,000, so the top's excess of 14,067 cells is more than
the chip's whole excess of 10,451. Against release 1.4 the chip has 5,281 fewer cells, 4,925 of
them at the top. The cells are counted as the size table counts them, placed cells with every
partition counted.

Known limits
============

The limits of release 1.4 stand: the top's DRC rests on the project's own check of the ring macro
windows, the sign-off DRC samples windows, the SRAM paths rest on a typical-only view, a fault that
ORs the bypass bit onto the BIST data would pass every test (R37), and the fast grade's limits are
the project's own, held to the locked limits by ``make grade-limits``.
