route-12: the register-port, STATUS and sample-schedule mends laid out from synthesis
=====================================================================================

Run route-12 is the RTL and flow of commit 82fe430 (RTL of commit 02a6d45:
the register port's core-reset synchronizer on ``ctrl_clk``, STATUS bit 3
without gaps, the lanes capturing in the cycle they are ready, the CQI fetch
without a mask and CQI samples without a start offset), built by
``make final`` in a clean clone from an empty build folder at 12 threads
(``FLOW_NUM_CORES=12``), with the CI replica of the same commit beside it
for its first 40 minutes. Two earlier starts of the same run stopped: one
was stopped to take in the CQI fetch change (commit 6212039), and one
stopped in the floorplan stage with FLW-9402, because the new reset
synchronizer's two flops were not among the flops that the scan swap keeps
(commit 82fe430 adds them).

Stages
------

.. code-block:: text

   synthesis        11.2 min, 205,906 cells
   floorplan         1.5 min
   placement        19.9 min (global 12.8, repair 1.9, detailed 4.7); setup -2.7 ps (scan_out[7], ideal clocks)
   clock tree       17.3 min; 111 subtree and 22 branch delay buffers, 8,952 hold buffers;
                    setup -58.1 ps after repair (u_ingress/link_subband[0]), 206 endpoints before repair
   global routing   32.0 min; no overflow, 20.76% use, 1,748,637 um; 183 slew buffers, 525 hold buffers;
                    setup -34.2 ps (3 endpoints, TNS -97 ps), hold +6.7 ps with the 10 ps margin

The peak memory of global routing was 6.8 GB.

The port branch of the clock tree
---------------------------------

The three setup misses after global routing are the input paths from
``ce_data[400]``, ``ce_data[403]`` and ``ce_data[407]`` to
``u_ingress/link_subband[0]``, ``link_subband[3]`` and ``first``. A scratch
openroad run on 5_1_grt.odb with the global-route parasitics (outside the
repository) gave the same -34.2 ps and showed the cause in the capture
clock: these three registers sit on one leaf of the ``clk_ports`` branch,
which arrives at 544.8 ps at SS, while the branch's other leaf, with
``link_subband[1]``, ``link_subband[2]`` and ``u_store/write_data[401]``,
arrives at 700.8 ps, and the port budgets are referenced to a register near
the flops' mean (629.3 ps at the tree stage). The tree stage's balance
(4_cts_balance.rpt) measured the branch's 75 recorded sinks at 626.5 ps and
called it balanced. Before it, FLW-0974 had moved 69 sinks of a cloned clock
root onto leaf nets, and after global routing the two leaf nets of
``clk_ports`` carry six registers. The data path itself is short (an AND2 at the pin, then some
130 um of wire to the register, which ``flow/place.tcl`` leaves where the
placer puts it). The balance judges a branch by its mean, so a branch whose
leaves differ by 156 ps passes it. Not changed in this run.

Detailed routing
----------------

.. code-block:: text

   iterations       52,736, 5,672, 3,504, 63, 10, 10, 0 violations
   time             86.9 min at 12 threads, peak 48.8 GB with up to 19 GB of swap

Closure stage
-------------

The closure (``make eco``, flow/eco.tcl, targets 110 ps, 9 ps of hold
uncertainty and 8 ps of setup margin) read the routed, extracted base:

.. code-block:: text

   before repair     setup -10.3 ps (6 endpoints, the worst u_reducer/u_sums_0 addr_in[3]),
                     hold -18.9 ps with the 9 ps of hold uncertainty (95 endpoints)
   port budgets      moved again on the extracted parasitics (1,146)
   tie cell          u_ingress/ce_ready_port's tie cell moved 182.6 um onto its load
   repair_design     16 buffers on 16 nets
   repair_timing     25 setup endpoints, 20 resized (15 of them VT), 1 pin swap
   hold repair       74 hold buffers (92 marked for the stage)
   touched           108 added, 19 resized: 127 of 7,090; legalization moved 3
   routing round 1   stopped at about 90% of its 0th iteration with DRT-1231 on
                     gen_lane[0].u_lane/form_beams[83]/SE (no access point); 4 nets lost their wires
   routing round 2   0th and 1st iterations 1,158 and 576 violations (32 and 43 minutes), then stopped at
                     about 40% of its 2nd iteration with DRT-1231 on
                     gen_lane[0].u_lane/u_sinr/valid_pipe[2]/SE; 4 nets lost their wires
   routing round 3   the last that ECO_ROUTE_ROUNDS (3) allows

The first start of the closure was stopped in its second round, after its
1st iteration, to hand in the work. The second start ran the same commit on
the same build folder (the stages up to detailed routing stamped by content
hash, so only the closure ran again). It repeated the first start exactly
up to that point, as a run at a fixed thread count does: the same repair,
the same DRT-1231 in round 1 and the same 1,158 violations after round 2's
0th iteration. Each round is a whole detailed routing pass over the block
(the router reroutes every net, not only the 127 touched cells' nets), and
each keeps the previous round's wires and violations, so a stop late in a
round costs most of an hour. All three stops are on the scan-enable pin of
a scan flop (two in lane 0, one in lane 5) whose nets the repair had not
changed, and each round passed the pin that had stopped the one before.
The base's detailed routing of the same guides, from no wires, never
stopped so, in this run or in route-10 and route-11. The stage ran 3 h
51 min in all and left no database.

Commit 76c4fd7 therefore takes the wires off every net before the
closure's routing (``ECO_FRESH_ROUTE`` = 1, part of the closure's hash), so
that the closure routes the block from its guides as the base's routing
did. The sign-off command's help (its closing section, asap7 at 20,000
cells and more) reports the same cure for DRT-1231, with slack within 7 ps.
The retry rounds stay behind it. The closure of that commit started again
on the same build folder; see below.

Closure with fresh routing
--------------------------

The closure of commit 76c4fd7 started at 20:53 on the same build folder. Its
repair was the same as before (127 instances touched), and 238,796 nets then
lost their wires. The routing followed the base's own detailed routing
closely:

.. code-block:: text

   iterations       53,152 (29.3 min), 5,727 (39.2 min), 3,468 (14.4 min), then stopped in the 3rd
   base             52,736 (26.7 min), 5,672 (31.6 min), 3,504, 63, 10, 10, 0

No DRT-1231 came up in the iterations that ran. The run was stopped there,
in its detailed routing, when the work was handed in, so route-12 still has
no closure result, no final database and no sign-off. A later run of the
same commit on the same build folder starts again at the closure stage.
