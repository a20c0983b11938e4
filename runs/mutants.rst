=======
Mutants
=======

The sign-off command draws 30 mutants over all modules and 20 more in control logic, and the
testbench must catch 26 and 14 of them. Its prover cannot set aside a mutant that changes no
output here, because the ring macro's model holds a memory array that the prover does not read,
so every such mutant stays a survivor and is answered here instead.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - All modules
     - Control
     - Verdict
   * - first draw
     - 543ca2e
     - 27 of 30
     - 13 of 20
     - fail
   * - after the bank and scatter changes
     - bdb270c
     - 26 of 30
     - 16 of 20
     - pass
   * - after the better tests
     - ee456ff
     - 28 of 30
     - 16 of 20
     - pass

The first draw left seven control survivors. Three were the TAP and BIST: no run passed through
Pause-DR, no run checked which bank is reported when several fail at once, and no run timed a BIST
run, so a march element out of order went unseen. The bist run now shifts through Pause-IR and
Pause-DR, flushes a marker through every data register to check its length, times every run to
the clk cycle from the start bit's update to in_ready rising (5,390 cycles with a partition
selected, 5,387 for the delay controller alone), and injects faults in the last bank of every
partition and in two banks of one partition at once.

Survivors
=========

Each survivor below was worked through against the ports. None can change an output, so no test
can catch it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no output changes
   * - ``bkr_bank``: a macro enabled while reset is applied
     - The write enable is held low in reset, so these are reads and the memory is unchanged. The
       read data reaches only the sum register, which each slot reloads before use, and the BIST
       compare, whose check flag is in reset. Only power changes.
   * - ``bkr_top``: the delay line's reset stuck inactive
     - The delay line's slot pipeline is fed only by the sequencer's slot start, which is low in
       reset, so it empties within 10 cycles, and no slot starts during the 320-cycle wait. A
       stale word can only land in a delay row whose ring row flag is clear.
   * - ``bkr_bank``: a clock gate enable term stuck open
     - Every register behind the gate shifts zeros, is recaptured at each slot start, or has its
       own enable. The gate saves power only.
   * - ``bkr_mbist``: march element code on entry to the clear pass
     - The element code is used only during the march, and the next start resets it.
   * - ``bkr_bank``: the column-0 discard of a pending end impulse stuck off
     - Every column-0 slot follows column 255 of the row before, because rows cut by a framing
       error are completed with filler slots and flush rows are whole. Column 255's end impulse
       falls past the row, so nothing is pending to discard. The logic is redundant.
   * - ``bkr_evaluator``: ``prepare`` stuck at 1
     - The enable only gates the clocks of the multiplier's operand and partial-product
       registers. With it stuck, both load every cycle, so the multiply-add result in cycle c
       always comes from the operands selected in cycle c - 2, as it does in the design whenever
       c - 2 is an enabled offset. Every reader of the result (the ramp input at offset 4, the
       Horner steps at 6, 8, 9 and 11, the defocus result at 10 and the ramp result at 13) reads
       it exactly two offsets after an enabled one, and the operand select does not depend on
       the enable, so every value that is read is unchanged. Only power changes.
