route-10: the sums adders mapped on their own, routed and closed
================================================================

Run route-10 takes route-9's RTL (commit dd8558a) with the flow of commit
f0efd8a, whose one change to the design is run synth-5's: the 32 sums
write-data adders are synthesized as modules of their own. Synthesis came
from run synth-5's scratch build, whose stage hash equals this commit's
(the same content); the floorplan onward ran in a clean clone at 8 threads,
beside route-9's sign-off runs, and stopped after global routing. Detailed
routing, the closure stage (``make final FLOW_ECO=1``) and the final stage
then ran in the same clone, alone on the machine.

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
port (scan_out[7], -231.0 ps before repair), which repair met.

Detailed routing
----------------

Detailed routing took 1 h 57 min at 8 threads (7,002 s, peak 47.8 GB
resident, with up to 18 GB more in swap) and ended with no violations
after seven iterations (54,286, 6,057, 3,482, 72, 5, 5, 0). Each of its
first two iterations took about 38 minutes, against 28 and 31 in route-9,
while up to 18 GB of it stood in swap.

Closure stage
-------------

``make final FLOW_ECO=1`` ran flow/eco.tcl on the routed database with the
closure targets (flow/eco_closure_targets.tcl: 110 ps of transition and
9 ps of hold uncertainty). The clone is at commit f0efd8a, so its closure
stage does not yet move tie cells (commit 75dd929). It reads its own
extraction (OpenRCX, one set of rules for both corners), as it did on
route-8 and route-9. From its report (5_4_eco.rpt):

.. code-block:: text

   Before repair
   worst slack max -8.1
   worst slack min -13.2
   tns max -36.2
   tns min -1545.4
   setup violations 7
   hold violations 416
   max slew violations 32
   Repair
   instances added 338
   instances resized 8
   instances removed 0
   instances touched 346 of 7090 allowed
   instances moved by legalization 6
   nets changed or new 728
   Routing
   detailed route 4064.1 s, peak memory 47339 MB
   other nets routed again 80
   nets with their wires kept 239156
   routing violations 0
   antenna violations 0
   After repair
   worst slack max -5.0
   worst slack min -5.5
   tns max -9.7
   tns min -242.8
   setup violations 6
   hold violations 109
   max slew violations 0

Slew repair (16 buffers on 14 nets) and setup repair (19 resized, 1
cloned, 14 pin swaps) met setup in the repair's own view (+0.7 ps before
routing); routing the changed nets took it back to -5.0 ps. Hold repair
inserted 321 buffers and stopped at -5.4 ps (with 9 ps of uncertainty) on
``u_ingress/bank_write_data[69]``, while the total over the other
endpoints went from -1,545 to -219 ps. This is the closure stage's first
routed result: its routing needed one round (no DRT-1231 stop) and 68
minutes. The final stage (reports, fill, GDS) took 12 minutes.

The closure read hold at FF on the wrong wires
----------------------------------------------

Its hold figures were not sign-off's: the own ECO-budget check read the
final database (6_final.spef, functional constraints) with no FF hold miss
at 10 ps of uncertainty (worst +0.9 ps), and sign-off found hold met at
every corner (below). A scratch openroad run on the stage's result
(5_4_eco.odb with 5_4_eco.spef) showed why: ``read_spef`` without
``-corner`` annotates the slow corner only, and the fast corner kept the
placement estimates that the stage had read first.

.. code-block:: text

   corners: slow fast
   worst slack min -40.48        (placement estimates)
   AFTER read_spef without corner
   worst slack min -5.53
   worst slack max -5.02
   u_ingress/bank_write_data[69]$_DFF_P_/D   -5.53 (VIOLATED)
   AFTER read_spef per corner
   worst slack min 0.07
   worst slack max -5.02
   u_ingress/bank_write_data[69]$_DFF_P_/D    0.07 (MET)

So the stage's 321 hold buffers answered a fast corner with placement
wires, and its "stuck" endpoint (seven BUFx2 hold buffers from ce_data[69],
one more of which would have cost 28 ps at SS against 22.8 ps of setup
slack) was an artefact of that view. flow/eco.tcl now reads the
extraction into each corner (``read_spef -corner``), as the sign-off
command's guide advises (section asap7, at 20,000 cells and more).

The same stage with that fix (the commit's flow/eco.tcl, which also moves
tie cells) was run again on route-10's routed base up to legalization, in
a scratch folder, with the same closure targets:

.. code-block:: text

   Before repair
   worst slack max -8.1
   worst slack min -8.3
   tns min -164.0
   setup violations 7
   hold violations 91
   max slew violations 32
   tie cell u_ingress/ce_ready_port$_DFF_PN0__45 moved 195.2 um onto its load u_ingress/ce_ready_port$_DFF_PN0_
   instances added 105
   instances resized 2
   instances touched 107 of 7090 allowed
   instances moved by legalization 3
   After repair and legalization (probe, not routed)
   worst slack max 1.2
   worst slack min -0.5
   setup violations 0
   hold violations 2
   max slew violations 0

Hold with 9 ps of uncertainty ends at -0.5 ps (2 endpoints), that is
+2.5 ps at sign-off's 6 ps, with a third of route-10's instances touched.
It has not been routed: route-10's own closure lost 5.7 ps of setup in
routing (+0.7 to -5.0 ps). A third run of the stage, with the closure
targets asking for 8 ps of setup margin as well (``SETUP_SLACK_MARGIN``,
which also guards setup during hold repair), reached, before routing:

.. code-block:: text

   instances touched 141 of 7090 allowed
   instances moved by legalization 14
   After repair and legalization (probe, not routed)
   worst slack max 8.1
   worst slack min -1.6
   setup violations 0
   hold violations 5
   max slew violations 0

that is setup +8.1 ps and hold +1.4 ps at sign-off's 6 ps. The margin went
into flow/eco_closure_targets.tcl; the ECO revision's targets
(flow/eco_targets.tcl) were left without it, since its hold bar of 10 ps
leaves less room and no run has measured it there.

Sign-off
--------

The sign-off command ran on the final database of the clone (commit
f0efd8a, so against that commit's signoff/pending) in five groups side by
side, each with its own ``--out`` (timing at 6 cores, layout 3, decks 2,
logic 2, gatesim 1), with the own checks beside them; 55 minutes in all.
No ``--record``, and not beside the locked limits.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row luffing_pmi:electrical: remove the row
   OPEN  slack        44 of 45 items passed
         fail setup/func/SS: -0.005015 ns (at least 0), u_ingress/first$_SDFF_PN0_/QN to u_store/noise_enable_a$_SDFF_PN0_/D; 6 of 58093 endpoints miss, by 0.009713 ns in all
   PASS  corners      11 of 11 items passed
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row luffing_pmi:clocks: remove the row
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  placement, power, grid, macros, ir, routing (layout group)
   PASS  lvs, drc (decks group; drc 0 violations)
   PASS  size, structure, equiv, crossings, rtl (logic group)
   PASS  gatesim      22 of 22 items passed

So the one open sign-off item is setup at SS in the functional mode,
-5.0 ps on 6 endpoints (TNS -0.010 ns): from ``u_ingress/first`` into
``u_store/noise_enable_a`` (-5.0 ps) and ``u_store/matrix_enable_a``
(-0.7 ps), and from ``u_reducer/u_control.scan_group[0]`` into four bits of
``u_control.u_maximum.level_1_value`` (-2.3 ps at most). The electrical and clocks checks
failed only on their pending rows, which now go. Figures of the timing
group:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-9
     - route-10
   * - Setup, functional, SS / TT / FF (ps)
     - -9.1 / met / met
     - -5.0 / +99.7 / +133.8
   * - Hold, functional, SS / TT / FF (ps)
     - met / met / -1.1
     - +7.7 / +5.1 / +4.0
   * - Setup and hold, shift mode (ps)
     - met / -1.1 at FF
     - +3,187 / +4.0 at FF
   * - Worst data transition at SS (ps); pins over 120
     - 181.0; 45
     - 109.2; 0
   * - Port registers from their mean at SS (ps; limit 45.2)
     - 47.4 (10 over)
     - 39.3 (0 over)
   * - Clock-pin slew at TT (ps); skew; latency at SS (ps)
     - 32.7; 114.0; 548.9
     - 40.6; 72.6; 557.4
   * - Power at TT (mW, estimate); static drop
     - 192.6; 0.90%
     - 193.4 (41.4 in the clock network); 0.90%

The worst setup path starts at ``u_ingress/first``, a port register on the
east port branch, which its root's twelve balance buffers bring to
622.7 ps at SS, and runs through about 766 ps of logic and large repeaters
(BUFx16f and BUFx24 on the fanout of ``first``) into
``u_store/noise_enable_a`` on the ungated flops' tree. The sums SRAMs' inputs,
route-9's worst paths, are no longer among the misses; the maximum tree
still is, by 2.3 ps.

Own checks (``make own-checks`` on the clone's final database): cells
238,349 standard cells, 32,093.0 um2; SLVT 10.91%; hold buffers 10,310,
751.8 um2, 2.34% of the cell area (tree stage 9,498, global routing 491,
closure 321); utilization 53.39%, aspect 1.499; reset X, floorplan, scan
chains and scan shift (all nine chains) passed. Missed: clock transition
95.4 ps at SS and 77.2 ps at FF (own limit 60), skew 72.6 ps at SS (FF
43.5, met), port-register spread 58.9 ps at SS (FF 41.2, met), and 52 SRAM
input nets and 2 bus nets over 90 ps. The ECO budget holds: 116 nets over
90 ps and no FF hold endpoint at 10 ps (worst +0.9 ps; SRAM inputs +4.0).
The make call returned an error for those missed checks only.

ECO revision, first probe
-------------------------

The commit's flow/eco.tcl with the ECO revision's targets
(flow/eco_targets.tcl: 90 ps, 10 ps of hold uncertainty) was run in a
scratch folder on route-10's final routed database (the closure's result),
up to legalization. Its reading before repair:

.. code-block:: text

   Before repair
   worst slack max -5.0
   worst slack min -1.3
   setup violations 6
   hold violations 9
   max slew violations 211
   tie cell u_ingress/ce_ready_port$_DFF_PN0__45 moved 195.2 um onto its load u_ingress/ce_ready_port$_DFF_PN0_

Its first repair step then stopped:

.. code-block:: text

   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

It stopped the same way with the tie-cell move switched off
(``ECO_TIE_DISTANCE=100000``), with the stage's own extraction in a
separate process in place of the closure's SPEF, and with the global
routing stage's constraints (5_1_grt.sdc) in place of the closure's, while the closure
targets' run on the routed base before the closure (above) went through
repair_design. So ``make eco-revision`` on route-10's final database would
stop there; the cause, something that the closure's result holds and the
routed base does not, is not yet found. The 211 nets over 90 ps and 9 hold
endpoints at 10 ps fit the budget of 7,090 several times over.
