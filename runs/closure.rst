=======
Closure
=======

This record covers the runs that took both levels from the first full pass (commit 988e223) to
the closure layouts. The layouts were built from commit 57aa19c, and no later commit changes an
input of the flow, so the sign-off commit named in the README rebuilds them byte for byte. Every
run used the whole sign-off configuration in every mode at SS, TT and FF with extracted
parasitics, unless it says otherwise.

Macro checks derated
====================

The fakeram's setup and hold came from its typical view at every corner, and only its delays
were derated. Both levels' constraints now take the macros' checks 10% larger in every mode
(``set_timing_derate -cell_check``), which the flow's repair, its hold ECO and sign-off all read.
``make macro-timing`` gives the worst setup and hold on a macro input pin per level, mode and
corner. At FF, where every worst hold lies:

.. list-table::
   :header-rows: 1

   * - Level and mode
     - 988e223, no derate
     - 988e223, derate
     - Closure layouts
   * - partition, func and shift
     - +15.8 ps (bank 13 addr_in)
     - +10.8 ps
     - +7.9 ps (bank 13 we_in)
   * - partition, mbist
     - +16.5 ps
     - +11.5 ps
     - +26.4 ps
   * - top, every mode
     - +1.2 ps (delay macro 3 wd_in[62])
     - -3.8 ps
     - +16.0 ps (delay macro 6 wd_in[49])

Worst setup on a macro pin is over 140 ps in every mode and corner, before and after. The full
tables are in ``build/macro_timing``.

The constraints feed synthesis, so both levels were synthesized and built again. The top's
outline grew by one site column to 523.04 x 258.12 um (135,008 um2, goal 140,000), and its feed
points were written again (``make bump-sources``). The partition stays at 27,310 um2 (goal
28,500).

Hold ECO
========

The flow's last stage, ``11_eco``, works on the filled, routed database. It extracts the wires,
times both corners with the mode constraints and the scan and reset hold checks that the flow's
repair uses, and then:

1. takes hold buffers off each setup endpoint under 10 ps at SS, as long as the worst hold
   through the buffer keeps the 8 ps margin after 12 ps for the buffer's own delay at FF;
2. puts one ``BUFx2`` ahead of each hold endpoint under 8 ps, and repeats on the new routes until
   none is left (at most three rounds);
3. routes the changed nets again, fills the rows and writes the final database, netlist and
   parasitics. The GDS and the views are taken from it.

A first version repaired hold across the design with the timer's own repair. On the top of
988e223 it put 3,134 buffers on seven short endpoints, so each endpoint now gets its own buffer.
The partition has no endpoint under either margin and its ECO changes nothing. On the top:

.. code-block:: text

   eco: 325 hold endpoints under 8 ps
   eco: 3 setup endpoints under 10 ps
   eco: 3 hold buffers taken off late paths, 6 nets routed again
   eco: 337 buffers in 2 rounds, 0 hold endpoints left under 8 ps

Sign-off's ``frozen`` check holds the top's ECO to its start (ports, logic, clock tree, pins and
outline). The partition's configuration has no such check, because sign-off refuses a start
that equals the final layout.

Top runs
========

**Rebuild with the derate.** The top's flow gave setup -26.7 ps at SS on its own extraction, on
``out_ready`` into the output register. Hold repair after the tree, on placement estimates, had
put seven hold buffers on that path, while the extracted wires time its hold at +65.9 ps. This
is the cause of step 1 of the ECO, which took 14 buffers off and gave +13.9 ps.

**First whole run: SIGNOFF FAIL**, on two checks, with setup +7.6 ps and hold +7.2 ps.

.. code-block:: text

   fail slew/func/SS: 2 pins over; worst port_buffer10399/A 0.7573 ns (at most 0.32)
   fail slew/func/TT: 104.94 ps (at most 60), u_compositor.out_data[5]$_DFFE_PP_/CLK; 40 of 7491 pins over
   fail port_skew/func/SS/clk: 0.042129 ns (at most 0.042087), u_compositor.out_data[5]$_DFFE_PP_/CLK

The clock step that moves port registers off late leaves had hung 25 output registers on a delay
macro's own clock buffer, a ``BUFx8`` sized for one pin. With macro buffers left out, the next
build hung 17 of them on a leaf 60 um away and still broke the clock slew (81.8 ps). A register
more than 20 um from its chosen leaf now hangs on a copy of the leaf's buffer, placed beside it
on the leaf's own input net, so it arrives with the leaf.

The buffer that the flow adds on a port left bare after repair stood beside its far load, the
scan enable of the start synchroniser in the west strip, which left the ``scan_en`` port's driver
300 um of wire. Standing the buffer at its port moved the slew to that load (858 ps). Repair of
the new nets found nothing, because case analysis holds ``scan_en`` and ``test_mode`` still in
the flow's constraints, so their nets have no slew. The flow now lifts that case analysis for
the repair of the new port nets, and three buffers fixed it.

**Second whole run: SIGNOFF OPEN** on the DRC tool row alone, 29 checks passed, with setup
+24.4 ps, hold +7.0 ps and port skew 37.8 ps against 42. The partition's
whole run on the same GDS gives SIGNOFF PASS (28 checks). Its first run failed ``record``, whose
figures had moved with the new layout, and ``frozen``; both runs were then made with
``--record``.

Flat timing
===========

Flat timing of both final netlists failed func and mbist at SS by 4.2 ps, on ``in_valid`` into
the parser's header register. The port budgets count from the register nearest the mean clock
arrival, and flat timing chose that register before it read the parasitics. Its extracted
arrival was 481.5 ps, while the top's registers average 455.7 ps and the partitions' 434.4 ps.
The script now reads the constraints and the parasitics a second time, which chooses the
register on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - func
     - +36.5 ps
     - +15.5 ps
     - +206.0 ps
     - +7.0 ps
   * - shift
     - +2,324.8 ps
     - +15.5 ps
     - +2,612.9 ps
     - +7.0 ps
   * - mbist
     - +36.5 ps
     - +15.5 ps
     - +206.0 ps
     - +7.0 ps

The worst hold at FF is the top's own (parser's shadow table into the evaluator's active one).
The partition's worst hold alone is +7.9 ps on bank 13's write enable, and no partition path is
among the flat run's worst ten.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - 988e223
     - Closure layouts
   * - partition verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - partition setup, hold
     - +106.5 ps, +9.2 ps
     - +80.6 ps, +7.9 ps
   * - partition cells placed
     - 24,748
     - 24,309
   * - partition drop VDD, VSS
     - 0.52%, 0.35%
     - 0.45%, 0.49%
   * - top verdict
     - SIGNOFF OPEN (DRC tool row)
     - SIGNOFF OPEN (DRC tool row)
   * - top setup, hold
     - +31.5 ps, +1.2 ps
     - +24.4 ps, +7.0 ps
   * - top port skew, clock skew
     - 26.6 ps, 55 ps
     - 37.8 ps, 59.1 ps
   * - top cells placed
     - 34,538
     - 33,981
   * - top drop VDD, VSS
     - 0.52%, 1.27%
     - 0.64%, 1.27%
   * - drop sum at 1.25 x peak, VDD and VSS
     - 1.30%, 2.02%
     - 1.36%, 2.20%
   * - flat timing, setup and hold
     - +39.1 ps, +1.2 ps
     - +36.5 ps, +7.0 ps
   * - macro lead, bank 13 at FF
     - 24.1 ps (against a floor of 30)
     - 35.2 ps (reported only)

The clock check of the routed partition (``make clock-layer``) passes: the macros lead their
banks by 45.8 to 67.4 ps at SS, within 40 to 80, and by 29.2 to 43.5 ps at FF. Scan shift passes
through all 4 partition chains and 20 top chains of the final netlists, the floorplan checks of
both levels pass, and the top's outline and feed points agree with the committed ones.

What was not covered
====================

- The top's DRC stays open on its tool row: sign-off draws no ring macro pins inside the
  partitions' GDS. Its M4.W.3 (6,384) and M4.S.2 (28) markers all lie inside ring macro
  outlines. ``make drc-macro-pins`` stands in for it (run record "Ring macro pins at the top").
- The sign-off DRC samples windows: 276 of the top's 1,378 and 58 of the partition's 286.
- Macro timing at every corner still rests on the typical view, now with its checks derated.
