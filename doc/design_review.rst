Luffing-PMI design review
=========================

Before design work, the plan (the specification and the interface document)
was checked against the customer's requirements alone by working concrete
cases through it, and each fault was recorded with its failing case. Each row
gives the fault, its severity, the fix, and the test or run that covers it.
Runs named ``test=...`` are runs of the top-level testbench. Rows R1 to R17
come from the review of the first plan, and rows from V1 on from the review of
the block schedule that replaced the first plan's one-column-per-hypothesis
lanes. Rows from W1 on come from a second review of the register and commit
logic, whose cases were each run as a directed test on the design before it
was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A 128-cycle sample period leaves nothing for the end-of-report work: 200 x 128 = 25,600 cycles, and the 221-cycle wideband pass alone brings a report to 25,794, or 1,032 lane cycles per sample against 1,024.
     - The sample period is at most 112 cycles at 8 lanes, leaving about 3,200 cycles a report for the drain, the three passes and the result buffer.
     - ``test=workload`` prints cycles per sample and lanes; the goal holds their product. ``test=throughput`` checks the sample period and the CQI pass's 8 cycles a sample.
   * - R2
     - high
     - The rank-2 determinant as (1 + a11)(1 + a22) - \|a12\|^2 on a line-of-sight sample H = [g; g] with a11 = a22 = 2^17: both products round to 2^34 at 16 significant bits, det = 0 and its logarithm has no value.
     - det = 1 + a11 + a22 + \|d\|^2 with d = h1[0] h2[1] - h1[1] h2[0]. Every term is non-negative, so det is never below 1.
     - Model and ``test=corners``: a line-of-sight and a strongly correlated channel choose rank 1 with a valid report.
   * - R3
     - high
     - At 20 MHz subbands 0 to 11 get 16 samples and subband 12 gets 8. A flat channel scoring 2.0 a sample sums to 32 and 16, so one CQI table would report subband 12 about three steps low.
     - The ingress counts samples per subband with each bank, and CQI compares a sum with threshold times count. Subbands without samples are left out.
     - ``test=corners``: a flat channel with the 20 MHz tag layout gives the same CQI in every subband.
   * - R4
     - medium
     - One sums word per cycle of lane scores fits only 8 lanes: 6 lanes would need 299 words in one SRAM and 12 lanes 192-bit words.
     - A sums word holds eight hypotheses in codebook order whatever LANES is, at address 17 s + g div 4 in SRAM g mod 4. Lanes hand over whole groups.
     - Builds and workload runs at LANES = 6 and 12 besides the chosen value.
   * - R5
     - medium
     - The subband precoders of the chosen i1 need 26 more reads after the wideband pass. If the sums were released first, the next report's first sample would overwrite subband 0 before it is read.
     - The subband pass is part of the end-of-report work, before the next search starts.
     - ``test=corners``: two back-to-back reports whose best subband-0 precoders differ.
   * - R6
     - medium
     - A rank-2 hypothesis has two layer scores and the sums word keeps their sum, so each codeword's CQI cannot be formed from the sums.
     - A CQI pass runs the held bank through the lanes once more with only the chosen precoders and adds per-layer scores.
     - ``test=corners``: a rank-2 channel with unequal layer SINRs gives the model's two CQIs.
   * - R7
     - low
     - A read-modify-write loop of four cycles on an SRAM read every four cycles writes in the cycle of the next read.
     - The loop reads in cycle t and writes in cycle t + 2, and the reducer never issues a word to the SRAM that the word issued two cycles earlier writes.
     - Reducer assertion, active in every bench run: no sums SRAM is read and written in one cycle.
   * - R8
     - low
     - A per-sample exponent does not fit a 384-bit register, and a zero noise variance has no scale.
     - The broadcast register carries a 3-bit exponent beside the 384 bits, and a zero variance is taken as 1.
     - ``test=corners``: noise 0 and 0xFFFF and an SNR sweep.
   * - R9
     - high
     - Clock gates closed while idle are closed through reset. A netlist started from random state keeps random bank and counter state behind a closed gate, and a write register behind the fetch gate loses samples.
     - Each gate's enable is ORed with its domain's reset. The ingress, bank writes and SRAM clocks are never behind the fetch gate.
     - Gate-level runs of the bench from random starts (sign-off gatesim); ``test=reset_core`` asserts ``rst_n`` during end-of-report work.
   * - R10
     - high
     - ``rst_n`` alone while the estimator keeps sending: a beat taken at the reset edge is lost, and without a start marker every later report is framed at the wrong sample.
     - Tag bit 7 marks the first sample of a report, and the ingress drops beats until it sees one. Ready, valid and acknowledge drop as soon as the reset asserts.
     - ``test=reset_core``: ``rst_n`` alone in mid-fill with the link running, then a correct report, and a beat and a register access in the first cycle after the reset.
   * - R11
     - high
     - A report length written while a bank holds 150 samples never closes the bank or closes it at 151. A pass between two of the 17 restriction writes applies a bitmap that software never wrote.
     - Length and subband count are copied per bank at the first beat. Restriction, CQI table and codebook are a shadow set that a commit applies when no end-of-report work runs. Superseded by W1, under which length and subband count also belong to the shadow set.
     - ``test=registers``: a length write in mid-fill, and a restriction change with a pass between its writes.
   * - R12
     - medium
     - All 200 samples tagged 0: subbands 1 to 12 still hold the previous report's sums (random after power-up) and would enter the wideband sums. Tags 13 to 255 would alias onto other groups' words.
     - A written-subband mask per report, at most 15 subbands, and tags at or above the subband count dropped and counted.
     - ``test=framing``: all tags 0, and tags 13, 15 and 255.
   * - R13
     - medium
     - ``rpt_ready`` held low for a whole report period: the next pass would overwrite unsent results, or register writes held behind the pass would hang for the whole stall.
     - Results go to a buffer, the next results wait for the last beat, and the stall backs up into the banks and ``ce_ready``. Shadow writes wait for at most one commit, and a commit waits only for end-of-report work, never for the report link. Superseded by W1: a commit may now wait while a report is open, and a shadow write under a pending commit is acknowledged at once and dropped, with a flag.
     - ``test=backpressure``: ``rpt_ready`` low across a report with samples arriving and a register access during the stall.
   * - R14
     - high
     - Supply pins on M6 under the block's own M7 signals can be fed by a parent only at the strap ends. A 0.288 um M6 strap of 219 ohm carrying the SRAMs' share drops 31 mV (4.4%), while sign-off, fed at every pin, reads under 1%.
     - M7 top straps are the supply pins, kept clear of signals, and the drop is measured fed there.
     - Power grid and IR-drop sign-off on the routed design, fed at the M7 pins. Run route-4: static drop 0.93% on VDD and 0.84% on VSS against 2.5%, on the sustained workload's power of 181.6 mW (an estimate, since the SRAMs' power is what their Liberty states); run route-3: 0.92% and 0.82%.
   * - R15
     - high
     - An SRAM clock offset of 40 to 60 ps built at SS is 22 to 34 ps at FF, leaving hold slack of -10 to +2 ps at 6 ps uncertainty and -14 to -2 ps at the ECO's 10 ps on all 1,464 SRAM inputs.
     - The SRAM branch arrives at least 45 ps before the flops' mean at FF.
     - FF hold on the SRAM inputs after clock tree synthesis at 10 ps uncertainty (flow/repair_targets.tcl), and scripts/check_eco_budget.py on the database. On the routed design of run route-3 with its parasitics, no SRAM input misses hold at FF with 10 ps (worst +13.2 ps, 1,448 timed inputs), although the SRAMs arrive only 29.7 ps before the flops at FF (scripts/check_clock.py). On the routed design of run route-4 the SRAMs arrive 45.8 ps early at FF (met; 87.1 ps at SS), and no SRAM input misses hold at FF with 10 ps (worst +22.4 ps). The early SRAM clock costs setup into the SRAMs at SS, where the sums' write data misses by 31.9 ps.
   * - R16
     - high
     - Repairing transitions only to 100 ps leaves each of the 768 bus branches just under 100 ps, so the 90 ps ECO must touch at least 768 instances, half its budget.
     - The base repairs the broadcast bus and SRAM pins to about 85 ps and other nets to 90 ps, and hold at SRAM inputs with 10 ps. Expected ECO changes are counted before base sign-off.
     - Count of nets over 90 ps and of hold misses at 10 ps on the routed base, against 1,500 (scripts/check_eco_budget.py). First reading, on place-4 after the tree with estimated wires: 58 nets over 90 ps (none on the bus or SRAM pins, 38 held constant in functional mode) and 1,789 hold endpoints, 1,847 in all, over the budget; the hold misses come from clock skew at the link inputs and the broadcast bus (runs/route-2.rst). On the routed base of run route-3: 120 nets over 90 ps and 102 hold endpoints, 222 in all, within the budget, but 36 nets to SRAM inputs and 4 bus nets are over 90 ps, so the 85 ps repair of the base did not hold after routing. Routed base of run route-4: 161 nets over 90 ps and 72 hold endpoints, 233 in all, within the budget, with 102 SRAM-input and 2 bus nets over 90 ps; the ECO stage's own repair on it took 521 instances (run eco-2).
   * - R17
     - medium
     - 904 - 27 - 84 (scan flop clock to output) - 22 (setup) - 15 (clock derate) leaves 756 ps derated, about 720 ps of logic. A stage cut to 770 ps arrives about 50 ps late.
     - Every pipeline stage is cut for about 720 ps of logic and wire.
     - Placed timing at SS with scan flops, within 5% of the period.
   * - V1
     - high
     - With two window banks shared by blocks and 4-port groups, a lane with two blocks and a 4-port group at 8 lanes waits for a bank: blocks rotate in cycles 1 to 49 and 49 to 97, the 4-port group in 97 to 103, and the next sample's first block finds both banks busy until 145. The period is 144 cycles, 154 per sample with the end-of-report work, against 128.
     - A 4-port group keeps its six rotated values in a register of its own and reads the unrotated values from the input register, so it outputs first and never holds a bank. The period is 112 at 8 lanes.
     - Lane unit bench, ``test=workload`` (cycles per sample) and ``test=throughput`` (147 cycles a sample at 6 lanes).
   * - V2
     - high
     - 200 samples in one subband (subband count 1): a rank-2 sum saturates at 65,535 after 43 samples, 268 hypotheses tie at the limit, and the model reports rank 1 with hypothesis 2 where the true best is rank 2 with hypothesis 308.
     - Scores enter the sums shifted right by the least n with the fullest subband's count at most 21 x 2^n, known when the search starts.
     - ``test=framing``: all 200 samples in subband 0.
   * - V3
     - medium
     - ``rst_n`` 1 ns after the synchronized acknowledge reaches ``ctrl_clk``: the ``clk``-side read data clears before the requester samples it, and a write is acknowledged that the reset then erases, against the interface's statement.
     - Read data is captured on ``ctrl_clk`` when the synchronized acknowledge rises, and ``reg_ack`` comes from a ``ctrl_clk`` flop. The interface states that a write in that window is acknowledged and lost to the reset.
     - ``test=resets``: ``rst_n`` during a register access.
   * - V4
     - medium
     - The lane table compared the period with 112 x 8 / LANES, but the target is 1,024 / LANES per sample including the end-of-report work. At 12 lanes the period is 99 against 85.3.
     - The table compares with 1,024 / LANES and states that only 6, 8 and 9 lanes meet it. 12 lanes is built and tested for function only.
     - Specification table; ``test=workload`` at the chosen LANES; ``test=sustained`` at 6, 8, 9 and 12 lanes in builds outside the repository.
   * - V5
     - medium
     - The plan had no floorplan, power grid or ECO margin, so the 289 ps link budget, the 2.5% IR drop and the 1,500-instance ECO budget against the 3,072 broadcast branches could not be checked.
     - The floorplan document derives die, macro rows, pins and grid from measured area. The specification's ECO section requires the broadcast bus at about 85 ps in the base.
     - Floorplan and placement runs; the ECO count on the routed base (next stage).
   * - V6
     - low
     - The ``ce_ready`` budget of 289 ps must hold clock insertion, clock to output, the reset AND gate and the wire to the pin.
     - No change: port budgets count from the mean clock arrival at the registers, so insertion delay cancels, and the ready flop and its gate sit in the west strip.
     - Placed and routed timing of ``ce_ready`` in sign-off.
   * - V7
     - low
     - Lane start offsets equal to the lane index send lanes l and l + 2 to the same sums SRAM two cycles apart, where the first word's write meets the second word's read: 500 stall cycles in 20 samples.
     - Start offsets 0, 2, 1, 3, 4, 6, 5, 7 for lanes 0 to 7 (mod 8). Each lane's word waits in a holding register of its own, and an assertion checks that none is overwritten.
     - Reducer assertions in every bench run.
   * - V8
     - low
     - The inverse square root reaches 1028, not 1029, at index 127, and the model did not take a subband count of 0 as 1.
     - Range corrected. The model takes a subband count of 0 as 1.
     - ``test=framing``.
   * - W1
     - high
     - Bank A holds a report that is being searched and the next report is half received when software commits a change from 8 to 4 ports with a new bitmap, new thresholds and 6 subbands. The set went live in the first cycle without end-of-report work, so the held report was reduced for 4 ports from samples and framing meant for 8 ports (``test=commits`` got a 4-port header for it), while the subband count, written live, switched at another report.
     - Length and subband count join the shadow set. A report that opens while a commit is pending is framed from the shadow set and marked, and the set goes live at once when no report opened before the request is left. This replaces the commit rule of R11 and R13. Shadow writes under a pending commit are acknowledged and dropped with a flag, so that a commit held by a stalled report link never holds the register port.
     - ``test=commits``: a commit with the estimator off and one more write after it, and the commit under traffic. ``test=registers``: a commit while a bank fills, and a dropped write behind a stalled report link. ``test=counters``: a commit that waits for a first beat to discard an open report.
   * - W2
     - high
     - ``rst_n`` while a read's acknowledge crosses to ``ctrl_clk``: an acknowledge already in the ``ctrl_clk`` synchronizer completes the read during or after the reset, so ``reg_ack`` can rise while ``rst_n`` is low with the value from before the reset. After a reset of 4 cycles the ``clk`` side performs the read again and rewrites the read data 53 to 457 ps before the ``ctrl_clk`` edge that takes it, so a read can return a mix of the old and the reset value.
     - ``rst_n`` gets a reset synchronizer on ``ctrl_clk`` that blocks the completion while it is low. The ``clk`` side drops its acknowledge at its first edge in reset, so after the release only the acknowledge of the repeated access, raised with its read data, completes the access. Only ``reg_ack``'s flop decides on the completion.
     - ``test=resets``: reads across resets of 4 to 6 and 10 to 13 cycles asserted at steps over eight ``ctrl_clk`` cycles, ``reg_ack`` never rising while ``rst_n`` is low, each read returning the old value if acknowledged before the assertion and the reset value otherwise, and, in the probe build (``tests/run_bench_probes.py``), a check that the read data is unchanged for a ``clk`` cycle before the edge that takes it.
