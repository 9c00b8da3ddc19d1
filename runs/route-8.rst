route-8: core for the routed design, smaller SRAM offset, finer clock leaves
===========================================================================

Run route-8 built the frozen RTL of commit 301e912 with the flow of commit
d6b58db. Synthesis was route-7's, found up to date by its content hash in a
copy of route-7's build folder; the floorplan onward ran again in a clean
clone, at 8 threads. It carries four changes, each aimed at one of
route-7's misses:

* The core is sized for the growth from the scan netlist to the routed
  design (13.5% of the cell area, route-7 grew 13.6%), not for placement's
  8%, since route-7 ended at 54.86% against 53% (commit 0ca270c).
* The SRAMs' clock offset window at FF is 36 to 46 ps instead of 48 to 60.
  Route-7 kept 34.8 ps of SRAM-input hold at FF with the ECO's 10 ps of
  uncertainty, while the sums SRAMs' write data missed setup at SS by
  11.6 ps (commit 0ca270c).
* The port registers are split between the two port branches by distance
  to each branch's centre, starting from the 30 um split (commit 0ca270c).
* Buffers every 30 um, flop clusters of 10 within 30 um and the wire repair
  after the tree at 60 um, chosen in run cts-8 (commits f0605d6, d6b58db).

The first start of the tree stage stopped at the depth guard (FLW-0975,
the ungated flops spread from 10 to 15 levels, 39 of 6,620 sinks at 15),
which now allows six levels (commit d6b58db).

Floorplan and placement
-----------------------

.. code-block:: text

   Floorplan: cells 25782.7 um2, scan growth 2062.6 um2, repair 3759.1 um2, taps about 10514 (306.6 um2), macros 14747.0 um2
   Floorplan: core 242.244 x 363.420 um at 53% utilization
   worst slack max 2.8
   tns max 0.0

The die is 244.404 x 365.580 um (89,348.8 um2, under the 90,000 um2 goal).

Clock tree
----------

.. code-block:: text

   ports_west   409 sinks, levels 6 to 9: 6 50 7 180 8 169 9 10
   free        6620 sinks, levels 10 to 15: 10 1 11 6132 12 246 13 182 14 20 15 39
   round 1 flops target SS 588.0 ps, mean FF 333.4 ps; SRAMs 67.0 ps early at FF
   round 2 flops target SS 588.0 ps, mean FF 337.2 ps; SRAMs 43.1 ps early at FF
   clk  slow  reference ... offset +12.80 ps
   clk  fast  reference ... offset +8.24 ps
   final |  181 | 357 | 110 | 0 | 28 | -0.0% |  0.139 | 0.0 | 0.0 | 0 |
   [INFO RSZ-0032] Inserted 8912 hold buffers.

Setup repair after the tree closed from -129.0 ps (518 endpoints, all on
the sums SRAMs' write data) to +0.14 ps; route-7 ended that step at
-11.9 ps. Hold repair put 8,912 buffers in one pass (route-7: 10,503 in two)
and left -6.3 ps on a ``ce_data`` capture flop. The reset synchronizer's
last stage stayed on the east port branch, 106 ps after the flops' target
at SS (694.2 ps against 588.0): the split by distance kept it there, since
it lies nearer the east group than the ``ce_data`` column. Port registers
with no other within 30 um now go on the ungated flops' tree (commit
8075810), which this run does not have. The stage took 18.5 minutes.

Global routing
--------------

No overflow at 21.00% use. repair_design put 282 buffers on 141 nets;
setup repair took the design from -81.4 ps (574 endpoints) to -0.09 ps (1
endpoint, ``u_sums_0`` ``wd_in[100]``); hold repair added 490 buffers and
left -4.0 ps at ``u_ingress/bank_write_data[242]`` in the flow's view. The
stage took 47 minutes (route-7: 60 minutes, -7.1 ps).

Detailed routing and final
--------------------------

Detailed routing reached 0 violations after seven iterations (52,692,
5,803, 3,636, 94, 4, 4, 0) in 1 h 54 min at 8 threads, with a peak of
48.6 GB (part of it in swap while a CI replica shared the machine for the
first 70 minutes). Fill, the GDS and the final report took about 14
minutes. The tree to GDS took 3 h 16 min.

Own checks on the routed design
-------------------------------

scripts/check_cells.py and scripts/check_floorplan.py (final database)
and scripts/check_clock.py (6_final.spef at SS and FF):

.. code-block:: text

   PASS standard cells: 235619 cells, 31883.0 um2, LVT 69604, RVT 138652, SLVT 27363
   PASS SLVT share: 27363 of 235619 standard cells, 11.61%, limit 35%
   PASS hold buffers: 9394 cells, 684.8 um2, 2.15% of the standard-cell area, limit 8%; cts 8904, 649.1 um2; grt 490, 35.7 um2
   PASS outline: die (0.000, 0.000) to (244.404, 365.580), 244.404 x 365.580 um, core (1.080, 1.080) to (243.324, 364.500), 242.244 x 363.420 um
   PASS utilization: 53.34% of the core (cells, taps and macros), target 53% (CORE_UTILIZATION) +/- 1.5
   FAIL SS clock transition: worst 88.4 ps at clkbuf_leaf_391_clk_free/A, 173 of 35614 pins on 3531 clock nets over the limit of 60 ps
   PASS SS insertion delay: min 476.3, mean 528.4, max 632.4 ps at 28216 flops of clk
   FAIL SS skew: 156.1 ps over 28216 flops, limit 50 ps
   PASS SS SRAM offset: SRAMs arrive 82.8 ps before the flops (mean 445.6 ps over 12 SRAMs, range 377.1 to 506.4)
   FAIL FF clock transition: worst 76.4 ps at clkbuf_leaf_391_clk_free/A, 9 of 35614 pins on 3531 clock nets over the limit of 60 ps
   PASS FF insertion delay: min 285.5, mean 321.9, max 382.7 ps at 28216 flops of clk
   FAIL FF skew: 97.2 ps over 28216 flops, limit 50 ps
   PASS FF SRAM offset: SRAMs arrive 47.7 ps before the flops (mean 274.2 ps over 12 SRAMs, range 231.8 to 313.9), limit at least 36 ps

The finer leaves took the worst clock transition from 120.7 to 88.4 ps at
SS and from 112.8 to 76.4 ps at FF, with 173 and 9 pins over 60 ps (route-7:
394 and 92). The skew rose from 127.7 to 156.1 ps at SS: the repeaters
that the 60 um wire repair adds sit below the branch roots, where the
balance can't see them, and the deepest leaves of the ungated flops are
four levels below the rest. A tree whose leaves need no repair after it
remains to be built. The hold buffers came to 9,394 (2.15% of the cell
area), counted by the marks that each stage now gives them.

scripts/check_eco_budget.py (6_final.spef):

.. code-block:: text

   PASS SS transition: 130 of 237167 nets have a sink over 90 ps, 1 of them held constant in this mode, all counted against the budget
   FAIL SS SRAM and bus transition: 77 nets to SRAM inputs and 6 broadcast bus nets over 90 ps, which the base must repair itself
   PASS FF hold: 58 of 58429 endpoints with negative slack, worst -9.6 ps at u_reducer/u_report.rpt_data[15]$_SDFFCE_PN0P_/SI, counted against the budget
   PASS FF SRAM hold: 0 of 1448 timed SRAM inputs with negative slack, worst 16.8 ps at u_store/u_bank_a_matrix_0/u_macro/wd_in[94]
   PASS ECO budget: 130 nets over 90 ps and 58 hold endpoints at 10 ps make 188, budget 7090

The smaller SRAM offset left 16.8 ps of SRAM-input hold at FF with the
ECO's 10 ps of uncertainty (route-7: 34.8 ps at 56.5 ps of offset; the
change predicted about 20). The SRAM-input nets over 90 ps fell from 154 to
77, and the bus nets rose from 1 to 6.

Sign-off
--------

The sign-off command ran on the final database in groups, side by side
from 06:38 (``--only`` timing, layout, decks, logic and gatesim, each with
its own ``--out``, from the run's clean clone, without ``--record``):

.. code-block:: text

   fail setup/func/SS: -0.014265 ns (at least 0), u_reducer/write_scores[264]$_SDFF_PN0_/QN to u_reducer/u_sums_2/u_macro/wd_in[103]; 16 of 58041 endpoints miss, by 0.0891 ns in all
   fail hold/func/SS: -0.010253 ns (at least 0), u_store/multiply_group[3]$_SDFF_PN0_/QN to u_store/gen_multiplier[1].partial[0][9]$_DFF_P_/SI; 4 of 58039 endpoints miss, by 0.02731 ns in all
   fail hold/func/TT: -0.007158 ns (at least 0), scan_in[2] to u_store/index[1]$_DFFE_PP_/SI; 11 of 58039 endpoints miss, by 0.03092 ns in all
   fail hold/func/FF: -0.007207 ns (at least 0), ce_data[402] to u_ingress/link_subband[2]$_SDFF_PN0_/D; 19 of 58039 endpoints miss, by 0.0403 ns in all
   fail slew/func/SS: 24 pins over; worst gen_lane[2].u_lane/_15599_/A 0.2781 ns (at most 0.12), u_store/u_bank_a_noise/place113373/A 0.2429 ns (at most 0.12)
   fail registers: 5258 of 28048 registers' next states differ from the RTL

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7
     - route-8
   * - Setup at SS, functional mode
     - -11.6 ps, 52 endpoints, TNS -0.204 ns
     - -14.3 ps, 16 endpoints, TNS -0.089 ns
   * - Hold at SS / TT / FF
     - met / met / -4.1 ps (5)
     - -10.3 ps (4) / -7.2 ps (11) / -7.2 ps (19)
   * - Pins over 120 ps at SS
     - 89, worst 181.9 ps
     - 24, worst 278.1 ps
   * - Clock transition, SS / FF (own check)
     - 120.7 / 112.8 ps
     - 88.4 / 76.4 ps
   * - Skew, SS / FF (own check)
     - 127.7 / 81.9 ps
     - 156.1 / 97.2 ps
   * - SRAMs before the flops, FF / SS
     - 56.5 / 107.9 ps
     - 47.7 / 82.8 ps
   * - Utilization, die area
     - 54.86%, 86,421.5 um2
     - 53.34%, 89,348.8 um2
   * - Port registers from their mean at SS (sign-off)
     - 98.2 ps, 6 of 499 over
     - 104.1 ps, 57 of 499 over
   * - Hold buffers
     - 10,963, 2.53%
     - 9,394, 2.15%
   * - Power at TT, IR drop (estimates)
     - 181.4 mW, 0.93%
     - 193.0 mW, 0.90%

Passed: placement, grid, macros, power, IR, routing, DRC, LVS, parasitics,
corners, size, structure, equiv, crossings, gatesim (22 of 22). The rtl
check is open as on route-7, since route-8 has route-7's synthesis.

The smaller SRAM offset took the write paths' TNS from -0.204 to
-0.089 ns, but the worst path stayed: the flow read it at -0.09 ps after
global routing and sign-off at -14.3 ps, a gap that a repair on the routed
wires must close. The hold misses at SS and TT are new. They most likely
come from the larger skew, but the paths have not been traced, nor has the
worst transition (278.1 ps on a lane's internal net).

Not run on route-8: the scan shift and reset checks (scripts/scan_shift_sim.py,
scripts/check_reset_x.py), the whole sign-off command in one call, and any
post-route closure (make eco) or ECO revision.

The clocks check (finished at 07:53) passed clock-pin slew at TT but not
the port registers:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.10406 ns (at most 0.04521), u_rst_sync/stage_2$_DFF_PN0_/CLK at 0.6324, mean 0.5284; 57 of 499 port registers over
   fail port_skew/func/TT/clk: 0.07779 ns (at most 0.04521), u_rst_sync/stage_2$_DFF_PN0_/CLK at 0.4742, mean 0.3964; 6 of 499 port registers over
   fail port_skew/func/FF/clk: 0.06075 ns (at most 0.04521), u_rst_sync/stage_2$_DFF_PN0_/CLK at 0.3827, mean 0.3219; 5 of 499 port registers over

Exceptions 3 of 3, constrained 19 of 19 and sdc 23 of 23 passed.
