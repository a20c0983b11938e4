=======================================
Constraints of both grades, release 1.4
=======================================

.. Written by scripts/sdc_compare.py (make grade-sdc), do not edit.

The fast grade's mode files set the core clock to 800 ps and read the standard grade's mode
files, which take their period from it. A fast mode must therefore hold exactly the standard
mode's constraints, with only the clk period and the bounds written as one clk period (the reset
bound and the clk/tck crossing bounds) moved from 841.75 ps to 800 ps. The standard grade's mode
files in turn must hold exactly release 1.3's constraints (commit 33f30a7). Both are checked on
what the timer holds after reading each file, not on the text.

Each mode file was read by OpenSTA on the synthesized netlist with the kit's slow Liberty, and
written back with ``write_sdc`` (scripts/sdc_view.tcl). The clocks' waveforms and the port
budgets' reference, which the written file does not show, are added to it. The comparison
(scripts/sdc_compare.py) expands every constraint to one port, pin or clock and pairs them by
command, options and object, so a changed value or an added or lost constraint is named.

The record was written at commit 2c49ac2, with the views in build/grade_sdc/views.

Netlists
========

.. list-table::
   :header-rows: 1

   * - Netlist
     - sha256 (first 16)
   * - build/synth/bkr_top/synth.v
     - a12a24ac6d3e9a39
   * - build/synth/bkr_layer/synth.v
     - c9b6d9e8e5446f80

The top's views read both netlists, so that no partition is a black box.

Commands
========

::

   make grade-sdc
   PLATFORM_DIR=... SDC_VIEW_LEVEL=LEVEL SDC_VIEW_NETLISTS=NETLISTS SDC_VIEW_SDC=FILE \
     SDC_VIEW_OUT=VIEW sta -threads 1 -no_splash -exit scripts/sdc_view.tcl
   python3 scripts/sdc_compare.py compare FIRST SECOND [--period 841.75:800]

Results
=======

.. list-table::
   :header-rows: 1

   * - Comparison
     - Rule
     - Records
     - Allowed
     - Faults
     - Result
   * - bkr_layer func, fast against standard
     - only the clk period and bounds of one period, 841.75 -> 800 ps
     - 512 and 512
     - 2
     - 0
     - PASS
   * - bkr_layer func, standard against release 1.3
     - no difference
     - 512 and 512
     - 0
     - 0
     - PASS
   * - bkr_layer shift, fast against standard
     - no difference
     - 504 and 504
     - 0
     - 0
     - PASS
   * - bkr_layer shift, standard against release 1.3
     - no difference
     - 504 and 504
     - 0
     - 0
     - PASS
   * - bkr_layer mbist, fast against standard
     - only the clk period and bounds of one period, 841.75 -> 800 ps
     - 513 and 513
     - 2
     - 0
     - PASS
   * - bkr_layer mbist, standard against release 1.3
     - no difference
     - 513 and 513
     - 0
     - 0
     - PASS
   * - bkr_top func, fast against standard
     - only the clk period and bounds of one period, 841.75 -> 800 ps
     - 502 and 502
     - 5
     - 0
     - PASS
   * - bkr_top func, standard against release 1.3
     - no difference
     - 502 and 502
     - 0
     - 0
     - PASS
   * - bkr_top shift, fast against standard
     - no difference
     - 462 and 462
     - 0
     - 0
     - PASS
   * - bkr_top shift, standard against release 1.3
     - no difference
     - 462 and 462
     - 0
     - 0
     - PASS
   * - bkr_top mbist, fast against standard
     - only the clk period and bounds of one period, 841.75 -> 800 ps
     - 503 and 503
     - 5
     - 0
     - PASS
   * - bkr_top mbist, standard against release 1.3
     - no difference
     - 503 and 503
     - 0
     - 0
     - PASS

Differences
===========

bkr_layer func, fast against standard::

   allowed: create_clock -name clk -period 841.75 port:clk: 841.75 -> 800, clk period (lines 8 and 8)
   allowed: timer_clock clk -period 841.75 -waveform {0 420.875}: 841.75 0 420.875 -> 800 0 400, clk period and clk waveform, in proportion to the period (lines 528 and 528)

bkr_layer mbist, fast against standard::

   allowed: create_clock -name clk -period 841.75 port:clk: 841.75 -> 800, clk period (lines 8 and 8)
   allowed: timer_clock clk -period 841.75 -waveform {0 420.875}: 841.75 0 420.875 -> 800 0 400, clk period and clk waveform, in proportion to the period (lines 529 and 529)

bkr_top func, fast against standard::

   allowed: create_clock -name clk -period 841.75 port:clk: 841.75 -> 800, clk period (lines 8 and 8)
   allowed: set_max_delay -ignore_clock_latency -from clock:clk -to clock:tck 841.75: 841.75 -> 800, bound of one clk period (lines 300 and 300)
   allowed: set_max_delay -ignore_clock_latency -from clock:tck -to clock:clk 841.75: 841.75 -> 800, bound of one clk period (lines 303 and 303)
   allowed: set_max_delay -ignore_clock_latency -from port:rst_n 841.75: 841.75 -> 800, bound of one clk period (lines 306 and 306)
   allowed: timer_clock clk -period 841.75 -waveform {0 420.875}: 841.75 0 420.875 -> 800 0 400, clk period and clk waveform, in proportion to the period (lines 527 and 527)

bkr_top mbist, fast against standard::

   allowed: create_clock -name clk -period 841.75 port:clk: 841.75 -> 800, clk period (lines 8 and 8)
   allowed: set_max_delay -ignore_clock_latency -from clock:clk -to clock:tck 841.75: 841.75 -> 800, bound of one clk period (lines 300 and 300)
   allowed: set_max_delay -ignore_clock_latency -from clock:tck -to clock:clk 841.75: 841.75 -> 800, bound of one clk period (lines 303 and 303)
   allowed: set_max_delay -ignore_clock_latency -from port:rst_n 841.75: 841.75 -> 800, bound of one clk period (lines 306 and 306)
   allowed: timer_clock clk -period 841.75 -waveform {0 420.875}: 841.75 0 420.875 -> 800 0 400, clk period and clk waveform, in proportion to the period (lines 528 and 528)

Every comparison not listed here found no difference at all.

Not checked
===========

The netlists have no clock tree, so the sign-off helper that the common files source gave
``-clock clk`` (and ``-clock tck`` at the top) with no reference pin, and every port budget
counts from the ideal clock edge in these views. On a routed layout the helper names the
register nearest the mean clock arrival, and that pin was not compared here. The hand-off writes
its mode files from the routed top, where the pin is set.

Only the slow corner's Liberty was read, since no constraint names a corner. Synthesis and the
layout flow read the same mode files with their own readers, which these views do not cover.

``make grade-sdc-selftest`` reads the cases in tests/cases/sdc, each of which must fail.
