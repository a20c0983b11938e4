===========
Release 1.1
===========

Release 1.1 takes out the repair cells that release 1.0 carried for hold, at their cause, with
the RTL's function and every margin unchanged. The causes were found first on the 1.0 layouts
(run record "Causes of the repair buffers, release 1.0"). Most scan hold buffers served hops whose
capturing flop was clocked later than the launching one, because the chains were stitched by
location alone. Most functional hold buffers at the top were added on placement estimates right
after the tree, and the rest serve real skew between the top's own registers and the hold of the
west and east inputs.

Changes
=======

- The chains are ordered again once the clock tree stands, by the FF arrival of their clock
  leaves, from the latest to the earliest. Members and lengths stay as stitched. Each chain starts
  on an early flop and passes one lockup latch (``scan_lockup_N``) to its latest flop. No chain
  ends on a latch.
- Hold is repaired once, on the global routes, with the margins of release 1.0 (15 ps in the
  partition, 5 ps at the top). The repair on placement estimates after the tree is gone. The
  repair may use the kit's delay cells ``HB1xp67`` to ``HB4xp67``.
- The hold ECO on the routed database is unchanged (8 ps). It adds nothing in the partition and
  124 buffers at the top, so the top keeps its frozen check and the partition stays
  without one (R29).
- The clock gate wrapper stops a four-state simulation on an unknown enable or reset after its
  first reset (R28). The netlists are unchanged by it.
- The chain tracer, the floorplan check and the scan report pass lockup latches, and both
  sign-off configurations allow them (R27).

Runs
====

Each row is a build of the flow on this machine with eight threads. Cell counts and the flow's
own slack come from the stage reports of ``11_eco``, and scan hold cells are those on the way from
one scan flop's QN to the next one's SI.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 36

   * - Build
     - Partition cells
     - Top cells
     - Scan hold cells (partition / top)
     - Result
   * - release 1.0
     - 24,309
     - 33,981
     - 754 / 2,446
     - the baseline
   * - chains by leaf arrival, hold repair as at 1.0
     - 23,506
     - --
     - 83 / --
     - the first flop of each chain took the latest clock, and its hop from ``scan_in`` needed
       five or six buffers
   * - lockup latch, hold repaired at global route only
     - 23,339
     - --
     - 82 / --
     - 78 single cells on hops under the partition's 15 ps margin remain
   * - top chains by arrival alone
     - --
     - --
     - --
     - global route failed (GRT-0116): 535 mm of wire, 142% demand in the west strip
   * - top leaves within 5 ps taken nearest first
     - --
     - 31,667
     - -- / 330
     - 443 mm of wire, below release 1.0's 457 mm; hops rose by up to the band
   * - band of 2 ps
     - --
     - 31,480
     - -- / 262
     - the latch stood at the earliest flop, far from the latest, and its half-period path
       missed setup by 6.1 ps in the flow's view, where ``scan_en`` is free
   * - delay cells in hold repair (trial on copies)
     - --
     - --
     - --
     - the top's hold repair at global route fell from 1,975 to 1,585 cells; a tree skew limit of
       15 ps in place of 30 ps changed nothing, since the built tree had 14.9 ps
   * - latch near the latest flop, leaves of the partition from earliest flop to latest
     - 23,422
     - 30,333
     - 78 / 173
     - first whole sign-off run failed equivalence (below)
   * - release 1.1, commit 898775f
     - 23,425
     - 29,961
     - 78 / 176
     - partition SIGNOFF PASS, top SIGNOFF OPEN on the DRC tool row alone

The first whole sign-off run of the partition on the clean checkout of commit 7e67a06 failed
equivalence, the RTL check and gate simulation:

.. code-block:: text

   fail registers: 8 of 3829 registers' next states differ from the synthesised netlist:
     g_bank[13].u_bank.sum[41], g_bank[13].u_bank.sum[42], ... and 3 more
   fail macros: 1 of 1200 macro inputs differ from the synthesised netlist:
     g_bank[13].u_bank.u_sram.u_macro/wd_in[41]
   fail final/test=workload: ... mismatch at output word 3329 (row 13, column 1)

The chain order script walks back from ``scan_out`` to the last flop's output to find the pin
that it moves to the new last flop. On that chain the walk passed a buffer that also drove the
old last flop's functional loads, so those loads moved with it. The walk now stops at the first
net that has other loads. The flow's own stage reports and the scan shift run could not see this,
since both passed. Equivalence and the RTL check then passed at both levels, and the run was
stopped and started again from the fixed commit.

Scan hops
=========

The hop sample of the 1.0 record was taken again on the release 1.1 layouts with
``make hold-causes HOLD_CAUSES_OUT=build/hold_causes_11``.

The flop figures at FF are those of release 1.0: clock to QN with the early derate has a median
of 33.0 ps in the partition and 31.5 ps at the top, the scan input's hold check 5.0 and 6.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Hops
     - Partition
     - Top
   * - on one leaf
     - 3,457, 49 with a hold cell; without cells 44 under 15 ps, none under 8 ps
     - 6,819, none with a hold cell; without cells 579 under 15 ps, none under 8 ps
   * - across leaves
     - 366, 30 with a hold cell; without cells 33 under 15 ps, none under 8 ps
     - 553, 176 with a hold cell; without cells 154 under 8 ps, 5 under 0 ps
   * - through a lockup latch
     - 4, none with a hold cell
     - 4, none with a hold cell

At the top every hop that keeps a hold cell crosses leaves, with 7 to 30 ps between the capturing
and the launching clock. Those are the hops inside a band of 2 ps whose leaves' own spread adds
to the band, and hops between a band's last leaf and the next band's first. A sample from the
analysis:

.. code-block:: text

   launch                        capture                         launch  capture  skew  cells  slack  bare
   u_compositor.digit[6]         second_sum_data[174]            247.4   278.0    8.8   1      16.8   4.4
   u_parser.shadow_ramp_exp[19]  u_parser.shadow_def_exp[23]     232.7   270.5    10.2  1      18.6   6.7
   u_evaluator.side_early[23]    u_evaluator.ramp_coef[343]      238.5   271.5    11.2  1      14.8   3.6

The rule of the specification holds at the real margins: no hop on one leaf falls under 8 ps at
either level, and at the top 29 of the 105 hops with 7 to 10 ps between their clocks do.

Before and after
================

Figures from ``make census CENSUS_BEFORE=runs/baseline-1.0.csv`` on the release 1.1 layouts and
their whole sign-off runs (``runs/census-1.1.csv``).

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
   :widths: 40 30 30

   * - Aim
     - Best figure
     - State
   * - scan hold cells and latches under 10% of 1.0's, partition (75)
     - 78 cells and 4 latches, 82 (10.9%)
     - missed
   * - the same at the top (244)
     - 176 cells and 4 latches, 180 (7.4%)
     - met
   * - the top's functional hold cells under a third of 1.0's (748)
     - 695 (30.9%)
     - met
   * - placed cells at least 4,000 fewer
     - 4 x 23,425 + 29,961 = 123,661, 7,556 fewer
     - met
   * - the top's power at the peak workload under 361.47 mW
     - 361.36 mW
     - met, by 0.11 mW
   * - every 1.0 check passes again
     - partition SIGNOFF PASS; top SIGNOFF OPEN on its DRC tool row alone; the project's own
       checks in the run record "Release 1.1 from a clean checkout"
     - met

The partition's aim is limited by its hold repair margin of 15 ps, which release 1.1 keeps. Of its
79 hops with a hold cell, every one keeps 8 ps without it and only 17 keep 15 ps, so the cells
serve the margin, not the ECO's 8 ps. Ordering cannot lift a same-leaf hop, which keeps 15 to
20 ps at best (least 9.0 ps bare here): 49 of the 79 are hops on one leaf. The power aim is met
only narrowly. The top's own cells draw 0.39 mW less, and each partition 0.07 mW more, because
its scan wires are longer: ordered by arrival inside a leaf, a chain crosses the leaf more often
than one ordered by place, and the flops' outputs carry more wire.

What was not done
=================

- No clock gate was added. The nine ungated register groups of over 64 flops are listed in the
  run record "Clock gating at release 1.0", each with its enable or reason. Their estimated
  saving is 3.1 mW, under 1% of the block's power, and each gate would add a gated branch to the
  top's tree, whose skew is the main cause of its remaining hold cells.
- The setup buffers were read (run record "Causes of the repair buffers, release 1.0"), and no
  setup repair setting changed. A trial took 121 buffers off the partition and 486 off the top
  with setup still met at SS, but that trial checked neither hold at FF nor the test modes, so
  it is not in the flow.
- The top's register-to-register hold comes from the 5% derate on the parts of a 300 ps tree at
  FF that two registers do not share. The tree builder balances the tree to 14.9 ps, and no
  setting of its skew limit moved the figure.
