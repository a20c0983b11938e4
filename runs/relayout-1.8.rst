===============================
Top layouts again, release 1.8
===============================

Release 1.7's top revision changed only RTL, yet the layouts laid out from it gave up five figures
that the layouts before it had reached: the released top's skew and scan hold repair, and the
narrow top's skew, scan hold repair and SLVT share. Release 1.8 keeps that RTL and changes the top's
clock tree step and the hold ECO. The figures come from the census (``make census``) of release
1.5's top and release 1.6's narrow top, of release 1.7's clean build of commit efb0177 and of
release 1.8's clean build (run record "Clean sign-off, release 1.8"). The first five rows are the
figures that release 1.7 gave up, and the rest are aims of releases 1.5 and 1.6 that moved.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure (census)
     - Aim
     - Before the revision
     - Release 1.7
     - Release 1.8
   * - ``bkr_top`` clock skew at SS
     - at most 47.0 ps
     - 47.0 ps (release 1.5)
     - 70.7 ps
     - 41.3 ps
   * - ``bkr_top`` scan hold repair and latches on the design's flops
     - at most 108
     - 77
     - 156
     - 163
   * - narrow top clock skew at SS
     - at most 64.7 ps
     - 64.7 ps (release 1.6)
     - 67.3 ps
     - 69.3 ps
   * - narrow top scan hold repair and latches on the design's flops
     - at most 1,889
     - 1,889
     - 2,078
     - 385
   * - narrow top SLVT share
     - at most 10%
     - 8.8%
     - 10.2%
     - 3.7%
   * - ``bkr_top`` mean latency at SS
     - at most 430.9 ps
     - 430.7 ps
     - 417.7 ps
     - 436.6 ps
   * - ``bkr_top`` functional hold repair, ECO included
     - under 749
     - 545
     - 660
     - 757
   * - ``bkr_top`` design cells, spares apart
     - at most 30,274
     - 29,675
     - 30,259
     - 30,344
   * - narrow top functional hold repair, ECO included
     - under 749
     - 3,132
     - 2,249
     - 2,214
   * - narrow top design cells, spares apart
     - at most 31,159
     - 35,157
     - 34,251
     - 32,408

The released top's late leaf
============================

Release 1.7's latest sinks were the delay unit's read registers (``u_delay.read_word``,
``read_flags``), 54 ps after the mean of the top's registers at SS on the flow's extracted wires,
and the command gate's registers 35 ps after it. Each gate drives a level of leaf buffers, and each
hung on a leaf of the ungated tree: the read gate on ``clknet_leaf_44``, the command gate on
``clknet_leaf_16``. Timed right after the tree builder, the read gate's registers stood 8 ps after
the mean. The step that followed gives each delay macro a clock buffer of its own beside its clock
pin, and it tried that buffer's input on every net of the ungated tree within 200 um, keeping the
tap that brought the macro nearest the mean. It judged the macro alone, and two of the eight
buffers, both BUFx12f, tapped ``clknet_leaf_44`` and ``clknet_leaf_16``. Their inputs and
wires loaded those leaves, so each gate and the registers below it came late. Release 1.5's
placement had led the same step to other nets.

The macro step now scores a tap by the worse of the macro's distance from the mean and the shift
it gives the tapped net's other loads at SS or FF. A step after it moves any branch whose registers
stand more than 15 ps after the mean at SS as a whole, by its clock gate's clock pin or by its
ungated leaf buffer's input, to the net of the ungated tree within 100 um that brings it nearest
the mean, scored the same way. In the release build it moved seven ungated leaves and the delay unit's
handshake gate at the released top, and five leaves at the narrow top.

The narrow top uses the same steps, and its skew is not restored: 69.3 ps against at most
64.7 ps (67.3 ps in release 1.7). The late end is the parser's shadow registers, which stand behind
a delay buffer on purpose (specification, Clock tree), with the BIST gate's registers beside them,
and the early end is the compositor's gated registers. The tree stage times the clock on placement
estimates, and the narrow top's spread grows from 42.7 ps there to the skew on the extracted wires,
because the strips' long clock nets read later in sign-off (specification, Narrow derivative).
The hold ECO's 1,876 buffers also move clock cells, whose nets are routed again. Across the
development builds with these clock steps the narrow skew read 63.7 to 69.4 ps in sign-off
timing runs, and limits of 8 ps in place of 15 for late branches and early leaves left the tree
stage's spread at 44.2 ps. With the new steps the spare flops of cluster 12, which no leaf keeps
ahead of the latest register, stayed on a leaf of the BIST gate with 32
registers, and sign-off read 63.9 ps of clock slew at TT there against the 60 ps limit. Such a
flop now stays on a leaf of fewer than 30 loads. A first remedy that sized up every leaf that a
spare flop took over 30 loads touched eight leaves, three of them the compositor's early leaves,
and the narrow skew rose to 68.2 ps in a sign-off timing run of that build; it was dropped.

The narrow top's scan hold repair and SLVT share
=================================================

The narrow top's hold ECO keeps 16 ps on every endpoint because sign-off times the strips' long
clock nets up to 22 ps later than the flow. Most scan hops join two flops on one leaf, whose hold
at FF with no cell lies near that margin, so about 2,000 of them took a buffer each (1,992 ECO
buffers on scan paths in release 1.7, 1,753 in release 1.6). Where launch and capture hang on one
leaf they share those long nets and the lateness cancels, so an endpoint whose paths under 16 ps
all start on its own leaf now keeps the released top's 8 ps. In the release build
1,002 endpoints kept 8 ps.

The SLVT cells come from the repair before routing: the tree stage's setup repair turned 875 cells
SLVT in release 1.7's narrow build and 1,045 in the first build of the new tree (11.0% of the
placed cells at the end). After the hold rounds the ECO now swaps each SLVT cell off the clock
network back to its LVT twin while the worst setup path through it keeps 30 ps at SS and its loads
stay under the 250 ps slew limit. The twins share footprint and pins, so nothing is routed again,
and each swap only adds hold. In the release build 2,556 of the 3,394 SLVT cells tried took their
LVT twin, and the share fell from 12.2% of the placed cells after routing to 3.7%.

Flat timing reads the narrow top's input ports' paths up to 26.7 ps below the flow's timing of
them on the new tree (``in_data[45]``: +25.4 ps in the flow, -1.3 ps flat at FF in a development
build), so those paths get 30 ps in place of 22 ps. Nine of them had stayed at 17 to 19 ps with
the setup guard of 31 ps (-1.7 ps flat), so a path short of the port margin alone now gets a
buffer while its setup slack, the 20 ps port setup margin counted, is at least 18 ps. A pin over
the slew limit whose driver is no buffer or inverter (an ``AO222x2`` net read 0.344 ns at SS in one development build) now gets a
BUFx4 beside the driver.

The released top's scan hold repair
===================================

The released top's scan hold repair and latches on the design's flops stay over the aim:
163 against at most 108 (77 before the revision, 156 in release 1.7). Most of the cells
come from the hold repair on the global routes, and on the extracted wires only 6 of them keep the
8 ps margin without their delay, which the ECO now takes off. In release 1.7's layout about 100 of
the scan hops that carry a cell ended on one of the parser's shadow registers, against 25 in
release 1.5 (a count of the cells between each flop's scan input and the flop that drives it). In
release 1.8's layout 93 of the 199 hops that carry a cell run from one shadow register to another.
Each shadow gate has a delay buffer in front of its clock pin, sized to bring its registers to the
shadow registers' mean. In release 1.7's tree and in this one the sizes left many gates further
from that mean than in release 1.5 (a median of 2.9 ps, 90% within 7.3 ps and at most 14.5 ps in
both, against 1.6, 3.2 and 6.8 ps), so the chains, ordered by leaf arrival in bands of
6 ps, step from one gate's registers to a slightly later gate's. Below the leaf that feeds both
delays the two clock paths part, and the hold check on such a hop carries the derates of every
cell below that point. Trying the shadow delays on other nets brought the gates within 4.5 ps of
their mean and the count to 133 to 140, but the top's skew went to 60.1 ps, and narrower bands
raised the functional hold repair (Trials). Neither was kept, and the count is not restored.

Trials
======

Each trial laid out both tops in the development build and was judged by the census figures and a
sign-off timing run (``signoff run ... --only timing``) of each top. None of these builds had a
whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Trial
     - Outcome
   * - Macro tap scored with its net's loads, late branches moved
     - top skew 41.3 ps, narrow 63.8 ps; top scan hold repair 169, narrow 2,102; narrow SLVT 11.0%
   * - Scan chains ordered in bands of 3 ps in place of 6
     - top scan hold repair 160 and functional hold repair 1,011 (757 with bands of 6 ps); narrow skew
       66.6 ps; dropped
   * - Shadow gates' delays also tried on the nearest nets of the ungated tree
     - shadow gates within 4.5 ps of their mean; top scan hold repair 133 to 140, but top skew
       60.1 ps with the delay unit's read registers late again; dropped
   * - Narrow ECO: 8 ps within a leaf, SLVT swapped back, ECO trim of scan hold cells
     - narrow scan hold repair 385 to 392, SLVT 3.7 to 4.3%; the top's trim took off 7 cells
   * - Leaves that spare flops took over 30 loads sized up
     - narrow skew 68.2 ps; dropped for the fallback rule above

What failed or was not checked
==============================

- Two of the five figures are not restored: the released top's scan hold repair (163 against 108)
  and the narrow top's skew (69.3 ps against 64.7 ps).
- Three aims of release 1.5 that release 1.7's top met are missed by release 1.8's: mean latency
  436.6 ps (at most 430.9), functional hold repair 757 (under 749) and design cells 30,344 (at most
  30,274). The balance step found the same gap as in release 1.7 (+17.0 ps at SS against +16.4)
  but kept a BUFx8 80 um down the channel in front of the top's head, where release 1.7 gave the
  partitions an earlier trunk tap, so the top's registers came 19 ps later. The rise of the hold
  repair was not traced.
- The trials were judged on development builds with sign-off timing runs only, never with whole
  runs. The counts of scan hold cells by hop and of the shadow gates' distances come from scripts
  of that work, which are not part of the project.
- The clean run was stopped twice for the narrow top's settings and once by mistake, and it went
  on in the same checkout; the narrow top's fast-grade run was ended by the out-of-memory killer
  and ran again by its own target (run record "Clean sign-off, release 1.8").
