.. Hand-written, appended to the generated tables by make size-table. Refresh the figures when
   the tables change.

Where the cells go
==================

.. figure-from: 57aa19c (closure layouts)

The plan had 25,000 cells in each partition and 16,000 in the top's own logic, 116,000 in all.
The final layouts place 24,309 cells in each partition and 33,981 in the top, 131,217 in all.
The partitions are 2.8% under their plan. The top is at 2.1 times its plan, and its excess of
17,981 cells is more than the whole excess of 15,217. No function was added or removed to move
either count.

The top was already over its plan before layout. The first synthesis gave its own logic 23,321
cells (run record "First synthesis and ring depth"), and the final netlist holds 26,076
synthesized cells. Layout then adds 7,905 cells: 588 in the clock tree, 4,606 repair buffers and
2,711 buffers that serve only the scan chains. Most of those buffers fix hold, 2,246 on
functional paths and 2,446 on the short paths from one scan flop's output to the next one's scan
input, and 337 of the hold buffers come from the hold ECO after fill. In each partition layout
adds 4,212 cells to 20,097 of logic, and 754 of them are hold buffers on scan paths.

.. list-table:: What takes the top's 33,981 cells
   :header-rows: 1
   :widths: 52 16 16

   * - Function
     - Cells
     - Share
   * - Compositor: dividers, weights and products, output store
     - 11,145
     - 32.8%
   * - Layout: repair, scan-path and clock tree buffers
     - 7,905
     - 23.3%
   * - Configuration tables: shadow set in the parser, active set in the evaluator
     - 4,830
     - 14.2%
   * - Evaluator: curve evaluation and layer split
     - 3,988
     - 11.7%
   * - Test: TAP and the delay macros' BIST
     - 1,850
     - 5.4%
   * - Channel registers to and from the partitions
     - 1,650
     - 4.9%
   * - Sequencer: slot and row control and pixel FIFO
     - 1,610
     - 4.7%
   * - Parser's stream input and framing, delay row control, reset tree
     - 1,003
     - 3.0%

The compositor is the largest unit. Its long dividers, the reciprocal of each layer's coverage
and of the total weight, take 6,063 cells by themselves. The configuration set is held twice,
once as the shadow set that the stream writes and once as the active set that the evaluator
reads, so that a stripe keeps its set while the next one is written. Each copy is about 1,500
flops (two curve tables of 8 segments with four 18-bit coefficients, their starts and lengths,
the focus, the bounds and the ramp scale), and the two copies with their write and read logic
take 4,830 cells.
