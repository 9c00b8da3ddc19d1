route-3: place-6 through global and detailed routing
====================================================

The tree database of place-6 (commit 798f757, flow of commit 24b84b4, the
committed clock-tree settings) went through ``make grt`` and then
``make route``, both at 8 threads.

Global routing
--------------

Global routing ended without overflow. Repair at both corners then took
6,377 s, almost all of it in the setup pass, and the whole step 2 h 11 min
at 6.4 GB.

.. code-block:: text

   M2   32.78%   M3   43.21%   M4   11.85%   M5   19.69%   M6   1.67%   M7   4.40%
   Total  10830293  2327904  21.49%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1707285 um
   [INFO RSZ-0038] Inserted 153 buffers in 90 nets.
   0* | ... | -130.980 | -5301.3 | -11556.3 | 550 | u_reducer/write_sum\[15\]$_SDFF_PP0_/D
   final | 102 | 484 | 306 | 4 | 97 | +0.0% | -70.478 | -96.7 | -1024.4 | 39 | u_reducer/write_sum\[15\]$_SDFF_PP0_/D
   [INFO RSZ-0046] Found 590 endpoints with hold violations.
   final | 0 | 250 | 0 | +0.0% | -28.274 | -1466.066 | u_ingress/bank_write_data[387]$_DFF_P_/D
   [INFO RSZ-0032] Inserted 250 hold buffers.

The worst setup path is one SRAM read of the reducer's sums into
``write_sum`` (read data, adder, sum register), which repair could bring
from -131 to -70 ps but no further. The worst hold miss, at the data capture
flops next to the ``ce_data`` pins, did not move at all while 250 hold
buffers went in elsewhere. These flops clock late against the mean arrival
that the ``ce_data`` budgets count from, so the tree and not repair has to
close them (see place-6).

The same database read again in OpenSTA at SS with wires estimated from
placement gave -66.5 ps and TNS -195 ps: the framing copies
``u_ingress/link_subband[1]`` (-66.5 ps) and ``link_valid`` (-33.6 ps),
whose input nets still have a 267 ps transition, and ``ce_ready``
(-62.3 ps).

The ECO-budget check (scripts/check_eco_budget.py, wires estimated from
placement, each corner alone) on this database:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Nets over 90 ps at SS
     - 48 (none to an SRAM input or on the broadcast bus)
   * - Hold endpoints below 0 at FF with 10 ps uncertainty
     - 1,234 of 58,034, worst -54.4 ps (``u_ingress/bank_write_data``)
   * - SRAM inputs below 0 at FF with 10 ps
     - 0 of 1,448 timed, worst +1.4 ps
   * - Count against the 1,500-instance budget
     - 1,282, within

Detailed routing
----------------

Detailed routing ran from this global route at 8 threads with the 40 GB
swap file on, and finished clean after eight iterations in 3 h 16 min. The
process peaked at 48.9 GB resident, with up to 19 GB more in swap, so the
swap file is still needed.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 54391.     (iteration 0, 53 min)
   [INFO DRT-0199]   Number of violations = 6075.      (iteration 1, 65 min)
   [INFO DRT-0199]   Number of violations = 3519.
   [INFO DRT-0199]   Number of violations = 86.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 1350700 um.
   Total number of vias = 2223715.
   Elapsed time: 3:15:31[h:]min:sec. ... Peak memory: 48894540KB.

Most of the first iteration's markers were on M2 (17,697 end-of-line
keep-outs, 11,541 rechecks, 4,675 shorts), as in route-2, and the second
iteration cleared nine in ten of them. Route-2 was stopped in that second
iteration. This run shows that the block routes clean on this machine in
about 3 h 15 min once the swap file is on.

Final, GDS and sign-off
-----------------------

``make final`` (ORFS's finish and GDS merge) took about 25 minutes. The
sign-off command then ran on the final database in groups, side by side, each
with its own ``--out`` (``-D work=build/flow --only timing``, ``layout``,
``decks``, ``logic``, then ``structure`` and ``gatesim`` again after the
fixes below). A whole ``signoff run`` in one call was not made.

.. code-block:: text

   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.029278 ns (at least 0), u_reducer/u_sums_1/u_macro/rd_out[49] to
              u_reducer/write_sum[66]$_SDFF_PP0_/D; 53 of 56514 endpoints miss, by 0.3807 ns in all
         fail output_setup/func/SS: -0.010906 ns (at least 0), u_rst_sync/stage_2$_DFF_PN0_/QN to ce_ready
         fail hold/func/FF: -0.014493 ns (at least 0), ce_data[404] to u_ingress/bank_write_data[404]$_DFF_P_/D;
              90 of 56512 endpoints miss, by 0.6851 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 175 pins over; worst scan_enable_1836_buffer/A 1.461 ns (at most 0.12)
   PASS  corners      11 of 11 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   FAIL  drc          3 of 4 items passed   (only: the pending row had to go; the deck ran on 173 of 864 windows)
   FAIL  lvs          7 of 8 items passed   (only: the pending row had to go; metal traced to the cells' pins)
   FAIL  antenna      0 of 1 items passed   (only: the pending row had to go; the kit has no antenna rules)
   FAIL  power        4 of 5 items passed   (only: the pending row had to go)
   FAIL  parasitics   3 of 4 items passed   (only: the pending row had to go)
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   FAIL  rtl          5 of 6 items passed
         fail registers: 5258 of 27279 registers' next states differ from the RTL
   FAIL  structure    5 of 6 items passed   (8 constant outputs rpt_data[7:0])
   FAIL  ir           2 of 3 items passed   (only: the pending row had to go)
   PASS  gatesim      22 of 22 items passed (after the testbench fix below)

The sign-off routing check passed after 103 minutes (5 of 6 items, the
sixth being its stale pending row). The timing group's clocks, sdc,
constrained and exceptions checks were still running when the work landed,
so they give no verdict here.

The routing, DRC, LVS, antenna, power, IR and parasitics checks failed only because their
pending rows still said that no routed database existed, and the rows were
removed. Power on the sustained workload was 179.87 mW at TT (the sign-off
figure; an estimate, since the SRAMs' power is what their Liberty states). Static drop was 0.92% on VDD and 0.82% on VSS (fed at the M7 pins),
against 2.5%.

Setup misses at the same SRAM read into the reducer's sums that repair at
global routing could not close, by 29.3 ps on 53 endpoints. The SRAM timing
views are typical only, so this figure is an estimate. Hold misses by
14.5 ps at FF at the ``ce_data`` capture flops, as at global routing. Both
call for work before the next full pass: a register after the sums SRAMs'
read data, and a tree that brings the west-edge capture flops to the mean
arrival (the clock-tree trials after place-4 reached 32.4 ps of port-register
skew at FF).

The transition misses are on the scan enable and ``test_mode`` trees. The
flow reads the functional SDC, which holds both at 0, and its repair left
those nets unbuffered (1.46 ns at SS), so they miss in the shift mode and
are counted in both.

The constant outputs are the report beat's bits 7 to 0, which the interface
document fixes at 0. They are now listed under ``[[allow]]``, and the
structure check then passed (7 of 7).

The RTL comparison matched only part of the registers. 4,513 registers of the
RTL found no partner in the netlist, many of them arrays such as the lanes'
``cqi_scores``, and 745 registers' next states were found to differ. The final
netlist equals the synthesized one (equiv passed) and the bench passes on the
RTL, so the difference lies between the RTL and the synthesized netlist or in
the register matching. It was not diagnosed in this run.

The first gate-level run failed every test with ``unknown script operation``
right after ``BENCH PASS``: under Verilator the script loop went on reading
past its last line in the time step of ``$finish``. The testbench now waits
after ``$finish``. The bench passed again on the RTL (15 of 15), and the
gate-level check then passed on the synthesized and the final netlist from
three random starts and from all ones (22 of 22).

Own checks on the final database (``make own-checks``, with the extracted
parasitics):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Cell mix
     - passed: 231,627 standard cells, 30,892.5 um2; SLVT 12.42%; 2,833 hold buffers, 0.67% of the area
   * - Clock tree
     - failed: transition 87.8 ps at SS, 74.8 at FF; skew 168.4 and 110.0 ps; port registers 148.1 and 97.2 ps apart; SRAMs 48.9 ps early at SS, 29.7 at FF
   * - ECO budget
     - failed: 120 nets over 90 ps and 102 hold endpoints (222 of 1,500), SRAM hold at FF with 10 ps met (+13.2 ps), but 36 SRAM input and 4 bus nets over 90 ps
   * - Reset X
     - passed: 15,512 checks over 1,383 cycles
   * - Floorplan and scan
     - failed: utilization 54.73% against 53% +/- 1.5; the rest passed once its wire-layer test read the wires (it had counted every routed net as above M7)
   * - Scan shift
     - passed: chains of 3,432, 3,431 (six), 3,432 and 81 flops

Areas and outline of the routed design: standard cells 30,892.5 um2 (231,627
cells), taps 320.3 um2 (10,985), macros 14,747.0 um2 (12), fill 33,908.5 um2;
die 238.842 x 356.940 um, core 236.682 x 354.780 um at (1.080, 1.080).

The post-route repair (``make eco``) was not run on this design. Its count
is within the instance budget, but the repair at global routing had already
left both misses where they are, and its second detailed routing would take
hours that this run did not have.
