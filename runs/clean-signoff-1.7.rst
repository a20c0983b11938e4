===========================
Clean sign-off, release 1.7
===========================

Commit efb0177 was cloned into an empty folder with an empty build folder, and ``make signoff
NARROW_RECORD=--record TOP_RECORD=--record`` ran there from 17:28 to 20:50. ``make handoff``
followed on the same checkout (516 s). The three layouts took 11 minutes, both grades'
partition runs side by side 27 minutes, and the four top runs side by side 1 hour 37 minutes.

The top's standard-grade run (``signoff-top``) was killed by the kernel's out-of-memory killer at
18:13, seven minutes in, after its placement check had passed, because a run of continuous
integration on the same commit was going on beside the four top runs. ``make signoff`` went on
with the other three runs, and ``make -o route-top signoff-top JOBS=4 TOP_RECORD=--record`` ran the
top's run again by its own target in the same checkout, on the same layout, from 18:38 to 19:51.
Its report is the one recorded. ``make signoff``'s own verdict therefore names ``signoff-top``
among the failed steps, and ``ir-sum``, which read that run's report before it existed, failed
in the lane and ran again by its own target after the run (PASS). Every other step ran once, in
``make signoff``.

A first clean run, of commit 7adfc44, was stopped after its four top runs had shown the one fault
that the narrow top's two runs shared: the electrical check failed on ``_29686_/A`` at 0.324 ns
against 0.32 ns at SS, the far end of a 175 um M7 net that a setup rebuffer drives down the west
strip, which the flow's extraction read at 0.267 ns. Commit efb0177 gives the narrow top's ECO a
slew limit of 250 ps, which sized that driver from BUFx3 to BUFx4; both narrow runs of this clean
run pass the electrical check.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - three layouts to GDS
     - partition byte for byte release 1.5's (GDS sha256 ea74d2e0...); top GDS b5928bd8..., DEF
       4d85185a...; narrow top GDS 8e7be01b..., DEF 1e769a6e...; a second build of the same commit
       outside the clean checkout gave the same files
   * - ``signoff-layer``, ``signoff-layer-1250``
     - SIGNOFF PASS at both grades, 28 checks each, clock check PASS
   * - ``signoff-top`` (run again by its own target), ``signoff-top-1250``
     - SIGNOFF OPEN at both grades, 28 checks passed, DRC open on each grade's tool row; setup
       +83.9 ps at 841.75 ps and +42.2 ps at 800 ps, hold +6.3 ps
   * - ``signoff-narrow``, ``signoff-narrow-1250``
     - SIGNOFF OPEN at both grades, 28 checks passed, DRC open on each grade's tool row; setup
       +60.0 ps at 841.75 ps and +18.2 ps at 800 ps, hold +10.5 ps
   * - ``xprop``, ``crossing-bench``
     - BENCH PASS; the four crossing cases pass
   * - ``grade-limits``
     - PASS, all three levels' fast limits
   * - ``flat-timing``, ``flat-timing-1250``
     - PASS in every mode at SS and FF at both periods; setup +82.1 ps at 841.75 ps and +40.3 ps at
       800 ps (func at SS), hold +6.3 ps (FF)
   * - ``flat-timing-narrow``, ``flat-timing-narrow-1250``
     - PASS in every mode at SS and FF at both periods; setup +66.6 ps at 841.75 ps and +24.8 ps at
       800 ps (func at SS), hold +10.5 ps (FF)
   * - ``macro-timing``, ``macro-timing-1250``, ``macro-timing-narrow``, ``macro-timing-narrow-1250``
     - PASS at both periods; hold at least +15.5 ps (partition), +14.0 ps (top) and +27.7 ps
       (narrow top) at FF
   * - ``ir-sum`` (run again), ``ir-sum-1250``, ``ir-sum-narrow``, ``ir-sum-narrow-1250``
     - PASS; VSS 2.33% and 2.45% (top), VDD 1.93% and 2.03% (narrow top) at 1.25 x peak
   * - ``drc-macro-pins``, ``drc-macro-pins-narrow``
     - PASS, 64 of 64 windows of each top, no failing marker
   * - ``scan-layer``, ``scan-top``, ``scan-narrow``
     - SCAN PASS, 4, 20 and 20 chains
   * - ``check-layer``, ``check-top``, ``check-narrow``, ``check-narrow-selftest``
     - PASS; the self-test's thirteen bad layouts fail
   * - ``bypass-gates-top``, ``bypass-gates-narrow``
     - every run of the bypass bench passes on each top's final netlist, and both runs with bit 42
       forced fail the bench's BIST check
   * - ``test-port-slew``
     - PASS; worst at SS: scan enable 0.257 ns (partition), 0.213 ns (top), 0.184 ns (narrow top)
   * - ``make signoff``
     - ``signoff: failed: signoff-top ir-sum``, the two steps that ran again by their own targets
       and passed there; every other step passed
   * - ``make handoff``
     - done in 516 s, run at 20:14 beside the last lane steps; the check reads both tops' views and
       mode files of both grades, and its self-test rejects each bad view; runs/handoff-manifest.txt
       (46 files)

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN bkr_top_1250 (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN bkr_top_narrow (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN bkr_top_narrow_1250 (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's ``signoff lock`` passes. The four top runs wrote their rows of runs/signoff.csv
(``--record``), so their record check is not applicable, and the partition's record check passed
against the rows of release 1.5. Continuous integration (``.ci/run`` at efb0177, empty HOME) passed
its 26 steps; it was that run, beside the four top runs, that took the memory. The checks after
the runs took 67 minutes in their three lanes, from 19:43 to 20:50.
