synth-3: flattening inside the units
====================================

The RTL of commit 2cb204c was synthesized at LANES = 6 with the flow settings
of that commit and then with one setting changed at a time, each run in a work
folder of its own. No RTL was changed, so every figure below comes from the
RTL of 2cb204c. The settings of that commit keep every module as a hierarchy
of its own (``SYNTH_MINIMUM_KEEP_SIZE = 0``), 98 modules in all, and ABC maps
each of them separately. They gave 222,563 cells, the count of place-4.

Where the cells go
------------------

In the netlist of those settings the flops, inverters and buffers make up 29%
of the cells:

- 27,704 flops (DFFHQNx1). 14,491 of them have a load enable, and each of
  these gets a multiplexer in front, because the library has no enable flop.
- 20,690 inverters. 13,092 of them sit on a flop's QN output, since the flop
  has no Q output, and 3,429 of those lie between two flops with no logic.
- 15,644 buffers. The speed script's ``buffer -c`` limits every node to ten
  loads whatever its slack. In the committed netlist 11,954 of the 14,004
  buffers drive exactly ten loads. The sign-off's size check leaves buffers
  out of its count.
- ``SYNTH_INSBUF`` adds 115 buffers on feedthroughs.

The SOP balancing of the speed script is not what makes the count, because
the area script, which has none, gave 18% more cells. Its ``map`` after
``dch`` left 38,976 inverters and 110,038 inverting gates (NAND, NOR, AOI, OAI)
against 20,690 and 39,994 from the speed script.

Trials
------

Each trial changed one setting against the baseline, except trials 5 and 6,
which changed the carry map on top of trial 4. The Brent-Kung trial moved
``-noabc`` from ``SYNTH_ARGS`` to ``SYNTH_OPERATIONS_ARGS``, because ORFS adds
its Kogge-Stone map only while that variable is empty.

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Cells
     - Area (um2)
   * - 1
     - settings of 2cb204c (speed script, Kogge-Stone carries, every module kept)
     - 222,563
     - 27,835.0
   * - 2
     - ``ABC_AREA = 1``
     - 262,000
     - 30,832.9
   * - 3
     - ``SYNTH_INSBUF = 0``
     - 222,448
     - 27,826.6
   * - 4
     - units, lanes, SINR units, SRAM wrappers, clock gates and synchronizers
       kept (36 modules), the modules inside them flattened
     - 199,364
     - 25,268.6
   * - 5
     - trial 4 with Yosys's Brent-Kung carries
     - 198,993
     - 25,248.8
   * - 6
     - trial 4 with ``-extra-map +/choices/sklansky.v``
     - 197,240
     - 25,058.3

ORFS accepts ``SYNTH_INSBUF = 0`` for this design (OpenROAD read the netlist
with its 46 assign statements), but the saving is 0.05% and the setting stays
at its default. Flattening saved 10.4% of the cells, because a kept boundary
stops constants and unused bits, and ABC maps each kept module on its own with
an assumed load on every output. The reducer went from 28,376 to 23,659 cells
and a lane with its SINR unit from about 29,100 to about 26,000.

The carry map changes little. Sklansky saved 1.1% but left more endpoints near
the limit (below), so the committed settings keep the stock Kogge-Stone map.
Commit 2a97995 sets trial 4, and its synthesis gave the same netlist as the
trial apart from source paths.

A few questions were settled on single units in a small Yosys replica of the
flow's synthesis step, not in the flow:

- Flattening a SINR unit into its lane saved a further 0.8% of that lane,
  which does not pay for losing the unit in the cell count.
- Mapping each flop with the inverter on its D pin, so that QN carries the
  true value, gave 5% more cells in a SINR unit, and the inverters did not
  fall in number.
- Booth multipliers (``-booth``) gave 3.4% more cells in a SINR unit and 0.2%
  more in a lane.

The RTL holds no duplicate or constant registers worth an edit. A full
flattening in Yosys before mapping, with a SAT search for constant flops,
removes only 57 of the 18,907 register bits outside memories, so the kept
boundaries hide almost nothing, and no RTL was changed.

Timing of the synthesized netlists
----------------------------------

Each netlist was read into OpenROAD with the SS libraries of the flow,
``1_synth.odb`` and ``1_synth.sdc``, without wires, so the slack compares
logic depth and the sizes that ABC chose:

.. code-block:: text

   trial 1  worst slack max -156.2  tns max -156.2
   trial 2  worst slack max -100.8  tns max -100.8
   trial 4  worst slack max  -76.8  tns max  -76.8
   trial 5  worst slack max  -67.7  tns max  -67.7
   trial 6  worst slack max  -92.0  tns max  -92.0

Trial 3 was not timed. In every other netlist the only failing endpoint is
``ce_ready`` from the core reset synchronizer, the path that place-4 also found. The internal paths (between
flops and SRAMs, with the reset synchronizer left out) all meet:

.. list-table::
   :header-rows: 1

   * - Trial
     - Worst internal slack (ps)
     - Worst internal path
     - Endpoints below 200 ps, all paths
   * - 1, speed script
     - 109.1
     - SINR ``left_imag_1`` to ``lower_2``
     - 510
   * - 2, area script
     - 164.7
     - SINR ``determinant_12`` to the logarithm
     - 62
   * - 4, committed
     - 76.5
     - SINR ``left_real_1`` to ``upper_2``
     - 885
   * - 5, Brent-Kung
     - 90.7
     - SINR ``right_imag_1`` to ``upper_2``
     - 710
   * - 6, Sklansky
     - 58.9
     - column output to SINR ``square_1``
     - 1,219

The area script is larger but not slower here. With flattening the worst
internal slack drops from 109.1 to 76.5 ps, in the SINR products both times,
and still meets before wires.

Committed netlist by unit
-------------------------

From the flow's cell-count step, commit 2a97995:

.. code-block:: text

   unit                                cells   area_um2
   gen_lane[0].u_lane                  15715     1955.7
   gen_lane[0].u_lane/u_sinr           10331     1313.6
   gen_lane[1].u_lane                  15940     1983.1
   gen_lane[1].u_lane/u_sinr           10285     1303.9
   gen_lane[2].u_lane                  15780     1959.3
   gen_lane[2].u_lane/u_sinr           10708     1350.4
   gen_lane[3].u_lane                  16151     2004.9
   gen_lane[3].u_lane/u_sinr           10285     1303.9
   gen_lane[4].u_lane                  14287     1857.4
   gen_lane[4].u_lane/u_sinr           10285     1303.9
   gen_lane[5].u_lane                  14002     1836.8
   gen_lane[5].u_lane/u_sinr           10344     1314.0
   u_codeword                            199       22.4
   u_ingress                            2759      378.0
   u_reducer                           23659     2987.3
   u_regs                               9289     1176.8
   u_store                             9314     1213.3
   standard cells                     199364    25268.6

The size limit of 150,000 synthesized cells is not met. The sign-off's size
check, run alone on each netlist, leaves buffers and ties out of the count:

.. code-block:: text

   settings of 2cb204c  fail cells: 2.0687e+05 cells (at most 1.5e+05), buffers and ties aside
   commit 2a97995       fail cells: 1.8535e+05 cells (at most 1.5e+05), buffers and ties aside

By that count the committed netlist is 1.24 times the limit. The six lanes
with their SINR units come to 143,602 cells without buffers, and the rest of
the block to 41,747, so with the lanes as they are the other units would have
to fit in about 6,400 cells.
The 10,007 inverters on QN outputs and the multiplexers of the 14,387 enabled
flops remain, and no ORFS setting removes them. Clock gating of the enabled
registers would remove the multiplexers, but the flow leaves the ICG cells out
of synthesis and its clock tree step expects exactly two gates.

The synthesized instance names that the floorplan, pin, scan, clock tree and
floorplan-check scripts look for (the twelve SRAMs, the reset synchronizer
flops, the framing copy, both clock gates and the synchronizer first stages)
were found unchanged in the committed ``1_synth.odb``, and the early sign-off
on its netlist passed the lock, exceptions, constrained and sdc checks. The
flow was not run
past synthesis, so the placement timing of this netlist, the size of the core
that the floorplan draws from its smaller area, and the repair buffers of
placement are not known. The testbench was not run, since no RTL changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - settings of 2cb204c
     - committed (2a97995)
   * - Cells
     - 222,563
     - 199,364
   * - Standard-cell area (um2)
     - 27,835.0
     - 25,268.6
   * - Cells by the sign-off size check (buffers and ties aside)
     - about 206,870
     - about 185,350
   * - Flops
     - 27,704
     - 27,531
   * - Worst internal slack at SS, no wires (ps)
     - 109.1
     - 76.5
   * - Size limit of 150,000 cells
     - not met
     - not met
