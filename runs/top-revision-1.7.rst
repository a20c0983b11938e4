==========================
Top revision, release 1.7
==========================

Release 1.7 changes three places in the top's RTL where a port or a crossing could take or show a
value that the logic behind it was changing, and runs the four-state simulation and a new crossing
bench in ``make signoff`` and in continuous integration. The partition's RTL and layout are
release 1.5's. Both tops, the released one and the narrow derivative, were laid out once from
commit efb0177 and signed off at both grades in one clean run (run record "Clean sign-off,
release 1.7").

Reset at the input port
=======================

With the block idle, ``rst_n`` falling between rising edges 0 and 1, and a word offered in the
cycle that ends with edge 4, release 1.6 took the word at edge 4. Edges 1 and 2 pass the fall
through the reset synchroniser, edge 3 sets ``rst_parser``, and edge 4 resets the parser's
two-word buffer while ``in_ready``, cleared by the same ``rst_parser``, was still high. With
``test_mode`` at 1 the synchroniser is bypassed and the same happened at edge 2.

``in_ready`` is now cleared from ``core_rst_n``, one register ahead of the parser's own reset. The
last edge that can take a word is the 3rd (the 1st in ``test_mode``), and a word taken then is
lost with the others in flight, as the interface says. No other ready or accept register falls
with the reset of the logic it guards: the sequencer's ``accept_enable`` only feeds ``in_ready``,
and the units that hand words to each other inside the top reset on one edge.

BIST select
===========

``bkr_tap`` loaded ``bist_mask`` on every Update-DR of ``BIST_CTRL``, and ``bkr_sequencer`` copies
it into ``mask`` on the grant, whose time the pixel stream sets. Loading 0x03 while a stripe was
open and then 0x21 with start still 1 changed the select while the request waited, and a grant
within the setup or hold window of that Update-DR could capture any mixture of the two. The TAP
now loads the select only at an Update-DR that finds the start bit 0, so the select holds while
the start bit is 1. A run uses the select loaded with its start, and ``BIST_CTRL`` captures that
select.

BIST status across a reset
==========================

The TAP captured a controller's fields straight from the ``clk`` domain while its synchronised
done was set. ``rst_top`` cleared done, fail, bank and address on one ``clk`` edge, and the TAP's
``done_sync`` followed done only two ``tck`` edges later, so a Capture-DR on one of those edges read
done 1 with fail 0: a pass for a failing memory.

Each controller's synchronised done now returns into ``clk`` through a two-stage synchroniser
(``bist_seen`` to ``status_seen``). The top loads a controller's fail, bank and address only while
its own done and ``status_seen`` are both low, and its done rises only then, so the fields stay as
they were until the TAP has seen done fall. A done that a reset drops within two ``tck`` periods of
its rise may never reach ``status_seen``, so the TAP reads the fields only after sampling done
high at three ``tck`` edges in a row. By then ``status_seen`` has frozen the fields, because the
second of those samples set ``done_sync`` at least one ``tck`` period earlier. Done therefore
appears at Capture-DR within five ``tck`` periods, against three before. Both status registers
read zero from the third rising ``tck`` edge after ``rst_n`` rises. The sequencer counts a run's
end from its own copy of each controller's done, which the handshake does not hold back, so a
stopped ``tck`` cannot hold the block in a run.

The crossing bench
==================

``tests/bkr_crossing_tb.sv`` holds one case for each defect, and ``make crossing-bench`` runs them.
Each failed on release 1.6's RTL, on its own rule, and passes on release 1.7's:

.. code-block:: text

   BENCH FAIL test=reset_word: in_ready is 1 at rising clk edge 4 after rst_n fell (test_mode 0), so the word offered from edge 4 is taken in reset
   BENCH FAIL test=reset_word_test_mode: in_ready is 1 at rising clk edge 2 after rst_n fell (test_mode 1), so the word offered from edge 2 is taken in reset
   BENCH FAIL test=bist_select: BIST_CTRL reads 21 after 03 and then 21 were loaded, expected 03
   BENCH FAIL test=status_reset: capture on tck edge 3 after rst_n fell (41 ns after the fall): controller 0 reads done=1,fail=0,bank=0,addr=00, neither its status before the reset (done=1,fail=1,bank=5,addr=5a) nor zero

``reset_word`` pulls ``rst_n`` low at three phases of ``clk`` and offers a ``BYPASS`` write from
the first edge that must not take a word, then checks a stripe after the reset. ``bist_select``
loads the two selects while a stripe is open and lets the grant come after both. ``status_reset``
puts a stuck-at-1 bit into bank 5 of partition 0, and pulls ``rst_n`` low at 20 phases, 2 ns
apart over two ``tck`` periods, each with the first capture 0, 2, 4 and 6 ``tck`` periods later:
80 BIST runs. With the failure made non-fatal, 19 of the 80 first captures on release 1.6's RTL
read done 1 with the fields zero. A capture after the fifth ``tck`` edge after ``rst_n`` rises must
read zero. The four cases take about 15 s.

The locked bench passes on the new RTL (16 of 16 items), with coverage of 99.7% of lines and 99.6%
of branches and the same mutant draw as release 1.3: 28 of 30 and 18 of 20, whose survivors are
answered in runs/mutants.rst. ``make xprop`` passes.

Four-state run and crossing bench in make signoff
=================================================

``make signoff`` had run neither ``make xprop`` nor any other four-state simulation since release
1.3, although the requirements list it among the project's own scripts. Both ``make xprop`` and
``make crossing-bench`` now run in the third lane of ``make signoff`` and in continuous
integration.

Layouts
=======

The partition's RTL did not change, and its layout rebuilt byte for byte (GDS ea74d2e0). Both tops
were laid out once with release 1.6's flow. The new logic is the sequencer's own copy of each
controller's done (5 flops), the synchronisers of the returned done (10 flops in ``clk``), two more
samples of done in the TAP (10 flops in ``tck``) and the logic around them, and the top's logic
units went from 25,959 to 26,139 cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (census)
     - Release 1.5 top
     - Release 1.7 top
     - Release 1.7 derivative
   * - Logic units
     - 25,959
     - 26,139
     - 26,148
   * - Hold repair on functional paths, ECO included
     - 545
     - 660
     - 2,249
   * - Scan hold repair and latches on the design's flops
     - 77
     - 156
     - 2,078
   * - Clock skew at SS
     - 47.0 ps
     - 70.7 ps
     - 67.3 ps
   * - Worst setup at SS, 841.75 / 800 ps
     - +82.1 / +40.3 ps
     - +83.9 / +42.2 ps
     - +60.0 / +18.2 ps
   * - Worst hold at FF
     - +6.7 ps
     - +6.3 ps
     - +10.5 ps

The first clean run of commit 7adfc44 failed the narrow top's electrical check on one pin, which
the narrow ECO's slew limit of commit efb0177 mends (run record "Clean sign-off, release 1.7").
The released top's skew rose to 70.7 ps, with the delay unit's read registers beside the delay
macros as its latest sinks, and its scan hold repair doubled. Neither was traced further in this
release. Both miss aims of release 1.5, and neither is a limit of the requirements.
