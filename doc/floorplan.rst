Luffing-PMI floorplan
=====================

The block is a 1.5:1 rectangle with its long edges west and east. The twelve
SRAM macros stand in a north row and a south row, each flush with its core
edge, and the standard cells fill the band between the rows and the free
stretches of the rows. Data enters on the west edge, flows east through the
store and the lanes, and leaves on the east edge. The scripts are
``flow/floorplan.tcl`` (outline and macros), ``flow/pins.tcl``,
``flow/pdn.tcl`` and ``flow/place.tcl``, all hooks of OpenROAD-flow-scripts,
and ``scripts/check_floorplan.py`` holds the placed database to the rules below.

Outline
-------

Utilization counts standard cells, taps and macros over the core, as the
flow and sign-off count it. ``floorplan.tcl`` measures the synthesized
netlist, adds the area that the scan swap brings right after the floorplan
(each DFFHQNx flop becomes the SDFHx flop of the same drive, 0.073 um2 more)
and an estimate of the taps, and sizes the core for 53% at a height to width
ratio of 1.5. The core height is a whole number of rows and the width a whole
number of sites. A margin of four rows (1.08 um) separates core and die.

The taps are estimated from the tapcell rule: a tap at both ends of every row
piece and one every 50 um inside the long rows of the middle band. Rows beside
the macros come in five pieces (the west strip, three channels and the stretch
between bank and sums).

Figures from run place-1 (RTL of LANES = 8):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells, synthesized
     - 31,459 um2
   * - Scan swap (30,272 flops)
     - 2,207 um2
   * - Taps, estimated (10,765)
     - 314 um2
   * - Macros (ten 256x128, two 256x32)
     - 14,747 um2
   * - Core for 53%
     - 247.644 x 371.250 um (91,938 um2)
   * - Die
     - 249.804 x 373.410 um
   * - After tapcell (11,380 taps)
     - 53.0%
   * - After placement
     - 55.9% (run place-1)

The plan's outline (about 166 by 249 um) assumed 7,000 um2 of cells. The
synthesized RTL is more than four times that, so the core grew with it and
the middle band is 199 um tall instead of 73 um.

Macros
------

Each row holds three pairs of macros. The two macros of a pair turn their pin
edges (all pins sit on the left edge of a fakeram, on M4) towards each other
across a channel, and the channel leads into the middle band. From the west:
a 15 um strip for the link's capture flops, then bank matrix 0 and 1 across
channel 1, back to back with matrix 2 and the noise macro across channel 2.
The sums pair (sums 0 and 1 in the north row, 2 and 3 in the south row)
stands flush with the east edge across channel 3, next to the reducer and the
east pins. The stretch between the bank and the sums pair is left to the
cells.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east, with orientation
   * - North (bank A)
     - matrix 0 MY, matrix 1 R0, matrix 2 MY, noise R0, sums 0 MY, sums 1 R0
   * - South (bank B)
     - matrix 0 R180, matrix 1 MX, matrix 2 R180, noise MX, sums 2 R180, sums 3 MX

The south row is the north row mirrored about the middle, so in both rows the
read-data pins (the lower half of a fakeram's pin column) face the band where
the broadcast register and the reducer take them. A channel must carry the
nets of two macros (534 pins) away on the vertical layers M3 and M5. With half
of those tracks counted on, since the power straps and the router's reserve
take the rest, that gives 21.9 um.

Every macro has a 2 um halo, inside which tapcell leaves no rows, and each
channel carries a soft placement blockage, so only the legalizer and the
repair buffers put cells there. Macros sit on the site and row grid and step
towards the middle by whole rows until their pins lie on M4 tracks, which
leaves them at most 1.9 um (less than the halo) from the core edge. They are
placed FIRM, so the flow's macro placer finds nothing left to place.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - ``ce_data[407:0]``, ``ce_valid``, ``ce_ready``, spread over the whole edge
   * - East
     - M4
     - ``ctrl_clk``, ``ctrl_rst_n``, ``reg_*``, then ``rpt_ready``, ``rpt_valid``, ``rpt_data[63:0]``, within the middle band
   * - South
     - M5
     - ``clk`` and ``rst_n`` at the opening between the south macros nearest the middle; ``scan_en``, ``test_mode``, ``scan_in[8:0]``, ``scan_out[8:0]`` below the west strip

Each ``ce_data`` bit is written into one word of bank A and the same word of
bank B, whose pins face the same channel. The bits run from north to south in
the order of the bank A pins they feed: macro by macro from west to east, and
down each macro's pin column, so the write bus keeps one order from the edge
to the macros. ``ce_valid`` and ``ce_ready`` sit in the middle of the edge.
On the east edge the sums macros block M4 over their height, so the pins keep
to the band.

After global placement, ``place.tcl`` moves every link port's buffer and the
ingress cells between it and its flop (the capture flops, and the ready flop
with its reset gate) next to the pin, and detailed placement legalizes them.
The framing copy of the first flag and subband and the link valid flop stay
where the placer put them, because their logic reaches the store's bank
enables and the registers.
The link leaves 289 ps inside the block (904 ps less the 588 ps budget and
27 ps of uncertainty), so the capture flops and the ready flop must stay
within reach of the west pins.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch (um)
   * - M1, M2
     - Rails on the rows
     - 0.018, 0.54
   * - M5
     - Straps, also over the macros
     - 0.12, 5.4
   * - M6
     - Straps
     - 0.288, 5.4
   * - M7
     - Top straps, the block's supply pins
     - 0.544, 10.8

The parent's grid lands on the M7 straps from above, so signals keep off
them and nothing is drawn on M8 or M9. Each SRAM joins the M5 straps that
cross it through its M4 supply pins. The M6 to M7 vias are placed at a cut
pitch of 0.078 um, because pdngen's default array puts them 34 nm apart where
the rule deck wants 45 nm.

Placement and congestion
------------------------

Global placement runs timing-driven at a target density of 0.60, without the
routability mode. In run place-3 the routability mode doubled the placement
time and gained nothing: the placement without it routed globally with no
overflow on any layer at 20.5% use, the busiest layers being M3 (42%) and M2
(31%). The heat map shows vertical bands of higher use in line with the SRAM
columns, where the SRAM pins meet the middle band. The broadcast bus (393
nets with their repeaters, 80,370 um of route guides) reaches at most a 97%
full routing cell and crosses no overflowed one. Every standard-cell and
macro pin has an access point. ``flow/congestion.tcl`` writes these figures
and the map for any placed database (``make congestion``).

The core reset synchronizer is left where the placer puts it, near the middle
of its fanout. Moved next to ``ce_ready``, as run place-2 did, its tree
reached ``rpt_valid`` on the east edge and the register shadow set up to
228 ps late.

Clock tree
----------

The clock gates hang on the clock pin's net. Beside the pin, the ungated
flops (``clk_free``) and the ``ce_`` capture flops in the column along the
west pins (``clk_ports_west``) get a root buffer and a tree of their own,
which the tree builder builds. The other port registers (the flops behind
the ``rpt_`` inputs and in front of every output, found through the timing
graph, at the east edge and beside the clock pin) join ``clk_free``. The
SRAMs get a clock that the tree builder does not touch: a root buffer in the
middle of the core and one buffer beside each row of six. The fetch gate
takes eight delay buffers in front of its clock pin. After the tree,
``flow/cts_post.tcl`` moves any sink of a root that the tree builder cloned
to the nearest leaf net of its own branch, puts a buffer beside the
``ctrl_clk`` pin (the constraints' BUFx2 at the port otherwise drives the
wire to the tree's root, about 50 um away) and puts repeaters on clock
wires over 60 um. ``flow/cts_slew.tcl`` then holds every clock net to 40 ps
of load transition at SS on the estimated wires, 20 ps under the 60 ps
clock transition to leave room for the routed wires: it swaps the net's
driver up BUFx12f, BUFx16f and BUFx24, which have the same input
capacitance, and splits the loads of a net still over into groups of at
most six under new BUFx24 buffers. The nets it mends are mostly the bottom
nets of the tree builder's H-trees, where one buffer drives up to 23 leaf
buffers. ``flow/cts_subtree.tcl`` then visits each flop branch from the
leaves up and puts delay buffers in front of any subtree whose latest flop
comes more than 15 ps before its latest sibling's, since the repeaters and
the splits make some subtrees late. Last, ``flow/cts_balance.tcl`` measures
each branch's mean clock arrival and puts delay buffers in front of the
early roots until the flop branches and the port registers arrive within
10 ps of the latest branch at SS and the SRAMs 36 to 46 ps before the flops
at FF. The tree builder places buffers every 30 um and clusters the flops by
ten within 30 um. Runs cts-1, cts-3, cts-4, cts-8, route-9 and route-13 give
the trials behind this. Clock wires are estimated on M5, and the router
keeps them to M4 to M7.

Checks
------

``scripts/check_floorplan.py`` reads the placed or the final database and
``flow/config.mk`` and fails on any miss, a missing file or a value it cannot
read: utilization within 1.5 points of the target, the aspect within 0.02, the
macro set and paths, halos of at least 2 um with no cell inside, macros FIRM
on the grid with pins on M4 tracks, each pin edge facing a channel blockage
and the read-data pins facing the band, every port on its edge and layer, the
nine scan chains traced from ``scan_in`` to ``scan_out`` (eight on clk of
equal length within 2%, one on ctrl_clk, every scan flop on one chain, none
ending on a synchronizer's first stage), routing layers M2 to M7 and nothing
above, and every supply pin on VDD or VSS with the supply pins on M7. CI
gives it the global placement (``--global-placement``): utilization is then
judged against the placed target, and the keep-outs and supply pins, which
need a legal placement, are printed as skipped.

Post-route repair
-----------------

The post-route repair stage fixes the last transition, setup and hold
violations on the routed design without a second full detailed route. It
reads ``5_route.odb`` and ``5_route.sdc`` (routed, fillers placed), writes
``5_4_eco.odb`` and ``5_4_eco.sdc``, and copies them over ``5_route.odb`` and
``5_route.sdc``, which the finishing stage reads. Every run first copies the
routed base back from ORFS's ``5_3_fillcell.odb`` and ``5_1_grt.sdc``, so a
second run never starts from its own result. ``flow/eco.tcl`` is the stage
and ``flow/eco.mk`` its make target ``eco``. A second stage, ``make vt``
(``flow/eco_vt.tcl``), then swaps cells on the routed wires to the next
faster threshold voltage where setup still misses, and to the next slower
where hold does, each swap kept only where the other side holds at the
cell's output; the footprint and pins stay, so nothing is routed again, and
its stamp stands apart so that a change to it leaves the closure's routing
standing (run route-11: 21 swaps, setup from -10.5 to +2.3 ps). The
finishing stage reads its result unless the flow runs with ``FLOW_ECO=0``;
both stages fail above the instance budget.

The targets are the ECO's own limits (``flow/eco_targets.tcl``), or those of
the file named by ``ECO_TARGETS_TCL``: a data transition of 90 ps, and 10 ps
of hold uncertainty on every clock in place of the SDC's 6 ps, with no hold
margin on top. The base flow repairs to tighter figures
(``flow/repair_targets.tcl``: 85 ps, and the flow's hold margin), so that
the ECO finds little to do; with those figures the stage asked for 1,624
instances on the routed design of run route-4, and with its own (as of
commit 1aa1f7a) 521. The ECO's targets also remove the base's uncertainty
on the SRAM clock pins, so that the clocks' setup and hold uncertainty
apply there. The stage runs in this order:

#. Parasitics are extracted with the platform's OpenRCX rules and read as
   SPEF at both corners, and the violations are reported.
#. Fillers are removed, then ``repair_design``, setup repair and hold repair
   run. In the closure alone (``make eco``), repair reads run-time copies of
   the SRAM views whose input pins, ``clk`` aside, carry a max_transition of
   80 ps (``CLOSURE_SRAM_INPUT_TRANSITION``), so that the SRAM inputs come
   back to the base's own aim on the routed wires, and before repair the
   clock pin of any flop that the tree builder hung on an H-tree net moves
   to the leaf net of its branch whose buffer is nearest
   (``CLOSURE_TREE_SINK_MOVE``); the ECO revision leaves the tree and the
   SRAM views as they are. Instances added, resized or removed count
   against ``ECO_MAX_INSTANCES`` (7,090 by default, 3% of route-7's standard cells, the budget of the
   specification's section ECO margins), and the stage fails above it before
   any routing.
#. Detailed placement legalizes the new cells, and the fillers go back.
#. Every net whose terminals changed, or that reaches a new, resized or moved
   instance, loses its wire. Global routing reroutes those nets
   incrementally, and detailed routing runs on the partly routed design.
#. Antennas, routing violations and timing are reported again. The stage
   fails if a net is left open or a routing violation remains.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``reports/.../5_4_eco.rpt``
     - Violations before and after, instance counts, routing time, memory and net counts
   * - ``reports/.../5_4_eco_nets.txt``
     - Nets routed again or new
   * - ``reports/.../5_4_eco_drc.rpt``, ``5_4_eco_antennas.log``
     - Routing and antenna violations
   * - ``results/.../5_4_eco_before.spef``, ``5_4_eco.spef``
     - Parasitics before and after

OpenROAD 26Q2 needs some care here:

* Detailed routing keeps the wire that a net already has, even where it no
  longer reaches a moved or new pin, and then stops on a connectivity error
  (DRT-0206). The stage therefore removes the wires of changed nets itself.
* ``extract_parasitics`` rewrites every wire it reads, and detailed routing
  then finds hundreds of shorts and min-area errors in the old routing. The
  extraction before repair runs in a separate OpenROAD process, and the one
  after only once ``5_4_eco.odb`` is written.
* The global router takes the routes of routed nets from their wires, and
  rebuffering and buffer removal fail on some nets with RSZ-0074 when they
  build trees from these routes. Setup repair uses the moves
  ``sizeup,swap,clone,split`` unless ``SETUP_MOVE_SEQUENCE`` is set.
* Hold repair takes a cap (``-max_buffer_percent``), but never below 100
  buffers, and stops with RSZ-0060 a few buffers past it. Setup repair and
  ``repair_design`` have no cap on instances, so the count is checked after
  repair.
* Incremental detailed placement moves only the new cells but fails where one
  finds no room nearby. The stage then runs the full legalizer.
* Detailed routing still accesses the pins of every instance and visits every
  part of the die in each of its iterations, so its time and memory follow
  the size of the die more than the size of the change.

The stage was tried on ORFS's gcd (ASAP7, 441 nets) with a 520 ps clock,
45 ps of hold uncertainty and a 40 ps transition limit, at the fast corner
alone, with 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst setup slack (ps)
     - -32.1
     - -32.8
   * - Worst hold slack (ps)
     - -16.4
     - 1.4
   * - Setup, hold violations (endpoints)
     - 2, 19
     - 2, 0
   * - Transition violations (pins)
     - 84
     - 0

Repair added 32 buffers and resized one cell, and legalization moved five
more. The two remaining setup violations are output paths that no sizing
repairs.

.. list-table::
   :header-rows: 1

   * - Detailed routing
     - First (ORFS)
     - Second (repair)
   * - Nets routed
     - 441
     - 92 (68 changed or new, 24 rerouted by the router)
   * - Nets keeping their wires
     - 0
     - 381
   * - Time (s)
     - 71
     - 50
   * - Peak memory (MB)
     - 1,037
     - 1,074
   * - Iterations, violations after the first
     - 4, 63
     - 4, 36
   * - Violations at the end, antenna violations
     - 0, 0
     - 0, 0

A comparison of the DEF nets of ``5_route.odb`` and ``5_4_eco.odb`` found
exactly the 381 nets of the report unchanged. Detailed routing of the
unchanged routed gcd took 50 s as well, so most of the second route's time
is the fixed cost of the design, not the change. The block's first route ran
out of memory in its first iteration (Luffing-PMI runs, route-1), and the
stage has not been run on the block.

Legalization disturbs the paths around the new cells. With both corners and
an 80 ps transition limit, repair added 63 buffers, the full legalizer moved
111 cells along the carry chain of gcd, and the worst setup slack at SS fell
from -15.6 ps to -50.6 ps. Hold was repaired there, and the transition
violations fell from 101 to 6.
