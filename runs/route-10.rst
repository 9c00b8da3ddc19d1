route-10: the sums adders mapped on their own, to global routing
================================================================

Run route-10 takes route-9's RTL (commit dd8558a) with the flow of commit
f0efd8a, whose one change to the design is run synth-5's: the 32 sums
write-data adders are synthesized as modules of their own. Synthesis came
from run synth-5's scratch build, whose stage hash equals this commit's
(the same content); the floorplan onward ran in a clean clone at 8 threads,
beside route-9's sign-off runs, and stopped after global routing; detailed
routing (about 1.5 hours at 48 GB) is still to run.

.. code-block:: text

   Floorplan: cells 25922.2 um2, scan growth 2064.5 um2, repair 3778.2 um2, taps about 10533 (307.1 um2), macros 14747.0 um2
   Floorplan: core 242.730 x 363.960 um at 53% utilization
   worst slack max 1.3                           (after placement)
   [INFO FLW-0984] Subtree balance: 116 delay buffers on 79 subtrees
   round 3 flops target SS 623.4 ps, mean FF 360.2 ps; SRAMs 36.5 ps early at FF
   tree stage: setup repair from -231.0 ps (scan_out[7]) to +0.07 ps; 9646 hold buffers
   global routing: no overflow, 21.12% use; setup repair from -46.0 ps (428 endpoints) to +0.003 ps;
                   491 hold buffers, -2.0 ps left with the 10 ps margin

The die would be 244.890 x 366.120 um (89,659.1 um2, under the 90,000 um2
goal). Placement took 18.5 minutes, the tree stage 16.3 and global routing
32.6.

Setup into the sums SRAMs after global routing, in a scratch openroad run
on each run's 5_1_grt.odb with wires estimated from placement (the same
script for both):

.. list-table::
   :header-rows: 1

   * - Worst setup slack (ps)
     - route-9
     - route-10
   * - u_sums_0 / 1 / 2 / 3 write data
     - 0.2 / 3.4 / 0.7 / 15.3
     - 154.3 / 176.9 / 172.8 / 184.4
   * - u_sums_0 / 1 / 2 / 3 address
     - 13.9 / 33.3 / 204.6 / 221.8
     - 21.5 / 35.3 / 190.3 / 217.1

The write data gained about 170 ps. The address paths of u_sums_0 and
u_sums_1 (route-9's worst sign-off path ran into u_sums_0's address) did
not gain: they go through the chains of small repair buffers named in
runs/route-9.rst. The tree stage's first setup miss is now a scan output
port (scan_out[7], -231.0 ps before repair), which repair met. Not yet
routed, extracted or signed off.
