===========================
Clock gating at release 1.0
===========================

Every clock gate of the design is an instance of the clock gate wrapper, ``bkr_clock_gate``, which
holds one kit ICG cell and ORs its local reset into the enable. At release 1.0 about three
quarters of the flops sit behind such a gate, and the flops without one draw 42% of the register
power. For release 1.1 the wrapper also stops a four-state simulation when a gate's enable or
reset is unknown after the first reset (design review, R28).

The layouts are those of the clean-checkout rebuild of release 1.0 in ``/var/cache/bkr_clean``
(layouts built from commit 57aa19c, rebuilt byte for byte from commit 109f2c0, run record
"Release from a clean checkout"), and the power figures come from the two whole sign-off runs
made there. You get the same report with:

.. code-block:: text

   make gating-report GATING_PNR=/var/cache/bkr_clean/pnr \
     GATING_POWER="/var/cache/bkr_clean/signoff/layer_full/power/instances.tsv /var/cache/bkr_clean/signoff/top_full/power/instances.tsv"

Coverage
========

``scripts/gating_report.py`` follows the clock pin of every flop in a final netlist back through
buffers and inverters to the first ICG cell, and on to a clock port. A clock that passes any other
cell, a net without a driver, or a netlist that does not parse makes it fail. A register group
is the flops of one RTL register, with the bit index and the synthesis suffix (such as
``$_DFF_P_``, ``$_DFFE_PP_`` or ``$_SDFF_PP0_``) taken off. The copies of a register in a
generate loop form one group (``g_channel[*].scat_color_q``), because they share their enable
logic. Flop power is the sign-off run's figure for each instance at the workload.

.. list-table::
   :header-rows: 1

   * - Level
     - Flops
     - Behind a gate
     - Share
     - Gates
     - Flop power, gated
     - Flop power, ungated
   * - partition (each)
     - 3,827
     - 2,863
     - 74.8%
     - 36
     - 2.408 mW
     - 1.531 mW
   * - top (own flops)
     - 7,491 (115 on ``tck``)
     - 6,108
     - 81.5%
     - 125
     - 1.485 mW
     - 1.966 mW
   * - block
     - 22,799
     - 17,560
     - 77.0%
     - 269
     - 11.117 mW
     - 8.090 mW

.. code-block:: text

   gating: bkr_layer from /var/cache/bkr_clean/pnr/bkr_layer/final.v
     flops 3827, behind a gate 2863 (74.8%), gates 36
     flop power behind a gate: 2.408 mW, 0.84 uW a flop
     flop power without a gate: 1.531 mW, 1.59 uW a flop
   gating: bkr_top from /var/cache/bkr_clean/pnr/bkr_top/final.v
     flops 7491, behind a gate 6108 (81.5%), gates 125
     clock port clk: 7376 flops, 6108 behind a gate
     clock port tck: 115 flops, 0 behind a gate

The script was seen to fail, with exit status 1, on a missing file, an empty file, a netlist cut
short, a line that is not Verilog and a flop whose clock was moved to another flop's output
(copies of the partition's netlist in ``/var/cache/bkr11/h3/bad``):

.. code-block:: text

   gating: FAIL cannot read bad/missing.v: No such file or directory
   gating: FAIL bad/empty.v is empty
   gating: FAIL bad/truncated.v line 71394: expected name, found the end of the file
   gating: FAIL bad/garbled.v line 90000: expected ., found 'this'
   gating: FAIL bad/logic_clock.v: the clock of above_q[0]$_DFF_P_ passes bist_fail_addr[0]$_DFF_P_ (SDFHx1_ASAP7_75t_L), which is neither buffer, inverter nor clock gate

The full report, with the flop count of every gate, is the command's output. Every gate of the
partition and of the top drives at least three flops.

Register groups without a gate
==============================

Nine groups of over 64 flops have no gate. The share of cycles in which each proposed enable is
high comes from the activity of the workload run in the whole sign-off runs: every slot timer bit
is high in 11.95% of the run's cycles (one slot in eight cycles, less the fill and the drain), and
the sequencer's BIST state is idle throughout.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 8 52

   * - Level
     - Group
     - Flops
     - Power (uW)
     - Enable or reason
   * - partition
     - ``u_prefix.tier_word``
     - 128
     - 206.0
     - Gate with ``u_prefix.step[8]`` (11.95%), because the sum register reads it only on the
       edge after step 8.
   * - partition
     - ``u_scatter.operand``
     - 128
     - 217.9
     - No enable of ``bkr_scatter`` fits, because it loads on the two edges after ``step[4]``
       (end operand, then start operand) and the scatter's timer ends there.
       ``u_prefix.step[6] | u_prefix.step[7]`` (23.9%) would serve across a new port.
   * - partition
     - ``u_scatter.color_part``
     - 126
     - 188.3
     - Gate with ``u_scatter.step[2]`` (11.95%). Its inputs change only after a capture, so it
       reloads its own value on the other cycles.
   * - partition
     - ``u_scatter.a17``
     - 72
     - 119.7
     - Gate with ``u_scatter.step[1]`` (11.95%), for the same reason.
   * - top
     - ``first_sum_data``
     - 256
     - 382.9
     - Gate each channel with ``layer_sum_valid[k]`` (11.95%), which marks the one cycle in a slot
       when the partition's sum pin changes.
   * - top
     - ``second_sum_data``
     - 256
     - 394.2
     - Gate each channel with ``first_sum_valid[k]`` (11.95%), because the compositor reads the
       sums only through its load gate.
   * - top
     - ``g_channel[*].scat_color_q``
     - 120
     - 179.9
     - Gate with the sequencer's ``slot_start`` (11.95%), since the sequencer changes
       ``scat_color`` only with it.
   * - top
     - ``bist_status``
     - 70
     - 115.0
     - Gate with ``u_sequencer.bist_state != BIST_IDLE`` (0%), which covers each run and the
       320-cycle guard in which the controllers clear their results.
   * - top
     - ``u_tap.dr``
     - 70
     - 4.4
     - Not gated. It runs on the 50 MHz test clock, its enable flops already load only in
       Capture-DR and Shift-DR, and it draws 4.4 uW in all.

Each proposed gate changes nothing at the ports, because the flops load the same values on
every edge that a reader uses. The smaller neighbours of these groups can share the gates:
``u_scatter.send`` and ``drive`` with the operand, and ``weight_part``, ``lane``, ``color_3`` and
``color_4`` with one gate per pipeline stage on ``step[0]`` to ``step[3]``.

Two of these enables need care in timing. ``layer_sum_valid[k]`` reaches the top's gate across a
channel from the partition's pin flop, so its path has the gate's earlier clock against it. The
scatter's operand drives the broadcast to every bank (a known risk of the requirements), and a
gate must not move its flops' clock arrival.

The flops of the partition's own 1-in-8 gates (``u_prefix.sum_data``, ``u_scatter.end_operand``)
draw about 0.25 uW each, against 1.4 to 1.7 uW for an ungated flop, and a gate cell draws about
4 uW. The operand, which loads twice a slot, is taken at twice that flop figure. On that basis the eight gated groups above would save about 0.57 mW in each partition and
0.86 mW at the top, 3.1 mW for the block or 16% of its 19.2 mW of register power. This is an
estimate from 1.0 activity, not a measured result.

Gates that stay open
====================

Some gates are open in most cycles of the workload (share of ``clk`` edges that pass the gate,
from the same activity):

.. list-table::
   :header-rows: 1

   * - Gate
     - Open
     - Flops behind it
     - Their power
   * - ``g_bank[*].u_bank.u_clock_gate`` (16 a partition)
     - 95.6%
     - 1,440 a partition
     - 2,148 uW a partition
   * - ``u_evaluator.u_gate_operand``, ``u_gate_partial``
     - 71.7%
     - 160
     - 296.8 uW
   * - ``u_compositor.u_gate_fraction``, ``u_gate_product``, ``u_gate_blend``
     - 61.5%, 51.2%, 41.0%
     - 534
     - 653.4 uW

The bank gate's enable ORs the nine-bit slot timer with ``slot_start``, so it spans every cycle
of back-to-back slots. Its flops draw more power than all ungated flops of the partition together,
so a finer enable for the registers that load once a slot would save more than the list above.
That split is not analysed here.

Power at the peak workload
==========================

The figures are those of the whole sign-off runs in ``/var/cache/bkr_clean/signoff/layer_full``
and ``top_full``, at TT in mode func on the testbench's ``workload`` run. The four groups add up
to the total, and leakage is a part of them, not a fifth group. The partition's macro figure holds
its 16 ring banks, 19.2 mW of it the specified estimate of 1.2 mW a bank. The top's macro figure
holds its four partitions at 80.435 mW each (321.740 mW) and the eight delay macros (30.633 mW, of
which 4.0 mW is the specified estimate of 0.5 mW a macro), so the top's total is the block's.
Macro figures rest on the typical-only fakeram view and are estimates.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Partition
     - Top
   * - clock network
     - 2.765
     - 3.630
   * - registers (sequential)
     - 3.939
     - 3.451
   * - logic (combinational)
     - 1.212
     - 2.014
   * - macros
     - 72.519
     - 352.373 (four partitions and eight delay macros)
   * - leakage, within the groups above
     - 2.115
     - 1.093 (top's own cells and delay macros)
   * - total
     - 80.435
     - 361.467

Over the block (the top's own cells and four partitions) the clock network draws 14.691 mW, the
registers 19.205 mW, the logic 6.862 mW and the macros 320.708 mW. The clock network is 35% of
the partition's power outside its macros and 40% of the top's, and with the registers it makes
up about 85% and 78% of it.

Clock gate assertion
====================

The wrapper now tracks the end of the first reset in two bits that only its assertion reads, and
from the next rising edge on it stops the simulation with an error when ``en`` or ``rst`` is X or
Z. Synthesis drops both bits, so the netlists do not change. A two-state simulation never fires
it. The locked four-state run therefore checks every instance of the wrapper, new ones included.

``tests/cases/gate_unreset_tb.sv`` drives one gate from a toggling register without a reset.
``make gate-assert-selftest`` runs it in the four-state simulator and passes only when the run
fails with the assertion's message, and then runs it again with the register reset
(``+define+RESET_ENABLE``), which must pass:

.. code-block:: text

   gate-assert-selftest: enable without reset must stop on the assertion
   FATAL: rtl/bkr_clock_gate.sv:38: clock gate gate_unreset_tb.u_gate.known_inputs: enable or reset unknown at a clock edge after reset
   gate-assert-selftest: enable with reset must pass
   [33.000 ns] 16 gated edges in 32 cycles
   BENCH PASS
   gate-assert-selftest: PASS

With the release 1.0 wrapper the same target fails, since the bench then ends on its own edge
count without the message. In a copy of the design whose ``u_delay.u_gate_hand`` enable was ORed
with an X, ``make xprop`` stopped on the assertion at that gate at 10.5 ns.

.. list-table::
   :header-rows: 1

   * - Check (release 1.0 RTL with the new wrapper)
     - Result
   * - ``make gate-assert-selftest``
     - PASS
   * - ``make xprop``
     - BENCH PASS, controls known for 400 cycles, no assertion fired
   * - lock, design and bench of the top's sign-off
     - PASS, 16 of 16 bench items, 8.0 cycles a pixel
   * - lock, design and bench of the partition's sign-off
     - PASS, 15 of 15 bench items
   * - synthesis of both levels
     - netlists byte for byte those of the 1.0 wrapper, 20,244 and 26,101 cells
   * - equivalence of both synthesized levels with the RTL
     - EQUIVALENT
   * - sign-off ``rtl`` check of the 1.0 final netlists against the new RTL
     - PASS at both levels

The bench runs took 49 s to 51 s in all, over the 40 s that the sign-off command notes. Run back to
back in a copy of the repository, they took 53 s with the new wrapper and 59 s with the 1.0
wrapper, so the note comes from the machine's load and not from the assertion.

Not run
=======

Coverage, mutants, gate simulation and the whole sign-off runs were not run with the new wrapper.
No proposed gate is built, so the savings above are estimates from the 1.0 activity and power.
