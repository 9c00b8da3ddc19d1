eco-6: post-route repair of route-6 towards sign-off
=====================================================

``make eco`` on a copy of route-6's work folder (RTL of commit 301e912,
flow of commit 6c1880c to the routed database), eight threads, with the
ECO stage's scripts as changed in this run: flow/eco.tcl,
flow/eco_reference.tcl and flow/eco_closure_targets.tcl. Five attempts, none of which finished;
each one's figures decided the next.

Cause of route-6's setup miss
-----------------------------

The port budgets take, for each clock, the register whose clock arrives
nearest the mean of all registers (sign-off's ``at_mean_arrival``). The
flow has the slow and fast corners in one session, so it gets one register
for both: on route-6 that was ``gen_lane[4].u_lane/window[0][7]``. Sign-off,
one corner at a time,
took ``gen_lane[0].u_lane/sample_matrix[289]`` at SS and
``gen_lane[1].u_lane/base_hold[3]`` at FF. Read in one diagnostic openroad
session on route-6's 6_final.odb and its SPEF (late arrivals of the clock's
falling edge, from the clock port, the half period taken off):

.. code-block:: text

   corner  register                                  latency
   slow    gen_lane[4].u_lane/window[0][7]           550.6 ps  (the flow's, both corners)
   slow    gen_lane[0].u_lane/sample_matrix[289]     566.7 ps  (sign-off's at SS)
   fast    gen_lane[4].u_lane/window[0][7]           319.1 ps
   fast    gen_lane[1].u_lane/base_hold[3]           330.0 ps  (sign-off's at FF)

Against sign-off's references the flow read the inputs' setup about 16 ps
better and their hold about 11 ps worse, strung up to eight hold buffers
(``BUFx2_ASAP7_75t_R``, about 27 ps each at SS) on the ``ce_data`` inputs,
and sign-off then measured -23.6 ps at their capture flops.

flow/eco_reference.tcl now picks a register for each corner in the ECO's
extraction session, nearest that corner's own mean, and flow/eco.tcl
rewrites the routed SDC so that every ``-max`` budget refers to the slow
one and every ``-min`` budget to the fast one:

.. code-block:: text

   reference clk max gen_lane[0].u_lane/sample_matrix[289]$_DFFE_PP_/CLK, 0.00 ps from the mean of 505.48 ps
   reference clk min u_reducer/u_accumulators.totals[101]$_DFF_P_/CLK, 0.00 ps from the mean of 297.27 ps
   reference ctrl_clk max u_regs/held_address[4]$_DFFE_PP_/CLK, 0.05 ps from the mean of 83.17 ps
   reference ctrl_clk min u_regs/held_address[3]$_DFFE_PP_/CLK, 0.12 ps from the mean of 45.88 ps

With them the ECO read route-6 as sign-off did: setup -23.6 ps, 268
endpoints, TNS -2,902.2 ps (sign-off: -23.6 ps, 268, -2.902 ns), and hold
-6.6 ps with 9 ps of uncertainty (sign-off: -3.5 ps with 6). The base flow
itself still takes one register for both corners: its fix needs the same
choice in the constraints that the flow reads after the tree, and a new
tree and routing, and is not made here.

Attempt 1: removing the hold buffers
------------------------------------

A step ahead of repair removed each hold buffer on an input path that
missed setup while the hold slack through its output, less its fast delay,
kept a margin. ``remove_buffers`` under ``global_route -start_incremental``
stopped at once:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The incremental global route derives a net's route from its detailed wires
and finds none that reaches the pins of the merged net.

Attempt 2: SLVT hold buffers
----------------------------

The step instead gives each such hold buffer the SLVT cell of its
footprint, which keeps its pins in place, and puts the old cell back where
the hold slack through its output falls under 2 ps on top of the ECO's
hold uncertainty. Of 1,608 hold buffers on the 268 failing input paths,
393 were swapped and none was put back; setup went from -23.6 ps (268
endpoints) to -9.1 ps (32 endpoints, TNS -104.5 ps), hold unchanged.
``repair_design`` then stopped with ``EST-0104 inconsistent parasitics
state``, since cells swapped outside the resizer leave its parasitics
stale. The step now reads the extracted parasitics again after swapping.

Attempt 3: the limits after sign-off
------------------------------------

With flow/eco_targets.tcl (90 ps data transition, 10 ps hold
uncertainty, the limits of the ECO that follows sign-off):

.. code-block:: text

   [INFO RSZ-0034] Found 222 slew violations.
   [INFO RSZ-0038] Inserted 380 buffers in 222 nets.
   [INFO RSZ-0094] Found 190 endpoints with setup violations.
       final |       0 |     918 |        0 |     13 |   106 |    +0.1% |  -45.805 |     -852.5 |    -2048.1 |    169 | u_reducer/u_sums_2/u_macro/wd_in[56]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 12 hold buffers.
   instances touched 1080 of 1500 allowed

The slew repair buffered the sums SRAMs' write data, whose setup had
passed, and setup fell to -45.8 ps there. The run was stopped at 10% of
detailed routing's first iteration, since its result would miss setup by
more than the base. The 90 ps limit on these nets needs setup margin that
the base does not have there.

Attempt 4: sign-off's limits
----------------------------

flow/eco_closure_targets.tcl, chosen with
``ECO_TARGETS=flow/eco_closure_targets.tcl``: 110 ps data transition
(sign-off's 120 less 10) and 9 ps hold uncertainty (the SDC's 6 and 3).

.. code-block:: text

   Before repair
   worst slack max -23.6
   worst slack min -6.6
   setup violations 268
   hold violations 85
   max slew violations 159
   Input hold buffers on setup misses 1608: 393 made SLVT, 0 kept for hold
   After the input hold buffers
   worst slack max -9.1
   [INFO RSZ-0038] Inserted 138 buffers in 77 nets.
   [INFO RSZ-0094] Found 125 endpoints with setup violations.
   [INFO RSZ-0051] Resized 407 instances: 192 up, 1 up match, 0 down, 214 VT
       final |       0 |     407 |        0 |      2 |    63 |    +0.0% |  -34.520 |     -373.7 |     -760.2 |     69 | u_reducer/u_sums_2/u_macro/wd_in[56]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 83 hold buffers.
       final |       0 |      83 |            0 |    +0.0% |   0.079 |   0.000 | gen_lane[5].u_lane/u_rotator.imag_1[3]$_DFF_P_/D
   instances added 223
   instances resized 519
   instances touched 742 of 1500 allowed
   instances moved by legalization 21
   nets changed or new 1373

The ``ce_data`` inputs were mended, but slew repair again cost the sums
SRAMs' write data their setup (-34.5 ps at ``u_sums_2`` ``wd_in[56]``, 69
endpoints). The run went on to detailed routing, since it trades route-6's
hold and transition misses for a setup miss on fewer endpoints.

Its first detailed routing was killed by the kernel for lack of memory
(32.5 GB resident and about 29 GB in swap, with a 40 GB swap file, while a
sign-off run's routing check held 13 GB beside it):

.. code-block:: text

   Out of memory: Killed process 5715 (openroad.bin) total-vm:63982256kB, anon-rss:32493792kB

With a second swap file (64 GB in all) the same repair (742 instances, the
same figures: the stage repeats exactly at eight threads) reached 60% of
detailed routing's first iteration in 25 minutes, 43.6 GB resident, and
stopped:

.. code-block:: text

       Completing 50% with 829 violations.
   [ERROR DRT-1231] Pin gen_lane\[2\].u_lane/window\[1\]\[256\]$_DFFE_PP_/SE does not have access point
       Completing 60% with 1276 violations.
   Error: eco.tcl, 383 DRT-1231

The pin's net, a leaf of the scan enable tree, was not among those that
repair changed.

Attempt 5: neighbours' nets routed again
----------------------------------------

flow/eco.tcl now also takes the wires off every net (clock nets aside) of a
cell within 1 um of an added, resized or moved cell, so that these are
routed again inside their old guides, and writes the repaired database
(5_4_eco_repaired.odb) before detailed routing.

The neighbours' nets came to 10,748, and with the nets that repair changed
12,145 nets had no wire. Detailed routing stopped at the same pin, later in
the first iteration and with more violations open, since more nets were
being routed again:

.. code-block:: text

   nets of neighbouring cells routed again 10748 (halo 1.0 um)
   nets changed or new 12121
   [ERROR DRT-1231] Pin gen_lane\[2\].u_lane/window\[1\]\[256\]$_DFFE_PP_/SE does not have access point
       Completing 60% with 5998 violations.

Read from 5_4_eco_repaired.odb against 5_route.odb: the flop
(``SDFHx1_ASAP7_75t_L`` at (58.644, 129.060) um, R0) and each of the 38
cells within 2 um beside it and 0.3 um above and below keep their cell and
place; none is new. The cause therefore lies not in a changed neighbour,
and the halo step is no fix for it. The step that the tool traps of the
sign-off command's guide name for this error is to take the wires off the
named pin's net as well and route again; flow/eco.tcl does not do that yet.
Each attempt reached the error about 20 minutes into the first iteration.

Later reading: one reference pin a port
---------------------------------------

The per-side rewrite above did not do what it meant to. OpenSTA keeps one
reference pin for a port and clock edge, the one read last, for ``-min``
and ``-max`` alike: on a three-flop netlist in sta, a ``-max`` budget
referred to one flop and a ``-min`` budget to another both came out of
``write_sdc`` and ``report_checks`` on the second. The routed constraints
list each port's ``-min`` line before its ``-max`` line, so every budget of
this run referred to the slow register (``sample_matrix[289]``), at both
corners. The setup figures above stand, since the slow register is
sign-off's at SS; the inputs' hold at FF was not read against sign-off's
fast register, and the hold figures above rest on that.

``flow/eco_reference.tcl`` was therefore replaced by
``flow/budget_offsets.tcl``, which keeps the one reference register and
moves each budget by its own corner's offset of that register from the
mean (slow corner for ``-max``, fast for ``-min``). The tree stage runs it
after the branch balance, and the ECO runs it again on its extracted
parasitics, from the constraints' own values.

Outcome
-------

No routed result of the ECO exists, so route-6 stays the design of record,
and no ECO result went through sign-off. What the run settled:

- The port budgets' reference register is the cause of route-6's setup
  miss, and the ECO's slow register reads the inputs' setup as sign-off
  does (its fast register never took effect: see the later reading).
- SLVT hold buffers mend the ``ce_data`` inputs without hold loss (setup
  -23.6 to -9.1 ps, 393 cells).
- Slew repair of the sums SRAMs' write data costs their setup: at 90 ps
  -45.8 ps, at 110 ps -34.5 ps. The base must repair those nets with setup
  margin, or the ECO must keep them at their present slew.
- The ECO's detailed routing needs about 60 GB of resident and swap memory
  and the machine to itself (64 GB of swap), and stops with DRT-1231 on a
  pin that nothing near it changed.
