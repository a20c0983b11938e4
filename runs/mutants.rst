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
   * - release 1.3, top (bypass in the RTL)
     - fdc7313
     - 28 of 30
     - 18 of 20
     - pass
   * - release 1.3, partition
     - fdc7313
     - 28 of 30
     - 16 of 20
     - pass
   * - release 1.7, top (reset and BIST crossings)
     - fb5bcf7
     - 28 of 30
     - 18 of 20
     - pass

The first draw left seven control survivors. Three were the TAP and BIST: no run passed through
Pause-DR, no run checked which bank is reported when several fail at once, and no run timed a BIST
run, so a march element out of order went unseen. The bist run now shifts through Pause-IR and
Pause-DR, flushes a marker through every data register to check its length, times every run to
the clk cycle from the start bit's update to in_ready rising (5,390 cycles with a partition
selected, 5,387 for the delay controller alone), and injects faults in the last bank of every
partition and in two banks of one partition at once.

The release 1.3 draws left no new kind of survivor. At the top, survivors 3, 9 and 104 are the
macro enabled while reset is applied, the delay line's reset stuck inactive and the column-0
discard stuck off, and survivor 108 sticks the ``stage[7]`` term of the evaluator's ``prepare`` at
1, which makes ``prepare`` itself stuck at 1. In the partition, survivors 2, 25, 93, 95, 99 and 109
are the reset terms of the bank's two clock gates, the A term of the macro enable, the macro
enable outside BIST, the load condition of B's column and the macro write enable. Each is
answered below.

Release 1.7's draw at the top leaves the same four survivors, 3, 9, 104 and 108, answered below.

Survivors
=========

Each survivor below was worked through against the ports. None can change an output, so no test
can catch it. The partition's own run mutates only the partition and runs the same testbench on
the top, and its survivors are answered here too. Bank cycles are those of the table in the
specification's section "Ring accumulation", so a slot reads A in bank cycle 0, reads B in 1,
writes A in 2 and writes B in 3, and the next slot's bank cycle 0 is at least 8 cycles later.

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
   * - ``bkr_bank``: the reset term of the bank's clock gate stuck off
     - A bank in a slot still keeps its gate open through the first reset edge, because the step
       register or the macro enable is set, so that edge resets every flop as before. Only a bank
       that is idle when reset comes misses its reset. An idle bank already holds zero in the
       macro write enable, the ring read flag, ``retire_valid`` and the forwarding select, so
       only the pending end impulse flag can keep a stale 1. That flag is read only at step 1 of
       the next slot, together with the column-0 test, and the first slot after every reset is at
       column 0, because the sequencer restarts its column there. The flag is discarded, and
       every flop without a reset is reloaded from the slot fields before the first macro access.
       A two-state simulation can start the other flags at 1 at power-up, but the first slot
       clears them on its first two edges, before the prefix sum reads ``retire_valid`` in bank
       cycle 1.
   * - ``bkr_bank``: the reset term of the sum register's clock gate stuck on
     - The sum register then loads in every cycle. Its value is read only in bank cycles 1 and 2,
       by the write of A or B, by the forwarding select and, under ``retire_valid``, by the
       prefix sum. Each of these reads follows a load in the design on the edge that starts its
       cycle, made from the same read data and operand, so every value that is read is
       unchanged. During reset the gate is open in the design as well. Only power changes.
   * - ``bkr_bank``: the A term of the macro enable stuck on
     - A slot without A then enables the macro in bank cycles 0 and 2 as well. The write enable
       is low in both, so they are reads of A's column and the memory is unchanged. In such a
       slot the sum register loads read data only on the edge that starts bank cycle 2, and
       then takes B's read from bank cycle 1. The stray read's data come out on that same edge,
       too late to be taken. The BIST compare reads only data read under the test port. Only
       power changes.
   * - ``bkr_sram_256x64``: the bank's macro enable stuck on outside BIST
     - The macro then reads at the bank's address in every cycle. It writes only when the bank's
       write enable is high, and that enable is never high without the bank's macro enable,
       because its terms are a subset and both reset together, so the memory receives exactly
       the design's writes. The sum register loads read data only on the edges that start bank
       cycles 1 and 2, after reads in bank cycles 0 and 1 that the design makes too, at the same
       address. A word written by a random enable before the first reset is overwritten by the
       ring clear. Only power changes.
   * - ``bkr_bank``: the load condition of B's column inverted
     - B's column is read only as the macro address registered at the ends of cycles 8 and 10 of
       the slot, counted from ``slot_start`` at the partition's pins, for B's read and write.
       With the condition inverted the column loads on every clocked edge except the design's,
       at the end of cycle 3, so the address takes the values loaded at the ends of cycles 7 and
       9. The slot fields at the bank's pins hold from cycle 1 until the next slot arrives in
       cycle 9 or later, so the start column in cycles 3 to 10 is this slot's own, and both
       loads give the design's value. A reset that reloads the fields within a slot also stops
       its macro accesses, and the ring clear follows.
   * - ``bkr_bank``: the macro write enable stuck at 1
     - Every read of a slot then also writes. The macro returns the old word on a write, so the
       reads of A in bank cycle 0 and of B in bank cycle 1 still give the stored words. The
       stray write at A's column is overwritten by sum A in bank cycle 2, and the one at B's
       column by sum B in bank cycle 3, because both pairs of enables come from the same A and B
       valid flags, which hold until step 1 of the next slot. The only read in between is B's in
       bank cycle 1, and it meets A's column only when the forwarding select takes sum A instead
       of the read data, since the two columns are equal exactly when forwarding is set and a
       retiring slot has no B. A reset between a stray write and its overwrite is followed by the
       ring clear, so no stray word is ever read. The argument rests on a write replacing the
       whole word and a read during a write giving the old word, as the project's macro model
       does.
