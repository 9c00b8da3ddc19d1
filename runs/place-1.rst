place-1: first placement at eight lanes
=======================================

The flow ran synthesis, floorplan, scan swap, global placement (timing and
routability driven, 8 threads), scan stitching, repair and detailed placement
at LANES = 8 (255,240 cells at synthesis). Global placement alone took 66
minutes. The placed database was then checked by scripts/check_floorplan.py
and by ``signoff run --early``.

From the detailed placement report (SS, ideal clocks, 5% OCV, 27 ps setup
uncertainty, scan flops in):

.. code-block:: text

   Startpoint: gen_lane[1].u_lane/form_phases[6]$_DFF_P_
   Endpoint: gen_lane[1].u_lane/u_column/column_imag_1[9]$_DFF_P_
    ... 22 wire and placement buffers (wire96592 ... wire96302) ...
                            2076.0   data arrival time
                            -1242.5   slack (VIOLATED)
   worst slack max -1242.5
   tns max -107694.8
   Startpoint: ce_data[402] (input port clocked by clk)      -100.5 slack
   Startpoint: u_ingress/ce_ready_flop$_SDFF_PN0_            -42.4 slack

Diagnosis: the worst paths run through the 4-port column former of a lane,
whose cells were spread over a large part of the 248 x 372 um core: the path
has about 700 ps of logic and over 1,300 ps of buffered wire. The lanes are
kept as hierarchy in synthesis but not grouped in placement, and the column
former's phase select, four-term sum and rounding sit in one stage. The link
input and ``ce_ready`` paths miss by 100 and 42 ps, so the capture flops are
not yet held to the west strip.

Fixes for the next run: split the column former into two stages, place each
lane in a region of its own along the middle band, and pull the ingress
capture flops and the ready flop into the west strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
   * - Core
     - 247.644 x 371.250 um
   * - Utilization after placement
     - 55.9% (target 53%)
   * - Worst setup slack at SS
     - -1,242.5 ps
   * - Total negative slack
     - -107.7 ns
   * - Scan chains
     - 8 on clk of 3,773 to 3,774 flops, 1 on ctrl_clk of 81
   * - check_floorplan.py
     - all passed but utilization
   * - Early sign-off (lock, placement taps, sdc, constrained, exceptions)
     - passed
