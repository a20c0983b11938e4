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

Release 1.0. Specification, reference model, RTL, testbench and constraints are complete, the
RTL is frozen at commit eef9293 with three later changes that sign-off runs called for (listed
in the specification's RTL freeze section), and both levels are routed to GDS with a hold ECO
stage on the routed database. The partition's whole sign-off run gives **SIGNOFF PASS**. The
top's gives SIGNOFF OPEN on one item only, its DRC, where the sign-off command draws no ring
macro pins inside the partitions' GDS (a fault of the tool, in `signoff/pending`); the project's
own check of every ring macro pin window, `make drc-macro-pins`, stands in for it and passes.
Every other check of both levels, flat timing, the drop sum, the clock check, scan shift and the
floorplan checks pass. Under the project's rules the top is therefore **not signed off**, and
stands open on that tool row alone.

Figures come from the closure layouts, built from commit 57aa19c. No later commit changes an
input of the flow, and `make signoff` in a clean checkout of commit 109f2c0 rebuilt both levels
to the same GDS, passed every step in 55 minutes and gave the same figures; `make handoff` passed
there at commit f321e2c (runs/clean-signoff.rst). The records are in
`runs/`: the table of runs (runs/index.rst), the closure runs (runs/closure.rst), the figures of
the table below as `make figures` took them from the final layouts and both sign-off runs
(runs/figures.rst) and the recorded sign-off figures (runs/signoff.csv). Paths through the SRAM
macros rest on their typical-only view, derated 10% in delay and in setup and hold, so those
figures are estimates.

![Placed partition](doc/images/bkr_layer.png)

![Placed top](doc/images/bkr_top.png)

The pictures show the placed layouts of both levels (`make picture-layer picture-top`).

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock, partition | 1.188 GHz (841.75 ps) | setup +80.6 ps, hold +7.9 ps, every mode and corner, extracted (SIGNOFF PASS) | met |
| Core clock, top | 1.188 GHz | setup +24.4 ps, hold +7.0 ps, every mode and corner, on the partition's views | met |
| Flat timing, both levels | every mode, SS and FF | setup +36.5 ps (func at SS), hold +7.0 ps (FF), both netlists with their parasitics | met |
| Macro pins, with checks derated 10% | every mode and corner | worst hold +7.9 ps (partition), +16.0 ps (top) at FF; setup over 140 ps | met |
| Clock, top | latency and skew | mean latency 424.5 ps, skew 59.1 ps, port skew 37.8 ps (at most 42) | met |
| Clock, partition | latency and skew | mean latency 234.3 ps, skew 37.4 ps, port skew 17.8 ps | met |
| Macro clock lead | 40 to 80 ps at SS; reported at FF | 45.8 to 67.4 ps at SS; 29.2 to 43.5 ps at FF | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`) | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | met |
| Cells | about 116,000 | 4 x 24,309 + 33,981 = 131,217 placed (clock trees and repair buffers included) | 13% over, the design's size (doc/size.rst) |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | ring depth set from the first count |
| SLVT share | at most 28% | 6.5% partition, 1.7% top, 5.2% both | met |
| Utilization | 54% | 56.2% partition; top strips 56.9% (sign-off measure 89.3%, partitions counted as macros) | met |
| Outline | partition at most 28,500 um2, top at most 140,000 um2 | 27,310 um2; 523.0 x 258.1 um = 135,008 um2 (2.03 wide) | met |
| Channels | at most 10 um | 9.72 um (horizontal), 9.94 um (vertical) | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.45%, VSS 0.49% at 80.4 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.64%, VSS 1.27% at 361.5 mW, partitions included | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.36%, VSS 2.20% | met |
| DRC | no marker beyond a stock block's | partition 0; top 6,412 on ring macro pins that the tool leaves out; `make drc-macro-pins`: no marker beyond the stock rules in all 64 ring macro windows | open (tool), stand-in passes |
| Memory BIST on the final netlist | pass | gate simulation of both levels: pass, fault runs fail | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the final netlists | met |
| Coverage | 90% lines and branches | 99.5% and 99.4% | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 28 of 30 and 16 of 20 | met |

## What is open

- DRC at the top (`signoff/pending`, a tool row). The sign-off command draws a black-box macro's
  LEF pins only where the checked level places it, so inside the partitions' GDS each via and
  route end on a ring macro's M4 pin stands alone. All 6,384 M4.W.3 and 28 M4.S.2 markers lie
  inside ring macro outlines; the partition's own run, which draws the pins, finds none.
  `make drc-macro-pins` draws the pins into a copy of the top's GDS and runs the flow's deck on
  every window that holds a ring macro pin (runs/macro-pin-drc.rst).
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
| `make scan-layer scan-top` | scan shift through every chain of the final netlists |
| `make handoff` | hand-off views of both levels, their check and runs/handoff-manifest.txt |
| `make figures` | runs/figures.rst, the targets table from the final layouts |
| `make size-table pin-table scan-report` | size by unit (doc/size.rst), pin list (doc/pins.rst), flops on and off the chains |
| `make gating-report` | flops behind each clock gate, the gated share and the register groups of over 64 flops without a gate, in both final netlists, with their workload power |
| `make census` | cells by class, repair buffers, clock, power and slack of the final layouts, beside an earlier census with `CENSUS_BEFORE=runs/baseline-1.0.csv` |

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
- `runs/index.rst`: the table of runs and a record of each run that decided something.
