=========================
Jyvaskyla-BKR interface
=========================

``bkr_top`` takes a stream of stripe pixels and in-band configuration words
on its west edge and sends one rendered pixel for each input pixel on its
east edge. Both streams run on ``clk``. A test access port on ``tck`` runs
the memory BIST and reads the error bits. The arithmetic behind the output
is given in the Jyvaskyla-BKR specification.

Ports of bkr_top
================

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 54

   * - Port
     - Dir
     - Bits
     - Edge
     - Timing
   * - ``clk``
     - in
     - 1
     - south
     - 841.75 ps in func and mbist, 4 ns in shift
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous, active low, low for at least 8 ``clk`` cycles
   * - ``in_valid``
     - in
     - 1
     - west
     - 337 ps input delay
   * - ``in_data``
     - in
     - 48
     - west
     - 337 ps input delay
   * - ``in_ready``
     - out
     - 1
     - west
     - 337 ps output delay
   * - ``out_valid``
     - out
     - 1
     - east
     - 421 ps output delay
   * - ``out_data``
     - out
     - 48
     - east
     - 421 ps output delay
   * - ``out_ready``
     - in
     - 1
     - east
     - 421 ps input delay
   * - ``tck``
     - in
     - 1
     - south
     - 20 ns, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1
     - south
     - 5 ns input delay on the rising ``tck`` edge
   * - ``trst_n``
     - in
     - 1
     - south
     - asynchronous, active low, low for at least one ``tck`` period
   * - ``tdo``
     - out
     - 1
     - south
     - 5 ns output delay, driven on the falling ``tck`` edge
   * - ``scan_en``
     - in
     - 1
     - south
     - static in each mode
   * - ``test_mode``
     - in
     - 1
     - south
     - static in each mode
   * - ``scan_in``
     - in
     - 20
     - south
     - 1 ns input delay in shift
   * - ``scan_out``
     - out
     - 20
     - south
     - 1 ns output delay in shift

Port delays count from the mean clock arrival at the registers. Inputs are
driven by ``BUFx4_ASAP7_75t_L`` (``BUFx2_ASAP7_75t_L`` on ``tms`` and
``tdi``). ``scan_in`` is driven by ``BUFx2_ASAP7_75t_L`` in shift mode and by
``BUFx4_ASAP7_75t_L`` in the functional and BIST modes. Outputs drive 4 fF on the west edge, 10 fF on the east edge
and 5 fF elsewhere. ``in_ready`` and ``out_valid`` come straight from
registers and never depend on an input in the same cycle.

Stream words
============

A transfer happens on a rising ``clk`` edge with valid and ready both high.
Both directions use one 48-bit word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - red
     - unsigned
   * - 19:10
     - green
     - unsigned
   * - 29:20
     - blue
     - unsigned
   * - 41:30
     - depth
     - unsigned, larger is farther
   * - 42
     - ``cfg``
     - the word is a configuration word, never set on output
   * - 43
     - ``sos``
     - first pixel of a stripe
   * - 44
     - ``eol``
     - last pixel of a row
   * - 45
     - ``eos``
     - last pixel of a stripe
   * - 47:46
     - reserved
     - zero

A stripe has ``HEIGHT`` rows of 256 pixels in raster order, halos included.
Its first pixel carries ``sos``, each column 255 carries ``eol`` and the
last pixel carries ``eos`` as well. Configuration words may stand anywhere in
the stream, inside a stripe too, and do not count as pixels.

The renderer can accept configuration words in consecutive cycles, except
behind a pixel, which can hold them for up to 8 cycles. It accepts pixel words
at an average of at most one every 8 cycles and places no rule on
``in_valid`` beyond the handshake. It keeps ``out_valid`` and ``out_data``
unchanged from the cycle ``out_valid`` rises until the word is taken.

Output words
------------

Every pixel of a stripe without framing errors gives exactly one output word,
in input order, and configuration words give none. A stripe that a framing
error ends gives whole rows, completed with filler words (Framing and error
bits). The output word is
``{2'b00, eos, eol, sos, 1'b0, depth, blue, green, red}``, where the colour is
the composited colour and the depth is the input pixel's. In a stripe that
started with the ``BYPASS`` register set, the colour is the input pixel's
own (Depth-of-field bypass). The flags are
always those of a well-formed stripe, with ``sos`` on column 0 of the first
row, ``eol`` on each column 255 and ``eos`` on column 255 of the last row,
whatever the input carried.

When ``out_ready`` is low, the output FIFO holds the words, the sequencer
starts no slot that could not place its word, and ``in_ready`` falls once
the input FIFO is full. No word is lost or reordered, and flush rows stall
in the same way. After a stall, stored words can leave in consecutive
cycles.

Output timing
-------------

The word of the pixel in row y, column x of a stripe is formed in the slot
that scatters row y + ``HALF``, column x, because that slot retires row y at
column x. ``HALF`` is ``RING_ROWS/2``, which is 8. ``out_valid`` for the word
rises 18 cycles after the ring read of that slot, which is 27 cycles after
its ``slot_start`` at the partition pins, when the output FIFO is empty and
``out_ready`` is high. The specification's limit is 20 cycles from the ring
read.

At the ports, each output row therefore follows its input row by exactly
8 rows. With pixels arriving at full rate and ``out_ready`` high, a word
leaves 8 x 256 = 2,048 slots (16,384 cycles) and 27 cycles after its own
pixel's slot starts. The last 8 rows of a stripe leave while the next
stripe's first 8 rows are scattered, or during flush rows when no ``sos``
pixel waits. The upsampler aligns this plane to the full-resolution image
with a line delay of 8 rows.

Configuration
=============

A configuration word has ``cfg`` set. Its payload holds the register address
in bits 39:32 and the data in bits 31:0. Bits 41:40 must be zero, and a word
with either set addresses no register. The flags in bits 45:43 are ignored.
Unused data bits are ignored, and configuration registers cannot be read
back.

.. list-table::
   :header-rows: 1
   :widths: 14 18 14 34 20

   * - Address
     - Register
     - Data bits
     - Meaning
     - Reset value
   * - 0x00
     - ``HEIGHT``
     - 10:0
     - stripe height in rows, 0 taken as 1
     - 16
   * - 0x01
     - ``FOCUS``
     - 11:0
     - focus depth
     - 2048
   * - 0x02 to 0x04
     - ``BOUND0`` to ``BOUND2``
     - 11:0
     - layer bounds, ascending
     - 1024, 2048, 3072
   * - 0x05
     - ``RAMP_SCALE``
     - 16:0
     - ramp input scale, U1.16
     - 8192 (0.125)
   * - 0x07
     - ``BYPASS``
     - 0
     - 1 gives each pixel of the stripe its input colour in place of the
       composited colour
     - 0
   * - 0x10 + k
     - ``RAMP_SEG`` k
     - 15:0, 19:16
     - start t code, and E (length 2^E codes) of ramp segment k
     - default table
   * - 0x18 + k
     - ``DEF_SEG`` k
     - 12:0, 16:13
     - start x (signed), and E of defocus segment k
     - default table
   * - 0x20 + 4k + i
     - ``RAMP_COEF`` k, i
     - 17:0
     - coefficient Ci of ramp segment k, S1.16
     - default table
   * - 0x40 + 4k + i
     - ``DEF_COEF`` k, i
     - 17:0
     - coefficient Ci of defocus segment k, S1.16
     - default table

Here k is 0 to 7 and i is 0 to 3. The default tables are written into the
package ``bkr_tables_pkg`` by ``python3 model/gen_tables.py``. A word with
any other address is ignored and sets error bit 4.

Writes go to a shadow set, one word a cycle, in stream order with the pixels.
The ``sos`` pixel of a stripe loads the shadow set into the active set as it
enters the evaluator, so a write takes effect at the first ``sos`` that
follows it in the stream, and the stripe in progress keeps the set it started
with. Registers not written keep their values, and after ``rst_n`` all
registers hold their reset values.

Depth-of-field bypass
---------------------

The ``BYPASS`` register turns the blur off for whole stripes. It is written to
the shadow set and loads into the active set at the next ``sos``, like every
other register, so its value holds for the whole stripe that follows. Every
output word of a pixel whose stripe started with ``BYPASS`` = 1 carries the
sharp colour, which is the input pixel's own colour, in place of the
composited colour. Everything else is as with ``BYPASS`` = 0:

* the depth and the flags of each word,
* the word count,
* the 18 cycles from the ring read to ``out_valid``,
* the lag of 8 rows between an input row and its output row,
* the behaviour when ``out_ready`` is low.

Filler words after a framing error carry the composited colour, also in a
stripe with ``BYPASS`` = 1. Note that the TAP has an instruction of the same
name, which is unrelated (Test access port).

Framing and error bits
======================

The parser checks each pixel word of an open stripe against its column,
its row and ``HEIGHT``, and keeps a sticky bit for each kind of error until
``rst_n``. The bits are read through the TAP (``ERR_STATUS``).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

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
       0x007 and 0x010 to 0x05F, such as 0x006, 0x060 or 0x0FF
     - the word is ignored
   * - 5
     - bits 47:46 not zero, on any word
     - the word is otherwise processed normally
   * - 7:6
     - never
     - read as zero

A pixel can set several bits at once. When a stripe ends on bit 0, 2 or 3,
the renderer completes the current row with filler words up to column 255
and closes the stripe there, so the output keeps whole rows and correct
flags.

* The pixel that ends the stripe on bit 0 or 3 is kept, and its own flags
  are replaced by the normal ones.
* Filler words carry the composited colour at their position, or zero where
  no disc reaches it, and depth zero, whatever the ``BYPASS`` register
  holds.
* ``eol`` stands on column 255 of every row and ``eos`` on column 255 of the
  last row emitted.
* When bit 2 comes at column 0 of a new row, that row is emitted as a whole
  filler row of 256 words, with ``eol`` and ``eos`` on its column 255.
* The filler words are emitted like the stripe's own, so the output word
  count equals the input pixel count only for stripes without errors.
* After the stripe, ``HALF`` (8) flush rows run before the next ``sos`` is
  taken, even when one waits. Pixels that arrive after the error and before
  the next ``sos`` are dropped and set bit 1.

The stripe's own discs are still cut at row ``HEIGHT`` - 1, not at the row
where it ended. The flush rows clear the rows below it, and no output comes
from them. A word with bit 5 alone, or a configuration word with bit 4, ends
nothing.

Test access port
================

The TAP uses the state machine and scan protocol of IEEE 1149.1 without
boundary scan. It has no boundary-scan register and none of the instructions
EXTEST, SAMPLE and PRELOAD, and it drives ``tdo`` to 0 outside Shift-IR and
Shift-DR, where the standard asks for high impedance, so it does not serve as
a chip's compliant TAP. It only reaches the BIST controllers and the error
bits. Its instruction register is 4 bits, captures 0001 and resets to
IDCODE. Data registers shift least significant bit first, from ``tdi``
towards ``tdo``. The instruction is loaded on the falling edge of ``tck`` in
Update-IR, and ``BIST_CTRL`` on the falling edge in Update-DR. ``tdo``
changes on the falling edge of ``tck``. Test-Logic-Reset, whether reached
through ``trst_n`` or ``tms``, selects IDCODE and clears the start bit, and
the select bits keep their value.

.. list-table::
   :header-rows: 1
   :widths: 15 20 10 55

   * - Code
     - Instruction
     - Bits
     - Data register
   * - 0001
     - ``IDCODE``
     - 32
     - captures 0x1B4C0001
   * - 0010
     - ``BIST_CTRL``
     - 6
     - captures its own value, loaded in Update-DR
   * - 0011
     - ``BIST_STATUS``
     - 70
     - captures the status of the five BIST controllers, read only
   * - 0100
     - ``ERR_STATUS``
     - 8
     - captures the parser's error bits, read only
   * - 1111, others
     - ``BYPASS``
     - 1
     - captures 0

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Bits
     - Field
   * - ``IDCODE``
     - 31:28
     - version, 1
   * -
     - 27:12
     - part number, 0xB4C0
   * -
     - 11:1
     - manufacturer, 0
   * -
     - 0
     - 1
   * - ``BIST_CTRL``
     - 0
     - start
   * -
     - 5:1
     - controller select, 1 takes part, with bits 1 to 4 for partitions 0
       to 3 (ring banks) and bit 5 for the top (delay macros)
   * - ``BIST_STATUS``
     - 14n + 0
     - done of controller n
   * -
     - 14n + 1
     - fail of controller n
   * -
     - 14n + 5 : 14n + 2
     - bank (or delay macro) of the first failing read, zero when fail is 0
   * -
     - 14n + 13 : 14n + 6
     - address of the first failing read, zero when fail is 0
   * - ``ERR_STATUS``
     - 7:0
     - error bits 7 to 0 of the parser

The ``BYPASS`` instruction is the one that IEEE 1149.1 requires. It is not
the configuration register of the same name at address 0x07, which the TAP
can neither read nor write.

Controller n is partition n for n = 0 to 3 and the top for n = 4. A
controller's fields read zero until its done bit reads 1, and done appears at
Capture-DR within five ``tck`` periods of being set. Each error bit is
synchronised into ``tck`` on its own, which is safe because it only rises
until ``rst_n``, and it appears at Capture-DR within three ``tck`` periods of
being set.

Running memory BIST
-------------------

#. Load ``BIST_CTRL`` with the controllers you want and start = 1.
#. Wait for the grant. The renderer grants the run only when no stripe is
   open, no row waits to retire and no flush row is due. ``in_ready`` goes
   low at the grant, and a word taken in the same cycles waits until the run
   ends.
#. Poll ``BIST_STATUS`` until done reads 1 for each selected controller,
   and read fail, bank and address. The fields hold while start stays 1.
   Each controller clears its macros as the last part of its run, before it
   reports done, and ``in_ready`` returns when every selected controller
   reports done.
#. Load ``BIST_CTRL`` with start = 0. Done and fail clear. Traffic goes on,
   and a new start is accepted only when the controllers are idle, 320
   ``clk`` cycles after the synchronised start has fallen. A start raised
   before then waits until that time.

The synchronised start follows the start bit by two or three ``clk``
cycles. A run starts only on its rising edge, so a start bit that is already
1 must be written 0 and then 1 again. The TAP loads the select bits only at
an Update-DR that finds the start bit at 0, so a run uses the select loaded
with its start. Select bits written while start is 1 are ignored, and
``BIST_CTRL`` still captures the run's select with start 1. To change the
select, write start = 0 and then the new select with start = 1. A start with
no controller selected is granted and ends at once. On an idle block
``in_ready`` is then high again at the 8th rising ``clk`` edge after the last
one before the falling ``tck`` edge in Update-DR, or the 9th where the start
synchroniser resolves late. Loading start = 0 before done cancels the run.
The controllers then clear their macros, and ``in_ready`` stays low for 320
``clk`` cycles after the synchronised start has fallen while the clear runs.

Resets at the ports
===================

``rst_n`` must stay low for at least 8 ``clk`` cycles and ``trst_n`` for at
least one ``tck`` period. The reasons, and what each reset clears inside, are
given in the Jyvaskyla-BKR specification, Resets.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - At the ports
   * - ``rst_n`` falls
     - The last rising ``clk`` edge that can take a word is the 3rd after
       the fall, the 4th where the reset synchroniser resolves the fall
       late, or the 1st in ``test_mode``, where the synchroniser is
       bypassed. ``in_ready`` is low after that edge and ``out_valid`` after
       the next, and both stay low during the reset. A word taken at or
       before that edge is lost with all others in flight.
   * - ``rst_n`` rises
     - ``in_ready`` stays low while the ring is cleared and first rises on
       the 324th rising ``clk`` edge after the rise, the 325th where the
       synchroniser resolves the release late, or the 322nd in
       ``test_mode``. A pixel before the first ``sos`` is dropped and sets
       error bit 1. ``ERR_STATUS`` and ``BIST_STATUS`` read zero at a
       Capture-DR on the third rising ``tck`` edge after the rise and at
       every later one. An earlier capture shows each error bit as it was
       before the reset or zero, and each controller's 14 bits either as
       they were before the reset or zero, never a mixture.
   * - ``trst_n`` falls
     - The TAP enters Test-Logic-Reset with IDCODE selected, and ``tdo`` is
       0. The start bit clears and the select bits stay.
   * - ``trst_n`` rises
     - The TAP accepts ``tms`` from the next rising ``tck`` edge.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - End impulse of the previous pixel and start impulse of this pixel on
       one column of one bank
     - Both are added. The start impulse takes the new sum of the end
       impulse through the forwarding select, and the result does not depend
       on the order, because lanes add modulo 2^16.
   * - An impulse and the retirement of a row in one bank
     - Never meet. The retiring row is ``HALF`` rows from the scattered row,
       beyond the largest radius.
   * - Configuration write during a stripe
     - Goes to the shadow set and takes effect at the next ``sos`` in the
       stream. The running stripe keeps its set.
   * - Two writes to one address before an ``sos``
     - The later one is kept.
   * - ``sos`` pixel while the previous stripe's pixels are in the evaluator
     - The ``sos`` pixel enters at once and loads the active set as it
       enters. Every earlier pixel has finished its table reads by then, and
       the pixel just ahead of it takes its ``BYPASS`` bit on that same edge,
       still from the old set. Each pixel is therefore evaluated with its own
       stripe's set.
   * - Stripes with different ``BYPASS`` values in flight together, back to
       back, as short as one row, or held by ``out_ready`` low
     - Every word follows the ``BYPASS`` value of its own stripe, whichever
       stripe started last.
   * - BIST request during a stripe, while its rows wait to retire, or
       during flush rows
     - The request waits until the stripe's rows have retired. A stripe is
       never cut by a run, and each stripe is processed either wholly before
       a run or wholly after it. An ``sos`` pixel that arrives while the
       previous stripe's rows wait to retire goes first. Between a request
       and an ``sos`` pixel that meet while the ring is empty, the order is
       free.
   * - Start = 0 before the grant
     - The request is withdrawn and nothing else happens.
   * - ``rst_n`` alone during traffic
     - All words in flight are lost, the error bits clear and the TAP is
       untouched. The stripe reader must start again with an ``sos`` pixel.
   * - ``rst_n`` alone during a BIST run
     - The run is abandoned and the ring is cleared. ``BIST_STATUS`` reads
       zero from the third rising ``tck`` edge after ``rst_n`` rises, and a
       start bit left at 1 starts nothing until it is written 0 and then 1.
   * - ``trst_n`` alone during a BIST run, before done
     - The start bit clears, so the run is cancelled, done and fail clear and
       the ring is cleared. ``in_ready`` returns 320 cycles after the
       synchronised start has fallen. No earlier result can be read as the
       result of a later run.
   * - ``trst_n`` alone after done
     - Done and fail clear. Traffic, which has already resumed, is untouched.
   * - ``trst_n`` alone with no run requested
     - The core is untouched.
   * - ``rst_n`` and ``trst_n`` together
     - Both domains reset. No run starts.
   * - ``out_ready`` low
     - Words wait in the output FIFO, slots stop when no entry can be
       reserved, and then ``in_ready`` falls. Nothing is lost.
   * - Pixel during a flush row or a ring clear
     - The pixel waits for the flush row or the clear to end.
   * - Framing error
     - The stripe ends as given under Framing and error bits.

Ports of bkr_layer
==================

The partition is a hardened block. Each input is captured by a flop at its
pin and each output is driven by one. Names are in the partition's own frame
(R0). Its port budgets are given in the Jyvaskyla-BKR specification,
Partition port budgets.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Bits
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - core clock, pin at the middle of the edge
   * - ``rst_n``
     - in
     - 1
     - north
     - synchronous reset, active low, captured at the pin
   * - ``slot_start``
     - in
     - 1
     - west
     - one-cycle pulse, at least 8 cycles apart
   * - ``slot_col``
     - in
     - 8
     - west
     - column x of the slot
   * - ``slot_row``
     - in
     - 4
     - west
     - ring row of the scattered row, ``y mod RING_ROWS``
   * - ``slot_flush``
     - in
     - 1
     - west
     - 1 for a slot with no pixel
   * - ``scat_valid``
     - in
     - 1
     - west
     - 1 when this layer's share is not zero
   * - ``scat_color``
     - in
     - 30
     - west
     - ``{blue, green, red}``
   * - ``scat_share``
     - in
     - 16
     - west
     - this layer's share, U1.15
   * - ``scat_radius``
     - in
     - 3
     - west
     - disc radius
   * - ``scat_rows_above``
     - in
     - 3
     - west
     - stripe rows above the pixel, at most ``RMAX``
   * - ``scat_rows_below``
     - in
     - 3
     - west
     - stripe rows below the pixel, at most ``RMAX``
   * - ``scat_dither``
     - in
     - 4
     - west
     - dither value d of the pixel
   * - ``sum_valid``
     - out
     - 1
     - east
     - one-cycle pulse for each slot
   * - ``sum_data``
     - out
     - 64
     - east
     - disc sum ``{cov, blue, green, red}``, 16 bits each
   * - ``bist_start``
     - in
     - 1
     - north
     - level, ``clk`` domain
   * - ``bist_done``
     - out
     - 1
     - north
     - run complete
   * - ``bist_fail``
     - out
     - 1
     - north
     - a read failed
   * - ``bist_fail_bank``
     - out
     - 4
     - north
     - bank of the first failing read
   * - ``bist_fail_addr``
     - out
     - 8
     - north
     - address of the first failing read
   * - ``scan_en``
     - in
     - 1
     - north
     - scan enable
   * - ``scan_in``
     - in
     - 4
     - north
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - north
     - chain outputs

The slot fields are valid only in the cycle in which ``slot_start`` is 1 at
the pin, cycle 0. The retiring ring row ``(slot_row + HALF) mod RING_ROWS``
is read at ``slot_col`` by the edge that starts cycle 9 (the ring read), and
``sum_valid`` is 1 in cycle 13 with the prefix sum of that row up to
``slot_col``. Each slot gives a sum, flush slots too, and the top decides
which sums are emitted. A slot with ``slot_col`` = 0 discards the previous
slot's end impulse, and a flush slot still applies it.

After ``rst_n`` rises, the partition clears its 16 banks in 256 cycles.
Counting the first cycle in which ``rst_n`` is high at the pin as cycle 0,
``slot_start`` may first be 1 in cycle 250. A rising edge of ``bist_start``
while the controller is idle starts a run, and done, fail, bank and address
hold while ``bist_start`` stays high. ``bist_start`` falling during a run
aborts it and clears the banks, and falling after done returns the four
outputs to zero. The top waits 320 cycles after it lowers ``bist_start``
before it raises it again.

Scan
====

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1) the 20 chains run at
250 MHz from ``scan_in[n]`` to ``scan_out[n]``. Chains 4k to 4k + 3 run
through partition k, on its ``scan_in[3:0]`` and ``scan_out[3:0]``, and chains
16 to 19 through the top. Each scan flop passes its bit on inverted, because
ASAP7's scan flop has only an inverted output. The TAP's flops are not on any
chain.
