place-7: placement repair, chain ends and the ready port flop
==============================================================

The RTL and flow of commit 5bb10d9 from synthesis through detailed
placement, in build/flow, eight threads. What changed against place-6:

- RTL: the ready flop kept twice in ``pmi_ingress`` (``ready_state`` among
  the logic, ``ce_ready_port`` at the pin, cleared asynchronously by the core
  reset, with no gate in front of ``ce_ready``); the sums SRAMs' read data
  registered before the adder.
- Flow: constraints/luffing_pmi_flow.sdc (functional mode with ``scan_en``
  and ``test_mode`` free), each scan chain ending on its flop nearest its
  ``scan_out`` pin, and setup repair after detailed placement
  (flow/detail_place.tcl).

Synthesis gave 199,760 cells, 25,340.0 um2 of standard cells (place-6:
199,364). The scan swap kept five flops with their asynchronous reset (the
four reset synchronizer flops and ``ce_ready_port``). Stage times: synthesis
about 8 minutes, floorplan under 2, global placement 13 min 45 s, resize
1 min 51 s, detailed placement with the new repair 7 min 27 s.

The repair after detailed placement, at SS with wires estimated from
placement and ideal clocks:

.. code-block:: text

   [INFO RSZ-0094] Found 316 endpoints with setup violations.
          0* | ... | -200.709 |  -2008.6 |  -9963.4 | 316 | scan_out[7]
         10* | ... |  -72.771 |  -1657.4 |  -9628.8 | 316 | u_reducer/u_sums_3/u_macro/wd_in[35]
       final | ... |    0.236 |      0.0 |      0.0 |   0 | u_reducer/u_sums_3/u_macro/wd_in[35]

and after the detailed placement that legalizes the repair
(reports 3_place_timing.rpt):

.. code-block:: text

   worst slack max -2.3
   tns max -5.9
   u_ingress/subband_counts[0][75] -> scan_out[6]   -2.3 ps (15 repeaters)

.. list-table::
   :header-rows: 1

   * - Figure
     - place-6
     - place-7
   * - Worst setup slack after placement (ps)
     - -243.6
     - -2.3
   * - TNS (ps)
     - -4,203
     - -5.9
   * - Ready loop, reset to ``ce_ready``
     - -240.4, -191.4
     - met (the reset reaches the port flop's clear pin with 365.7 ps of
       recovery slack)

The floorplan check (scripts/check_floorplan.py, after its scan rule took the
``ce_ready`` port flop as a plain flop) passed every item: utilization 53.25%,
core 236.790 x 355.320 um (1.501), 12 macros as drawn, 579 ports on their
edges, chains of 3,442 to 3,443 flops and 81.

What this placement showed
--------------------------

The worst path after repair left the chain ends, but two SRAM-side paths lie
close behind:

- Into the sums SRAMs' write pins, 2.0 ps short in OpenSTA after placement:
  ``write_old`` -> a 17-bit ripple of MAJ cells (about 500 ps) -> saturation
  -> 100 um of buffered bus to all four sums SRAMs, which stand 270 um apart
  (two in the north row, two in the south). The SRAMs' planned early clock
  takes another 100 ps or so at SS. Commit 6f09ac8 gives each SRAM its own
  read register, adder and saturation beside it; place-8 measures it.
- From the SRAMs' read data into ``write_old``: 351.1 ps of slack, so the
  read register took the read path out of the critical set.
- The chain ends are still long: chain 6 ends 15 repeaters from its pin, and
  the control clock's chain (``u_regs``) 32 repeaters, because every
  ``scan_out`` pin lies below the west strip. They meet the 40% budget after
  repair, with 2.3 ps short on one.

Clock tree trial on this placement (cts-2)
------------------------------------------

The tree of the flow at commit 0a1a331 (SRAMs and port registers on
branches of their own, flow/cts_balance.tcl, clock repeaters every 35 um)
was built on this database. The balance report of the first attempt:

.. code-block:: text

   round 1 free          5947 sinks  SS 647.6 ps  FF 371.4 ps
   round 1 sram            12 sinks  SS 400.4 ps  FF 234.0 ps
   round 1 ports          488 sinks  SS 581.8 ps  FF 337.3 ps
   round 1 fetch gate    1161 sinks  SS 580.7 ps  FF 327.0 ps
   round 1 lane gate    19948 sinks  SS 669.1 ps  FF 379.7 ps
   round 6 flops latest SS 728.8 ps, mean FF 409.2 ps; SRAMs 176.6 ps early at FF

Each round padded the flop branches against the latest one, and a padded
branch became the new latest, so the target moved up by about one buffer a
round and the SRAMs, which were handled only once the flops stood together,
were never padded. They arrived 176.6 ps early at FF and about 330 ps at SS,
and the repair after the tree opened at -520.9 ps on the SRAM write pins.
The run was stopped during that repair. The balance now fixes its target at
the first round and pads flops, port registers and SRAMs in the same rounds;
the second attempt on this database is run cts-3.
