route-6: the tree with two port branches, on the CI placement of commit a23ee89
================================================================================

Synthesis, floorplan and placement are those of route-5 (the clean-clone
CI run of commit a23ee89: placed +3.0 ps, TNS 0, 53.17% utilization),
copied to a work folder of their own. ``make cts``, ``make grt`` and the
later stages ran from the flow files of commit 6c1880c, eight threads: the
port registers on two branches (``clk_ports_west``, ``clk_ports``), the
branch depth check, and the SRAM clock pins' setup uncertainty of commit
93a4945, which route-4 lacked.

Clock tree
----------

.. code-block:: text

   [INFO FLW-0951] clk split: 2 gates on the pin's net, 6620 flops on clk_free, 409 port registers on clk_ports_west and 77 on clk_ports, 12 SRAMs on clk_sram.
   [INFO CTS-0010]  Clock net "clk_ports" has 77 sinks.
   [INFO CTS-0010]  Clock net "clk_ports_west" has 409 sinks.

Branch depth (``4_cts_depth.rpt``): free 6 to 9 levels, ports 3 to 5,
ports_west 3 to 5, the fetch gate 3, the lane gate 6. Balance
(``4_cts_balance.rpt``) in three rounds: 6 buffers on clk_free, 3 on the
lane gate, 12 on clk_ports, 4 on clk_ports_west, then 2 on the SRAMs, which
had come 83.0 ps early at FF:

.. code-block:: text

   round 3 ports                                        77 sinks  SS   573.1 ps  FF   335.5 ps  padded 12
   round 3 ports_west                                  409 sinks  SS   568.1 ps  FF   332.7 ps  padded 4
   round 3 u_lane_clock_gate/u_icg                   19949 sinks  SS   561.7 ps  FF   326.4 ps  padded 3
   round 3 flops target SS 561.1 ps, mean FF 329.1 ps; SRAMs 53.7 ps early at FF
   round 3 balanced

The branch means lie 100 ps under route-4's (561.1 against 661.5 ps at
SS). Repair after the tree, at both corners on the re-read SDC:

.. code-block:: text

   [INFO RSZ-0094] Found 722 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 7720 hold buffers.
   worst slack max -9.8
   worst slack min -4.3
   tns max -54.5

(route-5 on the same placement: -220.6 and -150.3 ps after 9,132 hold
buffers; route-4's cts-5: -4.1 and -27.7 ps after 6,600.) The stage took
29 minutes, 21.5 of them in repair.

Global routing
--------------

No overflow, 21.85% use, 1,754,160 um of wire. Repair at both corners on
global-route parasitics: 501 buffers on 227 nets for slew, then setup from
-41.1 ps to -9.8 ps (14 endpoints, TNS -34.1 ps, all on the sums SRAMs'
write data), then 497 hold buffers (-1.8 ps against the 10 ps hold margin
at ``bank_write_data[342]``). The stage took 62 minutes, 41 of them in the
setup repair of the sums' write data, which route-4 repaired without the
27 ps of setup uncertainty at the SRAM pins (route-4's global route:
+0.03 ps and 515 hold buffers, 31 minutes).

.. code-block:: text

       final |     390 |     379 |      204 |      3 |   138 |    -0.0% |   -9.842 |      -34.1 |      -59.8 |     14 | u_reducer/u_sums_0/u_macro/wd_in[38]
       final |       0 |     497 |            0 |    +0.1% |  -1.757 |  -5.415 | u_ingress/bank_write_data[342]$_DFF_P_/D

Detailed routing started from this database with no overflow and setup
within 10 ps.

Detailed routing
----------------

Eight threads, with a 40 GB swap file: clean after seven iterations, 2 h 01
min for the step (detailed routing 1 h 48 min, pin access 9 min), peak
47.7 GB resident (route-4: five iterations, 1 h 23 min of detailed routing).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54648.
   [INFO DRT-0199]   Number of violations = 5738.
   [INFO DRT-0199]   Number of violations = 3488.
   [INFO DRT-0199]   Number of violations = 72.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 9.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.

Final and sign-off
------------------

``make final`` took 10 minutes. The sign-off command ran on its final
database in groups side by side, each with its own ``--out`` and
``--record`` (``-D work=`` the run's folder; ``-j`` 6 for timing, 3, 2, 2 and
1 for layout, decks, logic and gatesim):

- logic: equiv, structure, crossings passed; size open (188,670 cells as
  counted, 202,768 synthesized); rtl open, 5,261 of 28,049 registers differ,
  572 RTL and 402 netlist registers without partner (route-4: 5,260).
- decks: LVS passed (7 of 7, metal traced to the cells' pins).
- layout: placement, power, grid passed (routing, IR and DRC see below).
- gatesim: 22 of 22 passed. Its ``record`` item failed with ``the checks
  that ran gave no figure``, since gatesim has none to record.

Own checks (``make own-checks`` on the final database):

.. code-block:: text

   PASS SLVT share: 27853 of 236727 standard cells, 11.77%, limit 35%
   PASS hold buffers: 2933 cells, 213.8 um2, 0.68% of the standard-cell area, limit 8%
   PASS outline: die (0.000, 0.000) to (240.300, 359.640), 240.300 x 359.640 um, core (1.080, 1.080) to (239.220, 358.560), 238.140 x 357.480 um
   FAIL SS clock transition: worst 121.0 ps at clkbuf_leaf_10_clk_free/A, 411 of 33331 pins on 1810 clock nets over the limit of 60 ps
   FAIL SS skew: 127.2 ps over 28216 flops, limit 50 ps
   FAIL SS port register skew: 127.2 ps over 492 port registers (mean 503.9 ps), limit 50 ps
   FAIL FF clock transition: worst 113.1 ps at clkbuf_leaf_10_clk_free/A, 91 of 33331 pins on 1810 clock nets over the limit of 60 ps
   FAIL FF skew: 81.8 ps over 28216 flops, limit 50 ps
   PASS FF SRAM offset: SRAMs arrive 56.5 ps before the flops (mean 252.0 ps over 12 SRAMs, range 215.4 to 287.6), limit at least 45 ps
   FAIL SS SRAM and bus transition: 169 nets to SRAM inputs and 0 broadcast bus nets over 90 ps, which the base must repair itself
   PASS FF SRAM hold: 0 of 1448 timed SRAM inputs with negative slack, worst 35.5 ps at u_store/u_bank_a_matrix_0/u_macro/wd_in[64] (16 untimed, clock pins left out)
   PASS ECO budget: 214 nets over 90 ps and 44 hold endpoints at 10 ps make 258, budget 1500
   PASS reset X: 0 X, Z or non-low outputs in 15512 checks over 1383 clk cycles, limit 0 with at least 1200 cycles (ce_ready high in 1297 cycles, 3 of 3 register reads acknowledged)
   FAIL utilization: 54.89% of the core (cells, taps and macros), target 53% +/- 1.5

Scan shift passed on every chain (3,526 to 3,527 flops, and 81 on
ctrl_clk). Areas: standard cells 31,663.3 um2 (236,727), taps 321.8 um2
(11,035), fill and decap 34,454.7 um2.

The port-register skew's two ends, from scripts/clock_paths.tcl at SS on
the final database and its SPEF: the earliest are ``ce_data`` capture flops
on ``clknet_leaf_0_clk_ports_west`` (507 ps), the latest is the reset
synchronizer's last stage ``u_rst_sync/stage_2`` (640 ps), a port register
more than 30 um from the west edge and so on the east branch
``clk_ports``, behind two wire repeaters that its long leaf wire got. The
west threshold of flow/cts_pre.tcl sorts that one register badly; a split
by distance to each branch's centre would not.

The timing group (4,188 s) and the layout and decks groups finished:

.. code-block:: text

   OPEN  slack        42 of 45 items passed, 2036 s
           fail setup/func/SS: -0.023579 ns (at least 0), ce_data[273] to u_ingress/bank_write_data[273]$_DFF_P_/D; 268 of 58041 endpoints miss, by 2.902 ns in all
           fail hold/func/FF: -0.003485 ns (at least 0), u_ingress/bank_write_data[223]$_DFF_P_/QN to gen_lane[1].u_lane/u_rotator.sum_1[7]$_DFF_P_/SI; 3 of 58039 endpoints miss
   OPEN  clocks       11 of 16 items passed, 4188 s
           fail port_skew/func/SS/clk: 0.097436 ns (at most 0.04521), u_rst_sync/stage_2$_DFF_PN0_/CLK at 0.6029, mean 0.5055; 6 of 499 port registers over
           fail slew/func/TT: 96.171 ps (at most 60), u_ingress/bank_write_data[125]$_DFF_P_/CLK; 57 of 28299 pins over
   OPEN  electrical   7 of 13 items passed, 2029 s
   PASS  constrained, exceptions, sdc, parasitics, corners
   PASS  routing      5 of 5 items passed, 3411 s
   PASS  drc          3 of 3 items passed, 3507 s
   PASS  lvs          7 of 7 items passed, 389 s
   figures: ... power_mw=181.44

The worst setup path: ``ce_data[273]`` through seven hold buffers (190 ps
at SS) into its capture flop, which clocks at 463 ps against 544 ps at the
reference pin of the input delays. The decks group's record item failed
like gatesim's (no figure of its own to record).

Whole sign-off run
------------------

``make signoff FLOW_WORK=<route-6's folder> SIGNOFF_ARGS='-j 8 --record'``
in a clean clone of commit 3d73988, with an empty HOME. Every flow stage's
stamp matched the clone's content hashes, so the flow was not run again and
the command went straight to the full ``signoff run`` on route-6's final
database (2 h 13 min at eight cores, beside other runs), then to the own
checks. The verdict:

.. code-block:: text

   SIGNOFF OPEN luffing_pmi (not signed off): 22 passed; open: size, rtl, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures equal the group runs' (setup -23.6 ps, 268 endpoints; hold
-3.5 ps; 99 pins over 120 ps at SS; port-register skew 97.4 ps at SS;
rtl 5,261 of 28,049 registers; 188,670 cells counted), and it wrote
runs/signoff.csv with 20 figures, the bench's among them. The record check
was not applicable in this run, since it records rather than compares; the
group runs' record items that failed for lack of a figure do not arise in a
whole run. The lock check was not applicable either: the clone did not
stand beside the locked limits, so this run compared nothing against them.
