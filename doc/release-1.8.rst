=========================
Jyvaskyla-BKR release 1.8
=========================

Release 1.8 lays out both tops again with release 1.7's RTL, ports, constraints and floorplans.
The top's clock tree step and the hold ECO change, because release 1.7's layouts gave up figures
that the layouts before its RTL revision had reached. The partition's layout is release 1.5's
byte for byte, and both tops are signed off at both grades in one clean run (run record "Clean
sign-off, release 1.8").

What changed for you
====================

The ports, outlines, bumps, mode files, port budgets and pin positions of both tops are release
1.7's, and the interface and its behaviour are unchanged. The released top's registers see the
clock 18.9 ps later at SS than in release 1.7 (436.6 ps after the ``clk`` pin), so balance your
clock to the stripe reader and the upsampler on this release's insertion delay.

Clock tree and hold ECO
=======================

At the top, each delay macro takes ``clk`` from a buffer of its own, whose input taps the net of
the ungated tree that brings the macro nearest the mean arrival of the registers. That step judged
a tap on the macro alone, and in release 1.7's layout two of its buffers loaded the leaves of the
delay unit's read and command gates, whose registers came 54 and 35 ps after the mean. A tap now
counts as far off as it moves the tapped net's other loads, and a step after it moves any branch
more than 15 ps after the mean at SS to an earlier net of the ungated tree. A spare flop that no
leaf keeps ahead of the latest register stays on a leaf of fewer than 30 loads.

The narrow derivative's hold ECO keeps 16 ps because sign-off times its strips' long clock nets
later than the flow. Where every path under that margin starts on the endpoint's own leaf, launch
and capture share those nets, and the endpoint now keeps the released top's 8 ps, which takes about
1,000 scan hops off the repair. After the hold rounds the ECO swaps each SLVT cell off the clock
network back to LVT while the worst setup path through it keeps 30 ps at SS. The input ports'
paths keep 30 ps of hold, and one that is short of that margin alone gets a buffer while its
setup slack, the port setup margin counted, is at least 18 ps. Both tops' ECOs also take off the
hold cells of the repair before routing that the extracted wires do without on scan hops.

The run record "Top layouts again, release 1.8" gives each cause, the trials and the census of
each layout beside release 1.7's.

Layouts
=======

The partition is release 1.5's layout byte for byte (GDS sha256 ea74d2e0). Both tops are laid out
once from commit 5332b0d with release 1.7's floorplans and mode files, closed at 800 ps, and
signed off at both grades on that one layout each: the released top (GDS 7b0202e6) and the
narrow derivative (GDS 1607d1f5). The census of each, beside the layouts before release 1.7's
revision and release 1.7's own:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (census)
     - Before the revision
     - Release 1.7
     - Release 1.8
     - Aim
   * - ``bkr_top`` clock skew at SS
     - 47.0 ps
     - 70.7 ps
     - 41.3 ps
     - at most 47.0 ps
   * - ``bkr_top`` scan hold repair and latches on the design's flops
     - 77
     - 156
     - 163
     - at most 108
   * - Narrow top clock skew at SS
     - 64.7 ps
     - 67.3 ps
     - 69.3 ps
     - at most 64.7 ps
   * - Narrow top scan hold repair and latches on the design's flops
     - 1,889
     - 2,078
     - 385
     - at most 1,889
   * - Narrow top SLVT share
     - 8.8%
     - 10.2%
     - 3.7%
     - at most 10%
   * - ``bkr_top`` worst setup at SS, 841.75 / 800 ps
     - +82.1 / +40.3 ps
     - +83.9 / +42.2 ps
     - +76.2 / +34.4 ps
     - at least +10 ps at 800 ps
   * - ``bkr_top`` worst hold at FF
     - +6.7 ps
     - +6.3 ps
     - +5.4 ps
     - positive
   * - ``bkr_top`` mean latency at SS
     - 430.7 ps
     - 417.7 ps
     - 436.6 ps
     - at most 430.9 ps
   * - ``bkr_top`` functional hold repair, ECO included
     - 545
     - 660
     - 757
     - under 749
   * - Narrow top worst setup at SS, 841.75 / 800 ps
     - +66.3 / +24.5 ps
     - +60.0 / +18.2 ps
     - +50.8 / +9.0 ps
     - at least +10 ps at 800 ps

What is open
============

Two of the five figures are not restored. The released top's scan hold repair is 163 against
108: 93 of the 199 scan hops that carry a cell run from one of the parser's shadow registers to
another, and neither trial that tightened the shadow gates or the chain bands kept the skew and
the functional hold repair. The narrow derivative's skew is 69.3 ps against 64.7 ps, set by the
shadow registers and the BIST gate's registers late and the compositor's gated registers early,
with its strips' long clock nets and the hold ECO's moves adding to the tree stage's spread.
Three aims of release 1.5 that release 1.7's top met are missed: mean latency 436.6 ps against
430.9 ps, functional hold repair 757 against under 749 and design cells 30,344 against 30,274. The
narrow derivative's worst setup at 800 ps is +9.0 ps against its aim of +10 ps.

Each top stays SIGNOFF OPEN on its DRC tool row alone, as in releases 1.2 to 1.7, and the project's
check of every ring macro pin window stands in for it. The README lists the rest under What is
open.
