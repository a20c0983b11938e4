===========
Release 1.2
===========

Release 1.2 puts spare cells into the base layout of both levels and proves them with one
functional change, the depth-of-field bypass, made on the top in metal and via layers alone. The
base layouts are built from the release 1.1 RTL with the spare stage added. The changed top is
made from the base top's final database by ``eco/bypass/eco.tcl``. Every figure below comes from
the layouts built from the files of commit 699bfa7 with eight threads, and from the whole sign-off runs of those
layouts. The baseline is release 1.1 (runs/census-1.1.csv and its sign-off runs).

Trial
=====

A partition with four clusters (56 spares, 8 flops) passed the floorplan check, scan shift and the
logic, timing and layout groups of sign-off with no waiver (run record "Spare cell trial, release
1.2"). One fault was found and fixed there: a spare flop tied to the scan enable port's own net
left the port without its buffer.

Base layouts
============

The partition has 15 clusters (210 spares, 30 flops) and the top 28 (392 spares, 56 flops).
Whole sign-off runs:

- ``bkr_layer``: SIGNOFF PASS, 28 checks. The first run failed only its record check, on wire
  length (353,813 um against 344,956), and passed once recorded.
- ``bkr_top``: every check passes but DRC, which stays open on the tool row of
  ``signoff/pending`` (6,328 M4.W.3 and 28 M4.S.2 markers, all inside ring macro outlines, as in
  release 1.1). Its record check failed on cell area (5,191.7 against 5,064.2 um2), and the figures
  were recorded again.

.. code-block:: text

   bkr_layer  setup_slack_ns=0.056752 hold_slack_ns=0.009052 power_mw=80.489
   bkr_top    setup_slack_ns=0.020003 hold_slack_ns=0.005527 power_mw=362.08
   bkr_top    OPEN  drc  3 of 5 items passed (rule/M4.W.3: 6328, rule/M4.S.2: 28, tool row)

The top's clock tree came out 42 ps later than at release 1.1 at every register, west strip,
channels and east strip alike (mean arrival at SS 453.4 ps against 411.6 ps, by the per-register
arrivals of both final databases). The spare flops are not the latest sinks (441 to 468 ps). The
cause is the balance step after the tree. The partition's insertion delay rose by 13.6 ps (233.5
to 247.1 ps), and after the tree the top's own registers stood 14.9 ps behind the partitions'
registers (release 1.1: 1.4 ps), over the 10 ps tolerance. A balance buffer moves a side by about
40 ps, so the step added one in front of the partitions' branches and one in front of the
register tree, and every clock sink moved about 40 ps later.

.. code-block:: text

   balance: own registers 473.1 ps, partitions' registers 458.3 ps, gap -14.9 ps
   balance: own registers 465.4 ps, partitions' registers 496.6 ps, gap +31.3 ps
   balance: own registers 490.1 ps, partitions' registers 495.3 ps, gap +5.1 ps

Two trials from the same placed top were judged at global route. A BUFx2 as the balance cell
added 51 ps in front of the branches and ended 3 buffers later. A 20 ps tolerance, which adds no
buffer, left the 14.9 ps gap and needed 1,224 hold buffers at global route against 926 with the
balanced tree. The base therefore keeps the flow as committed. With the longer tree the top's hold
repair grew from 695 to 1,031 functional cells (252 of them from the hold ECO, against 124), and
release 1.1's aim of under a third of release 1.0's functional hold cells (749) is missed.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``bkr_layer`` 1.1
     - ``bkr_layer`` 1.2
     - ``bkr_top`` 1.1
     - ``bkr_top`` 1.2
   * - Placed cells
     - 23,425
     - 23,441
     - 29,961
     - 31,033
   * - Spare cells (flops)
     - none
     - 210 (30)
     - none
     - 392 (56)
   * - Design cells, spares apart
     - 23,425
     - 23,231
     - 29,961
     - 30,641
   * - Hold repair, functional (ECO included)
     - 173
     - 154
     - 695
     - 1,031
   * - Hold repair on scan paths, and latches
     - 78 + 4
     - 116 + 4
     - 176 + 4
     - 212 + 4
   * - Setup repair
     - 2,439
     - 2,330
     - 2,220
     - 2,244
   * - Power at the peak workload
     - 80.51 mW
     - 80.49 mW
     - 361.36 mW
     - 362.08 mW
   * - Leakage
     - 2.11 mW
     - 2.11 mW
     - 1.10 mW
     - 1.13 mW
   * - Clock mean latency at SS, skew
     - 233.5 ps, 32.6 ps
     - 247.1 ps, 30.5 ps
     - 424.8 ps, 45.3 ps
     - 464.7 ps, 67.5 ps
   * - Setup WNS at SS, at FF
     - +60.5 ps, +284.8 ps
     - +56.8 ps, +273.7 ps
     - +18.6 ps, +192.0 ps
     - +20.0 ps, +185.3 ps
   * - Hold WNS at SS, at FF
     - +9.1 ps, +8.1 ps
     - +26.7 ps, +9.1 ps
     - +23.4 ps, +5.3 ps
     - +18.2 ps, +5.5 ps
   * - Utilization (sign-off measure)
     - 56.0%
     - 56.0%
     - 89.0%
     - 89.1%
   * - SLVT share of placed cells
     - 6.6%
     - 6.2%
     - 6.0%
     - 12.4%

The top's SLVT share doubled (1,787 to 3,848 cells), within the specification's 28%. Which repair
step chose the extra SLVT cells was not examined.

The spares cost 46 uW of clock power in each partition (30 flops) and leak 0.3 uW there. At the
top the power rose by 0.72 mW, from the spare flops and the longer tree with its hold cells.

The change
==========

``eco/bypass/eco.tcl`` connects 51 spares by name, 13 of them flops, and then 18 more spare buffers
for hold, 69 of the top's 392 spares in all. It connects 141 pins, routes 122 nets again in the
first pass and adds, moves and removes no cell (the script counts the instances and stops
otherwise). Each spare flop is moved from its leaf of the main tree to the nearest leaf of the
clock gate of the registers that it joins (``gclk_bounds``, the evaluator's offsets 7 and 15, the
four FIFO entries, the slot gate, the delay line's command, read and hand-on gates and the
compositor's load gate). The bit crosses the die from the sequencer to the delay line through four
spare ``BUFx4`` in the horizontal channel.

The moved flops changed the skew of their scan hops and of a few functional paths on the same
leaves. On the extracted wires, 17 endpoints were under the 8 ps hold margin after the first
routing, 14 of them scan hops into or out of moved spare flops, with the worst at -8.7 ps (``SI`` of
the flop that holds the hand-on bit). Each got the nearest unused spare buffer, and a second round
gave one more. Afterwards no endpoint is under 8 ps at FF.

.. code-block:: text

   eco: 141 pins connected, 122 nets to route again
   eco: round 1, spare_c27_flop_1/SI      -8.7 ps, spare_c27_buf_big at 1.5 um
   eco: round 2, spare_c27_flop_1/SI       7.3 ps, spare_c23_buf_big at 42.8 um
   eco: 18 spare buffers for hold in 2 rounds, 0 endpoints left under 8 ps
   fast: setup WNS 188.2 ps, TNS 0.0 ps, hold WNS 8.0 ps, TNS 0.0 ps
   slow: setup WNS 14.1 ps   out_ready -> u_compositor.out_data[42]$_DFFE_PP_/D

The worst new setup path has 135 ps of slack (the delay word across the die), and the worst
new hold path at FF 12.5 ps before the buffers. Release 1.1's worst setup path at the top,
``out_ready`` into the compositor's output register, keeps +14.1 ps in the flow's timing after the
change (+15.6 ps in the base) and +25.1 ps in flat timing on the extracted wires (+25.6 ps in the
base). In sign-off and flat timing the worst setup path of both tops is now ``in_valid`` into
``u_parser.head[20]``: +18.7 ps in the changed top's sign-off run and +20.0 ps in the base's.

Mask list
=========

``make mask-list-eco`` compares the base and changed top GDS layer by layer. No front-end layer and
no M1 shape differs, so the change needs 12 masks, V1 to M7.

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Layer
     - Base shapes
     - Changed shapes
     - Shapes that differ
   * - V1
     - 8,700,125
     - 8,700,182
     - 573
   * - M2
     - 1,667,909
     - 1,668,299
     - 3,919
   * - V2
     - 920,827
     - 921,026
     - 1,201
   * - M3
     - 1,333,123
     - 1,333,903
     - 3,381
   * - V3
     - 486,084
     - 486,406
     - 798
   * - M4
     - 721,695
     - 722,635
     - 2,015
   * - V4
     - 274,819
     - 275,105
     - 510
   * - M5
     - 574,317
     - 575,144
     - 1,350
   * - V5
     - 146,482
     - 146,632
     - 252
   * - M6
     - 185,205
     - 185,523
     - 522
   * - V6
     - 249,458
     - 249,516
     - 102
   * - M7
     - 30,857
     - 30,951
     - 141

M8, M9, V7, V8, M1 and every layer up to V0 show no difference. The partitions' GDS is the base's.

Checks of the changed top
=========================

- Sign-off (``signoff/bkr_top_eco.toml``): every check passes but DRC, which is open on the same
  tool row and the same marker counts as the base. Frozen passes its four items (base layers,
  pins, pin order, outline). Equivalence with the patched RTL's synthesis and the RTL check pass.
- The bypass bench on the changed netlist (``make bypass-gates-eco``): every run passes, BIST with
  bit 42 stuck at 1 and at 0 included.
- Scan shift (``make scan-eco``) passes on all 20 top chains, and ``make scan-top`` on the base.
- The project's own equivalence script on the routed changed netlist ended without an answer after
  2,269 s (eqcheck found no relation between the registers within its budget). The sign-off
  command's own equivalence check of the same netlist passes, so the script is not used for routed
  netlists.

Weaknesses left
===============

- An OR of the bypass bit onto the BIST data would pass every test, because the delay word's bit 42
  is always 0 when a BIST run can start (R37).
- The partition's scan hold cells rose from 78 to 116, and the partition still misses release 1.1's
  aim of under 10% of release 1.0's.
- The top's longer clock tree and its hold cells, above.
