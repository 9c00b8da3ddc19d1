Luffing-PMI verification
========================

The top-level testbench (``tb/luffing_pmi_tb.sv``) runs one script per run from
``tests/cases/NAME``. ``tests/generate_cases.py`` writes each script with its
link stimulus and the expected report beats from the reference model
(``model/pmi_model.py``). Every report beat is compared with the model in every
run. The sign-off command builds the bench with Verilator and runs all twelve
runs. Their simulations took about 10 seconds together outside the sign-off
command (Verilator 5.046, one build, runs side by side). A thirteenth run,
``test=sustained``, is generated but not in the sign-off bench; it measures the
rate over seven reports.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``test=workload``
     - Three back-to-back 200-sample reports in the 20 MHz layout (16 samples to subbands 0 to 11, 8 to subband 12), the link sending whenever ``ce_ready`` allows, ``rpt_ready`` high, a fourth report keeping the link busy. Prints ``cycles_per_sample`` and ``lanes`` (read from ``LANES``).
   * - ``test=reset_core``
     - ``rst_n`` alone in mid-fill with the link sending and a read in flight, and alone in the end-of-report work, then a write in the first ``ctrl_clk`` cycle, cleared counters and status, a restarted sequence number and a correct report after each reset.
   * - ``test=resets``
     - ``rst_n`` for 40 cycles 1 ns after each of ``ctrl_clk`` edges 1 to 7 of a read and of a write. Reads of a ``CQI_THRESHOLD_k`` written with a value from 1,000 to 4,000 across ``rst_n`` of 4, 5, 6, 10, 11, 12 and 13 ``clk`` cycles, asserted every 0.4 ns over the eight ``ctrl_clk`` cycles after ``reg_req`` rises (574 reads), and writes of ``REPORT_LENGTH`` across resets of 4 and 10 cycles (82): ``reg_ack`` never rises while ``rst_n`` is low, and an access returns its result from before the reset if acknowledged before the assertion and its result against the reset values otherwise. ``ctrl_rst_n`` during a write at three points, then a register access and a link beat in the first cycle after release.
   * - ``test=backpressure``
     - ``rpt_ready`` low for more than 11,000 cycles with samples arriving and register accesses during the stall, then every beat correct, then ``rpt_ready`` toggling.
   * - ``test=registers``
     - Reset values, holes, read-only and read-write fields; length and subband count committed while a bank fills; a restriction written over 17 writes while reports are reduced; a commit behind a stalled report link, with shadow writes meanwhile acknowledged, dropped and flagged; each counter cleared alone. ``STATUS`` read every 8 ``ctrl_clk`` cycles through the search, drain and passes of a 5-sample report, with the report's start shifted by one ``clk`` cycle over 45 repeats, so that reads start at every cycle from the closing beat to the header: bit 3 set in each.
   * - ``test=commits``
     - A commit with the estimator off followed at once by one more shadow write, then a first report under the committed set. A commit from 8 to 4 ports with a new bitmap, thresholds and framing while one report is held and the next half received: both keep the old set and the reports after them take the new one.
   * - ``test=framing``
     - Unframed beats, bad subbands 13, 15 and 255, discards, all tags 0, subband counts 4, 0 and 15, one-beat and empty reports, 200 samples in one subband.
   * - ``test=corners``
     - Flat channel with equal subband CQIs, line-of-sight and correlated channels giving rank 1, noise 0 and 0xFFFF, an SNR sweep, a rank-2 channel with unequal layers, and back-to-back reports with different subband-0 precoders.
   * - ``test=codebooks``
     - One-codeword channels giving that PMI and rank in both codebooks and ranks, restricted sets, and the no-hypothesis flag. A beam-0 channel, which hypotheses 0 and 248 both hold, must report hypothesis 0 under the tie rule. With 8-port rank 2 alone allowed, a two-layer report with both CQIs above 0 in all 15 subbands is followed by a weak one that must read CQI 0 for both codewords everywhere.
   * - ``test=counters``
     - Counter saturation and clears, a commit that waits for a first beat to discard an open report, and the sequence number wrapping after 256 reports.
   * - ``test=throughput``
     - Single reports of 16, 64 and 128 samples into an idle block: the time from the closing beat to the header grows by the sample period of the specification's table plus the CQI pass's cycles a sample. A second report of each length has its passes held behind the first report's stalled subband beat: from that beat to the second header grows by the CQI pass alone, 8 cycles a sample with the 8-port rank-1 precoders alone allowed, and with the rank-2 ones alone 8 at four lane pairs or more and 10 at three.
   * - ``test=probes``
     - Short reports with one sample per subband whose CQI thresholds are programmed as a ladder around the model's exact layer scores, so that an error of one score step moves a CQI. Both codebooks and ranks, small and large exponents, every lane in both CQI roles. Last, two rank-2 reports at noise 1 (8 ports, then 4) whose second column is 64 times the first in amplitude, so that every second-layer score, in each subband and in the wideband sum, is 1,024 or more and the top bit of the 11-bit layer score reaches the CQIs; the generator checks that they are.

Every run also checks the valid/ready rules of both links, that no beat comes
when none is expected, the header sequence numbers, the ``reg_ack`` protocol,
``ce_ready`` and ``rpt_valid`` low during ``rst_n`` and ``reg_ack`` low during
``ctrl_rst_n``, and has a watchdog. A script's plain register reads check
the whole word: the bits outside the register's fields, as the interface
document's register map gives them, must read as 0, and every bit of a hole;
wherever ``LANES`` is read, its bits 31:4 must be 0. Polls, the ``STATUS``
watch of ``test=registers``, and in ``test=resets`` and ``test=reset_core``
the masked reads across a reset and the ``UNFRAMED_BEATS`` check after one,
check only the bits they name.

``tests/run_bench_probes.py`` builds the same bench with ``BENCH_PROBES``
defined and runs ``test=resets`` and ``test=registers``. The probes reach
inside the design, which the sign-off builds do not allow: for every read, the
register port's read data must not have changed in the ``clk`` cycle before
the ``ctrl_clk`` edge that loads it into ``reg_rdata``. CI runs it.

Not checked by this bench: requests that meet in exactly one cycle (they
cannot be placed from the ports), lane counts other than the default (the
bench may not override parameters; the lane and reducer were run at 6 to 12
lanes in unit benches outside the repository, and ``test=throughput`` and
``test=sustained`` at 6, 8, 9 and 12 lanes in builds outside the repository
with the top's ``LANES`` default changed), scan mode, and 256-beat reports.
