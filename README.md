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

Release 1.1. It is release 1.0 with the layout's repair cells taken out at their cause, with the
RTL's function, the ports, the cycle behaviour and every margin unchanged. The scan chains are
ordered by clock arrival after the tree, with one lockup latch each, and hold is repaired once,
on global routes (doc/release-1.1.rst). The partition's whole sign-off run gives **SIGNOFF
PASS**. The top's gives SIGNOFF OPEN on one item only, its DRC, where the sign-off command draws
no ring macro pins inside the partitions' GDS (a fault of the tool, in `signoff/pending`); the
project's own check of every ring macro pin window, `make drc-macro-pins`, stands in for it and
passes. Every other check of both levels, flat timing, macro timing, the drop sum, the clock
check, scan shift and the floorplan checks pass. Under the project's rules the top is therefore
**not signed off**, and stands open on that tool row alone.

Figures are those of release 1.1. They come from the release 1.1 layouts, built from commit
898775f, and from the whole sign-off runs of those layouts (runs/signoff.csv, runs/figures.rst).
`make signoff` in a clean checkout of commit 8e28434 rebuilt both levels to the same GDS and
passed every step, and `make handoff` passed there (runs/clean-signoff-1.1.rst). Release 1.0
came from commit e96a997, with layouts built from commit 57aa19c; its figures stand in
runs/baseline-1.0.rst, and the before-and-after table is in runs/release-1.1.rst.
Paths through the SRAM macros rest on their typical-only view, derated 10% in delay and in setup
and hold, so those figures are estimates.

![Placed partition](doc/images/bkr_layer.png)

![Placed top](doc/images/bkr_top.png)

The pictures show the placed layouts of both levels (`make picture-layer picture-top`).

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock, partition | 1.188 GHz (841.75 ps) | setup +60.5 ps, hold +8.1 ps, every mode and corner, extracted (SIGNOFF PASS) | met |
| Core clock, top | 1.188 GHz | setup +18.6 ps, hold +5.3 ps, every mode and corner, on the partition's views | met |
| Flat timing, both levels | every mode, SS and FF | setup +33.0 ps (func at SS), hold +5.3 ps (FF), both netlists with their parasitics | met |
| Macro pins, with checks derated 10% | every mode and corner | worst hold +11.1 ps (partition), +9.0 ps (top) at FF; setup at least +116.8 ps | met |
| Clock, top | latency and skew | mean latency 424.8 ps, skew 45.3 ps, port skew 10.8 ps (at most 42) | met |
| Clock, partition | latency and skew | mean latency 233.5 ps, skew 32.6 ps, port skew 16.4 ps | met |
| Macro clock lead | 40 to 80 ps at SS; reported at FF | 42.7 to 74.2 ps at SS; 27.2 to 45.7 ps at FF | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`) | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | met |
| Cells | about 116,000 | 4 x 23,425 + 29,961 = 123,661 placed (clock trees, repair cells and latches included); 131,217 at 1.0 | 6.6% over, the design's size (doc/size.rst) |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | ring depth set from the first count |
| SLVT share | at most 28% | 6.6% partition, 6.0% top, 6.4% both | met |
| Utilization | 54% | 56.0% partition; top strips 55.0% (sign-off measure 89.0%, partitions counted as macros) | met |
| Outline | partition at most 28,500 um2, top at most 140,000 um2 | 27,310 um2; 523.0 x 258.1 um = 135,008 um2 (2.03 wide) | met |
| Channels | at most 10 um | 9.72 um (horizontal), 9.94 um (vertical) | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.56%, VSS 0.46% at 80.5 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.46%, VSS 1.31% at 361.4 mW, partitions included | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.27%, VSS 2.21% | met |
| DRC | no marker beyond a stock block's | partition 0; top 6,312 on ring macro pins that the tool leaves out; `make drc-macro-pins`: no marker beyond the stock rules in all 64 ring macro windows | open (tool), stand-in passes |
| Memory BIST on the final netlist | pass | gate simulation of both levels: pass, fault runs fail | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the final netlists, one lockup latch each | met |
| Coverage | 90% lines and branches | 99.5% and 99.4% | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 28 of 30 and 16 of 20 | met |

Release 1.1's own aims, against release 1.0 (runs/release-1.1.rst):

| Aim | Measured | State |
|---|---|---|
| Scan hold cells and latches under 10% of 1.0's, partition | 78 + 4 latches = 82 of 754 (10.9%) | missed: the partition's 15 ps hold repair margin, which stays |
| The same at the top | 176 + 4 latches = 180 of 2,446 (7.4%) | met |
| The top's functional hold cells under a third of 1.0's | 695 of 2,246 (30.9%) | met |
| Placed cells at least 4,000 fewer | 7,556 fewer | met |
| The top's power at the peak workload under 1.0's 361.47 mW | 361.36 mW | met, by 0.11 mW |

## What is open

- DRC at the top (`signoff/pending`, a tool row). The sign-off command draws a black-box macro's
  LEF pins only where the checked level places it, so inside the partitions' GDS each via and
  route end on a ring macro's M4 pin stands alone. In the release 1.1 run the markers of rules
  that stock blocks do not break are 6,284 M4.W.3 and 28 M4.S.2; the partition's own run, which
  draws the pins, finds none. `make drc-macro-pins` draws the pins into a copy of the top's GDS
  and runs the flow's deck on every window that holds a ring macro pin (runs/macro-pin-drc.rst).
- The partition misses release 1.1's scan hold aim by 7 cells: 79 scan hops keep 8 ps without
  their cell but not the partition's 15 ps repair margin.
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
| `make mutants` | the same with mutants |
| `make synth equiv` | synthesis of both levels and equivalence with the RTL |
| `make place-layer check-layer` | floorplan and placement of the partition, and the floorplan check |
| `make place-top check-top` | the same for the top |
| `make early-layer early-top` | constraints and taps before routing, by the sign-off command |
| `make xprop` | four-state run from X: controls known after reset |
| `make gate-assert-selftest` | the clock gate's assertion stops a four-state run whose gate enable comes from an unreset register, and passes it with the register reset |
| `make route-layer route-top` | clock tree, routing, hold ECO, GDS and views of each level |
| `make signoff` | both levels to GDS, both whole sign-off runs and every check of the project's own, each step run even when one before fails |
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
- `runs/index.rst`: the table of runs and a record of each run that decided something.
