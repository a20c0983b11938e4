==========================
Ring macro pins at the top
==========================

The sign-off command draws a black-box macro's LEF pins only at the level that places it. In the
top's GDS the ring macros are empty cells inside the partitions, so every M4 via and route end on
a ring macro pin reads as M4.W.3 or M4.S.2, and the top's DRC stays open on a tool row.
``make drc-macro-pins`` stands in for it on exactly those places.

What it checks
==============

The script copies the merged top GDS (a build product) and draws each ring macro's LEF pin and
obstruction shapes into it, at the macro's place and orientation inside each partition
instance, one instance at a time. It then clips one window for each of the 64 ring macros, the
macro with a margin of 2 um, and runs the flow's KLayout deck on each window. Markers within
0.5 um of a window's edge are left out, because the clip cuts shapes there.

A marker passes only if its rule is one that stock blocks break. The script derives that set
from the kit's cells in each window with the routing taken out, from the layout's via cells
placed alone, and from the markers of the partition's own whole sign-off run, which draws the
ring macros' pins and passes only when every marker is of such a rule. Two rules are judged by
place instead: an obstruction drawn as metal is far over the maximum M4 width (M4.W.2), and a
route that meets a pin bends into it (M4.AUX.3), so those markers pass only on the drawn
obstruction or on a pin. A window with fewer pin shapes than the LEF has, a deck that fails or
times out, or a report that cannot be read fails the check.

Runs
====

On the closure layouts (commit 57aa19c), 12 deck runs at a time:

.. code-block:: text

   windows checked: 64 of 64 (fakeram_256x64 with 2.0 um margin, markers within 0.5 um of a window edge left out)
   run time: 6.9 min
     M4.AUX.3                17792  17792 on the drawn abstract, 0 fail
     M4.S.3                     12  stock
     M4.S.5                   2554  stock
     M4.W.2                     64  64 on the drawn abstract, 0 fail
     M5.S.5                   1846  stock
   failing markers: 0
   verdict: PASS

No M4.W.3 or M4.S.2 marker is left once the pins are drawn, against 6,384 and 28 in the top's
sign-off run.

With the pins of one macro left out (``MACRO_PIN_ARGS="--leave-out
u_layer2/g_bank[5].u_bank.u_sram.u_macro"``) the check fails on that macro's window, and every failing marker lies in it:

.. code-block:: text

   left out: u_layer2/g_bank[5].u_bank.u_sram.u_macro
     M4.W.3                    880  fail
   failing markers: 880
   verdict: FAIL

What it does not cover
======================

- Only the ring macro windows are checked. The rest of the top is covered by the sign-off run,
  which samples a fifth of its windows.
- The stock rules include those of the partition's own sign-off run, so a marker of such a rule
  (M4.S.3 to M4.S.5, M5.S.5) at a ring macro pin passes here as it does there.
- A stock rule passes anywhere in a window, also where a route breaks it. Of the routing rules,
  M4.S.3 and M5.S.5 were also seen in a window of standard cells away from every macro, and the
  flow's example block through the stock flow with this project's router breaks M4.S.5.
- Nothing is judged within 0.5 um of a window's edge or beyond the 2 um margin.
- The macro's inside is only its LEF abstract, and the obstruction is drawn as one block, so a
  route over the macro shows only as a touch of that block.
- The top's delay macros are left to the sign-off run, which draws their pins.
