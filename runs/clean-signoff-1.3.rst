=================================
Release 1.3 from a clean checkout
=================================

Commit 355a422 was cloned into an empty folder with an empty build folder, and
``make signoff JOBS=8`` ran there from 10:47 to 11:55 (68 minutes, with continuous integration
running beside it for the first 20), then ``make handoff`` on the same checkout until 12:01. The
whole release run used that one commit. Its layouts are byte for byte those of the release 1.3
sign-off runs recorded in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both layouts to GDS
     - byte for byte the release 1.3 layouts: partition GDS sha256 7d41cf6e..., top ab476c2d...,
       top DEF 6c58cded...
   * - ``signoff-layer``
     - clock check PASS at SS and FF; SIGNOFF PASS, 28 checks
   * - ``signoff-top``
     - SIGNOFF OPEN, 29 checks passed, DRC open on its tool row; setup +31.7 ps, hold +5.9 ps
   * - ``flat-timing``
     - PASS in every mode at SS and FF; setup +31.7 ps, hold +4.7 ps
   * - ``macro-timing``
     - PASS
   * - ``ir-sum``
     - PASS, VDD 1.10%, VSS 2.14% at 1.25 x peak
   * - ``drc-macro-pins``
     - PASS, 64 of 64 windows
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
     - PASS in 158 s: pins, bumps, stream arcs within 5 ps at SS and FF, and constraints;
       runs/handoff-manifest.txt

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   signoff: every step passed
   handoff check: PASS, pins, bumps, stream arcs within 5 ps at SS and FF, and constraints

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's runs compare the lock and pass. Continuous integration (``.ci/run`` at 355a422, empty
HOME) passed its 19 steps in 20 minutes in the same session.
