eco-11: the ECO revision on route-11's final database
=====================================================

``make eco-revision`` in route-11's clean clone at commit 405bedd, right
after route-11's sign-off groups, alone on the machine at 8 threads: the
base's routed, closed database (route-11's 5_route.odb after its
threshold-voltage stage) copied into the ECO's own flow folder
(``build/flow_eco``), flow/eco.tcl with the ECO's limits
(flow/eco_targets.tcl: 90 ps of data transition, 10 ps of hold uncertainty
at every corner, 8 ps of setup margin), then flow/eco_vt.tcl, then ORFS's
final stage and GDS.

Repair
------

.. code-block:: text

   Before repair          setup +2.3 ps, hold -0.9 ps at 10 ps (19 endpoints), 208 pins over 90 ps
   tie cells              none farther than 20 um from their load (route-11's closure moved the one)
   repair_design          119 buffers on 115 nets, 6 resized (no EST-0104: the parasitics are read
                          again right before it, commit a9c21b0)
   repair_timing -setup   -13.8 ps after repair_design (22 endpoints) -> +8.4 ps in its own view
                          (27 resized, 12 of them VT; 14 pin swaps)
   repair_timing -hold    11 hold buffers, -0.9 -> -0.5 ps at 10 ps (RSZ-0066: u_ingress/bank_write_data[12])
   touched                130 added, 25 resized, 0 removed: 155 of 7,090; legalization moved 5
   nets changed or new    345

Of the 208 pins over 90 ps before repair, nine are inputs of the
clock tree's leaf buffers (clkbuf_leaf_*_clk_free/A, up to 95.4 ps at SS),
which repair_design leaves alone and which the ECO may not change: the
clock tree is frozen. They are the own clock check's transition miss
(signoff/pending, clock_tree).

Detailed routing
----------------

Detailed routing of the changed nets loads the whole block (about 45 GB
resident at 8 threads, with up to 29 GB of swap in use). Its first round
went through pin access and two iterations (2,685 and 138 violations, 0th
iteration about 32 minutes, 1st about 22) and stopped at the start of the
2nd with DRT-1231 on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[1\].u_lane/form_beams\[53\]$_DFF_P_/SE does not have access point
   routing round 1 stopped at gen_lane\[1\].u_lane/form_beams\[53\]$_DFF_P_/SE (DRT-1231): wires taken off the nets within 0 um
   routing round 1: 4 nets lose their wires for round 2

This is the first time the stage's retry (flow/eco.tcl: the wires come off
the named pin's cell's nets, and routing runs again, at most three rounds)
ran on this block; route-10's and route-11's closures routed in one round.
The second round started from pin access again, about an hour after the
first had begun. It went through pin access (about 10 minutes) and its 0th
and 1st iterations (2,833 and 276 violations, about 29 and 33 minutes, with
up to 29 GB of swap in use) and into its 2nd iteration past the point where
the first round had stopped: at 90% of that iteration, 246 violations and
no DRT-1231. That is where it stood when the session that ran it had to
land, and the run ends with the session. So the ECO revision of route-11
has no routed result, final database, GDS or sign-off yet; its repair
figures above are the stage's own view before routing. With one round
such a run takes about 1 h 20 min to the end of routing; with a retry,
by this run's pace,
about 2 h 30 min.
