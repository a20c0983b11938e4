=================================
Release 1.5 from a clean checkout
=================================

Commit 0c8b04f was cloned into an empty folder with an empty build folder, and ``make signoff
JOBS=8`` ran there from 21:31 to 22:57 (86 minutes), then ``make handoff`` on the same checkout
until 23:00. The whole release run used that one commit, whose layout files are those of commit
80d1bfe. Its layouts are byte for byte those of the release 1.5 sign-off runs recorded in
runs/signoff.csv, and its four runs give the same figures (every figure of the four report.json
files compared; only the bench's run time differs).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both layouts to GDS
     - byte for byte the release 1.5 layouts: partition GDS sha256 ea74d2e0..., top 00d05b6a...,
       top DEF e86cc379...
   * - ``signoff-layer``, ``signoff-layer-1250``
     - clock check PASS at SS and FF; SIGNOFF PASS at both grades, 28 checks each
   * - ``signoff-top``, ``signoff-top-1250``
     - SIGNOFF OPEN at both grades, 29 checks passed, DRC open on each grade's tool row;
       setup +82.1 ps at 841.75 ps and +40.3 ps at 800 ps, hold +6.7 ps
   * - ``grade-limits``
     - PASS, both levels
   * - ``flat-timing``, ``flat-timing-1250``
     - PASS in every mode at SS and FF at both periods; setup +82.1 ps at 841.75 ps and +40.3 ps
       at 800 ps (func at SS), hold +4.9 ps (FF)
   * - ``macro-timing``, ``macro-timing-1250``
     - PASS at both periods; hold at least +15.5 ps (partition) and +10.3 ps (top) at FF; setup at
       least +155.5 ps at 841.75 ps and +113.7 ps at 800 ps (partition, func at SS)
   * - ``ir-sum``, ``ir-sum-1250``
     - PASS; VDD 1.28% and VSS 2.33% at the standard grade's power, VDD 1.35% and VSS 2.45% at the
       fast grade's, at 1.25 x peak
   * - ``drc-macro-pins``
     - PASS, 64 of 64 windows, no failing marker
   * - ``scan-layer``, ``scan-top``
     - SCAN PASS, 4 of 4 and 20 of 20 chains
   * - ``check-layer``, ``check-top``
     - PASS
   * - ``bypass-gates-top``
     - every run of the bypass bench passes on the top's final netlist, and both runs with bit 42
       forced fail the bench's BIST check
   * - ``make signoff``
     - ``signoff: every step passed``
   * - ``make handoff``
     - done in 174 s; the check reads both grades' three mode files and its self-test rejects each
       bad view; runs/handoff-manifest.txt

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN bkr_top_1250 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   signoff: every step passed
   handoff: done in 174 s

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's runs compare the lock and pass. The record check passed in all four runs against
runs/signoff.csv of the same commit. Continuous integration (``.ci/run`` at 80d1bfe, empty HOME)
passed its 21 steps in the same session.
