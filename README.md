# Jyvaskyla-BKR

Jyvaskyla-BKR is the synthetic depth-of-field stage of a phone camera pipeline. It takes
256-column stripes of 48-bit pixels (10-bit RGB, 12-bit depth and framing flags) on its west edge,
splits each pixel between two of four depth layers with a sigmoid coverage ramp, scatters each
layer's share over a disc whose radius follows the pixel's defocus, and blends the four layers
front to back into one pixel that leaves on the east edge for the upsampler. One pixel enters and
one leaves every 8 cycles of a 1.188 GHz clock (148.5 Mpixel/s), or of a 1.25 GHz clock in the fast
speed grade of the same layout (156.25 Mpixel/s).

It is built in ASAP7 as a top level, `bkr_top`, that holds four copies of one hardened partition,
`bkr_layer`, with 72 SRAM macros (16 ring banks in each partition and 8 delay macros).

## Status

Release 1.6 adds a derivative of the top for a chip whose slot for it is at most 270 um wide
(doc/release-1.6.rst). It is the same `bkr_top` with release 1.5's RTL, ports, port budgets,
constraints of both grades, macros and margins, and with release 1.5's partition placed unchanged
four times in one column, on a die of 256.1 x 526.0 um (134,682 um2, aspect 0.49). Only its top is
laid out again: its flow level is `bkr_top_narrow`, and its sign-off configurations are
`signoff/bkr_top_narrow.toml` (1.188 GHz) and `signoff/bkr_top_narrow_1250.toml` (1.25 GHz), whose
limits equal the released top's (`make grade-limits`). The specification's section "Narrow
derivative" derives its floorplan, grid and clock, and runs/narrow-floorplan-1.6.rst gives its
trials. The derivative's whole sign-off runs give SIGNOFF OPEN at both grades on one item only, its DRC, the
same fault of the sign-off command as the released top's, with tool rows of its own in
`signoff/pending`; `make drc-macro-pins-narrow` stands in for it. Every other check of its runs
passes: setup +66.3 ps at 841.75 ps and +24.5 ps at 800 ps, hold +8.9 ps. Flat timing of the
derivative with the partition's netlist misses hold by 1.5 ps at FF on two input port paths from
`out_ready`, which the whole runs pass, so the derivative is open there too; six of its aims are
missed (What is open). Its figures come from the build of a clean checkout of commit 3ecf18b
(runs/clean-signoff-1.6.rst).

The released partition and top are release 1.5's and rebuild byte for byte from the release 1.6
commit: partition GDS ea74d2e0, top GDS 00d05b6a and top DEF e86cc379, as in the clean run of
release 1.5. Everything below about them, from "Release 1.5 recovers" to the aims of release 1.5,
stands as it was written for release 1.5.

Release 1.5 recovers the area that the speed grade cost, on release 1.4's RTL, ports, outline,
spare cells, constraints of both grades and margins (doc/release-1.5.rst). Each level is laid out
once, closed at 800 ps, and signed off twice on that layout: at the standard grade, 1.188 GHz
(841.75 ps), with the limits of the requirements (`signoff/bkr_layer.toml`, `signoff/bkr_top.toml`),
and at the fast grade, 1.25 GHz (800 ps, 156.25 Mpixel/s), with the project's own limits, which
equal the locked ones but for the clock period and the macros' power estimates
(`signoff/bkr_layer_1250.toml`, `signoff/bkr_top_1250.toml`; `make grade-limits` compares them).
The flow no longer repairs slew on global route estimates, which had put 4,993 buffers on the top
that no limit asked for; it builds the test ports' trees with a stated margin, repairs the top's
input port paths against the reference that sign-off reads, orders the top's scan chains by the
clock path that two leaves share, and keeps the partition's repairs off the SDFHx4 scan flop
(runs/area-recovery-1.5.rst).

The partition's whole sign-off runs give **SIGNOFF PASS** at both grades. The top's give SIGNOFF
OPEN at both grades on one item only, its DRC, where the sign-off command draws no ring macro pins
inside the partitions' GDS (a fault of the tool, in `signoff/pending` for `bkr_top` and
`bkr_top_1250`, tried again with sign-off version 1.6d at this release); the project's own check
of every ring macro pin window, `make drc-macro-pins`, stands in for it and passes. Every other
check of both layouts at both grades, flat timing and macro pin timing at 800 and 841.75 ps, the
drop sum at both grades, the clock check, scan shift, the floorplan checks and the bypass bench on
the top's final netlist pass. Under the project's rules the top is therefore not **signed off**.

Figures are those of release 1.5. They come from the release 1.5 layouts, built from the files of
commit 80d1bfe, and from the four whole sign-off runs of those layouts (runs/signoff.csv,
runs/figures.rst). `make signoff` and then `make handoff`, from a clean checkout of commit 0c8b04f
with an empty build, rebuilt both layouts byte for byte and passed every step
(runs/clean-signoff-1.5.rst). Release 1.4 came from commit 1a7df21, with layouts built from
2c49ac2, and stays buildable from that commit with `make signoff`; release 1.3 came from commit
33f30a7 with layouts from fe75922 (rebuilt at 355a422), release 1.2 from commit 1e442b5 with
layouts from 699bfa7, release 1.1 from commit 7551366 with layouts from 898775f, and release 1.0
from commit e96a997 with layouts from 57aa19c. Their figures stand in runs/release-1.4.rst,
runs/release-1.3.rst, runs/release-1.2.rst, runs/release-1.1.rst and runs/baseline-1.0.rst, and
the before-and-after tables of release 1.5 are in runs/release-1.5.rst. Paths through the SRAM
macros rest on their typical-only view, derated 10% in delay and in setup and hold, so those
figures are estimates.

![Final partition](doc/images/bkr_layer.png)

![Final top](doc/images/bkr_top.png)

The pictures show the final layouts of release 1.5 (built from commit 80d1bfe), with each spare
cluster outlined in magenta: 15 in the partition and 28 at the top (`make picture-layer
picture-top`).

| Target | Required | Standard grade, 1.188 GHz | Fast grade, 1.25 GHz | State |
|---|---|---|---|---|
| Core clock, partition | 841.75 ps; 800 ps at the fast grade | setup +82.1 ps, hold +12.0 ps, every mode and corner, extracted (SIGNOFF PASS) | setup +40.3 ps, hold +12.0 ps (SIGNOFF PASS) | met |
| Core clock, top | as the partition | setup +82.1 ps, hold +6.7 ps, every mode and corner, on the partition's views | setup +40.3 ps, hold +6.7 ps | met |
| Flat timing, both levels | every mode, SS and FF | setup +82.1 ps (func at SS), hold +4.9 ps (FF, `in_data[37]`) | setup +40.3 ps (func at SS), hold +4.9 ps (FF) | met |
| Macro pins, with checks derated 10% | every mode and corner | worst hold +15.5 ps (partition), +10.3 ps (top) at FF; setup at least +155.5 ps (partition, func at SS) | the same hold; setup at least +113.7 ps (partition, func at SS) | met |
| Clock, top | latency and skew | mean latency 430.7 ps, skew 47.0 ps, port skew 25.2 ps (at most 42) | the same layout | met |
| Clock, partition | latency and skew | mean latency 225.5 ps, skew 23.0 ps, port skew 11.0 ps | the same layout | met |
| Macro clock lead | 40 to 80 ps at SS; reported at FF | 63.8 to 78.2 ps at SS; 39.6 to 50.4 ps at FF (`make clock-layer`) | the same layout | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`), 148.5 Mpixel/s | 8.0000 at 800 ps, 156.25 Mpixel/s | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | the same | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | the same | met |
| Cells | about 116,000 | 4 x 24,096 + 30,067 = 126,451 placed, 1,232 of them spares; design cells 4 x 23,886 + 29,675 = 125,219 | the same layout | 7.9% over without spares (doc/size.rst) |
| Spare cells | about 1% of each level | 210 of 24,096 (0.9%) in the partition, 392 of 30,067 (1.3%) at the top, none in use | the same layout | met |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | the same | ring depth set from the first count |
| SLVT share | at most 28% | 1.9% partition, 8.1% top, 3.4% both | the same layout | met |
| Utilization | 54% | 56.2% partition; top strips 55.2% (sign-off measure 89.0%, partitions counted as macros) | the same layout | met |
| Outline | partition at most 28,500 um2, top at most 140,000 um2 | 27,310 um2; 523.0 x 258.1 um = 135,008 um2 (2.03 wide), release 1.3's | the same layout | met |
| Channels | at most 10 um | 9.72 um (horizontal), 9.94 um (vertical) | the same layout | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | the same layout | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.57%, VSS 0.58% at 80.2 mW | VDD 0.60%, VSS 0.61% at 84.4 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.45%, VSS 1.28% at 360.5 mW, partitions included | VDD 0.48%, VSS 1.35% at 379.4 mW | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.28%, VSS 2.33% | VDD 1.35%, VSS 2.45% | met |
| DRC | no marker beyond a stock block's | partition 0; top 6,568 M4.W.3 and 28 M4.S.2 on ring macro pins that the tool leaves out; `make drc-macro-pins`: no marker beyond the stock rules in any of the 64 ring macro windows | the same layout and counts | open (tool), stand-in passes |
| Bypass | word for word with the model | 8 runs of the bypass bench pass on the RTL and on the top's final netlist | the same | met |
| Memory BIST on the final netlist | pass | gate simulation of both levels: pass, fault runs fail; bit 42 of a delay macro forced to 1 and to 0 found on the top's netlist | gate simulation at 800 ps: pass | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the final netlists, spare flops included | the same | met |
| Coverage | 90% lines and branches | 99.6% and 99.6% with the bypass bench (RTL unchanged from release 1.3) | the same | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, partition 28 of 30 and 16 of 20 | the same | met |

Aims of release 1.5, on the one layout of each level (doc/release-1.5.rst, figures from `make
census`, runs/census-1.5.csv):

| Aim | Release 1.4 | Release 1.5 | State |
|---|---|---|---|
| Whole sign-off runs the same at both grades | partition PASS, top OPEN on DRC (tool) at both | partition PASS at both grades; top OPEN on its DRC tool row alone at both | met |
| Flat timing and macro pin timing at 800 and 841.75 ps | both periods | every mode at SS and FF at both periods | met |
| Top design cells, spares apart, at most 30,274 | 34,614 | 29,675 | met |
| Partition design cells, spares apart, at most 23,975 | 23,975 | 23,886 | met |
| Top slew, load and wire length buffers at most 300, each traced to a net and a limit | 4,258 + 434 | 58 + 70 (each stage's log lists every buffer with its net and limit) | met |
| Top SLVT share at most 10%, counted by step | 13.7% | 8.1%; global route turned 4 cells (`scripts/vt_mix.py --stages`) | met |
| Top skew at SS at most 45.3 ps, its cause recorded | 50.4 ps | 47.0 ps; cause in runs/area-recovery-1.5.rst | missed |
| Partition scan hold repair and latches on the design's flops at most 82 | 94 | 58 (spare flops' hops 15, apart) | met |
| Top scan hold repair and latches on the design's flops at most 108 | 139 | 77 | met |
| Worst setup at 800 ps in the whole runs at least +10 ps, port paths included | partition +72.3 ps, top +17.8 ps | partition +40.3 ps, top +40.3 ps | met |
| Top power at the peak workload at most release 1.4's at each clock | 361.26 mW, 380.20 mW | 360.53 mW at 1.188 GHz, 379.43 mW at 1.25 GHz, leakage 1.11 mW | met |
| Partition skew at most 32.6 ps, functional hold repair at most 200 | 19.3 ps, 196 | 23.0 ps, 171 | met |
| Top balance gap under 5 ps at SS and FF; mean latency at most 430.9 ps; functional hold repair under 749 | +0.1 / -0.0 ps; 411.2 ps; 523 | +1.7 / +0.9 ps; 430.7 ps; 545 | met |
| Drop sum of both levels within 3% per rail at both grades | VSS 2.39% / 2.52% | VSS 2.33% / 2.45%, VDD 1.28% / 1.35% | met |

### Narrow derivative

![Narrow derivative](doc/images/bkr_top_narrow.png)

The picture shows the narrow derivative's final layout, built from commit 3ecf18b in a clean
checkout, with its 32 spare clusters outlined in magenta (`make picture-narrow`). Its figures come
from that build's layout and its two whole sign-off runs (runs/clean-signoff-1.6.rst,
runs/release-1.6.rst).

| Target | Required | Standard grade, 1.188 GHz | Fast grade, 1.25 GHz | State |
|---|---|---|---|---|
| Core clock | 841.75 ps; 800 ps at the fast grade | setup +66.3 ps, hold +8.9 ps, every mode and corner, on the partition's views | setup +24.5 ps, hold +8.9 ps | met |
| Flat timing, both levels | every mode, SS and FF | setup +66.3 ps (func at SS); hold -1.5 ps at FF on `out_ready` to `out_data[0]`, and -0.9 ps to `out_data[20]`, every other path met | setup +24.5 ps (func at SS); the same hold | missed, hold by 1.5 ps on two input port paths |
| Macro pins, with checks derated 10% | every mode and corner | delay macros: hold at least +10.7 ps at FF, setup at least +114.7 ps (func at SS); the ring macros are release 1.5's | setup at least +72.9 ps (func at SS), the same hold | met |
| Clock | latency and skew | mean latency 434.3 ps, skew 64.7 ps, port skew 30.7 ps (at most 42); trunk 256.8 um to each pin channel | the same layout | met |
| Cells | about 116,000 | 4 x 24,096 + 35,605 = 131,989 placed, 1,288 of them spares; design cells 4 x 23,886 + 35,157 = 130,701 | the same layout | 12.7% over without spares (doc/size_narrow.rst) |
| Spare cells | about 1% of each level | 448 of 35,605 (1.3%) at the top, none in use | the same layout | met |
| SLVT share | at most 28% | 8.8% at the top (10.0% before the hold ECO) | the same layout | met |
| Utilization | 54% | strips 55.7% after placement, 58.7% in the final layout with the hold ECO's cells (sign-off measure 89.6%) | the same layout | met at placement |
| Outline | width at most 270 um (the slot), area at most 140,000 um2 | 256.1 x 526.0 um = 134,682 um2, aspect 0.49 (the slot's, not the requirements' two to one) | the same layout | met |
| Channels | at most 10 um, every partition pin on its track | 9.72 um each (two pair channels and the middle one), every M4 pin residue 0 | the same layout | met |
| Routing layers | M1-M7, M8-M9 power | M2-M7 for signals, M8 and M9 only in the grid | the same layout | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.89%, VSS 0.80% at 360.9 mW, partitions included | VDD 0.94%, VSS 0.84% at 379.9 mW | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.83%, VSS 1.73% | VDD 1.93%, VSS 1.82% | met |
| DRC | no marker beyond a stock block's | 5,688 M4.W.3 and 24 M4.S.2 on ring macro pins that the tool leaves out; `make drc-macro-pins-narrow`: no marker beyond the stock rules in any of the 64 ring macro windows | the same layout and counts | open (tool), stand-in passes |
| Bypass and BIST on the final netlist | pass | 8 runs of the bypass bench pass on the derivative's final netlist, and its BIST case fails with bit 42 of a delay macro forced to 1 and to 0; gate simulation of the BIST in both whole runs passes | gate simulation at 800 ps: pass | met |
| Scan shift | every chain | 20 chains of the final netlists, 16 of them through the partitions: SCAN PASS | the same | met |
| Test ports' trees | at most 0.32 ns | scan enable 0.189 ns, test mode 0.083 ns, reset 0.101 ns at SS, extracted (`make test-port-slew`) | the same layout | met |

Aims of release 1.6, on the one derivative layout signed off at both grades (doc/release-1.6.rst,
runs/release-1.6.rst):

| Aim | Released top, release 1.5 | Derivative, release 1.6 | State |
|---|---|---|---|
| Whole sign-off runs the same at both grades | partition PASS; top OPEN on its DRC tool row | partition PASS at both grades; derivative OPEN on its DRC tool rows alone at both | met |
| Outline: at most 270 um wide and 140,000 um2, channels at most 10 um, strips at 54%, every partition pin on its track, aspect reported | 523.0 x 258.1 um, 135,008 um2 | 256.1 x 526.0 um, 134,682 um2, aspect 0.49; channels 9.72 um; residues 0; strips 55.7% placed, 58.7% in the final layout | met but for the final strips |
| Top design cells, spares apart, at most 31,159 | 29,675 | 35,157 | missed |
| Top slew, load and wire length buffers at most 300, each traced | 58 + 70 | 269 + 123, each traced in the stage logs | missed |
| Top SLVT share at most 10%, by step | 8.1% | 8.8% (10.0% before the ECO; scripts/vt_mix.py --stages) | met |
| Top skew at SS at most 47.0 ps | 47.0 ps | 64.7 ps | missed |
| Mean latency at most 440 ps, with the trunk's length to each pin channel | 430.7 ps over a 244 um trunk | 434.3 ps over 256.8 um to each pin channel | met |
| Balance gap under 5 ps at SS and FF | +1.7 / +0.9 ps | +0.3 / -1.3 ps | met |
| Top functional hold repair under 749 | 545 | 3,132 | missed |
| Top scan hold repair and latches on the design's flops at most 108 | 77 | 1,889 | missed |
| Worst setup at 800 ps in the whole runs at least +10 ps | +40.3 ps | +24.5 ps | met |
| Top power at the peak workload at most release 1.5's plus 2% | 360.53 mW, 379.43 mW | 360.95 mW, 379.87 mW (+0.1%), leakage 1.12 mW | met |
| Top drop at the workload at most 1.7% per rail | VSS 1.28% / 1.35% | VDD 0.89% / 0.94%, VSS 0.80% / 0.84% | met |
| Drop sum at 1.25 x peak within 3% per rail | VSS 2.33% / 2.45% | VDD 1.83% / 1.93%, VSS 1.73% / 1.82% | met |
| Released levels rebuild byte for byte | release 1.5 | partition GDS ea74d2e0, top GDS 00d05b6a, top DEF e86cc379, with release 1.5's whole-run figures | met |

## What is open

- Flat timing of the narrow derivative with the partition's netlist misses hold at FF by 1.5 ps on
  `out_ready` to `out_data[0]` and by 0.9 ps to `out_data[20]`, at both grades. Its whole runs
  pass these paths at +8.9 ps or more, and flat timing times the input ports from a register of
  either level, which stands ahead of the whole runs' reference. The derivative's hold ECO keeps
  15 ps on input port paths, as the released top's does; a larger port margin for the derivative
  is the fix, not yet run.
- The narrow derivative's DRC (`signoff/pending`, tool rows of `bkr_top_narrow` and
  `bkr_top_narrow_1250`): the same fault of the sign-off command as the released top's, with
  5,688 M4.W.3 and 24 M4.S.2 markers inside the partitions in both runs of release 1.6;
  `make drc-macro-pins-narrow` stands in for it.
- Six aims of the derivative are missed, each after the attempts in runs/narrow-floorplan-1.6.rst.
  The column puts the top's own logic in two strips 13.0 and 23.2 um wide and 526 um tall, whose
  long clock nets sign-off times up to 22 ps later than the flow on the same extracted wires. The
  hold ECO therefore keeps 16 ps (30 ps on paths from the partitions), which took the functional
  hold repair to 3,132 cells, the scan hold repair and latches to 1,889, the design cells to
  35,157 and the strips to 58.7% in the final layout. The skew is 64.7 ps at SS against 47.0 ps:
  the tree stage's 56.6 ps grows on the extracted wires, with the east strip's sum registers late
  and the evaluator's directly gated stages early. The slew, load and wire length buffers are 392
  against 300, 133 of them on the test ports' trees, whose wires are cut at 60 um.
- The derivative's outline is about half as wide as tall, which its slot sets; the requirements'
  two to one stays the released top's.
- DRC at the top (`signoff/pending`, tool rows of `bkr_top` and `bkr_top_1250`). The sign-off
  command draws a black-box macro's LEF pins only where the checked level places it, so inside the
  partitions' GDS each via and route end on a ring macro's M4 pin stands alone. In the release 1.5
  runs of both grades the markers of rules that stock blocks do not break are 6,568 M4.W.3 and 28
  M4.S.2, the same rules as in releases 1.2 to 1.4; the partition's own runs, which draw the pins,
  find none. The row was tried again with sign-off version 1.6d. `make drc-macro-pins` draws the
  pins into a copy of the top's GDS and runs the flow's deck on every window that holds a ring
  macro pin (runs/macro-pin-drc.rst).
- The top's skew is 47.0 ps at SS against the aim of at most 45.3 ps (50.4 ps in release 1.4). Its
  ends are gated branches that the routed wires spread after the tree: the parser's
  `shadow_bound` registers on a clock gate that drives them with no leaf buffer, about 25 ps ahead
  of the mean, and compositor registers on a gated leaf about 23 ps after it. The fixes of release
  1.4's causes, early leaves delayed at the clock tree stage, shadow delays sized per gate and a
  tree built for skew alone each gained some; three further attempts did not
  (runs/area-recovery-1.5.rst).
- The top's mean latency is 430.7 ps, 0.2 ps inside its bar of 430.9 ps, after the leaf delays and
  the tree built for skew alone.
- Placement keeps the router's own allowance for what routing may add and its long-wire rule, as
  release 1.3 did (464 of the top's 693 placement buffers; 128 slew, load and wire length buffers
  and 24 more on scan paths stay in the final layout). Every other repair states its margin. The
  stage logs trace each buffer of the slew and load repairs to its net and limit; setup and hold
  buffers are counted by class in the census only.
- Flat timing reads the top's worst hold at +4.9 ps on an input port path (`in_data[37]` at FF),
  1.3 ps less than in release 1.4. It counts the port budgets from a partition register 14.6 ps
  ahead of the sign-off runs' reference, which read +6.7 ps.
- The fast grade's limits are the project's own and not locked; `make grade-limits` holds them to
  the locked limits, and `make grade-sdc` holds the fast mode files to the standard ones.
- A fault that ORed the bypass bit onto the BIST data would pass every test, since that bit is
  always 0 when BIST can start (R37).
- The nine ungated register groups of over 64 flops stay ungated, each listed with its enable or
  reason in runs/clock-gating-1.0.rst.
- The sign-off DRC samples windows, 276 of the top's 1,378 and 58 of the partition's 286.
- Every mutant survivor is answered in runs/mutants.rst. Some answers rest on the project's ring
  macro model, whose write replaces the word; the kit's behavioural model ORs the data in.
- The top's equivalence proof lets the reference's unknown values take any value (tools/README.rst).
- Paths through the SRAM macros are estimates on their typical-only view.

## Using the repository

The test command is `make ci`, which runs what continuous integration runs. Other targets:

| Command | What it does |
|---|---|
| `make model-test` | reference model and curve tables (`model/`) |
| `make bench` | lock, design and testbench checks of the sign-off command |
| `make mutants` | the same with coverage and mutants, the bypass bench included |
| `make bypass-bench` | the bypass bench on the RTL (`scripts/bypass_mutants.sh` runs hand mutants against it) |
| `make bypass-gates-top` | the bypass bench on the top's final netlist, then its BIST case with bit 42 of a delay macro's write data forced to 1 and to 0, which must fail |
| `make frozen BASE_DEF=DEF CHANGED=DEF` | the sign-off command's frozen check of a metal-only change, the changed top against the base top's final DEF |
| `make mask-list BASE=GDS ECO=GDS` | GDS layers that differ between a base layout and its metal-only change, failing on a base layer (`make mask-list-selftest` shows a moved cell failing) |
| `make synth equiv` | synthesis of both levels and equivalence with the RTL |
| `make place-layer check-layer` | floorplan and placement of the partition, and the floorplan check |
| `make place-top check-top` | the same for the top |
| `make early-layer early-top` | constraints and taps before routing, by the sign-off command |
| `make xprop` | four-state run from X: controls known after reset |
| `make gate-assert-selftest` | the clock gate's assertion stops a four-state run whose gate enable comes from an unreset register, and passes it with the register reset |
| `make route-layer route-top` | clock tree, routing, hold ECO, GDS and views of each level |
| `make signoff` | both levels and the narrow derivative to GDS, the six whole sign-off runs (each at both grades) and every check of the project's own at both periods, the bypass bench on both tops' final netlists included, each step run even when one before fails |
| `make signoff-layer signoff-top` | the whole sign-off of one level at the standard grade (the partition's with its clock check) |
| `make signoff-layer-1250 signoff-top-1250` | the same at the 1.25 GHz grade, on the same layouts |
| `make grade-limits grade-sdc` | the fast grade's limits against the locked ones, and both grades' constraints as the timer holds them (runs/constraints-1.4.rst) |
| `make flat-timing flat-timing-1250` | flat timing of both final netlists, every mode at SS and FF, at each period |
| `make macro-timing macro-timing-1250` | worst setup and hold at the macro pins of both levels, at each period |
| `make ir-sum ir-sum-1250` | drop of both levels added at 1.25 times peak, at each grade's power |
| `make drc-macro-pins` | the flow's DRC deck on every ring macro pin window of the top, pins drawn |
| `make scan-layer scan-top` | scan shift through every chain of the final netlists, lockup latches included |
| `make test-port-slew` | worst extracted slew on each test port's tree of both final layouts at SS and FF (`make test-port-slew-selftest` shows its failing cases) |
| `make handoff` | hand-off views of both levels, of the narrow derivative and both grades' mode files, their check and runs/handoff-manifest.txt |
| `make place-narrow check-narrow route-narrow` | floorplan, placement, floorplan check and routing of the narrow derivative (`make check-narrow-selftest` shows its floorplan check failing on thirteen bad layouts) |
| `make signoff-narrow signoff-narrow-1250` | the narrow derivative's whole sign-off at each grade, with `make flat-timing-narrow`, `macro-timing-narrow`, `ir-sum-narrow`, `drc-macro-pins-narrow`, `scan-narrow`, `bypass-gates-narrow` and their `-1250` twins where the grade matters |
| `make clock-report-narrow picture-narrow pin-table-narrow size-table-narrow` | the narrow derivative's clock report with the trunk's length to each partition pin, picture, pin list and size table |
| `make figures` | runs/figures.rst, the targets table from the final layouts and the four whole sign-off runs |
| `make size-table pin-table scan-report` | size by unit (doc/size.rst), pin list (doc/pins.rst), flops on and off the chains |
| `make gating-report` | flops behind each clock gate, the gated share and the register groups of over 64 flops without a gate, in both final netlists, with their workload power |
| `make census` | cells by class, repair buffers, clock, power and slack of the final layouts, beside an earlier census with `CENSUS_BEFORE=runs/baseline-1.0.csv` |
| `make hold-causes` | launch, capture and need of every repair buffer of both final layouts (runs/hold-causes-1.0.rst) |
| `make gate-assert-selftest` | the clock gate wrapper's assertion, seen to fire on an enable with no reset |
| `SCAN_CUT=0:latch make scan-layer` | a chain cut at its lockup latch, which the scan shift run must fail |

The project needs the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`) and the synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`, which also says which tool runs each step. Everything else comes from the
ASAP7 kit and the open tools installed with it.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan, clocking and power grid.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review table and the test or run that covers each finding.
- `doc/integration.rst`: what you need to place, connect, time, power and test the block.
- `doc/pins.rst` and `doc/size.rst`: the top's pin list and the size of each level by unit.
- `doc/release-1.0.rst`: the deliverables of release 1.0, its open items and known weaknesses.
- `doc/release-1.1.rst`: what release 1.1 changed, its before-and-after table and its aims.
- `doc/release-1.2.rst`: the spare cells and the bypass made in metal, with their before-and-after
  table and known limits.
- `doc/release-1.3.rst`: the full-mask revision with the bypass in the RTL, every spare free, and
  the clock trees fixed at their cause, with its before-and-after table and aims.
- `doc/release-1.4.rst`: the 1.25 GHz speed grade on the same layouts, with its before-and-after
  tables at both grades and its aims.
- `doc/release-1.5.rst`: the area recovered after the speed grade, at the causes that release 1.4
  left, with its before-and-after tables at both grades and its aims.
- `doc/release-1.6.rst`: the narrow derivative for a slot at most 270 um wide, beside the released
  top, with its aims.
- `doc/pins_narrow.rst` and `doc/size_narrow.rst`: the narrow derivative's pin list and size by unit.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
