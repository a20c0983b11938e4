========================
Area recovery, 1.5
========================

Release 1.5 lays out ``bkr_top`` and its four ``bkr_layer`` partitions once at 800 ps, on release
1.4's RTL, ports, outline, constraints and margins, and signs both off at both grades. Release
1.4's top carried 4,993 buffers on 4,078 nets that no check asked for, and its skew, scan hold and
SLVT share missed their aims. This record gives the cause of each, found on release 1.4's clean
build of commit 2c49ac2, and the fix made in the flow of commits 2e23369 to 80d1bfe. Figures of
the release layouts come from the layouts of commit 80d1bfe and their whole runs, and trial figures
from trial builds of the release 1.5 flow or from release 1.4's clean build, as each says.

The top's global route buffers (R57)
====================================

Cause
-----

Release 1.4's global route stage ran one slew repair on global route parasitics with the test
ports free, to reach the scan enable's tree. At the top it resized 2,211 cells and inserted 4,993
buffers on 4,078 nets. A replay of that stage from the clean build's clock tree database, with the
stage's own commands, gave exactly the same figures. The router's log counted 903 long wires, 274
nets taken by its allowance for what routing may add, and 3,889 nets into or over blocks
(``tools/logs/area-recovery-1.5.txt``).

No net of the top was over a limit on the estimate before the repair. The worst load pin stood at
288.9 ps at SS against its 320 ps limit, the worst driver carried 51% of its capacitance limit, and
neither the libraries nor the constraints set a fanout limit. The new buffers trace back through
their inputs to 3,739 nets of the netlist before the repair, 4,628 of them placed for slew and load
and 365 for wire length on 79 nets. Another 175 nets only had their driver resized. The remaining
164 of the 4,078 repaired nets could not be traced, because the router counts repaired nets in a
way that the trace does not reproduce.

Each buffered net was put in the first class that takes it, in the order of the table below. The
thresholds were fitted to give the router's own counts on the same estimate: a worst slew at SS of
158.8 ps or more (about half the limit) gives 275 nets for the allowance against 274, a global route
of 102.6 um or more gives 906 long wires against 903, and a pin on a partition or memory, or a route
guide within 1.0 um of a block's outline, gives exactly 3,889 nets. The router's counts therefore
name the nets that each rule looked at, not the nets it buffered.

===========================  ==========================  ===================  ========
Rule                         Buffered nets, first rule   Buffered, any rule   All nets
===========================  ==========================  ===================  ========
over a limit                 0                           0                    0
router's allowance           275                         275                  275
long wire                    732                         852                  906
into or over a block         1,007                       1,543                3,889
none found                   1,725                       1,725
===========================  ==========================  ===================  ========

The 1,725 nets under no rule (median estimated slew 106 ps, median route 48 um) cannot be told
from the nets left alone by slew, load or length. With a 20% slew margin the same repair still
buffered 2,872 nets, so it judges slew on worse wires than the estimate that the reports show.

The estimate is not the cause. Against release 1.4's own extraction the global route estimate has a
median ratio of 1.02 for slew at SS. In release 1.4, after the buffers, the worst segment of each
buffered net has a median worst slew of 56 ps and a maximum of 102 ps. In release 1.3's clean
build, which has none of these buffers, 2,625 of the 3,739 nets were matched by driver pin or by
name, at a median worst slew of 89 ps and a maximum of 193 ps, and no pin of that top is over a
slew or capacitance limit. The buffers come from the router's own targets, acting on nets that were
within their limits on the estimate and within them on release 1.3's extracted wires.

Sample of buffered nets
-----------------------

The sample takes every Nth net by name within each rule, 15 nets per rule. Each value is the worst
of SS and FF, with slew at the worst load pin and capacitance at the driver. The global route
values are those the repair read, and release 1.4's extracted values are the worst segment of the
net after its buffers. A release 1.3 net matched under another name has that name in parentheses.
The same 60 nets, with each corner apart, are in ``runs/area-recovery-1.5-nets.csv``. The rule of a
single net is an inference from the fitted thresholds, not read from the router.

===========  ====================  ==========  ======================  =======================  ==========================  ===============
Net          Rule                  Route (um)  Global route (ps / fF)  1.4 extracted (ps / fF)  1.3 extracted (ps / fF)     Limit (ps / fF)
===========  ====================  ==========  ======================  =======================  ==========================  ===============
``_00075_``  allowance             131.1       211.7 / 30.3            49.8 / 10.1              60.8 / 4.1                  320 / 184.32
``_06975_``  allowance             13.7        159.1 / 14.6            66.7 / 12.1              131.6 / 11.7                320 / 46.08
``_08622_``  allowance             49.6        193.2 / 14.9            47.6 / 9.4               24.9 / 1.1 (``_08808_``)    320 / 46.08
``_08726_``  allowance             57.6        175.7 / 13.8            53.7 / 10.9              30.4 / 2.1 (``_08912_``)    320 / 46.08
``net1026``  allowance             106.6       163.0 / 21.1            49.4 / 7.0               148.3 / 20.7                320 / 92.16
``net1362``  allowance             110.6       172.3 / 24.2            28.4 / 9.1               108.9 / 21.5                320 / 184.32
``net1550``  allowance             110.0       175.1 / 28.4            48.2 / 9.7               no match                    320 / 184.32
``net190``   allowance             70.7        232.6 / 37.6            55.4 / 20.9              no match                    320 / 92.16
``net2275``  allowance             95.2        173.4 / 22.4            43.3 / 13.5              154.3 / 29.8                320 / 92.16
``net2633``  allowance             71.2        167.6 / 25.7            77.0 / 14.2              159.3 / 35.2                320 / 92.16
``net3224``  allowance             60.4        159.1 / 24.6            80.0 / 12.6              no match                    320 / 92.16
``net4042``  allowance             111.7       190.6 / 26.0            58.6 / 8.3               no match                    320 / 92.16
``net4561``  allowance             94.6        181.2 / 21.7            42.3 / 11.0              123.2 / 23.3 (``net4555``)  320 / 92.16
``net547``   allowance             114.0       168.6 / 24.3            62.4 / 8.9               97.1 / 27.9                 320 / 184.32
``net898``   allowance             120.8       207.5 / 29.4            56.9 / 8.3               109.5 / 24.1                320 / 184.32
``_00228_``  long wire             108.9       119.4 / 26.1            52.5 / 10.6              36.6 / 2.1                  320 / 184.32
``_07900_``  long wire             102.6       23.2 / 24.2             22.1 / 5.7               23.5 / 24.6                 320 / 500.00
``_16366_``  long wire             113.4       94.8 / 26.0             49.8 / 10.9              no match                    320 / 184.32
``net1081``  long wire             107.2       115.2 / 19.6            63.2 / 8.9               127.8 / 22.0                320 / 92.16
``net1387``  long wire             111.2       130.0 / 22.3            38.7 / 7.5               144.2 / 25.8                320 / 184.32
``net1587``  long wire             112.9       149.8 / 25.4            56.4 / 10.5              no match                    320 / 184.32
``net1840``  long wire             109.4       88.5 / 17.6             61.1 / 11.7              114.6 / 19.0                320 / 92.16
``net2176``  long wire             107.7       126.5 / 25.7            56.2 / 10.8              82.0 / 25.1                 320 / 92.16
``net2422``  long wire             132.8       111.9 / 46.9            77.1 / 18.0              82.7 / 22.6                 320 / 184.32
``net261``   long wire             117.4       80.8 / 36.2             70.5 / 14.8              no match                    320 / 368.64
``net3068``  long wire             111.7       129.8 / 25.2            31.4 / 11.0              70.6 / 9.9                  320 / 92.16
``net3919``  long wire             108.3       118.6 / 24.0            50.2 / 10.1              no match                    320 / 92.16
``net4455``  long wire             116.3       151.3 / 25.2            40.0 / 15.3              no match                    320 / 184.32
``net4578``  long wire             111.7       142.4 / 19.8            62.3 / 11.4              101.4 / 20.2 (``net4572``)  320 / 92.16
``net604``   long wire             114.6       114.2 / 21.2            51.7 / 7.3               no match                    320 / 92.16
``_00009_``  into or over a block  50.2        135.9 / 10.5            70.4 / 10.4              93.3 / 11.1                 320 / 46.08
``_05845_``  into or over a block  79.8        134.5 / 15.8            56.3 / 8.9               95.8 / 11.9                 320 / 92.16
``_07557_``  into or over a block  80.9        108.0 / 14.8            69.7 / 10.2              86.0 / 11.9                 320 / 92.16
``_08170_``  into or over a block  96.3        22.2 / 22.4             23.5 / 9.0               23.8 / 25.1                 320 / 500.00
``_08656_``  into or over a block  38.2        151.0 / 11.5            45.6 / 5.1               18.8 / 0.7 (``_08842_``)    320 / 46.08
``_22059_``  into or over a block  83.8        136.4 / 16.6            76.8 / 10.9              21.3 / 0.8 (``_22344_``)    320 / 92.16
``net1178``  into or over a block  71.8        110.6 / 13.7            60.2 / 8.5               129.8 / 23.4                320 / 92.16
``net176``   into or over a block  79.2        93.3 / 41.5             60.8 / 21.0              no match                    320 / 368.64
``net189``   into or over a block  68.4        86.4 / 37.0             64.0 / 15.8              no match                    320 / 368.64
``net1985``  into or over a block  94.0        81.9 / 15.0             79.1 / 10.9              57.2 / 7.2                  320 / 92.16
``net2525``  into or over a block  73.5        138.3 / 31.4            81.0 / 18.7              152.1 / 21.7                320 / 92.16
``net2623``  into or over a block  83.8        152.2 / 34.0            75.1 / 21.1              132.2 / 30.1                320 / 92.16
``net3132``  into or over a block  91.2        94.7 / 13.8             64.0 / 9.0               no match                    320 / 92.16
``net3936``  into or over a block  97.5        86.6 / 16.9             70.3 / 10.1              no match                    320 / 92.16
``net540``   into or over a block  68.4        121.3 / 15.4            51.3 / 7.3               no match                    320 / 92.16
``_00106_``  none found            41.0        106.9 / 8.1             52.5 / 7.5               39.1 / 2.4                  320 / 46.08
``_04807_``  none found            23.9        92.7 / 7.5              44.2 / 7.2               73.5 / 5.8                  320 / 46.08
``_06110_``  none found            48.5        96.4 / 14.2             74.7 / 10.1              137.7 / 11.8                320 / 92.16
``_07017_``  none found            16.0        90.3 / 7.3              42.3 / 7.1               137.4 / 11.2                320 / 46.08
``_09038_``  none found            37.0        129.6 / 27.3            64.7 / 16.6              24.8 / 1.5 (``_09223_``)    320 / 92.16
``_10705_``  none found            15.4        121.5 / 5.5             48.4 / 5.2               72.8 / 2.3 (``_10884_``)    320 / 46.08
``_13653_``  none found            26.8        90.5 / 15.3             61.9 / 10.9              22.5 / 0.9 (``_13659_``)    320 / 92.16
``_18140_``  none found            3.4         109.2 / 4.1             63.9 / 3.3               no match                    320 / 46.08
``_21379_``  none found            18.8        103.5 / 9.7             51.4 / 9.2               no match                    320 / 46.08
``net1300``  none found            94.6        129.1 / 20.5            55.3 / 8.3               no match                    320 / 92.16
``net18``    none found            69.5        86.1 / 66.8             61.3 / 19.9              no match                    320 / 368.64
``net2295``  none found            84.4        158.0 / 18.9            63.0 / 10.4              123.4 / 17.1                320 / 92.16
``net271``   none found            78.1        112.1 / 66.7            54.3 / 17.5              no match                    320 / 368.64
``net3247``  none found            88.3        88.4 / 28.0             52.7 / 15.5              no match                    320 / 184.32
``net4469``  none found            95.2        88.1 / 17.4             61.0 / 8.1               no match                    320 / 92.16
===========  ====================  ==========  ======================  =======================  ==========================  ===============

The table was made by a replay of release 1.4's global route stage on its clean build, with the
extracted checks of both releases' top sign-off runs. The replay's scripts use commands of the
router alone and are not kept in the repository. The sample is held in this table and in
``runs/area-recovery-1.5-nets.csv``, and the router's lines in ``tools/logs/area-recovery-1.5.txt``.

Error of the estimate
---------------------

The error is the ratio of the global route estimate to the extracted value, on the nets whose
driver cell and loads are the same in both. The estimate comes from the saved routes of release
1.4's global route database, and the extracted value from that build's top sign-off run. A ratio
over 1 means that the estimate reads high.

======  ===========  ===========================  ======  =====  =====  ======  =====  =====
Corner  Quantity     Nets                         Count   1st    10th   Median  90th   99th
======  ===========  ===========================  ======  =====  =====  ======  =====  =====
SS      slew         over 50 um                   2,164   0.725  0.868  1.023   1.205  1.482
SS      slew         all                          36,661  0.838  0.991  1.021   1.107  1.413
SS      slew         estimated slew 64 ps and up  3,599   0.832  0.980  1.019   1.172  1.482
SS      capacitance  over 50 um                   2,164   0.751  0.872  1.036   1.246  1.544
SS      capacitance  all                          36,501  0.839  0.983  1.036   1.155  1.509
FF      slew         over 50 um                   2,164   0.663  0.815  1.015   1.242  1.552
FF      capacitance  over 50 um                   2,164   0.754  0.874  1.034   1.238  1.538
======  ===========  ===========================  ======  =====  =====  ======  =====  =====

Fix
---

The flow runs no repair on global route estimates. The rule that such a repair acts only where a
net stays over its limit after the estimate's measured error therefore holds because no such repair
is left. Any later repair on those estimates would have to clear the 99th percentile above, a ratio
of 1.482 for slew at SS on nets over 50 um and 1.544 for capacitance. Against the 320 ps limit, such
a net would have to read 474 ps on the estimate before it could be repaired.

Every net other than a test port's tree is repaired at placement as in release 1.3. The repair is
now traced, so that each stage's log lists every buffer with its net and the limit that took it,
or "allowance" for a net that was over no limit before the repair, which covers both the router's
allowance and its long-wire rule. In the release layouts (commit 80d1bfe) the top's
placement stage reports:

.. code-block:: text

   placement: 76 nets over a limit before the repair
   placement: 464 buffers for allowance
   placement: 229 buffers for slew
   placement: 693 buffers on 254 nets

The other repairs log under ``test port trees`` and ``port buffers``. The router's allowance and its
long-wire rule stay on at placement alone, where release 1.3 had them. Trials on release 1.4's top
placement showed that a stated wire length limit makes matters worse: at 500 or 200 um the long-wire
rule took 364 and 365 nets, against 255 with the router's own rule. A 15% slew margin cut the long
wires to 87, but the plan repairs every net other than the test ports' trees as in release 1.3, so
the placement repair keeps release 1.3's settings.

Test ports' trees (R59)
=======================

The scan enable, reset and (at the top) test mode ports are held still by case analysis in every
mode that the flow times, so no ordinary repair sees their slew. Their trees are now built at the
clock tree stage, right after the ports are buffered. Every other net is held for that one repair,
the ports are freed from case analysis, and the repair runs with a slew and capacitance margin of
15% (48 ps of the 320 ps limit, ``TEST_PORT_SLEW_MARGIN``). At 15% the router reports no net taken
by its allowance. At 10% it still took 52 nets in a trial on the partition's placement, and 3 in a
trial of the partition's test port trees on release 1.4's clean build. The trees' buffers are then
kept from later sizing, since sizing for area had shrunk an unseen tree's first buffer to a BUFx2
in release 1.4.

You can check the trees with ``make test-port-slew`` (``scripts/test_port_slew.tcl``). It reads each
level's final layout with the sign-off run's extracted wires, where that run has them, and reports
the worst slew on every tree at SS and FF against 0.32 ns. It fails on any tree over the limit, on a
port with no tree behind it and on a missing input. ``make test-port-slew-selftest`` runs three
cases on the partition that must fail (a limit of 0.15 ns, ``bist_done`` named as a tree, a missing
extraction), and each is rejected. On release 1.4's clean build the check reads:

.. code-block:: text

   port       corner  nets cells  loads   slew ns margin ps margin %  worst pin
   scan_en    SS       126   125   4018    0.1572     162.8     50.9  color_q[25]$_DFF_P_/SE
   scan_en    SS       681   680   8252    0.0782     241.8     75.6  load_slew5631/A

The first line is the partition, which stays 0.163 ns under the limit, and the second the top.

On the release 1.5 layouts (commit 80d1bfe) the check reads the trees below, on the extracted
wires of the standard grade's runs. Both grades' runs read one layout with the same extraction, so
their trees are the same. The partition's scan enable tree keeps 62.8 ps (19.6%) of the limit at
SS, five times the 12 ps by which the release 1.4 build missed.

.. code-block:: text

   level      port       corner  nets cells  loads   slew ns margin ps margin %
   bkr_layer  scan_en    SS       143   142   4035    0.2572      62.8     19.6
   bkr_layer  scan_en    FF       143   142   4035    0.1997     120.3     37.6
   bkr_layer  rst_n      SS         5     4      5    0.0340     286.0     89.4
   bkr_layer  rst_n      FF         5     4      5    0.0184     301.6     94.3
   bkr_top    scan_en    SS       238   237   7811    0.1307     189.3     59.2
   bkr_top    scan_en    FF       238   237   7811    0.1055     214.5     67.0
   bkr_top    test_mode  SS         3     2      5    0.0900     230.0     71.9
   bkr_top    test_mode  FF         3     2      5    0.0700     250.0     78.1
   bkr_top    rst_n      SS         3     2      4    0.0647     255.3     79.8
   bkr_top    rst_n      FF         3     2      4    0.0457     274.3     85.7

The tree repair added no buffer at either level on these layouts: the trees that placement had
built already met the 15% margin, and the step kept their 138 and 239 cells from later sizing.

Top skew
========

Release 1.4's top skew of 50.4 ps at SS (release 1.3 43.5 ps, aim at most 45.3 ps) was set at both
ends by spare flops. Without them and one port register the design's registers span 40.6 ps. The
port register step moved 20 and 22 registers of the parser's ``head`` off leaves 46 and 47 of
``clk_core4216``, where spare flops already hung. The emptied leaf buffers, now driving two and
three pins, put three spares 8.5 ps ahead of the earliest register on an untouched leaf. The step
also moved ``u_parser.head[13]`` back to leaf 46, judged on that leaf's timing from before it was
emptied, and left it 21.9 ps ahead of the mean. At the late end, four spares hung 16 to 17 um from
the registers of leaf 99 stood 1.3 ps after the latest register.

The clock tree stage now hangs the spare flops after the port register moves, removes every leaf
buffer that the moves left without a register, and times a register's old leaf again, with the
register back on it, before it decides to move that register back.

Two further changes were tried and dropped. Moving every early register off light or emptied
leaves made the spread worse, from 45.3 ps to 49.0 and 51.2 ps in the flow's own clock report at
SS. A skew bound of 40 ps for the tree builder (``CLOCK_MAX_SKEW``, 50 ps) gave the same tree as
50 ps, and 35 ps gave a worse one at 67.3 ps.

Three more changes went into the release. The register tree is built for skew alone, since the
builder otherwise spent skew on data paths within its bound (62.4 against 51.4 ps in the flow's
clock report of one build). A leaf whose registers stand over 15 ps ahead of the mean at SS after
the port register step gets a buffer in front of its own buffer, sized to bring it within the 10 ps
aim, or none if no size does: in the release build five leaves, three of them the parser's port
registers' 27 to 29 ps ahead, came within 1.6 to 4.1 ps, and four leaves of the trunk's own
registers, 247 ps ahead and outside the skew's count, took none. Each shadow gate's delay buffer is sized to bring its
registers to the shadow registers' mean. Together these took the flow's clock report from 51.4 to
48.7 ps.

The release's whole runs read a skew of 47.0 ps at both grades (one layout), against 50.4 ps in
release 1.4 and the aim of 45.3 ps, which is missed. In the flow's report the earliest registers
are the parser's ``shadow_bound`` registers, 25.6 ps ahead of the mean, whose gate
(``u_parser.g_bound[0].u_gate``) drives them with no leaf buffer and takes no shadow delay, and the
latest are compositor registers on a gated leaf, 23.1 ps after it. Both ends come from the spread
of the gated branches between the placement estimates that the tree is built on and the routed
wires. The steps above work on the estimates, where these branches sit within a few ps of the mean.

Top port paths (R58)
====================

Sign-off times the top's data ports from a reference register near the mean arrival. The 33 ps is
that register's late-side arrival under the constraints' derates (0.95 and 1.05) and the
libraries' minimum and maximum pin capacitance, not a late register. Release 1.4's run picked
``u_compositor.store[114]`` at 411.176 ps against a mean of 411.177 ps at SS, and a setup path from
an input port starts at its late arrival of 444.3 ps. Every register carries such a window, 26.6 to
35.4 ps at SS, so no tree can remove it.

The flow reads the same constraints but picks its reference when a stage opens, before any wires
are loaded, and keeps it. On release 1.4's extracted wires that reference
(``u_sequencer.g_fifo[1].entry[15]``) stands 7.8 ps ahead of the mean at SS, and ``out_ready``
into ``store_write[0]`` at 800 ps reads +27.6 ps from it against +17.5 ps from sign-off's pick.
The flow therefore read 10.1 ps more slack on port setup paths than the run. The fix raises the
flow's setup target on the top's input port paths (``PORT_SETUP_MARGIN`` in ``flow/bkr_top.mk``).
A first build at 11 ps, the offset rounded up, left ``in_valid`` into ``u_parser.head[28]`` at
+15.4 ps on the flow's extraction after +23.5 ps at global route, so those paths also lose about
8 ps from the global routes to extraction, and the margin is 20 ps. It applies at the clock tree,
global route and hold ECO stages, where the ECO's setup guard keeps it too. Each stage logs
``port setup margin: 20 ps on the input ports' paths``.

A trial that read the constraints again on the global routes, so that the flow would pick its
reference on the wires, put 3,446 hold buffers into the top's global route stage (484 hold
endpoints against release 1.4's 251) and was dropped.

The top's port paths of the release layouts (commit 80d1bfe), worst setup in functional mode at SS,
in ps. The flow's column is its final stage without the 20 ps margin, flat timing reads both levels'
netlists and extraction together, and the whole runs are the fast and standard grades' top runs.

=========  ====================================  ===========  ===========  ===============  ==================
Class      Worst endpoint                        Flow, 800    Flat, 800    Whole run, 800   Whole run, 841.75
=========  ====================================  ===========  ===========  ===============  ==================
in_valid   ``u_parser.head[12]``                 +41.3        +63.9        +49.3            +91.1
in_data    ``u_parser.head[30]``                 +140.7       +156.4       +141.8           +183.6
out_ready  ``u_compositor.store_fill[1]``        +38.6        +54.9        +40.3            +82.1
rst_n      ``u_rst_sync.stage[0]``               +655.1       +655.0       +655.0           +696.7
out_valid  ``u_compositor.out_valid``            +176.4       +206.4       +221.0           +262.8
out_data   ``u_compositor.out_data[9]``          +109.8       +143.5       +158.1           +199.8
in_ready   ``u_parser.in_ready``                 +279.1       +285.4       +300.0           +341.7
=========  ====================================  ===========  ===========  ===============  ==================

The worst fast-grade path is ``out_ready`` into the compositor's store fill register at +40.3 ps in
the whole run, against release 1.4's ``out_ready`` into the store write register at +17.8 ps in the
run, +31.7 ps flat and +32.6 ps at global route. The views still differ by the register that each
takes as the ports' reference: the whole run's is clocked 14.6 ps after flat timing's, which takes
a partition register, so flat timing reads inputs that much better and outputs that much worse.
The flow, with both corners loaded, launches inputs from its reference's late arrival and checks
outputs against its early arrival, so it reads output paths 21 to 48 ps below the run.

Partition scan hold (R60)
=========================

The census of release 1.4 counts 94 hold cells and latches on the partition's scan hops between
the design's flops, and 20 more on the spare flops' hops, which are reported apart. Each hop was
timed on the routed database with the shift mode's constraints and the sign-off run's extraction.

==============================  ====  ========  ==================  =====================
Hops                            All   Repaired  Cells and latches   Median bare slack (ps)
==============================  ====  ========  ==================  =====================
same leaf                       3562  71        70                  13.5
across leaves, capture later    73    8         8 (4 latches)       13.9
across leaves, capture earlier  167   11        11                  12.6
scan port                       8     4         5                   -1.9
all                             3810  94        94
==============================  ====  ========  ==================  =====================

A flop-to-flop scan hop has no logic, so its FF hold slack is the flop's clock-to-output less the
scan input's hold time and the 8 ps uncertainty. On same-leaf hops that leaves 13.5 ps at the 1st
percentile, and the 15 ps hold margin at global route cuts off the lowest tail. The tail comes from
SDFHx4 launch flops, whose fast clock-to-output leaves same-leaf hops 12.7 ps at the 5th percentile
against 15.4 ps for SDFHx1. Setup repair at 800 ps raised their number from 174 in release 1.3 to
252, and the repaired same-leaf hops that they launch from 16 to 35.

Repairs from the clock tree on now leave SDFHx4 out (``REPAIR_DONT_USE`` in ``flow/bkr_layer.mk``).
A first trial that barred the cell in every stage gave 71 but raised functional hold to 219, over
its bar of 200, which is why the bar starts at the clock tree. Easing the hold margin for scan hops
was rejected, since margins are only tightened. The partition without and with the bar, the
second being the release layout (commit 80d1bfe):

============================================  ======  =====
Figure                                        Before  After
============================================  ======  =====
Scan hold cells and latches, design's flops   87      58
Functional hold repair (at most 200)          195     171
Design cells                                  23,986  23,886
Skew at SS in the flow's clock check (ps)     22.3    24.7
Setup WNS at the ECO (ps)                     52.9    35.9
============================================  ======  =====

The partition's whole runs of the release read a skew of 23.0 ps and setup of +82.1 ps at
841.75 ps and +40.3 ps at 800 ps.

Top scan hold
=============

Every hold cell and latch on the top's scan hops stands on a hop across leaves. In release 1.4, 74
repaired hops capture later and 65 earlier, 139 in all with the 4 latches, and no same-leaf hop
carries a cell. The hops do not lose to skew, which the ordering keeps near 1 ps. They lose to the
clock derate on the part of the two clock paths that is not shared, up to 25 ps between two leaves
that part high in the tree.

The chain ordering now takes, within each band of arrival, the leaf that parts least from the leaf
just left, and the nearest of those (``flow/scan_order.tcl``, with ``SCAN_ORDER_BAND = 6`` and
``SCAN_ORDER_COMMON_PATH = 1`` at the top). The partition keeps its order. In a trial build of the
release 1.5 flow the top's scan hold fell from 150 to 68, and the release layouts read 77.

SLVT by step (R61)
==================

``scripts/vt_mix.py --stages`` on release 1.4's top counts the SLVT cells placed at each stage:

==============  ======  =====  =====  ======
Stage           Placed  SLVT   Share  Turned
==============  ======  =====  =====  ======
5_global_place  28,867  1,912  6.6%   641
6_detail_place  29,080  1,833  6.3%   415
7_clock_tree    29,368  2,462  8.4%   910
8_global_route  34,889  4,805  13.8%  2,496
11_eco          34,992  4,805  13.7%  0
==============  ======  =====  =====  ======

At global route the second setup repair sized every cell together for slack and area and changed the
Vt of 1,179 cells, and the slew repair's buffers raised the SLVT slew and length buffers from 21 to
396. On the first build of the release 1.5 flow the same setup repair turned 1,632 cells SLVT (13.0%
of the top). The top's setup repairs on the global routes now change only the cells of failing paths
(the router's option is named in ``tools/README.rst``), and a trial build reached 8.7%, with 9 cells
turned at global route.

The release top, counted by the step that chose each cell:

.. code-block:: text

   stage               placed   SLVT   share  turned  left
   5_global_place       28880   2100    7.3%     717  2157
   6_detail_place       29078   2613    9.0%     812   299
   7_clock_tree         29464   2441    8.3%     472   644
   8_global_route       30018   2441    8.1%       4     4
   11_eco               30067   2441    8.1%       0     0

Global route turned 4 cells SLVT, against 2,496 in release 1.4, and the top ends at 8.1% with its
whole runs at +82.1 ps setup at 841.75 ps and +40.3 ps at 800 ps.

Unchecked
=========

The rule of each sampled net is inferred from thresholds fitted to the router's counts, and 164 of
release 1.4's repaired nets were not traced. Repeating the repair on the saved global route database
gives 5,078 buffers rather than 4,993, because saved guides differ slightly from the routes in
memory. The port offset of 10.1 ps comes from one layout, timed with the router's own corner
reading. The partition's scan hold split rests on bare slacks from one timing session, not on a
rerouted database. No trial figure above was read on the release runs, whose figures go in the
RESULT paragraphs.
