==========================================
Causes of the repair buffers, release 1.0
==========================================

The release 1.0 layouts carry 1,061 hold buffers in the partition and 4,692 at the top (4,355
``hold*`` and 337 ``eco_hold*``), besides 2,617 and 2,416 setup, slew and load buffers. This record
traces each of them to the paths it serves before anything is changed for release 1.1. The
layouts are those of the clean-checkout rebuild in ``/var/cache/bkr_clean`` (``pnr/bkr_layer``,
``pnr/bkr_top``, the partition's views in ``views/``), which equal the closure layouts. The
scripts ran from the working tree on commit ea8f5bc, with the output in
``/var/cache/bkr11/h2/hold_causes``.

How it was measured
===================

``scripts/hold_causes.tcl`` opens ``11_eco.odb`` of a level the way the hold ECO does: the kit's
Liberty of one corner (FF for hold, SS for setup, the partition's fast or slow view at the top),
the functional constraints with propagated clocks, the scan port and test reset hold of shift mode,
and ``final.spef``. Its worst hold at FF equals the flow's report of the ECO stage (+8.62 ps in the
partition, +7.99 ps at the top), and so does the partition's setup at SS (+79.10 ps). The top's
setup at SS reads +20.65 ps (``u_compositor.out_data[47]``) against +28.8 ps in the flow's report,
which times both corners in one session. The cause of that difference was not found. Every figure
was the same again after a fresh extraction.

A buffer counts as unneeded when the endpoints under it keep their margin without it. To find out,
a step takes every buffer of a kind off a copy of the database with the router's buffer removal,
destroys the wires of every net it touched, routes them again as the hold ECO does (incremental
global route, then detailed route), and extracts the whole copy with the flow's rules. The joined
nets therefore have extracted wires, like all other nets, and the copies stand in the output
folder as ``hold_stripped.odb`` and ``setup_stripped.odb``. "Bare slack" below is the slack at FF
(hold) or SS (setup) on such a copy. For hold, every hold buffer of the level is taken off at once,
so an endpoint's bare slack is its slack with no repair on any path to it.

.. code-block:: text

   make hold-causes HOLD_CAUSES_PNR=/var/cache/bkr_clean/pnr HOLD_CAUSES_VIEWS=/var/cache/bkr_clean/views \
     HOLD_CAUSES_OUT=/var/cache/bkr11/h2/hold_causes

The target ran in 6 minutes with four threads. ``scripts/hold_causes.py`` writes
``summary.txt``, from which the tables below are copied. Given a folder without the tables it
stops with ``hold causes: FAIL missing table ...`` and exit status 1.

.. code-block:: text

   hold_causes: as built, final.spef, worst hold 8.62 ps, endpoints under 8 ps 0, under 5 ps 0, under 0 ps 0
   hold_causes: 1061 of 1061 buffers taken off, 0 kept, 1970 nets routed again
   hold_causes: without hold buffers, extracted, worst hold -7.21 ps, endpoints under 8 ps 207, under 5 ps 107, under 0 ps 36
   hold_causes: as built, final.spef, worst hold 7.99 ps, endpoints under 8 ps 1, under 5 ps 0, under 0 ps 0
   hold_causes: 4692 of 4692 buffers taken off, 0 kept, 8311 nets routed again
   hold_causes: without hold buffers, extracted, worst hold -44.69 ps, endpoints under 8 ps 3168, under 5 ps 1988, under 0 ps 744

Scan hops
=========

A hop runs from the QN pin of one scan flop to the SI pin of the next, through any repair cells
between them. A hold buffer on that way counts as a scan buffer, and every other hold buffer as a
functional one. That gives 779 scan and 282 functional hold buffers in the partition, and 2,710
and 1,982 at the top. These differ from the 754 and 307, 2,446 and 2,246 of the section "After
release 1.0" of the Jyvaskyla-BKR architecture, and the tables here follow the split above. In the
partition 81 hops pass a logic cell between QN and SI, and they are timed from the flop that
launches them. Two flops share a leaf when their clock pins are on the same net. The skew of a hop
is the capture flop's late clock arrival less the launch flop's early arrival, less the
reconvergence credit, and the hold slack loses it one for one.

.. list-table:: Flop figures at FF on same-leaf hops with no repair cell
   :header-rows: 1

   * - Figure
     - Partition (1,938 hops)
     - Top (3,175 hops)
   * - clock to QN, early derate
     - median 33.0 ps, 10% 29.2, 90% 46.1, least 27.9
     - median 31.7 ps, 10% 29.4, 90% 41.8, least 24.9
   * - SI hold check
     - median 5.0 ps, 10% 3.4, 90% 6.1
     - median 5.9 ps, 10% 4.6, 90% 6.6
   * - reconvergence credit
     - median 22.0 ps
     - median 35.2 ps
   * - hold slack as built
     - median 19.7 ps, least 14.8
     - median 17.6 ps, least 12.4
   * - bare slack plus skew, every hop
     - median 20.2 ps, 10% 16.0, least 10.9
     - median 17.2 ps, 10% 15.3, least 9.5

The rule for scan hops holds with a little room. A hop on one leaf keeps 15 to 20 ps, and the ECO's 8 ps is
crossed once the skew passes about 7 to 10 ps. At the top 8 of the 1,148 hops with 3 to 7 ps of
skew fall under 8 ps bare, against 337 of 680 from 7 to 10 ps. The clock-to-output is longer
than the 28 ps assumed for the rule (median 32 to 33 ps), and the reconvergence credit gives back most of the
early and late derate on the shared part of the tree.

.. list-table:: Hops against the margins, bare slack
   :header-rows: 1

   * - Level
     - Same leaf
     - Under 15 ps
     - Under 8 ps
     - Across leaves
     - Under 15 ps
     - Under 8 ps
     - Under 0 ps
   * - partition
     - 2,053 (46 buffered)
     - 38
     - 0
     - 1,770 (675 buffered)
     - 643
     - 131
     - 19
   * - top
     - 3,181 (none buffered)
     - 242
     - 0
     - 4,191 (2,306 buffered)
     - 3,628
     - 2,062
     - 476

No same-leaf hop falls under 8 ps at either level, so at the ECO's margin ordering alone would need
no scan buffer on them. The partition repairs with HOLD_MARGIN 15 ps, though, and 38 of its
same-leaf hops (least 10.6 ps) stay under that, so its repair would still buffer some hops however
well the chains are ordered. Of the partition's 721 buffered hops, 590 keep
8 ps bare (595 of its 779 scan buffers), and only 79 keep 15 ps. Most partition scan buffers
therefore serve the 15 ps repair margin rather than the ECO's 8 ps. At the top, where the margin
is 5 ps, 246 of the 2,306 buffered hops keep 8 ps bare and 947 keep 5 ps.

Partition, every flop-to-flop hop by skew (ps):

=========  ====  ========  =======  =========  ========  ========  ========
skew (ps)  hops  buffered  buffers  bare < 15  bare < 8  bare < 5  bare < 0
=========  ====  ========  =======  =========  ========  ========  ========
-5 to 0    357   4         4        2          0         0         0
0 to 3     2627  279       279      248        0         0         0
3 to 7     432   176       176      181        1         0         0
7 to 10    182   103       107      106        38        1         0
10 to 15   161   104       110      99         60        15        0
15 to 20   27    20        25       16         8         7         3
20 to 30   36    34        71       29         24        24        16
30 to 50   1     1         2        0          0         0         0
=========  ====  ========  =======  =========  ========  ========  ========

Top, every flop-to-flop hop by skew (ps):

==========  ====  ========  =======  =========  ========  ========  ========
skew (ps)   hops  buffered  buffers  bare < 15  bare < 8  bare < 5  bare < 0
==========  ====  ========  =======  =========  ========  ========  ========
-20 to -10  2     0         0        0          0         0         0
-10 to -5   5     0         0        0          0         0         0
-5 to 0     368   0         0        5          0         0         0
0 to 3      3161  0         0        401        0         0         0
3 to 7      1148  57        57       939        8         0         0
7 to 10     680   414       421      626        337       17        0
10 to 15    1115  1009      1045     1072       933       603       4
15 to 20    497   472       506      475        445       418       192
20 to 30    304   268       459      266        256       240       206
30 to 50    92    86        222      86         83        81        74
==========  ====  ========  =======  =========  ========  ========  ========

Partition sample, 20 buffered hops and 20 without buffers, spread over the skew. Latencies are the
early launch and late capture arrivals at FF, slacks in ps.

=================================  ===============================  ===========  ============  ====  =========  =======  =====  ==========
launch                             capture                          launch (ps)  capture (ps)  skew  same leaf  buffers  slack  bare slack
=================================  ===============================  ===========  ============  ====  =========  =======  =====  ==========
u_scatter.weight_q[4]              u_scatter.share_q[15]            128.5        148.0         -0.5  yes        1        24.4   13.6
u_mbist.bist_fail_bank[0]          u_mbist.bist_fail_bank[1]        128.0        148.8         0.5   yes        1        26.2   14.6
u_scatter.end_operand[51]          share_q[1]                       129.4        146.7         2.0   no         1        27.4   14.4
g_bank[12].u_bank.sum[38]          g_bank[12].u_bank.sum[30]        136.9        158.9         2.2   no         1        25.4   14.3
g_bank[10].u_bank.b_col[0]         g_bank[10].u_bank.b_col[2]       134.4        156.8         2.3   no         1        25.0   13.4
g_bank[10].u_bank.sum[35]          g_bank[10].u_bank.sum[27]        137.7        160.8         2.5   no         1        25.2   13.8
g_bank[11].u_bank.macro_addr[2]    g_bank[11].u_bank.slot_row_q[3]  136.5        158.8         2.7   no         1        27.0   14.7
g_bank[11].u_bank.sum[16]          g_bank[11].u_bank.sum[9]         136.4        158.9         2.9   no         1        25.6   13.9
g_bank[15].u_bank.rows_above_q[0]  g_bank[15].u_bank.macro_we       148.8        173.8         3.3   no         1        22.7   12.1
u_mbist.bist_wdata[61]             u_mbist.expect_word[56]          129.0        148.4         4.4   no         1        21.7   10.4
u_scatter.send[5]                  u_scatter.send[7]                126.4        146.8         5.0   no         1        22.1   10.9
u_scatter.lane[21]                 u_scatter.lane[22]               124.0        145.0         5.7   no         1        29.0   15.8
g_bank[0].u_bank.sum[5]            g_bank[0].u_bank.slot_row_q[1]   127.2        148.8         6.9   no         1        24.9   12.7
u_scatter.color_q[27]              u_scatter.color_part[134]        128.2        146.6         7.7   no         1        19.9   8.3
u_scatter.send[34]                 u_scatter.send[11]               126.9        146.8         9.1   no         1        19.9   8.0
g_bank[11].u_bank.macro_ce         g_bank[11].u_bank.sum[62]        136.3        158.2         10.1  no         1        32.5   18.7
u_scatter.send[10]                 u_scatter.send[32]               126.8        148.4         10.9  no         1        20.6   5.2
g_bank[10].u_bank.rows_below_q[1]  g_bank[10].u_bank.sum[45]        135.0        160.3         13.5  no         1        17.8   5.2
g_bank[14].u_bank.rows_above_q[2]  g_bank[14].u_bank.sum[62]        144.7        175.8         18.8  no         1        11.7   -0.5
g_bank[12].u_bank.sum[3]           g_bank[14].u_bank.sum[2]         136.8        176.1         34.0  no         2        46.6   17.0
u_scatter.operand[14]              u_scatter.operand[78]            127.9        148.1         -0.9  yes        0        30.7   30.7
g_bank[8].u_bank.retire_slot       g_bank[8].u_bank.step[1]         134.5        156.7         -0.1  yes        0        56.9   57.0
g_bank[6].u_bank.slot_row_q[1]     g_bank[6].u_bank.slot_row_q[2]   142.4        165.6         -0.0  yes        0        25.1   25.1
g_bank[0].u_bank.sum[51]           g_bank[0].u_bank.sum[45]         126.8        147.3         0.0   yes        0        31.3   31.3
u_scatter.end_operand[6]           u_scatter.end_operand[3]         129.6        150.6         0.1   yes        0        17.8   17.8
g_bank[12].u_bank.sum[39]          g_bank[12].u_bank.sum[38]        137.0        159.1         0.1   yes        0        16.2   16.2
u_scatter.weight_part[14]          u_scatter.weight_part[15]        126.2        146.5         0.1   yes        0        20.9   20.9
u_scatter.color_part[133]          u_scatter.color_part[132]        126.0        146.2         0.2   yes        0        16.0   16.0
g_bank[11].u_bank.sum[6]           g_bank[11].u_bank.sum[4]         136.9        159.0         0.2   yes        0        19.7   19.7
u_scatter.send[16]                 u_scatter.drive[20]              122.8        142.2         0.2   yes        0        15.8   15.8
u_scatter.weight_part[15]          u_scatter.weight_part[13]        126.2        146.7         0.3   yes        0        20.5   20.5
g_bank[3].u_bank.macro_we          g_bank[3].u_bank.use_sum[3]      130.9        153.3         0.4   yes        0        20.0   19.9
u_mbist.check_addr[5]              u_mbist.address[4]               128.2        149.2         0.6   yes        0        15.4   15.4
g_bank[13].u_bank.sum[42]          g_bank[13].u_bank.sum[39]        142.4        164.3         2.0   no         0        36.4   36.4
g_bank[7].u_bank.sum[27]           g_bank[7].u_bank.sum[30]         144.2        168.0         2.3   no         0        27.7   27.7
g_bank[6].u_bank.step[0]           g_bank[6].u_bank.step[6]         141.9        165.0         2.5   no         0        17.1   17.1
g_bank[10].u_bank.hit              g_bank[10].u_bank.use_sum[3]     134.6        157.3         2.7   no         0        16.4   16.4
g_bank[7].u_bank.column[3]         g_bank[7].u_bank.column[4]       142.5        167.0         3.4   no         0        14.8   14.8
g_bank[5].u_bank.sum[25]           g_bank[4].u_bank.sum[33]         132.2        155.2         6.5   no         0        39.9   39.9
u_mbist.expect_word[47]            u_prefix.tier_word[35]           129.3        162.5         27.9  no         0        45.5   45.5
=================================  ===============================  ===========  ============  ====  =========  =======  =====  ==========

Top sample, chosen the same way:

===============================  ===============================  ===========  ============  =====  =========  =======  =====  ==========
launch                           capture                          launch (ps)  capture (ps)  skew   same leaf  buffers  slack  bare slack
===============================  ===============================  ===========  ============  =====  =========  =======  =====  ==========
u_evaluator.def_coef[8]          u_parser.shadow_def_coef[75]     233.4        262.6         4.0    no         1        23.1   11.1
u_parser.shadow_bound[20]        u_evaluator.bound[14]            236.1        268.1         7.9    no         1        17.6   6.7
u_sequencer.g_fifo[1].entry[75]  u_sequencer.g_fifo[2].entry[75]  235.7        268.7         8.8    no         1        18.8   7.2
u_parser.shadow_ramp_coef[428]   u_parser.shadow_ramp_coef[356]   230.9        268.2         9.5    no         1        16.5   5.6
u_parser.second[28]              u_parser.second[5]               232.1        270.1         10.1   no         1        17.6   5.8
u_evaluator.ramp_coef[269]       u_parser.shadow_ramp_coef[108]   233.6        269.4         10.7   no         1        20.1   7.9
u_evaluator.ramp_coef[517]       u_parser.shadow_ramp_coef[265]   233.1        269.6         11.3   no         1        15.7   4.1
u_evaluator.ramp_coef[130]       u_parser.shadow_ramp_coef[58]    235.3        265.9         11.9   no         1        14.2   3.0
u_parser.shadow_ramp_coef[113]   u_evaluator.ramp_coef[5]         232.1        269.7         12.5   no         1        15.8   3.7
u_compositor.store[108]          u_compositor.double_total_7[3]   247.1        283.8         13.1   no         1        16.2   4.6
u_evaluator.ramp_row[47]         u_evaluator.ramp_coef[174]       230.0        268.7         13.6   no         1        14.9   3.4
u_parser.shadow_def_coef[459]    u_evaluator.def_coef[171]        229.8        269.1         14.2   no         1        12.9   1.7
u_parser.shadow_ramp_exp[11]     u_evaluator.ramp_start[19]       232.8        271.8         14.8   no         1        13.0   1.7
u_compositor.out_valid           u_compositor.store[43]           256.3        285.1         15.7   no         1        13.8   1.9
u_evaluator.def_coef[462]        u_parser.shadow_def_coef[155]    232.9        274.7         16.7   no         1        13.0   1.3
u_parser.shadow_def_coef[474]    u_evaluator.def_coef[186]        225.9        269.0         18.0   no         1        10.1   -2.0
u_parser.shadow_def_coef[181]    u_evaluator.def_coef[122]        224.7        269.6         19.8   no         1        11.1   -1.3
u_parser.shadow_ramp_coef[69]    u_evaluator.ramp_coef[572]       229.3        270.1         22.1   no         1        10.7   -5.2
second_sum_data[133]             u_mbist.bist_wdata[7]            235.4        276.0         27.5   no         2        11.0   -10.5
u_delay.row[2]                   u_delay.sharp_emit               236.0        286.6         37.5   no         2        20.1   -8.2
u_compositor.out_data[28]        u_compositor.out_data[27]        255.3        271.6         -11.1  no         0        29.2   29.1
first_sum_data[255]              first_sum_data[251]              246.8        280.7         -0.1   yes        0        17.1   17.1
u_evaluator.result_color[2]      u_evaluator.result_color[10]     233.0        268.5         0.1    yes        0        17.4   17.4
u_evaluator.side_early[52]       u_evaluator.side_early[54]       232.4        269.0         0.1    yes        0        16.1   16.1
u_evaluator.def_u[14]            u_evaluator.def_u[13]            236.7        273.9         0.2    yes        0        22.3   22.3
u_compositor.store[149]          u_compositor.store[159]          247.8        285.9         0.3    yes        0        15.4   15.4
u_compositor.divisor_7[30]       u_compositor.divisor_7[28]       238.6        272.9         0.3    yes        0        22.5   22.5
u_compositor.divisor_3[53]       u_compositor.divisor_7[56]       239.9        273.9         0.4    yes        0        25.1   25.1
u_compositor.product[150]        u_compositor.product[90]         230.6        264.8         0.4    yes        0        17.8   17.7
u_parser.shadow_def_start[41]    u_parser.shadow_def_start[40]    232.6        269.8         0.5    yes        0        16.1   16.1
u_parser.shadow_ramp_scale[12]   u_parser.shadow_ramp_scale[16]   235.9        274.6         0.6    yes        0        15.8   15.8
u_evaluator.ramp_coef[151]       u_evaluator.ramp_coef[445]       233.4        269.3         0.8    yes        0        18.2   18.3
u_compositor.product[255]        u_compositor.product[233]        233.5        268.7         1.1    yes        0        17.4   17.4
u_parser.shadow_ramp_coef[332]   u_parser.shadow_ramp_coef[404]   229.2        266.4         2.8    no         0        12.2   12.1
u_parser.shadow_def_coef[272]    u_parser.shadow_def_coef[200]    229.3        265.7         3.6    no         0        12.2   12.3
u_compositor.store[145]          u_compositor.store[109]          247.7        285.0         4.4    no         0        10.7   10.7
g_channel[2].scat_color_q[10]    g_channel[2].scat_share_q[8]     230.9        263.1         5.2    no         0        23.6   23.6
u_parser.shadow_ramp_coef[298]   u_parser.shadow_ramp_coef[156]   229.6        266.2         6.3    no         0        9.6    9.6
u_evaluator.ramp_start[119]      u_parser.shadow_ramp_start[10]   235.6        268.3         8.6    no         0        14.1   14.0
u_evaluator.def_coef[442]        first_sum_data[232]              232.4        280.7         38.1   no         0        189.1  189.1
===============================  ===============================  ===========  ============  =====  =========  =======  =====  ==========

Functional hold buffers
=======================

Each functional hold buffer is traced to the hold paths through it within 150 ps of slack (up to
200 endpoints), and sorted by the worst of them. The buffer counts as unneeded when the least bare
slack of those endpoints is at least 8 ps (the ECO's margin). The count at 5 ps (the top's repair
margin) is given beside it.

Partition:

==========================================  =======  =========  =========
class (worst hold path through the buffer)  buffers  bare >= 8  bare >= 5
==========================================  =======  =========  =========
register to macro                           51       48         51
port to register                            164      5          28
register to register                        67       66         67
all                                         282      119        146
==========================================  =======  =========  =========

Two examples of each class, the least slack first (slack, skew, check and bare slack in ps):

====================  ========  ==================================  ===========================================  =====  =====  ==========  ==========
class                 buffer    start                               end                                          slack  skew   hold check  bare slack
====================  ========  ==================================  ===========================================  =====  =====  ==========  ==========
register to macro     hold5377  g_bank[12].u_bank.sum[49]/QN        g_bank[12].u_bank.u_sram.u_macro/wd_in[49]   19.73  -16.1  55.00       6.9
register to macro     hold5389  g_bank[12].u_bank.macro_addr[7]/QN  g_bank[12].u_bank.u_sram.u_macro/addr_in[7]  21.05  -16.2  55.00       7.4
port to register      hold5640  slot_col[7]                         col_q[7]/D                                   22.55  -      5.96        6.1
port to register      hold5582  slot_row[1]                         row_q[1]/D                                   23.13  -      5.20        4.2
register to register  hold5794  color_q[26]/QN                      u_scatter.color_q[26]/D                      21.32  10.9   5.17        11.9
register to register  hold6282  u_mbist.bist_fail_addr[5]/QN        bist_fail_addr[5]/D                          21.96  21.0   6.38        7.8
====================  ========  ==================================  ===========================================  =====  =====  ==========  ==========

Top:

==========================================  =======  =========  =========
class (worst hold path through the buffer)  buffers  bare >= 8  bare >= 5
==========================================  =======  =========  =========
register to macro                           46       34         38
partition to top register                   233      227        233
register to register                        1156     218        582
port to register                            547      1          2
all                                         1982     480        855
==========================================  =======  =========  =========

The top's examples:

=========================  ========  =================================  =========================================  =====  =====  ==========  ==========
class                      buffer    start                              end                                        slack  skew   hold check  bare slack
=========================  ========  =================================  =========================================  =====  =====  ==========  ==========
register to macro          hold5157  u_mbist.bist_wdata[52]/QN          u_delay.g_row[0].u_sram.u_macro/wd_in[52]  23.54  9.9    55.00       4.0
register to macro          hold5158  u_mbist.bist_wdata[52]/QN          u_delay.g_row[0].u_sram.u_macro/wd_in[52]  23.54  9.9    55.00       4.0
partition to top register  hold6212  u_layer3/sum_data[4]               first_sum_data[196]/D                      27.36  166.7  5.84        15.7
partition to top register  hold6184  u_layer3/sum_data[2]               first_sum_data[194]/D                      28.06  169.7  5.33        16.3
register to register       hold6794  u_parser.shadow_ramp_coef[270]/QN  u_evaluator.ramp_coef[270]/D               8.48   22.1   6.85        -1.2
register to register       hold6775  u_parser.shadow_ramp_coef[494]/QN  u_evaluator.ramp_coef[494]/D               9.57   21.7   6.83        -0.1
port to register           hold7861  tdi                                u_tap.ir_shift[3]$_DFFE_PN0P_/D            12.23  -      11.05       2.8
port to register           hold9132  in_valid                           u_parser.second[34]/D                      14.31  -      6.80        -36.6
=========================  ========  =================================  =========================================  =====  =====  ==========  ==========

Apart from the ECO's own, the hold buffers were put in by the repairs after the clock tree and
after global routing, on placement and global-route estimates. Those that keep their margin bare
are repairs that the extracted wires do not need. Of the top's 337 ``eco_hold*`` buffers, which the
ECO placed on extracted wires, 167 are on scan hops and 170 functional, and 26 of those 170 keep
8 ps bare.

``port to register`` paths start at an input port timed from the mean clock arrival with no
outside delay. In the partition these are the ``scat_*`` and ``slot_*`` pins, at the top mainly
``in_data*``, ``out_ready`` and ``in_valid``. A capture flop on a leaf later than that mean needs
the buffers, and nearly all of them are needed (1 of 547 at the top, 5 of 164 in the partition
keep 8 ps bare). Register-to-register paths at the top show 18.3 ps median skew (10% 13.6, 90%
32.5, most 38.5 ps), and in the partition 11.4 ps (6.7 to 27.7 ps). 218 of their 1,156 buffers are unneeded at 8 ps and 582 at 5 ps. In the partition the
register-to-register and register-to-macro buffers are nearly all unneeded (66 of 67, 48 of 51).
The macros' hold check is 55 ps there, against a clock lead of 16 to 31 ps.

No functional buffer of the top serves a partition input. Its 320 input pins are timed for hold
with checks of 66.8 to 108.7 ps from the fast view, which carry the partition's internal clock
latency. The worst, ``u_layer2/slot_start``, has +41.8 ps as built and the same with no hold
buffer. The 233 buffers on paths from partition outputs (``u_layerN/sum_data[*]`` into
``first_sum_data*``) are nearly all unneeded on extracted wires (227 keep 8 ps bare, all keep 5 ps).
Their "skew" of about 160 ps is the capture register's latency against the partition's clock pin,
because the view's clock-to-output arc carries the partition's own latency. That skew means nothing
by itself. In all, 480 of the top's 1,982 functional hold buffers and 119 of the partition's 282
are unneeded at 8 ps, and 855 and 146 at 5 ps.

Setup buffers
=============

There are no ``split*`` cells at either level. In the partition 1,905 of the ``rebuffer*`` cells are
inverters, which the buffer removal cannot take off, so the trial below covers only its 712
buffers. Sorted by the unit of the cell that drives it and of its loads, most cells fall between
unnamed gates from synthesis (``glue logic`` in ``summary.txt``), so the tables below sort them by
the units at the ends of the worst SS path through the cell instead.

.. list-table:: Setup, slew and load buffers
   :header-rows: 1

   * - Level
     - ``rebuffer*`` buffers
     - ``rebuffer*`` inverters
     - ``load_slew*``
     - No timed path in functional mode
   * - partition
     - 623
     - 1,905
     - 89
     - 124 (118 on the ``scan_en`` tree, 3 on ``scan_in``, 3 others)
   * - top
     - 2,123
     - 0
     - 293
     - 326 (214 on ``scan_en``, 55 on ``scan_in``, 37 on the partitions' ``scan_out``, 20 others)

Partition, by the worst SS path through the cell (first rows):

=========  ===============  ============================  =====
kind       worst path from  to                            count
=========  ===============  ============================  =====
rebuffer   g_bank[*]        u_prefix                      770
rebuffer   u_mbist          g_bank[*]                     394
rebuffer   u_scatter        g_bank[*]                     339
rebuffer   u_mbist          u_mbist                       288
rebuffer   g_bank[*]        g_bank[*]+u_prefix            189
rebuffer   g_bank[*]        g_bank[*]                     156
rebuffer   pins             g_bank[*]                     150
rebuffer   no timed path    no timed path                 121
load_slew  g_bank[*]        u_prefix                      52
rebuffer   u_scatter        u_scatter                     35
rebuffer   pins             g_bank[*]+u_prefix            33
rebuffer   g_bank[*]        u_mbist                       16
=========  ===============  ============================  =====

Top, the same:

=========  ===============  ===============  =====
kind       worst path from  to               count
=========  ===============  ===============  =====
rebuffer   no timed path    no timed path    291
rebuffer   u_sequencer      u_delay          266
rebuffer   channel          channel          234
rebuffer   u_mbist          u_delay          212
rebuffer   other            channel          158
rebuffer   u_sequencer      channel          152
rebuffer   channel          other            146
load_slew  channel          channel          110
rebuffer   u_evaluator      u_evaluator      94
rebuffer   reset            u_parser         93
rebuffer   u_compositor     u_compositor     88
rebuffer   u_mbist          u_mbist          82
=========  ===============  ===============  =====

Fanout of the net that a cell splits, counted as the loads that the driver reaches through repair
cells, partition and top:

=========  =================  =====
kind       driver net fanout  count
=========  =================  =====
load_slew  1 to 2             2
load_slew  2 to 4             45
load_slew  4 to 8             12
load_slew  8 to 16            14
load_slew  16 to 32           15
load_slew  64 to 256          1
rebuffer   1 to 2             37
rebuffer   2 to 4             358
rebuffer   4 to 8             691
rebuffer   8 to 16            469
rebuffer   16 to 32           677
rebuffer   32 to 64           52
rebuffer   64 to 256          80
rebuffer   256 to 1024        46
rebuffer   >= 1024            118
=========  =================  =====

=========  =================  =====
kind       driver net fanout  count
=========  =================  =====
load_slew  1 to 2             20
load_slew  2 to 4             245
load_slew  4 to 8             17
load_slew  8 to 16            6
load_slew  64 to 256          2
load_slew  >= 1024            3
rebuffer   1 to 2             388
rebuffer   2 to 4             654
rebuffer   4 to 8             235
rebuffer   8 to 16            319
rebuffer   16 to 32           37
rebuffer   32 to 64           130
rebuffer   64 to 256          143
rebuffer   256 to 1024        6
rebuffer   >= 1024            211
=========  =================  =====

The scatter's broadcast of ``u_scatter.operand[*]`` into the 16 banks carries 329 of the
partition's cells (131 buffers, 198 inverters). Their driver nets have 5 to 13 loads, most 9. The
worst SS slack through them is 115.2 to 461.5 ps (median 216.5 ps). Only one of them falls within
the trial's rule below, so their need was not measured.

To estimate how many could go, a trial takes off every buffer with at least 100 ps of setup slack
through it at SS and a driver net of at most 8 loads. It routes and extracts the copy, and puts
back each buffer whose joined net breaks a slew or load limit or whose endpoints miss setup. It
repeats until a round breaks nothing (5 rounds in the partition, 15 at the top). The first round
of the top went to -604.7 ps with 1,142 limit violations, mainly from long wires left without
repeaters. The settled sets are:

.. code-block:: text

   hold_causes: 121 of 121 buffers taken off, 0 kept, 235 nets routed again
   hold_causes: without setup buffers, extracted, worst setup 79.33 ps, 0 setup endpoints under 0 ps, 0 slew and load violations
   hold_causes: 486 of 486 buffers taken off, 0 kept, 904 nets routed again
   hold_causes: without setup buffers, extracted, worst setup 20.30 ps, 0 setup endpoints under 0 ps, 0 slew and load violations

.. list-table:: Setup buffers that the trial took off together
   :header-rows: 1

   * - Level
     - ``rebuffer*``
     - ``load_slew*``
     - Together
     - Endpoints under them
   * - partition
     - 75 of 623 buffers
     - 46 of 89
     - 121
     - every one at least 10 ps at SS
   * - top
     - 441 of 2,123
     - 45 of 293
     - 486
     - every one at least 10 ps at SS

Not checked
===========

- The setup trial's removals were timed at SS in functional mode only. Their effect on hold at FF
  and on shift and BIST modes was not measured, and the trial's set depends on the order in which
  buffers were put back. It is an estimate for one joint removal, not a unique answer.
- The partition's 1,905 inverting ``rebuffer*`` cells and the 329 broadcast cells were not tried.
  The cells on ``scan_en``, ``scan_in`` and ``scan_out`` nets have no functional path and belong to
  shift mode.
- The hold counts take every hold buffer off at once. A buffer that is needed with the others gone
  may not be needed once some are kept, so the unneeded counts are lower bounds.
- No check of sign-off's own was run on the copies, which are scratch databases and not layouts
  for release.
