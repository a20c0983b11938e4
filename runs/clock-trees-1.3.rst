===========================
Clock trees of release 1.3
===========================

Release 1.2 made the partition's clock 13.6 ps later on average and the top's about 42 ps later,
and the top's functional hold repair grew from 695 to 1,031 cells. This record finds the causes
in the trees themselves and gives the fixes and what they reached. Release 1.1's layouts were
built from commit 898775f, release 1.2's from 699bfa7. The placement-stage figures below come from
the tree builder alone, run on each release's detail-placed partition with the flow's settings.

Partition
=========

What set the latest arrival
---------------------------

The latest sinks of the release 1.2 partition are the registers of ring banks 15 and 12 behind
their clock gates, at 265.4 ps at SS on the extracted wires. The spare flops were not among them
(mean 247.4 ps, latest 262.3 ps). Every sink was later, though: the earliest moved from 217.4 ps
to 235.3 ps. The tree above the clock gates had one more level:

.. code-block:: text

   release 1.1  clkbuf_0_clk (BUFx24, fanout 20)  22.5 ps
                clkbuf_2_2__f_clk                  94.8 ps
                clkbuf_leaf_14_clk                154.4 ps
                ICG of bank 14                    205.4 ps   register 250.2 ps
   release 1.2  clkbuf_0_clk (BUFx24, fanout 7)   17.7 ps
                clkbuf_1_1_0_clk (BUFx12)          64.4 ps
                clkbuf_3_4__f_clk                 129.6 ps
                clkbuf_leaf_12_clk                181.0 ps
                ICG of bank 15                    219.4 ps   register 265.4 ps

The builder reported a path depth of 4 to 5 in release 1.1 and 5 to 6 in release 1.2. The spare
flops were 30 sinks on the port's own net, and the legalization that made room for the spare
clusters moved most cells by about half a micron (only 9 registers by more than 5 um). Either was
enough: the builder's skew limit of 20 ps was already spent, since it keeps 35 to 39 ps back for
routing (CTS-0911), so it balanced with no room at all and its levels followed small changes of
its input. Run alone on the same detail-placed partitions:

.. list-table::
   :header-rows: 1

   * - Placement
     - Spare flops
     - Skew limit
     - Path depth
     - Mean at SS, placement
   * - release 1.1
     - none
     - 20 ps
     - 4 to 5
     - 223.2 ps
   * - release 1.2
     - on the tree
     - 20 ps
     - 5 to 6
     - 239.3 ps
   * - release 1.2
     - off the tree
     - 20 ps
     - 5 to 6
     - 264.9 ps
   * - release 1.2
     - on or off the tree
     - 25, 30, 40 or 49 ps
     - 4 to 5
     - 216.6 ps
   * - release 1.1
     - none
     - 25 ps
     - 4 to 5
     - 223.2 ps

Fix
---

The limit is 25 ps, the lowest that gave the same tree with and without the spare flops. The spare
flops are taken off the clock before the tree is built, and each is hung afterwards on the nearest
leaf whose registers are at least 10 ps ahead of the latest design register at SS and FF, and on
which its own arrival stays at least 1 ps ahead of it. The two flops of the one cluster that stands
inside the partition's latest region (beside ring bank 15) have no such leaf among their 8 nearest,
and take their nearest leaf of any kind on which they stay ahead of the latest register. Their
scan hops are ordered on their leaves' arrivals and repaired with the rest.

With the looser limit the builder put the two clock gates of some banks on different branches, and
after the macro clock chains were hung on the root net they stood up to 27 ps apart at FF. The
partition's hold repair at global route rose from 249 (release 1.1) and 262 (release 1.2) to 374,
most of it on the accumulators' adder paths between those gates.

Top
===

The balance step
----------------

Release 1.2's step put a BUFx4 of about 40 ps in front of whichever side was earlier, one a round.
The first overshot, so the second delayed the other side, and every top sink ended about 40 ps
late:

.. code-block:: text

   balance: own registers 473.1 ps, partitions' registers 458.3 ps, gap -14.9 ps
   balance: own registers 465.4 ps, partitions' registers 496.6 ps, gap +31.3 ps
   balance: own registers 490.1 ps, partitions' registers 495.3 ps, gap +5.1 ps

The tree builder had also placed a buffer of its own on the turn of the trunk, in front of one
side's head: in front of the top's core root in release 1.1 (BUFx8) and in front of the partitions'
heads in the first builds of release 1.3 (BUFx12f, 15 ps at SS). The step then delayed the top, so
both sides were delayed once.

The new step first takes the builder's buffer off the turn. It then measures the gap at SS and FF
as before, from the partitions' clock pins plus the latest insertion delay of their timing view.
Over a tolerance of 2 ps it tries, one side at a time, every size of the side's head, a buffer in
front of the earlier side's head beside the turn or 20 to 80 um down the channel, an earlier trunk
point for the later side, and an earlier point with a buffer down the channel for the earlier side.
It keeps the try with the smaller worse gap, and checks that every try was taken back.

Gate delay at FF is about 0.6 of SS, and the trunk's long wires behave much the same, since most of
their delay is the driver's. Every single remedy therefore moved the SS gap about 1.6 times as far
as the FF gap. In the first builds the gap before the step was larger at FF than at SS (+17.1 ps
and +22.9 ps), and no remedy brought both corners under 5 ps: the best was -6.3 ps at SS and
+7.2 ps at FF. A 100 or 120 um detour gave no wire-like delay either (a BUFx12f 100 um down:
-42.9 ps at SS, -23.5 ps at FF). The pair of an earlier trunk point and a buffer down the channel
trades gate delay for wire, and on the release layouts it closes the gap at both corners:

.. code-block:: text

   balance: gap +12.0 ps at SS, +15.4 ps at FF before the step
   balance: kept top tap clk_trunk_34284 and top head BUFx24_ASAP7_75t_L 80 um down, -1.4 ps at SS, +2.4 ps at FF
   balance: gap -1.4 ps at SS, +2.4 ps at FF after the step

Other fixes at the top
----------------------

- The spare flops hang on leaves after the step, as in the partition.
- A port register whose new leaf leaves it further from the mean arrival goes back to its own leaf.
  A copy of a leaf buffer hangs on the leaf's input net, whose wire then reached across to the
  register, and in one build made 60 output registers about 50 ps late.
- The flop that leads each scan chain, with its lockup latch beside it, lies within 25 um of the
  next flop. In release 1.2 the latch stood 264 um from its load, missed setup by 24.6 ps, and the
  global route repair sized the whole design for it (runs/slvt-1.2.rst).
- The builder's skew limit at the top is 50 ps. At 30 ps it kept about 56 ps back for routing and
  had no room, as in the partition, and its tree followed small changes of the placement: after
  the partition's port ECO changed its timing views a little, the top needed 1,279 hold buffers at
  global route and 517 more in the ECO, where the build before had needed 904 and 128. At 50 and
  70 ps the same placement gave the same tree, with 966 and 232.
- Most of what remained was the copy of the parser's shadow configuration set into the
  evaluator's active set: about 1,400 paths of one inverter from a register behind a shadow clock
  gate to one behind an active gate, which needed a buffer wherever the active branch came out a
  few ps later (370 of the 517 ECO buffers above). A BUFx4 now stands in front of the clock pin of
  each of the parser's 83 shadow gates, so that the copy launches later. The copy has the whole
  cycle for setup. With it the same build needed 548 hold buffers at global route and 40 in the
  ECO, and the top's functional hold repair fell to 507 cells.

Result
======

On the release 1.3 layouts (built from commit 355a422, whole sign-off runs and ``make census``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Partition mean latency at SS (sign-off)
     - 233.5 ps
     - 247.1 ps
     - 231.1 ps
   * - Partition view's latest insertion at SS, FF
     - 239.0 ps, 158.9 ps
     - 256.6 ps, 164.1 ps
     - 242.7 ps, 162.5 ps
   * - Partition skew
     - 32.6 ps
     - 30.5 ps
     - 37.5 ps
   * - Gap after the balance step
     - 1.4 ps at SS
     - +5.1 ps at SS
     - -1.4 ps at SS, +2.4 ps at FF
   * - Top mean latency at SS, skew
     - 424.8 ps, 45.3 ps
     - 464.7 ps, 67.5 ps
     - 430.9 ps, 43.5 ps
   * - Top functional hold repair, ECO included
     - 695
     - 1,031
     - 551
   * - Partition functional hold repair, ECO included
     - 173
     - 154
     - 440

No spare flop sets a tree's latest arrival. On the partition's extracted wires the latest register
is at 252.1 ps at SS and 161.6 ps at FF, and the two spare flops inside the latest region, beside
ring bank 15, come 0.2 ps and 0.5 ps before it at SS. The other 28 are at least 6 ps clear at SS. At the
top the latest register is at 440.6 ps at SS and the latest spare flop at 432.3 ps.
