===================================
Jyvaskyla-BKR integration notes
===================================

``bkr_top`` renders synthetic depth of field for the camera pipeline. It takes
a stream of 48-bit stripe pixels and in-band configuration words on its west
edge, from the stripe reader that abuts it, and sends one composited pixel for
each input pixel on its east edge, across a channel to the upsampler. Both
streams run on ``clk`` at 1.188 GHz, or at 1.25 GHz in the fast grade of the
same layout, with one pixel every 8 cycles. A test
access port on ``tck`` runs the memory BIST and reads the error bits, and 20
scan chains cover the core. The block is a hard macro of ASAP7 cells with four
hardened partitions (``bkr_layer``) and 72 SRAM macros inside, and it is
powered through bumps on M9 over its whole area.

Both levels carry spare cells, so that a later fix needs new metal and via
masks only. Release 1.2 made one such change, the ``BYPASS`` register, on the
top in metal and via layers alone. From release 1.3 on the register is part of
the RTL, so the block you receive is the top built from its own RTL, and every
spare is free again (Spare cells and metal-only changes).

These notes give what you need to place the block on the chip and to bring it
up. The arithmetic and the internals are in the Jyvaskyla-BKR specification,
and the full register and port reference in the Jyvaskyla-BKR interface.
Figures that depend on the layout carry the commit of the run that made them,
marked for refresh.

Outline and pins
================

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The die is 523.044 x 258.12 um with its origin at the south-west corner (the
top's final layout, ``make route-top``). Signal pins sit on the die edge, on M4
on the west and east edges and on M5 on the south edge, each shape 0.024 um
along the edge and 0.084 um deep. No pin is on the north edge. The position of
every bit is given in the Jyvaskyla-BKR pin list, which ``make pin-table``
writes from the top's final layout.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 30 24

   * - Pins
     - Dir
     - Edge
     - Layer
     - Position of the pin centres (um)
     - Placed by
   * - ``in_data[47:0]``
     - in
     - west
     - M4
     - x = 0.042, y = 116.268 to 131.724
     - pin placer
   * - ``in_valid``, ``in_ready``
     - in, out
     - west
     - M4
     - x = 0.042, y = 126.828 and 126.252
     - pin placer
   * - ``out_data[47:0]``
     - out
     - east
     - M4
     - x = 523.002, y = 126.924 to 161.196
     - pin placer
   * - ``out_valid``, ``out_ready``
     - out, in
     - east
     - M4
     - x = 523.002, y = 130.476 and 132.780
     - pin placer
   * - ``clk``, ``rst_n``
     - in
     - south
     - M5
     - y = 0.042, x = 255.516 and 255.996
     - floorplan (fixed)
   * - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, out
     - south
     - M5
     - y = 0.042, x = 254.508 to 257.196
     - pin placer
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - M5
     - y = 0.042, x = 252.684 and 256.812
     - pin placer
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - south
     - M5
     - y = 0.042, x = 251.148 to 259.980
     - pin placer

``clk`` and ``rst_n`` are fixed at the south end of the vertical channel
between the partition columns. The floorplan confines the other pins to
ranges, the stream pins to the middle half of the west and east edges
(y = 64.5 to 193.6 um) and the test pins to the south end of the vertical
channel. The pin placer chooses the order of the bits inside those ranges, so a
new layout of the top can move a bit. In release 1.7 the stream pins, the TAP
pins, ``test_mode`` and five scan pins stood elsewhere than in release 1.6, and
release 1.8 keeps release 1.7's positions.
Take the positions from the pin list of the layout you receive, not from these
notes. A metal-only change keeps the outline, the pins and their order, and
its frozen check confirms that they match the base's.

Port budgets
------------

The block was closed to the budgets below in every mode and at every corner.
Delays count from the mean clock arrival at the block's own registers, not
from the ``clk`` pin. Your clock must therefore reach the
stripe reader's and the upsampler's registers at the same time as it reaches
the block's registers, which is the block's insertion delay after the ``clk``
pin (below).

.. list-table::
   :header-rows: 1
   :widths: 26 20 20 18 16

   * - Ports
     - Input delay, max / min
     - Output delay, max / min
     - Driver
     - Load
   * - ``in_valid``, ``in_data``
     - 337 / 0 ps
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``in_ready``
     -
     - 337 / 0 ps
     -
     - 4 fF
   * - ``out_valid``, ``out_data``
     -
     - 421 / 0 ps
     -
     - 10 fF
   * - ``out_ready``
     - 421 / 0 ps
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``tms``, ``tdi``
     - 5 / 0 ns on rising ``tck``
     -
     - ``BUFx2_ASAP7_75t_L``
     -
   * - ``tdo``
     -
     - 5 / 0 ns, launched on falling ``tck``
     -
     - 5 fF
   * - ``scan_in``
     - 1 / 0 ns, in shift only
     -
     - ``BUFx2_ASAP7_75t_L`` in shift, ``BUFx4_ASAP7_75t_L`` otherwise
     -
   * - ``scan_out``
     -
     - 1 / 0 ns, in shift only
     -
     - 5 fF
   * - ``rst_n``
     - 1 / 0 ns in shift, otherwise asynchronous with its wire within one
       ``clk`` period
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``trst_n``
     - asynchronous, wire within 10 ns
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``clk``, ``tck``, ``scan_en``, ``test_mode``
     -
     -
     - ``BUFx4_ASAP7_75t_L``
     -

``in_ready`` and ``out_valid`` come straight from registers and never depend
on an input in the same cycle. ``scan_en`` and ``test_mode`` are static in each
mode and are not timed as data.

The budgets are the same at both speed grades, because they are the stripe
reader's and the upsampler's own delays. At the fast grade the block keeps
41.75 ps less inside each port (Jyvaskyla-BKR specification, Top port
budgets).

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The top's whole sign-off runs of release 1.8 (``make signoff-top`` and
``make signoff-top-1250``, build/signoff/top_full and
build/signoff/top_full_1250 at commit 5332b0d, figures in runs/signoff.csv)
measured the clock and the slacks below. Both runs time the same layout, so
the clock arrival and every hold slack are the same at both grades, and only
setup changes with the period. At SS the worst setup path runs from
``out_ready`` into the compositor's store. The worst hold path at FF runs from
a partition's sum output register at the top (``second_sum_data``) into the
compositor's colour register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Register clock arrival after the ``clk`` pin (mean)
     - 437 ps
     - 330 ps
     - 270 ps
   * - ``tck`` arrival after the ``tck`` pin (mean)
     - 76 ps
     - 56 ps
     - 45 ps
   * - Worst setup slack, func and mbist, standard grade (841.75 ps)
     - +76.2 ps
     - +171.6 ps
     - +221.0 ps
   * - Worst setup slack, func and mbist, fast grade (800 ps)
     - +34.4 ps
     - +129.8 ps
     - +179.2 ps
   * - Worst hold slack, every mode
     - +15.9 ps
     - +8.9 ps
     - +5.4 ps

At SS the clock reaches the registers 436.6 ps after the ``clk`` pin, 18.9 ps
later than in release 1.7 (417.7 ps), so balance your clock to the stripe
reader and the upsampler on the insertion delay of the release you receive.

The sign-off runs time each partition through its own timing view. A flat run
of both final netlists on their extracted wires (``make flat-timing`` and
``make flat-timing-1250``, build/flat and build/flat_1250 of the clean checkout
of commit 5332b0d) finds its worst setup paths inside the partitions: +82.1 ps
at 841.75 ps and +40.3 ps at 800 ps at SS. Its worst hold slack is +4.9 ps at
FF, on the path from ``in_data[45]`` into the parser's head register. The flat run
counts the port budgets from the register nearest the mean clock arrival of
both levels, a partition register that the clock reaches earlier than the
top's reference in the sign-off runs, so it reads the paths from the input
ports better for setup and worse for hold than those runs. The top's
hold repair on the extracted wires keeps 15 ps on the paths from the input
ports for that reason, and 8 ps on every other path.

Paths that end on an SRAM macro are timed with the macros' setup and hold
checks taken 10% larger (``make macro-timing`` and ``make macro-timing-1250``,
build/macro_timing and build/macro_timing_1250 of the clean checkout of commit
5332b0d). The least hold on a macro pin is +17.0 ps at FF in the top, on a
delay macro's chip enable, and +15.5 ps in a partition, on bank 14's address.
Setup on a macro pin has at least +162.6 ps at the standard grade and
+120.8 ps at the fast grade, at SS in the top.
Inside a partition the clock reaches each ring macro 63.8 to 78.2 ps before its
bank's flops at SS, inside the window of 40 to 80 ps that the partition's clock
check sets (``make clock-layer`` on the layouts of commit 80d1bfe). At FF the
lead is 39.6 to 50.4 ps and is only reported, because hold at FF is judged on
the macro pins themselves.

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 24 18 44

   * - Clock
     - Source
     - Period
     - Clocks
   * - ``clk``
     - ``clk`` pin, func and mbist
     - 841.75 ps (1.188 GHz), or 800 ps (1.25 GHz) at the fast grade
     - every register but the TAP's, and the 72 macros
   * - ``clk``
     - ``clk`` pin, shift
     - 4 ns (250 MHz)
     - every scan flop
   * - ``tck``
     - ``tck`` pin, every mode
     - 20 ns (50 MHz)
     - the TAP only

``clk`` and ``tck`` are asynchronous to each other, and you need no phase
relation between them. Every signal that crosses enters a two-stage
synchroniser or is data held stable while its synchronised qualifier is high
(Jyvaskyla-BKR specification, Clocks). Timing used 25 ps of setup and 8 ps of
hold uncertainty on both clocks, 5% on-chip variation on cells and wires and
10% on the SRAM macros, whose timing view is typical only. For the same reason
the macros' setup and hold checks are taken 10% larger at every corner. Setup
is signed off at SS (0.63 V, 100 C) and hold at SS, TT and FF.

The block has three modes, set by two static pins. Hold each pin at its value
for the whole mode.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - func
     - 0
     - 0
     - the stream at the grade's ``clk`` and the TAP at 50 MHz
   * - mbist
     - 0
     - 0
     - as func, with memory BIST running at speed. Timing holds each BIST
       controller's select at 1 (``u_mbist.bist_sel``, case 0 on its
       register's inverted output), so the controllers own the macros.
   * - shift
     - 1
     - 1
     - the scan chains at 250 MHz. ``rst_n`` bypasses its synchroniser
       and is driven by the tester like a scan input.

Speed grades
============

The block comes in two speed grades from one layout. The standard grade runs
``clk`` at 1.188 GHz (841.75 ps), 148.5 Mpixel/s, and the fast grade at
1.25 GHz (800 ps), 156.25 Mpixel/s. Both run shift at 250 MHz and ``tck`` at
50 MHz. The layout is closed at 800 ps and signed off at both periods, so a
part that passes the fast grade's test runs at either. The figures in these
notes come from the release 1.8 layouts and their sign-off runs at both grades,
and each figure that depends on the period is given for both.

Time the block with the mode files of the grade you use. A fast grade's file
differs from the standard grade's only in the ``clk`` period and in the
bounds of one ``clk`` period (Timing exceptions). If you time a fast part with
the standard grade's files, every path is checked against 841.75 ps, and a
path that misses 800 ps by up to 41.75 ps passes unseen.

``make handoff`` writes the six mode files below from the routed top, each
with its constraints as the timer holds them and with no file sourced. It
reads each of them on both final netlists, where it must give two clocks and
no warning, holds each fast file to its standard file, and lists all six in
the hand-off manifest.

.. list-table::
   :header-rows: 1
   :widths: 34 18 18 30

   * - File
     - Grade
     - Mode
     - ``clk`` period
   * - ``bkr_top.func.sdc``
     - standard
     - func
     - 841.75 ps
   * - ``bkr_top.mbist.sdc``
     - standard
     - mbist
     - 841.75 ps
   * - ``bkr_top.shift.sdc``
     - standard
     - shift
     - 4 ns
   * - ``bkr_top_1250.func.sdc``
     - fast
     - func
     - 800 ps
   * - ``bkr_top_1250.mbist.sdc``
     - fast
     - mbist
     - 800 ps
   * - ``bkr_top_1250.shift.sdc``
     - fast
     - shift
     - 4 ns

The two shift files hold the same constraints, because shift does not change
with the grade.

Reset
=====

``rst_n`` resets the ``clk`` domain and ``trst_n`` the TAP. Neither touches
the other's domain, and you can release them in either order.

``rst_n`` is asynchronous at the pin and is synchronised inside, so ``clk``
must run while it is low. Hold it low for at least 8 ``clk`` cycles. The
last rising edge that can take a word after ``rst_n`` falls is the 3rd, the
4th where the synchroniser resolves the fall late, or the 1st in
``test_mode``, where the synchroniser is bypassed. ``in_ready`` is low after
that edge and ``out_valid`` after the next. Everything in flight is lost, the
words taken up to that edge included, the error bits clear and the
configuration registers return to their reset values.

After ``rst_n`` rises, the reset passes the two-stage synchroniser and one
register stage to every unit. Each partition then clears its 16 ring banks by
writing zero to every address, 256 cycles, and the sequencer refuses input for
320 cycles, which covers the clear with 61 cycles to spare. ``in_ready`` first
rises on the 324th rising ``clk`` edge after ``rst_n`` rises, the 325th where
the synchroniser resolves the release one cycle late, or the 322nd in
``test_mode``. The testbench holds the lower bound in every run (``in_ready``
and ``out_valid`` must stay low for 320 cycles after ``rst_n`` rises), and a
simulation of the RTL that released ``rst_n`` twelve times at random phases
of ``clk`` gave 324 each time, and 322 each time in ``test_mode``. Offer
nothing but an ``sos`` pixel or configuration words after reset. A pixel
before the first ``sos`` is dropped and sets error bit 1. ``ERR_STATUS`` and
``BIST_STATUS`` read zero at a Capture-DR on the third rising ``tck`` edge
after ``rst_n`` rises and at every later one. An earlier capture shows each
error bit, and each controller's 14 status bits as a whole, either as before
the reset or zero.

``trst_n`` resets the TAP asynchronously. Hold it low for at least one ``tck``
period. It returns the TAP to Test-Logic-Reset with IDCODE selected, drives
``tdo`` to 0 and clears the BIST start bit, and it keeps the controller select.
In the core it acts only through the start bit, so a ``trst_n`` during a BIST
run cancels the run (``in_ready`` returns 320 cycles after the synchronised
start falls) and otherwise leaves the stream untouched. Test-Logic-Reset
reached through ``tms`` does the same. The interface document's table Resets
at the ports lists every case.

Stream and configuration
========================

A word is transferred on a rising ``clk`` edge with valid and ready both high.
Both directions carry one 48-bit word.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 29:0
     - colour
     - red in 9:0, green in 19:10, blue in 29:20, unsigned
   * - 41:30
     - depth
     - unsigned, larger is farther
   * - 42
     - ``cfg``
     - configuration word, never set on output
   * - 43, 44, 45
     - ``sos``, ``eol``, ``eos``
     - first pixel of a stripe, last pixel of a row, last pixel of a stripe
   * - 47:46
     - reserved
     - zero

A stripe is ``HEIGHT`` rows of 256 pixels in raster order, halos included. Its
first pixel carries ``sos``, every column 255 carries ``eol`` and the last
pixel carries ``eos`` as well. Configuration words can stand anywhere in the
stream, inside a stripe too, and do not count as pixels.

A configuration word has ``cfg`` set, the register address in bits 39:32 and
the data in bits 31:0. Bits 41:40 must be zero, or the word addresses no
register. Writes go to a shadow set in stream order, and the next ``sos``
pixel loads them into the active set, so the stripe in progress keeps the set
it started with. Registers cannot be read back. The registers are ``HEIGHT``
(0x00), ``FOCUS`` (0x01), the layer bounds (0x02 to 0x04), ``RAMP_SCALE``
(0x05), ``BYPASS`` (0x07) and the two curve tables (0x10 to 0x1F, 0x20 to
0x5F). Their fields and reset values are in the interface document's section
Configuration. The reset values give a usable default rendering, so a stream
that carries no configuration works.

``BYPASS`` (data bit 0, reset 0) turns the blur off for whole stripes. Every
output word of a stripe that started with it set carries its pixel's own
colour in place of the composited one, while the depth, the flags, the word
count, the latency and the stall behaviour stay as they are. Filler words
after a framing error stay composited. The interface document describes the
register in its section Depth-of-field bypass. Release 1.1 has no such
register and treats 0x07 as an unknown address.

Framing checks
--------------

The parser checks every pixel of an open stripe against its column, its row
and ``HEIGHT``, and keeps one sticky bit for each kind of error until
``rst_n``. You read the bits through the TAP (``ERR_STATUS``).

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Bit
     - Set when
     - Effect
   * - 0
     - ``eol`` on a column other than 255, or column 255 without ``eol``
     - the stripe ends with this pixel
   * - 1
     - a pixel arrives while no stripe is open
     - the pixel is dropped
   * - 2
     - ``sos`` inside an open stripe
     - the stripe ends before this pixel, which opens the next stripe after
       the flush rows
   * - 3
     - ``eos`` anywhere but column 255 of row ``HEIGHT`` - 1, or that
       column without ``eos``
     - the stripe ends with this pixel
   * - 4
     - a configuration word whose bits 41:32 lie outside 0x000 to 0x005,
       0x007 and 0x010 to 0x05F
     - the word is ignored
   * - 5
     - bits 47:46 not zero, on any word
     - none, the word is otherwise processed normally

After an error on bit 0, 2 or 3 the block completes the current row with
filler words up to column 255 and closes the stripe there, so the output
always has whole rows with correct ``sos``, ``eol`` and ``eos`` flags. Filler
words carry the composited colour at their position and depth zero. The block
then runs 8 flush rows, about 16,400 cycles, before it takes the next ``sos``,
and drops every pixel before that ``sos`` (setting bit 1). A stripe cut by an
error therefore gives 256 output words for every row it reached, and the output
count equals the input pixel count only for stripes without errors. To recover
you need do nothing but send the next stripe from its ``sos``. Bits 4 and 5
end nothing. Note that a write to 0x07 sets no error bit, while release 1.1
sets bit 4 for it.

Latency and throughput
======================

The output lags the input by exactly 8 rows (``HALF``). The word of the pixel
in row y, column x is formed in the slot that scatters row y + 8, column x,
because the discs of up to 7 rows below must have been added first. Set the
upsampler's fixed line delay to 8 rows.

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

With ``out_ready`` high, the word of a pixel is taken 16,446 cycles after the
edge that took the pixel once the input buffer is full, which is 8 rows of
2,048 cycles and 62 cycles of pipeline, and up to 14 cycles sooner for a pixel
that enters the buffer empty. A simulation of the RTL on the testbench's
workload stream, with ``in_valid`` held high from an idle input, measured
16,446 on every pixel of its first two stripes but the first two, which took
16,432 to 16,439 and 16,439 to 16,446 with the phase of the slot. A reader
that offers one pixel every 8 cycles sees one figure from 16,432 to 16,439 on
every pixel. Inside the pipeline, the 18 cycles from the ring read to
``out_valid`` are held by assertions in the RTL, against the specification's
limit of 20. The cycle count follows the input. A reader that runs slower
delays its output by the same 8 rows of its own pace.

The last 8 rows of a stripe leave while the next stripe's first 8 rows are
scattered. When rows wait to retire and no input word has been offered for
256 cycles since the last slot that carried a pixel, the block runs flush rows
to drain them. At full rate that slot starts 33 cycles after its pixel is
taken, and the final rows of a stream leave 249 cycles later than they would
behind a following stripe (16,695 cycles after their pixels in the same
simulation). Configuration words or dropped pixels after the last pixel put
the flush rows off for as long as they come.

The block takes one pixel every 8 cycles on average, 148.5 Mpixel/s at the
standard grade and 156.25 Mpixel/s at the fast grade, and gives one output word
for each. Configuration words can come in consecutive cycles, except behind a
pixel, which can hold them for up to 8 cycles. You may offer words at any
time, and ``in_ready`` paces them. The testbench's workload run in
the top's whole sign-off runs (build/signoff/top_full and
build/signoff/top_full_1250, at commit 5332b0d) measured 7.9994 cycles a pixel
in and 8.0000 out at both grades over three back-to-back stripes, from the
first to the last input pixel taken with ``out_ready`` high, and failed above
8.0. A reader pause before an ``sos`` costs at most its own length unless it
starts a flush row. While rows still wait to retire, a pause of 289 cycles or
more after a pixel taken at full rate starts one and a pause of 256 to 288
cycles does not, because the 256 cycles count from the pixel's slot. A pixel
that arrives during a flush row waits up to 2,048 cycles.

When ``out_ready`` is low the output FIFO of 6 words holds the words, slots
stop when no entry is free, and ``in_ready`` falls once the input buffer is
full. Nothing is lost or reordered, and stored words can leave in consecutive
cycles after the stall. ``out_valid`` and ``out_data`` hold until the word is
taken.

Test
====

Test access port
----------------

The TAP uses the state machine and scan protocol of IEEE 1149.1 without
boundary scan, so it does not serve as a chip's compliant TAP. Its 4-bit
instruction register captures 0001 and resets to IDCODE. Data registers shift
least significant bit first from ``tdi`` towards ``tdo``. ``tdo`` changes on
the falling edge of ``tck`` and is 0 outside Shift-IR and Shift-DR.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Code
     - Instruction
     - Bits
     - Data register
   * - 0001
     - ``IDCODE``
     - 32
     - captures 0x1B4C0001 (version 1, part 0xB4C0, manufacturer 0)
   * - 0010
     - ``BIST_CTRL``
     - 6
     - bit 0 start, bits 5:1 controller select (bits 1 to 4 for partitions
       0 to 3, bit 5 for the delay macros), loaded in Update-DR, the select
       only while start is 0, and captured as loaded
   * - 0011
     - ``BIST_STATUS``
     - 70
     - 14 bits for each controller n = 0 to 4 at bit 14n: done, fail, the
       bank or delay macro (4 bits) and the address (8 bits) of the first
       failing read, read only
   * - 0100
     - ``ERR_STATUS``
     - 8
     - the parser's sticky error bits 7:0, read only
   * - other
     - ``BYPASS``
     - 1
     - captures 0

A controller's fields read zero until its done bit reads 1. An error bit
appears at Capture-DR within three ``tck`` periods of being set. The
``BYPASS`` instruction is unrelated to the configuration register of the same
name.

Memory BIST
-----------

Five controllers test the 72 macros in parallel: one in each partition for its
16 ring banks and one in the top for the 8 delay macros. Each runs March C-
twice, with solid and then with checkerboard backgrounds, and ends with a
pass that writes zero everywhere, so the ring is clear when it reports done.

#. Load ``BIST_CTRL`` with the controllers you want and start = 1. A start
   bit already at 1 must be written 0 and then 1 with the select, because a
   run starts on the rising edge of the synchronised start and the TAP
   ignores select bits written while start is 1.
#. The block grants the run once no stripe is open and no row waits to
   retire. ``in_ready`` falls at the grant, and the stream stops until the
   run ends. A stripe is never cut by a run.
#. Poll ``BIST_STATUS`` until done reads 1 for every selected controller,
   within five ``tck`` periods of the controller's done. ``in_ready`` returns
   when all of them are done.
#. Read fail for each controller. With fail at 1, bank and address give the
   first failing read, the lowest bank on a tie, and both are zero when fail
   is 0. The fields hold while start stays 1.
#. Load ``BIST_CTRL`` with start = 0. Done and fail clear, and a new start is
   accepted 320 ``clk`` cycles after the synchronised start has fallen.

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

A run takes 5,376 controller cycles, two March C- passes of 2,560 cycles (10
operations on each of 256 words) and the clear pass of 256. At the ports, from
the last rising ``clk`` edge before the falling ``tck`` edge in Update-DR to
the first rising edge with ``in_ready`` high again, it takes 5,390 cycles with
any partition controller selected and 5,387 with the delay controller alone,
one more where the start synchroniser resolves late. At 1.188 GHz that is
4.54 us, and 4.31 us at the fast grade's 1.25 GHz. The testbench's ``bist`` run
checks the count. In the top's whole sign-off runs of release 1.8 at both
grades (build/signoff/top_full and build/signoff/top_full_1250, at commit
5332b0d) it read 5,390 and 5,387 on the RTL and on the synthesized and final
netlists. Loading start = 0 before done cancels the run, the controllers clear
their macros and ``in_ready`` returns 320 cycles after the synchronised start
falls.

Scan
----

Enter shift mode with ``scan_en`` = 1 and ``test_mode`` = 1, and shift at
250 MHz (4 ns) on ``clk``. In ``test_mode`` the reset synchroniser is
bypassed, so the tester controls ``rst_n`` directly. Every flop in the
``clk`` domain is an ASAP7 ``SDFH`` scan flop, which has only an inverted
output, so each flop passes its bit on inverted. So does each inverter that
the flow put on a scan path, and a chain with an odd number of flops and
inverters together gives its pattern back inverted. Take each chain's polarity
from the table below, not from its length.

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The chains below were traced from ``scan_out`` back to ``scan_in`` in the
final netlists of the partition and the top of release 1.8 (``make
scan-report`` on the layouts of commit 5332b0d). ``make scan-layer
scan-top`` shifted through every one of them in simulation on the final
layouts (build/scanshift of the clean checkout of commit 5332b0d). The lengths
include the spare flops, 30 in each partition and 58 at the top, each of them
on a chain.

.. list-table::
   :header-rows: 1
   :widths: 22 30 18 30

   * - Chains
     - Run through
     - Flops
     - At ``scan_out``
   * - 0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14
     - partition k = n / 4, its chain n mod 4
     - 964
     - as shifted in
   * - 3, 7, 11, 15
     - partition k = n / 4, its chain 3
     - 965
     - inverted
   * - 16, 18
     - the top's own flops
     - 1,865
     - inverted
   * - 17, 19
     - the top's own flops
     - 1,866
     - as shifted in

Each chain holds one lockup latch (``scan_lockup_N`` in its level, a
``DLLx1``, ``DLLx2`` or ``DLLx3`` cell), which is transparent while ``clk`` is
low. It stands after the chain's first flop and adds no shift cycle and no
inversion, so the lengths above are the shift cycles. Your pattern generator
must model it as a latch between two flops, not as a chain element. No chain
ends on a latch.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The longest chain sets a
load of 1,866 shift cycles, 7.5 us at 4 ns. Of the 23,015 flops of the block,
22,890 are on chains, 99.5%: all 3,857 of each partition and 7,462 of the
top's 7,587. No chain ends on the first stage of a synchroniser. The 125 flops
left off are the TAP's own, because the TAP controls the test while the chains
shift, runs on ``tck`` and is reset asynchronously by ``trst_n``, which the
scan flop cannot take.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Flops off the chains
     - Count
     - Function
   * - ``u_tap.dr``
     - 70
     - data register shifter
   * - ``u_tap.state``
     - 4
     - TAP controller state
   * - ``u_tap.ir_shift``, ``u_tap.ir``
     - 8
     - instruction shifter and instruction
   * - ``u_tap.bist_start``, ``u_tap.bist_mask``
     - 6
     - BIST start bit and controller select
   * - ``u_tap.tdo``
     - 1
     - ``tdo`` register on the falling edge
   * - ``u_tap.g_error_sync``
     - 16
     - two-stage synchronisers of the 8 error bits into ``tck``
   * - ``u_tap.g_done_sync``
     - 10
     - two-stage synchronisers of the 5 done bits into ``tck``
   * - ``u_tap.done_last``, ``u_tap.done_held``
     - 10
     - the 5 synchronised done bits one and two ``tck`` edges back, so that a
       status is read only after three high samples

Generate the scan patterns from the hand-off netlist, which is the top's own
final netlist. The chains are stitched by location in each layout and the
spare flops lengthen them, so patterns of an earlier release do not fit.

Power
=====

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The figures below come from the whole sign-off runs of the partition and the
top of release 1.8 at both grades (power at TT in func mode, ``make
signoff-layer``, ``make signoff-layer-1250``, ``make signoff-top`` and ``make
signoff-top-1250``, build/signoff/layer_full, layer_full_1250, top_full and
top_full_1250 at commit 5332b0d, runs/signoff.csv). The workload is
the testbench's ``workload`` run: three back-to-back stripes of 16 rows at
full rate with ``out_ready`` high, every pixel within 40 depth codes of a
layer bound so that it splits between two layers, every pixel at the largest
disc radius of 7, which keeps the most ring banks busy, and random colours.
The activity is that run's own at each grade's clock, about 202 us at
1.188 GHz and 192 us at 1.25 GHz, with a second pass that has reader pauses.
It comes from a simulation without cell delays, so glitch power is left out.
The SRAM macros' power is an estimate, from their Liberty view at that
activity and a fixed share that each grade's sign-off configuration adds for
each macro (1.2 mW a ring bank and 0.5 mW a delay macro at 1.188 GHz, 1.27 mW
and 0.53 mW at 1.25 GHz).

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Level
     - ``clk``
     - Power at the workload
     - Of which macros
     - Of which leakage
     - Of which clock tree
   * - one partition
     - 1.188 GHz
     - 80.16 mW
     - 72.52 mW (16 ring banks)
     - 2.10 mW
     - 2.51 mW
   * - one partition
     - 1.25 GHz
     - 84.37 mW
     - 76.33 mW
     - 2.10 mW
     - 2.64 mW
   * - the top's own cells and delay macros
     - 1.188 GHz
     - 39.7 mW
     - 30.6 mW (8 delay macros)
     - 1.11 mW
     - 3.50 mW
   * - the top's own cells and delay macros
     - 1.25 GHz
     - 41.7 mW
     - 32.2 mW
     - 1.11 mW
     - 3.69 mW
   * - the whole block
     - 1.188 GHz
     - 360.3 mW
     - 320.7 mW
     - 9.5 mW
     - 13.5 mW
   * - the whole block
     - 1.25 GHz
     - 379.2 mW
     - 337.6 mW
     - 9.5 mW
     - 14.2 mW

The top's own figures are the top's run less four times the partition's run of
the same grade, with ``BYPASS`` at 0. At 1.188 GHz the block draws 0.1 mW less
than in release 1.7 (360.4 mW). The spare cells draw 26 uW in each partition
and 63 uW at the top at 1.188 GHz, and 27 uW and 66 uW at 1.25 GHz, nearly all
of it clock power in the spare flops, and their leakage is below 1 uW at
either level.

The block's supply is 0.7 V. The drop limit is 3% per rail at 1.25 times the
peak workload's power, with the drops of both levels added, which leaves 0.7%
to a partition and 1.7% to the top at the workload's own power. Drop is linear
in current, so the column at 1.25 x peak is the measured drop scaled. ``make
ir-sum`` and ``make ir-sum-1250`` add the levels, each from its own grade's
runs above, and gave the figures below. Each grade is analysed at its own power, so the
fast grade's drops are about 5% larger.

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 20 38

   * - Level
     - Rail
     - At the workload, 1.188 / 1.25 GHz
     - At 1.25 x peak, 1.188 / 1.25 GHz
     - Worst point, at both grades
   * - partition
     - VDD
     - 0.57% / 0.60%
     - 0.72% / 0.76%
     - the clock buffer of bank 9's macro, near the north edge
   * - partition
     - VSS
     - 0.58% / 0.61%
     - 0.73% / 0.77%
     - a leaf buffer of the ring macros' clock tree, beside bank 14's macro
       clock buffer near the north edge
   * - top
     - VDD
     - 0.52% / 0.55%
     - 0.65% / 0.69%
     - a buffer of the top's own clock tree in the vertical channel between
       the partition columns, south of the middle
   * - top
     - VSS
     - 1.27% / 1.33%
     - 1.58% / 1.67%
     - a delay macro's supply pins on the east edge near the south-east
       corner
   * - both levels
     - VDD
     -
     - 1.37% / 1.44%
     - limit 3%
   * - both levels
     - VSS
     -
     - 2.31% / 2.43%
     - limit 3%

Power grid and bumps
--------------------

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The block brings its own grid from the bumps to the cell rails, and you
connect power only through the bumps on M9. Signal routing stops at M7 in the
top and at M6 in the partitions, and M8 and M9 carry only the grid. The widths
and pitches below are those drawn in the final layouts.

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 16 14 32

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch a rail
     - Role
   * - top
     - M9
     - vertical
     - 6 x 1.6 um
     - 100 um
     - a bundle of six straps under each bump column
   * - top
     - M8
     - horizontal
     - 2.0 um
     - 6 um
     - spreads the current between bump columns and to the east and west
       edges
   * - top
     - M7
     - vertical
     - 0.544 um
     - 5.504 um
     - onto the partitions' M6 straps and over the strips
   * - partition
     - M6
     - horizontal
     - 0.288 um
     - 5.504 um
     - the partition's supply pins
   * - partition
     - M5
     - vertical
     - 0.216 um
     - 4.032 um
     - onto the cell rails and the macros' M4 supply pins
   * - both
     - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - cell rails

The bumps are 22 um pads on M9 on a 50 um grid, 11 columns and 5 rows centred
on the die. The rails alternate by column, so each pad column stands on the M9
bundle of its own rail. VDD has 30 bumps in 6 columns at x = 11.522 + 100k um
and VSS 25 bumps in 5 columns at x = 61.522 + 100k um, all in rows at
y = 29.06 + 50j um. The bump table of the hand-off, written by
``make handoff`` into the hand-off folder, lists every bump with its rail and
position. The drop analysis fed each rail at points along the six straps
under each pad (``signoff/bkr_top.sources.toml``, written by
``make bump-sources``), so the figures above assume every bump is connected.

Timing exceptions
=================

The block carries these exceptions and case values. Apply them to the paths
that reach the block's pins. No other path into or out of the block is an
exception.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Modes
     - Exception
     - Reason
   * - every mode
     - ``set_max_delay`` of one ``clk`` period between ``tck`` and ``clk``,
       both ways, clock latency ignored, and no hold check
     - The clocks are asynchronous. Each crossing enters a two-stage
       synchroniser or is data held stable while its synchronised
       qualifier is high, and the bound keeps it ahead of that qualifier.
   * - every mode
     - ``trst_n`` bounded to 10 ns, half a ``tck`` period, with no hold
       check
     - ``trst_n`` clears the TAP asynchronously.
   * - func, mbist
     - ``rst_n`` bounded to one ``clk`` period, with no hold check
     - Outside test mode ``rst_n`` enters only the reset synchroniser.
   * - func, mbist
     - false paths from ``scan_in`` and to ``scan_out``
     - The scan ports carry no data at speed, and the chains are timed in
       shift.
   * - func, mbist
     - case ``scan_en`` = 0, ``test_mode`` = 0
     - static in these modes
   * - mbist
     - case 0 on each ``u_mbist.bist_sel`` register's inverted output
     - holds the select at 1, so the BIST paths into the macros are timed
       at speed
   * - shift
     - case ``scan_en`` = 1 and ``test_mode`` = 1, and ``rst_n`` timed as an
       input at 1 ns
     - In test mode the reset synchroniser is bypassed and the tester
       drives ``rst_n`` like a scan input.

Inside each partition the scan ports are false in func and mbist for the same
reason, and mbist holds the partition controller's select at 1 in the same way.

The bounds of one ``clk`` period follow the grade in func and mbist. In shift
``clk`` runs at 4 ns at both grades, and so do the crossing bounds.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Bound
     - Standard grade
     - Fast grade
   * - crossings between ``tck`` and ``clk``, func and mbist
     - 841.75 ps
     - 800 ps
   * - crossings between ``tck`` and ``clk``, shift
     - 4 ns
     - 4 ns
   * - ``rst_n``, func and mbist
     - 841.75 ps
     - 800 ps
   * - ``trst_n``, every mode
     - 10 ns
     - 10 ns

Spare cells and metal-only changes
==================================

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

Both levels carry spare cells, so that a later fix needs new metal and via
masks only. The spares stand in clusters of 14 cells (two scan flops, NAND2,
NOR2, two inverters, two AO22, OA22, XOR2, BUFx2, BUFx4 and a tie pair), and
each is named ``spare_cNN_KIND``, where NN is the cluster. A cluster goes to
every tile of a regular pitch that holds logic, so the spares follow the logic
into every strip and channel and never lie on a macro. Their gate inputs are
tied within the cluster and their outputs are open. The spare flops are on the
scan chains (Scan).

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - Level
     - Clusters
     - Spares (flops)
   * - ``bkr_layer``
     - 15, on a 45 um pitch
     - 210 (30)
   * - ``bkr_top``
     - 29, 25 of them on a 60 um pitch, two beside the parser's
       configuration decode and two beside the compositor's output register
     - 406 (58)

Every spare of both levels is free in release 1.8, whose bypass is built from
the RTL as in release 1.3. The top has one cluster more than in release 1.6,
because one more tile of the pitch holds logic.

Making a change
---------------

A change is made as a script on the top's final database that connects spare
cells by their instance and net names. It adds, removes and moves no cell,
and it stops if the instance count changes. Only the nets that gain or lose a
pin are routed again. Hold on the new paths, and on the scan hops of spare
flops moved to another clock leaf, is met with the nearest unused spare
buffers. The RTL change is kept as a patch that make applies to a copy of
``rtl/``, so that the base RTL and its layout rebuild unchanged, and the
synthesis of the patched copy is the reference for the equivalence of the
changed netlist.

The changed top is signed off under a configuration of its own, which
includes the locked limits, names the patched RTL as its design and carries a
``[frozen]`` table. Its start is the base top's final DEF, and it keeps the
base layers, the pins, their order and the outline. Two targets take the two
layouts as arguments, so you can run them on any base and change:

.. code-block:: sh

   make frozen BASE_DEF=base/final.def CHANGED=changed/final.def
   make mask-list BASE=base/final.gds ECO=changed/final.gds

``make frozen`` writes a configuration from the top's own, with the changed
DEF as its layout and the frozen table above on the base DEF, into
``build/signoff/frozen_config``, and runs the sign-off command's frozen check
alone into ``build/signoff/frozen``. It fails when a cell of the base has
moved, changed its master or gone, or when a pin or the outline differs.
``make mask-list`` compares the two GDS files layer by layer, writes the layers that
differ, which are the masks to make, and fails when a front-end or
middle-of-line layer up to V0 differs. ``make mask-list-selftest`` shows it
failing on a moved cell.

Release 1.2 as an example
-------------------------

Release 1.2 (project commit 1e442b5) made the bypass this way, with its
layouts built from the files of commit 699bfa7. The script
(``eco/bypass/eco.tcl``), the patch (``eco/bypass/rtl.patch``) and the
changed top's configuration (``signoff/bkr_top_eco.toml``) stand at that
commit. The script connects 51 spares by name, 13 of them flops, and 18 spare
buffers for hold, 69 of the top's 392. It needs new masks for V1 to M7, 12
masks in all, and the partitions' GDS stays the base's. After it, 323 spares
remain at the top, 43 of them flops, and all 210 in each partition. The
changed top's frozen check passed on all four items.

To rebuild release 1.2, check out its commit in a clean work tree with an
empty ``build`` folder and run the whole sign-off. It builds both levels, the
base top and the changed top, and runs every check of both tops, the changed
top's bypass bench on its netlist and its mask list included:

.. code-block:: sh

   git checkout 1e442b5
   make signoff

A clean checkout of commit c99ad2d, whose flow and checks are those of
1e442b5, rebuilt all three layouts byte for byte this way and passed every
step.

Narrow derivative
=================

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The narrow derivative of the block fits a slot at most 270 um wide. It is the
same ``bkr_top`` module, laid out with release 1.7's RTL, with the same ports,
port budgets, mode files of both grades, clocks, registers, test access and
scan chains, so everything above applies to it but the outline, the pin places
and the bumps. Its four partitions are release 1.5's, placed in one column, and
its hand-off views stand in a folder of their own (``bkr_top_narrow/`` in the
hand-off).

The die is 256.068 x 525.96 um (134,682 um2, 0.49 as wide as tall) with its
origin at the south-west corner. The stream inputs still enter on the west
edge, the stream outputs still leave on the east edge, and the test and scan
pins stay on the south edge. ``clk`` is the one pin that changes edge: it
enters at the middle of the west edge. The south edge is the south partition's
own edge except at the strips' ends, so the south pins stand within 13 um of
the south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 30 24

   * - Pins
     - Dir
     - Edge
     - Layer
     - Position of the pin centres (um)
     - Placed by
   * - ``clk``
     - in
     - west
     - M4
     - x = 0.042, y = 263.004
     - grid stage (fixed)
   * - ``in_data[47:0]``, ``in_valid``, ``in_ready``
     - in, in, out
     - west
     - M4
     - x = 0.042, y = 197.292 to 256.236
     - pin placer
   * - ``out_data[47:0]``, ``out_valid``, ``out_ready``
     - out, out, in
     - east
     - M4
     - x = 256.026, y = 234.540 to 283.116
     - pin placer
   * - ``rst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - in, out
     - south
     - M5
     - y = 0.042, x = 5.100 to 12.396
     - pin placer
   * - ``scan_en``, ``test_mode``, ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - south
     - M5
     - y = 0.042, x = 4.812 to 12.300
     - pin placer

The stream pins are confined to the middle quarter of the west and east edges
(y = 197.2 to 328.7 um), and the south pins to the west strip's end
(x = 0.5 to 12.5 um). The Jyvaskyla-BKR narrow derivative pin list, which
``make pin-table-narrow`` writes from the narrow top's final layout, gives
every bit. Take the positions from the pin list of the layout you receive.

The narrow die needs a bump map of its own. Five columns of eleven 22 um pads
stand on the 50 um pitch, centred on the die at x = 28.034 + 50k um and
y = 12.98 + 50j um, and the rails alternate along every column and between
neighbouring columns: 28 pads on VDD and 27 on VSS. The six M9 straps under
each column alternate rails too, and each pad lands on the three straps of its
own rail, which your package's redistribution must respect. The hand-off's
``bkr_top_narrow/bkr_top.bumps.csv`` lists every pad. The derivative's own
drop at the workload is 1.02% / 1.07% on VDD and 0.73% / 0.77% on VSS at
1.188 / 1.25 GHz, and the sum of both levels at 1.25 x peak 1.99% / 2.09% on
VDD and 1.64% / 1.73% on VSS.

The derivative's whole sign-off runs read setup +50.8 ps at 841.75 ps and
+9.0 ps at 800 ps, and hold +8.9 ps at FF. Flat timing with the partition's
netlist reads its worst hold at +2.7 ps at FF in shift mode, on ``scan_in[16]``
into ``bist_status[11]``, and +3.3 ps in func mode, on ``in_data[45]`` into
``u_parser.second[45]``. Flat timing counts the port budgets from a register
of either level and read the paths from the input ports up to 26.7 ps below
the flow's own timing of them, so the derivative's hold repair on the
extracted wires keeps 30 ps on those paths, against 15 ps at the released top.
Its ECO also sizes up or buffers the drivers of pins whose extracted slew is
over 250 ps, because sign-off reads long M7 nets up to 18% slower than the
flow's extraction, and swaps SLVT cells back to LVT where setup keeps 30 ps.

Open items
==========

.. figure-from: 5332b0d (release 1.8 layouts, clean build)

The partition's whole sign-off runs give SIGNOFF PASS at both grades. The
runs of both tops give SIGNOFF OPEN on one row alone at both grades, the DRC
tool row of each grade's configuration, which stands in ``signoff/pending``.
No other check of either top fails (build/signoff/layer_full,
layer_full_1250, top_full, top_full_1250, narrow_full and narrow_full_1250 at
commit 5332b0d).

The two runs of each top check the same layout with the same deck, and give
the same markers. The deck ran on 276 of the 1,378 windows and found 6,374
markers of two rules at the top, 6,346 of M4.W.3 and 28 of M4.S.2, and 6,163
at the narrow top, 6,139 of M4.W.3 and 24 of M4.S.2. Every one lies inside a
ring macro's outline in a partition, and none is on the top's own delay
macros or anywhere else. The sign-off command draws a black-box macro's LEF
pins only where the checked level places it, so at the top each M4 via and
route end on a ring macro's pin stands alone, while the partition's own run,
which draws the pins, finds none. This is taken as a fault of the tool. The
project's own check, ``make drc-macro-pins`` (``make drc-macro-pins-narrow``
for the narrow top), draws the ring macros' pins into a copy of the top's GDS
and runs the flow's deck on all 64 ring macro windows. It finds no marker
beyond the rules that stock blocks break in either top of release 1.8
(build/macro_pin_drc and build/macro_pin_drc_narrow of the clean checkout of
commit 5332b0d).

The limits below remain, and you should weigh them when you use the block.

* Every path through an SRAM macro rests on its timing view, which is typical
  only. Such paths carry twice the cell derate, and the macros' setup and hold
  checks are taken 10% larger, so their slacks hold a margin for the missing
  corners. The top's worst hold path, +5.4 ps at FF, runs between registers
  and touches no macro.
* The top's functional hold repair is 757 cells, over release 1.1's aim of
  under 749 (660 in release 1.7). The partition's fell from 196 cells in
  release 1.4 to 171. These counts and the next come from ``make census`` on
  the layouts of commit 5332b0d.
* The partition's scan paths carry 69 hold cells and 4 lockup latches (110 and
  4 in release 1.4). 15 of them stand on the spare flops' hops, so the
  design's own flops carry 58 hold cells and lockup latches, within the limit
  of 82 that replaced release 1.1's aim of under 75. Hold in shift mode is
  met at every corner.
* A fault that ORed the bypass bit onto the BIST data would pass every test,
  because bit 42 of the delay word is always 0 when a BIST run can start.
* The power and drop figures rest on estimated macro power, and on activity
  without glitches.
* Some answers to surviving mutants rest on the project's ring macro model,
  whose write replaces the word, while the kit's behavioural model ORs the
  data in (runs/mutants.rst).
* The top's equivalence proof lets the reference's unknown values take any
  value (tools/README.rst).
* The sign-off's comparison of each netlist with the RTL is not a full proof.
  38 of the top's 23,610 compare points, in the evaluator's multiplier, and
  87 of the partition's 12,784, in the scatter unit, rest on 20,000 random
  cycles.
* The pins other than ``clk`` and ``rst_n`` are placed, not fixed, and can move
  when the top is laid out again.
