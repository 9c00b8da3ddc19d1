place-8: an adder and read register for each sums SRAM
=========================================================

The RTL of commit 6f09ac8 (each sums SRAM with its own read register, adder
and saturation) with the placement flow of place-7, from synthesis through
detailed placement, in build/flow-b, eight threads.

Synthesis gave 202,643 cells, 25,747.7 um2 of standard cells, of which the
reducer holds 26,075 cells (place-7: 199,760 and 23,366).

The repair after detailed placement, at SS with wires estimated from
placement and ideal clocks:

.. code-block:: text

   0*    | ... | -235.588 | -1018.7 | -8025.0 | 211 | scan_out[7]
   final | ... |    0.119 |     0.0 |     0.0 |   0 | u_reducer/u_control.u_maximum.level_1_value[39]

and after the detailed placement that legalizes it (3_place_timing.rpt):

.. code-block:: text

   worst slack max -2.9
   tns max -23.9
   u_reducer/u_control.state[1] -> u_reducer/u_accumulators.totals[559]   -2.9 ps
   ce_data[407] -> u_ingress/first                                        +36.3 ps
   u_ingress/ce_ready_port -> ce_ready                                   +161.3 ps
   u_rst_sync/stage_2 -> u_ingress/ce_ready_port (recovery)              +303.3 ps

Placed timing is within the specification's 45 ps of the period: -2.9 ps worst,
with the ``ce_`` input paths (+36.3 ps) and ``ce_ready`` (+161.3 ps) inside
their budgets. The floorplan check passed every item (utilization 53.14%,
core 238.140 x 357.210 um, aspect 1.500, clk chains of 3,526 to 3,527
flops), and ``signoff run --early`` on this database passed lock, placement,
exceptions, constrained (19 of 19) and sdc (23 of 23), which also reads the
functional file with its case analysis now behind a condition.

The farthest link flop is 244.5 um from its pin (``u_ingress/link_subband[2]``,
which the flow leaves where the placer puts it, place-5).

The clock tree of this database is run cts-4 (runs/cts-3.rst). With the tree
built, the path from ``write_old`` to the sums SRAMs' write pins turned out
to hold a ripple of 16 MAJ cells per field (about 650 ps at SS); commit
1821d85 replaced it with a Kogge-Stone prefix (pmi_reducer_sum), whose
placement is place-9.
