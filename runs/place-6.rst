place-6: the link valid flop left to the placer
===============================================

The flow of commit 24b84b4 (flow/place.tcl leaving ``u_ingress/link_valid``
where global placement puts it) placed the netlist of synth-3 again. The
floorplan check passed as in place-5 (utilization 53.12%, aspect 1.499,
nine chains of 3,431 to 3,432 flops and 81). After detailed placement, at SS
with estimated wires:

.. code-block:: text

   worst slack max -243.6
   tns max -4203.4
   GROUP     1   -243.6 u_ingress/subband_counts[][] -> scan_out[]
   GROUP     1   -240.4 u_ingress/ce_ready_flop -> u_ingress/ce_ready_flop
   GROUP     1   -203.0 u_reducer/pass_data[] -> scan_out[]
   GROUP     1   -191.4 u_rst_sync/stage_2 -> ce_ready
   GROUP    39    -74.5 u_reducer/u_sums_1/u_macro -> u_reducer/write_sum[]
   GROUP    17    -61.4 u_rst_sync/stage_2 -> u_regs/cfg_restriction[]
   GROUP     2    -28.1 gen_lane[].u_lane/u_sinr/determinant_12[] -> gen_lane[].u_lane/u_sinr/...

.. list-table::
   :header-rows: 1

   * - Figure
     - place-5
     - place-6
   * - Worst setup slack (ps)
     - -338.8
     - -243.6
   * - TNS (ps)
     - -178,705
     - -4,203
   * - Worst path
     - link valid to the bank enables
     - chain end to ``scan_out[7]``

The valid flop's fanout no longer misses. What is left is a handful of
endpoints: two chain ends far from their ``scan_out`` pins at the 40% budget,
the ready flop's own loop (the flop sits at its west pin while the bank
state that decides the next ready now lies nearer the middle), the core
reset synchronizer to the ``ce_ready`` gate and to some register enables,
and one SRAM read into the reducer's sum register. These are left to the
repair after the clock tree.

The clock tree of the committed settings was then built on this placement,
and the flow repaired setup and hold at both corners after it (2,251 s):

.. code-block:: text

   [INFO RSZ-0094] Found 592 endpoints with setup violations.
       final |  56 | 1360 |  6 | 0 | 30 | -0.0% | -84.386 | -524.0 | -1819.9 | 96 | ce_ready
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3862 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 9275 hold buffers.
   worst slack max -84.6
   worst slack min -28.5
   tns max -1815.8

Before the hold repair the worst hold miss was -172.6 ps at the ingress
capture flops, 35 ps worse than on place-4's placement: the same tree
reaches the west edge later still, and 9,275 hold buffers only bring it to
-28.5 ps. Setup misses by 85 ps at ``ce_ready`` and on 96 endpoints. The
tree, not repair, must bring the west-edge flops to the mean arrival before
this database is worth routing. Global routing of this database had started
when the work was landed and gives no figure.
