======================================
Release 1.2 from a clean checkout
======================================

Commit c99ad2d was cloned into an empty folder with an empty build folder, and
``make signoff JOBS=6 PNR_THREADS=8`` ran there from 03:19 to 05:06 (107 minutes, with continuous
integration running beside it for the first 28). Its flow and change inputs are those of commit
699bfa7, which built the release 1.2 layouts. ``make handoff`` first stopped at once on its bump map
check, which compared the header line too: it names the DEF the map was read from, the changed
top's in the hand-off and the base top's in the committed feed points. Commit 0ef76e4 compares the
feed points alone and changes nothing else that the sign-off steps read, and the checkout was
brought forward to it for ``make handoff``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - all three layouts to GDS
     - byte for byte the layouts of the release 1.2 sign-off runs: partition GDS sha256
       266b5104..., base top 53fca39f..., changed top aff1f6ce...
   * - ``signoff-layer``
     - clock check PASS at SS and FF; SIGNOFF PASS, 28 checks
   * - ``signoff-top``
     - SIGNOFF OPEN, 29 checks passed, DRC open on its tool row; setup +20.0 ps, hold +5.5 ps
   * - ``signoff-eco``
     - SIGNOFF OPEN, 29 checks passed, DRC open on its tool row, frozen PASS (4 items); setup
       +18.7 ps, hold +5.5 ps
   * - ``flat-timing``, ``flat-timing-eco``
     - PASS in every mode at SS and FF
   * - ``macro-timing``, ``macro-timing-eco``
     - PASS
   * - ``ir-sum``, ``ir-sum-eco``
     - PASS, VDD 1.24%, VSS 2.17% at 1.25 x peak
   * - ``drc-macro-pins``, ``drc-macro-pins-eco``
     - PASS, 64 of 64 windows each
   * - ``scan-layer``, ``scan-top``, ``scan-eco``
     - SCAN PASS, every chain
   * - ``check-layer``, ``check-top``
     - PASS
   * - ``bypass-gates-eco``
     - every run of the bypass bench passes on the changed netlist
   * - ``mask-list-eco``
     - PASS, no base layer differs; V1 to M7 differ
   * - ``make signoff``
     - ``signoff: every step passed``
   * - ``make handoff`` (at 0ef76e4)
     - PASS in 153 s, stream arcs within 5 ps; runs/handoff-manifest.txt

The lock check is not applicable in the cloned folder, which has no lock beside it; the working
repository's ``signoff lock`` passes. Continuous integration (``.ci/run`` at 9820615, empty HOME)
passed its 20 steps in the same session.
