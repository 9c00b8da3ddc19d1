route-13: the clock tree held to 40 ps of load transition at the tree stage
==========================================================================

Run route-13 lays out the RTL of commit 02a6d45 again from synthesis with
the flow of commit cc37fe7 (later commits changed comments in the tree
stage's scripts, which the stage's hash takes in, and folded a repeated
measurement in ``flow/cts_slew.tcl`` into a procedure, whose report on the
scratch tree below is the same to the byte as before), by ``make cts`` from
synthesis in an empty build folder (two tree stages with earlier forms
of the mend were set aside, the first stopped, the second after a few
minutes of global routing on it), ``make
grt`` and ``make route`` (``FLOW_NUM_CORES=12`` from global routing on),
then ``make final FLOW_ECO=0``, which finishes the
routed design without the closure. It was run to find whether the tree
stage's mend brings the routed clock tree under the required 60 ps clock
transition. The closure of commit 1d8e62d, the threshold-voltage stage and
the final stage then ran on the same routed base (Closure, below). The
whole sign-off command and the ECO revision were not run on it, so it is
not signed off and route-12c stays the design of record.

The tree stage of commit d152e31 (those comments and the refactor), run
again at 8 threads in a scratch folder from route-13's placement, wrote a
``4_cts.odb`` and ``4_cts.sdc`` identical to route-13's (sha1 e9697cd6 of
the database) and the same tree-stage reports, so the stamps of route-13's
tree, global-routing and routing stages were renamed to the present
hashes and the closure started from route-13's routed base.

Cause
-----

Route-12c's worst clock pins (119.4 ps at SS and 109.2 ps at FF,
``clkbuf_leaf_309_clk_free/A``; 201 and 35 pins over 60 ps) are inputs of
leaf buffers. The tree stage was run again on this placement up to the wire
repair after the tree, with route-12's tree scripts and the port registers'
change below, and every clock net was measured at SS on the stage's
estimated wires (M5), in a scratch openroad run outside the repository:

.. code-block:: text

   net                           worst (ps)  loads  HPWL (um)  driver
   clknet_6_26__leaf_clk_free        88.9      23     51.8     BUFx12f
   clknet_6_55__leaf_clk_free        85.0      22     52.4     BUFx12f
   ctrl_clk (the port's net)         78.5       1      -       port, BUFx2 in the constraints
   clknet_6_27__leaf_clk_free        77.9      18     36.5     BUFx12f
   clknet_6_54__leaf_clk_free        77.4      17     40.1     BUFx12f
   clknet_8_77__leaf_lane_clk        76.2      17     38.7     BUFx12f
   ...                            18 nets over 60 ps, 76 over 45 ps, of 3,563

The bottom nets of the tree builder's H-trees carry the tail. The builder
stops splitting a region at 15 sinks, and where the flops crowd, one
BUFx12f drives 13 to 23 leaf-buffer inputs of 2.26 fF each: with the wire,
55 to 69 fF. At SS a BUFx12f gives about 1.04 ps of output transition per
fF (the Liberty table at 40 ps of input transition), so the driver's own
edge is 60 to 80 ps before any wire. The stage's wire repair only splits
wires over 60 um, and the subtree balance only adds delay, so nothing in
the stage looked at these nets. The port net of ``ctrl_clk`` is the second
kind: the constraints drive every input from a BUFx2, and the tree's root
stands about 50 um from the pin, below the north SRAM row.

Mends
-----

- ``flow/cts_slew.tcl`` (new, after the wire repair and before the subtree
  balance): every clock net whose worst load transition at SS on the
  estimated wires is over 40 ps gets its driver swapped up BUFx12f,
  BUFx16f, BUFx24 (the same input capacitance; about 1.04, 0.81 and 0.63 ps
  per fF), and a net still over with a BUFx24 has its loads split into
  groups of at most six under new BUFx24 buffers at the groups' centres; it
  measures again after each round. 40 ps leaves 20 ps for the routed wires.
  A first version read the slews after the swaps without a full timing
  update and saw no change; it now updates the timing each round.
- ``flow/cts_post.tcl``: a BUFx12f beside the ``ctrl_clk`` pin once the
  tree stands. Put there before the tree, the buffer was moved by the tree
  builder to the tree's root, 51 um from the pin, and the port net stayed at
  84.4 ps.
- ``flow/cts_pre.tcl``: the port registers that are not in the ``ce_``
  column join ``clk_free`` before the tree, in place of a branch of their
  own (``clk_ports``), as route-12b's closure had moved them after routing.
  The closure no longer sources ``flow/eco_port_clock.tcl``.

Stages
------

.. code-block:: text

   synthesis        13.6 min
   floorplan         1.6 min
   placement        19.2 min (global 12.7, repair 1.9, detailed 4.6); setup -2.7 ps (ideal clocks),
                    as route-12
   clock tree       20.3 min; transition repair: 174 drivers swapped, 86 buffers added in four
                    rounds (112, 60, 32, then 2 nets over 40 ps: u_store/net126047 43.5 ps and
                    u_store/net126041 41.7 ps, repeater nets of the wire repair); 125 subtree and
                    9 branch delay buffers; 9,136 hold buffers; setup met, hold +3.2 ps
   global routing   30.7 min; no overflow, 20.77% use, 1,749,290 um; 201 slew buffers, 505 hold
                    buffers; setup +0.0 ps after repair (from -9.1 ps at u_lane_clock_gate/u_icg/ENA)

The tree stage's balance (4_cts_balance.rpt) brought the flop branches to
621.0 to 625.6 ps of mean arrival at SS (route-12's stage: 629.3 ps at the
reference register), and the SRAMs 36.9 ps before the flops at FF. Inside
the branches the subtree balance left ``clk_free``'s sinks at 574.4 to
651.1 ps and the lanes' at 603.6 to 663.6 ps (4_cts_subtree.rpt): it pads
in steps of one BUFx4, 26 to 36 ps, so subtrees up to about half a step
apart stay as they are at each level.

The own clock check on the tree stage's database, on the platform's
estimated clock wires (51 ohm/um, about two and a half times M5's), gave:

.. code-block:: text

   SS   transition worst 81.3 ps at clkbuf_leaf_36_clk_free/A, 15 of 36,076 pins over 60 ps;
        skew 83.2 ps; port registers 59.3 ps; SRAMs 75.0 ps early
   FF   transition worst 85.5 ps (the same pin), 17 pins over 60 ps; skew 79.8 ps;
        port registers 57.1 ps; SRAMs 46.4 ps early

Its worst pin is at the end of a repeater's 64 um wire to four leaf buffers
at the west edge: 15 ps at the driver and 81 ps at the far load on those
wires, and under 40 ps on M5's.

Detailed routing and finish
---------------------------

.. code-block:: text

   routing          52,819, 5,738, 3,463, 94, 11, 11, 0 violations; 92.1 min at 12 threads,
                    peak 48.9 GB with up to 19 GB of swap
   finish           make final FLOW_ECO=0 (fill, extraction, reports, GDS), about 20 minutes

Own checks on the routed design (6_final.odb and 6_final.spef of
``make final FLOW_ECO=0``, that is before any closure):

.. code-block:: text

   PASS cell mix      237,604 standard cells, 32,069.6 um2; SLVT 11.47%; hold buffers 9,565,
                      697.4 um2, 2.17% (cts 9,060, grt 505)
   FAIL clock         transition 45.2 ps at SS and 39.6 at FF (limit 60; 0 of 36,076 pins over),
                      the worst at clkbuf_leaf_90_clk_free/A; skew 84.7 ps at SS and 51.4 at FF
                      (limit 50); port registers 51.0 ps apart at SS (limit 50) and 33.8 at FF;
                      SRAMs 47.6 ps before the flops at FF (81.2 at SS); insertion 510.6 to
                      595.2 ps at SS
   FAIL ECO budget    138 nets over 90 ps at SS and 31 hold endpoints at FF with 10 ps (worst
                      -6.2 ps): 169 of 7,090, met; 72 SRAM-input and 1 bus nets over 90 ps (the
                      base's own aim); SRAM-input hold at FF with 10 ps -2.4 ps (6 inputs)

Against route-12c and route-11, whose figures are after their closures:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - route-12c
     - route-13 (no closure)
   * - Worst clock transition, SS / FF
     - 95.4 / 77.2 ps
     - 119.4 / 109.2 ps
     - 45.2 / 39.6 ps
   * - Clock pins over 60 ps, SS / FF
     - 179 / 30
     - 201 / 35
     - 0 / 0
   * - Skew at the flops, SS / FF (own limit 50 ps)
     - 72.6 / 43.4 ps
     - 90.7 / 50.7 ps
     - 84.7 / 51.4 ps
   * - Port registers apart, SS / FF (own limit 50 ps)
     - 58.8 / 41.2 ps
     - 50.9 / 36.5 ps
     - 51.0 / 33.8 ps
   * - SRAM-input nets over 90 ps (base's aim about 85 ps)
     - 52
     - 62
     - 72

The tree stage's mend holds on the routed wires: the clock transition is
met at both corners with 15 ps to spare at SS. The skew is not mended: the
subtree balance pads in steps of one BUFx4, and the transition repair's
splits add a level to some subtrees, so the flops still spread over 84.7 ps
at SS. The SRAM-input nets are the base's repair at 85 ps on estimated
and global-route wires, which the routed wires exceed; before the closure
the count stands above route-12c's final figure. Route-13 has not been
through the closure, the threshold-voltage stage, the sign-off command or
the ECO revision.

A run of the sign-off command's clocks, electrical and slack groups on this
database (``signoff run signoff/luffing_pmi.toml -D work=<build>/flow --out
<scratch> --only clocks,electrical,slack -j 6``) was stopped unfinished
after 32 minutes, before it gave a verdict. Its functional-mode reports at TT
and FF, which it had written, show what the closure is there for: data
pins over the 120 ps transition limit at FF (the worst 145.9 ps on
``u_ingress/ce_ready_port``'s SETN, a constant net, then 138.7 ps at
``u_ingress/_2823_/A``) and hold misses of about 1 ps at TT.

Closure
-------

``make final FLOW_NUM_CORES=12`` with the flow of commit 1d8e62d ran the
closure, the threshold-voltage stage (``flow/eco_vt.tcl`` as in route-12c)
and the final stage on route-13's routed base, 157.8 minutes in all. The
closure of that commit holds the SRAM inputs to 80 ps at SS through
run-time copies of the SRAM views, and moves flops that the tree builder
hung on H-tree nets to the nearest leaf net (``flow/eco.tcl``).

.. code-block:: text

   before repair    setup -11.1 ps, hold -6.7 ps with 9 ps of uncertainty; 220 pins over their
                    transition limit (mostly SRAM inputs over 80 ps)
   moves            u_store/write_a (from clknet_6_6__leaf_clk_free, 25.5 um to its new leaf
                    buffer) and u_store/fetch_left[4] (from clknet_6_12__leaf_clk_free); one
                    tie cell moved 182.6 um onto its flop
   repair           173 buffers on 171 transition nets; setup repair from -16.7 ps to +1.5 ps
                    (66 resized, 18 pin swaps, 6 clones); 24 hold buffers;
                    255 of 7,090 instances touched (208 added, 47 resized)
   routing          from the guides, one round: 53,162, 5,648, 3,505, 72, 12, 7, 7, 0
                    violations, 110.6 min at 12 threads, peak 47.8 GB; 0 antenna violations
   after routing    setup -14.0 ps (23 endpoints), hold -1.2 ps with 9 ps (12 endpoints)
   vt stage         17 swaps: setup +2.1 ps, hold -1.2 ps with 9 ps (10 endpoints), that is
                    +1.8 ps with the constraints' 6 ps; 272 instances touched in all
   vt and final     about 29 minutes together (fill, extraction, reports and GDS)

Own checks on the final database (``make own-checks``, 6_final.odb and
6_final.spef):

.. code-block:: text

   PASS cell mix      237,812 standard cells, 32,100.2 um2; SLVT 11.47%; hold buffers 9,594,
                      699.5 um2, 2.18% (cts 9,060, grt 505, eco 29)
   FAIL clock         transition 45.5 ps at SS and 40.2 at FF (limit 60; 0 of 36,076 pins
                      over); skew 63.4 ps at SS (limit 50, missed) and 45.8 at FF (met); port
                      registers 51.0 ps apart at SS (missed) and 33.8 at FF; SRAMs 47.2 ps
                      before the flops at FF (met); insertion 532.2 to 595.6 ps at SS
   FAIL ECO budget    59 nets over 90 ps at SS and 19 hold endpoints at FF with 10 ps (worst
                      -1.6 ps): 78 of 7,090, met; 1 SRAM-input and 2 bus nets over 90 ps;
                      SRAM-input hold at FF with 10 ps -0.3 ps (one input,
                      u_store/u_bank_a_matrix_0/u_macro/wd_in[126])
   PASS reset X, floorplan (utilization 53.31%, aspect 1.499, macros and keep-outs), scan
                      shift (chains of 3,529 to 3,530 flops and 81); 26.6 min for all

.. list-table::
   :header-rows: 1

   * - Figure
     - route-11
     - route-12c
     - route-13, closed
   * - Worst clock transition, SS / FF
     - 95.4 / 77.2 ps
     - 119.4 / 109.2 ps
     - 45.5 / 40.2 ps
   * - Clock pins over 60 ps, SS / FF
     - 179 / 30
     - 201 / 35
     - 0 / 0
   * - Skew at the flops, SS / FF (own limit 50 ps)
     - 72.6 / 43.4 ps
     - 90.7 / 50.7 ps
     - 63.4 / 45.8 ps
   * - Port registers apart, SS / FF (own limit 50 ps)
     - 58.8 / 41.2 ps
     - 50.9 / 36.5 ps
     - 51.0 / 33.8 ps
   * - SRAM-input nets over 90 ps (base's aim about 85 ps)
     - 52
     - 62
     - 1

Every figure of the table comes back to route-11's or better except the
skew at FF (45.8 ps against 43.4, within the own 50). Still missed: the
skew at SS (63.4 ps against 50), the port registers' spread at SS
(51.0 ps against 50), one SRAM-input and two bus nets over 90 ps, and the
SRAM-input hold at FF with the ECO's 10 ps (-0.3 ps on one input).

A run of the sign-off command's clocks, electrical and slack groups on this
final database (``--only clocks,electrical,slack -j 5``, an output folder
of its own) ran beside the own checks. Electrical (13 of 13 items) and
slack (45 of 45) passed after 34 minutes: setup +2.1 ps at SS in the
functional mode (u_reducer/u_control.u_maximum.level_1_value[41]/D),
+95.3 ps at TT and +131.4 ps at FF; hold +1.8 ps at SS, +1.4 ps at TT and
+2.4 ps at FF at worst; paths through the SRAMs are estimates. The clocks
group had not finished after 71 minutes and the run was stopped, so it
gave no verdict. The whole sign-off command and the ECO revision were not
run.
