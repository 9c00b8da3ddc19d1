place-2: first placement at six lanes
=====================================

The flow ran at LANES = 6 on the RTL of commit d4c23f8 (214,838 cells at
synthesis), with the routability and timing modes of global placement, 8
threads. Global placement took 48 minutes (2,906 s), of which the
routability mode took most: it ran 27 rounds of inflation, each reverting to a
snapshot, with the weighted congestion estimate stuck near 1.17.

From the placed database (SS, ideal clocks, scan flops in, estimated wires):

.. code-block:: text

   worst slack max -556.0
   tns max -42881.5
   Startpoint: u_ingress/bank_write_data[407]$_DFF_P_
   Endpoint: u_ingress/ce_ready_flop$_SDFF_PN0_
     ... 20 wire buffers (wire114705 ... wire114685), 610 ps ...
                            -556.0   slack (VIOLATED)

Diagnosis: no lane path missed. Grouping the 3,000 worst endpoints by start
and end unit left four causes:

- The capture flop of the link's first flag (``link_data[407]``) drives both
  the SRAM write data and the framing logic behind ``ce_ready`` and the store's
  bank enables. Placement put it between the west pins and the SRAMs, so every
  framing path crossed the die twice (-556 to -104 ps, 90 endpoints).
- Each chain's last flop drives its ``scan_out`` pin at the south end of the
  west strip from wherever its stripe ends (-310 and -222 ps).
- The placement hook had moved the core reset synchronizer next to
  ``ce_ready``, so its tree reached ``rpt_valid`` on the east edge and the
  register shadow set late (-228 and -139 ps, 273 endpoints).
- The link inputs themselves met their budget (215 ps of slack on
  ``ce_valid``) and the farthest link flop sat 6.5 um from its pin.

Fixes for the next run: the framing logic reads its own reset copy of the
header bits (commit a5346fe); the functional mode leaves ``scan_out`` out,
since nothing samples it while ``scan_en`` is 0, and the shift mode keeps its
budget; the reset synchronizer stays where the placer puts it.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-2
   * - Standard cells after placement
     - 231,953 (30,763 um2), SLVT 17.1%
   * - Core
     - 240.840 x 361.260 um
   * - Utilization after placement
     - 52.68% (target 53%)
   * - Worst setup slack at SS
     - -556.0 ps
   * - Total negative slack
     - -42.9 ns
   * - Scan chains
     - 8 on clk of 3,286 to 3,287 flops, 1 on ctrl_clk of 81
   * - check_floorplan.py
     - all passed

The clock tree of this database is the subject of run cts-1.
