===================================
Metal-change tools at release 1.3
===================================

Release 1.3 takes the depth-of-field bypass into ``rtl/`` (commit 44d92a8). The changed top of
release 1.2 (commit 1e442b5) was made from a patch and a metal-only script that apply to the
release 1.2 base alone, so they left the head together with the changed top's configuration and
every step that used them. What the next metal-only change needs stays runnable, with the two
layouts given as arguments:

- ``make frozen BASE_DEF=... CHANGED=...`` writes a configuration from the top's own, with the
  changed DEF as its layout and a ``[frozen]`` table that keeps the base layers, the pins, their
  order and the outline of the base DEF, and runs the sign-off command's frozen check alone.
- ``make mask-list BASE=... ECO=...`` lists the GDS layers that differ and fails on a base layer.

The bypass bench had reached the final netlist only as a step of the changed top. ``make signoff``
now runs ``make bypass-gates-top`` on the top's own final netlist: the eight runs of the bench,
then its BIST case twice more with bit 42 of delay macro 3's write data forced to 1 and to 0 in
the netlist. The step passes only when every run passes and both forced runs stop on the bench's
own BIST check. A forced run that passes, times out or does not build fails the step.

Every run below was made on the work tree of commit 44d92a8 with the changes of this record, on
the release 1.2 layouts in the release 1.2 build folder, written ``<release 1.2 build>`` below where a layout was needed.

Frozen check
============

The base is the release 1.2 base top, ``pnr/bkr_top/final.def``. The changed top of release 1.2
passes, and a copy of the base with one inverter (``_28140_``) moved by one site fails:

.. code-block:: text

   make frozen BASE_DEF=<release 1.2 build>/pnr/bkr_top/final.def \
     CHANGED=<release 1.2 build>/pnr/bkr_top_eco/final.def FROZEN_OUT=build/signoff/frozen_pass12
   PASS  frozen       4 of 4 items passed, 79 s
   SIGNOFF PARTIAL bkr_top_frozen (not signed off): 1 passed; ...

   make frozen BASE_DEF=<release 1.2 build>/pnr/bkr_top/final.def \
     CHANGED=build/metal/moved/final.def FROZEN_OUT=build/signoff/frozen_moved
   FAIL  frozen       3 of 4 items passed, 85 s
           fail base_layers: 2 changes: _28140_ (INVx1_ASAP7_75t_L gone from 520.074 136.62 R0),
           _28140_ (INVx1_ASAP7_75t_L new at 520.128 136.62 R0)
   SIGNOFF FAIL bkr_top_frozen (not signed off): 0 passed; failed: frozen; ...

The passing run gives 0 cells added, removed, resized or moved and 219 nets routed again, as the
changed top's whole sign-off run of release 1.2 did. A changed DEF that does not exist stops the
target before the check runs (``frozen_config: FAIL: no file ...``).

Mask list
=========

.. code-block:: text

   make mask-list BASE=<release 1.2 build>/pnr/bkr_top/final.gds \
     ECO=<release 1.2 build>/pnr/bkr_top_eco/final.gds MASK_OUT=build/metal/mask_list12
   mask list: compared 44 layers in 311.9 s, peak memory 1,328 MB
   mask list: PASS, no base layer differs

   make mask-list-selftest MASK_OUT=build/metal/mask_list_selftest
   mask list: selftest: one cell moved by a site must fail
   mask list: FAIL, base layers differ: well drawing (1/0), well pin (1/251), fin drawing (2/0), ...
   mask list: selftest: PASS

The layers that differ are V1 to M7, with the same counts as the release 1.2 record.

Bypass bench on a netlist
=========================

``make bypass-gates-top`` was run on the release 1.2 changed top's netlist with the release 1.2
partition, since the release 1.3 top has no final layout yet:

.. code-block:: text

   make bypass-gates-top TOP_NETLIST=<release 1.2 build>/pnr/bkr_top_eco/final.v \
     PARTITION_NETLIST=<release 1.2 build>/pnr/bkr_layer/final.v BYPASS_WORK=build/metal/bypass_gates12
   bypass: +test=bist42 PASS in 8 s, log build/metal/bypass_gates12/gates/test=bist42.log
   bypass: every run passed
   bypass: '\u_delay.g_row[3].u_sram.u_macro' wd_in[42] at 1, +test=bist42 stopped on the bench's
   BIST check as it must in 5 s
   BENCH FAIL test=bist42: BIST of every controller without a fault: controller 4 fails: ...
   c4:done=1,fail=1,bank=3,addr=00
   bypass: '\u_delay.g_row[3].u_sram.u_macro' wd_in[42] at 0, +test=bist42 stopped on the bench's
   BIST check as it must in 4 s
   bypass: both stuck runs failed the bench

All eight runs passed, the ``bist42`` run among them, in which the memory model's own stuck-at
faults on bit 42 (at 1 at address 0x6E, at 0 at address 0xB3) are reported by the delay
controller at macro 3 and the right address. The whole step took 62 s with 4 threads.

To see the step fail, the force was put on an output that nothing reads
(``BYPASS_STUCK_MACRO=spare_c00_inv_1 BYPASS_STUCK_PIN=Y``). Both forced runs then passed the
bench, and the target failed with ``bypass: 2 stuck runs were not seen to fail``. An instance that
the netlist lacks stops it with ``bypass: no instance ...``.

The RTL
=======

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2, patched RTL (commit 1e442b5)
     - Release 1.3, ``rtl/``
   * - ``make mutants``: lines, branches (all benches)
     - 99.6%, 99.6%
     - 99.6% (1,137 of 1,141), 99.6% (481 of 483)
   * - ``make mutants``: mutants caught, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - ``make bypass-bench``
     - 8 of 8 runs pass
     - 8 of 8 runs pass
   * - ``scripts/bypass_mutants.sh``
     - 11 of 11 killed
     - 11 of 11 killed
   * - ``make xprop``
     - pass
     - pass, controls known for 400 cycles after reset

The lock, design, bench, coverage and mutants groups passed (``build/signoff/mutants``,
SIGNOFF PARTIAL because of ``--only``). By the locked bench alone the figures are 99.3% of lines,
99.2% of branches, 93.3% and 90.0% of mutants. The four survivors (a bank's macro enabled in
reset, the delay line's reset stuck inactive, the column-0 discard stuck off and the evaluator's
``prepare`` stuck at 1) are those already answered in the mutant record. The bypass bench runs as
an extra bench in the top's own configuration, next to the locked bench, which runs unchanged.

Not checked
===========

- ``make bypass-gates-top`` on the release 1.3 top, whose final layout did not exist yet.
- ``make signoff`` and ``make handoff`` were only expanded with ``make -n``, and no clean checkout
  was built.
- The force sits on the write data pin of one delay macro. A fault elsewhere on the bypass path
  of the netlist is left to the functional runs of the bench.
