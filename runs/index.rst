====
Runs
====

Each row is one run that decided something. Figures are from the run's own reports, at the SS
corner unless the row says otherwise. Slacks are in ps. A dash means the run did not reach the
stage that gives the figure. The record named in the last column has the paths, the cause and the
fix that followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - bkr_layer
     - 7727575
     - synthesis (estimate)
     - -58
     - -822
     - --
     - --
     - --
     - 11,929
     - `First synthesis and ring depth <first-synthesis.rst>`_
   * - first synthesis
     - bkr_top
     - 7727575
     - synthesis (estimate)
     - -33
     - -1,439
     - --
     - --
     - --
     - 8,473
     - `First synthesis and ring depth <first-synthesis.rst>`_
   * - synthesis at 0.9 of the period
     - bkr_layer
     - 987f3ac
     - synthesis (estimate)
     - +45
     - 0
     - --
     - --
     - --
     - 13,870
     - `Placement at sixteen rows <placement.rst>`_
   * - synthesis at 0.9 of the period
     - bkr_top
     - 987f3ac
     - synthesis (estimate)
     - +54
     - 0
     - --
     - --
     - --
     - 9,224
     - `Placement at sixteen rows <placement.rst>`_
   * - placement, 16 rows
     - bkr_layer
     - 987f3ac
     - detailed placement
     - +55
     - 0
     - -7
     - 0.096
     - --
     - 14,603
     - `Placement at sixteen rows <placement.rst>`_
   * - placement, 16 rows
     - bkr_top
     - 987f3ac
     - detailed placement
     - -37
     - -87
     - +12
     - 0.098
     - --
     - 10,254
     - `Placement at sixteen rows <placement.rst>`_
   * - first whole sign-off, ports unbuffered
     - bkr_layer
     - uncommitted
     - routed, GDS, whole sign-off
     - +85
     - 0
     - -41
     - 50 gcells
     - 0
     - 14,722
     - `Clock tree and routing of the partition <partition-route.rst>`_
   * - sign-off, routed partition
     - bkr_layer
     - acf4301
     - routed, GDS, whole sign-off
     - +74
     - 0
     - +0.08
     - 35 gcells
     - 0
     - 14,766
     - `Routed partition and first sign-off runs <first-signoff.rst>`_
   * - clock lead and port buffers, hold margin 15 ps
     - bkr_layer
     - b40189b
     - routed, GDS, whole sign-off
     - +106
     - 0
     - +11
     - 41 gcells
     - 0
     - 14,813
     - `Clock tree and routing of the partition <partition-route.rst>`_
   * - sign-off trial, top on placed views
     - bkr_top
     - acf4301
     - routed, partial sign-off
     - +61
     - --
     - -77
     - edges 1-2
     - --
     - --
     - `Routed partition and first sign-off runs <first-signoff.rst>`_
   * - first whole sign-off
     - bkr_top
     - 2bbc9e2
     - routed, GDS, whole sign-off
     - +41
     - 0
     - +3.4
     - 11 edges
     - 6,513 (tool)
     - 10,911
     - `Routed top and its whole sign-off runs <top-signoff.rst>`_
   * - second whole sign-off
     - bkr_top
     - 5b7f808
     - routed, GDS, whole sign-off
     - +21
     - 0
     - +3.2
     - 1 edge
     - 6,431 (tool)
     - 10,880
     - `Routed top and its whole sign-off runs <top-signoff.rst>`_
   * - third whole sign-off
     - bkr_top
     - a8ddb05
     - routed, GDS, whole sign-off
     - +44
     - 0
     - +2.1
     - 3 edges
     - 6,637 (tool)
     - 10,860
     - `Routed top and its whole sign-off runs <top-signoff.rst>`_
   * - final whole sign-off, partition
     - bkr_layer
     - 988e223
     - routed, GDS, whole sign-off (PASS)
     - +107
     - 0
     - +9.2
     - 41 gcells
     - 0
     - 14,809
     - `Routed top and its whole sign-off runs <top-signoff.rst>`_
   * - final whole sign-off, top
     - bkr_top
     - 988e223
     - routed, GDS, whole sign-off (OPEN)
     - +31
     - 0
     - +1.2
     - 3 edges
     - 6,536 (tool)
     - 11,080
     - `Routed top and its whole sign-off runs <top-signoff.rst>`_
   * - closure, partition
     - bkr_layer
     - 57aa19c
     - routed, hold ECO (no change), GDS, whole sign-off (PASS)
     - +81
     - 0
     - +7.9
     - 126 edges
     - 0
     - 14,750
     - `Closure <closure.rst>`_
   * - closure, first whole top run
     - bkr_top
     - 4ac5478
     - routed, hold ECO, GDS, whole sign-off (FAIL: clock slew, port skew, slew)
     - +7.6
     - 0
     - +7.2
     - 0
     - 6,302 (tool)
     - 11,071
     - `Closure <closure.rst>`_
   * - closure, top
     - bkr_top
     - 57aa19c
     - routed, hold ECO, GDS, whole sign-off (OPEN, DRC tool row)
     - +24
     - 0
     - +7.0
     - 0
     - 6,412 (tool)
     - 11,046
     - `Closure <closure.rst>`_
   * - closure, flat timing of both levels
     - both
     - 57aa19c
     - final netlists and parasitics, every mode at SS and FF
     - +36.5
     - 0
     - +7.0
     - --
     - --
     - --
     - `Closure <closure.rst>`_
   * - ring macro pin DRC at the top
     - bkr_top
     - 57aa19c (layouts)
     - merged GDS with ring macro pins drawn, 64 windows
     - --
     - --
     - --
     - --
     - 0 beyond stock rules
     - --
     - `Ring macro pins at the top <macro-pin-drc.rst>`_
   * - hand-off views and their check
     - both
     - f321e2c
     - hand-off views from the closure layouts, stream arcs within 0.6 ps of flat timing
     - --
     - --
     - --
     - --
     - --
     - --
     - `Hand-off views of both levels <handoff.rst>`_
   * - make signoff from a clean checkout
     - both
     - 109f2c0
     - both levels rebuilt to the same GDS, every step passed (55 min)
     - +24 (top)
     - 0
     - +7.0
     - 0 (top)
     - 6,412 (tool)
     - --
     - `Release from a clean checkout <clean-signoff.rst>`_
   * - release 1.0 baseline census
     - both
     - 57aa19c (layouts)
     - census of the release 1.0 layouts and sign-off runs
     - +80.6 / +24.4
     - 0
     - +7.9 / +7.0
     - --
     - 0 / 6,412 (tool)
     - --
     - `Release 1.0 baseline <baseline-1.0.rst>`_
   * - causes of the repair buffers
     - both
     - ea8f5bc
     - release 1.0 layouts with hold or setup buffers taken off a routed copy
     - --
     - --
     - -7.2 / -44.7 bare
     - --
     - --
     - --
     - `Causes of the repair buffers, release 1.0 <hold-causes-1.0.rst>`_
   * - clock gating coverage
     - both
     - ea8f5bc
     - release 1.0 final netlists and power
     - --
     - --
     - --
     - --
     - --
     - --
     - `Clock gating at release 1.0 <clock-gating-1.0.rst>`_
   * - top chains by arrival alone
     - bkr_top
     - 4084f62 (work tree)
     - global route failed (GRT-0116)
     - --
     - --
     - --
     - 374 tracks
     - --
     - --
     - `Release 1.1 <release-1.1.rst>`_
   * - release 1.1, first clean sign-off
     - bkr_layer
     - 7e67a06
     - whole sign-off: equivalence, RTL check and gate simulation failed
     - +76.3
     - 0
     - +8.9
     - 0
     - 0
     - --
     - `Release 1.1 <release-1.1.rst>`_
   * - release 1.1 sign-off runs
     - both
     - 898775f (layouts)
     - whole sign-off, partition PASS, top OPEN on DRC (tool)
     - +60.5 / +18.6
     - 0
     - +8.1 / +5.3
     - 0
     - 0 / 6,312 (tool)
     - 3,462 / 5,064
     - `Release 1.1 <release-1.1.rst>`_
   * - make signoff from a clean checkout
     - both
     - 8e28434
     - both levels rebuilt to the release 1.1 GDS, every step passed (93 min)
     - +18.6 (top)
     - 0
     - +5.3
     - 0 (top)
     - 6,312 (tool)
     - --
     - `Release 1.1 from a clean checkout <clean-signoff-1.1.rst>`_
   * - release 1.2 spare trial, four clusters
     - bkr_layer
     - 9f23505 and the spare stage
     - logic, timing and layout groups, floorplan check, scan shift: all pass
     - +26.8
     - 0
     - +10.4
     - 0
     - --
     - 3,480
     - `Spare cell trial, release 1.2 <spare-trial-1.2.rst>`_
   * - release 1.2 base sign-off runs
     - both
     - 699bfa7 (layouts)
     - whole sign-off, partition PASS, top OPEN on DRC (tool)
     - +56.8 / +20.0
     - 0
     - +9.1 / +5.5
     - 0
     - 0 / 6,356 (tool)
     - 3,460 / 5,192
     - `Release 1.2 <release-1.2.rst>`_
   * - release 1.2 changed top (metal-only bypass)
     - bkr_top
     - 699bfa7 (eco/bypass/eco.tcl)
     - whole sign-off OPEN on DRC (tool), frozen PASS, masks V1 to M7
     - +18.7
     - 0
     - +5.5
     - 0
     - 6,356 (tool)
     - 5,192
     - `Release 1.2 <release-1.2.rst>`_
   * - make signoff from a clean checkout
     - both
     - c99ad2d
     - all three layouts rebuilt to the release 1.2 GDS, every step passed (107 min)
     - +18.7 (changed top)
     - 0
     - +5.5
     - 0 (top)
     - 6,356 (tool)
     - --
     - `Release 1.2 from a clean checkout <clean-signoff-1.2.rst>`_
   * - metal-change tools and bypass bench on a netlist
     - bkr_top
     - 44d92a8 (release 1.2 layouts)
     - frozen check PASS on release 1.2's changed top and FAIL on a moved cell; mask list PASS; bypass bench PASS on the netlist and FAIL with bit 42 forced
     - --
     - --
     - --
     - --
     - --
     - --
     - `Metal-change tools at release 1.3 <metal-change-tools-1.3.rst>`_
   * - SLVT cells of the release 1.2 top, by stage
     - bkr_top
     - 699bfa7 (release 1.2 layouts)
     - the extra SLVT cells come from the global route setup repair, set off by one scan hop
     - -24.6 (the hop, clock tree stage)
     - --
     - --
     - --
     - --
     - --
     - `SLVT cells of the top, 1.2 <slvt-1.2.rst>`_
   * - clock trees of release 1.3
     - both
     - 355a422
     - partition latency back at release 1.1's, balance gap under 5 ps at SS and FF, top hold repair 551
     - +72.7 / +31.7
     - 0
     - +6.9 / +5.9
     - 0
     - 0 / 6,370 (tool)
     - --
     - `Clock trees of release 1.3 <clock-trees-1.3.rst>`_
   * - release 1.3 whole sign-off runs
     - both
     - 355a422
     - partition SIGNOFF PASS, top SIGNOFF OPEN on DRC (tool)
     - +72.7 / +31.7
     - 0
     - +6.9 / +5.9
     - 0
     - 0 / 6,370 (tool)
     - 3,481 / 5,062
     - `Release 1.3 <release-1.3.rst>`_
   * - make signoff and make handoff from a clean checkout
     - both
     - 355a422
     - both layouts rebuilt to the release 1.3 GDS, every step passed (68 min), hand-off passed
     - +31.7 (top)
     - 0
     - +5.9
     - 0 (top)
     - 6,370 (tool)
     - --
     - `Release 1.3 from a clean checkout <clean-signoff-1.3.rst>`_
   * - constraints of both grades as the timer holds them
     - both
     - 2c49ac2
     - standard grade equal to release 1.3's in every mode; fast grade differs in the period and the bounds of one period alone
     - --
     - --
     - --
     - --
     - --
     - --
     - `Constraints of both grades, release 1.4 <constraints-1.4.rst>`_
   * - closing the 1.25 GHz grade, trials
     - both
     - c13fead to 69234fb
     - partition macro clock tree of its own; top port registers within 10 ps at SS and FF; second setup repair at global route
     - -12.1 to +32.6 (top, global route, 800 ps)
     - --
     - --
     - 0
     - --
     - --
     - `Closing the 1.25 GHz grade, 1.4 <speed-grade-1.4.rst>`_
   * - release 1.4 whole sign-off runs, both grades
     - both
     - 2c49ac2
     - partition SIGNOFF PASS at both grades, top SIGNOFF OPEN on DRC (tool) at both
     - +114.1 / +59.5 (841.75 ps); +72.3 / +17.8 (800 ps)
     - 0
     - +10.9 / +6.2
     - 0
     - 0 / 6,246 (tool)
     - 3,546 / 5,502
     - `Release 1.4 <release-1.4.rst>`_
   * - make signoff and make handoff from a clean checkout
     - both
     - 2c49ac2
     - both layouts rebuilt to the release 1.4 GDS, the four whole runs as recorded, every step passed (97 min), hand-off passed
     - +59.5 / +17.8 (top, 841.75 / 800 ps)
     - 0
     - +6.2
     - 0 (top)
     - 6,246 (tool)
     - --
     - `Release 1.4 from a clean checkout <clean-signoff-1.4.rst>`_
   * - area recovery of release 1.5: causes in release 1.4's clean build and trials of the fixes
     - both
     - 2c49ac2 to 80d1bfe
     - no repair on global route estimates; test ports' trees at 15%; port setup margin 20 ps; common-path scan order; SDFHx4 barred from the partition's repairs after the tree; early leaves delayed
     - --
     - --
     - --
     - --
     - --
     - --
     - `Area recovery, 1.5 <area-recovery-1.5.rst>`_
   * - release 1.5 whole sign-off runs, both grades
     - both
     - 80d1bfe
     - partition SIGNOFF PASS at both grades, top SIGNOFF OPEN on DRC (tool) at both
     - +82.1 / +82.1 (841.75 ps); +40.3 / +40.3 (800 ps)
     - 0
     - +12.0 / +6.7
     - 0
     - 0 / 6,596 (tool)
     - 3,521 / 5,138
     - `Release 1.5 <release-1.5.rst>`_
   * - make signoff and make handoff from a clean checkout
     - both
     - 0c8b04f
     - both layouts rebuilt to the release 1.5 GDS, the four whole runs as recorded, every step passed (86 min), hand-off passed
     - +82.1 / +40.3 (top, 841.75 / 800 ps)
     - 0
     - +6.7
     - 0 (top)
     - 6,596 (tool)
     - --
     - `Release 1.5 from a clean checkout <clean-signoff-1.5.rst>`_
   * - narrow derivative of release 1.6: floorplan, grid, clock and margin trials
     - bkr_top_narrow
     - 60e8ed4 to ee6a91d
     - column of four partitions, checkerboard bumps, trunk over M7, a root for each strip, clock nets at the default spacing, channel registers in the pair channels, test trees built after the register tree, ECO hold margins 16 and 30 ps, and 22 ps on input port paths with a setup guard
     - --
     - --
     - --
     - --
     - --
     - --
     - `Narrow floorplan, 1.6 <narrow-floorplan-1.6.rst>`_
   * - release 1.6 whole sign-off runs, both grades, from a clean checkout
     - bkr_top_narrow
     - 3ecf18b
     - SIGNOFF OPEN on DRC (tool) at both grades; released levels byte for byte release 1.5's; flat hold -1.5 ps on two input port paths
     - +66.3 / +24.5 (841.75 / 800 ps)
     - 0
     - +8.9
     - 0
     - 5,712 (tool)
     - 5,555
     - `Release 1.6 <release-1.6.rst>`_, `Release 1.6 from a clean checkout <clean-signoff-1.6.rst>`_
   * - release 1.7 crossing bench on release 1.6's and release 1.7's RTL
     - bkr_top (RTL)
     - fb5bcf7
     - four cases fail on release 1.6's RTL, each on its own rule, and pass on release 1.7's
     - --
     - --
     - --
     - --
     - --
     - --
     - `Top revision, release 1.7 <top-revision-1.7.rst>`_
   * - release 1.7 first clean run, stopped
     - bkr_top_narrow
     - 7adfc44
     - electrical failed in both narrow whole runs on one pin at 0.324 ns against 0.32 ns at SS, every other item passed so far; stopped, the ECO sizes up such drivers
     - --
     - --
     - --
     - 0
     - --
     - --
     - `Clean sign-off, release 1.7 <clean-signoff-1.7.rst>`_
   * - release 1.7 whole sign-off runs, both tops and both grades, from a clean checkout
     - bkr_top
     - efb0177
     - SIGNOFF OPEN on DRC (tool) at both grades; partition byte for byte release 1.5's and SIGNOFF PASS
     - +83.9 / +42.2 (841.75 / 800 ps)
     - 0
     - +6.3
     - 0
     - 6,344 (tool)
     - 5,157
     - `Clean sign-off, release 1.7 <clean-signoff-1.7.rst>`_, `Top revision, release 1.7 <top-revision-1.7.rst>`_
   * - release 1.7 whole sign-off runs, both grades, from a clean checkout
     - bkr_top_narrow
     - efb0177
     - SIGNOFF OPEN on DRC (tool) at both grades
     - +60.0 / +18.2 (841.75 / 800 ps)
     - 0
     - +10.5
     - 0
     - 6,177 (tool)
     - 5,471
     - `Clean sign-off, release 1.7 <clean-signoff-1.7.rst>`_
   * - release 1.8 trials, sign-off timing runs (``--only timing``) of development builds
     - bkr_top, bkr_top_narrow
     - f2f2f92 to 5332b0d, with trials not kept
     - released top's skew 41.3 to 60.1 ps, narrow 63.7 to 71.1 ps; narrow flat hold at FF -1.7 and -1.3 ps before 5332b0d; one narrow build failed the clock slew at TT (63.9 ps)
     - --
     - --
     - --
     - --
     - --
     - --
     - `Top layouts again, release 1.8 <relayout-1.8.rst>`_
   * - release 1.8 whole sign-off runs, both tops and both grades, from a clean checkout
     - bkr_top
     - 5332b0d
     - SIGNOFF OPEN on DRC (tool) at both grades; partition byte for byte release 1.5's and SIGNOFF PASS
     - +76.2 / +34.4 (841.75 / 800 ps)
     - 0
     - +5.4
     - 0
     - 6,374 (tool)
     - 5,158
     - `Clean sign-off, release 1.8 <clean-signoff-1.8.rst>`_, `Top layouts again, release 1.8 <relayout-1.8.rst>`_
   * - release 1.8 whole sign-off runs, both grades, from a clean checkout
     - bkr_top_narrow
     - 5332b0d
     - SIGNOFF OPEN on DRC (tool) at both grades; the fast-grade run ran again after the out-of-memory killer ended it
     - +50.8 / +9.0 (841.75 / 800 ps)
     - 0
     - +8.9
     - 0
     - 6,163 (tool)
     - 5,331
     - `Clean sign-off, release 1.8 <clean-signoff-1.8.rst>`_, `Top layouts again, release 1.8 <relayout-1.8.rst>`_
