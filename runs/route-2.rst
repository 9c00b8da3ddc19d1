route-2: place-4 through routing
================================

The clock-tree database of place-4 (RTL of commit 545d9de) went on through
global routing, detailed routing and the finishing stages, from ORFS's own
targets with the flow settings of commit 2cb204c. place-4 had run with a
false path on ``scan_out``, so before global routing the committed functional
SDC was read again on the built tree, with the repair targets, and written as
the tree's SDC. The two then differ only in the nine ``scan_out`` budgets.

Global routing
--------------

Global routing had no overflow, with M2 and M3 carrying most of the wire, and
the repair at global-route parasitics (both corners, 1,199 s) left setup
nearly met and hold short on the link inputs and the broadcast bus:

.. code-block:: text

   M2  32.55%   M3  41.76%   M4  11.48%   M5  19.53%   M6  1.69%   M7  4.21%
   Total  11587060  2443586  21.09%  0 / 0 / 0
   [INFO RSZ-0034] Found 102 slew violations.
   [INFO RSZ-0038] Inserted 172 buffers in 102 nets.
   [INFO RSZ-0094] Found 255 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |  67 | 256 | 53 | 2 | 31 | +0.0% | -12.823 | -81.0 | -23.0 | 3 | gen_lane[5].u_lane/u_sinr/lower_2[1][14]
   [INFO RSZ-0046] Found 684 endpoints with hold violations.
       final |   0 | 299 |  0 | +0.0% | -38.215 | -5031.238 | u_ingress/bank_write_data[126]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Elapsed time: 53:12.98  Peak memory: 6940980KB

The hold misses are a skew problem, not a repair one. Timed at FF alone on
placement-estimated wires, the global-route database has 1,250 endpoints
below zero (worst -73.5 ps, TNS -21.4 ns). Of these, 408 run from ``ce_data`` into the
ingress capture flops, whose clock comes 174 ps after the mean arrival at a
lane flop that the port budgets count from (497.1 against 322.9 ps), and 410
run from the store's broadcast flops on ``clk_free`` into the lanes' sample
flops on ``lane_clk``. Nine hold buffers on a ``ce_data`` input add 100 ps and
still leave it short. The tree itself must bring these flops nearer the mean.

Detailed routing
----------------

Detailed routing ran at 8 threads with a 40 GB swap file added to the
machine, since route-1 had been stopped by the kernel at 46 GB. The first
iteration finished, with most of its markers on M2:

.. code-block:: text

   [INFO DRT-0166] Complete pin access.                                     (about 15 min)
   Completing 100% with 38464 violations.  elapsed time = 01:14:47, memory = 41734.79 (MB).
   [INFO DRT-0199]   Number of violations = 59274.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   EOL                  0   2978      0    722      0    131      0      5
   Metal Spacing      248   1267      0   3319      0     84      0     12
   Recheck             47  12787      0   6937      0    929      0     84
   Short                0   4793    161   1206     26    121      4    173
   eolKeepOut           0  19740      0   2419      0    525      0     45
   [INFO DRT-0267] cpu time = 08:19:24, elapsed time = 01:15:16, memory = 41390.56 (MB), peak = 46630.09 (MB)
   Total wire length = 1425743 um.   Total number of vias = 2479509.

At that point the process held 43.8 GB resident and 8.5 GB in swap, so the
machine's 47 GB alone could not have held it. The second iteration ran at
about 67 minutes for the whole die, so routing to a clean result would have
needed another three hours or more, past the end of this working session.
It was stopped 7 minutes into the second iteration, and the machine went to
the next placement (place-5) instead, so that the next routing can start
from a database with the smaller netlist of synth-3.

No routed database was written, so there is still no DRC, LVS, parasitics,
power or IR-drop figure of the block.
