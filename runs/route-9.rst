route-9: synthesis that keeps the registers, isolated port registers on the free tree, subtree balance
=====================================================================================================

Run route-9 built the RTL of commit dd8558a (the job-queue source bit only
in lanes 4 and 5) with the flow of commit 0e096c4, from synthesis onwards,
in a clean clone at 8 threads. It carries three changes, each aimed at one
of route-8's misses:

* Synthesis keeps every register by name and recodes no state machine
  (flow/synth_registers.tcl, commit 7956382; run synth-4), for the rtl
  check.
* Port registers with no other port register within 30 um go on the
  ungated flops' tree (commit 8075810): here ``u_rst_sync/stage_2``,
  ``u_ingress/link_valid``, ``u_reducer/write_old[303]`` and
  ``u_store/noise_enable_b``.
* After the tree's wire repair, ``flow/cts_subtree.tcl`` pads the siblings
  of the subtrees that the repeaters made late, from the leaves up, before
  the root balance (commits a3a2bf9, 0e096c4).

The first start of the tree stage stopped on a variable that the subtree
balance read outside the procedure in which ORFS sources the hook (fixed
in commit 0e096c4, three minutes lost).

Synthesis, floorplan and placement
----------------------------------

.. code-block:: text

   standard cells                     203304    25888.7      (synthesis, scan flops not yet swapped)
   Floorplan: cells 25772.7 um2, scan growth 2064.5 um2, repair 3758.0 um2, taps about 10513 (306.5 um2), macros 14747.0 um2
   Floorplan: core 242.190 x 363.420 um at 53% utilization
   worst slack max -1.3
   tns max -1.9

Synthesis took 7.5 minutes, the floorplan 1.2, global placement 9.0,
repair 1.4 and detailed placement 3.1. Placement met within 1.3 ps with
ideal clocks (route-8: +2.8 ps); the worst path is the reset
synchronizer's recovery path to ``ce_ready_port``.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0955] Port register u_store/noise_enable_b$_SDFF_PN0_ lies apart from the other port registers and goes on clk_free.
   [INFO FLW-0955] Port register u_reducer/write_old\[303\]$_SDFF_PP0_ lies apart from the other port registers and goes on clk_free.
   [INFO FLW-0955] Port register u_ingress/link_valid$_SDFF_PN0_ lies apart from the other port registers and goes on clk_free.
   [INFO FLW-0955] Port register u_rst_sync/stage_2$_DFF_PN0_ lies apart from the other port registers and goes on clk_free.
   [INFO FLW-0951] clk split: 2 gates on the pin's net, 6648 flops on clk_free, 409 port registers on clk_ports_west and 74 on clk_ports, 12 SRAMs on clk_sram.
   [INFO RSZ-0048] Inserted 43 buffers in 26 nets.
   [INFO FLW-0984] Subtree balance: 91 delay buffers on 66 subtrees
   pass 2: the last pass's buffers gave 35.8 ps each on average over 61 subtrees
   [INFO FLW-0965] Clock balance: 22 delay buffers
   round 3 flops target SS 602.2 ps, mean FF 348.7 ps; SRAMs 35.9 ps early at FF
   free                                       6648 sinks, levels 12 to 16: 12 1 14 3750 15 2839 16 58
   [INFO RSZ-0032] Inserted 8798 hold buffers.
   worst slack max -2.1
   worst slack min 1.6
   tns max -3.2

scripts/check_clock.py on the tree stage's database (4_cts.odb, wires
estimated from placement), route-8's and route-9's, the same script and
settings:

.. list-table::
   :header-rows: 1

   * - Figure (estimated wires)
     - route-8
     - route-9
   * - Skew over the flops, SS / FF
     - 195.5 / 160.9 ps
     - 100.9 / 81.9 ps
   * - Port registers, SS / FF
     - 136.0 / 86.9 ps
     - 68.0 / 54.2 ps
   * - Worst clock transition, SS / FF
     - 89.0 / 89.2 ps (239 / 65 pins over 60)
     - 109.3 / 113.6 ps (211 / 31 pins over 60)
   * - Insertion at SS, min to max
     - 525.7 to 721.2 ps
     - 545.7 to 646.6 ps
   * - SRAMs before the flops, FF / SS
     - 55.2 / 87.9 ps
     - 46.3 / 74.5 ps

The subtree balance halved the skew on estimated wires. The worst clock
transition is now on ``clkbuf_leaf_296_clk_free/A``: its net
(``clknet_6_51__leaf_clk_free``) carries ten BUFx12f leaf buffers 16 to 30 um
from their driver, a level that the tree builder sized, not a pad of the
balance. Setup repair after the tree took the design from -122.3 ps (461
endpoints, the sums SRAMs' write data) to +0.05 ps (route-8: -129.0 to
+0.14 ps); the hold buffers that followed left -2.1 ps in the stage's last
report. Hold repair put 8,798 buffers in one pass (+1.2 ps with the 10 ps
margin). The stage took 17.6 minutes.

Global routing
--------------

No overflow at 20.81% use. repair_design fixed 120 slew misses with 214
buffers; setup repair ended at -0.54 ps (1 endpoint, in lane 4's SINR
unit); hold repair added 338 buffers and ended at +6.4 ps with the flow's
10 ps of margin. The stage took 24.8 minutes (route-8: 47).

Detailed routing and final
--------------------------

Detailed routing reached 0 violations after seven iterations (53,474,
5,951, 3,305, 65, 1, 1, 0) in 1 h 34 min at 8 threads, with a peak of
48.8 GB (up to 19 GB of it in swap; nothing else ran beside it but a
synthesis trial and two short analysis runs in its first half hour).
Fill, the GDS and the final report took about 12 minutes. The tree to GDS
took 2 h 31 min (route-8: 3 h 16 min).

Own checks on the routed design
-------------------------------

``make own-checks`` in the run's clone (6_final.odb and 6_final.spef, two
threads each):

.. code-block:: text

   PASS standard cells: 234542 cells, 31807.6 um2, LVT 68638, RVT 141114, SLVT 24790
   PASS SLVT share: 24790 of 234542 standard cells, 10.57%, limit 35%
   PASS hold buffers: 9095 cells, 663.1 um2, 2.08% of the standard-cell area, limit 8%; cts 8757, 638.5 um2; grt 338, 24.6 um2
   PASS outline: die (0.000, 0.000) to (244.350, 365.580), 244.350 x 365.580 um, core (1.080, 1.080) to (243.270, 364.500), 242.190 x 363.420 um
   PASS utilization: 53.26% of the core (cells, taps and macros), target 53% (CORE_UTILIZATION) +/- 1.5
   FAIL SS clock transition: worst 82.2 ps at clkbuf_leaf_428_clk_free/A, 208 of 35890 pins on 3625 clock nets over the limit of 60 ps
   PASS SS insertion delay: min 482.4, mean 548.9, max 596.3 ps at 28242 flops of clk
   FAIL SS skew: 114.0 ps over 28242 flops, limit 50 ps
   FAIL SS port register skew: 84.3 ps over 492 port registers (mean 558.9 ps), limit 50 ps
   PASS SS SRAM offset: SRAMs arrive 72.0 ps before the flops (mean 476.9 ps over 12 SRAMs, range 405.1 to 542.7)
   FAIL FF clock transition: worst 63.3 ps at clkbuf_leaf_428_clk_free/A, 4 of 35890 pins on 3625 clock nets over the limit of 60 ps
   PASS FF insertion delay: min 294.8, mean 332.1, max 352.5 ps at 28242 flops of clk
   FAIL FF skew: 57.8 ps over 28242 flops, limit 50 ps
   PASS FF port register skew: 46.4 ps over 492 port registers (mean 334.4 ps), limit 50 ps
   PASS FF SRAM offset: SRAMs arrive 41.4 ps before the flops (mean 290.7 ps over 12 SRAMs, range 245.3 to 334.6), limit at least 36 ps
   PASS SS transition: 137 of 236028 nets have a sink over 90 ps, 1 of them held constant in this mode, all counted against the budget
   FAIL SS SRAM and bus transition: 93 nets to SRAM inputs and 2 broadcast bus nets over 90 ps, which the base must repair itself
   PASS FF hold: 22 of 58543 endpoints with negative slack, worst -5.1 ps at gen_lane[1].u_lane/window[1][386]$_DFFE_PP_/SI, counted against the budget
   PASS FF SRAM hold: 0 of 1448 timed SRAM inputs with negative slack, worst 3.8 ps at u_store/u_bank_a_matrix_0/u_macro/wd_in[47] (16 untimed, clock pins left out)
   PASS ECO budget: 137 nets over 90 ps and 22 hold endpoints at 10 ps make 159, budget 7090
   PASS reset X: 0 X, Z or non-low outputs in 15512 checks over 1383 clk cycles, limit 0 with at least 1200 cycles (ce_ready high in 1297 cycles, 3 of 3 register reads acknowledged)

The floorplan check of the final database passed every item (macros,
keep-outs, pins, the nine scan chains, layers, supplies).

The subtree balance took the skew over the flops from 156.1 to 114.0 ps at
SS and from 97.2 to 57.8 ps at FF, and the port registers' spread in the
own check from 156.1 to 84.3 ps at SS (46.4 ps at FF, within 50). The
worst clock transition fell from 88.4 to 82.2 ps at SS and from 76.4 to
63.3 ps at FF. None of these reaches the own limits of 50 ps and 60 ps yet.
The SRAM-input hold margin at FF with the ECO's 10 ps fell to 3.8 ps at an
offset of 41.4 ps (route-8: 16.8 ps at 47.7 ps).

Closure stage, repair only
--------------------------

flow/eco.tcl with flow/eco_closure_targets.tcl (110 ps, 9 ps of hold
uncertainty) on route-9's routed database, stopped before legalization and
routing (a scratch copy of the script that writes its report and SPEF
outside the run's folders, four threads, beside sign-off):

.. code-block:: text

   Before repair                     setup -9.1 ps (55 endpoints, TNS -198.8 ps), hold -8.4 ps with 9 ps (84), 86 pins over 110 ps
   repair_design                     35 buffers on 24 nets
   repair_timing -setup              146 resized, 26 pin swaps: -15.1 ps (5 endpoints, u_sums_0 wd_in[103]), RSZ-0062
   repair_timing -hold               84 hold buffers: +0.017 ps
   After repair                      setup -15.1 ps (TNS -30.1 ps), hold met, 1 pin over 110 ps
   touched                           119 added, 106 resized: 225 of 7,090

The worst transition left is the static net from a TIEHI cell to
``u_ingress/ce_ready_port``'s SETN pin (181.0 ps, the tie cell 193 um from
its flop in route-8's database too). As in run eco-8, the slew repair cost
the sums SRAMs' write data setup; run synth-5's adder is aimed at that path.

Sign-off
--------

The sign-off command ran on the final database in groups, side by side
from 11:31 (``--only`` timing, layout, decks, logic and gatesim, each with
its own ``--out``, from the run's clean clone, without ``--record``); the
timing group took 66 minutes, DRC 60:

.. code-block:: text

   fail setup/func/SS: -0.009132 ns (at least 0), u_reducer/u_control.pass_read$_SDFF_PN0_/QN to u_reducer/u_sums_0/u_macro/addr_in[6]; 56 of 58093 endpoints miss, by 0.2006 ns in all
   fail hold/func/FF: -0.001137 ns (at least 0), u_ingress/bank_write_data[197]$_DFF_P_/QN to gen_lane[1].u_lane/window[1][386]$_DFFE_PP_/SI; 1 of 58091 endpoints miss, by 0.001137 ns in all
   fail hold/shift/FF: the same endpoint
   fail slew/func/SS: 45 pins over; worst u_ingress/ce_ready_port$_DFF_PN0_/SETN 0.181 ns (at most 0.12), u_reducer/u_sums_0/u_macro/wd_in[100] 0.1461 ns (at most 0.12)
   fail slew/func/TT: 11 pins over; fail slew/func/FF: 6 pins over (and the same in the shift mode)
   fail port_skew/func/SS/clk: 0.047432 ns (at most 0.04521), u_reducer/u_report.rpt_data[54]$_DFFE_PP_/CLK at 0.5963, mean 0.5489; 10 of 499 port registers over
   fail pending/*: nothing fails under the pending row luffing_pmi:rtl: remove the row

The 56 setup endpoints (from the functional SS run's sta.tsv): 34 in the
reducer's maximum tree (``u_control.u_maximum.level_1_value``), 14 sums
SRAM inputs (write data of u_sums_0, u_sums_1 and u_sums_2, and two
address bits of u_sums_0), 7 ``u_regs/cfg_restriction`` bits launched from
``u_ingress/first``, and 1 ``u_ingress/bank_write_data`` bit. The worst
runs through nine small repair buffers (BUFx3 to BUFx6f) from the
reducer's control to u_sums_0's address pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8
     - route-9
   * - Setup at SS, functional mode
     - -14.3 ps, 16 endpoints, TNS -0.089 ns
     - -9.1 ps, 56 endpoints, TNS -0.201 ns
   * - Hold at SS / TT / FF
     - -10.3 ps (4) / -7.2 ps (11) / -7.2 ps (19)
     - met / met / -1.1 ps (1)
   * - Pins over 120 ps at SS
     - 24, worst 278.1 ps
     - 45, worst 181.0 ps
   * - Port registers from their mean at SS (sign-off)
     - 104.1 ps, 57 of 499 over
     - 47.4 ps, 10 of 499 over
   * - Clock transition, SS / FF (own check)
     - 88.4 / 76.4 ps
     - 82.2 / 63.3 ps
   * - Skew, SS / FF (own check)
     - 156.1 / 97.2 ps
     - 114.0 / 57.8 ps
   * - SRAMs before the flops, FF / SS
     - 47.7 / 82.8 ps
     - 41.4 / 72.0 ps
   * - Registers whose next state differs from the RTL
     - 5,258 of 28,048
     - none
   * - Utilization, die area
     - 53.34%, 89,348.8 um2
     - 53.26%, 89,329.5 um2
   * - Hold buffers
     - 9,394, 2.15%
     - 9,095, 2.08%
   * - Power at TT, IR drop (estimates)
     - 193.0 mW, 0.90%
     - 192.6 mW, 0.90%

Passed: placement, grid, macros, power, IR, routing, DRC, LVS, parasitics,
corners, size (203,304 synthesized cells, 189,090 as the check counts
them), structure, equiv, rtl (only its pending row failed it), crossings,
gatesim (22 of 22), sdc (23 of 23), constrained (19 of 19) and
exceptions (3 of 3); antenna was not applicable. The function checks
(lock, design, bench, coverage, mutants) were not run here; CI runs them.

The own scan-shift check first stopped on its own time-out: Verilator's
build of the 39,807 simulated instances took over 1,800 s with two jobs
beside the sign-off runs. Run again with six jobs and a time-out of
3,600 s once DRC had finished (13 minutes), it passed:

.. code-block:: text

   SHIFT PASS 3562 shifts
   scan shift: PASS, chain lengths 3530, 3530, 3530, 3530, 3530, 3530, 3530, 3529, 81

``make check-scan-shift`` now gives the tool 3,600 s.

A second try of the same stage with a step that moves each tie cell with
one standard-cell load farther than 20 um onto its load (flow/eco.tcl, run
up to legalization, not routed): it moved ``ce_ready_port``'s TIEHI by
192.9 um (and, before macro loads were left out, eight ties of the noise
SRAM by 33 to 37 um), and incremental legalization placed them with 16
cells moved in all. The transition of the tie's net can only be read once
it is routed again.
