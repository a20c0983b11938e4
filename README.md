# Jyvaskyla-BKR

Jyvaskyla-BKR is the synthetic depth-of-field stage of a phone camera pipeline. It takes
256-column stripes of 48-bit pixels (10-bit RGB, 12-bit depth and framing flags) on its west edge,
splits each pixel between two of four depth layers with a sigmoid coverage ramp, scatters each
layer's share over a disc whose radius follows the pixel's defocus, and blends the four layers
front to back into one pixel that leaves on the east edge for the upsampler. One pixel enters and
one leaves every 8 cycles of a 1.188 GHz clock (148.5 Mpixel/s).

It is built in ASAP7 as a top level, `bkr_top`, that holds four copies of one hardened partition,
`bkr_layer`, with 72 SRAM macros (16 ring banks in each partition and 8 delay macros).

## Status

Release 1.3, a full-mask revision of both levels (doc/release-1.3.rst). The depth-of-field bypass
that release 1.2 made in metal, the configuration register `BYPASS`, is now part of the RTL, and
every spare cell is free again: 210 in each partition and 364 at the top, about 1% of the placed
cells. The clock tree latency that the spare cells added in release 1.2 is removed at its cause,
and the top's balance step closes the gap to the partitions at both corners without delaying both
sides (runs/clock-trees-1.3.rst). The partition's RTL and synthesized netlist are release 1.2's.

The partition's whole sign-off run gives **SIGNOFF PASS**. The top's gives SIGNOFF OPEN on one item
only, its DRC, where the sign-off command draws no ring macro pins inside the partitions' GDS (a
fault of the tool, in `signoff/pending`, tried again with sign-off version 1.6d at this release);
the project's own check of every ring macro pin window, `make drc-macro-pins`, stands in for it
and passes. Every other check of both layouts, flat timing, macro timing, the drop sum, the clock
check, scan shift, the floorplan checks and the bypass bench on the top's final netlist pass.
Under the project's rules the top is therefore not **signed off**.

Figures are those of release 1.3. They come from the release 1.3 layouts, built from the files of
commit 355a422, and from the whole sign-off runs of those layouts (runs/signoff.csv,
runs/figures.rst). `make signoff` and then `make handoff`, from a clean checkout of commit 355a422
with an empty build, rebuilt both layouts byte for byte and passed every step, and `make handoff` passed there (runs/clean-signoff-1.3.rst). Release 1.2 came from commit 1e442b5,
with layouts built from 699bfa7, and stays buildable from that commit with `make signoff`; release
1.1 came from commit 7551366 with layouts from 898775f, and release 1.0 from commit e96a997 with
layouts from 57aa19c. Their figures stand in runs/release-1.2.rst, runs/release-1.1.rst and
runs/baseline-1.0.rst, and the before-and-after tables of release 1.3 are in runs/release-1.3.rst.
Paths through the SRAM macros rest on their typical-only view, derated 10% in delay and in setup
and hold, so those figures are estimates.

![Final partition](doc/images/bkr_layer.png)

![Final top](doc/images/bkr_top.png)

The pictures show the final layouts of release 1.3 (built from commit 355a422), with each spare
cluster outlined in magenta: 15 in the partition and 26 at the top (`make picture-layer
picture-top`).

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock, partition | 1.188 GHz (841.75 ps) | setup +72.7 ps, hold +6.9 ps, every mode and corner, extracted (SIGNOFF PASS) | met |
| Core clock, top | 1.188 GHz | setup +31.7 ps, hold +5.9 ps, every mode and corner, on the partition's views | met |
| Flat timing, both levels | every mode, SS and FF | setup +31.7 ps (func at SS), hold +4.7 ps (FF) | met |
| Macro pins, with checks derated 10% | every mode and corner | worst hold +11.6 ps (partition), +15.3 ps (top) at FF; setup at least +87.5 ps (top, func at SS) | met |
| Clock, top | latency and skew | mean latency 430.9 ps, skew 43.5 ps, port skew 22.7 ps (at most 42) | met |
| Clock, partition | latency and skew | mean latency 231.1 ps, skew 37.5 ps, port skew 17.7 ps | met |
| Macro clock lead | 40 to 80 ps at SS; reported at FF | 52.3 to 68.1 ps at SS; 34.5 to 44.5 ps at FF (`make clock-layer`) | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`) | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | met |
| Cells | about 116,000 | 4 x 23,628 + 29,756 = 124,268 placed, 1,204 of them spares; design cells 4 x 23,418 + 29,392 = 123,064 | 6.1% over without spares, the design's size (doc/size.rst) |
| Spare cells | about 1% of each level | 210 of 23,628 (0.9%) in the partition, 364 of 29,756 (1.2%) at the top, none in use | met |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | ring depth set from the first count |
| SLVT share | at most 28% | 6.8% partition, 6.9% top, 6.8% both | met |
| Utilization | 54% | 56.1% partition; top strips 54.8% (sign-off measure 89.0%, partitions counted as macros) | met |
| Outline | partition at most 28,500 um2, top at most 140,000 um2 | 27,310 um2; 523.0 x 258.1 um = 135,008 um2 (2.03 wide) | met |
| Channels | at most 10 um | 9.72 um (horizontal), 9.94 um (vertical) | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.47%, VSS 0.43% at 80.2 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.41%, VSS 1.28% at 360.3 mW, partitions included | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.10%, VSS 2.14% | met |
| DRC | no marker beyond a stock block's | partition 0; top 6,342 M4.W.3 and 28 M4.S.2 on ring macro pins that the tool leaves out; `make drc-macro-pins`: no marker beyond the stock rules in any of the 64 ring macro windows | open (tool), stand-in passes |
| Bypass | word for word with the model | 8 runs of the bypass bench pass on the RTL and on the top's final netlist | met |
| Memory BIST on the final netlist | pass | gate simulation of both levels: pass, fault runs fail; bit 42 of a delay macro forced to 1 and to 0 found on the top's netlist | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the final netlists, spare flops included | met |
| Coverage | 90% lines and branches | 99.3% and 99.2% by the locked bench alone, 99.6% and 99.6% with the bypass bench | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20, partition 28 of 30 and 16 of 20; 11 of 11 hand mutants of the bypass logic | met |

Aims of release 1.3 (doc/release-1.3.rst, figures from `make census`, runs/census-1.3.csv):

| Aim | Release 1.1 | Release 1.2 | Release 1.3 | State |
|---|---|---|---|---|
| Partition mean clock latency at SS within 3 ps of release 1.1's | 233.5 ps | 247.1 ps | 231.1 ps; the view's latest insertion 242.7 ps at SS, 162.5 ps at FF | met |
| Gap between the top's registers and the partitions' after the balance step, under 5 ps at SS and FF | 1.4 ps at SS | +5.1 ps at SS | -1.4 ps at SS, +2.4 ps at FF | met |
| Top mean clock latency at SS within 10 ps of release 1.1's | 424.8 ps | 464.7 ps | 430.9 ps | met |
| Top clock skew at most 45.3 ps | 45.3 ps | 67.5 ps | 43.5 ps | met |
| Top functional hold repair, ECO included, under 749 | 695 | 1,031 | 551 | met |
| Partition scan hold repair and latches on the design's flops, at most 82 | 78 + 4 | 116 + 4 | 76 + 4 = 80; the spare flops' 55 hops carry 16 more | met |
| Top power at most 361.36 mW plus the spare cells' and the bypass logic's | 361.36 mW | 362.08 mW | 360.35 mW, against 361.51 mW (spare cells 143.1 uW, bypass logic 3.1 uW) | met |
| Top SLVT cells, the step that chose them found, at most 28% | 1,787 (6.0%) | 3,848 (12.4%) | 2,048 (6.9%); release 1.2's came from the global route repair (runs/slvt-1.2.rst) | met |

## What is open

- DRC at the top (`signoff/pending`, tool row). The sign-off command draws a black-box macro's LEF
  pins only where the checked level places it, so inside the partitions' GDS each via and route
  end on a ring macro's M4 pin stands alone. In the release 1.3 run the markers of rules that stock
  blocks do not break are 6,342 M4.W.3 and 28 M4.S.2; the partition's own run, which draws the
  pins, finds none. The row was tried again with sign-off version 1.6d on release 1.2's top and
  still stands. `make drc-macro-pins` draws the pins into a copy of the top's GDS and runs the
  flow's deck on every window that holds a ring macro pin (runs/macro-pin-drc.rst).
- The partition's functional hold repair rose from 154 cells (release 1.2) to 440. With the tree
  builder's skew limit at 25 ps two clock gates of some banks sit on different branches, and the
  accumulators' adder paths between them and the partition's input ports need the cells
  (runs/clock-trees-1.3.rst). It is within the partition's timing and power, but larger.
- The partition's clock skew is 37.5 ps, against 30.5 ps in release 1.2.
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
| `make signoff` | both levels to GDS, both whole sign-off runs and every check of the project's own, the bypass bench on the top's final netlist included, each step run even when one before fails |
| `make signoff-layer signoff-top` | the whole sign-off of one level (the partition's with its clock check) |
| `make flat-timing` | flat timing of both final netlists, every mode at SS and FF |
| `make macro-timing` | worst setup and hold at the macro pins of both levels |
| `make ir-sum` | drop of both levels added at 1.25 times peak |
| `make drc-macro-pins` | the flow's DRC deck on every ring macro pin window of the top, pins drawn |
| `make scan-layer scan-top` | scan shift through every chain of the final netlists, lockup latches included |
| `make handoff` | hand-off views of both levels, their check and runs/handoff-manifest.txt |
| `make figures` | runs/figures.rst, the targets table from the final layouts |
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
- `runs/index.rst`: the table of runs and a record of each run that decided something.
