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
