cts-8: clock transition at the leaves
=====================================

Route-7's clock pins reached 120.7 ps of transition at SS on the routed
wires (394 pins over 60 ps, scripts/check_clock.py) and 94.2 ps at TT in
sign-off's clocks check. We listed every clock net of route-7's final
database with its worst pin transition at SS (6_final.spef) to see where
the tail sits:

.. code-block:: text

   net                              sinks  worst (ps)  HPWL (um)  driver
   clknet_5_5__leaf_clk_free            9      120.7      166.5  BUFx12f
   clknet_leaf_4_clk_ports_west        38       99.8      158.8  BUFx12f
   clknet_4_2_0_lane_clk                8       97.2       75.3  BUFx12f
   clknet_3_5_0_u_store/fetch_clk       8       92.8      126.6  BUFx12f
   clknet_5_13__leaf_clk_free          19       82.5       51.2  BUFx12f
   clk_sram                             2       81.4      188.1  BUFx12f

Three kinds of net carry it. The bottom nets of the ungated flops' H-tree
reach sparse clusters 130 to 170 um apart. The leaves of the ``ce_data``
capture column hold up to 41 flops along 130 to 160 um, since the tree
builder clusters that branch by the buffer's maximum load and not by
distance. Inner levels drive eight BUFx12f inputs over 60 to 85 um. The
repair after the tree adds repeaters only on wires over 100 um, and the
buffers every 60 um split none of these.

Trials
------

Scratch runs of the tree step on route-7's placement (ORFS's do-4_1_cts in
/var/cache, the project's tree hooks up to the wire repair, then the
transition of every clock pin on estimated wires at SS, before the branch
balance):

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffer distance (um)
     - Flop clusters
     - Wire repair (um)
     - Pins over 60 ps
     - Worst (ps)
   * - route-7's settings
     - 60
     - tool's choice (10 to 30 within 50 um)
     - 100
     - 444 of 31,494
     - 132.0
   * - A
     - 30
     - 10 within 30 um
     - 100
     - 205 of 32,049
     - 118.2
   * - B
     - 45
     - 15 within 40 um
     - 100
     - 297 of 30,756
     - 112.2
   * - C
     - 20
     - 10 within 30 um
     - 100
     - 251 of 32,174
     - 131.3
   * - D
     - 30
     - 10 within 30 um
     - 60
     - 147 of 32,086
     - 77.2

Trial D went into the flow (commit f0605d6). Its repeaters deepen some
leaves of the ungated flops: that branch spread from 10 to 15 levels on the
new placement (39 of 6,620 sinks at 15), and the tree stage's depth guard,
then at four levels, stopped the run (FLW-0975). The guard now allows six
(commit d6b58db). The insertion delay of the lanes' branch rose from about
525 to 604 ps at SS before the balance, since the buffers every 30 um add
levels.

Not checked here: the figures are on estimated wires, before the branch
balance and before routing, so they rank the settings but don't predict
the routed transition. The skew that the deeper leaves bring shows only on
the routed design (run route-8).
