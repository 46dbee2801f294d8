First synthesis and the elastic-buffer depth
============================================

Both levels were synthesized at the slow corner (LVT and RVT, registers kept) from the first complete RTL, to count cells before the outline is set.
The partition was run at the two ends of the allowed elastic-buffer depth.

.. list-table::
   :header-rows: 1

   * - Level
     - EB_DEPTH
     - Cells
     - Registers
     - Clock gates
     - Area (um2)
     - Slack estimate (ps)
   * - partition
     - 16
     - 7,561
     - 3,254
     - 34
     - 1,430
     - +19
   * - partition
     - 24
     - 9,132
     - 4,314
     - 50
     - 1,813
     - +5
   * - top, own logic
     -
     - 38,813
     - 13,418
     -
     -
     - +23

The specification sets EB_DEPTH, within 16 to 24, to bring the partition nearest its planned 24,000 cells.
Both depths are far below it, so we took 24, the nearest, and the partition stays at about 9,100 cells.
We did not pad it, and the gap is listed as open.
Each elastic buffer is about 2,000 cells at depth 16, of which 1,056 are storage flops, and each receive and transmit lane is about 850.

The top's own logic is more than twice its planned 17,000 cells.
The plan's ten 1024-bit register stages and the deskew's marker flags are about 10,000 flops, and an ASAP7 flop with only a QN output costs an inverter for Q, so about 20,000 cells come before any logic.
The locked limit allows 1.5 times 34,000 in the synthesized netlist, so this stands, and the plan's figure is listed as missed.

Not run here: placement, equivalence and the testbench on the netlist.
