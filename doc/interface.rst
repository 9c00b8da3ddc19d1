Luffing-PMI interface
=====================

Luffing-PMI takes one CSI report at a time as a stream of channel samples,
scores every precoder hypothesis of the LTE 4-port and 8-port codebooks on each
sample, and returns the chosen precoder, rank and CQI as a short burst of
64-bit beats. This page gives everything that can be seen at the ports and
registers. The arithmetic behind the results is in the specification
(Luffing-PMI specification, sections "Arithmetic" and "End of report").

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1105.92 MHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - Control clock, 245.76 MHz, asynchronous to ``clk``
   * - ``ctrl_rst_n``
     - in
     - 1
     - async
     - Control reset, active low
   * - ``ce_valid``
     - in
     - 1
     - clk
     - Channel-estimate beat valid
   * - ``ce_data``
     - in
     - 408
     - clk
     - Channel sample (see below)
   * - ``ce_ready``
     - out
     - 1
     - clk
     - Block can take a beat
   * - ``rpt_valid``
     - out
     - 1
     - clk
     - Report beat valid
   * - ``rpt_data``
     - out
     - 64
     - clk
     - Report beat (see below)
   * - ``rpt_ready``
     - in
     - 1
     - clk
     - Uplink control encoder takes the beat
   * - ``reg_req``
     - in
     - 1
     - ctrl_clk
     - Register request, a level held until ``reg_ack``
   * - ``reg_we``
     - in
     - 1
     - ctrl_clk
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - ctrl_clk
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - ctrl_clk
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ctrl_clk
     - Access done
   * - ``reg_rdata``
     - out
     - 32
     - ctrl_clk
     - Read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     -
     - Holds both internal resets released during scan, 0 in functional mode
   * - ``scan_in``
     - in
     - 9
     -
     - Chains 0 to 7 on ``clk``, chain 8 on ``ctrl_clk``
   * - ``scan_out``
     - out
     - 9
     -
     - Chain outputs (low in RTL, connected by the scan stitching)

Channel-estimate link
---------------------

A beat is transferred on a rising edge of ``clk`` at which ``ce_valid`` and
``ce_ready`` are both high. The estimator may raise ``ce_valid`` at any time and
keeps ``ce_data`` stable while ``ce_valid`` is high and ``ce_ready`` is low.
``ce_ready`` comes from a flop and is high while a bank is open for filling.
While the other bank holds a report and one more beat would close the filling
bank, ``ce_ready`` may be low every second cycle until that beat arrives,
because the ready flop is set a cycle ahead of the beat it admits.

.. list-table:: ``ce_data`` fields
   :header-rows: 1

   * - Bits
     - Field
   * - 24k+11 : 24k
     - I of element k = 8 r + p (receive antenna r = 0, 1, port p = 0 to 7), two's complement
   * - 24k+23 : 24k+12
     - Q of element k
   * - 399 : 384
     - Noise variance, unsigned; 0 is taken as 1
   * - 403 : 400
     - Subband of the sample
   * - 406 : 404
     - Ignored
   * - 407
     - First sample of a report

Framing works on beats. After a reset, beats are dropped (and counted in
``UNFRAMED_BEATS``) until a beat with bit 407 set arrives. That beat opens a
report, which keeps the report length and subband count of the configuration it
opens under (see "Shadow registers and commit" below). The report closes after
exactly that many beats, counting the first. A beat whose subband is not below
the report's subband count is counted in ``BAD_SUBBAND_SAMPLES`` and not
stored, but it still counts towards the report length. A beat with bit 407 set
that arrives inside an open report discards the partial report
(``DISCARDED_REPORTS``) and opens a new one with itself as the first beat.
Beats without bit 407 after a report closes are dropped as unframed until the
next first beat.

There are two banks. The first report after ``rst_n`` fills bank A, and each
report that closes moves filling to the other bank. While one is searched and
reduced, the other fills. When both hold reports, ``ce_ready`` stays low until
the older report has been reduced and its bank released. Beats are never lost
once accepted.

Report link
-----------

A beat is transferred on a rising edge of ``clk`` at which ``rpt_valid`` and
``rpt_ready`` are both high. ``rpt_data`` is stable while ``rpt_valid`` is high.
A report is one header beat followed by one beat for each subband 0 to N-1,
where N is the report's subband count. The beats follow each other as fast as
``rpt_ready`` allows. ``rpt_ready`` may stay low for any time. The block then
finishes the next report's search, holds its results until the last beat of
the current report has left, and stops taking samples when both banks are full.

.. list-table:: Header beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 1 (header)
   * - 62
     - No hypothesis allowed: the restriction leaves nothing in the configured codebook
   * - 61
     - Codebook: 1 for 8 ports, 0 for 4 ports
   * - 60
     - Rank minus one
   * - 59 : 56
     - Wideband i1 (8 ports), 0 for 4 ports
   * - 55 : 52
     - Wideband i2 (8 ports) or precoder index n (4 ports)
   * - 51 : 48
     - Wideband CQI of codeword 0
   * - 47 : 44
     - Wideband CQI of codeword 1, 0 at rank 1
   * - 43 : 40
     - Subband count N
   * - 39 : 25
     - Mask of the subbands that hold at least one sample (bit 25 is subband 0)
   * - 24 : 16
     - Number of samples stored (0 to 256)
   * - 15 : 8
     - Report sequence number, counting from 0 after ``rst_n``, wrapping at 256
   * - 7 : 0
     - 0

.. list-table:: Subband beat
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - 0
   * - 62 : 59
     - Subband s
   * - 58
     - Subband holds samples
   * - 57 : 54
     - Subband i2 (8 ports) or n (4 ports)
   * - 53 : 50
     - Subband CQI of codeword 0
   * - 49 : 46
     - Subband CQI of codeword 1, 0 at rank 1
   * - 45 : 37
     - Samples in the subband
   * - 36 : 0
     - 0

A subband without samples reports 0 in bits 58 to 46. With the "no hypothesis"
flag set, every precoder, rank and CQI field is 0.

Register port
-------------

The register port runs on ``ctrl_clk``. The requester raises ``reg_req`` with
``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds all four until ``reg_ack``
is high. It then drops ``reg_req``. The port drops ``reg_ack`` once it has seen
``reg_req`` low, and only then takes the next request. ``reg_rdata`` is valid
while ``reg_ack`` is high. Each access crosses to ``clk``, where the registers
live, so it takes a few cycles of both clocks. Addresses not in the table read
as 0 and ignore writes. Bits outside the fields read as 0 and ignore writes.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x504D4931
     - Block identifier
   * - 0x001
     - ``LANES``
     - RO
     - LANES
     - Bits 3:0, the number of projection lanes
   * - 0x002
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 commit: writing 1 requests a commit of the shadow set; reads 1 while it is pending.
       Bit 1 write dropped: reads 1 after a shadow write was dropped under a pending commit; writing 1 clears it
   * - 0x003
     - ``STATUS``
     - RO
     - 0
     - Bit 0 commit pending, bit 1 bank A holds a report, bit 2 bank B holds a report, bit 3 search or end-of-report work running.
       Bits 1 and 2 are set from the beat that closes the report until the bank is released after the report's CQI pass.
       Bit 3 is set from the start of a report's search until its CQI levels are formed, including any wait of its passes for the report link
   * - 0x004
     - ``REPORT_LENGTH``
     - RW shadow
     - 199
     - Bits 7:0, report length in beats minus one
   * - 0x005
     - ``SUBBAND_COUNT``
     - RW shadow
     - 13
     - Bits 3:0, subbands per report; 0 is taken as 1
   * - 0x006
     - ``CODEBOOK``
     - RW shadow
     - 1
     - Bit 0, 1 for the 8-port dual codebook, 0 for the 4-port Householder codebook
   * - 0x008
     - ``UNFRAMED_BEATS``
     - RO, write clears
     - 0
     - Bits 15:0, saturating count of beats dropped outside a report
   * - 0x009
     - ``DISCARDED_REPORTS``
     - RO, write clears
     - 0
     - Bits 15:0, saturating count of partial reports discarded by a first beat
   * - 0x00A
     - ``BAD_SUBBAND_SAMPLES``
     - RO, write clears
     - 0
     - Bits 15:0, saturating count of beats dropped for their subband
   * - 0x020 + k
     - ``RESTRICTION_k``
     - RW shadow
     - 0xFFFFFFFF
     - k = 0 to 16, bit b allows hypothesis 32 k + b
   * - 0x040 + k - 1
     - ``CQI_THRESHOLD_k``
     - RW shadow
     - see below
     - k = 1 to 15, bits 11:0, per-sample score in steps of 1/64 bit

The CQI thresholds reset to 10, 15, 24, 39, 56, 75, 95, 123, 154, 175, 213,
250, 289, 327 and 356, which are the LTE CQI table's efficiencies in steps of
1/64.

Shadow registers and commit
---------------------------

Every configuration register (``REPORT_LENGTH``, ``SUBBAND_COUNT``,
``CODEBOOK``, ``RESTRICTION_k`` and ``CQI_THRESHOLD_k``) is a shadow register.
Writes and reads reach the shadow set, and the block works from a live set.
Writing 1 to ``CONTROL`` bit 0 requests a commit. Every report whose first
beat arrives after the request is framed and reduced under the shadow set as
it stood at the request. The request takes effect on ``clk`` after ``reg_req``
rises and before ``reg_ack`` rises. Reports opened before the request keep the
old set, including one that is still being received. So every report is
framed and reduced under one complete configuration, and software can change
the codebook, the restriction, the thresholds and the framing together while
reports keep arriving.

For example, bank A holds a report that is being searched and the next report
is half received. Software writes ``CODEBOOK`` = 0, a new restriction, new
thresholds and ``SUBBAND_COUNT`` = 6, and commits. Both of these reports are
still reduced for 8 ports with the old bitmap and thresholds and report 13
subbands. The next report opens with 6 subbands and is reduced for 4 ports
under the new bitmap and thresholds.

The live set takes the whole shadow set at once when no report opened before
the request is left, that is, none is being received, none is held in a bank
and none is in its end-of-report work. The pending bit (``CONTROL`` bit 0 and
``STATUS`` bit 0) then clears. With the block idle, as after a reset, this is
the cycle after the request. Under traffic it is the end of the end-of-report
work of the last report opened before the request, so the commit waits as
long as the report link is stalled in front of that report. A report left
half received keeps the commit pending until it closes or a first beat
discards it. The channel-estimate link is never stalled for a commit.

While a commit is pending, a write to a shadow register is acknowledged at
once but leaves the shadow set unchanged, and it sets ``CONTROL`` bit 1. A
write that waited for the commit instead could hang for as long as the report
link is stalled. Software should wait for the pending bit to clear before it
writes the next set, and can check bit 1 before it commits that set. Writing
1 to ``CONTROL`` bit 1 clears it. Reads, and writes of the other registers,
are served as usual while a commit is pending.

Requests that meet
------------------

- A commit request in the same cycle as a first beat: the report opens under
  the old set.
- A counter clear in the same cycle as an increment: the counter reads 0 after
  the clear and the increment is lost.
- A write of ``CONTROL`` bit 0 while a commit is pending: the pending bit stays
  set, and there is still one commit.

Resets
------

Each reset asserts asynchronously and is released through a two-flop
synchronizer in its own domain. ``rst_n`` also has one on ``ctrl_clk``, which
holds back the register port's acknowledge. Hold each reset low for at least 4
cycles of its own clock. ``ce_ready`` and ``rpt_valid`` go low as soon as
``rst_n`` asserts and ``reg_ack`` as soon as ``ctrl_rst_n`` asserts, and
``reg_ack`` never rises while ``rst_n`` is low, so no port takes a transfer
while the logic behind it is in reset.

``rst_n`` alone resets everything on ``clk``: both banks are emptied, any
search and end-of-report work stops, a report being sent is cut off, the
shadow and live sets return to their reset values, a pending commit and the
dropped-write flag clear, and the counters clear. After release the ingress
drops beats until a first beat.

A register access whose ``reg_ack`` has not risen when ``rst_n`` asserts is
not acknowledged during the reset. The ``clk`` side performs it once after the
release, against the reset values, and ``reg_ack`` rises within 6 cycles of
``clk`` and 4 of ``ctrl_clk`` after the release (21.7 ns at the rated clocks),
with read data that was written at least two ``ctrl_clk`` cycles earlier. An
access acknowledged before ``rst_n`` asserts stands, and a read then returns
the value from before the reset.

``ctrl_rst_n`` alone resets the control side of the register port. ``reg_ack``
drops at once. An access in flight is either performed once or not at all. The
configuration on ``clk`` is kept. After release the port takes a new request
once the ``clk`` side has finished its handshake, which takes a few cycles.

In scan shift (``test_mode`` = 1) both internal resets are held released.
