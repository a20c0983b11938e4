=========================
Jyvaskyla-BKR release 1.3
=========================

Release 1.3 is a full-mask revision of both levels. The depth-of-field bypass, which release 1.2
made on the top in metal, is now part of the RTL, every spare cell is free again, and the clock
tree latency that the spare cells added in release 1.2 is removed at its cause. Both levels are
built again from the RTL. The partition's RTL and synthesized netlist are release 1.2's.

The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off command
but DRC, which stays open on the fault of the command known since release 1.0, with the project's
own check of the affected windows passing in its place. Under the project's rules the top is not
signed off. Every target of the requirements is met with the margins of release 1.1, and so is
every aim of the revision.

What changed for you
====================

The configuration register ``BYPASS`` at address 0x007 (data bit 0, reset value 0) is part of
every top from this release on. It works as in release 1.2's changed top: every output word of a
pixel whose stripe started with ``BYPASS`` set carries the sharp pixel's colour in place of the
composited one, and writing 0x007 sets no error bit. With ``BYPASS`` at 0 every output word is bit
for bit release 1.1's. The interface describes the register.

The die, the port budgets and the test access are those of release 1.2, but the pin placer put
most data pins at new positions along their edges, so take them from the pin list again. The spare
flops stay on the scan chains, 30 in each partition and 52 at the top, and chain 19 is now one flop
longer than chains 16 to 18 and inverting, so regenerate your scan patterns from the hand-off
netlist. The hand-off views are the top's own.

Release 1.2 stays buildable from its own commit, 1e442b5, with ``make signoff``. Its metal-only
change is the worked example in the integration notes (Spare cells and metal-only changes).

Clock trees
===========

The partition's tree gained a level above the clock gates in release 1.2. The builder's skew limit
of 20 ps was spent on the 35 to 39 ps that it keeps back for routing, so its levels followed small
changes of its input, such as the spare flops and the half-micron moves that their legalization
made. The limit is now 25 ps, from which the tree no longer depends on the spare flops, and the
spare flops hang on leaves after the tree is built, clear of its latest branch. At the top the limit
is 50 ps for the same reason.

The top's balance step changes one side only, tries each remedy at SS and at FF and keeps the one
with the smaller gap at its worse corner. The builder's own buffer on the trunk's turn is taken out
first. A buffer in front of each of the parser's shadow clock gates launches the copy of the
configuration into the active set later, which removed most of the top's hold repair. The run
record "Clock trees of release 1.3" gives the causes and the trials.

Before and after
================

Figures come from the whole sign-off runs of the release 1.3 layouts (built from commit 355a422)
and from ``make census``, against release 1.2's base and release 1.1. Design cells leave the
spares out. The power of the spare cells and of the bypass logic is taken from the same run's
instance power table, the partition's spares once for each of the four partitions.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - ``bkr_layer`` 1.1
     - ``bkr_layer`` 1.2
     - ``bkr_layer`` 1.3
     - ``bkr_top`` 1.1
     - ``bkr_top`` 1.2
     - ``bkr_top`` 1.3
   * - Placed cells
     - 23,425
     - 23,441
     - 23,628
     - 29,961
     - 31,033
     - 29,756
   * - Spare cells (flops)
     - none
     - 210 (30)
     - 210 (30)
     - none
     - 392 (56)
     - 364 (52)
   * - Design cells, spares apart
     - 23,425
     - 23,231
     - 23,418
     - 29,961
     - 30,641
     - 29,392
   * - Bypass logic
     - none
     - none
     - none
     - none
     - in spares (release 1.2's changed top)
     - 14 registers, 28 gates of their own
   * - Clock tree cells
     - 372
     - 380
     - 305
     - 500
     - 632
     - 461
   * - Hold repair, functional (ECO included)
     - 173
     - 154
     - 440
     - 695
     - 1,031
     - 551
   * - Hold repair on scan paths, and latches
     - 78 + 4
     - 116 + 4
     - 92 + 4
     - 176 + 4
     - 212 + 4
     - 105 + 4
   * - Setup repair, functional
     - 2,431
     - 2,315
     - 2,317
     - 2,088
     - 2,113
     - 2,112
   * - Power at the peak workload
     - 80.51 mW
     - 80.49 mW
     - 80.20 mW
     - 361.36 mW
     - 362.08 mW
     - 360.35 mW
   * - Of which spare cells
     - --
     - --
     - 22.5 uW
     - --
     - --
     - 53.2 uW own, 143.1 uW with the partitions'
   * - Of which bypass logic
     - --
     - --
     - --
     - --
     - --
     - 3.1 uW
   * - Leakage
     - 2.11 mW
     - 2.11 mW
     - 2.11 mW
     - 1.10 mW
     - 1.13 mW
     - 1.10 mW
   * - Clock network power
     - 2.78 mW
     - 2.77 mW
     - 2.45 mW
     - 3.33 mW
     - 3.89 mW
     - 3.53 mW
   * - Clock mean latency at SS, skew
     - 233.5 ps, 32.6 ps
     - 247.1 ps, 30.5 ps
     - 231.1 ps, 37.5 ps
     - 424.8 ps, 45.3 ps
     - 464.7 ps, 67.5 ps
     - 430.9 ps, 43.5 ps
   * - View's latest insertion at SS, FF
     - 239.0 ps, 158.9 ps
     - 256.6 ps, 164.1 ps
     - 242.7 ps, 162.5 ps
     - --
     - --
     - --
   * - Balance gap after the step at SS, FF
     - --
     - --
     - --
     - -1.4 ps at SS
     - +5.1 ps at SS
     - -1.4 ps, +2.4 ps
   * - Setup WNS at SS, at FF
     - +60.5 ps, +284.8 ps
     - +56.8 ps, +273.7 ps
     - +72.7 ps, +260.5 ps
     - +18.6 ps, +192.0 ps
     - +20.0 ps, +185.3 ps
     - +31.7 ps, +189.5 ps
   * - Hold WNS at SS, at FF
     - +9.1 ps, +8.1 ps
     - +26.7 ps, +9.1 ps
     - +13.8 ps, +6.9 ps
     - +23.4 ps, +5.3 ps
     - +18.2 ps, +5.5 ps
     - +21.5 ps, +5.9 ps
   * - Macro pins: worst hold at FF, least setup
     - +11.1 ps, --
     - +13.4 ps, --
     - +11.6 ps, +189.5 ps
     - +9.0 ps, +116.8 ps
     - +13.7 ps, +181.7 ps
     - +15.3 ps, +87.5 ps
   * - SLVT share of placed cells
     - 6.6%
     - 6.2%
     - 6.8%
     - 6.0%
     - 12.4%
     - 6.9%
   * - Utilization (sign-off measure)
     - 56.0%
     - 56.0%
     - 56.1%
     - 89.0%
     - 89.1%
     - 89.0%

The partition's functional hold repair nearly tripled. With the builder's skew limit at 25 ps,
the two clock gates of some ring banks sit on different branches, and the paths between them and
from the partition's input ports, which the hold ECO now keeps at 20 ps, take the cells. The
partition's clock power still fell by 0.32 mW, since the spare flops hang on gated leaves. At the
top the hold repair fell below release 1.1's, after the shadow gates' launch moved later.

Aims of the revision
====================

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Aim
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Partition mean clock latency at SS, within 3 ps of release 1.1's
     - 233.5 ps
     - 247.1 ps
     - 231.1 ps (met); the view's latest insertion 242.7 ps at SS and 162.5 ps at FF
   * - Gap after the balance step, under 5 ps at SS and at FF
     - 1.4 ps at SS
     - +5.1 ps at SS
     - -1.4 ps at SS, +2.4 ps at FF (met)
   * - Top mean clock latency at SS, within 10 ps of release 1.1's
     - 424.8 ps
     - 464.7 ps
     - 430.9 ps (met)
   * - Top clock skew, at most 45.3 ps
     - 45.3 ps
     - 67.5 ps
     - 43.5 ps (met)
   * - Top functional hold repair, ECO included, under 749
     - 695
     - 1,031
     - 551 (met)
   * - Partition scan hold repair and latches on the design's flops, at most 82
     - 78 + 4
     - 116 + 4
     - 76 + 4 (met); the spare flops' 55 hops carry 16 hold cells and no latch
   * - Top power, at most 361.36 mW plus the spare cells' and the bypass logic's
     - 361.36 mW
     - 362.08 mW
     - 360.35 mW against 361.51 mW (met); spare cells 143.1 uW, bypass logic 3.1 uW
   * - Top SLVT cells, the step that chose them found, at most 28%
     - 1,787 (6.0%)
     - 3,848 (12.4%)
     - 2,048 (6.9%) (met); release 1.2's came from its global route repair

The extra SLVT cells of release 1.2 were chosen by the top's global route setup repair, which sized
the whole design for one failing scan hop, a lockup latch 264 um from its load (run record "SLVT
cells of the top, 1.2"). The paths that it sized all had 55 ps or more of slack. Release 1.3 keeps
none of them: the lockup latch now stands beside its load, and the same step turned one cell.

Known limits
============

- DRC at the top stays a tool row: 6,342 M4.W.3 and 28 M4.S.2 markers on ring macro pins inside
  the partitions' GDS, which the sign-off command does not draw. ``make drc-macro-pins`` stands in.
- The partition's functional hold repair (440 cells) and clock skew (37.5 ps) are above release
  1.2's.
- The bypass bit is always 0 when BIST can start, so an OR of it onto the BIST data would pass every
  test (R37).
- Paths through the SRAM macros rest on their typical-only view.
