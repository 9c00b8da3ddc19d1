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
