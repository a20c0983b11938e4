=============
Design review
=============

Before design work began, the architecture was reviewed by working concrete
cases through it step by step. The review recomputed its budgets, checked
area and pin counts against the floorplan and followed the design's own
hazards. Only faults shown by a failing case were kept. R1 to R11 come from
the first round on the architecture, and R12 to R15 are the four cases of a
second round on the design after those fixes. Both rounds saw the planned
ring depth of 14 rows, so their failing cases are worked at that depth. R16
to R21 are the six cases of a third round on the plan as changed, worked at
16 rows. The specification carries every fix as built, at 16 rows. R22 to R25 come from a
review of the first full pass (its README, run records, constraints, open items and layout
pictures), with no flow run. R26 to R30 come from a review of the plan for release 1.1, which
recovers area and power after release 1.0, and R31 to R33 record that release's changes to the
scan structure, the hold repair and the RTL. R34 to R37 come from a review of the plan for
release 1.2, which adds spare cells and a metal-only functional change, and R38 to R40 record
its changes to the scan structure, the clock tree and the RTL. R41 to R45 come from a review of the
plan for release 1.3, a full-mask revision that takes the bypass into the RTL and fixes the clock
trees, and R46 to R49 record its changes to the RTL, both clock trees and the scan structure. R50
to R53 come from a review of the plan for release 1.4, which adds a 1.25 GHz speed grade of the
same layouts, and R54 to R56 record its changes to the constraints and both clock trees; its RTL
and scan structure are release 1.3's. R57 to R61 come from a review of the plan for release 1.5,
which recovers the area that the speed grade cost, and R62 to R66 record its changes to the repair
stages, both clock trees and the scan structure; its RTL and constraints are release 1.4's. R67 to
R71 come from a review of the plan for release 1.6, a derivative of the top for a narrow slot, and
R72 to R76 record its changes to the flow's shared scripts, the tools' make include and the
project's checks; the RTL, the constraints and the partition are release 1.5's. R77 to R81 come
from a review of the top's RTL and release flow for release 1.7, which changes the top's reset
at the input port and its two BIST crossings and lays out both tops once more; the partition is
release 1.5's. R82 to R85 come from a review of release 1.7's layouts for release 1.8, which lays
out both tops again with changes to the top's clock tree and hold ECO scripts; the RTL, the
constraints and the partition are release 1.7's. Later work that changes the architecture is
reviewed the same way and added here.

In the last column a name in code type is a run of the testbench, "the model
test" is ``python3 model/test_model.py`` (also ``make model-test``), with the
name of the test it prints where one test covers the case, and "the
floorplan check" is ``make check-layer`` and ``make check-top``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 31 8 27 21

   * - No.
     - Round
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - first
     - The scatter did not know a stripe's last row, so the discs of its
       bottom rows were written into the first rows of the next stripe.
       After a 1080-row stripe, rows 2 to 6 of the next one carried up to
       44% extra coverage in the old colour. Heights whose remainder modulo
       14 is 6 or 7 escape, so a 64-row test misses it.
     - high
     - The stripe height is configuration, the scatter drops rows outside
       the stripe and the row counter runs on across stripes.
     - ``stripes`` (14 then 8 rows, 16 then 16 rows bright then dark,
       heights 9 and 20) against the model's vectors
   * - R2
     - first
     - A flush after each stripe and suppressed rows after each ``sos``
       gave 8.05 cycles a pixel at 1080 rows and 8.88 at 64 rows, above the
       specification's 8.0, and made throughput depend on ring depth.
     - high
     - The next stripe's first rows retire the last rows of the one before.
       Flush rows run only between stripes when no ``sos`` waits. The
       figure is measured over the window from the first to the last
       accepted input with ``out_ready`` high.
     - ``workload``, which prints ``cycles_per_pixel`` over back-to-back
       stripes, and the model test (``workload holds at least three stripes
       back to back and runs no flush row between them (R2)``)
   * - R3
     - first
     - A stripe shorter than ``RING_ROWS/2`` rows gave extra output words.
       Three rows gave 1,792 words for 768 pixels, with flags from stale
       delay memory.
     - high
     - Each ring row has a flag for a real stripe row, and only flagged
       rows are emitted. A framing error is followed by ``RING_ROWS/2``
       flush rows.
     - ``stripes`` (1, 3, 6 and 7 rows back to back, word count and flag
       positions), ``framing``, the model test (``stripes of 1, 3, 6 and 7
       rows give one word a pixel with flags in place (R3)``)
   * - R4
     - first
     - A surface split across a layer bound left transmittance up to 0.25,
       filled with the sharp pixel, so sharp detail showed through the blur.
       A 0/1023 checker on a bound at r = 6 gave 384 and 639 instead of 512.
       Radius steps gave alpha above one.
     - high
     - Alpha is clamped at one, the blend is divided by the total weight and
       the sharp pixel is used only where nothing covers. Latency became
       18 cycles.
     - ``checker`` (checker on a bound at the largest radius, textured top
       row, radius step), the model test (``pixel checker on a layer bound
       at r = 7 within 10 codes``)
   * - R5
     - first
     - U3.13 lanes banded flat regions at the largest radius. A disc pixel
       at r = 6 weighs 72.5 LSB, so plain rounding gave about 73 output
       levels, colour errors up to 14 codes and 0.993 of coverage in a full
       region.
     - medium
     - A 4 x 4 ordered dither by row and column on all four lanes, and an
       output error budget for each kind of content against the
       floating-point model.
     - ``flat`` (codes 7, 300 and 519 and a 300 to 332 gradient at r = 6,
       shares 1.0, 0.5 and 0.3), the model test (``R5 flat fields and
       gradient within 2 codes of the floating-point model``, ``R5 check
       rejects plain rounding``)
   * - R6
     - first
     - A BIST start in mid-stripe lost about 3,300 pixels with no error bit.
       A start level held in the TAP restarted BIST after ``rst_n`` alone,
       and from a power-up state with ``tck`` idle, during the ring clear.
     - high
     - BIST is granted only with no stripe open and nothing left to retire,
       with ``in_ready`` low until the run, with its ring clear, is done. A
       run starts on a rising edge of the synchronised start, whose edge
       flop resets to 1. ``trst_n`` clears only the start bit.
     - ``bist_hazards`` (request at a random cycle mid-stripe, ``rst_n``
       alone during a run, ``rst_n`` alone from all ones), ``resets``
   * - R7
     - first
     - A synchronous reset never reached flops behind a closed clock gate,
       because the scan flop has no reset pin. From all ones the BIST select
       stayed 1 and all outputs were wrong.
     - high
     - Each clock gate ORs its local reset into its enable, and the
       reset's minimum length includes one gated edge.
     - ``make xprop`` (no control output unknown after reset), ``bist`` and
       ``resets`` on the netlist from all ones in sign-off's gate-level
       simulation
   * - R8
     - first
     - No stated measure gave the top 54%. Its own area with the channels
       held only 33 to 36%, and the stated die width of 480 um did not
       match its parts, which sum to 472 um.
     - medium
     - The top's figure is its cells, taps and delay macros over its strips,
       and the die width is the sum of its parts.
     - the floorplan check of the placed top in CI (``make check-top``),
       which prints sign-off's figure and this one
   * - R9
     - first
     - A checkerboard of bumps shorts VDD to VSS on M9, because a vertical
       M9 strap along a bump column touches pads of both rails.
     - high
     - The rails alternate by column on a grid centred on the die, and the
       drop analysis is fed at points along the strap under each pad.
     - ``make bumps-selftest``, which the bump map's check must reject for
       a column with pads of both rails. The top's routed drop run is not
       yet made.
   * - R10
     - first
     - The flow's tap placement skips rows under 14 um beside a macro, which
       left the bank channels, the east strip's logic column and the
       channels without taps.
     - medium
     - Each row segment gets a tap within 30 um of each cell, placed by the
       floorplan script where the flow skips it.
     - ``signoff run --early`` on both levels in CI, and the row and tap
       count per region from the floorplan check
   * - R11
     - first
     - The cell limits pass up to 75,000 cells a partition and 48,000 at
       the top, and no locked figure holds the latency.
     - low
     - No change to the limits, since synthesis settings alone move the
       count by half. The placed-cell count is held to 116,000 and the
       latency by assertions in the RTL at each level.
     - Placed cells of each level in the run records, latency assertions
       in all testbench runs
   * - R12
     - second
     - With the transmittance product, a surface split s and 1 - s across
       a bound kept transmittance s(1 - s), so a layer further back showed
       through a surface that should hide it.
     - high
     - Weights add. Each layer's weight is its coverage, clamped at what the
       layers in front leave, and the blend is divided by their sum.
     - ``checker`` (a black surface in focus on a bound beside a blurred
       white background), ``random``, the model test (``black in focus split
       on a bound hides the blurred background beside it``)
   * - R13
     - second
     - A framing error in mid-row left a partial row in the ring. Later good
       rows were shifted against the output, and the output lost its
       ``eol`` and ``eos`` positions and word count.
     - high
     - The row is completed with filler words to column 255 and emitted
       whole, and the parser supplies the missing ``eol`` and ``eos``. An
       ``sos`` at column 0 of a new row gives a whole filler row, and
       ``RING_ROWS/2`` flush rows follow the cut stripe.
     - ``framing``, the model test (``a row cut in mid-row is emitted whole
       and closes its stripe, rows above it intact``)
   * - R14
     - second
     - After ``trst_n`` during a BIST run the core kept the old run's done
       and fail, which a new run could read as its own.
     - high
     - A low synchronised start cancels a pending or active run, clears
       done and fail and leads to the ring clear. A new start is accepted
       only when all controllers are idle.
     - ``bist_hazards``
   * - R15
     - second
     - At each ``sos`` the parser waited for the evaluator to drain, so
       back-to-back stripes could not keep one pixel every 8 cycles.
     - high
     - One active configuration set, which the ``sos`` pixel loads from the
       shadow set on the edge that takes it into the evaluator. Every table
       read of an older pixel has ended by then, because pixels enter 8
       cycles apart, so the ``sos`` pixel enters at once. The sequencer
       counts an ``sos`` at the input or in the evaluator as waiting.
     - ``workload``, ``stripes``, ``config``, the evaluator's assertions in
       every testbench run, the model test (``output does not depend on
       flush rows between stripes``)
   * - R16
     - third
     - At 16 rows the plan's floorplan no longer held. A partition of
       205 x 115 um came to 57.5% and strips 52 um wide in all to 73.5%,
       against the 54% that both were sized for.
     - high
     - The floorplan scripts derive the partition's core from its macro
       and cell areas, and the top's strips from its own area over the die
       height. The placed die is 520.9 x 258.4 um.
     - the placement run at 16 rows, the floorplan check
   * - R17
     - third
     - The wider die put the outermost strap of a rail 74 um from the die
       edge, so M8, fed from one side there, took the top to an estimated
       2.04% of drop against its 1.7%.
     - high
     - The bump map is centred on the die and the M9 straps stand under
       its pad columns, which puts the outermost VDD straps 10.4 um from the
       east and west edges and the outermost VSS straps 60.4 um. M8 is sized
       from that edge distance. The estimate is now 1.69% on VSS.
     - The routed top's drop check in sign-off, not yet run. ``make bumps``
       places feed points only on straps under the pads and fails
       otherwise.
   * - R18
     - third
     - A configuration word written to the shadow set as an ``sos`` pixel
       loads the active set from it could take effect in the wrong stripe.
     - medium
     - None needed. The parser decodes only the word at the head of its
       two-word buffer, so a word behind an ``sos`` is written after the
       load and a word ahead of it before. A unit run of 400 stripes with
       words directly before and after every ``sos``, at every entry phase,
       found no case.
     - ``config``
   * - R19
     - third
     - The evaluator's assertion of R15 could not fail, so a table read
       after a newer load would have passed unseen.
     - medium
     - One assertion for each table read checks it against the loads since
       the pixel entered. It was seen to fire on a read moved to offset 8.
     - the evaluator's assertions in every testbench run
   * - R20
     - third
     - The checker budget was derived for the 0/1023 pair only. Over other
       colour pairs the worst case reaches 11.07 codes at r = 7 and 8.21 at
       r = 6, above the 10 and 6 codes of the budget.
     - low
     - Fixed. The budget is derived from an exhaustive sweep over every pair of
       codes: 9 codes at r = 6 and 11.5 at r = 7 (worst cases 8.64 and 11.20).
       Content chosen against its dither values reached about 19 codes at
       r = 7 and stays outside every budget.
     - model test (``pixel checkers of any two codes on a layer bound within
       budget at r = 4 to 7``)
   * - R21
     - third
     - A short pause of the stripe reader just before an ``sos`` lets the
       sequencer start a flush row, and the ``sos`` pixel then waits up to
       2,048 cycles.
     - low
     - Fixed. Between stripes the sequencer waits 256 idle input cycles
       before it starts a flush row. Pauses of 200 and 113 cycles cost 184
       and 96 cycles, against 2,040 and 2,048 before.
     - ``workload`` (reader pauses before an ``sos``)
   * - R22
     - first pass
     - The plan's floor of 30 ps on the macro clock lead at FF had no
       requirement behind it. Bank 13 led its flops by 24.1 ps at FF, the
       project's clock check failed on it, while hold at FF passed in every
       mode. The floor was a means to the macros' input hold, and a larger
       lead makes hold on the macro outputs harder.
     - medium
     - Fixed. The floor is withdrawn and the SS window of 40 to 80 ps
       stands. The clock check reports the FF lead of every bank as a
       figure, and sign-off hold at FF judges the macro pins.
     - ``make clock-layer`` on the routed partition (SS 45.8 to 67.4 ps,
       FF 29.2 to 43.5 ps reported); run record "Closure"
   * - R23
     - first pass
     - The typical-only macro view was derated in its delays but not in its
       checks. Hold at the top was +1.2 ps at FF on BIST write data into a
       delay macro, so a true hold 2 ps longer than the view's would fail
       while sign-off passed.
     - high
     - Fixed. The macros' setup and hold checks are 10% larger in every
       mode's constraints at both levels, in the flow's repair and in
       sign-off. The derate took that hold to -3.8 ps, and the rebuilt
       layouts with the hold ECO stage give +16.0 ps at the top's macro pins
       and +7.9 ps at the partition's.
     - whole sign-off of both levels, flat timing and ``make macro-timing``
       at every mode and corner; run record "Closure"
   * - R24
     - first pass
     - The top's DRC tool row had no check standing in for it, so a real
       M4 spacing fault between a partition's route and a ring macro pin
       would sit unseen among the markers that the row covers.
     - high
     - Fixed. ``make drc-macro-pins`` draws the ring macros' LEF pins and
       obstructions into a copy of the merged top GDS and runs the flow's
       deck on every window that holds a ring macro pin, allowing only the
       rules that stock blocks break. It fails with one macro's pins left
       undrawn.
     - ``make drc-macro-pins`` and its run record
   * - R25
     - first pass
     - Some headline figures came from older or placed layouts, such as the
       SLVT share and the top's utilization from placed commit 2e4fd0e.
     - low
     - Fixed. ``make figures`` takes every figure of the targets table from
       the final layouts of both levels and their whole sign-off runs, and
       fails where one is missing.
     - ``make figures`` (runs/figures.rst) at the sign-off commit
   * - R26
     - release 1.1 plan
     - A lockup latch at a partition's scan-out would miss the scan-out
       budget. Open while the clock is low, it launches at the falling edge,
       2,000 ps into the 4,000 ps shift period, against the 2,000 ps output
       delay of ``scan_out``, about -59 ps at SS before any wire. The scan
       testbench samples ``scan_out`` at that same edge, so the chain's length
       would depend on event order.
     - high
     - Fixed. Every chain ends on a flop at its ``scan_out`` port, and the one
       latch of a chain stands after its first flop.
     - The shift mode's port budgets at SS in both whole sign-off runs;
       ``make scan-layer scan-top`` on every chain of the final netlists
   * - R27
     - release 1.1 plan
     - Any lockup latch fails two checks that passed at 1.0. The chain tracer
       stopped at a latch cell with SCAN FAIL, and sign-off's structure check
       fails on a latch with no allow entry, which would drop the partition
       from PASS.
     - medium
     - Fixed. The tracer, the floorplan check and the scan report pass a
       latch with no added cycle or inversion, and both sign-off
       configurations allow ``scan_lockup_*`` with the reason.
     - ``SCAN_CUT=0:latch make scan-layer`` and ``SCAN_CUT=16:latch make
       scan-top`` fail (run record "Release 1.1"); the structure check of
       both whole sign-off runs
   * - R28
     - release 1.1 plan
     - New clock gates would be invisible to the locked four-state run. That
       run lists each gate by path and checks its enable, so a new gate fed
       by a register with no reset would pass unseen, and a moved gate would
       stop the locked testbench from elaborating.
     - medium
     - Fixed. The clock gate wrapper asserts that its enable and reset are
       known at every clock edge after its first reset. No gate was added or
       moved in release 1.1.
     - ``make gate-assert-selftest`` (the assertion fires on a gate fed by a
       register with no reset, and a reset one passes); ``make xprop``
   * - R29
     - release 1.1 plan
     - A hold repair good enough to empty the hold ECO breaks the top's
       frozen check. With no buffer added, the final layout equals the ECO's
       start, sign-off refuses that start, and the check fails outside the
       pending list.
     - medium
     - Repair on better parasitics is a stage before the final layout. The
       partition's ECO adds nothing, and the partition has had no frozen
       table since release 1.0. The top's ECO still adds 124 buffers, so the
       top keeps its frozen table.
     - Both whole sign-off runs (run record "Release 1.1")
   * - R30
     - release 1.1 plan
     - The plan's scan hold rule allowed about four times too much skew. It
       said a hop needs a buffer only when its leaves differ by more than the
       clock-to-output, about 28 ps. With a scan-input hold of about 6 ps and
       the 8 ps uncertainty, one leaf leaves about 15 ps, and the ECO's 8 ps
       margin is crossed once the capturing leaf is about 7 ps later.
     - medium
     - The rule is restated at the real margins in the specification's
       section on modes. Chains run from the latest FF arrival to the
       earliest, latches count with hold buffers in the aim, and the flow's
       hold repair margins are unchanged.
     - The hop samples of the run records "Causes of the repair buffers,
       release 1.0" and "Release 1.1", and the before-and-after table
   * - R31
     - release 1.1 change
     - At 1.0 the chains were stitched by location alone, and 2,446 hold
       buffers at the top and 754 in each partition served scan hops whose
       capturing flop was clocked later than the launching one.
     - medium
     - Fixed. The chains are ordered after the tree by FF clock arrival,
       leaf by leaf, with one lockup latch each. Members and lengths are
       unchanged. Ordering by arrival alone left the top 142% congested at
       global route, so the top takes leaves within 2 ps nearest first.
     - ``make scan-layer scan-top``; the census of run record "Release 1.1"
   * - R32
     - release 1.1 change
     - At 1.0 the top's hold was repaired first on placement estimates after
       the tree, with 4,212 buffers. On extracted wires 227 of the 233
       functional hold buffers on paths from the partitions, and 218 of the
       1,156 between top registers, were not needed to keep 8 ps.
     - medium
     - Fixed. Hold is repaired once, on the global routes, with the same
       margins, and the repair may use the kit's delay cells. The hold ECO on
       the routed database stays.
     - Both whole sign-off runs, flat timing and macro timing (run record
       "Release 1.1")
   * - R33
     - release 1.1 change
     - The RTL change of R28: a clock gate's assertion must not change the
       netlist or the sign-off figures of the function.
     - low
     - Synthesis removes the wrapper's two tracking bits, and both levels'
       netlists are byte for byte those of the 1.0 wrapper.
     - Equivalence, coverage and mutants in both whole sign-off runs;
       ``make xprop``
   * - R34
     - release 1.2 plan
     - Spare flops off the chains fail the scan checks, and the change's new
       registers end up outside scan. The stitcher takes every instance with
       an SI pin, so a tied spare flop must shift like any other, and if the
       stitcher skipped spares the floorplan check would fail on scan flops
       off the chains. After the change the used spares are functional
       registers that no pattern reaches, against the requirement of full
       scan.
     - high
     - Fixed. The spare flops are stitched into the chains in the base, with
       SE on ``scan_en`` and the clock on a leaf. The change alters only a
       used spare's D, its clock pin and its loads, and hold on its scan hops
       is checked again on the extracted wires of the changed top.
     - the floorplan check on the placed base (both levels); ``make
       scan-layer`` and ``make scan-top`` (every chain of the base), and
       ``make scan-eco`` on the changed netlist at commit 1e442b5; the scan
       report; 14 scan hops repaired with spare buffers in the change (run
       record "Release 1.2")
   * - R35
     - release 1.2 plan
     - The plan's load rule for the active set was out of date, so the
       bypass bit could tag the previous stripe. The set changes on the edge
       that ends the previous pixel's offset 7, not after that pixel leaves
       the evaluator. With stripes A (``BYPASS`` = 0) and B (``BYPASS`` = 1)
       back to back, a bit read from the active set at the evaluator's result
       or where the delay word is formed gives one to three of A's last
       pixels the sharp colour, and more when an ``out_ready`` stall keeps the
       output FIFO full.
     - high
     - Fixed. The specification states the real load rule. The bit is read
       from the pixel's own set at offset 7, on the edge of the load, and
       travels with the pixel to bit 42 of the delay word. Filler words stay
       composited. The evaluator's assertions cover the offset-7 read
       (``READ_BYPASS``).
     - ``make bypass-bench`` (``tests/bkr_bypass_tb.sv``), word for word
       against the model on ``bypass_stripes`` (back-to-back stripes of 1, 3
       and 16 rows with ``BYPASS`` alternating), ``bypass_write`` (written
       mid-stripe and just ahead of an ``sos``) and ``bypass_cut`` (framing
       cuts inside a bypassed stripe), with ``out_ready`` high, with stalls
       that fill the output FIFO (``stalls``) and with ``rst_n`` in
       mid-stripe (``reset``); ``scripts/bypass_mutants.sh``; the model test
       (``a stripe that starts with BYPASS set outputs its input colours,
       filler words composited`` and ``the bypass check rejects a bit from
       the newest set and a bit on filler words``); ``make bypass-gates`` on
       the changed netlist at commit 1e442b5 (run record "Release 1.2") and
       ``make bypass-gates-top`` on the top's final netlist from release 1.3
       (R42)
   * - R36
     - release 1.2 plan
     - A ``BYPASS`` write was an unknown address to the parser and to the
       locked testbench. Error bit 4 was set for every address outside
       0x000 to 0x005 and 0x010 to 0x05F, and the locked testbench predicts
       it from that set. Its framing case writes 0x006, 0x060 and 0x0FF.
       Without a decode change every bypassed stripe reports a configuration
       error, and with it a bypass case run in the locked testbench fails on
       its expected status.
     - medium
     - Fixed. 0x007 joins the known set, clear of 0x006, 0x060 and 0x0FF, and
       the interface's definition of error bit 4 names the new set. The
       bypass cases run in a testbench of their own, and the locked
       testbench runs the existing cases unchanged.
     - ``ERR_STATUS`` read through the TAP after each bypass case in
       ``make bypass-bench`` and ``make bypass-gates`` (0x00 after
       ``bypass_stripes`` and ``bypass_write``, 0x15 after ``bypass_cut``,
       whose write to 0x006 sets bit 4); the locked ``framing`` run, whose
       case still reads 0x3F; the model test (``BYPASS is register 0x007,
       bit 0, and joins the known set``, over all 1,024 addresses, and
       ``BYPASS = 0 gives release 1.1's words on every existing case``)
   * - R37
     - release 1.2 plan
     - Bit 42 of the delay word is not free during memory BIST. The macro
       wrapper selects the BIST data on all 64 bits, and the controller
       writes, compares and clears every bit. A change that drives bit 42
       around the select, or ORs the bit onto it, corrupts the March test
       and fails the BIST gate simulation.
     - low
     - Fixed. The bit enters behind the BIST select like the other 63 bits.
       Its hold at the macro pin is timed at FF in the ``func`` and
       ``mbist`` modes.
     - ``bist42`` in ``make bypass-bench`` and ``make bypass-gates`` on the
       changed netlist: memory BIST passes with no fault and reports bit 42
       stuck at 1 and at 0 in ``u_delay.g_row[3]`` at the right macro and
       address; a copy of the RTL that drives bit 42 around the select fails
       it. An OR onto the BIST data is not caught, because the delay word's
       bit 42 is always 0 when a BIST run can start (the grant waits for the
       flush slots, which write an all-zero word). Hold at the macro pins in
       the changed top's sign-off run and ``make macro-timing-eco`` at commit
       1e442b5
   * - R38
     - release 1.2 changes
     - Scan structure: 30 spare flops in each partition and 56 at the top
       join the chains, which are stitched and ordered by clock arrival as
       in release 1.1. In the change 13 spare flops move to gated leaves, so
       their scan hops see new skew.
     - low
     - The chains keep one lockup latch each where needed. The changed top's
       scan hops under 8 ps get spare buffers in the ECO script.
     - ``make scan-layer``, ``make scan-top``, and ``make scan-eco`` at
       commit 1e442b5; the shift mode of both top sign-off runs
   * - R39
     - release 1.2 changes
     - Clock tree: spare flops are sinks of the tree in the base, and the
       change moves 13 of them from their leaves to leaves of the clock
       gates of the registers that they join.
     - low
     - Each moved flop takes the nearest leaf of its group's gate. The
       clock checks and the hold of the changed top are read again.
     - the clocks check of both top sign-off runs; ``make clock-layer``;
       the ECO script's hold report at commit 1e442b5
   * - R40
     - release 1.2 changes
     - RTL: the bypass register and its path through five units are a
       functional change on the frozen RTL.
     - medium
     - The change is a patch (``eco/bypass/rtl.patch`` at commit 1e442b5)
       applied to a copy, so the base RTL and its layout stay as they were.
       Release 1.3 takes it into ``rtl/`` (R46).
     - At commit 1e442b5: ``make equiv-eco``; equivalence of the changed
       top's netlist with the patched RTL's synthesis in its sign-off run;
       ``make mutants-eco`` and ``make xprop-eco``
   * - R41
     - release 1.3 plan
     - The hand-off, ``make signoff`` and continuous integration all read the
       changed top or the patch that release 1.3 removes. On a clean checkout
       the hand-off stops for want of the changed top's database and run. In
       a build folder that still holds release 1.2 it hands off that
       release's changed top, whose bump points equal the new top's, so its
       check passes. ``make signoff`` runs the changed top's steps, and
       continuous integration runs the mutants, the bypass testbench and its
       hand mutants through the patch, which no longer applies once the
       bypass is in ``rtl/``.
     - high
     - Fixed. The hand-off takes the top's views and their bump point check
       from the top's own final database and whole sign-off run. The bypass
       testbench, its hand mutants and the four-state run read ``rtl/`` and
       the top's design file. The changed top's configuration, patch and
       metal change script leave the head with every target that used them,
       and so does its pending row. ``make frozen`` and ``make mask-list``
       stay for the next metal-only change.
     - ``make handoff`` and ``make signoff`` from a clean checkout with an
       empty ``build`` folder; continuous integration (``make ci``) with an
       empty ``HOME``
   * - R42
     - release 1.3 plan
     - The bypass cases would stop reaching the final netlist. An extra
       testbench of a sign-off configuration counts for coverage and mutants
       only, and the sign-off command's gate simulation runs the locked
       testbench, which never writes 0x007. In release 1.2 the bypass run on
       the changed netlist, with bit 42 stuck, was a step of the changed top,
       which release 1.3 removes.
     - medium
     - Fixed. ``make bypass-gates-top`` runs the bypass testbench on the
       top's final netlist, then its ``bist42`` case twice more with bit 42
       of the write data of delay macro 3 forced to 1 and to 0, and passes
       only when both forced runs stop on the testbench's BIST check. ``make
       signoff`` runs it as a step.
     - ``make bypass-gates-top`` in a clean ``make signoff``, which covers
       R35 to R37 on the netlist; the step seen to fail with the force on a
       pin that nothing reads (run record "Metal-change tools at release
       1.3")
   * - R43
     - release 1.3 plan
     - The power aim left no room for the spares that the revision keeps.
       Release 1.1 drew 106 uW less than release 1.0, while in release 1.2
       the 30 spare flops of each partition drew 46 uW of clock power, so
       the partitions' spare flops alone cost about 184 uW, and the top's 56
       drew 84 uW in the base top.
     - medium
     - The aim is release 1.1's power plus the measured power of the spare
       cells and of the bypass logic, each reported. ``make census`` takes
       both from the instance power table of the whole top run, the spares
       of the top and of the partitions with their flops apart, and the
       registers and gates that serve the bypass alone.
     - ``make census`` on the release 1.3 layouts and their whole sign-off
       runs (spare cell and bypass logic power beside the workload's power)
   * - R44
     - release 1.3 plan
     - The partition's scan aim counted the spare flops' hops against a
       figure that had none. Release 1.1's 78 hold cells and 4 latches came
       without spare flops, and a spare flop clocked from its nearest leaf
       needs its hops repaired. Release 1.1 had already shown the aim of
       under 75 out of reach at the partition's 15 ps repair margin.
     - medium
     - The scan hold repair and latches on the design's flops are held to at
       most 82, and the spare flops' hops and their repair are reported
       apart. The aim of under 75 is dropped and the margin stays. The
       census counts a hop as a spare hop when a spare flop stands at either
       end, and each hold buffer and latch once.
     - ``make census`` on the release 1.3 partition (scan hold repair and
       latches on the design's flops and on the spare flops' hops); ``make
       hold-causes``
   * - R45
     - release 1.3 plan
     - The balance gap was bounded at SS only, against a partition figure
       that the step does not use. Gate delay at FF is about two thirds of
       its SS value and wire delay is not, so a gap of -14.9 ps at SS closed
       with wire opens to about +5 ps at FF, the whole of the top's hold
       margin. The step measures the partitions from their clock pins plus
       the view's latest insertion delay, while the aim named their mean
       latency, and the tolerance of 10 ps let gaps of 5 to 10 ps stand.
     - medium
     - Fixed. Each remedy is timed at SS and at FF and the smaller worse gap
       is kept. The gap after the step must be under 5 ps at both corners,
       and the tolerance is 2 ps. The census reports the view's latest
       insertion delay at SS and FF beside the partition's mean latency.
     - The balance step's log at SS and FF (``balance: gap ... after the
       step`` in ``build/pnr/bkr_top/7_clock_tree.log``), which ``make
       census`` reads; the top's functional hold repair at global route and
       in the final layout
   * - R46
     - release 1.3 changes
     - RTL: the bypass goes into ``rtl/`` after the freeze, through six
       units of the top, in place of the patch of release 1.2.
     - medium
     - The change was specified, tested and signed off in metal in release
       1.2, and a base revision carries it in the RTL (commit 44d92a8). Only
       units of the top change, and the partition's RTL files are unchanged.
       The bypass testbench runs as an extra testbench of the top's sign-off
       configuration, beside the locked testbench.
     - ``make equiv``; ``make mutants`` and ``scripts/bypass_mutants.sh``;
       ``make bypass-bench``; ``make xprop`` (run record "Metal-change tools
       at release 1.3"); ``make bypass-gates-top`` and the equivalence,
       coverage and mutants of the whole top sign-off run
   * - R47
     - release 1.3 changes
     - Clock tree of the partition: in release 1.2 its mean insertion delay
       rose by 13.6 ps (233.5 to 247.1 ps at SS) when its 30 spare flops
       joined the tree. At a skew limit of 20 ps the tree builder kept 35 to 39 ps back
       for routing and had no room, so its levels followed sub-micron moves
       of the registers. With the spare cells legalized in, the tree gained
       a level above the clock gates and its mean at placement rose from 223
       to 239 ps, and to 265 ps with the spare flops merely taken off (commit
       821833a).
     - medium
     - The spare flops are taken off the clock before the tree is built and
       each hangs afterwards on the nearest leaf that keeps the tree's latest
       register, at SS and at FF. The skew limit is 25 ps, and from 25 ps up
       the same placement gives the same tree with or without the spare
       flops, 216.7 ps at placement (commit 821833a).
     - ``make clock-layer`` on the routed partition; the clocks check of the
       partition's whole sign-off run; the partition's mean latency and the
       view's latest insertion delay in ``make census``
   * - R48
     - release 1.3 changes
     - Clock tree of the top: in release 1.2 the balance step moved a side by
       a whole clock buffer of about 40 ps, and where that overshot it
       delayed the other side too. The tree ended 42 ps later at every sink,
       its skew rose from 45.3 to 67.5 ps and its functional hold repair from
       695 to 1,031 cells. The tree builder's own buffer on the turn could
       delay a side a second time, and a port register moved to a new leaf
       could end further from the mean arrival than before.
     - medium
     - The step changes one side only, with a delay that fits the gap: the
       size of a side's head buffer, a buffer in front of the earlier side's
       head beside the turn or down the channel, an earlier trunk point for
       the later side, or an earlier point with a buffer down the channel
       for the earlier side. Each try is timed at SS and FF and checked to be
       taken back. The builder's turn buffer is taken out first, the spare
       flops hang on leaves after the step, and a port register goes back to
       its old leaf when the new one is worse. The builder's skew limit is
       50 ps: at 30 ps it kept about 56 ps back for routing and had no room,
       so small placement changes gave different trees. And a BUFx4 in front
       of each of the parser's 83 shadow gates launches the one-inverter copy
       into the active set later, which had taken up to 370 ECO buffers.
     - The balance step's log (R45); ``make clock-report-top`` and the clocks
       check of the whole top sign-off run; flat timing; the top's skew and
       functional hold repair in ``make census``
   * - R49
     - release 1.3 changes
     - Scan structure: the spare flops now hang on leaves after the tree, so
       their scan hops are ordered on the arrivals of those leaves. In
       release 1.2 a lockup latch at the top stood 264 um from the flop that
       it feeds, missed setup at the clock tree stage (-24.6 ps) and set off
       Vt sizing over the whole design (run record "SLVT cells of the top,
       1.2").
     - medium
     - The chains are ordered after the spare flops hang, each spare flop at
       its leaf's arrival. The flop that leads a chain, with its lockup
       latch, lies within 25 um of the next flop
       (``SCAN_LOCKUP_REACH``), at both levels.
     - ``make scan-layer`` and ``make scan-top`` on the final netlists; the
       census's split of scan repair between the design's flops and the
       spare flops (R44); the shift mode of both whole sign-off runs
   * - R50
     - release 1.4 plan
     - Each grade's top run read whichever partition run was newest. The
       top's ``bkr_layer`` macro named no report, so the sign-off command took
       the newest run on the partition's GDS for the ``levels`` verdict and for
       each copy's power. With the fast partition run last, the standard top
       would count about 84.4 mW a partition instead of 80.2 mW and read about
       377 mW, and with the standard run last the fast top's power and drop
       would come out about 4.4% low while its ``levels`` item passed without
       the fast partition having passed.
     - high
     - Fixed. Each top configuration names its own grade's partition report
       (``report`` of the ``bkr_layer`` macro), and ``make signoff`` runs both
       partition runs before both top runs. ``make figures`` and ``make
       census`` fail when a top counts a partition's power from the other
       grade's run.
     - Both top runs' partition power and ``levels`` item against the two
       partition runs in the clean ``make signoff``; ``make figures``
   * - R51
     - release 1.4 plan
     - The fast grade's power and drop checks could not pass as planned, and
       the fast top's DRC was outside the pending list. Both design files gave
       ``clk`` 0.84175 ns, which the sign-off command passes to every bench
       run, and the power check wants the main clock at the SDC's 0.800 ns
       within 1%. The pending row ``bkr_top:drc`` covers the configuration
       ``bkr_top`` only.
     - medium
     - Fixed. The fast grade has design files of its own
       (``designs/bkr_layer_1250.json``, ``designs/bkr_top_1250.json``) with
       ``clk`` at 0.8 ns, so its workload runs at 800 ps, and
       ``bkr_top_1250:drc`` has the tool row with its own counts.
     - The fast grade's whole runs: ``power`` and ``ir`` at 800 ps, the bench
       logs (``clk period 0.80000 ns``), and DRC open on its own row
   * - R52
     - release 1.4 plan
     - The partition's port budget at 800 ps was stated three ways. The SDC
       writes 421 ps as a literal, the plan first asked for 400 ps in the fast
       configuration, and the sign-off check takes any SDC budget at least as
       large as the limit, so a 400 ps entry would never bind while the
       documents said 400. The top's side of a partition pin is a channel
       register's clock-to-output and wire, which does not shrink with the
       clock.
     - low
     - Fixed. The outside budget stays 421 ps at both grades, which leaves
       354 ps inside at 800 ps. The fast configuration says 0.421, and the
       specification's table (Partition port budgets) gives both grades.
     - The fast partition run's port budgets; flat timing of both levels at
       800 ps (``make flat-timing-1250``)
   * - R53
     - release 1.4 plan
     - The hand-off carried only the standard grade's constraints. An
       integrator timing the fast part with them checks every path against
       841.75 ps, so a path that misses 800 ps by up to 41.75 ps passes.
     - medium
     - Fixed. ``make handoff`` writes the fast grade's three mode files
       beside the standard grade's, checks all six (each fast file against
       its standard file) and lists them in the manifest. The integration
       notes give both grades' clocks, budgets and bounds.
     - ``make handoff`` in the clean release run and its manifest; the
       hand-off check's self-test, which fails with one mode file missing
   * - R54
     - release 1.4 changes
     - Constraints: the fast grade needs its own mode files, and the
       standard grade's must stay as release 1.3's. Two copies of each mode
       would drift apart.
     - medium
     - Each fast mode file sets ``grade_period`` to 800 and reads the
       standard grade's mode file, which takes its period from it. The reset
       bound and the ``clk``/``tck`` crossing bounds are written in the
       period and tighten with it, and every budget in absolute time stays.
       Synthesis and every layout stage read the fast grade's functional
       mode.
     - ``make grade-sdc`` (runs/constraints-1.4.rst): the standard grade as
       the timer holds it equals release 1.3's in all six mode files, and
       the fast grade differs from it in the period, its waveform and the
       three bounds; ``make grade-sdc-selftest`` fails on a changed budget
       and on a bound left at 841.75 ps
   * - R55
     - release 1.4 changes
     - Clock tree of the partition: release 1.3 raised its skew from 30.5 to
       37.5 ps and its functional hold repair from 154 to 440 cells. Each
       ring macro hung on a chain of buffers that tapped the register tree,
       mostly its root net, after the builder had balanced it. At the 800 ps
       placement the chains made the registers 40 ps later at SS and widened
       their spread from 23.3 to 30.2 ps, and the two gates of some banks sat
       on branches that the chains slowed differently. At 800 ps skew costs
       setup directly.
     - medium
     - The macros get a clock tree of their own from the clock port, built by
       the tree builder on their 16 pins with its root buffer taken out, and
       each macro hangs on its leaf or on a chain of one to three BUFx4 from
       it. The register tree stays as built: 13.7 ps of spread at SS after
       the tree. The lead's floor at FF is 45 ps on the routed wires, which
       keeps the macros' inputs out of the hold repair, and the buffers that
       drive the north banks' clock pins stand 8 um below the core's top
       edge, where the rails are fed poorly.
     - ``make clock-layer`` on the routed partition (lead 40 to 80 ps at
       SS); the clocks check of both partition runs; the partition's skew and
       functional hold repair in ``make census``; the drop items of both
       partition runs
   * - R56
     - release 1.4 changes
     - Clock tree of the top: at 800 ps the path from ``out_ready`` into the
       compositor's output register missed by 12.1 ps at global route. A
       90 ps hold delay cell sat on out_ready's shared logic for store
       registers that a copied leaf clocked 20.5 ps after the mean at SS and
       10.8 ps at FF, which the port register step allowed, since it kept
       port registers within 20 ps of the mean at SS alone.
     - medium
     - Port registers are kept within 10 ps of the mean arrival at SS and at
       FF, and a register goes back to its old leaf when the new one is
       further from the mean at the worse corner. The balance step and its
       bounds are release 1.3's. A spare flop that no leaf keeps ahead of the
       latest register takes the leaf where it is least late.
     - Flat timing at 800 and 841.75 ps; both top runs; the top's skew,
       balance gap and functional hold repair in ``make census``
   * - R57
     - release 1.5 plan
     - The plan's test for the top's buffers passed the buffers that it meant
       to remove. Release 1.4's global route stage ran a slew repair on global
       route parasitics with no stated margin, and the router took nets that
       were within their limits by its own allowance for what routing may add
       (274) and its long-wire rule (903). Each of the 4,078 nets was over a
       limit or near one on that estimate, while release 1.3 passed sign-off's
       electrical check on extracted wires without them.
     - high
     - Fixed. A replay of release 1.4's stage showed that no net was over a
       limit on the estimate, which reads within 2% of extraction at the
       median. No repair runs on global route estimates now. Placement keeps
       release 1.3's repair, the test ports' trees get a stated 15% margin
       (R59), and every repair of slew and load logs each buffer with its net
       and the limit that took it.
     - runs/area-recovery-1.5.rst (a sample of 60 nets, global route against
       extracted slew and capacitance in releases 1.3 and 1.4); the top's
       census (slew, load and wire length buffers, design cells); the
       electrical item of both top runs
   * - R58
     - release 1.5 plan
     - The +10 ps setup aim at 800 ps did not hold on the top's port paths.
       Sign-off launches the input ports' paths from its reference register's
       late arrival, which stood 10.1 ps after the flow's reference on release
       1.4's extracted wires, so a port path that the flow left at its 10 ps
       margin would read about 0 ps in the fast top's run.
     - high
     - Fixed. The flow repairs the top's input port paths to 20 ps over the
       setup margin at the clock tree, global route and hold ECO stages: the
       measured 10.1 ps plus the 8.1 ps that the worst of them lost from global
       route to extraction in a first build. Margins are only tightened.
     - The fast top's whole run at +10 ps or better; each port path class
       with its flow, flat and whole-run slack (runs/area-recovery-1.5.rst)
   * - R59
     - release 1.5 plan
     - Building the scan enable's tree with the flow's margins repeats the
       0.332 ns fault. The net failed by 3.75% on extracted wires with a slew
       margin of 0, and the repairs leave nets of ports under case analysis
       alone, so no later stage finds it.
     - medium
     - Fixed. The test ports' trees (scan enable and test reset, and the
       top's test mode) are built at the clock tree stage, right after the
       ports are buffered, with case analysis lifted and every other net held
       for that one repair, at a 15% slew margin (48 ps, four times the gap).
       Their buffers are then kept from sizing.
     - ``make test-port-slew`` (worst extracted slew of each tree at SS and
       FF against 0.32 ns, with its self-test); the electrical item of all
       four runs
   * - R60
     - release 1.5 plan
     - Reordering alone cannot bring the partition's scan hold from 94 to 82,
       and clustering sinks spends the functional hold bar (196 of 200).
     - medium
     - Fixed. The split of release 1.4's 94 put 70 on hops within one leaf,
       where the skew is under 1 ps and the cells serve the 15 ps repair
       margin. Most of their launchers were SDFHx4 flops, whose short
       clock-to-output setup repair at 800 ps had spread (174 to 252). The
       repairs from the clock tree on leave SDFHx4 out (R65).
     - runs/area-recovery-1.5.rst (the split by cause, the spare flops'
       hops apart); the partition's census before and after: scan hold,
       functional hold repair and skew
   * - R61
     - release 1.5 plan
     - The SLVT aim was set without the count by step. Release 1.4's top
       turned 2,496 of its 4,805 SLVT cells at global route.
     - low
     - Counted by step on every trial with the cell and setup aims. The
       setup repairs on the top's global routes change the cells of failing
       paths alone (R62), which turned 9 cells at global route in the first
       trial instead of 1,632.
     - ``scripts/vt_mix.py --stages`` on the release top beside its whole
       run's setup (runs/area-recovery-1.5.rst)
   * - R62
     - release 1.5 changes
     - Repair stages: release 1.4's slew repair with the test ports free read
       the top's nets on global routes and buffered 4,078 of them, and the
       setup repairs on the global routes sized every cell together for slack
       and area, which chose most of the top's SLVT cells.
     - high
     - The slew repair on global route estimates is removed, the test ports'
       trees are built at the clock tree stage (R59), and the global route
       stage's setup repairs at the top change the cells of failing paths
       alone. Each slew and load repair logs every buffer with its net and
       the limit, or the router's allowance, that took it.
     - The stage logs (lines ``placement:``, ``test port trees:`` and
       ``port buffers:``); the census; ``scripts/vt_mix.py --stages``
   * - R63
     - release 1.5 changes
     - Clock tree of the top: release 1.4's skew of 50.4 ps was set by spare
       flops hung on a leaf that the port register step then emptied (8.5 ps
       ahead of every register) and by a register moved back to its old leaf
       on that leaf's timing from before it was emptied (21.9 ps early).
     - medium
     - The spare flops hang after the port register step, leaves that the
       step empties are removed, and a register's old leaf is timed again with
       the register on it before it moves back. The register tree is built
       for skew alone, since the builder otherwise spent skew on data paths
       (62.4 against 51.4 ps in one build). A step that moved every early
       register on light leaves made the spread worse and was dropped.
     - The clocks item of both top runs (skew); the top's clock report
       (``make clock-report-top``)
   * - R64
     - release 1.5 changes
     - Scan structure of the top: its 139 scan hold cells (150 in the first
       build of release 1.5) all stood on hops between clock leaves that part
       high in the tree, where the derate on the unshared clock cells takes up
       to 25 ps of the hop's hold. The chain order took the nearest leaf in a
       2 ps arrival band and never looked at where two leaves part.
     - medium
     - Within a 6 ps arrival band the chain takes the leaf that shares the
       most clock path with the leaf just left, and the nearest of those
       (``SCAN_ORDER_COMMON_PATH``). The partition keeps its order.
     - The top's census (scan hold repair and latches on the design's
       flops); the shift mode of both top runs; ``make scan-top``
   * - R65
     - release 1.5 changes
     - Partition repairs: the SDFHx4 scan flop's clock-to-output left
       same-leaf scan hops inside the 15 ps hold margin (R60).
     - low
     - The repairs from the clock tree on leave SDFHx4 out
       (``REPAIR_DONT_USE``). Barred in every stage, the partition's
       functional hold repair rose to 219, over its bar of 200.
     - The partition's census (scan hold, functional hold repair, design
       cells) and ``make clock-layer``; both partition runs
   * - R66
     - release 1.5 changes
     - Constraints seen by the flow: the top's input port paths are repaired
       to 20 ps over the setup margin (R58). The mode files are release
       1.4's, and sign-off reads them unchanged.
     - medium
     - Applied by the flow alone, at the clock tree, global route and hold
       ECO stages. A trial that read the constraints again on the global
       routes, so that the flow would pick its reference on the wires, put
       3,446 hold buffers into the top's global route stage and was dropped.
     - The fast top's whole run; ``make grade-sdc`` (the mode files are
       unchanged)
   * - R67
     - release 1.6 plan
     - The released bump map stops the narrow die's grid stage and puts the
       top's drop over its limit. Under 272 um only five pad columns fit, so
       with the rails alternating by column one rail feeds each die edge from
       one side over 67 to 74 um of partitions, and the grid stage's edge term
       reads 7.8 to 9.5 mV against its 4.7 mV stop.
     - high
     - Fixed. Every pad column of the narrow die carries both rails,
       alternating along its rows, and its six M9 straps alternate rails, so
       that M8 meets both rails at every column: the edge span is 17.2 um and
       the term 0.75 mV at the partitions' current density. The stop is kept,
       and the narrow top's feed points come from its own final layout.
     - The narrow grid stage's log (edge span and term), which stops at
       11.39 mV on the released map (run record "Narrow floorplan, release
       1.6"); ``ir`` in both narrow whole runs; ``make ir-sum-narrow
       ir-sum-narrow-1250``; ``make bumps-selftest``
   * - R68
     - release 1.6 plan
     - A level named ``bkr_top_narrow`` loses the top's router options and
       the partition views' rule, which the tools' make include gives by the
       level's name, and its picture would overwrite the released top's.
     - medium
     - Fixed. The options, the views rule and the picture's file and target
       are keyed on ``LEVEL_KIND = top``, ``PICTURE_NAME`` and
       ``PICTURE_TARGET``, which both top settings files give, in tools
       commits of their own. ``make -n`` of every stage of both released
       levels is unchanged but for the commit in the picture's comment, and
       the limits check compares each narrow file with its source key for key.
     - ``make -n -p`` of the narrow level's clock tree and global route
       stages; ``make grade-limits`` and ``make grade-limits-selftest``; the
       narrow layout target built alone in the clean checkout; the released
       levels rebuilt byte for byte
   * - R69
     - release 1.6 plan
     - Two abutting middle partitions leave the upper pair's pins half a
       track off, since the partition is 2,587.5 M4 pitches tall.
     - medium
     - Fixed. The middle channel is 4 + 8k rows (9.72 um), and the floorplan
       script checks every partition's M4 pin residue and stops where a
       column leaves one off its tracks.
     - The floorplan script, which stops on an abutted middle pair; the
       floorplan check's residue items and its bad layouts
       (``make check-narrow-selftest``); global route of the narrow top
   * - R70
     - release 1.6 plan
     - ``clk`` cannot stay at the middle of the south edge, which the column
       makes the south partition's own; balancing the far pair would add
       about 215 ps of latency.
     - low
     - Fixed. ``clk`` enters at the middle of the west edge and runs along
       the middle channel to the column's middle, then on M7 over a partition
       to each pair's channel, 256.8 um to each. The latency aim is at most
       440 ps with the trunk's length reported.
     - The narrow clock report (``make clock-report-narrow``): trunk length
       to each partition's pin, gap at SS and FF, mean latency; the pin side
       items of ``make check-narrow``
   * - R71
     - release 1.6 plan
     - The derivative's outline contradicts the requirements' aspect of about
       two to one without saying so.
     - low
     - Fixed. The plan and the specification state that the derivative's
       outline comes from its slot and the two-to-one aspect stays the
       released top's; the derivative's tables give its aspect, 0.49.
     - The derivative's targets table in the README and the floorplan
       check's outline figures
   * - R72
     - release 1.6 changes
     - Top clock tree script: the narrow top enters from the west, and its
       register tree from one root at the column's middle spread the east
       strip's sum registers and the west strip's gated stages 94 ps apart.
     - medium
     - ``CLOCK_ENTRY = west`` lays the trunk along the middle channel and over
       the partitions on M7, hangs a root for each strip behind the column's
       root, and follows the trunk back from the turn for the balance step's
       earlier taps. The early-leaf step leaves held buffers alone. The tree's
       nets may keep the default spacing (``CLOCK_NET_RULE``), and the test
       ports' trees may be built after the register tree
       (``TEST_PORT_TREES_AFTER_CLOCK``), with their wires cut
       (``TEST_PORT_MAX_WIRE``), since the tree builder moves clock gates. The
       released top's settings give ``CLOCK_ENTRY = south`` and none of the
       new ones.
     - The released top rebuilt byte for byte; the narrow clock report and
       the clocks item of both narrow whole runs
   * - R73
     - release 1.6 changes
     - Hold ECO: sign-off timed the narrow top's long clock nets in the east
       strip up to 22 ps later than the flow, and 57 paths from the
       partitions' sum pins missed hold at FF by up to 14.7 ps.
     - high
     - ``ECO_BLOCK_HOLD_MARGIN`` gives paths from the partitions' output pins
       a margin of their own (30 ps at the narrow top), the narrow top's ECO
       keeps 16 ps elsewhere and runs five rounds, and output ports are left
       out of the ECO's endpoints. Flat timing across both levels then read
       the paths from ``out_ready`` 15.4 to 18.0 ps below the flow and missed
       hold by 1.5 ps at FF, so the narrow top's input port paths get 22 ps
       (``ECO_PORT_HOLD_MARGIN``), and a path short of the port margin alone
       gets a buffer only while its setup slack at SS pays for one
       (``ECO_PORT_SETUP_GUARD``, 31 ps). The released levels give no block
       margin and no guard, and their ECO runs as before.
     - The slack item of both narrow whole runs; flat timing of the narrow
       top at both grades; the released top rebuilt byte for byte
   * - R74
     - release 1.6 changes
     - Tools' make include: four settings were given to the top by its
       level's name (R68).
     - medium
     - Keyed on ``LEVEL_KIND``, ``PICTURE_NAME`` and ``PICTURE_TARGET``.
     - ``make -n`` of both released levels' stages before and after
   * - R75
     - release 1.6 changes
     - Project checks: the bump map, the floorplan check, the pin list and
       the clock report knew only the released top's arrangement.
     - medium
     - The bump map takes rails along the rows of every column, the
       floorplan check a column of partitions (``PARTITION_ARRANGEMENT``),
       the pin list tells each pin's edge from the die side it touches, and
       the clock report gives the trunk's length to each partition's pin.
       Each released check's output is unchanged.
     - ``make bumps-selftest`` (the column map fails with rails along the
       rows); ``make check-narrow-selftest`` (thirteen bad layouts); the
       released checks' logs compared before and after
   * - R76
     - release 1.6 changes
     - ``make signoff``: the narrow top's two whole runs after the released
       top's would have added about 40 minutes to a clean run.
     - low
     - The four whole runs of the two tops run side by side after both
       partition runs, sharing 12 cores, and the checks after the runs go
       in three lanes side by side: flat timing, the macro pin DRC
       stand-in, and the rest.
     - The clean run of release 1.6 (run record "Clean sign-off, release
       1.6")
   * - R77
     - release 1.7 review
     - Reset at the input port: with the block idle, rst_n falling between
       rising edges 0 and 1 and a word offered in the cycle that ends with
       edge 4, in_ready was still high at edge 4, which also reset the
       parser's buffer, so the word was taken by logic in reset (edge 2 in
       test_mode). ``in_ready`` was cleared by the parser's own reset
       register.
     - medium
     - ``in_ready`` is cleared from the reset one register ahead of the
       parser's, so the last edge that can take a word is the 3rd (the 1st
       in test_mode). No other ready or accept register of the design falls
       with the reset of the logic it guards.
     - ``reset_word`` and ``reset_word_test_mode`` of the crossing bench
       (``make crossing-bench``), which fail on release 1.6's RTL
   * - R78
     - release 1.7 review
     - BIST select: BIST_CTRL loaded with 0x03 while a stripe is open and
       then with 0x21, start still 1, changed the select while the request
       waited for the grant, whose time the pixel stream sets. Each select
       flop could take the old bit, the new one or go metastable, so a run
       could test memories the host did not ask for, or none, and never end
       for the host.
     - high
     - The TAP loads the select only at an Update-DR that finds the start bit
       0, so the select holds while the start bit is 1, and a run uses the
       select loaded with its start. The crossing's reason says so.
     - ``bist_select`` of the crossing bench, which fails on release 1.6's
       RTL
   * - R79
     - release 1.7 review
     - BIST status across rst_n: after a failing run, with start left at 1,
       rst_n cleared each controller's done, fail, bank and address on one
       clk edge, while the TAP's synchronised done still read 1 for up to
       two tck edges. A Capture-DR then read done 1 with fail 0, a pass for a
       failing memory, and a field could be captured while it changed.
     - high
     - The top changes a controller's fields only while its done and the
       TAP's synchronised done, sent back into clk, are both low, and done
       rises only then. The TAP reads the fields only after sampling done
       high at three tck edges in a row, so a done that a reset drops before
       the TAP can send it back is never read. A capture shows each
       controller's status from before the reset or zero, and both status
       registers read zero from the third rising tck edge after rst_n rises.
     - ``status_reset`` of the crossing bench (80 phases of rst_n against
       the captures), which fails on release 1.6's RTL
   * - R80
     - release 1.7 review
     - ``make signoff`` and continuous integration did not run the
       four-state simulation, which the requirements list among the
       project's own scripts, so no release run since 1.3 had run it.
     - medium
     - ``make xprop`` and ``make crossing-bench`` run in continuous
       integration and in ``make signoff``.
     - The clean run of release 1.7 (run record "Clean sign-off, release
       1.7"); CI
   * - R81
     - release 1.7 review
     - The narrow top's hold ECO changed after release 1.6's records (a port
       margin and a setup guard), so the head built a narrow layout that no
       whole sign-off run had checked, and the README, the size table and
       the hand-off list described three different builds.
     - medium
     - Both tops are laid out once from the release 1.7 commit and signed
       off in one clean ``make signoff``, and every figure, table, picture
       and the hand-off list come from that build.
     - The clean run of release 1.7
   * - R82
     - release 1.8 review
     - The top's clock tree step gave each delay macro's own clock buffer the
       tap that brought the macro nearest the registers' mean, judged on the
       macro alone. Two buffers loaded the leaves of the delay unit's read
       and command gates, whose registers came 54 and 35 ps after the mean,
       and the top's skew rose from 47.0 to 70.7 ps.
     - high
     - A tap counts as far off as it moves the tapped net's other loads, and
       a branch more than 15 ps after the mean moves as a whole to an earlier
       net of the ungated tree.
     - The clean run of release 1.8; the census of its layouts beside release
       1.7's (run record "Top layouts again, release 1.8")
   * - R83
     - release 1.8 review
     - The narrow top's hold ECO kept 16 ps on every endpoint, for long clock
       nets that sign-off times later than the flow, also where launch and
       capture hang on one leaf and share those nets. About 2,000 scan hops
       took a hold buffer each.
     - medium
     - An endpoint whose paths under 16 ps all start on its own leaf keeps
       the released top's 8 ps.
     - The clean run of release 1.8: whole runs and flat timing at FF of the
       narrow top at both grades
   * - R84
     - release 1.8 review
     - The repair before routing left the narrow top 10.2% SLVT against the
       10% aim, most of it on paths that the extracted wires time with ample
       setup.
     - low
     - The ECO swaps each SLVT cell off the clock network back to LVT while
       the worst setup path through it keeps 30 ps at SS and its loads stay
       under the slew limit.
     - The clean run of release 1.8: whole runs at both grades,
       ``scripts/vt_mix.py --stages``
   * - R85
     - release 1.8 review
     - The released top's scan hold repair rose from 77 to 156 with release
       1.7's layout. About 100 of the scan hops that carry a cell end on one
       of the parser's shadow registers, against 25 in release 1.5, and the
       shadow gates' clock paths part below each gate's delay buffer.
     - medium
     - Not mended in this release (README, What is open).
     - The census of release 1.8's layouts
