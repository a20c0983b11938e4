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

Release 1.2. Both levels carry spare cells in their base layout (210 in each partition, 392 at the
top, about 1% of the placed cells), and the depth-of-field bypass, a new configuration register
`BYPASS`, is made on the top by metal and via layers alone (doc/release-1.2.rst). The base is
release 1.1's RTL and flow with the spare stage added. The changed top is made from the base top's
final database by `eco/bypass/eco.tcl`, with the RTL change kept as a patch (`eco/bypass/rtl.patch`),
both in release 1.2 (commit 1e442b5). It uses 69 of the top's spares and needs new masks for V1 to
M7 only; no front-end layer and no M1 shape differs (`make mask-list-eco` at that commit).

The partition's whole sign-off run gives **SIGNOFF PASS**. The base top's and the changed top's
give SIGNOFF OPEN on one item only, their DRC, where the sign-off command draws no ring macro pins
inside the partitions' GDS (a fault of the tool, in `signoff/pending`); the project's own check of
every ring macro pin window, `make drc-macro-pins`, stands in for it and passes. The changed top's
frozen check shows no base-layer change, the bypass bench passes on its netlist, and every other
check of the three layouts, flat timing, macro timing, the drop sum, the clock check, scan shift
and the floorplan checks pass. Under the project's rules neither top is therefore **signed off**.

Figures are those of release 1.2. They come from the release 1.2 layouts, built from the files of
commit 699bfa7 (the base of both levels and the changed top), and from the whole sign-off runs of
those layouts (runs/signoff.csv, runs/figures.rst). `make signoff` from a clean checkout of commit
c99ad2d rebuilt all three layouts byte for byte and passed every step, and `make handoff` passed
there (runs/clean-signoff-1.2.rst). Release 1.1 came from commit 7551366, with
layouts built from commit 898775f, and release 1.0 from commit e96a997 with layouts from 57aa19c;
their figures stand in runs/release-1.1.rst and runs/baseline-1.0.rst, and the before-and-after
table of release 1.2 is in runs/release-1.2.rst.
Paths through the SRAM macros rest on their typical-only view, derated 10% in delay and in setup
and hold, so those figures are estimates.

![Placed partition](doc/images/bkr_layer.png)

![Placed top](doc/images/bkr_top.png)

The pictures show the placed layouts of both levels (`make picture-layer picture-top`).

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock, partition | 1.188 GHz (841.75 ps) | setup +56.8 ps, hold +9.1 ps, every mode and corner, extracted (SIGNOFF PASS) | met |
| Core clock, top | 1.188 GHz | changed top setup +18.7 ps, hold +5.5 ps; base top +20.0 ps, +5.5 ps; every mode and corner, on the partition's views | met |
| Flat timing, both levels | every mode, SS and FF | changed top setup +21.0 ps (func at SS), hold +5.5 ps (FF); base +20.9 ps, +5.5 ps | met |
| Macro pins, with checks derated 10% | every mode and corner | worst hold +13.4 ps (partition), +13.8 ps (changed top) at FF; setup at least +156.9 ps (changed top; +181.7 ps in the base) | met |
| Clock, top | latency and skew | mean latency 464.9 ps, skew 72.4 ps, port skew 18.6 ps (at most 42), changed top | met |
| Clock, partition | latency and skew | mean latency 247.1 ps, skew 30.5 ps, port skew 14.3 ps | met |
| Macro clock lead | 40 to 80 ps at SS; reported at FF | 51.2 to 72.3 ps at SS; 34.3 to 49.9 ps at FF (`make clock-layer`) | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`) | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | met |
| Cells | about 116,000 | 4 x 23,441 + 31,033 = 124,797 placed, 1,232 of them spares; design cells 4 x 23,231 + 30,641 = 123,565 | 6.5% over without spares, the design's size (doc/size.rst) |
| Spare cells | about 1% of each level | 210 of 23,441 (0.9%) in the partition, 392 of 31,033 (1.3%) at the top | met |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | ring depth set from the first count |
| SLVT share | at most 28% | 6.2% partition, 12.4% top, 7.8% both | met |
| Utilization | 54% | 56.0% partition; top strips 55.5% (sign-off measure 89.1%, partitions counted as macros) | met |
| Outline | partition at most 28,500 um2, top at most 140,000 um2 | 27,310 um2; 523.0 x 258.1 um = 135,008 um2 (2.03 wide) | met |
| Channels | at most 10 um | 9.72 um (horizontal), 9.94 um (vertical) | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.52%, VSS 0.45% at 80.5 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.48%, VSS 1.29% at 362.1 mW, partitions included | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.24%, VSS 2.17% | met |
| DRC | no marker beyond a stock block's | partition 0; both tops 6,328 M4.W.3 and 28 M4.S.2 on ring macro pins that the tool leaves out; `make drc-macro-pins`: no marker beyond the stock rules in every ring macro window | open (tool), stand-in passes |
| Metal-only change | base layers unchanged | frozen check PASS (base layers, pins, pin order, outline); masks V1 to M7 | met |
| Bypass | word for word with the model | 8 runs of the bypass bench pass on the RTL and on the changed netlist | met |
| Memory BIST on the final netlist | pass | gate simulation of all three layouts: pass, fault runs fail; bit 42 stuck at 1 and 0 found on the changed netlist | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the base and changed netlists, spare flops included | met |
| Coverage | 90% lines and branches | 99.3% and 99.2% with the patch (99.5% and 99.4% without) | met |
| Mutants | 26 of 30, 14 of 20 in control | changed top 28 of 30 and 18 of 20; 11 of 11 hand mutants of the bypass logic | met |

Release 1.1's own aims, on the release 1.2 base (runs/release-1.2.rst):

| Aim | Measured | State |
|---|---|---|
| Scan hold cells and latches under 10% of 1.0's, partition | 116 + 4 latches = 120 of 754 (15.9%) | missed, as at 1.1 (10.9%), and worse |
| The same at the top | 212 + 4 latches = 216 of 2,446 (8.8%) | met |
| The top's functional hold cells under a third of 1.0's | 1,031 of 2,246 (45.9%) | missed: the top's tree is 42 ps later (runs/release-1.2.rst) |
| Placed cells at least 4,000 fewer than 1.0's | 6,420 fewer, spares included | met |
| The top's power at the peak workload under 1.0's 361.47 mW | 362.08 mW base, 362.06 mW changed | missed by 0.6 mW |

## What is open

- DRC at both tops (`signoff/pending`, tool rows). The sign-off command draws a black-box macro's
  LEF pins only where the checked level places it, so inside the partitions' GDS each via and
  route end on a ring macro's M4 pin stands alone. In the release 1.2 runs the markers of rules
  that stock blocks do not break are 6,328 M4.W.3 and 28 M4.S.2 in each top; the partition's own
  run, which draws the pins, finds none. `make drc-macro-pins` draws the pins into a copy of the
  top's GDS and runs the flow's deck on every window that holds a ring macro pin
  (runs/macro-pin-drc.rst).
- The top's clock tree is 42 ps later than at release 1.1, after the balance step between the
  top's registers and the partitions' added a buffer on each side, and the top needs 1,031
  functional hold cells against 695. Two trials did not do better (runs/release-1.2.rst).
- The partition's scan hold cells rose from 78 to 116, further from release 1.1's aim.
- A fault that ORed the bypass bit onto the BIST data would pass every test, since that bit is
  always 0 when BIST can start (R37).
- The project's own equivalence script gave no answer on the routed changed top within its
  budget; the sign-off command's equivalence check of that netlist passes.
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
- `runs/index.rst`: the table of runs and a record of each run that decided something.
