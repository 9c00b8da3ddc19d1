synth-2: lane count from the cell count
=======================================

After synth-1 the SINR and reducer units were trimmed and the design was
synthesized again at six and eight lanes with the same flow settings. From the
flow's cell-count step (flow/cell_count.tcl):

.. code-block:: text

   LANES = 8                               LANES = 6
   gen_lane[0].u_lane      14543  1782.0   gen_lane[0].u_lane      16086  2014.9
   gen_lane[0].u_lane/u_sinr 10437 1286.4  gen_lane[0].u_lane/u_sinr 11718 1446.9
   u_reducer               31142  3671.9   u_reducer               28823  3449.0
   u_regs                   9499  1175.6   u_regs                   9628  1181.6
   u_store                 11930  1489.9   u_store                 11008  1370.7
   standard cells         255240 31500.7   standard cells         217150 26942.6

A lane with its SINR unit is 25,000 to 28,000 cells (each lane line leaves
out its SINR unit, which has the line below it: 14,543 + 10,437 at eight
lanes). The rest of the block is about 53,000 cells, of which the
reducer takes 29,000 (32 wideband accumulators of 20 bits, the per-lane word
holding registers and the pass logic) and the registers 9,600 (725 shadow and
725 live configuration flops, mostly the 544-bit restriction).

Six lanes, the fewest allowed, come nearest the planned 50,000 instances, and
still miss it by a factor of four. The plan's 5,000 cells a lane would leave
room for about seven 11-bit multipliers, while one column a cycle needs four
column squares, the rank-2 cross-determinant products, the mantissa squares,
three logarithms and the rotator's four multipliers. The design is neither
padded nor cut: the sizes follow from the arithmetic in the specification.
The narrowed arithmetic (10-bit columns with a per-sample lift) that was
tried and reverted would have saved an estimated fifth of the lane.

The size check (synthesized cells at most 1.5 times the planned 100,000 of
the locked limits) fails at 217,150 and stands in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - LANES = 8
     - LANES = 6
   * - Cells
     - 255,240
     - 217,150
   * - Standard-cell area (um2)
     - 31,501
     - 26,943
   * - Lane with SINR (cells)
     - about 25,000
     - about 27,800
   * - Workload cycles per sample (testbench)
     - 124
     - 162
   * - Lane cycles per sample (goal at most 1,024)
     - 992
     - 972
