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

Release 1.8 lays out both tops again with release 1.7's RTL, because release 1.7's layouts gave up
five figures that the layouts before its RTL revision had reached (doc/release-1.8.rst,
runs/relayout-1.8.rst). The cause of the released top's late leaf was the step that gives each
delay macro a clock buffer of its own: judged on the macro alone, two of those buffers loaded the
leaves of the delay unit's read and command gates. The step now counts what a tap does to the
tapped net's other loads, and a later step moves any branch more than 15 ps after the mean to an
earlier net. The narrow derivative's hold ECO keeps the released top's 8 ps where launch and
capture share a leaf, swaps SLVT cells back to LVT where setup keeps 30 ps, and gives its input
ports 30 ps. The RTL, ports, constraints and floorplans are release 1.7's.

Restored: the released top's skew (41.3 ps against 47.0 ps before the revision), and the
narrow derivative's scan hold repair (385 against 1,889) and SLVT share (3.7% against
10%). Not restored: the released top's scan hold repair (163 against 108) and the narrow
derivative's skew (69.3 ps against 64.7), each listed under What is open with the cause found.

The partition's RTL is unchanged and its layout is release 1.5's byte for byte (GDS ea74d2e0). Both
tops are laid out from commit 5332b0d: the released top `bkr_top` (GDS 7b0202e6, DEF b1157600) and
the narrow derivative of release 1.6 (flow level `bkr_top_narrow`, GDS 1607d1f5, DEF b71a2c58), each
closed at 800 ps and signed off at both grades. One clean run from an empty build laid out every
level and ran every step in one checkout, which took two commits of the narrow top's settings on the
way; the narrow top's fast-grade run, ended by the out-of-memory killer, and the drop sum that reads
it ran again by their own targets (runs/clean-signoff-1.8.rst). `make handoff` followed on the same
checkout. Every figure below comes from that build.

The partition's whole sign-off runs give **SIGNOFF PASS** at both grades. Each top's runs give
SIGNOFF OPEN at both grades on one item only, its DRC, where the sign-off command draws no ring
macro pins inside the partitions' GDS (a fault of the tool, with tool rows in `signoff/pending`
for `bkr_top`, `bkr_top_1250`, `bkr_top_narrow` and `bkr_top_narrow_1250`). The project's own check
of every ring macro pin window, `make drc-macro-pins` and `make drc-macro-pins-narrow`, stands in
for it and passes. Every other check of the three layouts at both grades passes: flat timing and
macro pin timing at 800 and 841.75 ps, the drop sums, the clock check, scan shift, the floorplan
checks, the test port slew, the bypass bench on both tops' final netlists, the four-state run and
the crossing bench. Under the project's rules the tops are therefore not **signed off**.

Release 1.7 came from commit efb0177, release 1.6 from commit 9b9be93 with its narrow layout from
3ecf18b, release 1.5 had its layouts from 80d1bfe (its clean run at 0c8b04f), release 1.4 came from
commit 1a7df21 with layouts from 2c49ac2, release 1.3 from commit 33f30a7 with layouts from fe75922,
release 1.2 from commit 1e442b5 with layouts from 699bfa7, release 1.1 from commit 7551366 with
layouts from 898775f, and release 1.0 from commit e96a997 with layouts from 57aa19c. Their figures
stand in their run records (runs/clean-signoff-1.7.rst, runs/release-1.6.rst back to
runs/baseline-1.0.rst), and the metal-only change tools (`make frozen`, `make mask-list`) run on
release 1.2's change at commit 1e442b5. Paths through the SRAM macros rest on their typical-only
view, derated 10% in delay and in setup and hold, so those figures are estimates.

![Final partition](doc/images/bkr_layer.png)

![Final top](doc/images/bkr_top.png)

The pictures show the partition's final layout (release 1.5's, unchanged) and the top's final
layout of release 1.8 (commit 5332b0d), with each spare cluster outlined in magenta: 15 in the
partition and 29 at the top (`make picture-layer picture-top`).

| Target | Required | Standard grade, 1.188 GHz | Fast grade, 1.25 GHz | State |
|---|---|---|---|---|
| Core clock, partition | 841.75 ps; 800 ps at the fast grade | setup +82.1 ps, hold +12.0 ps, every mode and corner, extracted (SIGNOFF PASS) | setup +40.3 ps, hold +12.0 ps (SIGNOFF PASS) | met |
| Core clock, top | as the partition | setup +76.2 ps, hold +5.4 ps, every mode and corner, on the partition's views | setup +34.4 ps, hold +5.4 ps | met |
| Flat timing, both levels | every mode, SS and FF | setup +82.1 ps (func at SS), hold +4.9 ps (FF, `in_data[45]` to `u_parser.head[45]`) | setup +40.3 ps (func at SS), hold +4.9 ps (FF) | met |
| Macro pins, with checks derated 10% | every mode and corner | worst hold +15.5 ps (partition), +17.0 ps (top) at FF; setup at least +162.6 ps (top, func at SS) | the same hold; setup at least +120.8 ps (top, func at SS) | met |
| Clock, top | latency and skew | mean latency 436.6 ps, skew 41.3 ps, port skew 15.1 ps (at most 42) | the same layout | met |
| Clock, partition | latency and skew | mean latency 225.5 ps, skew 23.0 ps, port skew 11.0 ps | the same layout | met |
| Macro clock lead | 40 to 80 ps at SS; reported at FF | 63.8 to 78.2 ps at SS; 39.6 to 50.4 ps at FF (`make clock-layer`) | the same layout | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`), 148.5 Mpixel/s | 8.0000 at 800 ps, 156.25 Mpixel/s | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | the same | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | the same | met |
| Cells | about 116,000 | 4 x 24,096 + 30,750 = 127,134 placed, 1,246 of them spares; design cells 4 x 23,886 + 30,344 = 125,888 | the same layout | 8.5% over without spares (doc/size.rst) |
| Spare cells | about 1% of each level | 210 of 24,096 (0.9%) in the partition, 406 of 30,750 (1.3%) at the top, none in use | the same layout | met |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | the same | ring depth set from the first count |
| SLVT share | at most 28% | 1.9% partition, 9.4% top, 3.7% both | the same layout | met |
| Utilization | 54% | 56.2% partition; top strips 55.3% (sign-off measure 89.1%, partitions counted as macros) | the same layout | met |
| Outline | partition at most 28,500 um2, top at most 140,000 um2 | 27,310 um2; 523.0 x 258.1 um = 135,008 um2 (2.03 wide), release 1.3's | the same layout | met |
| Channels | at most 10 um | 9.72 um (horizontal), 9.94 um (vertical) | the same layout | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | the same layout | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.57%, VSS 0.58% at 80.2 mW | VDD 0.60%, VSS 0.61% at 84.4 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.52%, VSS 1.27% at 360.3 mW, partitions included | VDD 0.55%, VSS 1.33% at 379.2 mW | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.37%, VSS 2.31% | VDD 1.44%, VSS 2.43% | met |
| DRC | no marker beyond a stock block's | partition 0; top 6,346 M4.W.3 and 28 M4.S.2 on ring macro pins that the tool leaves out; `make drc-macro-pins`: no marker beyond the stock rules in any of the 64 ring macro windows | the same layout and counts | open (tool), stand-in passes |
| Bypass | word for word with the model | 8 runs of the bypass bench pass on the RTL and on the top's final netlist | the same | met |
| Memory BIST on the final netlist | pass | gate simulation of both levels: pass, fault runs fail; bit 42 of a delay macro forced to 1 and to 0 found on the top's netlist | gate simulation at 800 ps: pass | met |
| Reset and BIST crossings | no port takes a transfer in reset; a BIST select and status never read while they change | the crossing bench's four cases pass on the RTL and fail on release 1.6's (`make crossing-bench`) | the same | met |
| Four-state run | no control unknown after reset | `make xprop` passes | the same | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the final netlists, spare flops included | the same | met |
| Coverage | 90% lines and branches | 99.7% and 99.6% with the bypass bench | the same | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, partition 28 of 30 and 16 of 20 | the same | met |

The aims of release 1.5 (doc/release-1.5.rst), taken again on the release 1.8 layouts (figures from
`make census`, runs/census-1.8.csv):

| Aim | Release 1.5 | Release 1.8 | State |
|---|---|---|---|
| Whole sign-off runs the same at both grades | partition PASS; top OPEN on its DRC tool row alone at both | the same | met |
| Flat timing and macro pin timing at 800 and 841.75 ps | every mode at SS and FF at both periods | the same | met |
| Top design cells, spares apart, at most 30,274 | 29,675 | 30,344 | missed |
| Partition design cells, spares apart, at most 23,975 | 23,886 | 23,886 (the same layout) | met |
| Top slew, load and wire length buffers at most 300, each traced to a net and a limit | 58 + 70 | 93 + 97 (each stage's log lists every buffer with its net and limit) | met |
| Top SLVT share at most 10%, counted by step | 8.1%; global route turned 4 cells | 9.4%; global route turned 6 cells (`scripts/vt_mix.py --stages`) | met |
| Top skew at SS at most 45.3 ps, its cause recorded | 47.0 ps | 41.3 ps; release 1.7's late leaf traced to the delay macros' clock taps (runs/relayout-1.8.rst) | met |
| Partition scan hold repair and latches on the design's flops at most 82 | 58 | 58 | met |
| Top scan hold repair and latches on the design's flops at most 108 | 77 | 163 (What is open) | missed |
| Worst setup at 800 ps in the whole runs at least +10 ps, port paths included | partition +40.3 ps, top +40.3 ps | partition +40.3 ps, top +34.4 ps | met |
| Top power at the peak workload at most release 1.4's at each clock (361.26 mW, 380.20 mW) | 360.53 mW, 379.43 mW, leakage 1.11 mW | 360.30 mW, 379.19 mW, leakage 1.11 mW | met |
| Partition skew at most 32.6 ps, functional hold repair at most 200 | 23.0 ps, 171 | 23.0 ps, 171 | met |
| Top balance gap under 5 ps at SS and FF; mean latency at most 430.9 ps; functional hold repair under 749 | +1.7 / +0.9 ps; 430.7 ps; 545 | -1.5 / -1.5 ps; 436.6 ps; 757 (What is open) | gap met; latency and hold repair missed |
| Drop sum of both levels within 3% per rail at both grades | VSS 2.33% / 2.45%, VDD 1.28% / 1.35% | VSS 2.31% / 2.43%, VDD 1.37% / 1.44% | met |

### Narrow derivative

![Narrow derivative](doc/images/bkr_top_narrow.png)

The picture shows the narrow derivative's final layout of release 1.8 (commit 5332b0d), with its 29
spare clusters outlined in magenta (`make picture-narrow`). It is the same `bkr_top` with the
same RTL, ports, port budgets, constraints of both grades, macros and margins, and with the
partition placed unchanged four times in one column, on a die of 256.1 x 526.0 um (134,682 um2,
aspect 0.49), for a chip whose slot is at most 270 um wide (doc/release-1.6.rst). Its sign-off
configurations are `signoff/bkr_top_narrow.toml` and `signoff/bkr_top_narrow_1250.toml`, whose
limits equal the released top's (`make grade-limits`), and the specification's section "Narrow
derivative" derives its floorplan, grid and clock.

| Target | Required | Standard grade, 1.188 GHz | Fast grade, 1.25 GHz | State |
|---|---|---|---|---|
| Core clock | 841.75 ps; 800 ps at the fast grade | setup +50.8 ps, hold +8.9 ps, every mode and corner, on the partition's views | setup +9.0 ps, hold +8.9 ps | met |
| Flat timing, both levels | every mode, SS and FF | setup +62.6 ps (func at SS), hold +2.7 ps (FF, `scan_in[16]` to `bist_status[11]`; +3.3 ps in func, `in_data[45]` to `u_parser.second[45]`) | setup +20.9 ps (func at SS), hold +2.7 ps (FF) | met |
| Macro pins, with checks derated 10% | every mode and corner | delay macros: hold at least +18.4 ps at FF, setup at least +74.6 ps (func at SS); the ring macros are the partition's | setup at least +32.8 ps (func at SS), the same hold | met |
| Clock | latency and skew | mean latency 403.2 ps, skew 69.3 ps, port skew 30.7 ps (at most 42); trunk 262.4 to 262.6 um to each partition's clock pin | the same layout | met |
| Cells | about 116,000 | 4 x 24,096 + 32,814 = 129,198 placed, 1,246 of them spares; design cells 4 x 23,886 + 32,408 = 127,952 | the same layout | 10.3% over without spares (doc/size_narrow.rst) |
| Spare cells | about 1% of each level | 406 of 32,814 (1.2%) at the top, none in use | the same layout | met |
| SLVT share | at most 28% | 3.7% at the top (12.2% before the hold ECO's swap to LVT) | the same layout | met |
| Utilization | 54% | strips 55.9% after placement, 57.7% in the final layout with the hold ECO's cells (sign-off measure 89.4%) | the same layout | met at placement |
| Outline | width at most 270 um (the slot), area at most 140,000 um2 | 256.1 x 526.0 um = 134,682 um2, aspect 0.49 (the slot's, not the requirements' two to one) | the same layout | met |
| Channels | at most 10 um, every partition pin on its track | 9.72 um each (two pair channels and the middle one), every M4 pin residue 0 | the same layout | met |
| Routing layers | M1-M7, M8-M9 power | M2-M7 for signals, M8 and M9 only in the grid | the same layout | met |
| Static IR drop, top | 1.7% at the workload | VDD 1.02%, VSS 0.73% at 360.6 mW, partitions included | VDD 1.07%, VSS 0.77% at 379.5 mW | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.99%, VSS 1.64% | VDD 2.09%, VSS 1.73% | met |
| DRC | no marker beyond a stock block's | 6,139 M4.W.3 and 24 M4.S.2 on ring macro pins that the tool leaves out; `make drc-macro-pins-narrow`: no marker beyond the stock rules in any of the 64 ring macro windows | the same layout and counts | open (tool), stand-in passes |
| Bypass and BIST on the final netlist | pass | 8 runs of the bypass bench pass on the derivative's final netlist, and its BIST case fails with bit 42 of a delay macro forced to 1 and to 0; gate simulation of the BIST in both whole runs passes | gate simulation at 800 ps: pass | met |
| Scan shift | every chain | 20 chains of the final netlists, 16 of them through the partitions: SCAN PASS | the same | met |
| Test ports' trees | at most 0.32 ns | scan enable 0.184 ns, test mode 0.118 ns, reset 0.091 ns at SS, extracted (`make test-port-slew`) | the same layout | met |

The aims of release 1.6 (doc/release-1.6.rst), taken again on the release 1.8 layout of the
derivative (figures from `make census`, runs/census-narrow-1.8.csv):

| Aim | Release 1.6 | Release 1.8 | State |
|---|---|---|---|
| Whole sign-off runs the same at both grades | derivative OPEN on its DRC tool rows alone at both | the same | met |
| Outline: at most 270 um wide and 140,000 um2, channels at most 10 um, strips at 54%, every partition pin on its track, aspect reported | 256.1 x 526.0 um; strips 55.7% placed, 58.7% in the final layout | the same outline and channels; residues 0; strips 55.9% placed, 57.7% in the final layout | met but for the final strips |
| Top design cells, spares apart, at most 31,159 | 35,157 | 32,408 | missed |
| Top slew, load and wire length buffers at most 300, each traced | 269 + 123 | 227 + 114, each traced in the stage logs | missed |
| Top SLVT share at most 10%, by step | 8.8% | 3.7% (12.2% before the ECO's swap; scripts/vt_mix.py --stages) | met |
| Top skew at SS at most 47.0 ps | 64.7 ps | 69.3 ps | missed |
| Mean latency at most 440 ps, with the trunk's length to each pin channel | 434.3 ps over 256.8 um | 403.2 ps over 262.4 to 262.6 um | met |
| Balance gap under 5 ps at SS and FF | +0.3 / -1.3 ps | 0.0 / 0.0 ps | met |
| Top functional hold repair under 749 | 3,132 | 2,214 | missed |
| Top scan hold repair and latches on the design's flops at most 108 | 1,889 | 385 | missed |
| Worst setup at 800 ps in the whole runs at least +10 ps | +24.5 ps | +9.0 ps | missed |
| Top power at the peak workload at most release 1.5's plus 2% (360.53 mW, 379.43 mW) | 360.95 mW, 379.87 mW | 360.57 mW, 379.48 mW (+0.0%), leakage 1.10 mW | met |
| Top drop at the workload at most 1.7% per rail | VDD 0.89% / 0.94%, VSS 0.80% / 0.84% | VDD 1.02% / 1.07%, VSS 0.73% / 0.77% | met |
| Drop sum at 1.25 x peak within 3% per rail | VDD 1.83% / 1.93%, VSS 1.73% / 1.82% | VDD 1.99% / 2.09%, VSS 1.64% / 1.73% | met |

## What is open

- DRC of both tops (`signoff/pending`, tool rows of `bkr_top`, `bkr_top_1250`, `bkr_top_narrow` and
  `bkr_top_narrow_1250`). The sign-off command draws a black-box macro's LEF pins only where the
  checked level places it, so inside the partitions' GDS each via and route end on a ring macro's
  M4 pin stands alone. In the release 1.8 runs the markers of rules that stock blocks do not break
  are 6,346 M4.W.3 and 28 M4.S.2 at the top and 6,139 M4.W.3 and 24 M4.S.2 at the derivative, at
  both grades, the same rules as in releases 1.2 to 1.7; the partition's own runs, which draw the
  pins, find none. The rows were tried again with sign-off version 1.6d. `make drc-macro-pins` and
  `make drc-macro-pins-narrow` draw the pins into a copy of each top's GDS and run the flow's deck
  on every window that holds a ring macro pin (runs/macro-pin-drc.rst).
- The released top's scan hold repair and latches on the design's flops are 163 against at most
  108 (77 before release 1.7's revision, 156 in release 1.7). Of the 199 scan hops that carry a
  cell, 93 run from one of the parser's shadow registers to another. Each shadow gate has its own
  delay buffer, below which the clock paths of two gates part, and the delays leave many gates up
  to 14.5 ps from their mean, so the chains, ordered in bands of 6 ps, step from one gate's
  registers to a later one's. Trials that tightened the gates or the bands gave up the skew or
  the functional hold repair (runs/relayout-1.8.rst). The whole runs pass hold at both grades.
- Three aims of release 1.5 that release 1.7's layout met are missed by the release 1.8 top: its
  mean latency is 436.6 ps against at most 430.9 ps (417.7 ps in release 1.7), its functional
  hold repair 757 against under 749 (660), and its design cells 30,344 against at most 30,274
  (30,259). Before the balance step the gap between the partitions and the top's registers was
  +17.0 ps at SS, as in release 1.7 (+16.4 ps), but the step now kept a BUFx8 80 um down the
  channel in front of the top's head, where release 1.7 gave the partitions an earlier trunk
  tap, so the top's registers came later. The rise of the hold repair has not been traced.
- The derivative's skew is 69.3 ps at SS against at most 64.7 ps (67.3 ps in release 1.7),
  with the parser's shadow registers and the BIST gate's registers at the late end and the
  compositor's gated registers at the early end. The tree stage's spread is 42.7 ps on placement
  estimates, and the strips' long clock nets and the hold ECO's moves add the rest.
- Six aims of the derivative besides its skew are missed (runs/narrow-floorplan-1.6.rst has the
  attempts of release 1.6). The column puts the top's own logic in two strips 13.0 and 23.2 um wide
  and 526 um tall, whose long clock nets sign-off times up to 22 ps later than the flow on the same
  extracted wires. The hold ECO therefore keeps 16 ps (8 ps where launch and capture share a leaf,
  30 ps on paths from the partitions and from the input ports, which flat timing reads up to
  26.7 ps below the flow), which takes the functional hold repair to 2,214 cells, the scan hold
  repair and latches to 385, the design cells to 32,408 and the strips to 57.7% in the final
  layout. The slew, load and wire length buffers are 227 + 114 against 300; the test ports'
  trees, whose wires are cut at 60 um, hold a share of them that has not been counted. The worst
  setup at 800 ps in the whole runs is +9.0 ps against the aim of +10 ps (+18.2 ps in release
  1.7), on the path from `u_layer2`'s BIST failure address into `bist_status[41]`; its cause has
  not been traced.
- The derivative's outline is about half as wide as tall, which its slot sets; the requirements'
  two to one stays the released top's.
- The flow's extraction reads long M7 nets up to 18% faster than sign-off's (0.267 against
  0.324 ns on a 175 um net of the derivative). The derivative's ECO sizes up the drivers of pins
  over 250 ps; the released levels set no such limit and their runs pass the slew limit.
- The TAP reads a controller's BIST fields only after sampling its done high at three `tck` edges
  in a row, so done appears up to two `tck` periods later than in release 1.6. The status
  handshake needs a `tck` period longer than two `clk` periods and a setup time, which the 20 ns
  `tck` of the interface gives many times over.
- Placement keeps the router's own allowance for what routing may add and its long-wire rule, as
  release 1.3 did. Every other repair states its margin. The stage logs trace each buffer of the
  slew and load repairs to its net and limit; setup and hold buffers are counted by class in the
  census only.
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
| `make crossing-bench` | the reset and BIST crossing bench on the RTL: a word offered at the edges that reset the parser, with and without `test_mode`, a BIST select rewritten with start at 1, and `BIST_STATUS` read around an `rst_n` that follows a failing run |
| `make gate-assert-selftest` | the clock gate's assertion stops a four-state run whose gate enable comes from an unreset register, and passes it with the register reset |
| `make route-layer route-top` | clock tree, routing, hold ECO, GDS and views of each level |
| `make signoff` | both levels and the narrow derivative to GDS, the six whole sign-off runs (each at both grades) and every check of the project's own at both periods, the four-state run, the crossing bench and the bypass bench on both tops' final netlists included, each step run even when one before fails |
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
- `doc/release-1.7.rst`: the top's RTL revision at the input port's reset and the two BIST
  crossings, with both tops laid out again, and what changes at the ports.
- `doc/release-1.8.rst`: both tops laid out again with changes to the top's clock tree and the
  hold ECO, with the figures that release 1.7 gave up beside their aims.
- `doc/pins_narrow.rst` and `doc/size_narrow.rst`: the narrow derivative's pin list and size by unit.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
