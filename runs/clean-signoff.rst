==============================
Release from a clean checkout
==============================

Commit 109f2c0 was cloned into an empty folder with an empty build folder, and ``make signoff``
ran with eight threads. It rebuilt both levels from the RTL and ran every step. The hand-off
check of the first ``make handoff`` then failed (below), and after the fix ``make handoff`` ran
in the same checkout, updated to commit f321e2c, whose flow inputs are unchanged.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - both levels to GDS
     - byte for byte the closure layouts: partition GDS sha256 564beef2..., top 8c0d244e...
   * - ``signoff-layer``
     - clock check PASS at SS and FF; SIGNOFF PASS, 28 checks
   * - ``signoff-top``
     - SIGNOFF OPEN, 29 checks passed, DRC open on its tool row
   * - ``flat-timing``
     - PASS in every mode at SS and FF, setup +36.5 ps, hold +7.0 ps
   * - ``macro-timing``
     - PASS, worst macro pin hold +7.9 ps (partition) and +16.0 ps (top)
   * - ``ir-sum``
     - PASS, VDD 1.36%, VSS 2.20% at 1.25 x peak
   * - ``drc-macro-pins``
     - PASS, 64 windows, no marker beyond the stock rules, 8.2 min
   * - ``scan-layer``, ``scan-top``
     - PASS, 4 and 20 chains
   * - ``check-layer``, ``check-top``
     - PASS
   * - whole target
     - ``signoff: every step passed`` in 3,305 s (55 minutes)
   * - ``make handoff``
     - PASS in 136 s, check within 0.6 ps at SS and FF, both bad views rejected

Every figure of the two sign-off reports (slacks, clock latency and skew, port skew, drop, power,
cells, outline and DRC count), the flat timing table and the macro pin table equal those of the
closure runs that the README gives. The lock check reads N/A in this checkout, because the
locked limits are kept outside the repository, and it passes in the project's own folder.

The first ``make handoff`` failed its own check on the four setup arcs of ``out_ready``:

.. code-block:: text

   handoff check: FAIL: SS: setup out_ready rise: view -66.270 ps, flat -96.371 ps, +30.101 ps over 5
   handoff check: FAIL: FF: setup out_ready rise: view -69.330 ps, flat -84.491 ps, +15.161 ps over 5

The view was still written from the database before the hold ECO, which keeps the hold buffers
that the ECO took off ``out_ready``'s paths. It is now written from the ECO's database, and the
worst difference is +0.58 ps.

CI of commit 109f2c0 in a clean clone with an empty home folder passed its 14 steps in 904 s.
