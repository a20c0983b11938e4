=============================
Narrow floorplan, release 1.6
=============================

The narrow derivative stands the released partition four times in one column, 256.1 um wide and
526.0 um tall (specification, Narrow derivative). This record gives the trials that took it from
the first placement to the layout of release 1.6, what each one decided, and the checks of the
floorplan and grid scripts that were seen to stop on a bad input. Trials 1 to 9 were built from
the working tree on commit 60e8ed4 with the change that their row names, trial 10 is the flow of
commit e358553, trials 11 to 14 are those of commits 04dff9b, 1b9c3a3, 88d83e5 and 3ecf18b, and
trial 15 is the flow of commit ee6a91d, built after the release records. The first nine were
judged at placement or global route, and only trials 7 and 10 to 15 were routed in detail. Every
figure is at SS and 800 ps unless a row says otherwise.

First placement
===============

The floorplan of the plan placed at once: die 256.068 x 525.960 um (134,682 um2, aspect 0.49),
channels of 36 rows (9.72 um) from south to north, west strip 12.96 um, east strip 23.22 um, and
every partition's M4 pins on the top's tracks. The strips hold the top's own cells and delay
macros at 55.7% after placement. With ideal clocks the placement met 800 ps by 53.4 ps and hold by
5.3 ps, against 54.7 and 6.7 ps for the released top, and its slew and load repair put in 861
buffers on 363 nets (693 on 254 nets in the released top).

The evaluator and the compositor stand at the middle of their strips, and each partition's input
and sum pins lie at its own mid-height. The outer pair's buses therefore run about 197 um along the
strips and the inner pair's about 66 um, whichever layer stands where, so the layers keep their
order from south to north. On the first placement, nets crossing the column's middle from west to
east were 80 in the south pair's channel, 61 in the middle channel and 27 in the north pair's
channel, against 202 M4 and 151 M6 tracks in each.

Trials
======

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - Change
     - Result
     - Decision
   * - 1
     - The plan: west units in a band of the west strip at 54%, channel registers free, trunk up
       and down the west strip from a turn at x = 6.5 um, register tree rooted at the turn
     - Tree spread 82.9 ps, mean latency 460.6 ps. Global route overflowed by 138 tracks in the
       west strip at y = 225 to 300 um, mostly upright. Setup -66.0 ps and hold -85.0 ps after
       the repairs, 1,480 hold cells; the east strip's sum registers stood 58 ps after the mean
     - Root the register tree at the column's middle; give the west units the whole strip
   * - 2
     - West units over the whole strip, root at the middle of the middle channel
     - Overflow 3 tracks, but the clock gates' groups spread along the strip: one gated branch
       took 247 ps over 110 um on the global routes. Setup -114.8 ps, hold -133.5 ps, 1,811 hold
       cells
     - West units back in a band, at 45%
   * - 3
     - Band at 45% (y = 96 to 429 um)
     - The tree stage stopped where its early-leaf step put a delay buffer in front of a delay
       macro's own clock buffer, which is held. With that buffer left alone: spread 67.4 ps,
       overflow 198 tracks, setup -111.1 ps
     - Leave held clock buffers out of the early-leaf step; find where the upright wires come from
   * - 4
     - Channel registers of each pair fenced at the west end of the pair's channel (they had
       gathered at the middle channel's mouth); trunk buffers 63 um apart
     - Spread 51.0 ps, mean 437.1 ps. The first global route left one edge over and met setup
       by 41.8 ps, but its hold repair put in 1,153 cells and the routes then overflowed by 1,461
       tracks
     - Find the cause of the hold repair
   * - 5
     - East logic column 2.7 um, west strip 16.85 um
     - Global route overflowed by 82 tracks at the delay macros' pins and stopped
     - Logic column back to 6.48 um
   * - 6
     - Trunk along the middle channel to the column's middle, then on M7 over a partition to each
       pair's channel, with no buffer over the partition
     - Mean latency 430.8 ps, spread 78.0 ps. Hold repair 1,550 cells for 770 endpoints: 441
       shadow-to-active copies, 96 input port paths, about 200 sequencer FIFO entries. Overflow
       931 tracks after the hold repair
     - Clock nets without the wider spacing
   * - 7
     - The tree's nets at the default spacing (half its levels had had the wider one)
     - Overflow 1 track after the same hold repair; setup +8.2 ps at global route. Routed with no
       violation; the hold ECO put in 682 buffers; setup +10.7 ps, hold +11.9 ps at SS and +8.0 ps
       at FF. Extracted spread 94.1 ps. A whole sign-off run at 1.188 GHz passed every check but
       the port skew (7 of 160 port registers over 42.1 ps, ``out_data[42]`` 49.8 ps after the
       mean) and the DRC tool row
     - Find a tree that keeps the port registers near the mean
   * - 8
     - Trial 7 with sink clusters of at most 30 um, and alone with a skew bound of 35 ps
     - Spread 63.1 ps, mean 462.8 ps, 977 hold cells at global route. The tighter bound gave the
       same tree as trial 7
     - Neither kept
   * - 9
     - A root for each strip at its middle, behind the root at the column's middle
     - Spread 43.8 ps, mean 457.4 ps at the tree stage. With the strips' roots hung on the turn
       directly, the builder buffered their long wires and the balance step could not insert a
       head buffer in front of both; behind trunk buffers of the flow's own the spread was 76.9 ps
     - Keep the roots behind the column's root; follow the trunk back from the turn for the
       balance step's earlier taps
   * - 10
     - Trial 9 with the trunk buffers 63 um apart (with 130 um the mean latency was 461.1 ps)
     - At the tree stage: spread 43.8 ps, mean latency 448.4 ps, balance gap -0.6 ps at SS and
       +3.7 ps at FF. Hold repair 1,328 cells at global route and 475 in the ECO; setup +10.1 ps,
       hold +19.7 ps at SS and +8.0 ps at FF after the ECO. Extracted: spread 72.2 ps, mean
       431.5 ps, worst port register 28.1 ps from the mean
     - The release layout

Trial 10 was built twice, at 6 and at 4 threads, and gave the same final DEF (sha256 7a5285a2).
Its whole sign-off runs at both grades (``--record``, stopped once their verdict was clear) passed
every item but three. A scan enable net of 32 loads over 226 um of the west strip read 0.367 ns at
SS against 0.32 ns, and one net that setup repair had made on the global routes read 0.324 ns; 57
paths from the partitions' sum pins to the east strip's sum registers missed hold at FF by up to
14.7 ps, where the flow read them at +8 ps; and a spare flop's clock pin read 63 ps at TT against
60 ps. The drop was 0.96% on VDD and 0.76% on VSS in trial 7's run.

The sum paths' capture clock crosses long nets of the east strip's tree, which sign-off times 22 ps
later than the flow does on nets of the same extracted resistance and capacitance (clock arrival
306.1 against 283.8 ps at FF). Trials 11 to 15 then changed the margins and the order that these figures ask for.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Trial
     - Change
     - Result
     - Decision
   * - 11
     - Test ports' trees at a 35% slew margin; a hold margin of 30 ps in the ECO for paths from the
       partitions' pins
     - Sign-off (slack, electrical and clock items): 5 sum paths at -1.2 ps after the ECO's three
       rounds; a scan enable net of 65 loads at 0.343 ns
     - Five ECO rounds; test trees held to 16 loads
   * - 12
     - Test trees held to 16 loads; five ECO rounds, which leave output ports out of their
       endpoints
     - The repair sized a scan enable driver down to a BUFx2, and 47 pins read up to 0.529 ns.
       Three compositor paths read -4.4 ps at FF against the flow's +7.0 ps
     - Cut the test trees' wires at 60 um instead; an ECO hold margin of 16 ps
   * - 13
     - Test trees' wires cut at 60 um; ECO hold margin 16 ps
     - Hold met in sign-off at both grades (3,792 ECO buffers). Five test enable pins of the
       sequencer's FIFO gates still read up to 0.442 ns at SS and 0.422 ns at FF, on a net that
       the test tree build saw within 21 um: the tree builder then moved those clock gates 200 um
       along the west strip to their registers
     - Build the test trees after the register tree
   * - 14
     - Test trees built once the register tree stands
     - Every whole-run check but the DRC tool row passed at both grades. Flat timing across both
       levels missed hold at FF by 1.5 ps on ``out_ready`` into ``u_compositor.out_data[0]`` and
       by 0.9 ps into ``out_data[20]``, in every mode; the flow read these paths at +16.5 and
       +17.0 ps before the ECO, and flat timing read the ten worst paths from ``out_ready`` 15.4
       to 18.0 ps below the flow
     - A port hold margin of 22 ps in the ECO, with a setup guard
   * - 15
     - ECO hold margin of 22 ps on the input ports' paths. With 25 ps and no guard, a trial put two
       buffers on ``out_data[10]`` (+14.3 ps before the ECO), and its setup in the flow fell from
       +29.7 to -12.6 ps against the port setup margin, about 21 ps for each buffer; so a path
       short of the port margin alone gets a buffer only with 31 ps of setup slack at SS (the
       setup margin of 10 ps and one buffer)
     - 4,031 ECO buffers for 1,124 endpoints under 16 ps (60 more than trial 14); three port paths
       left under 22 ps by the guard (``out_data[42]`` and ``[46]`` at +19.9 and +20.8 ps, setup
       12.3 and 11.8 ps; ``in_data[33]`` into ``u_parser.head[33]`` at +19.9 ps). Setup in the
       flow +8.3 ps against +8.5 ps. Flat timing of func at FF: hold +5.4 ps
       (``out_data[42]``), setup +225.4 ps; at SS hold +20.5 ps, setup +66.3 ps
     - Kept in the flow, and laid out again with release 1.7's RTL (run record "Top revision,
       release 1.7")

What limits the tree
====================

The tree stage times the clock on placement estimates with M5's resistance. The trunk's branches
to the pairs run 134 um on M7 over a partition, which is extracted faster: the partitions' clock
pins arrive 38 ps earlier at SS than the stage expects (219.7 against 181.5 ps), and the register
tree moves too. The gap that the balance step closes at the tree stage therefore opens again on
the extracted wires, and the spread of the top's own registers grows from 43.8 to 72.2 ps. The
early end of the spread is the evaluator's gated stages, which a clock gate drives directly, and
the late end the sum registers along the east strip, which span the column's whole height.

Checks seen to stop
===================

The grid stage of the narrow top prints its edge term and stops over 4.7 mV. Run on trial 10's tap
stage with the released map (``BUMP_RAILS=columns``), it stopped:

.. code-block:: text

   bump columns: 5 from x = 28.034 um, rails by columns, widest M8 span to the die edge 67.2 um, 11.39 mV
   Error: narrow_grid.tcl, 59 M8 from the outer straps to the die edge drops 11.39 mV, over its 4.7 mV

With the narrow map it reads ``rails by rows, widest M8 span to the die edge 17.2 um, 0.75 mV``.

The floorplan script checks every partition's M4 pin residue against the tracks. With the middle
channel set to zero rows (``MIDDLE_CHANNEL_ROWS=0``), which abuts the middle pair, no pair channel
from 36 rows down put every partition's pins on the tracks, and it stopped:

.. code-block:: text

   Error: narrow_floorplan.tcl, 147 no pair channel of whole rows puts every partition's M4 pins on the tracks with a middle channel of 0 rows

Both commands are ``make -f tools/flow.mk LEVEL=bkr_top_narrow RESULTS_DIR=<folder> <stage>.odb``
with the setting on the command line, the grid stage with ``-o`` on a copy of the tap stage.
