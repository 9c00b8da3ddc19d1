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
clock repeaters every 50 um) and the flow's setup and hold repair at both
corners, the worst setup slack read -35.4 ps (TNS -2.4 ns) with propagated
clocks and estimated wires, the worst endpoint in a SINR unit.

Left for the next run: the ready gate and the link valid fanout (a reset copy
for the ready gate, and the link valid flop kept out of the move like the
framing copy), and the clock figures of this tree at SS and FF.
