.. Hand-written, appended to the generated tables by make size-table. Refresh the figures when
   the tables change.

Where the cells go
==================

.. figure-from: 988e223

The plan had 25,000 cells in each partition and 16,000 in the top's own logic, 116,000 in all.
The layout of commit 988e223 places 24,748 cells in each partition and 34,538 in the top, 133,530
in all. The partitions are within 1% of their plan. The top is at 2.2 times its plan, and that
accounts for the whole excess. No function was added or removed to move either count.

The top was already over its plan before layout. The first synthesis gave its own logic 23,321
cells (run record "First synthesis and ring depth"), and the final netlist holds 25,575
synthesized cells. Layout then adds 8,963 cells: 561 in the clock tree, 5,278 repair buffers and
3,124 buffers that serve only the scan chains. Most of those buffers fix hold, 2,830 on functional
paths and 2,872 on the short paths from one scan flop's output to the next one's scan input. In
each partition layout adds 4,449 cells to 20,299 of logic, and 884 of them are hold buffers on
scan paths.

.. list-table:: What takes the top's 34,538 cells
   :header-rows: 1
   :widths: 52 16 16

   * - Function
     - Cells
     - Share
   * - Compositor: dividers, weights and products, output store
     - 10,726
     - 31.1%
   * - Layout: repair, scan-path and clock tree buffers
     - 8,963
     - 26.0%
   * - Configuration tables: shadow set in the parser, active set in the evaluator
     - 4,820
     - 14.0%
   * - Evaluator: curve evaluation and layer split
     - 3,948
     - 11.4%
   * - Test: TAP and the delay macros' BIST
     - 1,838
     - 5.3%
   * - Channel registers to and from the partitions
     - 1,650
     - 4.8%
   * - Sequencer: slot and row control and pixel FIFO
     - 1,595
     - 4.6%
   * - Parser's stream input and framing, delay row control, reset tree
     - 998
     - 2.9%

The compositor is the largest unit. Its long dividers, the reciprocal of each layer's coverage
and of the total weight, take 5,849 cells by themselves. The configuration set is held twice,
once as the shadow set that the stream writes and once as the active set that the evaluator
reads, so that a stripe keeps its set while the next one is written. Each copy is about 1,500
flops (two curve tables of 8 segments with four 18-bit coefficients, their starts and lengths,
the focus, the bounds and the ramp scale), and the two copies with their write and read logic
take 4,820 cells.
