Lane sizing by trial synthesis
==============================

The plan leaves `NUM_RANGES` open between 16 and 32 and asks for the value that brings the lane nearest its estimate of 27,000 cells. We synthesized the lane through the flow's synthesis step (ORFS, slow corner, LVT RVT SLVT, no adder map, `-noabc`) at several counts, with the rest of `rpt_pkg` unchanged. Cells are as the synthesized netlist counts them, buffers and ties included, before scan.

The first three points were taken on the first lane RTL. The lane RTL then lost about 7% of its cells (one slice FIFO entry became the head register, and the alloc retry was simplified), so the points near the estimate were taken again on the current RTL.

.. list-table::
   :header-rows: 1

   * - lane RTL
     - NUM_RANGES
     - cells
     - flops
     - cell area (um2)
   * - first
     - 16
     - 23,167
     - 4,237
     - 3,003
   * - first
     - 24
     - 29,606
     - 5,166
     - 3,902
   * - first
     - 32
     - 36,587
     - 6,096
     - 4,793
   * - current
     - 21
     - 25,507
     - 4,903
     - 3,504
   * - current
     - 22
     - 26,244
     - 5,023
     - not read
   * - current
     - 23
     - 26,975
     - 5,143
     - not read

A range costs about 730 cells, mostly its fill state, its share of the 2 x `NUM_SPLITTERS` comparators and splitter registers, and four queue entries. We set `NUM_RANGES` to 23, which gives 26,975 cells, 25 under the estimate. The limit's size bar (1.5 times 36,000) is far off at every count.

Throughput does not depend on the count: the bench's workload gave 7.8 keys per cycle at 32 ranges, and its figure at 23 is in the run table.

Counts at the chosen value
--------------------------

With `NUM_RANGES` at 23 and the RTL of commit 98559e9 (the lane with its registered reset, the top with the reworked ready term):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells (taps aside)
     - flops
   * - lane, each
     - 27,088
     - 29,013
     - 5,136
   * - top's own
     - 27,397
     - 30,489
     - 8,251
   * - whole design (four lanes and the top)
     - 135,749
     - 146,541
     - 28,795

The whole design is 18% over the plan's 124,000 cells as placed, all of it in the top's own logic (see the top placement record).
