Spare cell trial, release 1.2
=============================

Before the spares went in at scale, the partition was built once with four clusters, placed on a
coarse pitch (``SPARE_PITCH=120`` on the make command line, everything else as committed at
9f23505 plus the spare stage). The four clusters held 56 cells, 8 of them scan flops, each of the
kinds that the spare plan uses: SDFHx1, NAND2x1, NOR2x1, INVx1, AO22x1, OA22x2, XOR2x1, BUFx2,
BUFx4, TIEHIx1 and TIELOx1. The layout went to GDS and views with ``make route-layer
PNR_THREADS=8``, and every check that could read a spare was run on it.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Check
     - Result
     - What it said about the spares
   * - ``make check-layer`` (floorplan check)
     - PASS
     - Every scan flop, the spare ones included, has SE on ``scan_en`` and sits on a chain.
   * - ``make scan-layer`` (scan shift)
     - PASS
     - 4 of 4 chains pass, 958 and 959 flops long, 0 of 64 bits wrong. The tracer lists the spare
       flops as ordinary members.
   * - sign-off ``logic``: size, structure, equiv, crossings, rtl
     - PASS
     - Structure raises nothing for the tied inputs or the open outputs. Equivalence and the RTL
       check pass with cells that the RTL does not hold. The spare flops load a constant and
       reach no output with ``scan_en`` low, so neither check has a point to compare.
   * - sign-off ``timing``
     - PASS
     - 8 of 8 checks. Setup +26.8 ps, hold +10.4 ps at FF.
   * - sign-off ``layout``: placement, grid, macros, routing, power, IR
     - PASS
     - The spares are legal, powered and routed. Power 80.57 mW against 80.51 mW at release 1.1.

Nothing was waived and no pending row was needed. The choices that followed are these:

- The spare flops go on the chains like any other flop, and the chains are ordered after the
  clock tree as in release 1.1 (3 lockup latches in this build).
- Gate inputs are tied to the cluster's own TIEHI or TIELO cell, whose nets are dont_touch, so
  that no repair buffers them. Gates and tie cells are dont_touch and are never removed as
  unloaded buffers. The flops stay free of dont_touch, since the tree builder must reach them.
- A spare flop takes its scan enable from the nearest functional scan flop's net. The first trial
  build connected it to the port's net instead, which left the port without its buffer, and the
  flow's port buffering then stopped on a setting that the partition does not define. That was
  fixed in the spare stage before the run above.

The trial left out the gate simulations and the DRC and LVS decks, which the whole runs of the base
cover. Setup fell from +60.5 ps at release 1.1 to +26.8 ps, on the macro read of bank 8
(``g_bank[8].u_bank.u_sram.u_macro`` to ``sum[31]``). The build with spares at scale is the one
that counts, and its whole run is in the release 1.2 record.
