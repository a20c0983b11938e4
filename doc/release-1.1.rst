=========================
Jyvaskyla-BKR release 1.1
=========================

Release 1.1 is release 1.0 with the layout's repair cells taken out at their cause: the same RTL
function, ports, cycle behaviour and margins, with 123,661 placed cells in place of 131,217.
Its layouts were built from commit 898775f, and the clean rebuild that reproduced them is
recorded in the run record "Release 1.1 from a clean checkout".

The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off command but
DRC, which stays open on the same fault of the command as in release 1.0, with the project's own
check of the affected windows passing in its place. Under the project's rules the top is
therefore not signed off.

What changed
============

The scan chains are ordered again after the clock tree is built, so that no hop is captured on a
clock much later than the one that launches it. Each chain keeps its members and length, starts on
an early flop and passes one lockup latch (``scan_lockup_N``, ``DLLx1_ASAP7_75t_L``) to its latest
flop. The chains are longer in wire but need almost no hold cells. Hold is repaired once, on
global routes, and may use the kit's delay cells. The clock gate wrapper now stops a four-state
simulation on an unknown enable or reset. The specification describes each change, and the
design review lists them as R26 to R33.

Nothing changes for you at the ports. The pin list, the port budgets, the latency of 18 cycles
from a ring read to the east port and the test access are those of release 1.0. Your scan
pattern generator must know the lockup latch of each chain: it adds no shift cycle and no
inversion, and it is transparent while ``clk`` is low.

Before and after
================

The figures come from ``make census`` on the release 1.1 layouts and their whole sign-off runs,
against the release 1.0 baseline. Hold cells include the delay cells and the ECO's buffers.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Figure
     - Partition 1.0
     - Partition 1.1
     - Top 1.0
     - Top 1.1
   * - placed cells
     - 24,309
     - 23,425
     - 33,981
     - 29,961
   * - hold cells on functional paths, ECO included
     - 307
     - 173
     - 2,246
     - 695
   * - hold cells on scan paths, ECO included
     - 754
     - 78
     - 2,446
     - 176
   * - lockup latches
     - 0
     - 4
     - 0
     - 4
   * - setup buffers, functional paths
     - 2,480
     - 2,431
     - 2,082
     - 2,088
   * - setup buffers, scan paths
     - 48
     - 8
     - 41
     - 132
   * - clock tree cells
     - 372
     - 372
     - 588
     - 500
   * - mean clock latency at SS (ps)
     - 234.3
     - 233.5
     - 424.5
     - 424.8
   * - clock skew (ps)
     - 37.4
     - 32.6
     - 59.1
     - 45.3
   * - power at the peak workload (mW)
     - 80.44
     - 80.51
     - 361.47
     - 361.36
   * - clock network power (mW)
     - 2.77
     - 2.78
     - 3.63
     - 3.33
   * - leakage power (mW)
     - 2.11
     - 2.11
     - 1.09
     - 1.10
   * - worst setup slack at SS (ps)
     - 80.6
     - 60.5
     - 24.4
     - 18.6
   * - worst setup slack at FF (ps)
     - 292.8
     - 284.8
     - 200.7
     - 192.0
   * - worst hold slack at SS (ps)
     - 25.3
     - 9.1
     - 15.5
     - 23.4
   * - worst hold slack at FF (ps)
     - 7.9
     - 8.1
     - 7.0
     - 5.3


Aims
====

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Aim
     - Figure
     - State
   * - scan hold cells and latches under 10% of 1.0's, partition
     - 78 + 4 latches = 82 of 754 (10.9%)
     - missed
   * - the same at the top
     - 176 + 4 latches = 180 of 2,446 (7.4%)
     - met
   * - the top's functional hold cells under a third of 1.0's
     - 695 of 2,246 (30.9%)
     - met
   * - placed cells at least 4,000 fewer
     - 123,661 against 131,217, 7,556 fewer
     - met
   * - the top's power at the peak workload under 1.0's 361.47 mW
     - 361.36 mW
     - met

The partition keeps its hold repair margin of 15 ps, and a scan hop on one clock leaf keeps only
15 to 20 ps. Of its 79 hops with a hold cell, every one keeps 8 ps without it, and only 17 keep
15 ps. The power aim is met by 0.11 mW only: the top's own cells draw 0.39 mW less, while each
partition draws 0.07 mW more, because its chains, ordered by arrival inside each leaf, carry
more wire on the flops' outputs.

Deliverables
============

``make handoff`` builds the same set of views as in release 1.0 into ``build/handoff``, and
runs/handoff-manifest.txt lists every file with its size and checksum.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Reason
   * - ``bkr_top:drc``
     - A fault of the sign-off command, as in release 1.0: it draws a black-box macro's LEF pins
       only at the level that places it, so at the top every M4 via and route end on a ring macro
       pin inside a partition stands alone (6,284 M4.W.3 and 28 M4.S.2 markers in the release 1.1
       run). ``make drc-macro-pins`` draws the pins and checks every such window.
   * - partition scan hold aim
     - Missed by 7 cells, because the partition's hold repair margin of 15 ps stays.
   * - ungated register groups
     - Nine groups of over 64 flops stay without a clock gate, each listed with its enable or
       reason in the run record "Clock gating at release 1.0".
