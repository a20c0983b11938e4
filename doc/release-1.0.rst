=========================
Jyvaskyla-BKR release 1.0
=========================

Release 1.0 is the depth-layered bokeh renderer ``bkr_top`` in ASAP7 at 1.188 GHz: a top level
with four hardened ``bkr_layer`` partitions and 72 SRAM macros, 131,217 placed cells in all. Its
layouts were built from commit 57aa19c, and the release commit is the one that the README names
with the clean rebuild that reproduced them.

The partition is signed off (SIGNOFF PASS). The top passes every check of the sign-off command but
DRC, which stays open on a fault of the command, with the project's own check of the affected
windows passing in its place. Under the project's rules the top is therefore not signed off.

Deliverables
============

``make handoff`` builds the hand-off views into ``build/handoff`` from the release layouts, and
runs/handoff-manifest.txt lists every file with its size, checksum and commit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Content
   * - ``bkr_top`` layout
     - merged GDS with the kit's cells by reference, DEF, final netlist, SPEF at SS, TT and FF
   * - ``bkr_top`` abstract
     - LEF with every signal pin on the die edge and the supply pads on M9 as the bump map has
       them
   * - ``bkr_top`` timing
     - Liberty at SS, TT and FF, each written with one corner loaded and without port drivers;
       SDC of each mode (func, shift, mbist)
   * - bump map
     - table of each pad's place, rail and size, and the same pads in the LEF
   * - ``bkr_layer``
     - LEF, Liberty at SS, TT and FF, netlist, DEF, GDS and SPEF, for a later change inside it
   * - documents
     - Jyvaskyla-BKR specification, interface, integration notes, pin list, sizes and design
       review
   * - records
     - runs/index.rst and the run records, runs/signoff.csv, runs/figures.rst

The hand-off check compares the top's Liberty arcs at the stream ports with flat timing of the
same netlists at SS and FF, and the LEF's pins with the netlist's ports.

Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Reason
   * - ``bkr_top:drc``
     - A fault of the sign-off command: it draws a black-box macro's LEF pins only at the level
       that places it, so at the top every M4 via and route end on a ring macro pin inside a
       partition stands alone (6,384 M4.W.3 and 28 M4.S.2 markers, all inside ring macro
       outlines). ``make drc-macro-pins`` draws the pins and checks every such window.

Known weaknesses
================

- The SRAM macros have a typical view only. Their delays are derated 10% and their setup and
  hold checks 10% larger at every corner, and every path through them is an estimate.
- The sign-off DRC checks a sample of windows (a fifth of the die), and the stand-in covers the
  ring macro pin windows only.
- The top's equivalence proof lets the reference's unknown values take any value.
- Some mutant answers rest on the project's SRAM model, whose write replaces the word, where the
  kit's behavioural model ORs the data in.
- The placed size is 131,217 cells against the 116,000 first estimated, and 72 macros against
  63, set by the ring depth of 16 rows at the first synthesis.
- The hand-off check compares the stream ports at SS and FF only, and the partition's views are
  handed off as the flow wrote them, with the flow's parasitics.
- The pin placer orders the bits of each bus inside its range, so a new layout of the top can
  move a bit: take positions from the pin list of the layout you receive.
