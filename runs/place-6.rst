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
