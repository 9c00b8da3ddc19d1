Luffing-PMI integration
=======================

Luffing-PMI is a hard block of 245.106 x 366.390 um in ASAP7 with twelve SRAM
macros and about 237,000 standard cells. It takes channel samples on a 408-bit
link on the west edge, returns 64-bit report beats on the east edge, and is
configured through a 32-bit register port beside the report link. The core
runs on ``clk`` at 1105.92 MHz and the register port on ``ctrl_clk`` at
245.76 MHz. This page gives what the chip needs to place, connect, time and
test the block. The ports' function is in the Luffing-PMI interface document.

Every figure below comes from run route-12c (RTL of commit 02a6d45; route-12's
routed base, closed by the closure of commit b7b0b3a and the
threshold-voltage stage of commit 29429e3) and its whole sign-off run,
which gave SIGNOFF PASS (runs/route-12.rst), unless another run is named.
The views were written from it with ``make handoff-base`` (section
"Views").

Outline and pins
----------------

The die is 245.106 um wide (west to east) and 366.390 um tall, with the core
1.080 um inside it on every side. Every signal pin is one shape on the die
edge, 0.084 x 0.024 um on M4 on the west and east edges and 0.024 x 0.084 um on
M5 on the south edge. Nothing is placed on the north edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Span (um)
   * - West
     - M4
     - ``ce_data[407:0]``, with ``ce_valid`` and ``ce_ready`` in the middle (410)
     - y = 1.548 to 364.860
   * - East
     - M4
     - From north to south: ``ctrl_clk``, ``ctrl_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``, ``rpt_ready``, ``rpt_valid``, ``rpt_data[63:0]`` (147)
     - y = 276.156 to 89.724
   * - South
     - M5
     - ``scan_en``, ``test_mode``, then ``scan_in[k]`` and ``scan_out[k]`` for k = 0 to 8 (20)
     - x = 1.404 to 13.788
   * - South
     - M5
     - ``rst_n`` and ``clk``
     - x = 99.612 and 110.556

The ``ce_data`` bits do not run in index order. Each bit faces the SRAM word
that it is written into (Luffing-PMI floorplan, section "Pins"), so the
estimator's bus should be ordered to match. ``luffing_pmi_pins.tsv`` gives
every pin's edge, order along the edge, layer and centre, read from the
final database. West and east pins are listed from north to south, south pins
from west to east. For example, the first west pin is ``ce_data[127]`` at
(0.042, 364.860) and the last east pin is ``rpt_data[0]`` at
(245.064, 89.724).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function
     - Scan shift
     - Mean arrival at the registers (SS, TT, FF)
   * - ``clk``
     - 904.2 ps (1105.92 MHz)
     - 10 ns
     - 562.6, 422.1, 342.5 ps
   * - ``ctrl_clk``
     - 4,069 ps (245.76 MHz)
     - 10 ns
     - 81.4, 60.0, 48.2 ps

The two clocks are asynchronous. Every crossing between them is handled
inside the block, so the chip needs no phase relation between them.
The constraints carry 27 ps of setup and 6 ps of hold uncertainty on each
clock.

The mean arrival is the clock's insertion delay from the pin to the block's
registers, as sign-off measured it on route-12c. The port budgets below count from it, so
the chip's clock tree must balance the ``clk`` pin as a sink that is already
about 563 ps deep at SS (343 ps at FF). The block's own tree is not balanced
to the chip's, and ``clk`` reaches its flops over a range of 502.1 to
592.8 ps at SS and 308.0 to 358.7 ps at FF (scripts/check_clock.py). Its
port registers lie at most 36.7 ps from the mean at SS and 28.2 ps at FF
(sign-off clocks check, limit 45.2 ps).

``rst_n`` resets everything on ``clk`` and ``ctrl_rst_n`` the control side of
the register port. Each asserts asynchronously and is released through a
two-flop synchronizer in its own domain, so the chip can drive them from any
source. Each must be held low for at least 4 cycles of its own clock. The
constraints bound the path from ``rst_n`` to 904.2 ps and from ``ctrl_rst_n``
to 4,069 ps, with no hold check.

Port budgets
------------

Each port's budget is a share of its clock's period that the block leaves to
its neighbour. An input delay is the time that the neighbour takes to bring
the data to the pin, and an output delay the time that the neighbour needs
from the pin to its own capture. Both count from the block's mean clock
arrival. Every minimum delay is 0, so an input must not change before that
arrival, and an output may change right after it. Inputs are driven
through a ``BUFx2_ASAP7_75t_L`` in the constraints, every output drives 5 fF,
and transitions are limited to 120 ps on data and 60 ps on clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share of period
     - Outside the block, function
     - Outside the block, shift
     - Left inside the block
   * - ``ce_valid``, ``ce_data`` in, ``ce_ready`` out
     - ``clk``
     - 65%
     - 587.7 ps
     - 6,500 ps
     - 904 - 588 - 27 = 289 ps
   * - ``rpt_ready`` in, ``rpt_valid``, ``rpt_data`` out
     - ``clk``
     - 45%
     - 406.9 ps
     - 4,500 ps
     - 904 - 407 - 27 = 470 ps
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata`` in, ``reg_ack``, ``reg_rdata`` out
     - ``ctrl_clk``
     - 40%
     - 1,627.6 ps
     - 4,000 ps
     - about 2.4 ns
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 40%
     - 361.7 ps
     - 4,000 ps
     -
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ctrl_clk``
     - 40%
     - 1,627.6 ps
     - 4,000 ps
     -

In the block's own flow, each budget is moved by its corner's offset of the
reference register from the mean (``flow/budget_offsets.tcl``), so that the
flow times the ports as sign-off does. The constraints handed over are the
unmoved ones that sign-off read. In route-12c's closure the offsets were
-10.66 ps at SS and -6.25 ps at FF on ``clk``, and under 0.1 ps on
``ctrl_clk``.

Power
-----

The block has one supply, VDD with ground VSS, and no power switch. Its pins
are the M7 straps of its grid, which run north to south over the whole die
height. The chip's grid must land on them from M8. Nothing of the block is
drawn on M8 or M9.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Straps
     - First strap (x, um)
   * - M7, VSS
     - 0.544
     - 10.8
     - 23
     - 3.508 to 4.052
   * - M7, VDD
     - 0.544
     - 10.8
     - 23
     - 4.820 to 5.364

Each VDD strap lies 0.768 um east of its VSS strap. Below M7 the grid has
straps on M6 and M5 at 5.4 um and rails on M1 and M2, and each SRAM joins the
M5 straps through its M4 supply pins.

Sign-off limits the static drop inside the block, from the M7 pins to the
cells with the pins held at the supply, to 2.5% (17.5 mV at the TT supply of
0.7 V). Route-12c used 0.90% (6.33 mV) on VDD and 0.81% on VSS at
192.6 mW on the sustained workload at TT, an average of about 275 mA. Both
are estimates, since the SRAMs' power is what their typical Liberty states
(73.4 mW of the total). The chip's
own drop down to the M7 straps comes on top of this and must fit the chip's
budget.

Keep-outs
---------

The abstract blocks M1 to M7 over the whole die (``write_abstract_lef
-bloat_occupied_layers``), so the chip may route over the block only on M8
and M9. The signal pins are reached from outside the die on M4 and M5. The
obstructions reach the die edge, and the M7 straps end on it, so the chip's
router keeps its own spacing from the edge. No halo is defined around the
block. Its rows stop 1.080 um inside the die and end in taps.

The GDS holds the twelve SRAMs (``fakeram_256x128`` and
``fakeram7_256x32``) as empty cells, because the kit's fake SRAMs have LEF and
Liberty views only. Sign-off's LVS treated them as black boxes, and the
SRAMs' own layouts must be merged in at the chip.

Test
----

The block has nine scan chains of muxed scan flops. In scan shift
``scan_en`` and ``test_mode`` are held at 1, both clocks run at up to
100 MHz, and ``test_mode`` holds both synchronized resets released.
``scan_en`` also opens both clock gates. In functional operation both ports
must be held at 0.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops per chain
   * - 0 to 7 (``scan_in[k]`` to ``scan_out[k]``)
     - ``clk``
     - 3,530 (chain 0) or 3,529 (chains 1 to 7)
   * - 8
     - ``ctrl_clk``
     - 81

Every flop is on a chain except the six reset synchronizer flops and the
``ce_ready`` port flop, which keep their asynchronous reset. The chain order
is in ``luffing_pmi_scan_chains.tsv``, one line a flop with its chain, its
place from ``scan_in`` (1 first), its instance and the parity of the
inversions from ``scan_in`` to its output. Shift through every chain was
simulated on the final database (``scripts/scan_shift_sim.py``). Note that
only shift is constrained. No mode holds ``test_mode`` at 1 with ``scan_en`` at 0,
so capture with ``test_mode`` high has not been timed.

Views
-----

``make handoff`` writes the views of the base revision and of the ECO
revision into ``HANDOFF_DIR`` (default ``build/flow/handoff``), one folder
each. ``make handoff-base`` and ``make handoff-eco`` write one. The inputs are
the flow's results in ``HANDOFF_WORK_base`` and ``HANDOFF_WORK_eco`` (default
``FLOW_WORK`` and ``ECO_WORK``) and the sign-off runs named in ``HANDOFF_SIGNOFF_base`` and
``HANDOFF_SIGNOFF_eco`` (default ``build/signoff/full`` and
``build/signoff/eco``, the folders that ``make signoff`` writes), the first of which must hold the timing
group. The views of route-12c were written with

.. code-block:: text

   make handoff-base FLOW_WORK=<route-12c's flow folder> HANDOFF_DIR=<output folder>

from the checkout that signed it off, whose whole sign-off run stands in
``build/signoff/full`` (the default), because route-12c was built in a
clone of its own. Every view is made again when
the final database, the GDS, the parasitics, the scan chains or a sign-off
report changes, and the target fails when one of them is missing or a tool
fails.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Made by
   * - ``luffing_pmi.gds``
     - Layout
     - Copied from the flow's ``6_final.gds``
   * - ``luffing_pmi.lef``
     - Abstract with the M7 straps as VDD and VSS pins
     - ``write_abstract_lef -bloat_occupied_layers`` on ``6_final.odb``, then checked (below)
   * - ``luffing_pmi_SS.lib``, ``luffing_pmi_FF.lib``
     - Timing models of the functional mode
     - ``write_timing_model``, one OpenROAD session for each corner (below)
   * - ``luffing_pmi.v``
     - Netlist without taps, fillers and decaps
     - ``write_verilog -remove_cells`` with every master that has no signal pin
   * - ``luffing_pmi_physical.v``
     - Netlist of every cell, with VDD and VSS connected
     - ``write_verilog -include_pwr_gnd``
   * - ``luffing_pmi_SS.spef``, ``luffing_pmi_FF.spef``
     - Parasitics
     - The flow's extraction (``6_final.spef``, OpenRCX with the platform's rules), copied for each corner
   * - ``sdc/*.sdc``, ``sdc/inputs.txt``
     - Constraints of each mode, and for each file whether sign-off recorded it with the same SHA-256 or which mode file sources it
     - Copied from ``constraints/`` after the check, which fails on a mode file that differs from the one sign-off read
   * - ``sdc/luffing_pmi_MODE_CORNER_effective.sdc``
     - The constraints as sign-off applied them at SS and FF, with each port budget on its reference register
     - Copied from sign-off's timing folder
   * - ``luffing_pmi_pins.tsv``, ``luffing_pmi_scan_chains.tsv``
     - Pin order and scan chains
     - Read from ``6_final.odb``, copied from the flow's ``scan_chains.tsv``
   * - ``signoff/RUN/report.json``, ``summary.txt``
     - Sign-off report of each run, and its checks and figures as text
     - Copied, and written from the report
   * - ``revision.txt``, ``logs/``
     - The inputs' paths, sizes and dates, the flow's stamps, and the tools' logs
     - ``make handoff``

The base revision's mode files are ``luffing_pmi_func.sdc`` and
``luffing_pmi_shift.sdc``. The ECO revision is signed off with
``signoff/luffing_pmi_eco.toml``, whose mode files
``luffing_pmi_eco_func.sdc`` and ``luffing_pmi_eco_shift.sdc`` source the
base's and tighten the hold uncertainty to 10 ps and the data transition to
90 ps, so its folder holds all four. The sign-off report records the
hashes of the mode files and of no other constraint file, so a sourced base
file is accepted by the ``source`` line that names it and not by a hash.
The committed constraints source sign-off's ``/opt/signoff/sdc.tcl`` and
resolve each budget to the register nearest the mean clock arrival at load
time, so they need the block's netlist and parasitics. The effective files
hold the result and need only the netlist.

ASAP7 has one set of RC rules, so the SS and FF parasitics are the same
extraction. For route-12c it equals sign-off's own SS and FF extraction apart
from the header and the escaped slashes in the clock tree's net names.

The abstract check reads the written LEF back. VDD must be an INOUT pin of
USE POWER and VSS of USE GROUND, both with shapes on M7 alone, and their
full-height M7 shapes must match the STRIPE wires on M7 of the database one
for one. Every signal port must be a pin of the same direction on the same
layer. Route-12c's abstract passed (``luffing_pmi_lef_check.txt``):

.. code-block:: text

   VDD: USE POWER, DIRECTION INOUT, layers M7, 23 full-height M7 straps in the abstract, 23 M7 straps in the database
   VSS: USE GROUND, DIRECTION INOUT, layers M7, 23 full-height M7 straps in the abstract, 23 M7 straps in the database
   signals: 579 ports in the database, 579 signal pins in the abstract, by layer M4 557 M5 22

The timing models are written from the functional constraints with the
``set_driving_cell`` lines taken out (the copies in ``model/``), because
``write_timing_model`` counts the clock port's driving cell into every arc.
On route-7 the ``BUFx2_ASAP7_75t_L`` of the constraints added about 5 ps to
every clock-to-output arc of ``clk`` and 10 ps to those of ``ctrl_clk`` at FF.
Each corner is written in an OpenROAD session of its own with only that
corner's Liberty loaded. With both corners loaded, the FF model of route-7
took the SS clock-to-output (``rpt_valid`` 943.9 ps, against 570.9 ps with FF
alone) while its input constraints stayed those of FF, which would hide hold
misses at the chip level. A fresh OpenSTA session then reads both models,
finds every port of the pin table in each, and requires every
clock-to-output arc to be faster at FF (``luffing_pmi_models_check.txt``).
Route-12c's 200 clock-to-output arcs are 0.534 to 0.595 times as long at FF
as at SS. The arcs include the clock's insertion delay, as in these examples at
the smallest load (1.44 fF):

.. list-table::
   :header-rows: 1

   * - Output
     - Clock to output at SS (ps)
     - At FF (ps)
   * - ``ce_ready``
     - 705.6
     - 412.2
   * - ``rpt_valid``
     - 799.2
     - 462.6
   * - ``reg_ack``
     - 297.5
     - 164.7
   * - ``scan_out[8]``
     - 1,017.5
     - 543.8

Note that the models list VDD and VSS as plain input pins, as
``write_timing_model`` writes them, and that the constraint arcs of the
inputs are single values that do not depend on the input transition.

Two reads of route-12c's views were tried by hand and are not part of
``make handoff``. The abstract reads into OpenROAD after the kit's technology
LEF as one block master with 581 pins and obstructions on 13 layers (M1 to
M7 and the six threshold-voltage implant layers), and the logical netlist
links in OpenSTA against the SS Liberty with 237,401 instances (the 237,389
standard cells and the twelve SRAMs) and 579 ports.

The base is finished from its closure stage (``make eco`` and ``make vt``
run ahead of ``make final`` unless ``FLOW_ECO=0``), and the ECO revision is
built from the base's final database in a flow folder of its own (``make
eco-revision``, ``build/flow_eco``). ``make handoff`` checks each folder's
stamps: the final stamp must stand beside the route or threshold-voltage
stamp of the same hash, and the ECO revision's folder must hold its
``5_4_eco.odb``. No ECO revision of any run has been finished (run eco-11
stopped in detailed routing), so ``make handoff-eco`` stops at the missing
``5_4_eco.odb``, and no ECO views exist.

Open items and estimates
------------------------

Route-12c is not signed off: every check of the sign-off command passed on
the base's final database, but the clock tree misses the required 60 ps
transition (119.4 ps at SS), the own clock and ECO-budget checks fail, and
no ECO revision has been built. These results matter at the chip. The project's own open items are in the README
and ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, functional mode
     - +4.0 ps at SS (``u_reducer/u_control.pass_read`` to the ``u_sums_0`` SRAM's address, an estimate), +95.1 ps at TT, +132.1 ps at FF; met in shift
   * - Hold
     - +2.5 ps at SS, +1.7 ps at TT, +2.2 ps at FF with 6 ps of uncertainty, in both modes; the block keeps no further hold margin for chip-level timing
   * - Transition
     - worst 119.4 ps at SS (limit 120), at the input of the leaf clock buffer ``clkbuf_leaf_309_clk_free``
   * - Clock tree
     - at the flops' clock pins at most 34.0 ps of transition at TT; across every clock pin 119.4 ps at SS and 109.2 ps at FF, and 90.7 ps of skew at SS (own check, own limits 60 and 50 ps, missed)
   * - Port registers' clock arrival
     - at most 36.7 ps from their mean at SS (limit 45.2 ps)
   * - Power and static drop at TT
     - 192.6 mW and 0.90% (estimates)

The SRAMs have a typical view only (0.7 V, 25 C), and sign-off derates them
by 10%. Every figure that rests on them is an estimate: the worst setup path
above, every path into or out of an SRAM, the power, the static drop and the
timing models' arcs wherever they pass an SRAM.
