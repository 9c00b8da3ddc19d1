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
