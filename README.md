# Jyvaskyla-BKR

Jyvaskyla-BKR is the synthetic depth-of-field stage of a phone camera pipeline. It takes
256-column stripes of 48-bit pixels (10-bit RGB, 12-bit depth and framing flags) on its west edge,
splits each pixel between two of four depth layers with a sigmoid coverage ramp, scatters each
layer's share over a disc whose radius follows the pixel's defocus, and blends the four layers
front to back into one pixel that leaves on the east edge for the upsampler. One pixel enters and
one leaves every 8 cycles of a 1.188 GHz clock (148.5 Mpixel/s).

It is built in ASAP7 as a top level, `bkr_top`, that holds four copies of one hardened partition,
`bkr_layer`, with 72 SRAM macros (16 ring banks in each partition and 8 delay macros).

![Placed partition](doc/images/bkr_layer.png)

## Status

Specification, reference model, RTL, testbench and constraints are complete, and the RTL is frozen
at commit eef9293, with three later changes that the top's sign-off runs called for (listed in the
specification's RTL freeze section). Both levels are routed to GDS. The partition's whole sign-off
run gives SIGNOFF PASS, and the top's gives SIGNOFF OPEN: every check passes except DRC, whose
markers all lie on the ring macros inside the partitions, where the sign-off command draws no
macro pins (a fault of the tool, in `signoff/pending`). The project's own clock check still misses
the plan's macro lead at FF on one bank. The design is **not signed off**.

Figures come from the runs of commit 988e223 unless a row says otherwise (records in `runs/`,
table in runs/index.rst): the partition's and the top's whole sign-off runs, flat timing
(`make flat-timing`), the drop sum (`make ir-sum`), the clock check (`make clock-layer`) and the
scan shift of both final netlists (`make scan-layer scan-top`). `make signoff` in a clean checkout
of commit b663c08 rebuilt both levels to the same GDS, gave the same two verdicts and passed every
step but the partition's clock check, in 52 minutes. The CI run of that commit passed 14 steps in
15 minutes.

| Target | Required | Measured | State |
|---|---|---|---|
| Core clock, partition | 1.188 GHz (841.75 ps) | setup +106.5 ps, hold +9.2 ps, every mode and corner, extracted (SIGNOFF PASS) | met |
| Core clock, top | 1.188 GHz | setup +31.5 ps, hold +1.2 ps, every mode and corner, on the partition's views | met |
| Flat timing, both levels | every mode, SS and FF | setup +39.1 ps (func at SS), hold +1.2 ps (FF), both netlists with their parasitics | met |
| Throughput | 8.0 cycles a pixel | 8.0000 (testbench `workload`) | met |
| Ramp error | under 1e-4 | 6.1e-5 over every input code (model test) | met |
| Latency, ring read to east port | at most 20 cycles | 18 (held by RTL assertions) | met |
| Cells | about 116,000 | 4 x 24,748 + 34,538 = 133,530 placed (sign-off count, clock trees and repair buffers included); 107,253 synthesized | 15% over placed |
| SRAM macros | 63 at 14 rows | 72 at 16 rows (runs/first-synthesis.rst) | ring depth set from the first count |
| SLVT share | at most 28% | 9.8% partition, 6.8% top (placed, commit 2e4fd0e) | met |
| Utilization | 54% | 56.3% partition (routed), 54.1% top strips (placed, commit 2e4fd0e) | met |
| Outline | about twice as wide as tall | 522.7 x 258.1 um (2.03) | met |
| Channels | at most 10 um | 9.18 and 9.83 um | met |
| Routing layers | M1-M6 partition, M1-M7 top, M8-M9 power | partition M2-M6, top M2-M7, M8 and M9 only in the grid | met |
| Static IR drop, partition | 0.7% at the workload | VDD 0.52%, VSS 0.35% at 80.5 mW | met |
| Static IR drop, top | 1.7% at the workload | VDD 0.52%, VSS 1.27% at 361.5 mW, partitions included | met |
| Static IR drop, both levels | 3% at 1.25 x peak | VDD 1.30%, VSS 2.02% | met |
| DRC | no marker beyond a stock block's | partition 0; top 6,536 on ring macro pins the tool leaves out | open (tool) |
| Memory BIST on the final netlist | pass | gate simulation of both levels: pass, fault runs fail | met |
| Scan shift | every chain | 4 partition chains and 20 top chains of the final netlists | met |
| Macro clock lead | 40 to 80 ps (SS), at least 30 ps (FF) | 45.4 to 66.9 ps at SS; 24.1 ps at FF on bank 13 | open |
| Coverage | 90% lines and branches | 99.5% and 99.4% | met |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 18 of 20; partition 28 of 30 and 16 of 20 | met |

## What is open

- DRC at the top. The sign-off command draws a black-box macro's LEF pins only where the checked
  level places it, so inside the partitions' GDS each via and route end on a ring macro's M4 pin
  stands alone (M4.W.3 and M4.S.2). The partition's own run, which draws the pins, finds none
  (runs/top-signoff.rst).
- The ring macros' clock lead at FF: 24.1 ps on bank 13 against the plan's 30 (the project's clock
  check; every bank is within 40 to 80 ps at SS). Three tree structures have missed it.
- Hold at the top is +1.2 ps at FF, on the BIST write data into a delay macro whose timing view
  is typical only, so that margin is an estimate.
- Every mutant survivor is answered in runs/mutants.rst. Some answers rest on the project's ring
  macro model, whose write replaces the word; the kit's behavioural model ORs the data in.
- The top's equivalence proof lets the reference's unknown values take any value (tools/README.rst).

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

The project needs the sign-off command `signoff` (the project's sign-off, configured in
`signoff/`) and the synthesis, layout, simulation and equivalence tools listed with their versions
in `tools/README.rst`, which also says which tool runs each step. Everything else comes from the
ASAP7 kit and the open tools installed with it.

## Documents

- `doc/specification.rst`: the design, its arithmetic, floorplan, clocking and power grid.
- `doc/interface.rst`: ports, registers and what is seen at them.
- `doc/design_review.rst`: the review table and the test or run that covers each finding.
- `runs/index.rst`: the table of runs and a record of each run that decided something.
