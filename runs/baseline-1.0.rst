====================
Release 1.0 baseline
====================

Release 1.1 is measured against the figures below. They come from the release 1.0 layouts, which
were built from commit 57aa19c and rebuilt byte for byte from a clean checkout of commit 109f2c0
(run record "Release from a clean checkout"), and from the two whole sign-off runs of that clean
checkout. The partition's run gave SIGNOFF PASS and the top's SIGNOFF OPEN, with DRC open on its
tool row. The final DEF of each level has the sha256 that its sign-off report lists among its
inputs (6fe56231d9ea for the partition, 44566920d397 for the top), and the census checks this.

The figures were taken by ``scripts/census.py`` from the clean checkout's build folder:

.. code-block:: text

   scripts/census.py --pnr /var/cache/bkr_clean/pnr \
     --layer-report /var/cache/bkr_clean/signoff/layer_full/report.json \
     --top-report /var/cache/bkr_clean/signoff/top_full/report.json --label 1.0 --csv runs/baseline-1.0.csv

``runs/baseline-1.0.csv`` holds every figure at full precision, and the tables below are the same
command's ``--rst`` output. To set a later build beside the baseline, run
``make census CENSUS_BEFORE=runs/baseline-1.0.csv``. It writes the figures of ``build/pnr`` and
its sign-off runs, with the change of each, to ``build/census/census.rst``.

How the figures are taken
=========================

Placed cells are sorted into the classes of the size table ("Jyvaskyla-BKR sizes"): the logic
of the design's units, the clock tree, and the repair buffers by the kind of repair that added
them. A repair buffer is on a scan path when every load that it reaches, through other repair
buffers, is a scan input or a scan-out port. The classes must add up to the sign-off run's placed
cells, or the census fails. Hold repair includes the hold ECO's buffers. A lockup latch is a
latch cell whose output reaches only scan inputs and scan-out ports, through buffers at most.

The clock latency is the mean arrival of the core clock at SS and the skew is the clock skew,
both as the sign-off run's clock check gives them. Power is the sign-off run's figure at the
peak workload (mode func, TT), and the macro power is the part of it that the macros draw.
Slacks are the worst of the modes func, shift and mbist at each corner.

Results
=======

.. list-table:: Partition (bkr_layer), release 1.0
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - 1.0
   * - logic units
     - 20,097
   * - clock tree
     - 372
   * - hold buffers
     - 307
   * - hold buffers of the ECO
     - 0
   * - setup buffers
     - 2,480
   * - slew and load buffers
     - 86
   * - wire length buffers
     - 0
   * - port buffers
     - 155
   * - hold buffers on scan paths
     - 754
   * - hold buffers of the ECO on scan paths
     - 0
   * - setup buffers on scan paths
     - 48
   * - slew and load buffers on scan paths
     - 3
   * - wire length buffers on scan paths
     - 0
   * - port buffers on scan paths
     - 7
   * - placed cells
     - 24,309
   * - hold repair on functional paths, ECO included
     - 307
   * - hold repair on scan paths, ECO included
     - 754
   * - setup repair on functional paths
     - 2,480
   * - setup repair on scan paths
     - 48
   * - lockup latches in scan chains
     - 0
   * - latch cells
     - 0
   * - mean clock latency at SS (ps)
     - 234.3
   * - clock skew (ps)
     - 37.4
   * - power at the peak workload (mW)
     - 80.43
   * - macro power, ring bank macros (mW)
     - 72.52
   * - standard cell power, total less macros (mW)
     - 7.92
   * - clock network power (mW)
     - 2.77
   * - clock network share of the total (%)
     - 3.4
   * - clock network share of standard cell power (%)
     - 34.9
   * - leakage power (mW)
     - 2.11
   * - worst setup slack at SS (ps)
     - 80.6
   * - worst setup slack at FF (ps)
     - 292.8
   * - worst hold slack at SS (ps)
     - 25.3
   * - worst hold slack at FF (ps)
     - 7.9

.. list-table:: Top (bkr_top), release 1.0
   :header-rows: 1
   :widths: 60 20

   * - Figure
     - 1.0
   * - logic units
     - 26,076
   * - clock tree
     - 588
   * - hold buffers
     - 2,076
   * - hold buffers of the ECO
     - 170
   * - setup buffers
     - 2,082
   * - slew and load buffers
     - 89
   * - wire length buffers
     - 82
   * - port buffers
     - 107
   * - hold buffers on scan paths
     - 2,279
   * - hold buffers of the ECO on scan paths
     - 167
   * - setup buffers on scan paths
     - 41
   * - slew and load buffers on scan paths
     - 204
   * - wire length buffers on scan paths
     - 0
   * - port buffers on scan paths
     - 20
   * - placed cells
     - 33,981
   * - hold repair on functional paths, ECO included
     - 2,246
   * - hold repair on scan paths, ECO included
     - 2,446
   * - setup repair on functional paths
     - 2,082
   * - setup repair on scan paths
     - 41
   * - lockup latches in scan chains
     - 0
   * - latch cells
     - 0
   * - mean clock latency at SS (ps)
     - 424.5
   * - clock skew (ps)
     - 59.1
   * - power at the peak workload (mW)
     - 361.47
   * - macro power, four partitions and delay macros (mW)
     - 352.37
   * - standard cell power, total less macros (mW)
     - 9.09
   * - clock network power (mW)
     - 3.63
   * - clock network share of the total (%)
     - 1.0
   * - clock network share of standard cell power (%)
     - 39.9
   * - leakage power (mW)
     - 1.09
   * - worst setup slack at SS (ps)
     - 24.4
   * - worst setup slack at FF (ps)
     - 200.7
   * - worst hold slack at SS (ps)
     - 15.5
   * - worst hold slack at FF (ps)
     - 7.0

Agreement with the size table
=============================

Every count equals that of the size table, which was made from the closure layouts of commit
57aa19c: 24,309 and 33,981 placed cells, clock trees of 372 and 588 cells, hold repair of 307
buffers on functional paths and 754 on scan paths in the partition and of 2,246 and 2,446 at the
top, and setup repair of 2,480 and 2,082 buffers on functional paths. The size table's text names
only those setup buffers, and the census also lists the 48 (partition) and 41 (top) on scan
paths. The top's 337 ECO hold buffers (170 on functional and 167 on scan paths) equal the
cells added by the ECO in its sign-off report.

Note that the scan path rule knows a scan input only as the SI pin of a scan flop. At the top,
40 repair buffers (39 setup buffers and one slew and load buffer) do nothing but carry the ports
``scan_in[0]`` to ``scan_in[15]`` to the partitions' ``scan_in`` pins, and they count on
functional paths. The top's setup repair on functional paths is therefore 2,043 by the chains'
own measure. The rule is kept so that the census and the size table stay equal. The lockup latch
count takes a partition's ``scan_in`` pin as a scan input, so that a latch at the top in front of
a partition's chain is found.

Power
=====

The top's macro power holds the four partitions, each at the 80.43 mW of its own run (321.74 mW
in all), and the eight delay macros (30.63 mW). Its standard cells draw the remaining 9.09 mW,
and the clock network takes 3.63 mW of that (39.9%). Measured against the top's whole 361.47 mW,
the clock network is 1.0%. In the partition the standard cells draw 7.92 mW, of which the clock
network takes 2.77 mW (34.9%).

The leakage figure is mostly the SRAM views' own. The power check's table of instances gives the
standard cells 0.052 mW of the partition's 2.11 mW and 0.062 mW of the top's 1.09 mW. The top's
figure leaves out the partitions, whose leakage is part of their 80.43 mW.

What was checked and what was not
=================================

The census fails when a file, a figure or a netlist statement is missing or unreadable. It was
seen to fail on a copy of the top's report with the clock skew removed:

.. code-block:: text

   census: FAIL no figure clock_skew_ns in top_no_skew.json

It also failed on a copy of the partition's netlist with one pin connection made unreadable, and
on a copy with a latch put between two flops of a chain, whose placed cells then exceeded the
sign-off count by one. With the count of a copied report raised to match, it found that latch as
one lockup latch in a scan chain. No latch stands in either release 1.0 layout, so the latch rule
has not yet met a real chain.
