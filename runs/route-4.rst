route-4: place-10 and cts-5 of commit 301e912
==============================================

The RTL and flow of commit 301e912 (old sums zeroed at the read register,
clock repeaters only over 100 um) from synthesis on, in build/flow, eight
threads, with ``make cts`` and then ``make grt``. The RTL differs from the
committed one only by the declaration that commit 34a35d1 moves; 34a35d1
came before this run, so the stamps are those of the committed files.

place-10
--------

Synthesis gave 202,768 cells, 25,782.7 um2 of standard cells; the reducer
holds 26,392 (place-9: 203,853 and 27,502; the select in front of the
adders is gone). After detailed placement, at SS with estimated wires and
ideal clocks:

.. code-block:: text

   worst slack max 1.0
   tns max 0.0
   [INFO FLW-0930] Farthest link flop 245.5 um from its pin: ce_data[400] to u_ingress/link_subband[0]

Worst setup slack at the SRAM pins in OpenSTA on 3_place.odb: sums write
data 11.2 ps, address 192.9, write enable 259.8, enable 233.0; banks 189.3,
287.4, 333.3 and 558.5 ps. The worst write-data path still holds a ripple of
eleven MAJ cells: ABC maps the prefix adder of pmi_reducer_sum back into a
carry chain, so the RTL's structure does not survive synthesis.

cts-5
-----

The tree stage took 15 min 38 s (peak 4.4 GB). The balance:

.. code-block:: text

   [INFO FLW-0974] Moved 1 sinks of 1 cloned clock roots to their branches' leaf nets.
   round 1 flops target SS 615.7 ps, mean FF 343.3 ps; SRAMs 28.3 ps early at FF
   round 2 flops target SS 615.7 ps, mean FF 351.3 ps; SRAMs 40.9 ps early at FF
   round 2 balanced   (flop branches 606.8 to 630.0 ps at SS)

The repair after the tree, at SS and FF together (532 s):

.. code-block:: text

   [INFO RSZ-0094] Found 410 endpoints with setup violations.
       final | 106 | 156 | 65 | 0 | 9 | -0.0% |  -4.281 |    -4.3 |    -4.3 | 1 | u_ingress/first/D
   [INFO RSZ-0046] Found 4519 endpoints with hold violations.
       final |   1 | 6600 |  0 | +1.5% | -28.054 | -3417.725 | u_ingress/bank_write_data[395]/D
   [INFO RSZ-0032] Inserted 6600 hold buffers.
   worst slack max -4.1
   worst slack min -27.7
   tns max -5.8

Against cts-4 (1,238 setup endpoints, -251 ps at the repair's start, still
-94.6 ps after 4,260 iterations), setup is 4.1 ps short after the tree. Hold
misses by 27.7 ps at the ``ce_data`` capture flops, as in route-3, since the
input budgets count from the mean arrival and those flops still come early
or late against it.

The own checks on 4_cts.odb (wires estimated from placement, each corner
alone), scripts/check_clock.py:

.. code-block:: text

   FAIL SS clock transition: worst 261.5 ps at clkbuf_leaf_17_clk_free/A, 631 of 33309 pins over 60 ps
   PASS SS insertion delay: min 589.1, mean 633.3, max 755.9 ps at 28216 flops
   FAIL SS skew: 166.7 ps; FAIL SS port register skew: 123.0 ps (492 port registers)
   PASS SS SRAM offset: 84.6 ps before the flops (recorded)
   FAIL FF clock transition: worst 274.6 ps, 321 pins over 60 ps
   PASS FF insertion delay: min 349.0, mean 400.8, max 513.5 ps
   FAIL FF skew: 164.6 ps; FAIL FF port register skew: 110.5 ps
   PASS FF SRAM offset: 46.7 ps before the flops, limit at least 45 ps

and scripts/check_cells.py: 234,978 standard cells, 31,515.5 um2, SLVT
11.65%, hold buffers named hold* 2,497 cells (0.58%), taps 11,035, die
240.300 x 359.640 um, core 238.140 x 357.480 um; it fails only on fill,
which comes with routing.

What this shows: the SRAM offset now meets 45 ps at FF. Skew is about the
same as route-3's (166.7 against 168.4 ps at SS), so the repeaters inside
the tree's levels were not its cause in cts-4; dropping them raised the worst
clock transition to 261.5 ps at the input of a leaf buffer. The skew inside
the branches, about 165 ps with branch means within 23 ps, is what is left
to work on.

cts-6, a trial of repeaters every 50 um on the same placement (commit
bb8a0dd), balanced in two rounds (SRAMs 48.2 ps early at FF by the balance's
measure), but the repair after the tree opened at -148.7 ps on
``u_store/u_bank_a_noise/u_macro/wd_in[6]`` with 684 endpoints, against
-44.6 ps and 410 in cts-5, and stood at -50.3 ps after 1,555 iterations,
when it was stopped for landing. Its clock transition was not measured. The
flow went back to cts-5's setting (commit f93b871), and the tree and
global-routed databases of cts-5 and this run's global routing were put back
in build/flow with their stamp, so ``make route`` starts from them.


Global routing
--------------

``make grt`` on this database took 31 min 8 s (peak 6.7 GB):

.. code-block:: text

   Total         10985375       2403666           21.88%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1756287 um
   [INFO RSZ-0038] Inserted 203 buffers in 115 nets.
   [INFO RSZ-0094] Found 484 endpoints with setup violations.
          0* | ... | -50.947 | -2677.0 | -5715.2 | 484 | gen_lane[1].u_lane/u_sinr/lower_2[2][15]
       final | ... |   0.030 |     0.0 |     0.0 |   0 | u_ingress/bank_write_data[18]
   [INFO RSZ-0046] Found 882 endpoints with hold violations.
       final | 0 | 515 | 0 | +0.1% | -25.351 | -2733.064 | u_ingress/bank_write_data[387]/D
   [INFO RSZ-0032] Inserted 515 hold buffers.

Global routing has no overflow at 21.88% use, and setup is met on its
parasitics after 1,020 s of repair (route-3: -70.5 ps after 6,377 s). Hold
still misses by 25.4 ps at FF at the ``ce_data`` capture flops, which the
repair cannot buffer without breaking their 289 ps setup budget: the
``ce_data`` inputs count from the mean clock arrival with a minimum input
delay of 0, and the capture flops are clocked up to 110 ps apart at FF
(port register skew above). Detailed routing of this database (about three
hours at eight threads in route-3) did not fit before landing.

The ECO-budget check (scripts/check_eco_budget.py) on 5_1_grt.odb, wires
estimated from placement, each corner alone:

.. code-block:: text

   PASS SS transition: 54 of 236127 nets have a sink over 90 ps
   FAIL SS SRAM and bus transition: 12 nets to SRAM inputs and 0 broadcast bus nets over 90 ps
   PASS FF hold: 3052 of 59587 endpoints with negative slack, worst -61.9 ps at u_store/write_data[128]/SI
   PASS FF SRAM hold: 0 of 1448 timed SRAM inputs with negative slack, worst 7.2 ps
   FAIL ECO budget: 54 nets over 90 ps and 3052 hold endpoints at 10 ps make 3106, budget 1500

Most of the hold endpoints are scan inputs between neighbours of a chain
whose clocks differ by up to the tree's 165 ps of skew; the flow's own
repair, at both corners in one session with its 10 ps margin, reported only
the ``ce_data`` flops. The tree's skew is the item to close before this
database is worth routing in detail.

Detailed routing and final
--------------------------

``make route`` started from the global-routed database above (stamps of
commit 301e912's files), eight threads, with the 40 GB swap file on. The
tree's skew was still open, but detailed routing was run so that every
sign-off check gets a figure on the current RTL.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 55481.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 5501.
   [INFO DRT-0199]   Number of violations = 3508.
   [INFO DRT-0199]   Number of violations = 111.
   [INFO DRT-0199]   Number of violations = 0.        (iteration 4)
   Total wire length = 1393055 um.
   Elapsed time: 1:32:32[h:]min:sec. ... Peak memory: 48851532KB.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 1 h 33 min (route-3: 3 h 16 min and eight
iterations) and peaked at 48.9 GB with up to 16 GB in swap. ``make final``
(fill, the final report with its extraction, the GDS merge) took 11 minutes.

Sign-off of the routed design
-----------------------------

The sign-off command ran on the final database in groups side by side, each
with its own ``--out`` (``-D work=build/flow --only timing``, ``layout``,
``decks``, ``logic``, ``gatesim``), with the configuration of commit
bab5e8e.

.. code-block:: text

   OPEN  slack        38 of 45 items passed
         fail setup/func/SS: -0.031858 ns, u_reducer/write_scores[264]$_SDFF_PN0_/QN to
              u_reducer/u_sums_2/u_macro/wd_in[104]; 290 of 58041 endpoints miss, by 2.027 ns in all
         fail hold/func/SS: -0.009985 ns, u_store/multiply_group[4]$_SDFF_PN0_/QN to
              u_store/matrix[273]$_DFFE_PP_/SI; 7 of 58039 endpoints miss, by 0.02759 ns in all
         fail hold/func/TT: -0.004068 ns, the same path; 5 endpoints
         fail hold/func/FF: -0.006986 ns, ce_data[385] to u_ingress/bank_write_data[385]$_DFF_P_/D;
              97 of 58039 endpoints miss, by 0.3063 ns in all
         (the shift mode: the same four)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 47 pins over; worst u_reducer/place105007/A 0.2292 ns (at most 0.12)
         (TT 25 pins, FF 13, and the same in the shift mode)
   PASS  parasitics   3 of 3    PASS  corners  11 of 11
   PASS  placement    4 of 4    PASS  macros   11 of 11    PASS  grid  7 of 7
   PASS  routing      5 of 5 (3,188 s)    N/A  antenna (the kit has no antenna rules)
   PASS  power        4 of 4: 181.6 mW on the sustained workload at TT
   PASS  ir           2 of 2: VDD 0.933%, VSS 0.842% (at most 2.5), fed at the M7 pins
   PASS  drc          3 of 3 (180 of 900 windows; 0 violations)
   PASS  lvs          7 of 7 (metal traced to the cells' pins)
   OPEN  size         1 of 2: 188,668 cells, buffers and ties aside (at most 150,000)
   PASS  structure 7 of 7    PASS  equiv 6 of 6    PASS  crossings 5 of 5
   OPEN  rtl          5 of 6: 5,260 of 28,049 registers' next states differ from the RTL
   PASS  gatesim      22 of 22

Power and IR drop rest on the SRAMs' Liberty and stated macro power, and
every path through an SRAM on its typical view, so those figures are
estimates.

The scan enable and ``test_mode`` trees, which broke the transition limit
in route-3 at up to 1.461 ns, are now buffered: the flow's own SDC leaves
both ports free. 47 other pins stay over 120 ps at SS, the worst at the
input of a placement buffer in the reducer.

Setup misses into the sums SRAMs' write data. The flow timed this path
at -4.9 ps on sign-off's own parasitics, and sign-off at -31.9 ps: the
difference is the 27 ps of setup uncertainty, which the flow never applied
at the SRAM clock pins. flow/repair_targets.tcl gave those pins their own
hold uncertainty (10 ps, for the ECO), and a pin's own uncertainty replaces
the clock's in OpenSTA for setup too, with 0. Commit 93a4945 repeats the
clock's setup uncertainty on the pins; it takes effect from the floorplan
on and has not been rerun. The path itself still holds a ripple of eleven
MAJ cells (ABC's mapping of the prefix adder), and the SRAM's clock comes
176 ps before that flop's at SS.

Hold misses at FF at the ``ce_data`` capture flops, whose input delay counts
from the mean arrival at the port registers, and at SS on scan paths
between the free clock's branch and the channel store's gated one.

The rtl check failed as in route-3, with the same counts on the
global-routed database (645 s) and on the final one (968 s). Its notes
name 572 RTL registers and 402 netlist registers with no partner. A Yosys
run of pmi_lane alone through ``synth -run :fine`` (the first half of the
flow's synthesis) recodes ``job_kind`` as a state machine and sets bits 6
and 7 of the rotator's ``total_1`` constant; the lanes without the 45-degree
rotation also hold ``job_queue[k][1]`` at a constant. Such registers lose
their partners, and the registers that they feed then differ from free
start states, down to the reducer's held words. This is a diagnosis by
reading, not yet tested by a changed synthesis; the other partnerless
registers (``tag_read_pointer``, ``result_slot``, ``form_phases`` and more,
whose names do stand in the netlist) are not explained.

Own checks on the final database (``make own-checks``, with the final
report's extracted parasitics; 6_final.spef):

.. code-block:: text

   PASS standard cells: 235737 cells, 31582.6 um2, LVT 68241, RVT 139852, SLVT 27644
   PASS SLVT share: 27644 of 235737 standard cells, 11.73%, limit 35%
   PASS hold buffers: 2511 cells, 183.1 um2, 0.58% of the standard-cell area, limit 8%
   PASS taps: 11035 cells, 321.8 um2
   PASS fill: 315012 filler and decap cells, 34535.5 um2
   PASS macros: 12 macros, 14747.0 um2, expected 12
   PASS outline: die 240.300 x 359.640 um, core (1.080, 1.080) to (239.220, 358.560), 238.140 x 357.480 um
   FAIL SS clock transition: worst 133.7 ps at clkbuf_leaf_17_clk_free/A, 401 of 33309 pins over 60 ps
   PASS SS insertion delay: min 509.1, mean 537.9, max 612.5 ps at 28216 flops
   FAIL SS skew: 103.4 ps over 28216 flops, limit 50 ps
   FAIL SS port register skew: 76.6 ps over 492 port registers (mean 563.6 ps), limit 50 ps
   PASS SS SRAM offset: SRAMs arrive 87.1 ps before the flops (recorded, the limit applies at FF)
   FAIL FF clock transition: worst 131.1 ps at clkbuf_leaf_17_clk_free/A, 59 of 33309 pins over 60 ps
   PASS FF insertion delay: min 300.3, mean 325.0, max 384.2 ps
   FAIL FF skew: 83.9 ps over 28216 flops, limit 50 ps
   FAIL FF port register skew: 52.8 ps over 492 port registers (mean 344.8 ps), limit 50 ps
   PASS FF SRAM offset: SRAMs arrive 45.8 ps before the flops, limit at least 45 ps
   PASS SS transition: 161 of 236127 nets have a sink over 90 ps
   FAIL SS SRAM and bus transition: 102 nets to SRAM inputs and 2 broadcast bus nets over 90 ps
   PASS FF hold: 72 of 59587 endpoints with negative slack, worst -5.8 ps at u_store/matrix[373]$_DFFE_PP_/SI
   PASS FF SRAM hold: 0 of 1448 timed SRAM inputs with negative slack, worst 22.4 ps
   PASS ECO budget: 161 nets over 90 ps and 72 hold endpoints at 10 ps make 233, budget 1500
   PASS reset X: 0 X, Z or non-low outputs in 15512 checks over 1383 clk cycles
   FAIL utilization: 54.80% of the core (cells, taps and macros), target 53% +/- 1.5
   PASS aspect: core 238.140 x 357.480 um, height to width 1.501
   PASS scan chains 1 to 8: 3,526 or 3,527 flops on clk, 81 on ctrl_clk; 28294 of 28294 scan flops on a chain
   scan shift: PASS, chain lengths 3527, 3527, 3526, 3527, 3527, 3526, 3527, 3526, 81

On the extracted wires the tree's skew is 103.4 ps at SS and 83.9 at FF,
against 166.7 and 164.6 on the estimated wires of cts-5: the estimate
overstated it. The ECO budget, 3,106 on the global-routed database, is 233
on the routed one, most of the scan-input hold misses being gone. The
SRAM inputs' transitions still miss the base's own 85 ps aim on 102 nets.

The timing group's other checks finished after 4,611 s:

.. code-block:: text

   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   OPEN  clocks       13 of 16 items passed
         fail port_skew/func/SS/clk: 0.065795 ns (at most 0.04521), u_ingress/bank_write_data[385]$_DFF_P_/CLK
              at 0.6037, mean 0.5379; 135 of 499 port registers over
         fail port_skew/func/TT/clk: 0.054937 ns; 101 of 499 over
         fail port_skew/func/FF/clk: 0.048419 ns; 43 of 499 over

This is the first routed design on which the sign-off clocks check has
finished. The clock-pin slew at TT and the tree items pass; the port
registers, on their own branch (``clk_ports``), spread too far about their
mean, as the own check found (76.6 ps at SS on its count of 492 port
registers).

Post-route ECO
--------------

``make eco`` ran on a copy of the routed work folder (eight threads), while
the sign-off groups read the base.

eco-1 (commit bab5e8e's flow/eco.tcl, with the base's targets of
flow/repair_targets.tcl: 85 ps, and the flow's 10 ps hold margin on top of
the SDC's 6 ps):

.. code-block:: text

   Before repair
   worst slack max -11.1
   worst slack min -22.6
   setup violations 40
   hold violations 313
   max slew violations 699
   [INFO RSZ-0038] Inserted 338 buffers in 258 nets.
   [INFO RSZ-0046] Found 1559 endpoints with hold violations.
   instances touched 1624 of 1500 allowed
   [ERROR FLW-0950] The ECO touched 1624 instances, more than ECO_MAX_INSTANCES (1500)

The stage stopped at its budget, as it should. It repaired to the base's
figures, which are tighter than the ECO's own limits. Commit 1aa1f7a gives
the ECO its own targets (flow/eco_targets.tcl: 90 ps, and 10 ps of hold
uncertainty with no margin on top).

eco-2 (commit 1aa1f7a):

.. code-block:: text

   Before repair
   worst slack max -11.1
   worst slack min -26.6
   setup violations 40
   hold violations 563
   max slew violations 433
   [INFO RSZ-0038] Inserted 174 buffers in 159 nets.
       0* | ... | -52.993 | -240.2 | -2753.3 | 121 | u_regs/cfg_restriction\[45\]$_SDFFE_PN1P_/D
    final | ... |   0.545 |    0.0 |     0.0 |   0 | gen_lane\[0\].u_lane/u_column.half_imag\[0\]\[11\]$_SDFFCE_PN0P_/D
   [WARNING RSZ-0066] Unable to repair all hold violations.
    final |  0 | 125 | 0 | +0.0% | -26.602 | -3544.092 | u_ingress/bank_write_data[385]$_DFF_P_/D
   instances added 447
   instances resized 74
   instances touched 521 of 1500 allowed
   instances moved by legalization 18
   nets without wires 1102, 25 before repair

The repair fitted the budget with 521 instances: 174 buffers for 159 nets
over 90 ps, 103 resized and 6 cloned cells for setup (+0.5 ps in the
stage's own view), and 125 hold buffers, after which hold repair gave up at
the ``ce_data`` capture flops (-26.6 ps with 10 ps of uncertainty). Its
detailed routing then loaded the whole block again, at 42 GB resident and
up to 23 GB in swap, and went slowly: iteration 0 took 43 minutes (4,792
violations) and iteration 1 had reached 60% after 24 minutes more. It was
stopped there, before landing; eco-2 has no routed result and no sign-off
figure.

Two findings from comparing the stage's view with sign-off's on the same
database. First, the stage's setup slack on the sums SRAMs' write pins
lacked the 27 ps setup uncertainty (see above; commit 93a4945 also makes
the ECO's targets drop the base's pin uncertainty). Second, its hold slack
at the ``ce_data`` capture flops is about 14 ps worse than sign-off's at FF
(-21.1 against -7.0 ps on sign-off's parasitics, read per corner): the flow's
SDC, written after the tree in a session with both corners loaded, names
one reference pin for the input delays, whose fast-corner arrival (287.8 ps)
lies below the mean of the port registers at FF (325.0 ps). The stage
therefore tries to fix hold that sign-off does not see there. Not yet
changed.

Where the skew comes from
-------------------------

scripts/clock_paths.tcl (a diagnostic, not a check) listed the clock path
of every flop of ``clk`` on the final database at SS with 6_final.spef
(late arrivals, so the figures sit above the own check's midpoints):

.. code-block:: text

   flops 28216: 547.7 to 654.7 ps, mean 578.2
   branch                          flops  min    mean   max
   lane clock gate                 19949  547.7  574.8  604.2
   free clock (clk_free_root)       6619  556.2  582.0  654.7
   port registers (clk_ports_root)   487  563.6  602.3  645.3
   channel store's fetch gate       1161  586.2  605.0  615.8
   cells from port to flop   21: 19949 flops, mean 574.8
                             22:  7516, 583.6     23: 232, 589.4
                             24:   317, 617.5     25: 202, 640.5
   leaf nets 1498, spread inside a leaf net at most 15.4 ps (median 1.3)

The latest flops, in u_ingress (247 of the 519 at 24 or 25 cells), u_store
(201) and u_reducer (70), sit behind one to three repeaters that
``repair_clock_nets -max_wire_length 100`` puts on long tree wires after the
tree is built (``wire12995x`` between ``clkbuf_5_4__f_clk_free`` and its
leaf buffer, for u_store/write_data[386] at 654.7 ps). Flops behind two such
repeaters arrive 47 ps after those behind none, and behind three 62 ps
after. flow/cts_balance.tcl pads only the branch roots, so these stages are
never balanced, and they are the tail of the skew and of the port-register
spread. The branch means themselves differ by 30 ps. The next tree should
let the tree builder buffer those wires itself, or balance leaf by leaf
after the repeaters.
