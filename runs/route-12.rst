route-12: the register-port, STATUS and sample-schedule mends laid out from synthesis
=====================================================================================

Run route-12 is the RTL and flow of commit 82fe430 (RTL of commit 02a6d45:
the register port's core-reset synchronizer on ``ctrl_clk``, STATUS bit 3
without gaps, the lanes capturing in the cycle they are ready, the CQI fetch
without a mask and CQI samples without a start offset), built by
``make final`` in a clean clone from an empty build folder at 12 threads
(``FLOW_NUM_CORES=12``), with the CI replica of the same commit beside it
for its first 40 minutes. Two earlier starts of the same run stopped: one
was stopped to take in the CQI fetch change (commit 6212039), and one
stopped in the floorplan stage with FLW-9402, because the new reset
synchronizer's two flops were not among the flops that the scan swap keeps
(commit 82fe430 adds them).

Stages
------

.. code-block:: text

   synthesis        11.2 min, 205,906 cells
   floorplan         1.5 min
   placement        19.9 min (global 12.8, repair 1.9, detailed 4.7); setup -2.7 ps (scan_out[7], ideal clocks)
   clock tree       17.3 min; 111 subtree and 22 branch delay buffers, 8,952 hold buffers;
                    setup -58.1 ps after repair (u_ingress/link_subband[0]), 206 endpoints before repair
   global routing   32.0 min; no overflow, 20.76% use, 1,748,637 um; 183 slew buffers, 525 hold buffers;
                    setup -34.2 ps (3 endpoints, TNS -97 ps), hold +6.7 ps with the 10 ps margin

The peak memory of global routing was 6.8 GB.

The port branch of the clock tree
---------------------------------

The three setup misses after global routing are the input paths from
``ce_data[400]``, ``ce_data[403]`` and ``ce_data[407]`` to
``u_ingress/link_subband[0]``, ``link_subband[3]`` and ``first``. A scratch
openroad run on 5_1_grt.odb with the global-route parasitics (outside the
repository) gave the same -34.2 ps and showed the cause in the capture
clock: these three registers sit on one leaf of the ``clk_ports`` branch,
which arrives at 544.8 ps at SS, while the branch's other leaf, with
``link_subband[1]``, ``link_subband[2]`` and ``u_store/write_data[401]``,
arrives at 700.8 ps, and the port budgets are referenced to a register near
the flops' mean (629.3 ps at the tree stage). The tree stage's balance
(4_cts_balance.rpt) measured the branch's 75 recorded sinks at 626.5 ps and
called it balanced. Before it, FLW-0974 had moved 69 sinks of a cloned clock
root onto leaf nets, and after global routing the two leaf nets of
``clk_ports`` carry six registers. The data path itself is short (an AND2 at the pin, then some
130 um of wire to the register, which ``flow/place.tcl`` leaves where the
placer puts it). The balance judges a branch by its mean, so a branch whose
leaves differ by 156 ps passes it. Not changed in this run.

Detailed routing
----------------

.. code-block:: text

   iterations       52,736, 5,672, 3,504, 63, 10, 10, 0 violations
   time             86.9 min at 12 threads, peak 48.8 GB with up to 19 GB of swap

Closure stage
-------------

The closure (``make eco``, flow/eco.tcl, targets 110 ps, 9 ps of hold
uncertainty and 8 ps of setup margin) read the routed, extracted base:

.. code-block:: text

   before repair     setup -10.3 ps (6 endpoints, the worst u_reducer/u_sums_0 addr_in[3]),
                     hold -18.9 ps with the 9 ps of hold uncertainty (95 endpoints)
   port budgets      moved again on the extracted parasitics (1,146)
   tie cell          u_ingress/ce_ready_port's tie cell moved 182.6 um onto its load
   repair_design     16 buffers on 16 nets
   repair_timing     25 setup endpoints, 20 resized (15 of them VT), 1 pin swap
   hold repair       74 hold buffers (92 marked for the stage)
   touched           108 added, 19 resized: 127 of 7,090; legalization moved 3
   routing round 1   stopped at about 90% of its 0th iteration with DRT-1231 on
                     gen_lane[0].u_lane/form_beams[83]/SE (no access point); 4 nets lost their wires
   routing round 2   0th and 1st iterations 1,158 and 576 violations (32 and 43 minutes), then stopped at
                     about 40% of its 2nd iteration with DRT-1231 on
                     gen_lane[0].u_lane/u_sinr/valid_pipe[2]/SE; 4 nets lost their wires
   routing round 3   the last that ECO_ROUTE_ROUNDS (3) allows

The first start of the closure was stopped in its second round, after its
1st iteration, to hand in the work. The second start ran the same commit on
the same build folder (the stages up to detailed routing stamped by content
hash, so only the closure ran again). It repeated the first start exactly
up to that point, as a run at a fixed thread count does: the same repair,
the same DRT-1231 in round 1 and the same 1,158 violations after round 2's
0th iteration. Each round is a whole detailed routing pass over the block
(the router reroutes every net, not only the 127 touched cells' nets), and
each keeps the previous round's wires and violations, so a stop late in a
round costs most of an hour. All three stops are on the scan-enable pin of
a scan flop (two in lane 0, one in lane 5) whose nets the repair had not
changed, and each round passed the pin that had stopped the one before.
The base's detailed routing of the same guides, from no wires, never
stopped so, in this run or in route-10 and route-11. The stage ran 3 h
51 min in all and left no database.

Commit 76c4fd7 therefore takes the wires off every net before the
closure's routing (``ECO_FRESH_ROUTE`` = 1, part of the closure's hash), so
that the closure routes the block from its guides as the base's routing
did. The sign-off command's help (its closing section, asap7 at 20,000
cells and more) reports the same cure for DRT-1231, with slack within 7 ps.
The retry rounds stay behind it. The closure of that commit started again
on the same build folder; see below.

Closure with fresh routing
--------------------------

The closure of commit 76c4fd7 ran on the same build folder: once, stopped
in its 3rd routing iteration to hand in the work, and then again from its
start, at 12 threads, to the end. Its repair was the same each time (127
instances touched), and 238,796 nets then lost their wires:

.. code-block:: text

   iterations       53,152 (37.4 min), 5,727 (47.5 min), 3,468 (17.3 min), 69 (8.3 min), 3, 3, 0
   base             52,736, 5,672, 3,504, 63, 10, 10, 0
   time             122.3 min in one round, peak 47.7 GB (18 GB of swap in use at one reading)
   wires            120,964 nets came out with the wire they had before, 117,857 with another
   antenna          0 violations
   after routing    setup -6.1 ps (5 endpoints, TNS -16.8 ps); hold -1.5 ps with the 9 ps of hold
                    uncertainty (18 endpoints); 21 pins over the 110 ps target, the worst
                    116.6 ps at clkbuf_leaf_309_clk_free/A
   stage            2 h 33 min in all

No DRT-1231 came up. The threshold-voltage stage (``make vt``, 6 minutes)
then swapped seven cells: five to a faster flavour on the setup paths of
``u_reducer`` and lane 1, which took setup to +3.4 ps in its view, and two
to a slower one on hold paths, which left hold at -1.5 ps with the 9 ps of
uncertainty (16 endpoints); 134 of the 7,090 allowed instances were touched
by the two stages. The final stage (fill, reports, GDS) took 18 minutes.

Sign-off
--------

The sign-off command ran on the final database group by group, each group
with its own ``--out``, side by side at 6, 3, 2, 2 and 1 threads (``signoff
run signoff/luffing_pmi.toml --only timing|layout|decks|logic|gatesim -D
work=<clone>/build/flow``), from a checkout at commit 568020a (whose
constraints and configuration are the run's commit's), without ``--record``,
with the own checks and the layout picture beside them; timing took 101
minutes, DRC 80. The function checks (lock, design, bench, coverage,
mutants: CI runs them on each commit) and rebuilt, levels, goals, faults and
record, which only a whole run makes, were not run on this database.

.. code-block:: text

   FAIL  clocks       13 of 16 items passed: port_skew/func at SS, TT and FF
         port registers of clk  77.8 ps from their mean at SS (limit 45.2), 63.8 at TT, 59.3 at FF;
                                32, 24 and 5 of 499 over; the earliest u_ingress/link_subband[0]
                                (486.9 ps against a mean of 564.7 at SS)
         clock-pin slew 49.3 ps at TT; ctrl_clk's port registers within 2.4 ps
   PASS  slack        setup func SS +3.4 ps (gen_lane[1].u_lane/form_bank to u_column.half_imag[0][43])
                            TT +81.4 (ce_data[400] to u_ingress/link_subband[0])  FF +111.4
                            shift SS +3,198 ps
                      hold  func SS +2.3 ps  TT +2.0  FF +1.5 (scan-in paths); shift the same
                      recovery +554.4 ps (SS), removal +95.3 ps (FF)
   PASS  electrical   worst transition 116.6 ps at SS (clkbuf_leaf_309_clk_free/A, limit 120),
                      107.4 at TT (a bank A SRAM input), 105.6 at FF
   PASS  corners, parasitics, sdc, constrained, exceptions
   PASS  placement, grid, macros, power (192.7 mW at TT), ir (0.90% on VDD, 0.81% on VSS),
         routing (0 opens, 0 shorts, 0 violations on 239,074 nets); antenna n/a
   PASS  drc (0), lvs
   PASS  size (191,686 cells of 400,000), structure, equiv, crossings, rtl (28,493 registers proved)
   PASS  gatesim 24 of 24

Paths through the SRAMs are estimates (their timing views are typical
only), as is the power.

The port registers that miss the clocks check are on three leaf nets, read
from the final database with a scratch openroad session (outside the
repository):

.. code-block:: text

   early  clknet_1_1__leaf_clk_ports (clkbuf_1_1__f_clk_ports, BUFx12f LVT):
          u_ingress/link_subband[0], link_subband[3], first at 486.9 to 487.6 ps (SS)
   late   u_reducer/net126088 (u_reducer/load_slew126089, BUFx12f SLVT, 27 loads):
          u_reducer/u_report.rpt_data[26] to [63], 26 of them, at 620.5 to 630.4 ps
   late   clknet_1_0__leaf_clk_ports (clkbuf_1_0__f_clk_ports):
          u_ingress/link_subband[1], link_subband[2], u_store/write_data[401] at 632.9 to 633.4 ps

The two ``clk_ports`` leaves are the 156 ps split described above, and
they explain the report registers too. The branch's root and both leaf
buffers stand near the ``clk`` pin on the south edge (x = 126 to 131 um,
y = 47 to 51 um). The report-data registers stand at the east edge (x = 237
to 241 um, y = 123 to 147 um), and their clock runs from
``clknet_1_1__leaf_clk_ports`` through five repeaters that the tree stage's
repair added (``u_reducer/wire126093`` to ``wire126090``, then
``u_reducer/load_slew126089``, all present in 4_cts.odb and absent in
3_place.odb), so they arrive 133 to 144 ps after the three ingress
registers on the leaf itself. One small branch near the pin serves port
registers spread over the die, and the tree stage's balance judges it by
its mean. Route-11's port registers were within 39.3 ps of their mean. The
cause is in the tree stage; it is not changed in this run.

Own checks on the same database (``make -k own-checks``):

.. code-block:: text

   PASS cell mix      237,438 standard cells, 32,015.5 um2; SLVT 11.52%; hold buffers 9,468,
                      690.4 um2, 2.16% (cts 8,851, grt 525, eco 92)
   PASS floorplan     utilization 53.22%, aspect 1.499, die 245.106 x 366.390 um, nine chains
   PASS reset X, scan shift (chains of 3,529 to 3,530 flops and 81)
   FAIL clock         transition 116.6 ps at SS and 105.6 at FF (limit 60; 202 and 33 pins over);
                      skew 146.5 ps at SS and 104.5 at FF (limit 50), the extremes at port registers;
                      SRAMs 54.3 ps before the flops at FF (at least 36)
   FAIL ECO budget    122 nets over 90 ps and 226 hold endpoints at FF with 10 ps (worst -8.1 ps):
                      348 of 7,090, met; 60 SRAM-input and 3 bus nets over 90 ps (the base's own aim)

Route-12 is therefore not signed off: the clocks check fails at all three
corners in the functional mode (signoff/pending).

Run route-12b: port registers moved in the closure
--------------------------------------------------

Run route-12b is route-12's routed base (the same build folder, every stage
up to detailed routing unchanged) closed again with the closure of commit
b7b0b3a and the threshold-voltage stage of commit 73d70d3.

Commit 52049f2 (comment corrected in b7b0b3a) adds a step to the closure,
before the port budgets are measured and before repair:
flow/eco_port_clock.tcl moves every register of the ``clk_ports`` branch to
the nearest leaf net of ``clk_free`` (at most two more registers on a leaf,
none farther than 40 um from its leaf buffer) and removes the emptied
branch. The incremental global route now starts before this first change,
so that the changed clock nets are routed again. A scratch openroad run of
the step on route-12's 5_3_fillcell.odb and, before it, a timing session on
route-12's final database with the sign-off extraction at SS (both outside
the repository) gave:

.. code-block:: text

   moved            75 registers onto 41 leaves of clk_free, 6.5 um from their leaf buffer on
                    average, 17.7 um at most (u_ingress/link_subband[3])
   removed          30 buffers: 15 padding buffers in front of clk_ports_root, the root, and 14 in
                    the tree (clkbuf_0, both leaf buffers, six subtree buffers, five repeaters)
   clk_free leaves  near the report registers 581 to 611 ps at SS, near the ingress registers
                    580 to 590 ps; the west port branch 563 to 616 ps (same session)

The closure of commit b7b0b3a ran on route-12's build folder at 12 threads
(the stages up to detailed routing stamped by content hash), from the
routed base:

.. code-block:: text

   before repair    setup -46.2 ps (15 endpoints), hold -14.9 ps with 9 ps (74 endpoints);
                    -34.2 ps after the one input hold buffer on a setup miss became SLVT
   port budgets     moved again on the extracted parasitics (1,146); reference offset from the
                    port registers' mean -10.7 ps at SS, -6.3 ps at FF
   repair           16 slew buffers; setup 30 endpoints, 38 resized (21 of them VT), 5 pin swaps,
                    +8.1 ps in the stage's view; hold 73 buffers, -5.2 ps left at
                    u_ingress/link_subband[3]/D (RSZ-0066)
   touched          89 added, 33 resized, 30 removed before repair: 152 of 7,090; legalization moved 6
   routing          one round: 53,109, 5,806, 3,675, 80, 2, 2, 0 violations, 118.8 min, peak 47.7 GB;
                    0 antenna violations
   after routing    setup -17.7 ps (17 endpoints), hold -8.0 ps with 9 ps (9 endpoints);
                    21 pins over the 110 ps target (worst 119.4 ps at clkbuf_leaf_309_clk_free/A)
   stage            about 2 h 30 min

Before repair the worst setup miss was ``u_reducer/u_report.rpt_data[45]/D``
(-34.2 ps), on its input path from ``rpt_ready``: a report register that
arrived at 669 ps at SS on its old leaf (the scratch session above), against
581 to 611 ps for the leaves of ``clk_free`` near it. The hold misses
left after repair are on the ingress registers, now on leaves later than
their old one, on their paths from ``ce_data[400]``, ``ce_data[403]`` and
``ce_data[407]``.

The threshold-voltage stage of commit b7b0b3a swapped 14 cells: eight to a
faster voltage, which took setup from -17.7 to +4.0 ps, and six to a slower
one on the three ingress paths, which left hold at -5.6 ps at
``link_subband[3]`` and -4.2 ps at ``first`` with 9 ps of uncertainty, each
cell having taken one step. A timing session on its result at FF with the
sign-off constraints (6 ps of hold uncertainty) and the closure's extraction
read -1.9 and -0.5 ps on those two paths. Commit 73d70d3 lets a kept swap
take the next voltage on a later pass. The stage then ran again (6 minutes;
the closure's result stood): 19 swaps, the first 14 as before, then
``u_ingress/_3387_``, ``_3382_`` and ``_2792_`` (AND2x6) and ``wire53788``
and ``wire53784`` (BUFx6f) from L to R, which took hold to -1.1 ps with 9 ps
(7 endpoints) and kept setup at +4.0 ps. Its report after the hold swaps
gives a worst setup slack of -1,355.7 ps with no setup violation counted;
a fresh timing session on the database that it wrote, with the sign-off
constraints and the closure's extraction at SS, reads +4.0 ps
(``u_reducer/u_sums_0/u_macro/addr_in[4]``), so the figure is taken as the
swap session's stale timing, not found further. The closure and the stage
touched 171 of the 7,090 allowed instances. The final stage took about 22 minutes.

Sign-off of route-12b
---------------------

The whole sign-off command ran on route-12b's final database from a
checkout at commit 73d70d3, at 13 cores, with ``--record``, beside the own
checks (``signoff run signoff/luffing_pmi.toml -D work=<clone>/build/flow
--record -j 13``):

.. code-block:: text

   PASS  lock, size (191,686 cells), design, bench, structure, coverage, equiv, placement,
         mutants, rtl, gatesim (24 of 24), grid, crossings, power, drc, lvs, macros,
         parasitics, corners
   PASS  slack        setup func SS +4.0 ps (u_reducer/u_control.pass_read to the u_sums_0 SRAM's
                      addr_in[4], an estimate), TT +95.1, FF +132.1; hold func SS +2.5 ps,
                      TT +1.7 (gen_lane[5].u_lane/sample_matrix[13] to u_store/bcast_matrix[204]/SI),
                      FF +2.2 (to u_store/subband[2]/SI)
   FAIL  electrical   slew/func/SS and slew/shift/SS: one pin over, u_ingress/link_subband[0]/D at
                      126.8 ps (limit 120)
   N/A   rebuilt, frozen, antenna

The run was stopped after 2 h 10 min to hand in the work, with the
timing audit (sdc, constrained, exceptions and clocks) and the routing, IR,
goals, faults, levels and record checks not finished, so it gave no verdict
and did not rewrite runs/signoff.csv. The own clock check's port-register
figures (below) are the only reading of route-12b's port registers so far.

The pin over the limit is on the net that ``u_ingress/_2792_`` (AND2x6)
drives over a long wire to ``link_subband[0]``, which was at 112.0 ps at SS
in the closure's view after routing, over its 110 ps target. For hold on
the path from ``ce_data[400]`` the threshold-voltage stage took the cell
from SL to L and, on its next pass, to R; the count of pins over the
stage's limit stayed at 21, which was the stage's only transition
condition. A timing session on route-12b's database with the sign-off
constraints (scratch, outside the repository) reads the same 126.8 ps.
Commit 29429e3 adds the condition that no swap takes any pin's transition
past the worst one before its pass. The guarded stage, run on route-12b's
closure in a scratch work folder, kept ``_2792_`` at L, took ``wire53800``
(BUFx6f) from L to R instead, and gave hold -1.1 ps with 9 ps of uncertainty
and setup +4.0 ps in its view, 19 swaps in all; the same timing session on
its database reads 117.3 ps at that pin. That stage and the final stage
have since run in a second clone of commit 29429e3 on a copy of route-12b's
build folder (run route-12c, below: the same closure, the guarded swaps).

Own checks on route-12b (``make -k own-checks``):

.. code-block:: text

   PASS cell mix      237,389 standard cells, 32,010.7 um2; SLVT 11.52%; hold buffers 9,449,
                      689.1 um2, 2.15% (cts 8,851, grt 525, eco 73)
   PASS floorplan     utilization 53.21%, aspect 1.499, die 245.106 x 366.390 um, nine chains
   PASS reset X, scan shift (chains of 3,529 to 3,530 flops and 81)
   FAIL clock         transition 119.4 ps at SS and 109.2 at FF (limit 60; 201 and 35 pins over);
                      skew 90.7 ps at SS and 50.7 at FF (limit 50); port registers 50.9 ps apart
                      at SS (limit 50) and 36.5 at FF; SRAMs 54.1 ps before the flops at FF
   FAIL ECO budget    128 nets over 90 ps and 29 hold endpoints at FF with 10 ps (worst -3.7 ps):
                      157 of 7,090, met; 62 SRAM-input and 2 bus nets over 90 ps (the base's own aim)

Moving the port branch took the flops' skew from 146.5 to 90.7 ps at SS
and from 104.5 to 50.7 ps at FF in the own check, and the port registers'
spread from 146.5 to 50.9 ps at SS.

Run route-12c: the guarded threshold-voltage swaps
--------------------------------------------------

Run route-12c is route-12b's closure with the threshold-voltage stage of
commit 29429e3, in a second clone of that commit on a copy of route-12b's
build folder. ``make final FLOW_NUM_CORES=12`` there ran only the
threshold-voltage stage and the final stage, since every earlier stage's
stamp matched by content hash. The stage read route-12b's closure result
(setup -17.7 ps, 17 endpoints; hold -8.0 ps with 9 ps of uncertainty, 9
endpoints; 21 pins over its 110 ps target) and made 19 swaps:

.. code-block:: text

   setup swaps      7 cells L to SL and 1 R to L on the failing setup paths:
                    -17.7 -> +4.0 ps (u_reducer/place103826, rebuffer126111, place110158,
                    _35999_, gen_lane[1].u_lane/place116355, u_sums_0/place99713 and
                    place99699, u_regs/place99350)
   hold swaps       u_ingress/_3387_, _3382_ and _2792_ (AND2x6) and wire53788, wire53784 and
                    wire53800 (BUFx6f) SL to L; then _3387_, _3382_, wire53788, wire53784 and
                    wire53800 L to R: hold -8.0 -> -1.1 ps with 9 ps (7 endpoints)
   transitions      21 pins over 110 ps before and after; no swap took a pin past the worst
                    transition before its pass, so u_ingress/_2792_ stayed at L
   final stage      about 20 minutes (report 17.2 min, peak 8.0 GB)

In route-12b the same stage had taken ``_2792_`` to R and left
``wire53800`` at L; here ``wire53800`` went to R instead and ``_2792_``
stayed at L.

Sign-off of route-12c
---------------------

The whole sign-off command ran on route-12c's final database from a
checkout at commit 80d6fbf, whose flow files equal commit 29429e3's (later
commits changed documents and the pending list only), at 12 cores with
``--record`` (``signoff run signoff/luffing_pmi.toml -D
work=<clone>/build/flow --out build/signoff/full --record -j 12``), after
the pending row of the transition miss had been removed, and beside the
first run below for its first 67 minutes:

.. code-block:: text

   PASS  lock, size (191,686 cells), design, bench (cycles a sample 160, mean 159.34),
         structure, coverage (100% of 1,610 lines and 771 branches), equiv, grid, mutants
         (28 of 30, 19 of 20 in control), crossings, gatesim (24 of 24), rtl, placement
         (utilization 53.21%), lvs, drc (0 violations in 185 of 925 windows), macros,
         parasitics, corners, power (192.6 mW at TT, an estimate), exceptions,
         constrained, sdc, goals
   PASS  slack        setup func SS +4.0 ps (u_reducer/u_control.pass_read to the u_sums_0 SRAM's
                      addr_in[4], an estimate), TT +95.1, FF +132.1; hold func SS +2.5 ps,
                      TT +1.7, FF +2.2; shift met
   PASS  electrical   worst transition 119.4 ps at SS in both modes (clkbuf_leaf_309_clk_free/A,
                      limit 120), 109.2 ps at FF
   PASS  clocks       port registers of clk at most 36.7 ps from their mean at SS (u_ingress/
                      bank_write_data[31], limit 45.2), 30.6 at TT, 28.2 at FF; clock transition
                      at the flops 34.0 ps at TT (limit 60); mean arrival 562.6, 422.1, 342.5 ps
   PASS  ir           0.90% (6.33 mV) on VDD, 0.81% on VSS, an estimate
   PASS  routing      0 of 239,025 signal nets open, 0 shorts, 0 violations, nothing above M7
   N/A   frozen, antenna, rebuilt, levels, faults, record (27 figures written to
         runs/signoff.csv)
   SIGNOFF PASS luffing_pmi: 28 passed, in 2 h 3 min

The first whole run on the same database at 13 cores (2 h 28 min, beside
the own checks), started with that row still in place, judged electrical FAIL only because nothing failed
under the row any more ("remove the row"); its transition, slack and
other figures equal those above.

Own checks on route-12c (``make -k own-checks``) give route-12b's figures:

.. code-block:: text

   PASS cell mix      237,389 standard cells, 32,010.7 um2; SLVT 11.52%; hold buffers 9,449,
                      689.1 um2, 2.15% (cts 8,851, grt 525, eco 73)
   PASS floorplan     utilization 53.21%, aspect 1.499, die 245.106 x 366.390 um, nine chains
   PASS reset X, scan shift (chains of 3,529 to 3,530 flops and 81)
   FAIL clock         transition 119.4 ps at SS and 109.2 at FF (limit 60; 201 and 35 pins over);
                      skew 90.7 ps at SS and 50.7 at FF (limit 50); port registers 50.9 ps apart
                      at SS (limit 50) and 36.5 at FF; SRAMs 54.1 ps before the flops at FF
   FAIL ECO budget    128 nets over 90 ps and 29 hold endpoints at FF with 10 ps (worst -3.7 ps):
                      157 of 7,090, met; 62 SRAM-input and 2 bus nets over 90 ps (the base's own aim)

Views of route-12c (``make handoff-base`` with route-12c's flow folder and
the whole sign-off run above, 14 minutes at 4 threads):

.. code-block:: text

   abstract   VDD and VSS on M7 alone, 23 full-height straps each in the abstract and in the
              database; 579 signal pins (557 on M4, 22 on M5)
   models     579 ports in each; 200 clock-to-output arcs, all faster at FF, FF over SS 0.534
              to 0.595; slowest at SS scan_out[8] 1,017.5 ps (FF 543.8 ps)
   by hand    the abstract reads into OpenROAD as one master with 581 pins and obstructions on
              13 layers; the netlist links in OpenSTA with 237,401 instances and 579 ports
