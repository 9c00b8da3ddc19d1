eco-8: the base's closure stage on route-8's routed database (trial, stopped in routing)
=======================================================================================

``make eco`` (flow/eco.tcl with flow/eco_closure_targets.tcl: 110 ps of
transition, 9 ps of hold uncertainty at every corner) on a copy of run
route-8's work folder, with the scripts of commit ce6e516, at six threads.
Route-8 was built from older synthesis settings, so the copy's stage stamps
were renamed to the hashes that commit expects, which made make take
route-8's routed database as the input of the ECO stage. This is a trial
of the stage's scripts, not a build of record.

Before repair
-------------

The stage's own extraction read the routed design as sign-off did (setup
-14.3 ps in both):

.. code-block:: text

   worst slack max -14.3
   worst slack min -22.7        (9 ps of hold uncertainty; sign-off: -10.3 ps with 6)
   tns max -89.1
   tns min -758.4
   setup violations 16
   hold violations 175
   max slew violations 57       (limit 110 ps; worst 278.1 ps at gen_lane[2].u_lane/_15599_/A)

The worst transitions are on two-pin nets that run far, read from route-8's
6_final.odb:

.. code-block:: text

   load pin                                       driver                 HPWL (um)
   gen_lane[2].u_lane/_15599_/A                   BUFx10 (place118566)   183.3
   u_store/u_bank_a_noise/place113373/A           BUFx3 (place113377)    157.5
   gen_lane[3].u_lane/u_rotator.rotated_imag[9]/D OR3x4                  157.1
   gen_lane[3].u_lane/_17692_/A                   BUFx6f (place117231)   121.9
   u_ingress/ce_ready_port/SETN                   TIEHIx1                193.1
   u_reducer/u_sums_0/u_macro/wd_in[13]           AOI21x1                 55.9

Repair
------

.. code-block:: text

   repair_design          47 buffers on 28 nets, 1 resized
   setup after it         WNS -52.1 ps, 31 endpoints (gen_lane[2]), TNS -533.3 ps
   repair_timing -setup   221 resized, 30 pin swaps, 1 clone: WNS -7.8 ps, 4 endpoints (u_sums_2 wd_in[100])
   repair_timing -hold    57 hold buffers: -22.7 -> -5.0 ps (u_ingress/link_subband[2]/D), TNS -6.2 ps
   touched                215 added, 175 resized, 0 removed: 390 of 7,090
   legalization           13 cells moved

repair_design's buffers on the routed wires cost 38 ps of setup, as in run
eco-6 (-45.8 ps on the sums SRAMs' write data there), and setup repair,
which may only size, swap, clone and split on routed wires, won back all
but 7.8 ps. Not traced: which of the 28 nets took gen_lane[2]'s paths to
-52.1 ps.

Detailed routing
----------------

887 nets had no wires. The router started over the whole block and held
42 GB at six threads (60% of its first pass after 16 minutes). It was
stopped there so that route-9's tree and global-routing stages, which ran
beside it, did not swap. So this trial gives no routed figures.

Long nets before detailed routing
---------------------------------

A scratch openroad run on route-8's global-routing database (5_1_grt.odb, wires
estimated from placement, four threads) counted the signal nets by
half-perimeter: 2,075 from 50 to 75 um, 493 from 75 to 100, 652 from 100
to 125, 195 from 125 to 150, 19 from 150 to 175 and 2 over 175 um. Among
the longest are the sums SRAMs' read data (three pins, 150 to 166 um) and
the nets above. ``repair_design -max_wire_length 100`` there put 152
buffers on 68 nets (6 slew misses left of 167), and setup on those
estimated wires fell from -49.2 to -84.1 ps. So buffering by length or
slew alone costs setup before routing too; it is not in the flow.

Estimated against extracted wires
---------------------------------

Over the whole block the flow's wire estimate holds: route-8's SPEF carries
238.1 pF on 237,167 nets over 1,388,848 um of routed wire (0.171 fF/um,
47% of it on M3), and the platform estimates 0.173 fF/um. The misses are
local. The sums SRAM write-data net ``new_sum[13]`` (an AOI21x1 into
``u_sums_0`` ``wd_in[13]``, 55.9 um apart) carries 17.4 fF in the SPEF,
about twice the 9.7 fF that its half-perimeter gives, and sign-off reads
196.3 ps of transition at the pin, where the flow repaired to 85 ps.

What it shows
-------------

* The ECO stage reads the routed design as sign-off does.
* On route-8 it would not close setup: the slew repair's buffers cost more
  than setup repair wins back. Repairing these long two-pin nets before
  routing, or buffering them with setup in view, is the next step.
* Its detailed routing needs the whole machine, like the base's: it may not
  share it with another routing or a sign-off run.
