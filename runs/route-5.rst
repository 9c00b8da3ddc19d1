route-5: a tree on the CI placement of commit a23ee89, stopped
==============================================================

The first run with the SRAM clock pins' setup uncertainty (commit 93a4945).
Synthesis, floorplan and placement are those of the clean-clone CI run of
commit a23ee89 (its build/flow copied to a work folder of its own); its
placement met at +3.0 ps, TNS 0, 53.17% utilization (route-4's: +1.0 ps).
``make cts`` and ``make grt`` then ran from the flow files of the same
commit, eight threads.

.. code-block:: text

   [INFO FLW-0974] Moved 1 sinks of 1 cloned clock roots to their branches' leaf nets.
   [INFO FLW-0965] Clock balance: 8 delay buffers
   round 2 flops target SS 614.9 ps, mean FF 355.8 ps; SRAMs 40.6 ps early at FF
   round 2 SRAMs later than the window, not moved
   [INFO RSZ-0094] Found 1517 endpoints with setup violations.
       final | ... | -220.616 | -1431.1 | -3491.6 | 67 | u_ingress/link_subband\[1\]$_SDFF_PN0_/D
   [INFO RSZ-0046] Found 4640 endpoints with hold violations.
       final | 3 | 9132 | 0 | +1.5% | -150.339 | -27141.031 | u_ingress/bank_write_data[384]$_DFF_P_/D
   worst slack max -220.7
   worst slack min -149.9

After the tree and its repair, the ``ce_`` input paths miss setup by
220.6 ps and hold by 150.3 ps at the ``ce_data`` capture flops, after 9,132
hold buffers (cts-5 of route-4: -4.1 and -27.7 ps after 6,600). The SRAMs
came out 40.6 ps early at FF, under the 45 ps aim, and the balance does not
move them earlier. The input delays that the SDC wrote after the tree count
from ``gen_lane[4].u_lane/window[0][95]$_DFFE_PP_/CLK``, a flop behind the
lane clock gate. flow/cts_post.tcl reads the SDC, and so sets the port
budgets, before flow/cts_balance.tcl pads the branch roots; that order is
the same as in route-4, so it does not by itself explain the change, and
the cause was not found before landing. Global routing was stopped during
pin access, since the tree's repair was far from met.

Cause (found from route-5's databases, next session)
----------------------------------------------------

``report_checks`` on route-5's ``4_cts.odb`` (both corners, placement
parasitics) shows the two ends of the port branch: ``link_subband[1]``
clocked at 353 ps at SS, 260 ps before the branch mean, and the
``ce_data`` capture flop ``bank_write_data[384]`` behind a chain of eleven
``wire`` and ``load_slew`` repeaters at 572 ps at FF, 190 ps after it. The
tree builder's log names the cause:

.. code-block:: text

   [INFO FLW-0951] clk split: ... 486 port registers on clk_ports, 12 SRAMs on clk_sram.
   [INFO CTS-0010]  Clock net "clk_ports" has 76 sinks.

(route-4's placement: ``has 486 sinks``). The 411 registers that it left out
are the west column of ``ce_data`` capture flops with ``link_valid``,
``ce_ready_port`` and the reset synchronizer's last stage; it left them on
one leaf of a three-level tree, and its wire repair chained 13 repeaters
down the 357 um column. A run of ``clock_tree_synthesis`` on ``clk_ports``
alone on the same placement again took 76; the same registers split into a
net for those within 30 um of the core's west edge and one for the rest
took 409 and 77, all of them. The builder's reason for leaving sinks out
is not reported, and its source is not on this machine.

Fix (flow/cts_pre.tcl, flow/cts_balance.tcl, flow/cts_post.tcl): the port
registers get two branches, ``clk_ports_west`` and ``clk_ports``, both
balanced to the flops' arrival; after the tree, a branch whose sinks lie
more than four buffer levels apart stops the run (FLW-0975). On route-4's
tree every branch spreads at most three levels; on route-5's the check
stops with ``Clock branch ports spreads from 2 to 14 levels``.
