Luffing-PMI runs
================

One row per run that decided something. Timing is at SS in the functional
mode unless a column says otherwise; figures that rest on the SRAMs'
typical-only views are estimates. Each run's record, with the tool's lines,
the diagnosis and the fix, is the file of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - LANES
     - Cells
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Outcome
   * - synth-1
     - synthesis
     - 8
     - 317,995
     - about 38,100
     -
     -
     -
     -
     -
     - Six times the planned cells; lane arithmetic reviewed
   * - synth-2
     - synthesis
     - 8 and 6
     - 255,240 and 217,150
     - 31,501 and 26,943
     -
     -
     -
     -
     -
     - Six lanes chosen; still four times the planned cells
   * - place-1
     - detailed placement
     - 8
     - 255,240
     - 31,501 (synthesis)
     - -1,242.5
     - -107,695
     -
     -
     -
     - Lane column former spread out; link paths miss by 100 ps
   * - place-2
     - detailed placement
     - 6
     - 214,838
     - 30,763 (placed)
     - -556.0
     - -42,882
     -
     -
     -
     - Ingress first flag, scan_out and reset synchronizer paths; no lane path
   * - place-3
     - global routing estimate
     - 6
     - 223,200
     - 27,825 (synthesis)
     - -463.4
     - -20,820
     -
     - 0
     -
     - Routability mode dropped; bus read on the congestion map
   * - cts-1
     - clock tree trials
     - 6
     - 214,838
     -
     -
     -
     -
     -
     -
     - Stock tree 750 ps of insertion; tree built in branches
   * - route-1
     - detailed routing, stopped
     - 6
     - 214,838
     -
     - -602.9
     - -79,733
     - -41.7
     - 0
     -
     - Out of memory in detailed routing at 8 threads
   * - place-4
     - detailed placement, clock tree
     - 6
     - 222,563
     - 27,835 (synthesis)
     - -143.9
     - -37,072
     -
     -
     -
     - Reset synchronizer to ce_ready and link valid fanout
   * - synth-3
     - synthesis
     - 6
     - 199,364
     - 25,269
     -
     -
     -
     -
     -
     - Flattening inside the units saves 10%; size limit still missed
   * - route-2
     - detailed routing, first iteration
     - 6
     - 222,563
     -
     - -12.8
     - -81.0
     - -38.2
     - 0
     - 59,274 (first iteration)
     - Global route repaired; detailed routing 75 min an iteration, stopped
   * - place-5
     - detailed placement
     - 6
     - 199,364
     - 25,269 (synthesis)
     - -338.8
     - -178,705
     -
     -
     -
     - Link valid flop at the west pins; left to the placer after this
   * - place-6
     - clock tree and repair
     - 6
     - 199,364
     - 25,269 (synthesis)
     - -243.6 placed, -84.6 after the tree
     - -4,203 placed, -1,816 after the tree
     - -28.5
     -
     -
     - Chain ends to scan_out, ready loop, reset synchronizer to ce_ready
   * - route-3
     - GDS and sign-off in groups
     - 6
     - 199,364
     - 30,893 (routed)
     - -29.3 sign-off SS
     - -381 sign-off SS
     - -14.5 sign-off FF
     - 0
     - 0 (router); sign-off DRC passed
     - Routes clean in 3 h 16 min; SRAM reads to the reducer sums and ce_data hold miss
   * - place-7
     - detailed placement
     - 6
     - 199,760
     - 25,340 (synthesis)
     - -2.3
     - -5.9
     -
     -
     -
     - Setup repair after placement; ready port flop; chain ends; write pins of the sums SRAMs next
   * - cts-3
     - clock tree, stopped in repair
     - 6
     - 199,760
     -
     - -353.9 at the repair's start
     -
     -
     -
     -
     - Branch means balanced; the tree builder's cloned roots left SRAMs and a port register without a tree
   * - place-8
     - detailed placement
     - 6
     - 202,643
     - 25,748 (synthesis)
     - -2.9
     - -23.9
     -
     -
     -
     - An adder for each sums SRAM; placement target met; early sign-off passed
   * - cts-4
     - clock tree and repair
     - 6
     - 202,643
     -
     - -251.1 at the repair's start
     -
     -
     -
     -
     - SRAMs on an own clock, 150 ps early at SS; ripple adders; repeaters unbalance the tree
   * - place-9
     - detailed placement
     - 6
     - 203,853
     - 25,910 (synthesis)
     - -0.9
     - -1.3
     -
     -
     -
     - Prefix adders; the first word's select still in front of them
   * - route-4
     - GDS, sign-off in groups
     - 6
     - 202,768
     - 31,583 routed
     - +1.0 placed, -31.9 at sign-off
     - 0 placed, -2,027 at sign-off
     - -10.0 at SS, -7.0 at FF (sign-off)
     - 0
     - 0
     - Routed clean in 1 h 33 min; setup misses into the sums SRAMs (the flow had no setup uncertainty at their clock pins), hold at the ce_data flops and scan inputs, port-register skew 65.8 ps; ECO budget 233 of 1,500
   * - cts-6
     - clock tree, stopped in repair
     - 6
     - 202,768
     -
     - -148.7 at the repair's start, -50.3 when stopped
     -
     -
     -
     -
     - Clock repeaters every 50 um cost setup at the bank SRAMs' write pins; setting of route-4 kept
   * - eco-1
     - post-route repair, stopped at its budget
     - 6
     - 202,768
     -
     - -11.1 before (the stage's view)
     - -202.4 before
     - -22.6 before
     -
     -
     - 1,624 instances against 1,500 with the base's targets; the ECO now has its own
   * - eco-2
     - post-route repair, stopped in detailed routing
     - 6
     - 202,768
     -
     - -11.1 before, +0.5 after repair (the stage's view)
     - -202.4 before
     - -26.6 before and after, with 10 ps
     -
     - 4,792 after iteration 0
     - 521 instances within 1,500; detailed routing of the whole block in swap, too slow to finish before landing
   * - route-5
     - clock tree and repair; global routing stopped
     - 6
     - 202,768
     -
     - +3.0 placed, -220.6 after the tree
     - 0 placed, -1,431 after the tree
     - -150.3 after the tree
     -
     -
     - First run with the SRAM pins' setup uncertainty; ``ce_*`` inputs far off after the tree: the tree builder took 76 of the 486 port registers as sinks (found during route-6)
   * - route-6
     - GDS and sign-off (in groups, then whole)
     - 6
     - 236,727 routed
     - 31,663.3
     - -23.6 (sign-off)
     - -2,902 (sign-off)
     - -3.5 at FF (sign-off)
     - none
     - 0
     - Every port register a sink of its branch; setup misses only on ce_data behind hold buffers; make signoff from a clean checkout: SIGNOFF OPEN (size, rtl, slack, clocks, electrical)
   * - eco-6
     - post-route repair of route-6, stopped in detailed routing
     - 6
     - 236,727 routed
     -
     - -23.6 before, -9.1 after the SLVT hold buffers, -34.5 after repair at 110 ps (the stage's view)
     - -2,902 before
     - -6.6 before with 9 ps, +0.08 after repair
     -
     - DRT-1231 at 60% of the first iteration
     - Reference register for each corner found the setup miss's cause; slew repair of the sums SRAMs' write data costs their setup; routing stopped by DRT-1231 twice and once by lack of memory
   * - route-7
     - GDS and sign-off in groups
     - 6
     - 236,358 routed
     - 31,636.7
     - -11.6 (sign-off)
     - -204 (sign-off)
     - -4.1 at FF (sign-off)
     - none
     - 0
     - Built from an empty folder; port budgets moved to each corner's mean: the ce_data inputs pass, setup misses only on the sums SRAMs' write data
   * - route-7-hold-buffers
     - reading of route-7's stage databases
     - 6
     - 236,358 routed
     - 31,636.7
     -
     -
     -
     -
     -
     - 10,963 hold buffers (799.2 um2, 2.53%), not the 6,260 that the tree stage's last pass reported; the cell check now counts them by origin
   * - cts-8
     - tree step alone on route-7's placement, estimated wires
     - 6
     - 236,358 placed
     -
     -
     -
     -
     -
     -
     - Clock pins over 60 ps at SS from 444 to 147 (worst 132 to 77 ps) with buffers every 30 um, clusters of 10 within 30 um and the wire repair at 60 um
   * - synth-4
     - synthesis and floorplan with the sign-off rtl check
     - 6
     - 203,304 synthesized
     -
     -
     -
     -
     -
     -
     - rtl check passes on the synthesized netlist (0 of 28,601 registers differ) with flops kept by name and job_queue's source bit only in lanes 4 and 5; not yet routed
   * - route-8
     - GDS and sign-off in groups
     - 6
     - 235,619 routed
     - 31,883.0
     - -14.3 (sign-off)
     - -89 (sign-off)
     - -10.3 at SS, -7.2 at FF (sign-off)
     - none
     - 0
     - Utilization 53.34% met, clock transition 88.4 ps (from 120.7), pins over 120 ps 24 (from 89); skew and port skew worse; setup still on the sums SRAMs' write data
   * - eco-8
     - closure stage on route-8's routed database, stopped in detailed routing
     - 6
     - 235,619 routed
     -
     - -14.3 before, -52.1 after slew repair, -7.8 after setup repair (the stage's view)
     - -89 before
     - -22.7 before with 9 ps, -5.0 after
     -
     - not reached
     - The stage reads setup as sign-off does; slew repair on routed wires costs setup; its detailed routing needs 42 GB
   * - synth-5
     - synthesis alone
     - 6
     - 205,281 synthesized
     - 26,038.1 (synthesis)
     -
     -
     -
     -
     -
     - The 32 sums write-data adders mapped on their own: 232.8 ps at SS instead of an 11-MAJ ripple (488 ps on route-8's worst path); 0.6% more area
   * - route-9
     - GDS and sign-off in groups
     - 6
     - 234,542 routed
     - 31,807.6
     - -9.1 (sign-off)
     - -201 (sign-off)
     - -1.1 at FF (sign-off)
     - none
     - 0
     - rtl check passes; port registers 47.4 ps at SS (from 104.1), skew 114.0 ps (from 156.1), hold only -1.1 ps at FF; setup on the sums SRAM inputs, the maximum tree and register-port bits; 45 pins over 120 ps
   * - route-10
     - GDS after the closure stage, sign-off in groups
     - 6
     - 238,349 routed
     - 32,093.0
     - -5.0 (sign-off)
     - -10 (sign-off)
     - +4.0 at FF (sign-off)
     - none
     - 0
     - Only setup open (6 endpoints: 2 from the port register u_ingress/first, 4 into the maximum tree); clocks and electrical pass (port registers 39.3 ps, worst transition 109.2 ps); the closure's 321 hold buffers rested on a fast corner without the extraction (fixed after the run)
   * - route-11
     - route-10's routed base, the corrected closure and the threshold-voltage stage; GDS, sign-off in groups
     - 6
     - 238,113 routed
     - 32,076.3
     - +2.3 (sign-off)
     - 0 (sign-off)
     - +3.1 at FF (sign-off)
     - none
     - 0
     - Every check of the five sign-off groups passes (the function checks and rebuilt, levels, goals, faults and record not run); setup lost 18.6 ps between the closure's repair and its routed result, and 7 faster-voltage swaps on the routed wires won it back; the own clock-tree figures stay route-10's
   * - eco-11
     - ECO revision of route-11: repair, then detailed routing in its second round (stopped unfinished)
     - 6
     - 238,113 + 130 added
     - 32,076.3 (base)
     - +8.4 (repair's view before routing)
     - 0 (repair's view)
     - -0.5 at FF with 10 ps (repair's view)
     - none
     - 246 at 90% of the second round's 2nd iteration
     - Repair touched 155 of 7,090 instances (119 slew buffers, 11 hold buffers); routing's first round stopped with DRT-1231 on an untouched scan-enable pin; the stage's retry routed past that point in a second round, which was stopped unfinished; no final database, no sign-off
   * - route-12
     - RTL of commit 02a6d45 from synthesis with the flow of commit 82fe430; the closure of commit 76c4fd7 (fresh routing), the threshold-voltage stage, GDS; sign-off in groups
     - 6
     - 237,438 routed
     - 32,015.5
     - +3.4 (sign-off)
     - 0 (sign-off)
     - +1.5 at FF (sign-off)
     - none
     - 0
     - Every check of the five sign-off groups passes but clocks: port registers of clk up to 77.8 ps from their mean at SS (limit 45.2), from the tree's port branch (an early leaf and a late one) and two repair buffers on the report registers' clock; the closure of commit 82fe430 had stopped with DRT-1231 in all three rounds, and the fresh routing took 122.3 min without it; function checks and rebuilt, levels, goals, faults and record not run on it
   * - route-12b
     - route-12's routed base; the closure of commit b7b0b3a (east port branch's registers moved to the ungated tree's leaves, fresh routing), the threshold-voltage stage of commit 73d70d3, GDS; whole sign-off run with --record
     - 6
     - 237,389 routed
     - 32,010.7
     - +4.0 (sign-off)
     - 0 (sign-off)
     - +1.7 at TT (sign-off)
     - none
     - 0
     - The port branch's 75 registers on the ungated tree's leaves (own check: port registers 50.9 ps apart at SS, from 146.5); the whole sign-off run, stopped after 2 h 10 min unfinished, failed electrical on one pin (u_ingress/link_subband[0]/D 126.8 ps at SS, after a hold swap to R on its driver) and passed every other check it had judged; clocks, sdc, constrained, exceptions, routing, IR, goals, faults, levels and record not judged
   * - route-12c
     - route-12b's closure; the threshold-voltage stage of commit 29429e3 (no swap past the worst transition before its pass), GDS; whole sign-off run with --record
     - 6
     - 237,389 routed
     - 32,010.7
     - +4.0 (sign-off)
     - 0 (sign-off)
     - +1.7 at TT (sign-off)
     - none
     - 0
     - SIGNOFF PASS of the whole sign-off run (2 h 3 min at 12 cores; levels, faults, record, frozen, antenna and rebuilt not applicable); worst transition 119.4 ps at SS (limit 120), port registers of clk at most 36.7 ps from their mean at SS (limit 45.2); the own checks still miss the clock tree's transition and skew and the base's SRAM-input aim (signoff/pending)
   * - route-13
     - RTL of commit 02a6d45 from synthesis with the tree stage of flow/cts_slew.tcl (clock nets held to 40 ps at SS on estimated wires) and the ctrl_clk pin buffer; detailed routing; the closure of commit 1d8e62d (SRAM inputs held to 80 ps, flops moved off H-tree nets), the threshold-voltage stage and GDS; own checks, not the whole sign-off command
     - 6
     - 237,812 routed
     - 32,100.2
     - +2.1 (the threshold-voltage stage's view)
     - 0
     - -1.2 with 9 ps of uncertainty (the stage's view); -1.6 at FF with 10 ps (own check)
     - none
     - 0
     - Clock transition met on the routed wires: 45.5 ps at SS and 40.2 at FF, no clock pin over 60 (route-12c: 119.4 and 109.2, 201 and 35 pins); skew 63.4 ps at SS (own 50, missed; route-11 72.6) and 45.8 at FF (met); port registers 51.0 ps apart at SS (missed); 1 SRAM-input and 2 bus nets over 90 ps (route-12c: 62 and 2); SRAM-input hold at FF with 10 ps -0.3 ps; whole sign-off command and ECO revision not run
