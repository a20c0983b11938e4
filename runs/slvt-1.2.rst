==========================
SLVT cells of the top, 1.2
==========================

The top's SLVT cells went from 1,787 (6.0% of placed cells) at release 1.1 to 3,848 (12.4%) at
release 1.2, with the same synthesis netlist and the same flow scripts, spare cells apart. The
extra cells were chosen by the setup repair of the global route stage, which in release 1.2 ran
on the whole design for one failing scan hop, a lockup latch that drives a flop of the compositor
across the die. In release 1.1 the same step found no setup violation.

The figures come from the per-stage layouts of the top, ``build/pnr/bkr_top`` in the build folders
of release 1.1 (built from commit 898775f) and of the release 1.2 base (built from commit 699bfa7). The counts by stage are made with
``python3 scripts/vt_mix.py --stages FOLDER``.

Counts by stage
===============

A cell counts as SLVT when its master ends in ``_SL``. Taps and fillers are left out, so the last
stage gives the sign-off count of placed cells. Resized cells are synthesis cells that had another
flavour in the floorplan. No clock buffer, hold buffer or spare cell is SLVT in either release,
and the stages after global route change no SLVT cell, so the global route row holds to the end.

.. list-table::
   :header-rows: 1
   :widths: 16 8 10 10 10 10 10 8 8 10

   * - Stage
     - Release
     - Synthesized SLVT
     - Resized to SLVT
     - Logic added by repair
     - Setup buffers
     - Slew and length buffers
     - Port buffers
     - Lockup latches
     - SLVT (share)
   * - floorplan to grid
     - both
     - 4,147
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 4,147 (15.9%)
   * - global place
     - 1.1
     - 1,295
     - 317
     - 0
     - 83
     - 0
     - 0
     - 0
     - 1,695 (5.9%)
   * - global place
     - 1.2
     - 1,248
     - 296
     - 0
     - 102
     - 0
     - 0
     - 0
     - 1,646 (5.7%)
   * - detail place
     - 1.1
     - 325
     - 20
     - 28
     - 4
     - 0
     - 0
     - 0
     - 377 (1.3%)
   * - detail place
     - 1.2
     - 945
     - 109
     - 61
     - 23
     - 6
     - 0
     - 0
     - 1,144 (3.9%)
   * - clock tree
     - 1.1
     - 1,164
     - 371
     - 86
     - 140
     - 21
     - 2
     - 2
     - 1,786 (6.1%)
   * - clock tree
     - 1.2
     - 1,344
     - 599
     - 83
     - 241
     - 19
     - 2
     - 2
     - 2,290 (7.7%)
   * - global route to final
     - 1.1
     - 1,164
     - 371
     - 86
     - 140
     - 21
     - 3
     - 2
     - 1,787 (6.0%)
   * - global route to final
     - 1.2
     - 1,956
     - 1,165
     - 412
     - 287
     - 22
     - 4
     - 2
     - 3,848 (12.4% at the end)

Up to the clock tree the two releases differ by a few hundred cells, which come and go from stage
to stage. At global route release 1.1 turned one cell to SLVT (a port buffer), and release 1.2
turned 1,868 and took 310 back, a net gain of 1,558.

The global route stage
======================

The stage repairs setup with a 10 ps margin and then hold. At release 1.2 the clock tree stage
ended with one setup endpoint failing at SS, where release 1.1 had none.

.. code-block:: text

   1.1  7_clock_tree  slow: setup WNS 33.3 ps, TNS 0.0 ps
   1.2  7_clock_tree  slow: setup WNS -24.6 ps, TNS -24.6 ps
   1.2  7_clock_tree  scan_lockup_16/Q  u_compositor.color[116]$_DFF_P_/SI  -24.6

   1.1  8_global_route.log  [INFO RSZ-0098] No setup violations found
   1.2  8_global_route.log  [INFO RSZ-0094] Found 1 endpoints with setup violations.
   1.2  8_global_route.log  [INFO RSZ-0051] Resized 2761 instances: 787 up, 0 up match, 395 down, 1579 VT
   1.2  8_global_route.log  [INFO RSZ-9969] Before detailed routing all cells are sized together, for
                            slack and area, whichever ends fail: most of these are on paths that met.
   1.2  8_global_route.log  [INFO RSZ-9903] Rebuilt 186 cones of logic
   1.2  8_global_route.log  [WARNING RSZ-0062] Unable to repair all setup violations.

With one endpoint failing, the repair sized every cell of the design together, so the extra SLVT
cells sit on paths that had met. Of the 1,868 cells that turned SLVT, 1,552 existed before the
step. Timed on the clock tree stage's database (placement estimates, SS), none of the 1,551 that
lie on a timed path had a worst setup slack under 55 ps, and half had more than 110 ps. The other
316 are new, 314 gates of the rebuilt cones (``remap*``) and 2 port buffers. By the size table's
unit rules on the final netlist, the cells fall into these units:

.. list-table::
   :header-rows: 1
   :widths: 20 50 15

   * - Unit
     - Function
     - Cells
   * - ``u_compositor``
     - dividers
     - 808
   * - ``u_compositor``
     - weights, products and output register
     - 737
   * - ``u_evaluator``
     - curve evaluation and layer split
     - 130
   * - ``u_delay``, ``u_mbist``
     - delay row control, delay macro BIST
     - 96
   * - others
     - sequencer, channel registers, test access port, parser, reset
     - 97

The compositor's dividers and products hold 83% of the new SLVT cells, although none of their
paths was failing.

The failing hop
===============

Each top chain gets one lockup latch where its clock arrivals spread by more than 7 ps. In
release 1.1 every lockup latch sits beside the next flop of its chain, and the worst of the four
hops has +280.2 ps at the clock tree stage. In release 1.2 chain 16's latch sits beside
``bist_status[34]`` in the vertical channel (258.4, 40.2 um) and drives the scan input of
``u_compositor.color[116]`` at (500.6, 18.1 um), 264 um away through seven setup buffers. The
latch opens on the falling edge, so the hop has half a period. The latch's clock also arrives
103 ps after the compositor's gated leaf (564 ps against 461 ps), which leaves about 318 ps, before
uncertainty and setup time, for the 325 ps that the latch and the wire take. Chain 19's latch, also in the channel behind a spare flop, made +14.1 ps.

.. code-block:: text

   scan_lockup_16/CLK (DLLx3_ASAP7_75t_SL)             985.5
   scan_lockup_16/Q                                    1046.5
   rebuffer4678 ... rebuffer4684 (BUFx6f_ASAP7_75t_SL)
   u_compositor.color[116]$_DFF_P_/SI                  1310.4   data arrival time
   u_compositor.color[116]$_DFF_P_/CLK                 1303.0
   data required time                                  1285.8
   slack (VIOLATED)                                     -24.6

The spare flops joined the chains in release 1.2 (1,858 flops a chain against 1,844), and the
tree is 42 ps later behind two balance buffers, so the chain order after the tree differs. Which of
the two placed the latch in the channel was not separated. The hop is a shift path that the
functional constraints time, since scan enable is left free in the flow.

What was not checked
====================

- The slack of the 1,868 cells was read on the clock tree stage's database with placement
  estimates, not on the global routes that the repair used.
- The share of each SLVT cell in the setup slack or the leakage after the step was not measured.
  The top's leakage rose from 1.10 to 1.13 mW at release 1.2 (run record "Release 1.2").
- No layout was rebuilt for this record.

Release 1.3
===========

Release 1.3 keeps none of the extra cells. They served no path that needed them, and the hop that
set off the sizing is gone: the flop that leads a chain, with its lockup latch beside it, now lies
within 25 um of the next flop. On the release 1.3 layouts the global route step turned one cell to
SLVT and took none back, and the top has 2,048 SLVT cells (6.9% of 29,712 placed standard cells,
``scripts/vt_mix.py --stages`` on the layouts built from commit fdc7313), against 1,787 (6.0%) at
release 1.1. The partition has 6.8%.

.. code-block:: text

   stage               placed   SLVT   share  turned  left
   7_clock_tree         29118   2047    7.0%     417   639
   8_global_route       29672   2048    6.9%       1     0
   11_eco               29712   2048    6.9%       0     0
