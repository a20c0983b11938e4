===========
Release 1.3
===========

Release 1.3 rebuilds both levels from the RTL with the depth-of-field bypass in it, frees every
spare cell and removes at its cause the clock latency that the spares added in release 1.2. Every
figure below comes from the layouts built from the files of commit 355a422 with four threads, and
from the whole sign-off runs of those layouts. The baselines are release 1.2 (runs/census-1.2.csv,
layouts from 699bfa7) and release 1.1 (runs/census-1.1.csv, layouts from 898775f).

The bypass in the RTL
=====================

The bypass of release 1.2 went into the parser, evaluator, sequencer, delay unit, compositor and
top as the specification states it (commit 44d92a8). The partition's six RTL files are byte for
byte release 1.2's, and its synthesized netlist is release 1.2's (20,228 cells). The top's
synthesized netlist is equivalent to the RTL (``make equiv``). The bypass bench passes its eight
runs on the RTL, in the top's sign-off configuration as a bench of its own and on the top's final
netlist, where its BIST case with bit 42 of a delay macro's write data forced to 1 and to 0 both
stop on the bench's BIST check (``make bypass-gates-top``). The eleven hand mutants of the bypass
logic are caught, and the four-state run passes.

Layouts
=======

The partition has 15 spare clusters (210 spares, 30 flops) and the top 26 (364 spares, 52 flops),
none in use. The top's clusters changed with its placement. Whole sign-off runs:

- ``bkr_layer``: SIGNOFF PASS, 28 checks. Its first run of the final layout missed hold by up to
  2.6 ps on 14 input ports, which the flow's ECO had timed over 8 ps, since sign-off and the flow
  take different reference registers for the port budgets. The ECO now keeps 20 ps on the
  partition's input ports (74 buffers) and the run passes.
- ``bkr_top``: every check passes but DRC, which stays open on its tool row with 6,342 M4.W.3 and
  28 M4.S.2 markers. Each of the 6,370 lies inside the outline of one of the 64 ring macros, by
  their places in both final DEFs. ``make drc-macro-pins`` passes. Flat timing of both levels
  first missed hold by 0.4 ps on ``in_data[2]``, so the top's ECO keeps 15 ps on its input ports,
  and the flat run then gives setup +31.7 ps and hold +4.7 ps.

.. code-block:: text

   SIGNOFF PASS bkr_layer: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bkr_top (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Clock trees
===========

The causes and trials are in the run record "Clock trees of release 1.3". The partition's mean
latency is back at release 1.1's, the balance step leaves -1.4 ps at SS and +2.4 ps at FF, and the
top's latency, skew and hold repair are within their aims:

.. code-block:: text

   corner SS: 3861 registers, insertion 215.1 to 252.2 ps, mean 233.4 ps, skew 37.1 ps
   corner FF: 3861 registers, insertion 128.6 to 161.6 ps, mean 144.5 ps, skew 33.0 ps
   balance: gap +12.0 ps at SS, +15.4 ps at FF before the step
   balance: kept top tap clk_trunk_34284 and top head BUFx24_ASAP7_75t_L 80 um down, -1.4 ps at SS, +2.4 ps at FF
   shadow gates: 83 delayed by a BUFx4_ASAP7_75t_L each

The clock check counts the partition's 30 spare flops and 4 latches with its registers (3,861)
and reads 233.4 ps. The sign-off run's own measure, which the aim uses, reads 231.1 ps.

Before and after
================

Figures from ``make census`` on the release 1.3 layouts against runs/census-1.2.csv and
runs/census-1.1.csv, macro pin timing from ``make macro-timing``, SLVT and utilization from
``make figures``.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - ``bkr_layer`` 1.1
     - ``bkr_layer`` 1.2
     - ``bkr_layer`` 1.3
     - ``bkr_top`` 1.1
     - ``bkr_top`` 1.2
     - ``bkr_top`` 1.3
   * - Placed cells
     - 23,425
     - 23,441
     - 23,628
     - 29,961
     - 31,033
     - 29,756
   * - Spare cells (flops)
     - none
     - 210 (30)
     - 210 (30)
     - none
     - 392 (56)
     - 364 (52)
   * - Design cells, spares apart
     - 23,425
     - 23,231
     - 23,418
     - 29,961
     - 30,641
     - 29,392
   * - Bypass logic
     - none
     - none
     - none
     - none
     - in spares (release 1.2's changed top)
     - 14 registers, 28 gates of their own
   * - Clock tree cells
     - 372
     - 380
     - 305
     - 500
     - 632
     - 461
   * - Hold repair, functional (ECO included)
     - 173
     - 154
     - 440
     - 695
     - 1,031
     - 551
   * - Hold repair on scan paths, and latches
     - 78 + 4
     - 116 + 4
     - 92 + 4
     - 176 + 4
     - 212 + 4
     - 105 + 4
   * - Setup repair, functional
     - 2,431
     - 2,315
     - 2,317
     - 2,088
     - 2,113
     - 2,112
   * - Power at the peak workload
     - 80.51 mW
     - 80.49 mW
     - 80.20 mW
     - 361.36 mW
     - 362.08 mW
     - 360.35 mW
   * - Of which spare cells
     - --
     - --
     - 22.5 uW
     - --
     - --
     - 53.2 uW own, 143.1 uW with the partitions'
   * - Of which bypass logic
     - --
     - --
     - --
     - --
     - --
     - 3.1 uW
   * - Leakage
     - 2.11 mW
     - 2.11 mW
     - 2.11 mW
     - 1.10 mW
     - 1.13 mW
     - 1.10 mW
   * - Clock network power
     - 2.78 mW
     - 2.77 mW
     - 2.45 mW
     - 3.33 mW
     - 3.89 mW
     - 3.53 mW
   * - Clock mean latency at SS, skew
     - 233.5 ps, 32.6 ps
     - 247.1 ps, 30.5 ps
     - 231.1 ps, 37.5 ps
     - 424.8 ps, 45.3 ps
     - 464.7 ps, 67.5 ps
     - 430.9 ps, 43.5 ps
   * - View's latest insertion at SS, FF
     - 239.0 ps, 158.9 ps
     - 256.6 ps, 164.1 ps
     - 242.7 ps, 162.5 ps
     - --
     - --
     - --
   * - Balance gap after the step at SS, FF
     - --
     - --
     - --
     - -1.4 ps at SS
     - +5.1 ps at SS
     - -1.4 ps, +2.4 ps
   * - Setup WNS at SS, at FF
     - +60.5 ps, +284.8 ps
     - +56.8 ps, +273.7 ps
     - +72.7 ps, +260.5 ps
     - +18.6 ps, +192.0 ps
     - +20.0 ps, +185.3 ps
     - +31.7 ps, +189.5 ps
   * - Hold WNS at SS, at FF
     - +9.1 ps, +8.1 ps
     - +26.7 ps, +9.1 ps
     - +13.8 ps, +6.9 ps
     - +23.4 ps, +5.3 ps
     - +18.2 ps, +5.5 ps
     - +21.5 ps, +5.9 ps
   * - Macro pins: worst hold at FF, least setup
     - +11.1 ps, --
     - +13.4 ps, --
     - +11.6 ps, +189.5 ps
     - +9.0 ps, +116.8 ps
     - +13.7 ps, +181.7 ps
     - +15.3 ps, +87.5 ps
   * - SLVT share of placed cells
     - 6.6%
     - 6.2%
     - 6.8%
     - 6.0%
     - 12.4%
     - 6.9%
   * - Utilization (sign-off measure)
     - 56.0%
     - 56.0%
     - 56.1%
     - 89.0%
     - 89.1%
     - 89.0%

Spare cells and bypass logic
============================

The census takes the power of each instance from the whole top run's table. The 364 spare cells at
the top draw 53.2 uW, 52.9 uW of it in their 52 flops, and each partition's 210 draw 22.5 uW, so
143.1 uW in all. Release 1.2 measured 46 uW of clock power for each partition's spare flops: they
now hang on gated leaves and draw less. The bypass logic is 14 registers named in the RTL
(``shadow_bypass``, the evaluator's three, the four FIFO entries' top bits, ``delay_word[42]``,
the delay unit's three bit-42 registers, ``sharp_early[42]`` and ``use_sharp``) and the 28 gates
that feed only them. They draw 3.1 uW. The aim is therefore 361.36 + 0.14 + 0.003 = 361.51 mW,
and the top draws 360.35 mW.

What went unchecked
===================

- The bypass logic's count leaves out the gates that it shares with other logic, such as the
  register decode and the sharp-pixel select, so its power is a lower bound.
- The partition's functional hold repair rose to 440 cells and its skew to 37.5 ps. Neither has an
  aim, and no trial lowered them.

