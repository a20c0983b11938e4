==================================
Closing the 1.25 GHz grade, 1.4
==================================

Release 1.4 lays each level out once and closes it at the fast grade's 800 ps, so that the same
layout is signed off at 841.75 ps and at 800 ps. The flow, synthesis included, reads the fast
grade's mode files (``constraints/<level>_1250.<mode>.sdc``) with its margins unchanged: setup
10 ps, hold 15 ps in the partition and 5 ps at the top, hold ECO 8 ps, and port hold ECO 20 ps and
15 ps. Release 1.3 (layouts from commit fe75922, rebuilt at 355a422) is the baseline: at
841.75 ps its sign-off runs gave +72.7 ps in the partition and +31.7 ps at the top, so at 800 ps
the partition keeps about +31 ps and the top misses by about 10 ps before any work.

The trials below ran in ``build/exp`` of the working build, each from the stage that changed.
Slacks are the flow's, at SS, with the fast grade's constraints. The RTL is release 1.3's, and no
class of path needed it.

Partition
=========

Synthesized for 800 ps, the partition's netlist is 1% larger than release 1.3's, and it met the
clock with room at every stage: +64.8 ps after placement with ideal clocks and +77.6 ps after the
hold ECO in the first build with release 1.3's flow. No class of path was under the 10 ps margin,
so the work went into the clock tree, where skew costs setup at 800 ps.

Clock tree
----------

In release 1.3 each ring macro hung on a chain of buffers that tapped the register tree, mostly its
root net, after the builder had balanced it. The first 800 ps build showed what the chains did. At
the clock tree stage, with placement wires, the registers spread over 30.2 ps at SS (238.0 to
268.2 ps), and with the chains cut from the same database over 23.3 ps, 40 ps earlier:

.. code-block:: text

   with the chains     ALL slow n=3857 min 238.0 mean 254.5 max 268.2
   chains cut          ALL slow n=3857 min 208.8 mean 214.0 max 232.1

Joining each bank's two clock gates on one leaf after the tree (the first trial) overloaded the
leaf that took them and made the spread 45.8 ps. The fix is to keep the chains off the register
tree. The macros get a tree of their own from the clock port, built by the tree builder on their
16 clock pins, and each macro then hangs on its leaf directly or by a chain of one to three
buffers from it, whichever puts it nearest the lead's aim. Three trials set it up:

.. list-table::
   :header-rows: 1

   * - Trial
     - Macro clock at SS
     - Lead over the bank's flops, SS / FF
   * - chains from one buffer on the port's net
     - one wide net to 16 chains, slow
     - 15 to 62 ps / -5 to 37 ps
   * - the builder's tree from that buffer
     - three levels, about 50 ps each
     - 44 to 61 ps / 15 to 39 ps
   * - the same tree without its root buffer
     - two levels from the port
     - 62 to 85 ps / 40 to 56 ps

The last is kept. The register tree stays as the builder made it:

.. code-block:: text

   release 1.3 flow   ALL slow n=3857 min 238.0 mean 254.5 max 268.2   ALL fast min 140.5 max 173.2
   macro tree         ALL slow n=3857 min 230.6 mean 235.8 max 244.3   ALL fast min 137.7 max 152.4

The hold shortfall at FF after the tree fell from -5,134 ps to -1,040 ps in total, and the hold
cells that release 1.3 spent on the banks' accumulators and the prefix sums (154 and 77) are gone.

The routed macros then led their flops by 35.5 to 50 ps at FF, and each bank under 45 ps took 3 to
28 hold cells on its macro's write data and address, 123 in all. The lead's floor at FF on the
routed wires was raised from 34 to 45 ps (50 ps at placement), and the macro pins now take 35.

Supply drop and slew
--------------------

The first whole runs of this partition failed two items. The drop on VDD was 0.754% at
1.188 GHz and 0.793% at 1.25 GHz, against 0.7%, at two chain buffers of bank 11 beside the
macro's clock pin:

.. code-block:: text

   fail drop/VDD: 0.79314 % (at most 0.7), 5.55 mV at macro_clock_buffer_11_2 (106.002, 122.85)

The north banks' macros have their clock pins at their top edge, in the core's top row, whose
rail is fed poorly: in that build the row read 0.6951 V at its worst and the row below it 0.6986 V.
The macro tree's leaf and up to three BUFx12 of a chain stood together there. The chains now use
BUFx4, which add the delay with less current, and the drop at 1.188 GHz fell to 0.669%, but at
1.25 GHz it still read 0.704% at another bank's chain buffer. Kept four rows below the top edge,
the buffer beside bank 11's pin read 0.786% at 1.188 GHz, while the rows around it read 0.1 to
0.2%: the drop is that one buffer's, on a rail fed poorly near the core's top edge, and the current
that it draws is mostly the macro's clock pin (about 25 fF), whatever the buffer's size. The
macros' leaves and chain buffers are now kept 8 um below the core's top edge, where the rails read
under 0.1% in the same run, and a few microns of clock wire reach up to the pins.

The same runs found 0.332 ns of slew, against 0.32 ns, on three inputs of the scan enable's buffer
tree, where the clock tree stage's repair had left a BUFx2 driving seven BUFx12f. Case analysis
holds scan_en still in every mode the flow times, so no repair had looked at that tree. Global
route now repairs slew once with the test ports free, before its last setup repair.

Outline
-------

The netlist synthesized for 800 ps is 1% larger, and the flow's sizing from the utilization made
the partition's core 5 sites wider and one row taller, which widened the top by 0.27 um. The
outline is release 1.3's again (4,032 sites by 452 rows), set in the partition's settings.

Top
===

The top was placed and routed against the first 800 ps partition's views. At placement and after
the tree every class of path had over 35 ps. At global route one class fell short:

.. code-block:: text

   bkr_top after 8_global_route, corners SS and FF, wires -global_routing, propagated clocks
   slow: setup WNS -12.1 ps, TNS -74.9 ps, hold WNS 4.7 ps, TNS 0.0 ps
   out_ready                          u_compositor.out_data[28]$_DFFE_PP_/D        -12.1

The path from ``out_ready`` into the compositor's output register had one HB4xp67 of 89.5 ps at SS
on out_ready's shared logic, which the hold repair had put there for the compositor's store
registers. Those hung on a copied leaf 20.5 ps after the registers' mean arrival at SS and 10.8 ps
at FF, which the port register step had allowed: it kept port registers within 20 ps of the mean
and looked at SS alone. With port registers kept within 10 ps of the mean at both SS and FF, the
class rose to +15.3 ps at global route.

Two long-wire paths from the sequencer into the delay unit were then worst:

.. code-block:: text

   slow: setup WNS -4.4 ps, TNS -7.3 ps, hold WNS 4.1 ps, TNS 0.0 ps
   u_sequencer.emit$_DFF_P_/QN        u_delay.flags[3]$_DFF_P_/D                   -4.4
   u_sequencer.slot_col[5]$_DFF_P_/QN u_delay.address[5]$_DFF_P_/D                 -2.9

The first setup repair at global route had found no path under its margin. The hold repair and
the repair of the new port buffers' nets, which both come after it, put long-wire buffers on these
paths. A second setup repair on the routes, after both, gave +32.6 ps at global route with the
hold met at both corners.

The BIST controller's compare, from its expected word into its mismatch register, did not appear
among the classes under 45 ps at global route in these trials, nor among the worst paths of the
release runs at 800 ps, whose worst paths all start at ``out_ready`` or in the compositor's
divider. With synthesis and every repair aimed at 800 ps it needed neither sizing nor a register
stage, and the RTL stayed release 1.3's.

Against the final partition, one spare cluster in the top's latest corner had no leaf among its 8
or 16 nearest that kept its flops ahead of the latest register, and the clock tree stage stopped.
Such a flop now takes the leaf where it is least late; the release top needed none.

The slew repair with the test ports free, added for the partition (above), also runs at the top.
There it read the nets on their global routes and buffered 4,078 of them (4,993 buffers, 903 long
wires), where placement estimates see no net over its limits:

.. code-block:: text

   final |     +0.3% |    2211 |    4993 |          4078 |         0
   [INFO RSZ-9914] 274 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0037] Found 903 long wires.

This was found in the census of the release layouts, after their whole runs. A trial of the top's
global route with placement estimates for that one repair inserted one buffer and kept 29,889
cells (build/exp/topfix), but it was not carried into the release layouts. The top's design cells
rose 17.8% against an aim of 3%, and most of its SLVT cells (13.7%) were turned at that global
route.

Results
=======

The whole runs of the release layouts (runs/release-1.4.rst):

.. list-table::
   :header-rows: 1

   * - Level
     - Worst setup at SS, 841.75 ps
     - Worst setup at SS, 800 ps
     - Worst hold at FF
     - Skew
   * - ``bkr_layer``
     - +114.1 ps
     - +72.3 ps
     - +10.9 ps
     - 19.3 ps
   * - ``bkr_top``
     - +59.5 ps
     - +17.8 ps
     - +6.2 ps
     - 50.4 ps

.. code-block:: text

   out_ready (input port clocked by clk) -> u_compositor.store_write[0]$_DFFE_PP_     0.0178   slack (MET)

The partition's functional hold repair is 196 cells (440 in release 1.3), and its macros lead
their flops by 62.4 to 78.7 ps at SS and 41.0 to 49.3 ps at FF (``make clock-layer``). The top's
balance gap is +0.1 ps at SS and -0.0 ps at FF, its mean latency 411.2 ps and its functional hold
repair 523 cells.
