route-11: route-10's routed base, the corrected closure and swaps of threshold voltage
=======================================================================================

Run route-11 is the flow of commit 405bedd on route-10's RTL (commit
dd8558a). Its stages from synthesis to detailed routing have the same
content hashes as route-10's (synth 4498c7da, floorplan 18d3b18d, place
aa9e538c, cts defb5c12, grt and route da658320), so a clean clone took
route-10's build folder up to routing and ran only what changed: the
closure stage (``make eco``, flow/eco.tcl of commit a9c21b0: the
extraction read into each corner, tie cells moved beside their loads, an
8 ps setup margin, the parasitics read again before repair), the new
threshold-voltage stage (``make vt``, flow/eco_vt.tcl) and the final
stage, at 8 threads, alone on the machine. A first start of the closure
was stopped after about a quarter of an hour to take in commit a9c21b0
(below).

The first start
---------------

The first start ran the closure of commit 6816370. Beside it, a scratch
run of the ECO revision's repair on route-10's final database (the same
script with the ECO's targets, up to legalization) found that
repair_design no longer stopped with EST-0104 (inconsistent parasitics
state) once the parasitics were estimated and read again right before it:
119 buffers on 115 nets, then setup +0.3 ps and hold -1.3 ps at 10 ps (9
endpoints that hold repair could not mend, RSZ-0066) and 21 pins over
90 ps. Commit a9c21b0 makes that step unconditional. Since the closure and
the ECO revision share flow/eco.tcl, whose content the closure's stamp
hashes, the closure was stopped in its routing's pin access and started
again, so that its result and the commit's scripts agree.

Closure stage
-------------

The stage read the routed base as route-10's did (the same database and
extraction), now with the extraction in both corners, and repaired to its
targets (110 ps, 9 ps of hold uncertainty, 8 ps of setup margin):

.. code-block:: text

   Before repair          setup -8.1 ps (7 endpoints), hold -8.3 ps at 9 ps (91 endpoints), 32 pins over 110 ps
   tie cell               u_ingress/ce_ready_port$_DFF_PN0__45 moved 195.2 um onto its load
   repair_design          16 buffers on 14 nets
   repair_timing -setup   -14.5 ps after repair_design -> +8.1 ps in its own view (44 resized, 19 of them VT; 18 pin swaps)
   repair_timing -hold    86 hold buffers, -8.3 -> -1.6 ps at 9 ps (RSZ-0066 on input paths to u_ingress/bank_write_data)
   touched                102 added, 39 resized, 0 removed: 141 of 7,090; legalization moved 14
   detailed route         3,696 s (61.6 min), peak 47,552 MB, six iterations (836, 71, 58, 2, 2, 0 violations)
   after routing          setup -10.5 ps (6 endpoints), hold -1.7 ps at 9 ps (14), no pin over 110 ps

The stage took 71 minutes in all. Its repair met setup with 8.1 ps to
spare, and its routed result missed by 10.5 ps: 18.6 ps went between the
repair's view and the extraction of the routed wires (5.7 ps in route-10).
The worst path on the routed result (a scratch openroad run on 6_final.odb
with 6_final.spef, each corner read):

.. code-block:: text

   Startpoint: u_ingress/first$_SDFF_PN0_    clock network delay 622.8 ps (SS)
   Endpoint:   u_store/noise_enable_a$_SDFF_PN0_   clock network delay 514.3 ps
     u_ingress/wire140222/Y (BUFx16f_ASAP7_75t_R)   48.4 ps
     u_ingress/_2809_/Y (INVx4_ASAP7_75t_SL)        62.3
     u_ingress/_2947_/Y (OR4x2_ASAP7_75t_L)         61.9
     u_store/_15887_/Y (AO21x2_ASAP7_75t_R)         52.8
     u_store/place98853/Y (BUFx24_ASAP7_75t_L)      46.5
     u_store/place98852/Y (BUFx24_ASAP7_75t_L)      54.3
     u_store/wire139426/Y (BUFx16f_ASAP7_75t_R)     46.0
   slack -10.5 ps

The port register u_ingress/first sits on the east port branch and is
clocked 108.5 ps after the capturing flop at SS; the path runs across the
core through repeaters, two of them of the slowest voltage. The repair sees
the nets that it changes on wires estimated from placement, and the
routed wires of these long nets were slower than that.

Threshold-voltage stage
-----------------------

flow/eco_vt.tcl takes the closure's routed, extracted result, and on each
setup miss gives the cells of its worst path the next faster voltage while
hold at the cell's output holds, then on each hold miss the next slower
voltage while setup at the cell's output keeps 2 ps; the footprint and pins
stay, so nothing is routed again. On route-11 (5 minutes):

.. code-block:: text

   Before the swaps       setup -10.5 ps (6), hold -1.7 ps at 9 ps (14), 0 pins over 110 ps
   setup swaps            7: u_store/place98853, place98854, place98847, place98848 (L -> SL),
                          u_reducer/place107305, rebuffer129701, place107338 (L -> SL)
   hold swaps             14: twelve input buffers (input82, input378, input422, ...) and two
                          repair buffers in u_store/u_bank_a_matrix_0 (L -> R)
   After the swaps        setup +2.3 ps, hold 0.0 ps at 9 ps, 0 pins over 110 ps
   touched                141 + 21 = 162 of 7,090

Between the two passes the stage's report read a worst setup slack of
-700.5 ps with no setup endpoint failing; the next report, after the hold
pass, read +2.3 ps, and the scratch run on the final database read
+2.3 ps too. The -700.5 ps figure was not traced.

Final and sign-off
------------------

The final stage (reports, fill, GDS) took 10 minutes. The sign-off command
then ran on its database group by group, each group with its own
``--out``, side by side at 6, 3, 2, 2 and 1 threads (``signoff run
signoff/luffing_pmi.toml --only timing|layout|decks|logic|gatesim -D
work=<clone>/build/flow``), from the clean clone at commit 405bedd, without
``--record`` and not beside the locked limits, with the own checks beside
them; all of it took 60 minutes (timing 59, DRC 53). Every check of the
five groups passed; the slack check's only failure was its pending row,
which this record removes. The function checks (lock, design, bench,
coverage, mutants: CI runs them on each commit) and rebuilt, levels,
goals, faults and record, which only a whole run makes, were not run on
this database:

.. code-block:: text

   PASS  electrical   worst transition 109.2 ps at SS (u_bank_b_matrix_1 wd_in[37]), 99.7 at TT, 99.3 at FF
   FAIL  slack        45 of 46 items passed: the pending row luffing_pmi:slack, nothing fails under it
         setup   func  SS +2.3 ps (u_ingress/first to u_store/noise_enable_a)  TT +98.3  FF +133.3
                 shift SS +3,195 ps
         hold    func  SS +3.1 ps  TT +1.8 ps  FF +3.1 ps (u_store/seen[12] to u_store/subband[2] SI)
                 shift the same
         recovery +299.0 ps, removal +209.2 ps (FF)
   PASS  clocks       clock-pin slew 40.6 ps at TT; port registers within 39.3 ps of their mean at SS
   PASS  corners, parasitics, sdc, constrained, exceptions
   PASS  placement, grid, macros, power (193.3 mW at TT), ir (0.90% on VDD), routing; antenna n/a
   PASS  drc (0), lvs
   PASS  size (191,060 cells of 400,000), structure, equiv, crossings, rtl
   PASS  gatesim 22 of 22

Paths through the SRAMs are estimates (their timing views are typical
only), as is the power.

Own checks on the same database (``make -k own-checks``):

.. code-block:: text

   PASS cell mix      238,113 standard cells, 32,076.3 um2; SLVT 10.93%; hold buffers 10,075,
                      734.7 um2, 2.29% (cts 9,498, grt 491, eco 86)
   PASS floorplan     utilization 53.37%, aspect 1.499, die 244.890 x 366.120 um, nine chains
   PASS reset X, scan shift (chains of 3,529 to 3,530 flops and 81)
   FAIL clock         transition 95.4 ps at SS and 77.2 at FF (limit 60); skew 72.6 ps at SS
                      (43.4 at FF); port registers 58.8 ps at SS (41.2 at FF)
   FAIL ECO budget    115 nets over 90 ps and 6 hold endpoints at 10 ps (worst -0.9 ps): 121 of
                      7,090, met; 52 SRAM-input and 2 bus nets over 90 ps (the base's own aim)

The clock tree is route-10's, so the clock figures are too.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-10
     - route-11
   * - Setup at SS, functional (sign-off)
     - -5.0 ps, 6 endpoints
     - +2.3 ps
   * - Hold at FF / TT / SS (sign-off)
     - +4.0 / +5.1 / +7.7 ps
     - +3.1 / +1.8 / +3.1 ps
   * - Worst transition at SS (sign-off)
     - 109.2 ps
     - 109.2 ps
   * - Instances the closure touched
     - 346 (321 hold buffers on the wrong FF view)
     - 141, and 21 threshold-voltage swaps
   * - Hold buffers (own check, by origin)
     - 10,310, 2.34%
     - 10,075, 2.29%
   * - Closure's detailed routing
     - 68 min, 47.3 GB
     - 61.6 min, 47.6 GB
