===========================
Clean sign-off, release 1.8
===========================

Commit f796511 was cloned into an empty folder with an empty build folder, and ``make signoff
NARROW_RECORD=--record TOP_RECORD=--record`` started there at 00:52. It laid out the partition
(byte for byte release 1.5's), the released top and the narrow top in 16 minutes. Three stops
followed, none of them a failure of the run:

- At 01:27, during both grades' partition runs, a command meant to stop a layout of the
  development build also ended this run. ``make signoff`` started again in the same checkout at
  01:28. Its content stamps were unchanged, so it took the three layouts as they stood and began
  the partition runs again.
- At 01:34 flat timing of a development build of the same narrow layout had read the input
  ports' paths at -1.7 ps at FF. The run was stopped, the checkout took commit 091ebd3 (the narrow
  ECO's setup guard of 18 ps), and ``make signoff`` started a third time at 01:34. It laid out the
  narrow top again, left the partition's and the released top's layouts as they were, and began
  the partition runs.
- At 02:06 flat timing of a development build of 091ebd3's narrow layout read -1.3 ps at FF on
  ``in_data[45]``. The shell of ``make signoff``'s recipe was stopped while both partition runs
  went on to their end (SIGNOFF PASS at both grades). The checkout took commit 5332b0d (30 ps on
  the input ports' paths), ``make route-narrow`` laid out the narrow top again, and the rest of the
  recipe ran from 02:13 by a script of the same steps: the four top runs side by side with 3 jobs
  each, then the three lanes.

So the partition's and the released top's layouts and both partition runs come from ``make
signoff`` in this checkout, and the narrow top's layout, the four top runs and every check after
them from commit 5332b0d in the same checkout. Commit 5332b0d changes only the narrow top's
settings after f796511, and the released top's layout rebuilt byte for byte at each start (GDS
7b0202e6). The four top runs took 1 hour 34 minutes side by side (02:13 to 03:46)
and the three lanes 72 minutes (03:46 to 04:58).

The narrow top's fast-grade run (``signoff-narrow-1250``) was killed by the kernel's
out-of-memory killer at 02:21, eight minutes in, while pictures, size tables and timing probes of
the development build ran beside the four top runs. It ran again by its own target (``make -o
route-narrow signoff-narrow-1250 JOBS=3 NARROW_RECORD=--record``) in the same checkout on the same
layout from 03:22 to 04:54, and its report is the one recorded. ``ir-sum-narrow-1250``, which
had read that run's missing report in lane 3, ran again after it and passed. A step of the
continuation script that read the lanes from ``make -n signoff`` also ran the recursive makes of
the recipe dry, which wrote over the logs in build/signoff/make of the three runs that had
finished; their output had been copied to the script's own log first, and their reports were not
touched.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - three layouts to GDS
     - partition byte for byte release 1.5's (GDS sha256 ea74d2e0...); top GDS 7b0202e6..., DEF
       b1157600..., the same from commits f796511, 091ebd3 and 5332b0d; narrow top GDS 1607d1f5...,
       DEF b71a2c58...; the development build of 5332b0d gave the same files
   * - ``signoff-layer``, ``signoff-layer-1250``
     - SIGNOFF PASS at both grades, 28 checks each
   * - ``signoff-top``, ``signoff-top-1250``
     - SIGNOFF OPEN at both grades, 28 checks passed, DRC open on each grade's tool row; setup
       +76.2 ps at 841.75 ps and +34.4 ps at 800 ps, hold +5.4 ps; skew 41.3 ps
   * - ``signoff-narrow``, ``signoff-narrow-1250`` (run again by its own target)
     - SIGNOFF OPEN at both grades, 28 checks passed, DRC open on each grade's tool row; setup
       +50.8 ps at 841.75 ps and +9.0 ps at 800 ps, hold +8.9 ps; skew 69.3 ps
   * - ``xprop``, ``crossing-bench``
     - BENCH PASS; the four crossing cases pass
   * - ``grade-limits``
     - PASS
   * - ``flat-timing``, ``flat-timing-1250``
     - PASS in every mode at SS and FF at both periods; setup +82.1 ps at 841.75 ps and +40.3 ps at
       800 ps (func at SS), hold +4.9 ps (FF, ``in_data[45]`` to ``u_parser.head[45]``)
   * - ``flat-timing-narrow``, ``flat-timing-narrow-1250``
     - PASS in every mode at SS and FF at both periods; setup +62.6 ps at 841.75 ps and +20.9 ps at
       800 ps (func at SS), hold +2.7 ps (FF, shift, ``scan_in[16]`` to ``bist_status[11]``) and
       +3.3 ps (FF, func, ``in_data[45]`` to ``u_parser.second[45]``)
   * - ``macro-timing``, ``macro-timing-1250``, ``macro-timing-narrow``, ``macro-timing-narrow-1250``
     - PASS at both periods; hold at least +15.5 ps (partition), +17.0 ps (top) and +18.4 ps
       (narrow top) at FF
   * - ``ir-sum``, ``ir-sum-1250``, ``ir-sum-narrow``, ``ir-sum-narrow-1250`` (run again)
     - PASS; VSS 2.31% and 2.43% (top), VDD 1.99% and 2.09% (narrow top) at 1.25 x peak
   * - ``drc-macro-pins``, ``drc-macro-pins-narrow``
     - PASS, 64 of 64 windows of each top, no failing marker
   * - ``scan-layer``, ``scan-top``, ``scan-narrow``
     - SCAN PASS, 4, 20 and 20 chains
   * - ``check-layer``, ``check-top``, ``check-narrow``, ``check-narrow-selftest``
     - PASS; the self-test's bad layouts fail
   * - ``bypass-gates-top``, ``bypass-gates-narrow``
     - every run of the bypass bench passes on each top's final netlist, and both runs with bit 42
       forced fail the bench's BIST check
   * - ``test-port-slew``
     - PASS; worst at SS: scan enable 0.257 ns (partition), 0.222 ns (top), 0.184 ns (narrow top)
   * - the recipe's verdict
     - ``signoff: failed: signoff-narrow-1250 ir-sum-narrow-1250``, the two steps that ran again by
       their own targets and passed there; every other step passed
   * - ``make handoff``
     - done in 640 s, run at 04:51 beside the last lane steps; the check reads both tops' views and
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
(``--record``), so their record check is not applicable. Continuous integration (``.ci/run`` at 5332b0d, empty HOME)
passed its 26 steps in 31 minutes, run from 04:47 beside the lanes after the four top runs had
ended.
