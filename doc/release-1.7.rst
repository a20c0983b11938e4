=========================
Jyvaskyla-BKR release 1.7
=========================

Release 1.7 revises the top's RTL at three places where a port or a crossing could take or show a
value that the logic behind it was changing. The partition's RTL is release 1.5's, and its layout
rebuilds byte for byte. Both tops, the released ``bkr_top`` and the narrow derivative of release
1.6, are laid out once from this release's commit and signed off at both grades in one clean run.

What changed for you
====================

The ports, outlines, bumps, mode files and port budgets of both tops are release 1.6's. The pin
placer moved some stream, test and scan pins along their edges, so take the positions from the pin
lists of this release. Three behaviours at the ports change, and the interface and the
integration notes give each:

* After ``rst_n`` falls, the last rising ``clk`` edge that can take a word is the 3rd (the 1st in
  ``test_mode``). ``in_ready`` is low after that edge and ``out_valid`` after the next. A word
  offered later waits for the end of the reset. Release 1.6 could take a word at the 4th edge (the
  2nd in ``test_mode``) and lose it in the parser's reset.
* The TAP loads the select bits of ``BIST_CTRL`` only at an Update-DR that finds the start bit 0.
  Select bits written while start is 1 are ignored, and ``BIST_CTRL`` captures the select of the
  run. To change the select, write start 0 and then the new select with start 1.
* A controller's done appears at Capture-DR within five ``tck`` periods of being set, against three.
  After ``rst_n``, a capture of ``BIST_STATUS`` shows each controller's whole status from before
  the reset or zero, and both status registers read zero from the third rising ``tck`` edge after
  ``rst_n`` rises.

The run record "Top revision, release 1.7" gives each defect's failing case, its cause and the
test that now covers it. ``make signoff`` and continuous integration run the four-state
simulation (``make xprop``) and the new crossing bench (``make crossing-bench``).

Layouts
=======

The partition is release 1.5's layout byte for byte (GDS sha256 ea74d2e0). Both tops are laid out
once from commit efb0177 with release 1.6's flow, floorplans, margins and mode files, closed at
800 ps, and signed off at both grades on that one layout each: the released top (GDS b5928bd8)
and the narrow derivative (GDS 8e7be01b). The narrow top's ECO on the routed database also sizes
up each buffer or inverter that drives a pin whose extracted slew at SS is over 250 ps, because
sign-off read one 175 um M7 net of its west strip at 0.324 ns where the flow's extraction read
0.267 ns. In release 1.7's layout that step turned one BUFx3 into a BUFx4. The released levels set
no such limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.5 top
     - Release 1.7 top
     - Release 1.7 derivative
   * - Placed cells
     - 30,067
     - 30,665
     - 34,657
   * - Design cells, spares apart
     - 29,675
     - 30,259
     - 34,251
   * - Functional hold repair, ECO included
     - 545
     - 660
     - 2,249
   * - Scan hold repair and latches on the design's flops
     - 77
     - 156
     - 2,078
   * - SLVT share
     - 8.1%
     - 8.8%
     - 10.2%
   * - Mean clock latency at SS
     - 430.7 ps
     - 417.7 ps
     - 404.3 ps
   * - Clock skew at SS
     - 47.0 ps
     - 70.7 ps
     - 67.3 ps
   * - Worst port register from the mean
     - 25.2 ps
     - 14.0 ps
     - 27.5 ps

The released top's skew rose from 47.0 to 70.7 ps, and its scan hold repair from 77 to 156. Its
latest sinks are the delay unit's read registers beside the delay macros, and the cause of their
late leaf has not been traced. Both are aims of release 1.5 and no limit of the requirements, and
the whole runs pass setup and hold on this tree. The derivative's release 1.6 aims that were missed
stay missed (README, What is open).

Sign-off
========

Each top's whole sign-off runs give SIGNOFF OPEN at both grades on DRC alone, the fault of the
sign-off command known since release 1.2, and the partition's give SIGNOFF PASS. Every other check
passes, and so do the project's own: flat timing and macro pin timing at both periods, the drop
sums, scan shift, the floorplan checks, the test port slew, the macro pin DRC stand-ins, the bypass
bench and its stuck runs on both tops' final netlists, the four-state run and the crossing bench.
The run record "Clean sign-off, release 1.7" gives each step of the clean run.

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
     - +83.9 ps
     - +42.2 ps
     - +60.0 ps
     - +18.2 ps
   * - Worst hold at FF
     - +6.3 ps
     - +6.3 ps
     - +10.5 ps
     - +10.5 ps
   * - Power at the workload
     - 360.35 mW
     - 379.24 mW
     - 360.61 mW
     - 379.51 mW
   * - Leakage
     - 1.11 mW
     - 1.11 mW
     - 1.13 mW
     - 1.13 mW
   * - Drop, VDD / VSS
     - 0.53% / 1.28%
     - 0.56% / 1.35%
     - 0.97% / 0.73%
     - 1.02% / 0.77%
   * - Drop sum of both levels at 1.25 x peak, VDD / VSS
     - 1.38% / 2.33%
     - 1.45% / 2.45%
     - 1.93% / 1.64%
     - 2.03% / 1.73%
   * - DRC markers beyond the stock rules (tool)
     - 6,316 M4.W.3, 28 M4.S.2
     - the same
     - 6,153 M4.W.3, 24 M4.S.2
     - the same
