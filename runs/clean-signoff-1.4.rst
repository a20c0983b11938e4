=================================
Release 1.4 from a clean checkout
=================================

Commit 2c49ac2 was cloned into an empty folder with an empty build folder, and ``make signoff
JOBS=8`` ran there from 16:05 to 17:42 (97 minutes, with continuous integration running beside it
for 16 of them), then ``make handoff`` on the same checkout until 17:45. The whole release run
used that one commit. Its layouts are byte for byte those of the release 1.4 sign-off runs
recorded in runs/signoff.csv, and its four runs give the same figures (every figure of the four
report.json files compared; only the bench's run time differs).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both layouts to GDS
     - byte for byte the release 1.4 layouts: partition GDS sha256 07504f27..., top f89fe03e...,
       top DEF fc4d5b23...
   * - ``signoff-layer``, ``signoff-layer-1250``
     - clock check PASS at SS and FF; SIGNOFF PASS at both grades, 28 checks each
   * - ``signoff-top``, ``signoff-top-1250``
     - SIGNOFF OPEN at both grades, 29 checks passed, DRC open on each grade's tool row;
       setup +59.5 ps at 841.75 ps and +17.8 ps at 800 ps, hold +6.2 ps
   * - ``grade-limits``
     - PASS, both levels
   * - ``flat-timing``, ``flat-timing-1250``
     - PASS in every mode at SS and FF at both periods; setup +73.5 ps at 841.75 ps and +31.7 ps
       at 800 ps (func at SS), hold +6.2 ps (FF)
   * - ``macro-timing``, ``macro-timing-1250``
     - PASS at both periods; hold at least +16.6 ps (partition) and +11.4 ps (top) at FF; setup at
       least +144.2 ps at 841.75 ps and +102.4 ps at 800 ps (top, func at SS)
   * - ``ir-sum``, ``ir-sum-1250``
     - PASS; VDD 1.27% and VSS 2.39% at the standard grade's power, VDD 1.33% and VSS 2.52% at the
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
     - done in 159 s; the check reads both grades' three mode files and its self-test rejects each
       bad view, a missing fast mode file included; runs/handoff-manifest.txt

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN bkr_top_1250 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   signoff: every step passed
   handoff: done in 159 s

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's runs compare the lock and pass. The record check passed in all four runs against
runs/signoff.csv of the same commit. Continuous integration (``.ci/run`` at a91cac6, documents only after
2c49ac2, empty HOME) passed its 21 steps in 16 minutes in the same session.
