=================================
Release 1.6 from a clean checkout
=================================

Commit 3ecf18b was cloned into an empty folder with an empty build folder, and ``make signoff
NARROW_RECORD=--record`` started there at 03:23, since the narrow configurations had no rows in
runs/signoff.csv yet. Its three layouts were built by 03:39 and its six whole sign-off runs had
ended by 05:06. Its later steps run one after another, and the narrow top's steps come last in
that order, so they were also run by their own make targets in the same checkout and build,
side by side, from 05:08; make signoff's own sequence had reached the released top's flat timing
at 1.25 GHz when these records were written, and its later steps are not recorded here.

``make handoff`` first stopped on the narrow top's bump table, whose map call lacked the narrow
rails along the rows. Commit 45f978d fixes that one line in ``tools/handoff.mk``; the checkout was
moved to it, which changes no layout input, and ``make handoff`` then passed in 433 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - three layouts to GDS
     - the partition and the released top byte for byte release 1.5's (partition GDS
       ea74d2e0..., top GDS 00d05b6a..., top DEF e86cc379...); the narrow top's DEF b349e183...,
       the layout of trial 14 in runs/narrow-floorplan-1.6.rst, built before at 6 threads
   * - ``signoff-layer``, ``signoff-layer-1250``
     - clock check PASS at SS and FF; SIGNOFF PASS at both grades, 28 checks each
   * - ``signoff-top``, ``signoff-top-1250``
     - SIGNOFF OPEN at both grades, 29 checks passed, DRC open on each grade's tool row; the record
       check passed against release 1.5's rows
   * - ``signoff-narrow``, ``signoff-narrow-1250``
     - SIGNOFF OPEN at both grades, 28 checks passed, DRC open on each grade's tool row (5,688
       M4.W.3 and 24 M4.S.2); setup +66.3 ps at 841.75 ps and +24.5 ps at 800 ps, hold +8.9 ps;
       their rows of runs/signoff.csv were written by these runs
   * - ``grade-limits``
     - PASS, both levels and both narrow files
   * - ``flat-timing-narrow``, ``flat-timing-narrow-1250``
     - FAIL: setup met in every mode (+66.3 and +24.5 ps, func at SS), hold -1.5 ps at FF in every
       mode on ``out_ready`` to ``out_data[0]`` (and -0.9 ps to ``out_data[20]``); every SS
       session passes
   * - ``macro-timing-narrow``, ``macro-timing-narrow-1250``
     - PASS; hold at least +10.7 ps at FF, setup at least +114.7 and +72.9 ps (func at SS)
   * - ``ir-sum-narrow``, ``ir-sum-narrow-1250``
     - PASS; VDD 1.83% and VSS 1.73%, VDD 1.93% and VSS 1.82% at 1.25 x peak
   * - ``drc-macro-pins-narrow``
     - PASS, 64 of 64 windows, no failing marker (31.7 min)
   * - ``scan-narrow``
     - SCAN PASS, 20 of 20 chains
   * - ``bypass-gates-narrow``
     - every run of the bypass bench passes on the narrow top's final netlist, and both runs with
       bit 42 forced fail the bench's BIST check
   * - ``test-port-slew``
     - PASS on all three layouts; the narrow top's scan enable 0.1885 ns at SS
   * - ``check-narrow``, ``check-narrow-selftest``
     - PASS on the placed layout in continuous integration at 3ecf18b (below); the thirteen bad
       layouts are rejected
   * - ``make handoff``
     - done in 433 s at 45f978d; the narrow top's views, constraints and bump table in
       ``bkr_top_narrow/``, checked, and runs/handoff-manifest.txt

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN bkr_top_1250 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN bkr_top_narrow (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN bkr_top_narrow_1250 (not signed off): 28 passed; open: drc; not applicable: lock, antenna, rebuilt, faults, record
   flat_timing: FAIL negative slack in func at FF
   handoff: done in 433 s

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's ``signoff lock`` passes. The narrow runs' record check is not applicable, since they
wrote their rows. Continuous integration (``.ci/run`` at 3ecf18b, empty HOME) passed its 24 steps,
the narrow top's placement, floorplan check and its bad layouts included.
