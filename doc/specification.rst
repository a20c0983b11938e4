=============================
Jyvaskyla-BKR specification
=============================

Jyvaskyla-BKR renders synthetic depth of field in the camera pipeline of a
phone application processor. It takes 256-column stripes of 48-bit pixels
(10-bit RGB, 12-bit depth and framing flags) on its west edge, splits each
pixel between two of four depth layers, spreads each layer's share over a disc
whose radius follows the pixel's defocus, and blends the four layers front to
back into one pixel. That pixel leaves on the east edge for the upsampler. One
pixel enters and one leaves every 8 cycles of the 1.188 GHz core clock, which
is 148.5 Mpixel/s and covers 1080p60 with stripe overlap. A fast grade of the
same layout runs the core clock at 1.25 GHz, 156.25 Mpixel/s (Speed grades).

The block is built in ASAP7 as one top level, ``bkr_top``, that holds four
copies of one hardened partition, ``bkr_layer``. Partition k serves layer k,
and layer 0 is the nearest. The ports, the configuration registers and the
test access port are specified in the Jyvaskyla-BKR interface.

All sizes in this document follow the ring depth ``RING_ROWS``, an even
parameter of ``bkr_pkg`` from 10 to 16, and the figures given are for the
built value of 16. The plan had 14 rows. The first synthesis gave 16,328
cells a partition at 14 rows against the planned 25,000, and a trial at 16
rows gave 18,135, so 16 rows come nearest (run record "First synthesis and
ring depth"). Throughput does not depend on the depth.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Parameter
     - Value
     - Meaning
   * - ``RING_ROWS``
     - 16
     - ring banks in each partition, one stripe row each
   * - ``HALF``
     - 8
     - ``RING_ROWS/2``, rows between a pixel's scatter and its output, the
       number of delay macros and the number of flush rows after an error
   * - ``RMAX``
     - 7
     - ``HALF - 1``, the largest disc radius
   * - columns
     - 256
     - pixels in a stripe row, halos included
   * - slot
     - 8 cycles
     - least time between two pixels, in and out

Data flow
=========

A pixel passes through the units below in order. The top level holds the
parser, evaluator, sequencer, delay memory, compositor and test access port,
and each partition holds the scatter unit, its ring of banks and the row
prefix sum.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Instance
     - Function
   * - ``bkr_parser``
     - ``u_parser``
     - Takes configuration words out of the stream into the shadow set,
       checks framing, keeps the sticky error bits and supplies missing
       framing flags after an error.
   * - ``bkr_evaluator``
     - ``u_evaluator``
     - Holds the active configuration set, converts depth to a disc radius
       and splits the pixel between the two layers on either side of its
       nearest layer bound, on one shared pipelined multiplier.
   * - ``bkr_sequencer``
     - ``u_sequencer``
     - Starts at most one slot every 8 cycles and broadcasts it to the four
       partitions in lockstep. It keeps the row counter, runs flush and
       filler slots and grants memory BIST.
   * - ``bkr_scatter``
     - ``u_layer*.u_scatter``
     - Forms the weighted, dithered lanes of the pixel and the start and end
       impulses of its disc on each row that the disc reaches.
   * - ``bkr_bank``
     - ``u_layer*.g_bank[j].u_bank``
     - Accumulates impulses into ring row j by read-modify-write, and reads
       and clears the retiring row.
   * - ``bkr_prefix``
     - ``u_layer*.u_prefix``
     - Sums the retiring row along its columns, which gives the layer's disc
       sum at each column.
   * - ``bkr_delay``
     - ``u_delay``
     - Holds the sharp pixel, the input pixel as it arrived, for ``HALF``
       rows, one row a macro.
   * - ``bkr_compositor``
     - ``u_compositor``
     - Normalises each layer by its coverage, blends the layers front to back
       and forms the output word.
   * - ``bkr_tap``
     - ``u_tap``
     - Test access port on ``tck``. It uses the state machine and scan
       protocol of IEEE 1149.1 without boundary scan, so it does not serve
       as a chip's compliant TAP.
   * - ``bkr_mbist``
     - ``u_mbist``, ``u_layer*.u_mbist``
     - Memory BIST and ring clear, one controller for each partition's banks
       and one for the delay macros.

Macros, clock gates and synchronisers are used only through the wrappers
``bkr_sram_256x64``, ``bkr_clock_gate`` and ``bkr_sync``. The design holds
4 x 16 ring banks and 8 delay macros, 72 ``fakeram_256x64`` in all.

Number formats
==============

A format Um.n is unsigned with m integer and n fraction bits, and Sm.n is
two's complement with m integer bits besides the sign. ``>>`` is a shift of
an unsigned value, ``>>>`` an arithmetic shift (floor), and divisions round
down.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Quantity
     - Format
     - Range
   * - colour channel ``c``
     - U10.0
     - 0 to 1023
   * - depth, ``FOCUS``, ``BOUNDk``
     - U12.0
     - 0 to 4095
   * - ``x = depth - FOCUS``, ``dist``
     - S12.0
     - -4095 to 4095
   * - coefficient, Horner accumulator, curve value ``y``
     - S1.16
     - -131072 to 131071
   * - segment coordinate ``u``
     - U0.16
     - 0 to 65535
   * - ramp input ``t``
     - U4.12
     - 0 to 65535
   * - ``RAMP_SCALE``
     - U1.16
     - 0 to 131071
   * - layer share
     - U1.15
     - 0 to 32768
   * - disc weight ``a17``
     - U1.17
     - 0 to 131072
   * - ring lane, disc sum
     - U3.13, modulo 2^16
     - 0 to 65535

Evaluator
=========

Both curves are piecewise cubics with eight segments of power-of-two length,
shorter where the curve's fourth derivative peaks, with their coefficients
taken from a table ("The piecewise non-linear approximation of the sigmoid
function and its implementation in FPGA", section 1). That document evaluates
in single-precision floating point, and this design uses fixed point instead.
Each cubic is evaluated by Horner's rule on one shared multiplier:

.. code-block:: text

   mac(acc, u, c)  = sat18(((acc * u + 2^15) >>> 16) + c)
   horner(C, u)    = mac(mac(mac(C3, u, C2), u, C1), u, C0)

``sat18`` clamps to the S1.16 range. The segment of an input X is the largest
k in 0 to 7 with ``X >= START[k]`` (k = 0 if none), and its coordinate is
``u = min(65535, (X - START[k]) << (16 - E[k]))``, where the segment is 2^E[k]
codes long and E[k] is 0 to 15, and u = 0 where X is below START[0].

The defocus curve gives the disc radius. The segments lie on x, compared as
signed values, and ``y = horner(DEF_COEF[k], u)`` is the radius divided by 8:

.. code-block:: text

   x      = depth - FOCUS
   radius = min(RMAX, ((|y| << 3) + 2^15) >> 16)

Both sides of the focus depth blur alike. The default curve is
``y = x / (|x| + 512)`` over [-4096, 4096).

The coverage ramp splits the pixel between two layers. The nearest bound b
minimises ``|depth - BOUNDb|``, with ties going to the lower b. Only the
positive half of the ramp is stored, and the negative half is one minus it
("The piecewise non-linear approximation of the sigmoid function and its
implementation in FPGA", section 2):

.. code-block:: text

   dist  = depth - BOUNDb
   t     = min(65535, (|dist| * RAMP_SCALE) >> 4)
   y     = horner(RAMP_COEF[k], u)             segments on t
   s     = clamp((y + 1) >>> 1, 0, 32768)      U1.15
   back  = (dist >= 0) ? s : 32768 - s
   front = 32768 - back

Layer b receives ``front`` and layer b + 1 receives ``back``. The shares sum
to exactly one, and no other layer receives anything. A partition sees the
pixel as valid only when its share is not zero. The default ramp is the
sigmoid on t from 0 to 16, and it must stay within 1e-4 of the exact sigmoid
at each of the 65,536 t codes, fixed-point evaluation and U1.15 output
included. With the default ``RAMP_SCALE`` of 0.125, t reaches 16 at 128 depth
codes from a bound.

A pixel needs seven multiplies, three for each cubic and one for the ramp
scale. Pixels enter the evaluator only in one phase of the 8-cycle slot, so
every offset of the pipeline has a fixed phase, and the seven multiplies of
one pixel fall on seven different phases of the shared multiplier.

Active configuration set
------------------------

The evaluator holds one active set of ``FOCUS``, the bounds, ``RAMP_SCALE``,
``BYPASS`` and both curve tables. The ``sos`` pixel of a stripe loads it from
the shadow set on the edge that takes the pixel into the evaluator. Pixels
enter at least 8 cycles apart, so at full rate this is the edge that ends the
previous pixel's offset 7, and it is never earlier. A pixel reads the tables
in offsets 0 to 6, so the older pixels have finished their table reads one
edge before the set changes. The bypass bit is read at offset 7 into a copy
that is clocked by that same edge, and the copy still takes the value from
before the load, which is the pixel's own set. No pixel reads a set that was loaded after it entered, and
no read may move later than offset 7. Each read, the offset-7 read of the
bypass bit (``READ_BYPASS``) included, has an assertion in the evaluator that
fails if the set was loaded since the pixel entered. The ``sos`` pixel
therefore enters at once, without waiting for the previous stripe to leave
the evaluator, and back-to-back stripes keep one pixel every 8 cycles.
``HEIGHT`` is taken by the parser when it opens the stripe.

The parser decodes only the word at the head of its two-word buffer, so a
configuration word directly behind an ``sos`` is written to the shadow set
after the ``sos`` pixel has loaded it, and a word directly ahead of the
``sos`` is written before.

Scatter
=======

A disc of radius r has the half-width ``w(r, dy) = floor(sqrt(r^2 - dy^2))``
on the row dy away from its centre, for ``|dy| <= r``. Its pixel count N(r)
and the reciprocal ``K(r) = round(2^17 / N(r))`` (halves rounded up) are
constants.

.. list-table::
   :header-rows: 1

   * - r
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - N(r)
     - 1
     - 5
     - 13
     - 29
     - 49
     - 81
     - 113
     - 149
   * - K(r)
     - 131072
     - 26214
     - 10082
     - 4520
     - 2675
     - 1618
     - 1160
     - 880

The scatter weights the pixel by its share and rounds each of the four lanes
with a 4 x 4 ordered dither, indexed by the pixel's row within the stripe
``ys`` and its column x. Without the dither a full region at r = 6 would
hold only 0.993 of coverage and flat regions would band.

.. code-block:: text

   a17   = (share * K(r) + 2^14) >> 15
   D     = [[0, 8, 2, 10], [12, 4, 14, 6], [3, 11, 1, 9], [15, 7, 13, 5]]
   d     = D[ys mod 4][x mod 4]
   cov   = (a17 + d) >> 4
   lane  = (c * a17 + (2 * d + 1) * 512) >> 14        for c in red, green, blue
   v     = {cov, blue, green, red}                    bits 63:48 down to 15:0

The colour lanes' offset for dither value d is (2d + 1)/32 of a lane LSB, so
their rounding is unbiased over the 16 values. The coverage lane uses d/16,
which rounds alike, because a17/16 is always a whole number of sixteenths.

For each dy in [-r, r] with ``-above <= dy <= below``, the scatter adds +v
at column ``max(0, x - w)`` and -v (two's complement in each lane) at column
``x + w + 1`` if that is at most 255, both on ring row
``(y + dy) mod RING_ROWS``. Here ``above = min(RMAX, ys)`` and
``below = min(RMAX, H - 1 - ys)`` count the stripe's rows on each side of the
pixel, and H is the stripe height (``HEIGHT``, with 0 taken as 1). A disc
therefore reaches at most 7 rows up and 7 rows down, and never a row outside
its own stripe. The stripe reader sends halos, so discs are cut at columns 0
and 255.

All lanes add modulo 2^16, so an end impulse cancels its start impulse
exactly and no partial sum needs saturation. The largest disc sum is 4.30 of
coverage, found by giving each neighbour that can reach a position the
smallest radius that does. U3.13 holds it.

Ring accumulation
=================

Ring row ``y mod RING_ROWS`` holds the running sums of stripe row y, where y
counts rows since reset, flush rows included. Each bank applies two
read-modify-writes in each slot. A is the end impulse of the previous pixel
on the row, and B is the start impulse of this pixel. A slot with column 0
discards A, because the previous pixel belongs to another row, and a flush
slot applies A but has no B.

The bank period starts with the ring read, 9 cycles after ``slot_start`` at
the partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Bank cycle
     - Bank in a disc
     - Retiring bank
   * - 0
     - read column of A
     - read column x of the slot
   * - 1
     - read column of B, sum A captured
     - word captured into the bank register
   * - 2
     - write sum A, sum B captured
     - write zero
   * - 3
     - write sum B
     - idle
   * - 4 to 7
     - idle
     - idle

B's read comes before A's write. When both hit one column, which happens
wherever both half-widths are zero (in-focus regions, and the top and bottom
row of each disc), sum B is formed from sum A through the forwarding select
instead of from the stale read data. The accumulate loop is the read data or
the previous sum, selected, plus the operand, into the bank's sum register in
one cycle. The 16 banks stand in two tiers of 8. The operand (+v or -v)
reaches each tier through two register stages and waits in a register local
to the tier, so no long wire feeds the adder. Each bank computes its own two
columns from the broadcast column, radii, row limits and ring row.

Retirement, row flags and clearing
==================================

While row y is scattered, ring row ``(y + HALF) mod RING_ROWS``, which holds
row y - ``HALF``, retires at the column of each slot. That row is 8 rows from
the scattered row, beyond the largest radius, so retirement never meets an
impulse. The prefix sum keeps a running sum of the retired words along the
row, restarted at column 0, and that sum is the layer's disc sum at the
column. The retired word is written to zero in the same slot, so the bank is
clear when it becomes row y + ``HALF``.

Each ring row has a flag that says whether it holds a stripe row. The flag is
written when the row's scatter begins, set for a stripe row (filler slots
included) and cleared for a flush row. A retired row is emitted only when its
flag is set. Rows before the first stripe and flush rows therefore give no
output. A stripe without framing errors, however short, gives one output word
for each input pixel, and a stripe cut by an error gives 256 words for each
row it reached.

After reset and after each memory BIST run the banks hold no valid data.
Each partition's BIST controller then clears all its banks together, 256
cycles writing zero to all its macros, and no slot starts until the clear
has ended. The delay macros need no clear, because their rows are read only
under a set flag.

Sequencer
=========

The sequencer starts a slot at least 8 cycles after the previous one, when
an evaluated pixel waits in its input FIFO or a flush or filler slot is due,
and the output FIFO has a free entry for each emitting slot in flight. It
broadcasts the slot's column, ring row, flush bit and pixel fields to all
four partitions in the same cycle. The row counter y runs on across stripes,
the ring row is ``y mod RING_ROWS`` and the delay macro is ``y mod HALF``.

The compositor registers each transfer at the output port at the east edge,
and the sequencer registers it once more, so a credit returns to the
sequencer two cycles after its word has left. This keeps ``out_ready`` off
the path across the die. A credit is then held for 32 cycles from the slot
decision, and the output FIFO of 6 words covers that at full rate with two
words to spare for short stalls.

Stripe overlap and flush
------------------------

Because the row counter runs on, the first ``HALF`` rows of a stripe retire
the last ``HALF`` rows of the stripe before it, and back-to-back stripes keep
one pixel every 8 cycles. A stripe's rows are always consecutive ring rows.
Between stripes the sequencer chooses in this order:

#. After a stripe cut by a framing error, it runs ``HALF`` flush rows, even
   when an ``sos`` pixel waits.
#. If a pixel waits in its FIFO, in the evaluator or at the input port, it
   waits for that pixel. Between stripes such a pixel is an ``sos``, and it
   enters the evaluator at once under the single active set.
#. If configuration words are arriving, it waits.
#. If rows are still waiting to retire and no input word has been offered
   for 256 cycles since the last slot that carried a pixel, it runs one
   whole flush row of 256 slots without input. A reader that pauses before
   an ``sos`` therefore loses only its pause, and the last rows of the final
   stripe leave at most 256 cycles later than they otherwise would.
#. If memory BIST is requested and no row waits, it grants BIST.

A pixel that arrives during a flush row waits until the row ends, which can
take up to 2,048 cycles. The discs of a stripe cut by a framing error are
still limited by row ``HEIGHT`` - 1, so they can reach rows below its last
emitted row. The flush rows after the error keep the next stripe off those
rows, which are cleared as they retire and never emitted.

The workload run measures throughput over back-to-back stripes. It prints
``cycles_per_pixel``, the larger of the input and the output interval, both
taken over the window from the first to the last input pixel accepted with
``out_ready`` high. The output interval counts the words delivered in that
window, over the cycles from the first to the last of them, so the drain of
the final rows does not count. The run fails above 8.0. It then repeats the
case with reader pauses of 200 and 113 cycles before an ``sos``, and fails
if a pause costs more than its own length.

Framing errors
--------------

When a stripe ends on error bit 0, 2 or 3 (Jyvaskyla-BKR interface, Framing
and error bits), the parser marks the last pixel taken, or for bit 2 sends
the offending ``sos`` pixel once more as a closing marker ahead of itself.
The sequencer then completes the row with filler slots up to column 255.
A filler slot scatters nothing, writes an all-zero sharp pixel to the delay
row and is emitted like any stripe slot. A marker at column 0 gives a whole
filler row. The emitted flags are those of a closed stripe, ``eol`` at each
column 255 and ``eos`` at column 255 of the last row, and then ``HALF``
flush rows follow. The reference model does the same, and the testbench's
``framing`` run compares the RTL with it word for word.

BIST grant
----------

Memory BIST is granted only when no stripe is open, no row waits to retire,
no flush row is due, the ring clear after reset has ended and no slot has
started in the last 31 cycles, so the last slot has left every pipeline. A
stripe is open from its first slot until its last row has been scattered. An
``sos`` pixel that is still at the input or in the evaluator at the grant
waits for the run, and its stripe follows whole. A run begins only on a rising edge of the synchronised
start, seen by an edge flop whose reset value is 1, so a start bit still set
when ``rst_n`` ends starts nothing. The controller select is captured at the
grant.

From the grant no slot starts, and input is refused, until every selected
controller reports done. Each controller ends its run with the clear pass, so
the ring is clear when it reports done. A low synchronised start withdraws a
request that has not been granted, and nothing else happens. During a run it
cancels the run, clears done and fail and leads to the ring clear, and slots
and input stay stopped for 320 cycles while the clear runs. After done it
clears the results. The sequencer grants again only when the controllers are
idle, 320 cycles after the synchronised start has fallen.

Each controller runs March C- twice on all its macros in parallel, first
with solid backgrounds (all zeros and all ones) and then with checkerboard
backgrounds (0x5555... and 0xAAAA..., alternating with the address's least
significant bit), and then a clear pass of zeros. It then reports done, with
the bank and address of its first failing read (the lowest bank on a tie).
The results hold while the start stays high. Read data is compared one cycle
after the read address is sampled.

A run takes 5,376 controller cycles, two March C- passes of 10 operations
on each of 256 words and the clear pass. At the ports it is counted from the
last rising ``clk`` edge before the falling ``tck`` edge in Update-DR to the
first rising edge with ``in_ready`` high. That count is 5,390 cycles with a
partition selected and 5,387 for the delay controller alone, or one more
where the start synchroniser resolves a cycle late. The testbench's ``bist``
run checks it.

Compositor
==========

For each slot the compositor takes the four layers' disc sums, with coverage
lane ``A[k]`` and colour lanes ``C[k][c]`` (unsigned, 16 bits), and the sharp
pixel from the delay memory. A layer's weight is its coverage, clamped at
one and at whatever the layers in front of it leave, so the weights add up to
at most one and a surface split between two layers hides everything behind
it.

.. code-block:: text

   alpha[k] = min(A[k], 8192)
   rem = 8192
   for k = 0 .. 3:  W[k] = min(alpha[k], rem);  rem = rem - W[k]
   Wtot     = 8192 - rem
   f[k]     = (A[k] == 0) ? 0 : floor(W[k] * 16384 / A[k])          0 to 16384
   P[k][c]  = (C[k][c] * f[k]) >> 14
   S[c]     = P[0][c] + P[1][c] + P[2][c] + P[3][c]
   out[c]   = (Wtot == 0) ? sharp[c] : min(1023, floor((S[c] * 2048 + Wtot) / (2 * Wtot)))

Both divisions, by ``A[k]`` and by ``2 * Wtot``, are long divisions that
give three quotient bits a cycle. A step compares the remainder with all
seven multiples of the divisor at once and keeps the largest that fits,
which costs one subtraction and a select instead of three subtractions in a
row. Slots arrive 8 cycles apart, so each divider iterates in place.

The output word carries ``out`` as its colour and the sharp pixel's depth and
flags. The blended colour is divided by the total weight, so a position that
any layer covers keeps its full brightness, and the sharp pixel is used only
where no layer covers the position at all.

Depth-of-field bypass
=====================

The ``BYPASS`` register (Jyvaskyla-BKR interface, Configuration) gives every
pixel of a stripe its sharp colour in place of the composited one. The
partitions scatter the stripe and the compositor blends it as usual, and only
the compositor's final select changes, so the depth, flags, word count,
latency and stall behaviour stay as they are. The last line of the
compositor's arithmetic becomes:

.. code-block:: text

   out[c] = (Wtot == 0 or bypass) ? sharp[c] : min(1023, floor((S[c] * 2048 + Wtot) / (2 * Wtot)))

The bit travels with its pixel, because several stripes can be in flight
between the evaluator and the compositor. A stripe's last ``HALF`` rows leave
while the next stripe's first rows are scattered, and a stripe can be a
single row, so the delay memory can hold rows of several stripes while a newer
``sos`` has already replaced the active set. A single register at the
compositor, or a read of the active set after offset 7, would give a newer
stripe's bit to the last pixels of an older one. The bit is therefore read
from each pixel's own set and carried through the registers below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Register
     - Clock
   * - ``bkr_parser``
     - ``shadow_bypass``, written by a configuration word at 0x07
     - ``clk``, no gate
   * - ``bkr_evaluator``
     - ``bypass`` in the active set, loaded with the ``sos`` pixel
     - the gate of ``FOCUS``, the bounds and ``RAMP_SCALE``
   * -
     - ``bypass_late``, the offset-7 copy
     - the gate of offset 7
   * -
     - ``result_bypass``, with the other results at offset 15
     - the gate of offset 15
   * - ``bkr_sequencer``
     - the ``bypass`` field of the pixel FIFO entry
     - the entry's gate
   * -
     - bit 42 of ``delay_word``, zero for a filler slot
     - the slot gate
   * - ``bkr_delay``
     - bit 42 of ``word``, the command register near the macros
     - the command gate
   * -
     - bit 42 of the delay macro's word, behind the BIST select
     - ``clk``
   * -
     - ``read_word``, then the hand-on register ``sharp_word``
     - the read and hand-on gates
   * - ``bkr_compositor``
     - bit 42 of ``sharp_early``
     - the load stage's gate
   * -
     - ``use_sharp``, the bit ORed with "nothing covers"
     - the late stage's gate

The shadow bit is clocked by ``clk`` directly and keeps its value through its
enable. It was built that way for the metal-only change of release 1.2, which
had spare flops but no spare clock gate, and the RTL keeps that structure. The
other new registers share the gates of the groups they join.
The delay word holds the colour in bits 29:0, the depth in bits 41:30 and the
bypass bit in bit 42, and its top 21 bits are written as zero. A filler slot
writes an all-zero word, so filler words stay composited, and a flush slot
writes nothing. Bit 42 passes the wrapper's BIST select like every other bit,
so memory BIST still writes, compares and clears all 64 bits of each delay
macro. At the compositor the bit joins the register that already selects the
sharp colour where nothing covers, so the select stage and the latency are
unchanged.

The locked testbench predicts error bit 4 from the address set without 0x07,
so the bypass cases run in a testbench of their own, which ``make
bypass-bench`` runs on the RTL. It is also an extra testbench of the top's
sign-off configuration, so its runs count for coverage and mutants while the
locked testbench runs beside it unchanged. The sign-off command's gate simulation
runs the locked testbench alone, so ``make signoff`` runs the bypass
testbench on the top's final netlist as well (``make bypass-gates-top``). That
step then repeats the BIST case ``bist42`` with bit 42 of the write data of
delay macro 3 forced to 1 and to 0 in the netlist, and it passes only when
both forced runs stop on the testbench's BIST check.

The bypass in the RTL
---------------------

Release 1.2 made the bypass as a metal-only change of the top (Metal-only
changes). Its RTL change was kept as a patch applied to a copy of ``rtl/``, so
that the base layout rebuilt from release 1.1's RTL, and the changed top was
made from the base top's final database. Both stand at commit 1e442b5.

From release 1.3 the bypass is part of ``rtl/``, and both levels are built from
it with every spare cell free. It changes six units of the top
(``bkr_parser``, ``bkr_evaluator``, ``bkr_sequencer``, ``bkr_delay``,
``bkr_compositor`` and ``bkr_top``). The partition's RTL files are those of
release 1.2, byte for byte.

Output error budget
===================

The reference model computes each output both bit-exactly, as specified
above, and in floating point. The floating-point path uses the exact sigmoid,
the exact weight share / N(r) without dither, and the compositor's rule
without rounding. It takes the same radius and nearest bound as the
fixed-point evaluator, because a depth on a rounding step of the radius can
go either way. The testbench compares the RTL with the bit-exact path word
for word. The bit-exact path must stay within the budget below of the
floating-point one for each kind of content.

The figures come from the model test (``python3 model/test_model.py``) at
commit 543ca2e, with ``RING_ROWS`` = 16. A derived figure is the exact worst
case of a whole disc, found from how often each dither value falls in the
disc for all 16 Bayer phases. A measured figure is taken on a generated case.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Content
     - Budget
     - Model test
   * - Ramp share, any of the 65,536 t codes
     - 1e-4
     - 6.1e-5
   * - Flat fields of codes 7, 300 and 519 in columns 0 to 127, and 300 to
       332 rising along the row in columns 128 to 170, 171 to 213 and 214 to
       255, 13 rows, with FOCUS 1088, RAMP_SCALE 7933 and the bounds at
       reset. The depths are 2448, 3072 and 3065 (r = 6, shares 1.0, 0.4999
       and 0.3000) in that order in each half.
     - 2 codes
     - 2 derived for the flat fields, 1.71 measured on the gradient's
       13 rows (1.50 at whole discs)
   * - Flat field of any colour and share
     - 3 codes
     - 3 derived at r = 7
   * - Two-colour pixel checker on a layer bound, shares 0.5 and 0.5
     - 9 codes at r = 6, 11.5 codes at r = 7
     - 8.64 and 11.20 derived over every pair of codes
   * - Random colour
     - 3.44 codes at r = 7
     - 3.14 measured on the workload case at full opacity

The bounds hold where the discs are whole. Where a stripe edge cuts them, the
lanes hold less weight, so the test multiplies each error by the position's
opacity (``Wtot / 8192``) before it compares. The 2-code budget holds only for
the case named, because the error depends on the exact share. On 16 rows the
same case reaches 1.67 codes at whole discs. The same rise from 300 to 332
spread along all 256 columns of a 16-row stripe at share 0.5 gives 2.44 codes
at whole discs, in the RTL and in the bit-exact model alike. With plain
rounding in place of the dither, the flat fields at r = 6 reach 13.64 codes,
and the test rejects that.

At r = 7 a disc pixel weighs 8192/149 = 55 LSB, and a dark colour adds less
than one LSB to its colour lane with each impulse. The count of each dither
value over the disc then decides the rounding, which is why flat fields of
any colour get 3 codes, and why the fields of codes 7, 300 and 519 reach
3 codes at r = 7 against 2 at r = 6.

The Bayer matrix puts dither values 0 to 7 on the pixels whose row and
column add up to an even number, so a pixel checker gives each of its two
colours one half of the dither, and their rounding is biased. Each impulse
can gain or lose up to 17/32 of an LSB. The budget is derived from an
exhaustive sweep over every pair of codes at each of the 16 disc centres of
the Bayer tile. The worst case is 11.20 codes at r = 7 (codes 111 and 92:
a lane value of 2.471 LSB rounds up on all 80 impulses of its half of the
disc) and 8.64 codes at r = 6.

Random colour has no such bias. Its error is the noise of the dither
roundings added over the disc, which grows as the square root of the impulse
count. Its budget of 3.0 codes at r = 6 was set from the model test at
commit 2cb0169 with 14 rows, which measured 2.81. Above r = 6 it is scaled by
sqrt(N(r)/113), which gives 3.44 at r = 7. It is a regression bound and not a
proof. Content chosen pixel by pixel against its dither values reached about
19 codes at r = 7 in a one-off run of the model. No budget covers such
content, and this is a known weakness of the ordered dither.

Latency
=======

From the ring read in any partition to ``out_valid`` at the east port takes
18 cycles, against the specification's limit of 20, when the output FIFO is
empty and ``out_ready`` is high. Assertions in the RTL hold each level to its
part, 4 cycles from the read to the partition's pin and 14 from there to the
port, because the testbench cannot see the ring read.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Stage
   * - 0
     - retiring word read, address sampled by the macro
   * - 1
     - bank register
   * - 2
     - tier select register
   * - 3
     - prefix sum register
   * - 4
     - partition output register at the pin
   * - 5, 6
     - two channel registers at the top, the same count for all partitions
   * - 7 to 10
     - reciprocal of each layer's coverage, and in parallel the weights and
       their total
   * - 11, 12
     - scaled colour of each layer, and the reciprocal of the total weight
       begins
   * - 13, 14
     - sum of the layers, and the reciprocal of the total weight ends
   * - 15, 16
     - sum divided by the total weight, sharp pixel selected where nothing
       covers
   * - 17
     - round and clamp
   * - 18
     - output register, ``out_valid`` at the port

At the ports this is a fixed lag of ``HALF`` = 8 rows (Jyvaskyla-BKR
interface, Output timing).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 25 15 25 35

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk`` in func and mbist
     - ``clk``
     - 841.75 ps (1.188 GHz), or 800 ps (1.25 GHz) at the fast grade
     - everything but the TAP
   * - ``clk`` in shift
     - ``clk``
     - 4 ns (250 MHz)
     - every scan flop
   * - ``tck``
     - ``tck``
     - 20 ns (50 MHz)
     - TAP only, asynchronous to ``clk``

The shift clock and ``tck`` are the same at both grades. Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners, with 25 ps of setup and 8 ps of hold uncertainty and 5% OCV
in all modes. The fakeram view is typical only, so the macros get a 10%
derate on their delays, and their setup and hold checks are taken 10% larger
at every corner. The flow's repair, its hold ECO and sign-off all read these
derates from the constraints.

The hold ECO on the extracted wires keeps 8 ps at every endpoint, 20 ps on the
partition's paths from its input ports and 15 ps on the top's. At the top it
first takes off a hold cell of the repair before routing whose loads are only
scan inputs, where the worst hold through it keeps the margin after its delay.
Sign-off times
each corner alone and takes the register nearest that corner's mean arrival as
the ports' reference, while the flow, with both corners loaded, takes the one
nearest both means, and at the partition the two stood 11.6 ps apart at FF.
Flat timing of both levels takes the reference from the registers of both, and
put a top input's hold 8.4 ps below the top's own timing of it.

TAP control crosses into ``clk`` through two-stage ``bkr_sync`` synchronisers.
The TAP holds the multi-bit BIST select while the start bit is 1, loading it
only at an Update-DR that finds the start bit 0, so the select is stable while
the synchronised start is high. Each controller's done crosses back through a
two-stage synchroniser, and the TAP shows the controller's status only after
it has sampled done high at three rising ``tck`` edges in a row. The top holds
those fields from the controller's done until the TAP's synchronised done,
sent back into ``clk`` through a two-stage synchroniser, has fallen, and a
controller's done rises only while both are low. A reset that drops done
therefore leaves the fields unchanged until the TAP has seen done fall, and a
capture shows a controller's whole status or zero. Each of the parser's error
bits crosses on its own. No other signal crosses between the clocks.

Clock gates (``ICGx1_ASAP7_75t_L`` in ``bkr_clock_gate``) sit on each bank,
each configuration register and active table, each compositor and evaluator
stage group and each BIST controller. Each gate ORs its local reset into its
enable, because a scan flop has no reset pin and a closed gate would keep its
flops from seeing the reset. The gate's test enable is ``scan_en``. In
simulation the wrapper stops the run when its enable or reset is unknown at a
rising clock edge after its first reset has ended, so a four-state run checks
every gate, including gates added later.

Of the partition's 3,827 flops, 2,863 (74.8%) are behind a gate, and 6,120 of
the top's 7,529 (81.3%). The register groups of over 64 flops without a gate
are listed with their reasons in the release 1.1 notes. They stay ungated in
release 1.1 because their estimated saving (3.1 mW, under 1% of the block's
power) does not pay for an RTL change after the testbench was locked, and a
gate adds a gated branch to the top's tree, whose skew is the main cause of
its hold buffers.

Resets
======

``rst_n`` resets the ``clk`` domain and ``trst_n`` resets the TAP. Neither
resets the other's domain. What each reset shows at the ports is given in the
Jyvaskyla-BKR interface, Resets at the ports.

``rst_n`` is synchronised by a two-stage ``bkr_sync`` and applied
synchronously, so ``clk`` must run while it is low. In ``test_mode`` the
synchroniser is bypassed so that the tester controls the reset. The bypass
(``bkr_reset_bypass``) takes the raw reset through a kit AND cell that
``test_mode`` closes, so that outside test mode no logic reads ``rst_n`` but
the synchroniser. The synchronised reset passes one more register stage on its
way to each unit of the top and to the partitions, and each partition captures
it in a flop at its pin. The parser's ``in_ready`` is cleared from the
synchronised reset itself, one register ahead of the parser, so no word is
taken at the edge that resets the input buffer. A reset of ``rst_n`` alone
clears the parser (its error bits and shadow set included), the evaluator, the
sequencer with its row counter and row flags, the compositor, the output FIFO
and all BIST controllers. The partitions then clear the ring banks. The TAP
keeps its instruction and the BIST start bit and controller select.

``trst_n`` resets the TAP asynchronously. It selects IDCODE, returns the TAP
controller to Test-Logic-Reset and clears the BIST start bit, and it leaves
the controller select. Test-Logic-Reset reached through ``tms`` does the
same. In the core ``trst_n`` acts only through the start bit.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low time
     - Reason
   * - ``rst_n``
     - 8 ``clk`` cycles
     - A clock edge at either end of the pulse can resolve either way in the
       two-stage reset synchroniser, so the synchronised pulse can be one
       cycle shorter (1). The start synchroniser from the TAP has no reset
       and must carry the TAP's level before the BIST edge flop leaves reset
       (2). A group behind a clock gate sees the reset one gated edge after
       its local reset rises (1). Four cycles are margin. The registered
       tree delays the reset by one stage in the top and two in the
       partitions, but does not shorten it.
   * - ``trst_n``
     - 1 ``tck`` period
     - The asynchronous clear must reach all TAP flops with the usual pulse
       width and removal margins. The start bit stays clear after the reset,
       so its crossing into ``clk`` does not lengthen it.

The sequencer refuses input and starts no slot for 320 cycles after its own
reset ends. That covers the partition's pin register, the 256-cycle clear and
the BIST controller's output register to the macros, with 61 cycles to spare.

Modes and case analysis
=======================

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Mode
     - Case analysis
     - Timed
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - the datapath at the grade's ``clk`` and the TAP at 50 MHz
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - the scan chains at 250 MHz
   * - ``mbist``
     - as ``func``, and ``bist_sel`` held at 1 on the output pin of its
       register in each controller
     - the BIST paths into the macros at speed

Every flop in the ``clk`` domain is a scan flop. ASAP7's ``SDFHx*`` has only
QN and no reset, so the chains invert and all resets in that domain are
synchronous. The TAP's flops are kept out of scan because they control the
test. Each partition has four chains and the top four, 20 in all, each with
its own port pair, and no chain ends on a synchroniser's first stage.

The chains are stitched by location after the first global placement and
ordered again once the clock tree is built, with the same members, so their
lengths stay balanced. A hop from one scan flop to the next keeps the flop's
clock-to-output (about 32 ps at FF with the early derate) over the scan
input's hold (about 6 ps) and the 8 ps hold uncertainty, some 15 to 20 ps on
one clock leaf. It needs hold repair once its capturing flop is clocked about
7 ps later than its launching flop. Each chain is therefore ordered by the FF
clock arrival of its leaves, from the latest to the earliest. In a partition
each leaf is taken whole, with its flops from the earliest to the latest, so
a hop inside a leaf rises by a fraction of a ps and the hop to the next leaf
falls. The top takes the leaves within 2 ps of each other nearest first,
which keeps its scan wire short, because its hold repair margin is 5 ps.

The one rise left in each chain, from its earliest flops back to its latest,
passes a lockup latch (``DLLx1_ASAP7_75t_L``, open while its clock is low,
named ``scan_lockup_N``). The chain starts on an early flop, because the
``scan_in`` port is timed from the mean arrival, and the latch after that flop
hands the bit to the chain's latest flop half a period later. The latch adds
no shift cycle and no inversion. The flop that goes first, with its latch,
must lie within 25 um of the flop that follows it. The latch's path to that
flop has half a period, and the flow times it at the functional clock,
because scan enable is left free there. A latch 264 um from its load missed
setup at the top in release 1.2, and its repair set off Vt sizing over the
whole design. Every chain still ends on a flop at its
``scan_out`` port, because a latch there would launch at the falling edge,
2,000 ps into the 4,000 ps shift period, against the 2,000 ps output delay of
``scan_out``.

Floorplan
=========

The sizes below are those of the placement at 16 rows (run record
"Placement at sixteen rows", commit 987f3ac), from which the floorplan scripts
derive the outline. The release's layouts, synthesized with the macro check
derate, come out at 219.89 x 124.2 um for the partition and 523.04 x 258.12 um
for the top, with channels of 9.72 um (horizontal) and 9.94 um (vertical)
(run record "Closure").

The die is a rectangle of 520.9 x 258.4 um, data running west to east. Four
partitions stand in two columns and two rows with a channel between the rows
and another between the columns. A strip on the west holds the parser,
evaluator and sequencer, and a strip on the east holds the delay macros and
the compositor.

.. code-block:: text

   y=258.4 +------+-----------------+----+-----------------+--------+
           |      | layer 1 (MX)    |    | layer 3 (MX)    |        |
   y=133.9 |      +-----------------+    +-----------------+        |
           | west |    horizontal channel, 9.45 um         |  east  |
   y=124.5 |      +-----------------+    +-----------------+        |
           |      | layer 0 (R0)    |    | layer 2 (R0)    |        |
       y=0 +------+-----------------+----+-----------------+--------+
          x=0   31.1            251.1 260.9            480.9    520.9

The north row is mirrored about x (MX) so that the north edge of each partition
faces the horizontal channel. Partition inputs enter on the west edge and
sums leave on the east edge, so the inputs of layers 2 and 3 and the sums of
layers 0 and 1 run through the channels, where the channel registers stand.
M7 over the partitions is vertical, so no west-east signal crosses a
partition. The TAP sits at the south end of the vertical channel, and the
test pins, ``clk`` and ``rst_n`` are on the south edge.

Partition
---------

A partition holds 16 macros of 16.72 x 42 um, 11,236 um2 in all, and its
own cells, 3,141 um2 with each flop counted at the size of its scan flop.
The floorplan script sizes the core for 54% from the netlist at a height of
0.561 times the width, which makes the top about twice as wide as tall, and
adds a margin of 1.08 um on every side. Utilisation counts cells, taps and
macros over the core.

The macros stand in two tiers of eight along the north and south edges, each
in R0 with its M4 pins on its west edge and its bank controller in a 7.02 um
channel to its west. A tier is 8 x (16.72 + 7.02) = 189.9 um wide. A logic
strip between the tiers holds the scatter unit at its west end, the prefix
sum at its east end, the operand and select registers of each tier and the
BIST controller. Macros are never rotated, because their M4 pins must leave
horizontally.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Item
     - Size
     - Derivation
   * - core
     - 217.8 x 122.3 um
     - (11,236 + 3,141) um2 / 0.54 at 0.561
   * - die
     - 220.0 x 124.5 um
     - core and two margins
   * - utilisation after placement
     - 55.5%
     - cells, taps and macros over the core

The area free of macros is left mostly empty on purpose. Each bank's 139
macro pins and the 64-bit operand to 16 banks need the wiring, and the power
straps share M5 and M6 with it.

Top level
---------

The top's own utilisation is its cells, taps and delay macros over its
strips. The channels hold only repeaters and channel registers and are held
to the specification's limit of 10 um instead. The die is two partitions and
the horizontal channel tall. The horizontal channel is the widest whole
number of rows under 10 um that keeps the north row on the M4 pin pitch, and
the vertical channel is what remains under 10 um when both partition columns
are put on the top's pin grid. The east strip is two macro columns of
16.72 um facing a 6.48 um logic column. The top's own cells and the delay
macros take 9,863 um2, which at 54% over the die's height leaves 31.1 um for
the west strip.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Derivation
   * - die width
     - 520.9 um
     - 31.1 + 220.0 + 9.83 + 220.0 + 39.96
   * - die height
     - 258.4 um
     - 124.5 + 9.45 + 124.5
   * - aspect
     - 2.02
     - about twice as wide as tall
   * - east strip
     - 39.96 um
     - 2 x 16.72 + 6.48, on the pin grid
   * - west strip
     - 31.1 um
     - 9,863 um2 / 0.54 / 258.4 um less the east strip
   * - strip utilisation
     - 53.1%
     - cells, taps and delay macros over the strips
   * - channels
     - 9.45 um (horizontal), 9.83 um (vertical)
     - under the specification's limit of 10 um

The east strip's west column of delay macros is mirrored (MY) so that both
columns' pins face the logic column. Each column holds four macros, 168 um
tall, and the compositor fills the rest of the strip. The sign-off tool counts
the partitions as macros, which is not this measure, and the floorplan check
(``make check-top``) prints both figures.

The horizontal channel has 196 M4 and 147 M6 tracks. At its middle it
carries the inputs of layers 2 and 3 (57 shared bits and 17 of each layer's
own) and the sums of layers 0 and 1 (65 bits each), 221 signals, or 64% of
those tracks before power. Partition pins are 74 on the west edge, 65 on the
east edge and 26 on the north edge.

Every row segment, however short, must have a tap within 30 um of each cell.
The flow places no taps in rows under 14 um beside a macro, such as the bank
channels, the east strip's logic column and the channels, so the floorplan
script places those itself.

Power grid
==========

Bumps stand on a 50 um grid over the whole die as 22 um pads on M9, in 11
columns and 5 rows centred on the die. On the release's die, 523.04 um wide,
VDD columns stand at x = 11.52 + 100k um and VSS columns at x = 61.52 + 100k um, and the rows
at y = 29.06 + 50j um. The rails alternate by column, so each pad column
sits on M9 straps of its own rail. A checkerboard would put both rails on
one vertical M9 strap. VDD has 30 bumps in 6 columns and VSS 25 in 5. The
outermost VDD straps stand 11.5 um from the east and west edges and the
outermost VSS straps 61.5 um. The sources for the drop analysis are points
along the six straps under each pad, not one point a bump.

The partitions set the grid. Each draws about 80 mW at the workload over
220 x 124.5 um, 4.2 uA/um2 a rail at 0.7 V, which is more than twice the
ring banks' own density (1.2 mW on 702 um2). The top's own strips are sized
at 2.0 W/mm2. The partition's view gives each of its M6 supply straps as
abutting pieces of about 5.4 um, because the top's drop analysis draws a
block's current from the middle of each pin shape. With whole straps the
four partitions' current would enter on their centre lines, while their
cells draw it evenly.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 14 14 34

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
     - a bundle of six straps under each pad column
   * - top
     - M8
     - horizontal
     - 2.0 um
     - 6 um
     - spreads the current between the pad columns and out to the east
       and west edges
   * - top
     - M7
     - vertical
     - 0.544 um
     - 5.504 um
     - over the partitions onto their M6 straps, and over the strips
   * - top
     - M5, M6
     - as in the partition
     -
     -
     - strips and channels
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
     - a sixth of the bank pitch, crossing the macros' M4 supply pins and
       the cell rails, two pairs in every bank channel
   * - both
     - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails along the cell rows

In the partition the straps take 11% of M5 and 11% of M6, which leaves the
rest for the bank wiring. The limit is 3% of drop per rail at 1.25 times the
peak workload's power, with both levels' drops added. Drop is linear in
current, so at the workload's own power the partition is held to 0.7% and
the top to 1.7%, which sum to 2.4% = 3% / 1.25.

The table gives the pitches as drawn. The grid script asks for 3.96 um on
M5 and 5.4 um on M6 and M7, and the straps snap to 4.032 and 5.504 um. The
figures below are the estimate that sized the straps, at the pitches asked
for. Each strap is
treated as uniformly loaded between its feed points, with the kit's
resistances (0.4 to 0.46 ohm a square from M5 to M9). The partition is taken
at 6.9 uA/um2 where its cells stand, because the placer packs them at half
density. The top is taken over a partition at 4.2 uA/um2, midway between two
bundles of one rail.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part of the path
     - Drop
     - Share of 0.7 V
   * - partition rails, 3.96 um between M5 straps
     - 0.20 mV
     -
   * - partition vias from M2 to M5
     - 0.68 mV
     -
   * - partition M5, 5.4 um between M6 straps
     - 0.21 mV
     -
   * - partition vias from M5 to M6
     - 0.44 mV
     -
   * - partition total
     - 1.5 mV
     - 0.22%, limit 0.7%
   * - partition M6, 5.4 um between M7 straps
     - 0.1 mV
     -
   * - M7, 6 um between M8 straps
     - 0.1 mV
     -
   * - M8, 39.2 um from the middle between bundles to a bundle
     - 3.9 mV
     -
   * - M9, 28 um between pads
     - 1.7 mV
     -
   * - vias from M6 to M9
     - 1.5 mV
     -
   * - top total
     - 7.3 mV
     - 1.04%, limit 1.7%

Between the outermost VSS bundles and the die edge, M8 is fed from one side
over 50.6 um of the top's own strips, which costs 4.4 mV. The grid script
stops if that term grows past 4.7 mV. The M6 straps are the partition's pins,
so their drop is counted at the top. The ring banks and delay macros draw
1.2 mW and 0.5 mW each in the analysis, and the workload run gives the
activity of the logic.

The whole sign-off runs of commit 988e223 measured the drop below, at the
workload's power. The top's worst point is on VSS beside a delay macro at
the east edge, where M8 is fed from one side, as the estimate expected.

.. list-table::
   :header-rows: 1

   * - Level
     - Power
     - VDD
     - VSS
     - Limit
   * - partition
     - 80.5 mW
     - 0.52%
     - 0.35%
     - 0.7%
   * - top, partitions included
     - 361.5 mW
     - 0.52%
     - 1.27%
     - 1.7%
   * - both levels at 1.25 times the peak
     -
     - 1.30%
     - 2.02%
     - 3%

Clock tree
==========

``clk`` enters on the south edge at the middle of the vertical channel
(x = 256.0 um), runs 129.2 um up the channel to its crossing with the
horizontal channel and splits west and east along the horizontal channel,
114.9 um each way, to the centres of the partition columns at x = 141.1 and
370.9 um. Each partition's ``clk`` pin is at the middle of the edge that
faces the horizontal channel, 4.7 um from the trunk, so all four partitions
see the same wire. The top's own registers hang off the same trunk and are
balanced to the partitions' internal insertion delay, read from their timing
views, and flat timing across both levels checks that.

The balance step measures the gap between the mean arrival at the top's own
registers and each partition's ``clk`` pin plus the latest insertion delay of
the partition's timing view, at SS and at FF. It changes one side only and
never delays both. The remedies it tries are:

- a different size for either side's head buffer
- a buffer in front of the earlier side's head, beside the turn or down the
  channel
- an earlier trunk point for the later side
- an earlier point with a buffer down the channel for the earlier side

Each remedy is timed at both corners and taken back, and the one with the
smaller gap at its worse corner is kept. Gate delay at FF is about two thirds
of its SS value while wire delay is not, so a gap closed with wire at SS opens
again at FF, where hold is checked. The gap after the step must be under 5 ps
at SS and at FF, and the step leaves a gap of 2 ps or less as it is. The tree
builder's own buffer on the turn is taken out before the step, so that no side
is delayed twice.

After the balance, a register at a data port that the tree clocks far from the
mean arrival moves to a leaf nearer the mean below the same clock gate or root.
Where the new leaf puts it further from the mean, it goes back to its old leaf.

Each delay macro takes ``clk`` from a buffer of its own beside its clock pin,
whose input taps the net of the ungated tree that brings the macro nearest the
registers' mean at SS. A tap counts as far off as it moves the tapped net's
other loads at SS or FF, because the buffer's input and wire slow that net.
Judged on the macro alone, two of these buffers once loaded the leaves of the
delay unit's read and command gates, whose registers then came 54 and 35 ps
after the mean. After the macros, a branch whose registers stand more than
15 ps after the mean at SS moves as a whole, by its clock gate's clock pin or
its leaf buffer's input, to the net of the ungated tree within 100 um that
brings it nearest the mean, scored the same way. A spare flop that no leaf
keeps ahead of the latest register stays on a leaf of fewer than 30 loads.

The partition's tree is built with a skew limit of 25 ps. The builder keeps
35 to 39 ps of its limit back for routing, so at 20 ps it had no room, and its
levels followed sub-micron moves of the registers. From 25 ps up the same
placement gives the same tree with or without the spare flops. The top's
limit is 50 ps for the same reason: the builder keeps about 56 ps back there,
and from 50 ps up the same placement gives the same tree.

The parser's shadow configuration set is copied into the evaluator's active
set through one inverter per bit, from registers behind the shadow clock gates
to registers behind the active ones. A BUFx4 stands in front of the clock pin
of each of the parser's 83 shadow gates, so that the copy launches later and
needs no hold repair where the active branch comes out a few ps late. The
copy has the whole cycle for setup.

Inside a partition each macro's clock pin is taken from an earlier branch
than its bank's flops, 40 to 80 ps ahead at the slow corner. That time adds
to the read-accumulate path, and it gives most of the macros' 50 ps input
hold without chains of hold buffers.

The lead has no floor at the fast corner. An earlier plan asked for 30 ps
there, but only as a means to the macros' input hold, and a larger lead makes
hold on the macro outputs harder. Sign-off hold at the fast corner judges the
macro pins directly, with the macros' checks derated (Clocks), and
the clock check (``make clock-layer``) reports each bank's lead at FF as a
figure.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Accumulate loop budget at the slow corner
     - Time
     - Left
   * - clock period
     - 841.75 ps
     - 841.75 ps
   * - setup uncertainty
     - 25 ps
     - 816.75 ps
   * - macro read, 218 ps with the 10% derate
     - 240 ps
     - 576.75 ps
   * - macro clock ahead of the bank's flops, at least
     - +40 ps
     - 616.75 ps

The remaining 616.75 ps must hold the wire from the macro's pins, the
forwarding select, the 16-bit add and the sum register's setup, all with the
5% derate.

Hold repair
===========

Hold is repaired once, on the global routes, with a margin of 15 ps in the
partition and 5 ps at the top. The partition keeps the larger margin because
its hold reads 4 to 6 ps worse in flat timing than alone. Repair on placement
estimates, as release 1.0 did it after the tree, put thousands of buffers on
paths that the routed wires time with ample hold. The repair may use the
kit's delay cells (``HB1xp67`` to ``HB4xp67``), which give up to four times a
buffer's delay in one cell. A scripted ECO on the routed and extracted
database then puts one buffer ahead of each endpoint still under 8 ps.

Most hold repair left at the top serves real skew between the top's own
registers. Its registers sit behind more than a hundred clock gates spread
over the strips and channels, so two registers that exchange data, such as a
parser shadow register and the evaluator register it loads, part early in a
tree of about 300 ps at FF. The 5% derate on the parts they do not share gives
a median of 18 ps between them. The other large group is the west and east
data inputs, timed for hold with no external delay.

Spare cells
===========

Both levels carry spare cells, so that a functional fix after tape-out changes
only metal and via masks. The layout flow places them after global placement,
ahead of scan stitching (``flow/spares.tcl``), and the RTL does not hold them.
Every spare is named ``spare_cNN_KIND``, where NN is the cluster.

A cluster holds 14 cells, which together can form a few registers of new state
and the logic around them.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Cell
     - Count
     - Use in a change
   * - ``SDFHx1`` scan flop
     - 2
     - new register, on any leaf of the clock tree, gated leaves included
   * - ``NAND2x1``, ``NOR2x1``
     - 1 each
     - any function, with the inverters
   * - ``INVx1``
     - 2
     - polarity, since the scan flops give only QN
   * - ``AO22x1``
     - 2
     - multiplexer, or a two-input AND with its B pair left low
   * - ``OA22x2``
     - 1
     - select from one-cold decodes, or a two-input OR with its B pair left high
   * - ``XOR2x1``
     - 1
     - comparison, or a buffer or inverter
   * - ``BUFx2``, ``BUFx4``
     - 1 each
     - hold delay and long wires
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's tie nets

A cluster goes to every tile of a regular pitch that holds at least 10 placed
logic cells, at the cell nearest to the tile's centroid, so clusters follow the
logic into every strip and channel and never land on a macro. The pitch is
45 um in the partition and 60 um at the top, which gives about 1% of the
placed cells. The top adds two clusters beside the parser's configuration
decode (``u_parser.head``) and two beside the compositor's output register
(``u_compositor.out_data``), where functional changes are most likely. The
counts below are those of the release 1.2 layouts (commit 1e442b5, layouts
from 699bfa7).

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Clusters
     - Spare cells (flops)
     - Share of placed cells
   * - ``bkr_layer``
     - 15
     - 210 (30)
     - 0.9% of 23,441
   * - ``bkr_top``
     - 28 (24 on the pitch, 4 added)
     - 392 (56)
     - 1.3% of 31,033

Gate inputs are tied to the cluster's own tie cells: NOR2 and OA22 inputs high,
all others low. Outputs stay open. The gates, the tie cells and the two tie
nets are dont_touch, so that no repair buffers, resizes or removes them.

The spare flops are scan flops like every other register (review row R34).
Their D is tied low and their SE takes the scan enable net of the nearest
functional scan flop. Unlike the gates, they carry no dont_touch.

No spare flop may set the latency of a clock tree. A spare flop stands apart
from every register group, so as a sink of the tree it can add a level or a
long branch and set the tree's latency (review rows R39 and R47). The spare
flops are therefore taken off the clock before the tree is built, and at the
top they stay off until the balance step has ended. Each is then hung on the
nearest leaf on which its arrival, at SS and at FF, is no later than that of
the latest design register of the tree. A leaf is a net below a clock buffer
or a clock gate that clocks design registers, and each flop tries its 8
nearest leaves.

The chains are stitched over the spare flops and ordered by clock arrival with
the rest, each spare flop at the arrival of its leaf, and the scan report and
the floorplan check count them as members. A change that uses a spare flop
moves only its D, its clock pin to the leaf of the register group that it
joins, and its loads.

The spares cost little power. In the partition's whole sign-off run of release
1.2 (commit 1e442b5) the 30 spare flops drew 46 uW of clock power and all 210
spares leaked 0.3 uW, out of 80.49 mW.

Metal-only changes
==================

A change made after tape-out works on the base top's final database and
changes no cell. Its script lists every pin that it connects, by the base
database's instance and net names. Spare gate inputs that it does not name
stay on their tie nets. It destroys and routes again only the nets that gain
or lose a pin, and stops if a cell was added or removed. Hold under the ECO's
8 ps margin, on the new paths and on the scan hops of moved spare flops, is
met with the nearest unused spare buffers on extracted wires.

The RTL of the change is kept apart from ``rtl/`` until the next full-mask
revision, so that the base rebuilds unchanged, and the synthesis of the
changed RTL is the reference for the equivalence of the changed netlist. The
changed top is signed off under a configuration of its own, which includes
the locked limits, names the changed RTL as its design and carries a
``[frozen]`` table. That table starts from the base top's final layout and
keeps the base layers (the same cells in the same places, fill included), the
pins, their order and the outline. ``make frozen BASE_DEF=... CHANGED=...``
runs that check alone on any base and change, and ``make mask-list BASE=...
ECO=...`` compares the two GDS files layer by layer and fails if a front-end
layer up to V0 differs. The partitions' views and GDS are the base's. The
Jyvaskyla-BKR integration notes give the steps (Spare cells and metal-only
changes).

Release 1.2 (commit 1e442b5) is the worked example. Its bypass was made by a
script on the base top of that release, with the RTL change as a patch, and
its changed top was signed off under a configuration of its own. The script,
the patch and the configuration stand at that commit. Release 1.3 carries the
bypass in the RTL instead (Depth-of-field bypass).

Top port budgets
================

The top's budgets are the neighbours' own delays, so they are given in
absolute time and are the same at both grades. The stripe reader abuts the
west edge and takes 337 ps. The upsampler sits across a channel from the east
edge and takes 421 ps, for its wire and its register. What is left inside the
top for the path between the pin and its register is the period less the setup
uncertainty and the outside delay, and it shrinks by 41.75 ps at the fast
grade.

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 14 18 18

   * - Ports
     - Dir
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside at 841.75 ps
     - Inside at 800 ps
   * - ``in_valid``, ``in_data``
     - in
     - 337
     - 0
     - 479.75
     - 438
   * - ``in_ready``
     - out
     - 337
     - 0
     - 479.75
     - 438
   * - ``out_valid``, ``out_data``
     - out
     - 421
     - 0
     - 395.75
     - 354
   * - ``out_ready``
     - in
     - 421
     - 0
     - 395.75
     - 354

The test access port keeps 5,000 ps outside against ``tck`` and the scan
ports 1,000 ps outside in shift, at both grades, because neither clock
changes. Delays count from the mean clock arrival at the top's registers.

Partition port budgets
======================

Every partition input is captured by a flop at its pin and every output is
driven by one, and on the top's side each of these paths starts or ends at a
register with no logic between it and the pin (Latency). A port therefore
sits on a path from one register to the next with only wire and repeaters on
either side of the pin, and the two sides share the period less the setup
uncertainty, 841.75 - 25 = 816.75 ps at the standard grade and
800 - 25 = 775 ps at the fast grade.

The top's side gets 421 ps at both grades, as the east port does across its
own channel. That covers the channel register's clock-to-output or setup and
about 115 um of channel wire with its repeaters, at the slow corner with the
derates, and none of these shrinks with the clock (R52). The partition keeps
816.75 - 421 = 395.75 ps at the standard grade and 775 - 421 = 354 ps at the
fast grade for the wire between the pin and its flop and that flop's setup or
clock-to-output, which is still several times what a flop at the pin needs.
The earliest outside arrival is taken as 0 ps, so the pin's flop meets hold
without help from the top.

The scan ports are timed only in shift, at 4 ns at both grades. The top's
scan pins have 1,000 ps outside the die, and the top's wires from its south
edge to a partition get as much again, so a partition's scan ports have
2,000 ps outside, half the shift period, and 4,000 - 25 - 2,000 = 1,975 ps
inside.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 15 15

   * - Ports
     - Dir
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside at 841.75 ps
     - Inside at 800 ps
   * - ``rst_n``
     - in
     - 421
     - 0
     - 395.75
     - 354
   * - ``slot_*``, ``scat_*``
     - in
     - 421
     - 0
     - 395.75
     - 354
   * - ``sum_valid``, ``sum_data``
     - out
     - 421
     - 0
     - 395.75
     - 354
   * - ``bist_start``
     - in
     - 421
     - 0
     - 395.75
     - 354
   * - ``bist_done``, ``bist_fail``, ``bist_fail_bank``, ``bist_fail_addr``
     - out
     - 421
     - 0
     - 395.75
     - 354
   * - ``scan_in``, ``scan_out``, in shift only
     - in, out
     - 2,000
     - 0
     - 1,975
     - 1,975

The data ports keep the same delays in shift, against the 4 ns period.
Delays count from the mean clock arrival at the partition's registers. The
inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output drives 10 fF.
The drivers are left out when the partition's timing views are written,
because they would be counted into every arc.

Speed grades
============

Each level is laid out once, closed at 800 ps, and signed off twice on the
same layout: at the standard grade, which the requirements set, and at a fast
grade. A part that passes the fast grade's test can be sold at either grade.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Standard grade
     - Fast grade
   * - ``clk`` in func and mbist
     - 841.75 ps (1.188 GHz)
     - 800 ps (1.25 GHz)
   * - ``clk`` in shift
     - 4 ns (250 MHz)
     - 4 ns (250 MHz)
   * - ``tck``
     - 20 ns (50 MHz)
     - 20 ns (50 MHz)
   * - Throughput at 8 cycles a pixel
     - 148.5 Mpixel/s
     - 156.25 Mpixel/s
   * - Mode files
     - ``constraints/LEVEL.MODE.sdc``
     - ``constraints/LEVEL_1250.MODE.sdc``
   * - Sign-off configurations
     - ``bkr_layer``, ``bkr_top``
     - ``bkr_layer_1250``, ``bkr_top_1250``

The fast grade's mode files set the period and read the standard grade's, so
the two grades differ in the period alone. Every bound written as one ``clk``
period tightens with it: the top's bound on ``rst_n`` and its bounds on the
crossings between ``clk`` and ``tck`` in func and mbist. Every budget in
absolute time stays, the port budgets above included. ``make grade-sdc``
reads every mode file of both grades with the timer and fails on any other
difference, and on any difference between the standard grade's mode files
and those of release 1.3 (run record "Constraints of both grades, release
1.4").

The fast grade's limits equal the locked limits key for key, with the two
exceptions below. The fast grade's workload runs at 800 ps, so its power and
supply drop are those of the faster clock.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Limit
     - Fast grade
     - Reason
   * - ``clk`` period in func and mbist
     - 0.800 ns, against 0.84175 ns
     - the grade's clock
   * - SRAM macro power estimate
     - 1.27 mW a ring bank and 0.53 mW a delay macro, against 1.2 and 0.5 mW
     - A macro's power follows its access rate, so the requirements'
       estimates are scaled by 1250 / 1188 and rounded up.

Narrow derivative
=================

The narrow derivative is the same block for a chip whose slot for it is at most
270 um wide, with the die area goal unchanged. It places release 1.5's
partition, its GDS, LEF and Liberty of both grades, unchanged, and only the top
is laid out again. The RTL, ports, port budgets, constraints of both grades,
macros and margins are those of the released top. The module and its cell keep
the name ``bkr_top``. The flow's level is ``bkr_top_narrow``, with its settings
in ``flow/bkr_top_narrow.mk``, and its sign-off configurations are
``bkr_top_narrow`` (1.188 GHz) and ``bkr_top_narrow_1250`` (1.25 GHz), each
reading its own grade's partition run. Their limits equal the released top's,
die area goal included, and ``make grade-limits`` holds them to those files.
The requirements' outline of about twice as wide as tall stays the released
top's. The derivative's outline follows from its slot, and its aspect is about
0.5.

Floorplan
---------

The four partitions stand in one column, with the west strip for the parser,
evaluator and sequencer on its west and the east strip for the compositor and
the delay macros on its east. Each partition's 74 inputs enter on its west
edge, which faces the west strip, and its 65 sum pins leave on its east edge,
which faces the compositor.

.. code-block:: text

   y=526.0 +----+-------------------+--+----+
           |    | layer 3 (MX)      |  | D  |
   y=401.8 |    +-------------------+  +----+
           |    |  pair channel 9.72 um     |
   y=392.0 |    +-------------------+       |
           |  W | layer 2 (R0)      |  compositor
   y=267.8 |    +-------------------+       |
           |  clk  middle channel 9.72 um   |  out_*
   y=258.1 |    +-------------------+       |
           |    | layer 1 (MX)      |       |
   y=133.9 |    +-------------------+  +----+
           |    |  pair channel 9.72 um |  D |
   y=124.2 |    +-------------------+  +----+
           |    | layer 0 (R0)      |  | D  |
       y=0 +----+-------------------+--+----+
          x=0  13.0              232.8 239.3 256.1

Partitions stand R0 or MX and are never rotated. Each pair faces its north
edges, with their 26 pins and ``clk``, across a pair channel. The partition is
124.2 um tall, 2,587.5 M4 pitches of 0.048 um, so a mirrored partition's pins
meet the tracks only across a channel of an odd number of half pitches. The
pair channels are the widest whole number of rows under 10 um that does so,
36 rows or 9.72 um. An abutted middle pair would put the upper pair half a
track off, and the router would reach none of its pins. The middle channel is
therefore 4 + 8k rows (1.08, 3.24, 5.40, 7.56 or 9.72 um), and the widest of
these, 9.72 um, carries the traffic from west to east. The floorplan script
checks every partition's M4 pin residue and stops on a column that leaves one
off its tracks.

The layers keep their order from south to north. The evaluator and the
compositor stand at the middle of their strips, and every partition's input
and sum pins lie at its own mid-height, so the outer pair's buses run about
197 um along the strips and the inner pair's about 66 um in any order of the
layers.

The top's own cells and the eight delay macros take 10,198 um2, which at 54%
over the column's height needs 35.9 um of strips. The east strip is the delay
macros' column of 16.72 um along the east edge and a logic column of 6.48 um
between it and the partitions, where the macros' pins face the logic. The west
strip takes the rest, on the 0.432 um step of the released top's strips.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Size
     - Derivation
   * - die height
     - 525.96 um
     - 4 x 124.2 + 3 x 9.72
   * - die width
     - 256.07 um
     - 12.96 + 219.89 + 23.22, on the site grid
   * - die area
     - 134,682 um2
     - goal at most 140,000 um2
   * - aspect
     - 0.49
     - from the slot of at most 270 um
   * - east strip
     - 23.22 um
     - 16.72 + 6.48, on the site grid
   * - west strip
     - 12.96 um
     - 10,198 um2 / 0.54 / 525.96 um less the east strip, on the pin grid
   * - channels
     - 9.72 um each
     - 36 rows, the middle one 4 + 8 x 4 rows

The delay macros stand in one column along the east edge, in R0, four at the
south end and four at the north end, so that the middle of the east strip is
free for the compositor and the output ports. The west units take a band of
the west strip about its middle, sized for their cells at 45%. At the
utilization the band filled to 75% and global routing overflowed there,
mostly on upright tracks. Each pair's channel registers stand at the west end
of the pair's channel. Left free, all of them gathered beside the evaluator at
the middle channel's mouth, and their wires ran up to 200 um along the west
strip to the partitions' pins.

No top layer runs west to east over a partition, since M7 is vertical there and
M8 and M9 carry only the grid. The west-to-east traffic, the sharp pixel and
its flags to the delay unit, the configuration to the compositor, and the BIST
and test nets, crosses in the channels. Each channel has 202 M4 and 151 M6
tracks. The placement of the first trial crossed the column's middle with 80
nets in the south pair's channel, 61 in the middle channel and 27 in the north
pair's channel. With the 26 north-edge pins of each partition of a pair, the
south pair's channel carries 132 signals, 37% of its M4 and M6 tracks before
power.

Pins
----

``clk`` enters at the middle of the west edge. The south edge is the south
partition's own edge except at the strips' ends, so an entry there would put
one pair about 500 um from the root. The inputs ``in_*`` stand on the west
edge and the outputs ``out_*`` on the east edge, both within the middle quarter
of the edge's height, where no delay macro stands on the east. ``rst_n``, the
test access port and the scan ports keep the south edge, at the west strip's
end beside the test access port. The pin plan has room for all 48 there, so no
port moves to another edge.

Power grid
----------

The released bump map does not carry over. Under 272 um only five columns of
22 um pads fit on the 50 um pitch. With the rails alternating by column, the
rail with two columns would feed each die edge from one side over 67 um, mostly
over partitions at 4.2 uA/um2, which costs 11.4 mV against the 4.7 mV that
the grid stage allows that term.

Each pad column of the narrow die therefore carries both rails, alternating
along its rows, and neighbouring columns start on different rails, so the pads
form a checkerboard. Five columns of eleven pads stand centred on the die, at
x = 28.03 + 50k um and y = 12.98 + 50j um, 28 on VDD and 27 on VSS. The six M9
straps under each column alternate rails as well, VDD at -10, -2 and +6 um
from the column's centre and VSS at -6, +2 and +10 um, and each pad lands on
the three straps of its own rail. The other rail's straps pass under it
unconnected. The straps below M9 are the released top's.

M8 meets both rails at every column, so its one-sided span at a die edge is
the outermost column's distance less half a bundle, 17.2 um. Taken at the
partitions' 4.2 uA/um2, that term is 0.75 mV, under the grid stage's stop of
4.7 mV. Along a row a rail's pads stand 100 um apart, as in the released map,
so the M8 term of 3.9 mV stays. Along a column they stand 100 um apart against
50 um, but at the row between them the same rail's pads of both neighbouring
columns stand 50 um away over M8. The grid stage of the narrow top prints its
edge span and term, and stops on the released map (run record "Narrow
floorplan, release 1.6"), and the whole sign-off runs measure the drop. The
derivative's feed points come from its own final layout,
``signoff/bkr_top_narrow.sources.toml``.

Clock tree
----------

``clk`` enters at the middle of the west edge (y = 263.0 um) and runs east along
the middle channel, with a BUFx12f every 61.5 um, to the column's middle at
x = 122.9 um. There it splits into the register tree's root and one branch for
each pair. A branch runs 134 um north or south on M7 over a partition, where no
buffer can stand, to one BUFx12f midway between the pair's clock pins, which
face each other across the pair's channel 4.9 um away. The trunk is 256.8 um
from the port to each pin channel, against the released top's 244 um, so
its buffers stand further apart than the released top's 45 um to keep the
mean latency.

The register tree's root at the column's middle drives one root for each
strip, at the strip's middle and level with the turn, and the tree builder
balances the tree below them, bounded at 50 ps of skew as in the released
top. From a single root the builder's tree spread the east strip's sum
registers and the west strip's gated evaluator stages 94 ps apart on the
extracted wires. The tree's nets keep the default spacing, since the strips
carry most of their wires upright.

The balance step, the port registers' leaves, the early leaves' delays, the
shadow gates' delays and the delay macros' clock buffers are the released
top's. The balance step's earlier taps follow the trunk back from the turn,
because the tree builder buffers the long wires of the narrow trunk. The clock
report (``make clock-report-narrow``) gives the trunk's length to each
partition's clock pin along the cells that drive it, the balance gap at SS and
FF, the mean latency and the spread. The tree stage times the clock on
placement estimates with M5's resistance, while the branches over the
partitions are extracted on M7. In one trial the partitions' pins then arrived
38 ps earlier at SS than the stage expected, and the spread of the top's own
registers grew from the stage's 44 ps to 72 ps on the extracted wires (run
record "Narrow floorplan, release 1.6"). In the release layout the spread is
56.6 ps at the tree stage and 57.7 ps on the extracted wires, at SS.

The test ports' trees are built once the register tree stands. The tree
builder moves each clock gate to its registers, and it took the sequencer's
FIFO gates 200 um along the west strip, which stretched a scan enable net that
had been built before it.

Spare cells
-----------

The spare clusters follow the released rules: 14 cells to each 60 um tile of
the strips and channels that holds placed logic, about 1% of the top's cells.

Hold repair
-----------

The hold ECO on the extracted wires keeps 16 ps at every endpoint, 30 ps on the
paths from the partitions' output pins and 30 ps on the paths from the input
ports, against the released top's 8 and 15 ps, and runs up to five rounds.
Sign-off times the strips' long clock nets up to 22 ps later than the flow on
the same extracted wires, which took a compositor path 11.4 ps and the sum
paths up to 22.7 ps below the flow's reading. An endpoint whose paths under
16 ps all start on its own leaf keeps the released top's 8 ps, since launch and
capture then share those nets, and most scan hops are such endpoints. Flat
timing of both levels takes the input ports' reference register from the
registers of both, and read the input ports' paths up to 26.7 ps below the
flow on the release 1.8 tree. A hold buffer costs
those paths about 21 ps of setup at SS, so a path short of the port margin
alone gets one only while its setup slack, the port setup margin of 20 ps
counted, is at least 18 ps. The buffer may then take 3 ps of that margin, whose
8 ps for the global routes are already spent on the extracted wires. Output
ports stay out of the ECO's endpoints, as in the released top. Sign-off reads
the strips' long M7 nets up to 18% slower than the flow's extraction (0.324 ns
against 0.267 ns at the far end of a 175 um net), so before the hold rounds the
ECO sizes up each buffer or inverter that drives a pin over 250 ps at SS on the
extracted wires, one drive strength at a time, and puts a BUFx4 beside any other
driver of such a pin for its whole net. After the hold rounds, each SLVT cell
off the clock network takes its LVT twin while the worst setup path through it
keeps 30 ps at SS and its loads stay under 250 ps, which keeps the SLVT share
under the 10% aim. The twins share footprint and pins, so no wire changes.

RTL freeze
==========

The RTL is frozen at commit eef9293. The reports, reviews and tests of the first layout pass
called for no further RTL change: the partition's whole sign-off run on that RTL failed only on
flow items. From now on an RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

Three changes followed from the top's first whole sign-off runs and one from the review of release
1.1, and none of these four changes the logic. The fifth is the functional change of release 1.2,
and the sixth takes it into ``rtl/`` for release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Commit
     - Report
     - Change
   * - 57faef3
     - The sign-off reader of the top's RTL took the sequencer's four FIFO entries, each behind
       its own clock gate, as one memory with four write clocks and could not map it.
     - Each entry is its own register, read through a multiplexer.
   * - f83a0bc
     - Every gate simulation of the top failed at 0 ns, because a two-state simulator starts the
       register that drives a partition's reset at a random value and the partition's latency
       assertion fired.
     - The assertion waits for the partition's first reset. The partition's netlist is unchanged.
   * - a8ddb05
     - The crossings check found the raw reset reaching the reset registers around the
       synchroniser, through a redundant term that synthesis gave the bypass multiplexer.
     - The bypass is a wrapper, ``bkr_reset_bypass``, whose raw reset passes an AND cell that
       ``test_mode`` closes.
   * - edd5aa5
     - The review of the release 1.1 plan (R28) found that a new clock gate fed by a register
       with no reset would pass the locked four-state run unseen.
     - The clock gate wrapper asserts that its enable and reset are known at every clock edge
       after its first reset. Both levels' netlists are unchanged.
   * - 643cd5d
     - The functional change of the release 1.2 plan, a depth-of-field bypass made on the top in
       metal only.
     - ``BYPASS`` (0x07, data bit 0, reset 0) joins the parser's known set and shadow set. Its
       bit is read from each pixel's own active set and travels with the pixel to the
       compositor's sharp select (Depth-of-field bypass). The change was then taken out of
       ``rtl/`` into a patch (``eco/bypass/rtl.patch`` at commit 1e442b5), so the base of
       release 1.2 kept release 1.1's RTL.
   * - 44d92a8
     - The plan of release 1.3, a full-mask revision. The bypass was specified, tested and
       signed off in metal in release 1.2, and a new revision of the base layers carries a
       metal change in its RTL.
     - The bypass of 643cd5d goes into ``rtl/`` as Depth-of-field bypass gives it: ``BYPASS``
       at 0x007 in the parser, ``READ_BYPASS`` at offset 7 and ``result_bypass`` in the
       evaluator, the top bit of the sequencer's FIFO entry, bit 42 of the delay word and of
       the delay unit's ``word``, ``read_word`` and ``sharp_word``, and bit 42 of
       ``sharp_early`` with ``use_sharp`` in the compositor. Only units of the top change, and
       the partition's RTL files are unchanged.
