=================================
Hand-off views of both levels
=================================

``make handoff`` writes into ``build/handoff`` what chip integration needs of ``bkr_top``, and the
partition's files for a later change inside it. It starts from the routed layouts that the
sign-off runs judged, and it rebuilds nothing of them: run ``make signoff-layer`` and
``make signoff-top`` first, or the target stops and names the missing inputs. The target was
written on the layouts of commit 988e223, and the figures below are from that first run unless a
table says otherwise. The release run, in the clean checkout of the closure layouts, is recorded
in runs/clean-signoff.rst.

Files
=====

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File in ``build/handoff``
     - Made from
   * - ``bkr_top/bkr_top.gds``
     - the flow's merged GDS, the kit's cells and the partitions' GDS by reference
   * - ``bkr_top/bkr_top.v``, ``bkr_top.def``
     - the sign-off run's final netlist and DEF of the top
   * - ``bkr_top/bkr_top_SS.spef``, ``_TT``, ``_FF``
     - the sign-off run's parasitics of each corner
   * - ``bkr_top/bkr_top.lef``
     - abstract of the top's database, with the bump pads as the supply pins
   * - ``bkr_top/bkr_top_slow.lib``, ``_typical``, ``_fast``
     - timing model of the top at SS, TT and FF
   * - ``bkr_top/bkr_top.func.sdc``, ``.shift.sdc``, ``.mbist.sdc``
     - each mode's constraints as the timer holds them, standalone
   * - ``bkr_top/bkr_top.bumps.csv``
     - the bump table: name, rail, centre and pad size in um
   * - ``bkr_layer/``
     - the partition's LEF and Liberty views of the flow, its netlist, DEF, GDS and parasitics
   * - ``check.txt``
     - the arc table of the check below

``runs/handoff-manifest.txt`` lists every file with its size, SHA-256 and commit. A file copied
from the layouts names the layouts' commit, and a file that ``make handoff`` wrote names the
commit of the tree that ran it, marked ``-dirty`` when that tree had uncommitted changes. Set
``HANDOFF_LAYOUT_COMMIT`` when the layouts were built at another commit than the one you run
from. The manifest is committed, and the files it lists are not. Two runs on the same layouts
wrote byte-identical views, constraints and bump tables.

The top's Liberty is written in one session a corner, with the kit's Liberty and the partition's
view of that corner alone loaded, the functional constraints read without the port drivers
(``SDC_VIEWS``) and the sign-off parasitics of the corner. As in the partition's views, the scan
enable and the scan ports are freed, so that one view serves every mode, while ``test_mode``
stays low. The LEF keeps every signal pin where the flow placed it on the die edge. Its VDD and
VSS pins are the 22 um pads of the bump map on M9 (30 VDD, 25 VSS, ports of class BUMP), and the
blockage on M9 leaves the pads free. The bump table is written by ``scripts/bump_map.py`` from the
final DEF, and ``make handoff`` stops if its feed points differ from
``signoff/bkr_top.sources.toml``, which the sign-off's drop analysis read. Each mode's SDC is the
timer's ``write_sdc`` after reading the mode's constraints with both corners loaded, so each port
budget names the reference register that the clock tree stage chose. The library names are taken
out of the port drivers, which the timer writes with the SS library's name.

Note that the view holds its setup and hold arcs with the constraints' derates (0.95 early, 1.05
late) and its clock-to-output arcs without them. A user who applies the same derates to the view
gets the flat design's timing. Leaving the derates out of the wrapper session below put the late
clock-to-output 29.2 ps under flat timing (``out_data[2]`` at SS), which is that 5%.

Check
=====

``scripts/handoff_check.py`` runs at the end of ``make handoff`` and fails the target on any
fault, and on any input, session or line that it cannot read. It checks that:

- the pins of both LEF views match their netlist's ports by name and direction, with none missing
  and none extra, and that every signal pin lies on the die edge,
- the top's VDD and VSS pins are on M9 alone and equal the pad squares of the bump table,
- every setup, hold and clock-to-output arc of the stream ports (``in_valid``, ``in_data``,
  ``out_ready``, ``in_ready``, ``out_valid``, ``out_data``, rise and fall) agrees with flat timing
  at SS and FF within 5 ps,
- each mode's SDC reads on both netlists without the sign-off helper, with two clocks and no
  warning.

Flat timing loads both levels' sign-off netlists and parasitics in OpenSTA as
``make flat-timing`` does (the loading now stands in ``scripts/flat_design.tcl`` and
``scripts/flat_parasitics.tcl``, shared by both, and ``make flat-timing`` gave the recorded table
unchanged after the split). The view is timed in a wrapper with the top's ports. Both sessions
read the functional constraints, set every stream port's outside delay to 0, take the clock
uncertainty out and propagate the clock, so that setup is the period less the worst slack, hold
the negated slack and the clock-to-output the late path's arrival or the early path's. The limit
of 5 ps lies far above the view's own error, its rounding to 0.01 ps and the interpolation of its
load tables at the constraints' 4 and 10 fF, and is an eighth of the 42 ps port skew that the
specification allows.

.. list-table:: Worst difference, view less flat, over 100 arcs of each class, closure layouts (ps)
   :header-rows: 1

   * - Class
     - SS
     - FF
   * - setup
     - +0.178 (``in_valid`` rise)
     - -0.047 (``in_data[32]`` fall)
   * - hold
     - +0.102 (``in_data[7]`` fall)
     - +0.096 (``in_data[42]`` fall)
   * - clock-to-output, late
     - +0.583 (``out_data[40]`` fall)
     - +0.535 (``out_valid`` rise)
   * - clock-to-output, early
     - -0.264 (``out_data[26]`` fall)
     - -0.234 (``out_data[26]`` fall)

On the closure layouts the first run failed on ``out_ready``'s setup arcs (up to +30.1 ps),
because the view was written from the database before the hold ECO. It is now written from the
ECO's database (runs/clean-signoff.rst).

.. list-table:: Worst difference, view less flat, over 100 arcs of each class, layouts of 988e223 (ps)
   :header-rows: 1

   * - Class
     - SS
     - FF
   * - setup
     - -0.121 (``out_ready`` fall)
     - -0.072 (``out_ready`` fall)
   * - hold
     - -0.110 (``in_data[26]`` rise)
     - +0.079 (``in_data[0]`` fall)
   * - clock-to-output, late
     - +0.655 (``out_data[44]`` rise)
     - +0.552 (``out_data[14]`` fall)
   * - clock-to-output, early
     - -0.278 (``in_ready`` rise)
     - -0.150 (``in_ready`` fall)

All 149 signal pins of the top and 165 of the partition matched their ports and lay on the edge,
and the 55 pad shapes matched the bump table.

Inputs that switch together
---------------------------

The first views missed the limit on 18 arcs at SS and 11 at FF. The clock-to-output arcs agreed,
but setup and hold were up to 11 ps more pessimistic than flat timing::

  SS: setup out_ready fall: view -91.410 ps, flat -102.569 ps, +11.159 ps over 5
  SS: hold in_data[29] fall: view 342.640 ps, flat 331.870 ps, +10.770 ps over 5

The paths were the same in both timers, and each difference sat in one complex gate on the path.
The layout tool times the inputs of a gate that carry one signal as switching together, and its
delay report said so for ``_30645_`` (AO32, 15.5 ps early against OpenSTA's 25.7 ps) and
``_34487_`` (OA332, 65.2 ps late against 54.0 ps). OpenSTA, which both flat timing and the
sign-off timing use, times those inputs one by one. The views are now written with the layout
tool's setting for one-by-one timing (``tools/view_timing.tcl``).

.. list-table::
   :header-rows: 1

   * - Worst difference (ps)
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup
     - +11.159
     - -0.121
     - +6.788
     - -0.072
   * - hold
     - +10.770
     - -0.110
     - +6.076
     - +0.079
   * - arcs over 5 ps
     - 18
     - 0
     - 11
     - 0

Bad views
---------

``make handoff`` ends with the check's self-test (``make handoff-selftest`` alone), which must
reject two bad views. In the first the setup table of ``in_data[0]`` in the SS Liberty is raised
by 20 ps, and in the second the pin ``in_data[5]`` is taken out of the LEF. Both were rejected,
each for its own fault alone::

  found: SS: setup in_data[0] rise: view -180.540 ps, flat -200.590 ps, +20.050 ps over 5
  found: bkr_top: port in_data[5] has no pin in the LEF
  handoff selftest: PASS, both bad views rejected

Run time
========

The whole target took 157 s on four threads: 16 s to copy the files and write the seven views,
two flat sessions of about 60 s each, 18 s for the three constraint reads, and under 2 s for the
self-test, which reuses the flat results, and the manifest.

Not checked
===========

- The TT Liberty is written like the others but not compared with flat timing, and only the
  stream ports are compared. The test access port, the reset and the scan ports are left out.
- The views hold the functional mode with ``test_mode`` low. The reset's path in shift mode, where
  the synchroniser is bypassed, is not in them.
- The layout tool leaves out of the view the exceptions with ``-to`` and ``-through`` (between
  ``clk`` and ``tck``), so those arcs can be tighter than the constraints.
- The partition's views are the flow's own, written from the flow's parasitics with the inputs
  that switch together timed as one, and are not compared with the partition's flat timing here.
- The sign-off's parasitics are one extraction, so the three SPEF files of each level are equal.
- The GDS is copied as the sign-off run judged it. Its outline is not compared with the LEF.
