=========================
Jyvaskyla-BKR release 1.4
=========================

Release 1.4 adds a faster speed grade of the same block. Each level is laid out once, closed at
800 ps, and signed off twice on that layout: at the standard grade, 1.188 GHz, with the limits of
the requirements, and at the fast grade, 1.25 GHz, with the project's own limits, which equal the
standard grade's but for the clock period and the macros' power estimates. A part that passes the
fast grade's test can be sold at either grade. The function, the ports, the macros, the outline,
the spare cells and every margin are release 1.3's, and so is the RTL.

What changed for you
====================

The fast grade runs ``clk`` at 800 ps in the functional and memory test modes, 156.25 Mpixel/s at
8 cycles a pixel. Scan shift stays at 250 MHz and ``tck`` at 50 MHz. Time the block with the mode
files of the grade that you use: the hand-off carries both grades' three mode files, and a fast
file differs from its standard file in the ``clk`` period and in the bounds written as one period
(the reset bound and the ``clk``/``tck`` crossing bounds). The port budgets are absolute and the
same at both grades, so the block keeps 41.75 ps less inside each port at the fast grade. The
integration notes give both grades' clocks, budgets and bounds.

The die, the pins' edges and the test access are release 1.3's. The layouts are new, so take the
pin positions from the pin list again and regenerate your scan patterns from the hand-off netlist.

Release 1.3 stays buildable from its own commit, 33f30a7 (layouts from 355a422), with ``make
signoff``.

Closure at 800 ps
=================

Both levels are synthesized, placed and routed against the fast grade's constraints with the
flow's margins unchanged. The partition met 800 ps with room at every stage. The top's one class
under the margin at global route, from ``out_ready`` into the compositor's output and store
registers, came from a hold delay cell on out_ready's shared logic, placed there for store registers
that the tree clocked late. Port registers are now held within 10 ps of the mean arrival at SS and
at FF, and global route repairs setup once more after its hold and slew repairs. No RTL change was
needed. The run record "Closing the 1.25 GHz grade, 1.4" gives the paths before and after each
step.

Clock trees
===========

The ring macros of the partition have a clock tree of their own from the clock port, and each
hangs on its leaf or on a short chain from it. In release 1.3 their chains tapped the register tree
after it had been balanced, which made the registers later and widened their spread. The register
tree now stays as the tree builder made it. The buffers that drive the north banks' clock pins
stand 8 um below the core's top edge, where the supply rails are fed poorly. The top keeps release
1.3's balance step and bounds.

Sign-off
========

The partition passes its whole sign-off at both grades. The top passes every check but DRC at
both grades, which stays open on the fault of the sign-off command known since release 1.0, with
the project's own check of the affected windows passing in its place. Under the project's rules
the top is not signed off. Every target of the requirements is met with release 1.3's margins.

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
     - +114.1 ps
     - +72.3 ps
     - +59.5 ps
     - +17.8 ps
   * - Worst hold at FF
     - +10.9 ps
     - +10.9 ps
     - +6.2 ps
     - +6.2 ps
   * - Power at the workload
     - 80.33 mW
     - 84.55 mW
     - 361.26 mW
     - 380.20 mW
   * - Drop, VDD / VSS
     - 0.57% / 0.63%
     - 0.60% / 0.66%
     - 0.44% / 1.29%
     - 0.46% / 1.35%

The drop of both levels added at 1.25 times peak power is 1.27% on VDD and 2.39% on VSS at the
standard grade, and 1.33% and 2.52% at the fast grade, against 3%. Each grade's top counts its own
grade's partition run. The run record "Release 1.4" has the before-and-after tables against
release 1.3.

Aims
====

.. list-table::
   :header-rows: 1
   :widths: 40 25 25 10

   * - Aim
     - Release 1.3
     - Release 1.4
     - State
   * - Whole sign-off runs the same at both grades
     - standard grade only
     - partition PASS, top OPEN on DRC alone, at both
     - met
   * - Flat timing and macro pin timing at 800 and 841.75 ps
     - 841.75 ps
     - both periods, every mode at SS and FF
     - met
   * - Design cells, spares apart, at most 3% more
     - 23,418 and 29,392
     - 23,975 (+2.4%) and 34,614 (+17.8%)
     - top missed
   * - Top power at most 2% more at 1.188 GHz
     - 360.35 mW
     - 361.26 mW (+0.3%); 380.20 mW at 1.25 GHz
     - met
   * - SLVT share at most 28%
     - 6.8% and 6.9%
     - 4.6% and 13.7%, chosen at global route
     - met
   * - Partition skew at most 32.6 ps, functional hold repair at most 200
     - 37.5 ps, 440
     - 19.3 ps, 196
     - met
   * - Top skew at most 45.3 ps, gap under 5 ps, latency at most 430.9 ps
     - 43.5 ps; -1.4 / +2.4 ps; 430.9 ps
     - 50.4 ps; +0.1 / -0.0 ps; 411.2 ps
     - skew missed
   * - Top functional hold repair under 749
     - 551
     - 523
     - met

The two misses come from the top's layout. The slew repair that global route runs with the test
ports free, added for the partition, buffered 4,078 nets of the top on their global routes; a
trial with placement estimates for that repair kept the top at 29,889 cells but came too late for
the release layouts. The cause of the top's skew was not analysed. Both stay open for the next
revision of the top.

Known limits
============

The limits of release 1.3 stand: the top's DRC rests on the project's own check of the ring
macro windows, the sign-off DRC samples windows, the SRAM paths rest on a typical-only view, and a
fault that ORs the bypass bit onto the BIST data would pass every test (R37). The fast grade's
limits are the project's own and not locked: ``make grade-limits`` holds them to the locked limits.
