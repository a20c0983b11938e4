=========================
Jyvaskyla-BKR release 1.2
=========================

Release 1.2 adds spare cells to both levels and one functional change, the depth-of-field
bypass, made on the top in metal and via layers alone. It comes in two tops built on one base:

- the base, release 1.1's RTL and flow with 210 spare cells in each partition and 392 at the top
  (about 1% of the placed cells);
- the changed top, made from the base top's final database by ``eco/bypass/eco.tcl`` (commit
  1e442b5). It uses 69 of the top's spares and needs new masks for V1 to M7 only. The partitions
  are the base's.

The partition is signed off (SIGNOFF PASS). The base top and the changed top pass every check of
the sign-off command but DRC, which stays open on the fault of the command known since release
1.0, with the project's own check of the affected windows passing in its place. Under the
project's rules neither top is signed off.

What changed for you
====================

With the changed top, a new configuration register ``BYPASS`` at address 0x007 (data bit 0, reset
value 0) sends the sharp pixel's colour to the output in place of the composited one, for every
output word of a pixel whose stripe started with ``BYPASS`` set. The register loads into the active
set at the next ``sos``, like every other register, and writing it no longer sets error bit 4.
Depth, flags, word count, latency and stalls are unchanged, and filler words stay composited.
With ``BYPASS`` at 0 every output word is bit for bit release 1.1's. The interface describes the
register, and the specification the bit's path (Depth-of-field bypass).

The base top behaves exactly as release 1.1 and treats 0x007 as an unknown address.

Nothing else changes at the ports. The pin list, the port budgets and the test access are those of
release 1.1. The spare flops are on the scan chains, so each chain is longer by the spare flops it
took in (30 in each partition, 56 at the top). Regenerate your scan patterns from the hand-off
netlist.

Spare cells
===========

A cluster of 14 spares (two scan flops, NAND2, NOR2, two inverters, two AO22, OA22, XOR2, BUFx2,
BUFx4 and a tie pair) stands on a regular pitch over every logic region, 45 um in the partition
and 60 um at the top, with two more clusters beside the parser's configuration decode and two
beside the compositor's output register. The specification gives the plan (Spare cells) and how a
metal-only change is made and signed off (Metal-only changes).

Before and after
================

Figures come from the whole sign-off runs of the release 1.2 layouts and from ``make census``,
against release 1.1. Design cells leave the spares out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - ``bkr_layer`` 1.1
     - ``bkr_layer`` 1.2
     - ``bkr_top`` 1.1
     - ``bkr_top`` 1.2 base
   * - Placed cells
     - 23,425
     - 23,441
     - 29,961
     - 31,033
   * - Spare cells (flops)
     - none
     - 210 (30)
     - none
     - 392 (56)
   * - Design cells
     - 23,425
     - 23,231
     - 29,961
     - 30,641
   * - Power at the peak workload
     - 80.51 mW
     - 80.49 mW
     - 361.36 mW
     - 362.08 mW
   * - Leakage
     - 2.11 mW
     - 2.11 mW
     - 1.10 mW
     - 1.13 mW
   * - Clock mean latency at SS, skew
     - 233.5 ps, 32.6 ps
     - 247.1 ps, 30.5 ps
     - 424.8 ps, 45.3 ps
     - 464.7 ps, 67.5 ps
   * - Setup WNS at SS, at FF
     - +60.5 ps, +284.8 ps
     - +56.8 ps, +273.7 ps
     - +18.6 ps, +192.0 ps
     - +20.0 ps, +185.3 ps
   * - Hold WNS at SS, at FF
     - +9.1 ps, +8.1 ps
     - +26.7 ps, +9.1 ps
     - +23.4 ps, +5.3 ps
     - +18.2 ps, +5.5 ps
   * - Utilization (sign-off measure)
     - 56.0%
     - 56.0%
     - 89.0%
     - 89.1%

The changed top has the base's cells and places. Its sign-off run gives setup +18.7 ps and hold
+5.5 ps, and 362.06 mW at the same workload, with ``BYPASS`` at 0.

Known limits
============

- The top's clock tree is 42 ps later than at release 1.1. The partition's insertion delay rose
  by 13.6 ps, and the flow's balance step between the top's registers and the partitions' then
  added one buffer on each side. The top needs 1,031 functional hold cells against 695, and
  release 1.1's aim for that count (under 749) is missed.
- A fault that ORed the bypass bit onto the BIST data would not be seen by any test, since that
  bit is always 0 when BIST can start.
- Figures on paths through the SRAM macros rest on their typical-only view, derated 10%, so they
  are estimates.
