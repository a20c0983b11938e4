=====================================
Routed top and its whole sign-off runs
=====================================

The top was routed on the routed partition's views (``make route-top``) and given three whole
sign-off runs (``make signoff-top``, out folder ``build/signoff/top_full``). The partition's own
whole run on the same RTL and GDS passed before each of them, so the ``levels`` check could read
it.

Drop on the grid
================

The trial on the placed views read 4.31% on VDD and 3.23% on VSS against 1.7%, and the worst
point on VDD was a clock buffer in the horizontal channel on the east partitions' centre line::

  fail drop/VDD: 4.3057 % (at most 1.7), 30.1 mV at clkbuf_leaf_0_clk_east_34677 (369.954, 125.01)
  fail drop/VSS: 3.2337 % (at most 1.7), 22.6 mV at u_layer0 (140.238, 62.992)

The drop analysis draws a hardened block's current from the middle of each of its supply pin
shapes. The partition's view gave each M6 strap as one shape 218 um long, so all of a partition's
115 mA entered the grid on its vertical centre line, and the drop map showed four hot columns
there at 24 to 30 mV while the rest of the die stayed under 4 mV. The view now gives each strap as
abutting pieces of about 5.4 um (one M7 pitch of the top), so the current enters where the cells
draw it. The metal is the same.

The grid had also been sized for 2.0 W/mm2, while a partition draws 80 mW over 220 x 124.5 um,
4.2 uA/um2 a rail. The pads grew from 16 to 22 um with six M9 straps under each column in place of
four, which shortens both the M8 span between bundles and the uncovered M9 between pads. The
estimate in the specification falls from 13.9 to 7.3 mV.

.. list-table::
   :header-rows: 1

   * - Run
     - VDD
     - VSS
     - Worst point
   * - trial on placed views, whole straps, 16 um pads
     - 4.31%
     - 3.23%
     - centre lines of the partitions
   * - first whole run, pieces, 22 um pads (commit 2bbc9e2)
     - 0.41%
     - 1.27%
     - VSS at a delay macro on the east edge, 61 um from the outermost VSS bundle
   * - second whole run (commit 5b7f808)
     - 0.49%
     - 1.27%
     - as above

First whole run
===============

At commit 2bbc9e2 the run passed 22 checks and failed seven::

  ERROR rtl          read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
  FAIL  gatesim      0 of 24 items passed
  FAIL  crossings    126 crossings with no [[crossing]] entry
  FAIL  electrical   7 ports meet logic with no buffer or pad between
  FAIL  drc          M4.S.2 (26) and M4.W.3 (6487)
  FAIL  ir, slack    nothing fails under the pending rows: remove them
  ERROR record       runs/signoff.csv has no row for bkr_top

The RTL reader took the sequencer's four FIFO entries, each behind its own clock gate, as one
memory with four write clocks and could not map it, so each entry became its own register
(commit 57faef3). Every gate simulation stopped at 0 ns on the partition's latency assertion: a
two-state simulation starts the top's register that drives a partition's reset at a random
value, so the assertion now waits for the partition's first reset (commit f83a0bc). The top's
tree stage now buffers every port, as the partition's does, and the crossings between ``clk``,
``tck`` and the asynchronous inputs were listed. Setup (+41.2 ps) and hold (+3.4 ps) passed in
every mode and corner, so the rows for slack and drop were taken out of ``signoff/pending``.

Every DRC marker lies on a ring macro inside a partition, and none on the top's own delay
macros. The sign-off command draws a black-box macro's LEF pins where the checked level places
it, but not inside a hardened partition's GDS. Each via from M5 onto a ring macro's M4 supply pin
then stands alone as a 0.216 x 0.096 um piece of M4 (M4.W.3), and each route that ends on a
signal pin leaves a 24 nm gap to its via (M4.S.2), which the pin closes. The partition's own
runs, which draw the pins, find neither rule. The item stands in ``signoff/pending`` as a fault
of the tool.

Second whole run
================

At commit 5b7f808 27 checks passed, DRC stayed open on its pending row, and two failed::

  fail reset/rst_n: in mode mbist, rst_n to rst_mbist: stage 1 of 2 (rst_mbist) must feed one
       flip-flop of its own clock and nothing else, and feeds u_mbist.address[0] ...
  ERROR record       runs/signoff.csv has no row for bkr_top

Synthesis had built the test-mode bypass of the reset as an OA222 with a redundant consensus
term, ``(~rst_n | stage[1])``, so the raw reset reached all eleven reset registers around the
synchroniser, blocked only logically by ``test_mode``. A run of the crossings check alone then
failed the functional mode the same way. The bypass is now a wrapper whose raw reset passes an
AND cell that ``test_mode`` closes (commit a8ddb05), and the crossings check alone passed on the
routed result.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup, worst mode and corner
     - +41.2 ps
     - +21.1 ps (func at SS)
   * - Hold, worst mode and corner
     - +3.4 ps
     - +3.2 ps (func at FF)
   * - Clock latency and skew at SS
     - --
     - 449 ps and 48 ps
   * - Power at the workload, partitions included
     - 361.3 mW
     - 361.3 mW
   * - Mutants caught, all and control
     - --
     - 28 of 30, 18 of 20

Third and fourth whole runs
===========================

At commit a8ddb05 the crossings passed, but two checks failed::

  fail port_skew/func/SS/clk: 0.045824 ns (at most 0.042087), u_compositor.out_data[28]$_DFFE_PP_/CLK
       at 0.4733, mean 0.4274; 15 of 160 port registers over
  fail bkr_layer: no run of its own has judged this GDS

The tree builder had hung the leaf buffer of 15 output registers below another leaf, so they
were clocked about 38 ps after their neighbours. The top's tree stage now moves every register of
the stream ports that stands more than 20 ps from the mean arrival onto the nearest leaf below the
same clock gate or root whose sinks arrive within 10 ps of the mean (commit 57db751). A first
version of that step took any leaf, and in a trial moved the output registers behind a clock
gate. It was caught in the trial's arrival list before any run, and the step now compares the
first cell above each leaf that is not a clock buffer. The partition's GDS had been streamed
again with new dates, so the partition's own run no longer matched it, and the top counted only
its own 39.5 mW. The GDS is now written without dates (commit a843d27).

At commit a843d27 the port skew was 14.6 ps, and only one item failed::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Setup repair had taken out the buffer on ``rst_n`` after hold repair put a buffer beside it, so
the AND cell of the reset bypass met the port. After the repairs of global routing, every port
whose net reaches a pin that is not a buffer's now gets a buffer in front of those pins (commit
988e223). This buffered ``rst_n`` and ``test_mode`` at the top and ``scan_en`` in the partition,
so the partition's whole run was repeated too, and passed.

Final runs
==========

At commit 988e223 the partition's whole run gave SIGNOFF PASS (28 checks) and the top's gave
SIGNOFF OPEN: 28 checks passed and DRC stood on its pending row, with its 6,536 markers all on
ring macros inside the partitions::

  OPEN  drc          3 of 5 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN bkr_top (not signed off): 28 passed; open: drc

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup, worst mode and corner
     - +106.5 ps
     - +31.5 ps (func at SS, ``out_ready`` to the output register)
   * - Hold, worst mode and corner
     - +9.2 ps
     - +1.2 ps (FF, BIST write data into a delay macro)
   * - Clock latency and skew at SS
     - 237 ps and 32 ps
     - 441 ps and 55 ps, port skew 26.6 ps
   * - Power at the workload
     - 80.5 mW
     - 361.5 mW with the partitions
   * - Drop, VDD and VSS
     - 0.52% and 0.35%
     - 0.52% and 1.27%
   * - Placed cells
     - 24,748
     - 34,538
   * - DRC markers judged
     - 0
     - 6,536, all on ring macro pins (tool)

The top's hold margin rests on the delay macro's typical-only timing view and is an estimate. Its
mutant draw leaves the survivors 3, 9, 104 and 108, which runs/mutants.rst answers. Both levels'
BIST runs pass on the final netlists and the fault runs fail them.

The drop of both levels was added at 1.25 times the peak power by ``make ir-sum``::

  rail   level       workload %  1.25 x peak %  level limit %
  VDD    sum                            1.2989           3.00
  VSS    sum                            2.0184           3.00
  ir_sum: PASS, every rail within 3 % at 1.25 times peak power

The scan shift of the final netlists (``make scan-layer scan-top``) passed every chain: four of
956 and 957 flops in the partition, and 20 at the top.

Flat timing
===========

``make flat-timing`` timed both final netlists together, with the top's parasitics and each
partition's read under its instance, in every mode at SS and FF. Every session passed::

  mode   corner   setup (ps)    hold (ps)  result
  func   SS           39.090       12.089  PASS
  func   FF          187.448        1.234  PASS
  shift  SS         2370.546       12.089  PASS
  shift  FF         2615.158        1.234  PASS
  mbist  SS           39.090       12.089  PASS
  mbist  FF          187.448        1.234  PASS

The worst setup paths run from ``out_ready`` and ``in_valid`` into the top's port registers, as
in the top's own run, and the worst hold path is the same BIST write into a delay macro. The
partitions' inner paths keep their own margins when timed flat, so the views lose nothing that
the flat run finds. The first flat run failed every session that reports paths between ``clk``
and ``tck``, because the timer's warning that the two clocks have no common period reached the
summary, which the script rejects as an unparsed line. The script now skips that warning alone
(commit 4782436).

Rebuild from a clean checkout
=============================

``make signoff`` in a clean checkout of commit b663c08, with an empty build folder, rebuilt both
levels from synthesis. The partition's GDS came out byte for byte as in the runs above. The
partition gave SIGNOFF PASS and the top SIGNOFF OPEN on DRC alone, and flat timing, the drop sum,
the scan shift of both levels and both floorplan checks passed. The target failed on one step::

  clock check at FF: FAIL (lead window 30 to inf ps)
  signoff: failed: signoff-layer

That is the macro lead of bank 13 at FF, which stands in ``signoff/pending``. The lock check had
no lock folder beside the checkout and gave N/A there. The run took 52 minutes on 6 threads.
