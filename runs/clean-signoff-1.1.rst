======================================
Release 1.1 from a clean checkout
======================================

Commit 8e28434 was cloned into an empty folder with an empty build folder, and
``make signoff JOBS=8 PNR_THREADS=8`` ran there, followed by ``make handoff``. Its flow inputs are
those of commit 898775f, which built the release 1.1 layouts. The checkout was brought forward to
commit 63a0a4b while the partition's step ran, a commit that changes only runs/signoff.csv, so
that the top's sign-off compared its figures with the top's recorded ones.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both levels to GDS
     - byte for byte the layouts of the release 1.1 sign-off runs: partition GDS sha256
       5e52f7d9..., top fb17abcb...
   * - ``signoff-layer``
     - clock check PASS at SS and FF; SIGNOFF PASS, 28 checks
   * - ``signoff-top``
     - SIGNOFF OPEN, 29 checks passed, DRC open on its tool row
   * - ``flat-timing``
     - PASS in every mode at SS and FF, setup +33.0 ps, hold +5.3 ps
   * - ``macro-timing``
     - PASS, worst macro pin hold +11.1 ps (partition) and +9.0 ps (top) at FF
   * - ``ir-sum``
     - PASS, VDD 1.27%, VSS 2.21% at 1.25 x peak
   * - ``drc-macro-pins``
     - PASS, 64 of 64 windows, no marker beyond the stock rules
   * - ``scan-layer``, ``scan-top``
     - PASS, 4 and 20 chains, one lockup latch each
   * - ``check-layer``, ``check-top``
     - PASS
   * - whole target
     - ``signoff: every step passed`` in 5,580 s (93 minutes, with continuous integration running beside it)
   * - ``make handoff``
     - PASS in 203 s, stream arcs within 0.6 ps of flat timing at SS and FF; runs/handoff-manifest.txt

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: lock, antenna, rebuilt, faults
   func   SS           32.986       23.436  PASS
   func   FF          199.393        5.316  PASS

The lock check reads N/A in this checkout, because the locked limits are kept outside the
repository; it passes in the project's own folder. The first attempt, from commit 7e67a06, was
stopped after the partition's sign-off failed equivalence (run record "Release 1.1").

Continuous integration of commit b46c86b in a clean clone with an empty home folder passed its
15 steps in 1,284 s.
