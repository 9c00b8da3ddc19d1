place-4: placement of the revised RTL
=====================================

The flow ran at LANES = 6 from commit 545d9de: the lane pipelining of
place-3, the register commit rework, the framing copy of the header bits in
the ingress, the reset synchronizer left to the placer, and global placement
in the timing mode alone (21 minutes). Synthesis gave 222,563 cells. This run's functional SDC left ``scan_out``
untimed (a false path); sign-off's port checks require a budget on every
output in each mode, so the committed SDC keeps the 40% budget, and a rebuild
from the committed files differs from this run in those nine paths.

.. code-block:: text

   worst slack max -143.9
   tns max -37071.8
   Startpoint: u_rst_sync/stage_2$_DFF_PN0_   Endpoint: ce_ready (output port)   -143.9 slack (VIOLATED)
   Startpoint: ce_data[407] (input port)      Endpoint: u_ingress/first$_SDFF_PN0_   38.6 slack (MET)
   [INFO FLW-0930] Farthest link flop 237.8 um from its pin: ce_data[407] to u_ingress/first$_SDFF_PN0_

The 3,000 worst endpoints fall into two groups. The core reset synchronizer,
now placed near the middle of its fanout, reaches the ``ce_ready`` gate at the
west pins 144 ps late. The link valid flop, moved to the west pins with the
other link flops, reaches the store's bank enables and the register commit
(about 750 enables) 127 ps late. No lane, SINR or reducer path misses. The
previous placement of this RTL, with the framing copy also moved to the pins,
missed by 374 ps through that copy.

The placed database passed scripts/check_floorplan.py (utilization 52.74%,
aspect 1.500, macros, keep-outs, pin sides, nine scan chains of 3,452 to 3,453
flops and 81) and the early sign-off's lock and placement checks.

After the clock tree (branch structure of cts-1, SRAM clusters of 40 um,
clock repeaters every 50 um) the flow read the SDC again and repaired setup
and hold at both corners (1,126 s, 9,075 hold buffers):

.. code-block:: text

   worst slack max -1.4
   worst slack min -35.8
   tns max -1.4

The remaining hold misses are on the link capture flops from the ``ce_data``
inputs (about -147 ps before repair): those flops sit at the far west of the
ungated tree, whose clock reaches them up to about 150 ps after the mean
arrival that the port budgets count from, and their setup budget leaves no
room for that much delay.

The own checks on this database (estimated wires):

.. code-block:: text

   FAIL SS clock transition: worst 103.9 ps at clkbuf_leaf_692_lane_clk/A, 415 of 32767 pins over 60 ps
   PASS SS insertion delay: min 464.1, mean 549.2, max 695.5 ps at 27619 flops of clk
   FAIL SS skew: 231.4 ps over 27619 flops, limit 50 ps
   PASS SS SRAM offset: SRAMs arrive 51.4 ps before the flops
   FAIL FF clock transition: worst 106.3 ps, 133 of 32767 pins over 60 ps
   PASS FF insertion delay: min 285.5, mean 346.4, max 462.4 ps
   FAIL FF skew: 177.0 ps over 27619 flops, limit 50 ps
   FAIL FF port register skew: 160.9 ps over 493 port registers
   FAIL FF SRAM offset: SRAMs arrive 33.3 ps before the flops, limit at least 45 ps
   PASS SLVT share: 38792 of 252800 standard cells, 15.34%, limit 35%
   PASS hold buffers: 2161 cells, 157.5 um2, 0.47% of the standard-cell area, limit 8%

The skew limit of 50 ps is the project's own; the specification gives none.
The hold-buffer line counts cells named ``hold*`` and so finds 2,161 of the
9,075 buffers that the repair reports; at about 0.07 um2 each, all of them
would still be near 2% of the cell area. Global routing of the database after the tree (pin access 1,067 s, routing
84 s) had no overflow:

.. code-block:: text

   M2  32.55%   M3  41.76%   M4  11.48%   M5  19.53%   M6  1.69%   M7  4.21%
   Total  11587060  2443586  21.09%  0 / 0 / 0
   [INFO RSZ-0034] Found 102 slew violations.
   [INFO RSZ-0038] Inserted 172 buffers in 102 nets.

The flow's timing repair on global-route parasitics was still running when
the session's work was landed, so no slack after global routing is recorded,
and detailed routing of this database was not started.

Left for the next run: the ready gate and the link valid fanout (a reset copy
for the ready gate, and the link valid flop kept out of the move like the
framing copy), and the clock figures of this tree at SS and FF.
