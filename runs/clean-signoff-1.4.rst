=================================
Release 1.4 from a clean checkout
=================================

Commit 2c49ac2 was cloned into an empty folder with an empty build folder, and ``make signoff
JOBS=8`` ran there from 16:05, then ``make handoff`` on the same checkout. The whole release run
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
   * - ``flat-timing``
     - PASS in every mode at SS and FF at 841.75 ps; setup +73.5 ps, hold +6.2 ps
   * - remaining steps
     - running when this record was written; the lines below replace this row when they end

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bkr_layer_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   SIGNOFF OPEN bkr_top_1250 (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's runs compare the lock and pass. The record check passed in all four runs against
runs/signoff.csv of the same commit.
