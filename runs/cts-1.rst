cts-1: clock tree trials on place-2
===================================

The placed database of place-2 went through the flow's clock tree step with
the stock settings (CTS_BUF_DISTANCE = 60, clock wires estimated on M5). The
tree report at SS:

.. code-block:: text

   Clock clk   385.0 (SRAM u_store/u_bank_b_matrix_0)   856.3 (u_store/write_data[218])   471.3 skew
   Clock clk   802.4 source u_rst_sync/stage_2  -353.8 target u_lane_clock_gate/u_icg   452.2 setup skew

   Clock net "clk" for macros has 14 sinks.
   Clock net "clk_regs" for registers has 6327 sinks.
   Clock net "u_store/fetch_clk" has 1161 sinks.
   Clock net "lane_clk" has 18809 sinks.

Hold repair after the tree then stalled at -146 ps on the link capture flops
(6,300 buffers, no progress over 4,000 iterations), and the run was stopped.

Diagnosis: the tree builder put the two clock gates with the 12 SRAMs on a
macro tree, 13 to 20 buffers deep, and padded the register tree to match, up
to 28 buffers. The same step was then run alone on the database with
variants, each clock pin's arrival traced to its branch (SS, estimated
wires, late arrival, ps):

.. list-table::
   :header-rows: 1

   * - Variant
     - Lane flops (mean)
     - Ungated flops (mean)
     - Fetch flops (mean)
     - SRAMs (min to max)
     - Gates (depth)
   * - Stock
     - 745
     - 769
     - 757
     - 669 to 779
     - 13 to 20
   * - -balance_levels
     - 745
     - 769
     - 757
     - 669 to 779
     - 13 to 20
   * - -no_insertion_delay
     - 823
     - 457
     - 660
     - 489 to 651
     - 13
   * - Gates on the pin's net, flops and SRAMs on clk_free
     - 536
     - 550
     - 361
     - 487 to 536
     - 7 to 8
   * - Same, eight buffers in front of the fetch gate, SRAMs moved up two buffers
     - 577
     - 528
     - 543
     - 683 to 849
     - 9 to 12

The flow now builds the last structure without the SRAM move
(flow/cts_pre.tcl): the clock gates stay on the clock pin's net, the ungated
flops and SRAMs get a root buffer of their own, and the fetch gate gets eight
delay buffers. Moving an SRAM's clock pin up its branch made it later, not
earlier, through the longer wire, so the SRAMs arrive only about 45 ps before
the flops at SS, which is short of the plan's 45 ps at FF. The figures above
are from estimated wires with the slow corner alone; the fast corner was not
measured in these trials.

The own clock check (scripts/check_clock.py) on the routed-flow tree of run
route-1, which used this structure with BUFx24 buffers throughout:

.. code-block:: text

   FAIL SS clock transition: worst 403.1 ps at clkbuf_leaf_364_clk_free_regs/A, 248 of 31142 pins over 60 ps
   PASS SS insertion delay: min 504.2, mean 576.5, max 720.9 ps at 26297 flops of clk
   FAIL SS skew: 216.7 ps over 26297 flops, limit 50 ps
   PASS SS SRAM offset: SRAMs arrive 78.9 ps before the flops
   FAIL FF skew: 227.9 ps over 26297 flops, limit 50 ps
   FAIL FF SRAM offset: SRAMs arrive 36.3 ps before the flops, limit at least 45 ps

Two kinds of leaf net carried the worst transitions: one leaf buffer drove
four SRAMs spread over 110 um of the south row (229 ps), and the last H-tree
level of the ungated tree drove ten leaf buffers over about 120 um (180 ps).
A buffer list of BUFx12f alone, or 20 and 30 um between buffers, did not
change either. A macro cluster size of one crashed the tree builder. Keeping
macro clusters to 40 um and repeating clock wires every 50 um afterwards
(repair_clock_nets) left no clock pin over 85 ps at SS (estimated wires),
with lane, ungated and fetch flops at means of 604, 535 and 563 ps and the
SRAMs at 487 to 540 ps. The flow now does both. The 60 ps clock limit was
not measured on that trial.
