route-7: port budgets at each corner's mean, from an empty build folder
========================================================================

``make final`` in a clean clone with an empty HOME and an empty build
folder, eight threads. Synthesis, floorplan and placement ran from commit
f12579e (the flow of route-6); the run was stopped once placement's stamp
was written, and the tree and later stages ran from commit 5a7a8bf, which
adds flow/budget_offsets.tcl to the tree stage. The RTL is that of commit
301e912, as in route-6.

From empty to placement
-----------------------

Synthesis, floorplan and placement took 19 minutes from the empty folder
(20:05 to 20:24 on this machine, with a CI replica running beside it).
Placement ended as route-6's placement did (the CI placement of commit
a23ee89), at the same slack; its 3_place.odb and that of the clean-clone CI
replica of commit 61a0b6b, run beside it, are the same bytes:

.. code-block:: text

   worst slack max 3.0
   tns max 0.0

Port budgets
------------

The constraints refer each port budget to the register nearest the mean
clock arrival. With both corners in one session, that is one register for
both, and OpenSTA keeps one reference pin for a port and clock edge, so a
second register for the other side cannot be given (runs/eco-6.rst, later
reading). flow/budget_offsets.tcl, run after the branch balance, moves
each budget by its own corner's offset of the reference register from the
mean (``4_cts_budgets.rpt``):

.. code-block:: text

   [INFO FLW-0960] Moved 1146 port budgets to each corner's mean clock arrival (2 clocks).
   clk       slow  reference gen_lane[4].u_lane/window[0][7]$_DFFE_PP_/CLK latency 537.80 ps, mean 554.55 ps, offset +16.76 ps
   clk       fast  reference gen_lane[4].u_lane/window[0][7]$_DFFE_PP_/CLK latency 325.83 ps, mean 336.04 ps, offset +10.21 ps
   ctrl_clk  slow  reference u_regs/reg_rdata[13]$_DFFE_PP_/CLK latency 106.09 ps, mean 105.92 ps, offset -0.17 ps
   ctrl_clk  fast  reference u_regs/reg_rdata[13]$_DFFE_PP_/CLK latency 60.00 ps, mean 59.74 ps, offset -0.26 ps

The register and its offsets are those that run eco-6 read on route-6's
final database (16 ps at SS, 11 ps at FF), so the ``ce_data`` inputs'
setup is now read 16.8 ps worse and their hold 10.2 ps better than
route-6's flow read them.

Clock tree
----------

The tree is route-6's to the figure: the same branch split (409 port
registers on ``clk_ports_west``, 77 on ``clk_ports``), the same levels and
the same three balance rounds (flops at 561.1 ps at SS, SRAMs 53.7 ps early
at FF). Repair after the tree, at both corners:

.. code-block:: text

   [INFO RSZ-0094] Found 726 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 6260 hold buffers.
   worst slack max -13.2
   worst slack min 5.1
   tns max -80.0

Route-6 inserted 7,720 hold buffers here and ended at -9.8 ps setup and
-4.3 ps hold; the 1,460 fewer buffers are the inputs' hold now read as
sign-off reads it. The worst setup endpoints are now the sums SRAMs' write
data (``u_sums_0`` ``wd_in[51]``, -11.9 ps). The stage took 22 minutes.

Global routing
--------------

No overflow, 21.85% use. Repair on global-route parasitics at both
corners: 492 buffers on 220 nets for slew, setup from 715 failing
endpoints to -7.1 ps (23 endpoints, TNS -58.8 ps, all on the sums SRAMs'
write data), then 483 hold buffers (-2.6 ps against the 10 ps hold margin
at ``bank_write_data[339]``). The stage took 60 minutes (route-6: -9.8 ps,
14 endpoints, 497 hold buffers, 62 minutes).

.. code-block:: text

       final |     349 |     365 |      189 |      3 |   120 |    -0.0% |   -7.071 |      -58.8 |      -65.7 |     23 | u_reducer/u_sums_0/u_macro/wd_in[35]
       final |       0 |     483 |            0 |    +0.1% |  -2.625 |  -7.949 | u_ingress/bank_write_data[339]$_DFF_P_/D

Detailed routing and final
--------------------------

Eight threads with a 40 GB swap file, nothing else running: clean after
seven iterations, 1 h 58 min of detailed routing and 2 h 13 min for the
step, peak 48.8 GB resident with up to 19 GB in swap (route-6: the same
count of iterations, 1 h 48 min of detailed routing).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54428.
   [INFO DRT-0199]   Number of violations = 5480.
   [INFO DRT-0199]   Number of violations = 3487.
   [INFO DRT-0199]   Number of violations = 80.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Fill, the GDS and the final report took 11 minutes. ``make final`` from the
tree on took 3 h 45 min; with synthesis and placement, the build from an
empty folder came to about 4 h 5 min of run time on this machine.

Own checks
----------

``make own-checks`` on route-7's final database, in the clean clone. The
tree is route-6's, and so are its figures to within a picosecond:

.. code-block:: text

   PASS SLVT share: 27843 of 236358 standard cells, 11.78%, limit 35%
   PASS hold buffers: 2753 cells, 200.7 um2, 0.63% of the standard-cell area, limit 8%
   PASS outline: die (0.000, 0.000) to (240.300, 359.640), 240.300 x 359.640 um, core (1.080, 1.080) to (239.220, 358.560), 238.140 x 357.480 um
   FAIL SS clock transition: worst 120.7 ps at clkbuf_leaf_10_clk_free/A, 394 of 33331 pins on 1810 clock nets over the limit of 60 ps
   FAIL SS skew: 127.7 ps over 28216 flops, limit 50 ps
   FAIL SS port register skew: 127.7 ps over 492 port registers (mean 505.1 ps), limit 50 ps
   FAIL FF clock transition: worst 112.8 ps at clkbuf_leaf_10_clk_free/A, 92 of 33331 pins on 1810 clock nets over the limit of 60 ps
   FAIL FF skew: 81.9 ps over 28216 flops, limit 50 ps
   PASS FF SRAM offset: SRAMs arrive 56.5 ps before the flops (mean 252.5 ps over 12 SRAMs, range 216.3 to 287.9), limit at least 45 ps
   FAIL SS SRAM and bus transition: 154 nets to SRAM inputs and 1 broadcast bus nets over 90 ps, which the base must repair itself
   PASS FF SRAM hold: 0 of 1448 timed SRAM inputs with negative slack, worst 34.8 ps at u_store/u_bank_a_matrix_0/u_macro/wd_in[63] (16 untimed, clock pins left out)
   PASS ECO budget: 204 nets over 90 ps and 54 hold endpoints at 10 ps make 258, budget 1500
   PASS reset X: 0 X, Z or non-low outputs in 15512 checks over 1383 clk cycles, limit 0 with at least 1200 cycles (ce_ready high in 1297 cycles, 3 of 3 register reads acknowledged)
   FAIL utilization: 54.86% of the core (cells, taps and macros), target 53% +/- 1.5

The scan shift passed on all nine chains (3,526 to 3,527 flops, and 81 on
ctrl_clk), and the floorplan check's other items passed. Areas: standard
cells 31,636.7 um2 (236,358 cells), taps 321.8 um2 (11,035), macros
14,747.0 um2 (12), fill and decap 34,481.4 um2.

Sign-off
--------

The sign-off command ran on route-7's final database in groups side by
side, each with its own ``--out`` and no ``--record`` (``-D work=`` the
clean clone's flow folder; ``-j`` 6 for timing, 3 for layout, 2 for decks
and logic, 1 for gatesim). Excerpts of the groups' logs; passed checks are
joined on one line, the size and rtl lines carry their figures in brackets,
and the last line holds figures from the groups' report.json files:

.. code-block:: text

   OPEN  slack        42 of 45 items passed, 1678 s
           fail setup/func/SS: -0.011589 ns (at least 0), u_reducer/write_old[304]$_SDFF_PP0_/QN to u_reducer/u_sums_2/u_macro/wd_in[55]; 52 of 58041 endpoints miss, by 0.2043 ns in all
           fail hold/func/FF: -0.004083 ns (at least 0), u_ingress/bank_write_data[223]$_DFF_P_/QN to gen_lane[1].u_lane/u_rotator.sum_1[7]$_DFF_P_/SI; 5 of 58039 endpoints miss, by 0.006518 ns in all
   OPEN  electrical   7 of 13 items passed, 1671 s
           fail slew/func/SS: 89 pins over; worst u_store/u_bank_a_noise/place113371/A 0.1819 ns (at most 0.12), gen_lane[3].u_lane/place97043/A 0.1546 ns (at most 0.12)
   OPEN  clocks       11 of 16 items passed, 3796 s
           fail port_skew/func/SS/clk: 0.098156 ns (at most 0.04521), u_rst_sync/stage_2$_DFF_PN0_/CLK at 0.6045, mean 0.5063; 6 of 499 port registers over
           fail slew/func/TT: 94.172 ps (at most 60), u_ingress/bank_write_data[125]$_DFF_P_/CLK; 55 of 28299 pins over
   PASS  parasitics, corners, sdc (23 of 23), constrained (19 of 19), exceptions (3 of 3)
   PASS  placement, grid, power, macros, ir, routing (5 of 5, 3093 s)
   PASS  drc          3 of 3 items passed, 3478 s
   PASS  lvs          7 of 7 items passed, 334 s
   PASS  structure, equiv, crossings
   OPEN  size         1 of 2 items passed (188,668 cells as counted, 202,768 synthesized)
   OPEN  rtl          5 of 6 items passed (5,261 of 28,049 registers differ)
   PASS  gatesim      22 of 22 items passed, 1613 s
   report.json: power_mw 181.436, ir_drop_pct 0.933, wire_length_um 1391126.2, router_violations 0

Setup against route-6: the 268 ``ce_data`` endpoints (-23.6 ps) pass, and
52 endpoints on the sums SRAMs' write data miss by up to 11.6 ps. They
passed on route-6, whose routing differed. Their worst path runs from
``write_old[304]`` through the per-SRAM adder's ripple carry (a chain of
``MAJx2`` cells, about 30 ps each) into ``wd_in[55]`` of ``u_sums_2`` in
the south-east corner, and the SRAMs' clock comes 108 ps before the
flops' at SS so that it keeps 45 ps at FF; the flow read these paths at
-7.1 ps after global routing and could not repair them further. Hold is
route-6's path, 0.6 ps worse.
