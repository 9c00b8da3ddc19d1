Luffing-PMI specification
=========================

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it receives the channel estimates of up to 256 samples, scores all
544 rank-1 and rank-2 precoders of the 4-port Householder codebook and the
8-port dual codebook on every sample, adds the scores per subband, and returns
the wideband precoder, the rank, one precoder per subband and the CQI of each
codeword. It runs on a 1105.92 MHz core clock (36 times the 30.72 Msps sample
rate) in ASAP7, with a 245.76 MHz control clock for its register port.

What is seen at the ports and registers is in the Luffing-PMI interface
document. This page explains how the block works, fixes the arithmetic and the
schedule, and derives the main sizes and margins. The Python reference model
(``model/pmi_model.py``) follows this page step by step in integer arithmetic,
and the testbench checks every report beat against it.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``pmi_ingress``
     - Captures link beats at the west edge, frames reports, fills the banks
   * - Channel store
     - ``pmi_channel_store``
     - Two banks of samples, sample fetch, noise normalization, broadcast register
   * - Codeword schedule
     - ``pmi_codeword``
     - Which lanes take a sample, and the precoders of the CQI pass
   * - Projection lanes
     - ``pmi_lane``
     - Beams, effective channel columns H w, one column a cycle
   * - SINR units
     - ``pmi_sinr``
     - One per lane: Gram terms, determinant, log2(1 + SINR) per layer
   * - Reducer
     - ``pmi_reducer``
     - Subband sums, wideband and subband choice, CQI, report beats
   * - Registers
     - ``pmi_regs``
     - Register port on ``ctrl_clk``, crossing, configuration on ``clk``

A report moves through the block like this. The ingress writes the samples of
a report into one bank (three 256x128 SRAMs for the matrix and one 256x32 for
noise and tag) while the other bank is searched. Once the bank is full, the
store reads one sample per sample period, scales it by the inverse noise
standard deviation and loads the broadcast register. Every lane captures that
register in the next cycle, computes its share of the 544 hypotheses, and
hands eight scores at a time (one group) to the reducer, which adds them into
the subband sums held in four 256x128 SRAMs. After the last sample the reducer
picks the wideband precoder and rank, then the subband precoders, then runs
the held samples through the lanes once more with only the chosen precoders to
get per-layer scores for the CQI, and finally sends the report.

Hypotheses
----------

Hypotheses are numbered in codebook order, and every group of eight
consecutive hypotheses shares one word of the sums SRAMs.

.. list-table::
   :header-rows: 1

   * - Hypotheses
     - Groups
     - Codebook
     - Meaning
   * - 0 to 255
     - 0 to 31
     - 8-port rank 1
     - h = 16 i1 + i2
   * - 256 to 271
     - 32, 33
     - 4-port rank 1
     - h = 256 + n
   * - 272 to 527
     - 34 to 65
     - 8-port rank 2
     - h = 272 + 16 i1 + i2
   * - 528 to 543
     - 66, 67
     - 4-port rank 2
     - h = 528 + n

The 8-port codebook follows 3GPP TS 36.213, tables 7.2.4-1 and 7.2.4-2. A
column is a 4-port DFT beam v_m (m = 0 to 31, phase steps of 11.25 degrees
across the ports) on each polarization, the second one turned by a co-phase
j^q. Rank 1 uses beam m = 2 i1 + i2 div 4 with q = i2 mod 4. Rank 2 uses beams
2 i1 + o1 and 2 i1 + o2, with the offsets (o1, o2) taken from the list (0,0),
(1,1), (2,2), (3,3), (0,1), (1,2), (0,3), (1,3) by i2 div 2, and co-phases
q = i2 mod 2 and q + 2. The 4-port codebook is the Householder set of
3GPP TS 36.211, table 6.3.4.2.3-2: rank 1 uses the first column of W_n and
rank 2 the pair of columns that the table gives. Each Householder column is
turned by a common phase so that port 0 has phase 0, which changes no score.
Every entry is then a multiple of 45 degrees.

For example, hypothesis 37 is 8-port rank 1 with i1 = 2 and i2 = 5, so it
uses beam 5 with co-phase j. Hypothesis 300 is 8-port rank 2 with i1 = 1 and
i2 = 12, so its columns are beam 2 with co-phase 1 and beam 5 with co-phase -1.

Arithmetic
----------

All arithmetic is in integers. A shift right rounds half up where the table
says "rounded", and otherwise floors.

.. list-table::
   :header-rows: 1

   * - Step
     - Definition
     - Width
   * - Noise variance
     - v = max(noise, 1)
     - 16 bits
   * - Block exponent
     - s = floor(msb(v) / 2), 0 to 7
     - 3 bits
   * - Table index
     - i = floor(32 v / 4^s), 32 to 127
     - 7 bits
   * - Inverse square root
     - r = round(2048 sqrt(32 / i)), 1028 to 2048
     - 12 bits
   * - Scaled matrix
     - hs = (h r + 1024) >> 11 for each I and Q
     - 12 bits signed
   * - Rotation by k x 11.25 degrees
     - ((x C_f - y S_f + 64) >> 7, (x S_f + y C_f + 64) >> 7) with f = k mod 8, then j^(k div 8)
     - 13 bits signed
   * - Beam on one polarization
     - A = (hs_0 + rot(hs_1, m) + rot(hs_2, 2m) + rot(hs_3, 3m) + 2) >> 2
     - 13 bits signed
   * - 8-port column
     - c = (A + j^q B + 4) >> 3 for each receive antenna
     - 11 bits signed
   * - 4-port column
     - c = (hs_0 + t_1 + t_2 + t_3 + 8) >> 4, t_p is hs_p or rot(hs_p, 4), turned by j^k
     - 11 bits signed

C_f and S_f are round(128 cos(f pi/16)) and round(128 sin(f pi/16)). With hs in
units of the noise standard deviation times 2^s, the SNR of a column is its
power \|c\|^2 times 2^(e0 - 2s). The constant e0 gathers the codebook's power
normalization (1/8 and 1/16 for 8-port rank 1 and 2, 1/4 and 1/8 for 4-port
rank 1 and 2, each a power of two) and the column's scaling, and is 7, 6, 6
and 5 for 8-port rank 1, 8-port rank 2, 4-port rank 1 and 4-port rank 2.

The SINR unit works in unsigned fixed point with 8 fraction bits, saturating
at 32 bits.

- Column power: a = sat(\|c\|^2 << (e0 + 8 - 2s)), shifting right when the
  amount is negative.
- Rank 1: score = L(256 + a) - 512.
- Rank 2, columns h1 and h2: a11 and a22 as above, d = h1[0] h2[1] - h1[1] h2[0],
  dd = sat(\|d\|^2 << (2 e0 + 8 - 4s)), det = sat(256 + a11 + a22 + dd). Layer 1
  scores L(det) - L(256 + a22) and layer 2 scores L(det) - L(256 + a11). The
  hypothesis scores their sum.
- \|d\|^2 is taken on 12-bit mantissas: both parts of d are shifted right by
  k = max(0, bitlength(max(\|Re d\|, \|Im d\|)) - 11) before squaring, and the
  square is shifted left by 2k.
- L(x) = 64 msb(x) + T[bits 30:24 of x normalized to bit 31], with
  T[i] = round(64 log2(1 + (2i + 1) / 256)). Scores are therefore in steps of
  1/64 bit.

The determinant is formed as 1 + a11 + a22 + \|d\|^2 and not as
(1 + a11)(1 + a22) - \|a12\|^2, because the second form cancels to zero on
correlated channels at any practical width. Every term here is non-negative,
so rounding never makes det smaller than 1 + a11 or 1 + a22, and no layer
score is negative.

A rank-1 score is at most 1536 (24 bits of log2), a rank-2 score at most 3072,
so 21 scores always fit in a 16-bit subband sum. A report may put many more
samples into one subband (all 200 into subband 0 with a subband count of 1,
for example), so every score added into the sums is first shifted right by n,
the least n for which the fullest subband's sample count is at most 21 x 2^n.
The counts are known before the search starts, because a bank is searched only
when it is full. At 20 MHz with 16 samples a subband n is 0, and with 200
samples in one subband it is 4. The sums still saturate at 65535 as a guard.

Schedule
--------

A lane has one rotator, which turns one complex value per cycle, two window
banks, and one output stage that forms one column a cycle and feeds its SINR
unit. The rotator fills a window for the next job while the output stage works
through the current one.

.. list-table::
   :header-rows: 1

   * - Job
     - Window
     - Rotator cycles
     - Output cycles
     - Groups
   * - 8-port block b (i1 = b)
     - beams 2b to 2b+3, A and B of both antennas
     - 48
     - 48
     - 2b, 2b+1, 34+2b, 35+2b
   * - 4-port group
     - six 45-degree rotations in a register of their own
     - 6
     - 8 (rank 1) or 16 (rank 2)
     - 32, 33, 66 or 67

Lane l takes the blocks b with b mod LANES = l. With F = 16 mod LANES, the
lanes F to LANES-1 have one block fewer (all lanes when F is 0), and the four
4-port groups go to them, starting from the last lane. Each beam is thus
computed twice per sample (once in each of the two blocks that share it) and
reused by all co-phases and all rank-1 and rank-2 hypotheses of its block.

A 4-port group does not use a window bank. Its six rotated values sit in a
register of their own, and its unrotated values are read from the lane's input
register, so a lane outputs its 4-port groups first, before it can capture the
next sample. With two banks for the blocks, the rotator fills one block's
window while the output stage works through the other's, and neither waits in
steady state.

In the search a lane starts its rotator a few cycles after it captures a
sample: 0, 2, 1, 3, 4, 6, 5 or 7 cycles for lane index 0 to 7 (mod 8). A CQI
sample starts at once. Neighbouring lanes send
their first group words to alternate sums SRAMs, so this order puts the words
that go to one SRAM on adjacent cycles and keeps them clear of each other's
write two cycles later.

The store loads the next sample as soon as every lane has finished the
rotations of the current one and its 4-port groups. At 8 lanes each lane has
two blocks and four of them also a 4-port group, so the busiest lane outputs
16 + 48 + 48 = 112 columns per sample, and its rotator needs 6 + 96 + 7 = 109
cycles, so the sample period is 112 cycles. At 6 lanes four lanes have three
blocks, and the period is their 144 rotator cycles plus a start offset of up to
3, 147 cycles.

.. list-table:: Sample period by lane count
   :header-rows: 1

   * - LANES
     - Blocks on the busiest lane
     - Period from the schedule (cycles)
     - Sustained, in simulation (cycles a sample)
     - Target 1,024 / LANES
   * - 6
     - 3
     - 147
     - 158.0
     - 170.7
   * - 7
     - 3
     - 146
     - 157.0
     - 146.3
   * - 8
     - 2
     - 112
     - 122.3
     - 128
   * - 9
     - 2
     - 102
     - 112.3
     - 113.8
   * - 10
     - 2
     - 102
     - 112.3
     - 102.4
   * - 12
     - 2
     - 99
     - 109.3
     - 85.3

At 9 and 10 lanes lane 5 has two blocks and a start offset of 6, so the period
is 96 + 6 = 102 cycles. The sustained column is the testbench's
``test=sustained`` (seven back-to-back 200-sample reports in the 20 MHz layout)
on the RTL of commit 02a6d45, built at each lane count; the period column is
what ``test=throughput`` measured there. The end-of-report work adds about
2,000 cycles a report, 10 a sample. Only 6, 8 and 9 lanes meet the
specification's throughput, because a block is the unit of work and 16 blocks
do not spread evenly over other counts. The RTL takes any count from 6 to 12;
the sign-off bench runs at 6.

Lane pipeline
-------------

The output stage of a lane is a pipeline that takes one column a cycle and
never stalls. A column leaves the form register and is scored 17 cycles later.
A stage should hold no more than about 450 ps of logic at the slow corner
before wire, because the lane's cells are spread out in placement and the wire
delay comes on top within the 904.2 ps cycle. The column former and the
mantissa shift of d are split for this. The other SINR stages, the log2
units and the rotator's product stage still hold 550 to 720 ps in a
synthesis of one lane, and are the next to be split.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Work
   * - Form
     - ``form_*``
     - Window read of the column's slot and the column descriptor
   * - Column 1
     - ``half_*``
     - Phase select and j^k turn of each term, two half sums per part
   * - Column 2
     - ``column_*``
     - Sum of the halves and rounding to 11 bits
   * - SINR 1 to 5
     -
     - Squares, antenna powers, products of d and their sum over two cycles
   * - SINR 6
     - ``magnitude_bits_6``
     - OR of the magnitudes of both parts of d
   * - SINR 7
     - ``mantissa_7``, ``shift_7``
     - Leading-one search and the shift to 12-bit mantissas
   * - SINR 8 to 15
     -
     - Mantissa squares, scaling, 1 + a and det, logarithms, layer scores

An 8-port column enters the second column stage doubled, with a zero half, so
both column kinds round at bit 4 and give the same values as the single sums
of the arithmetic table. Every input of the column former is read in its first
stage, so the hand-back of the window banks and of the input register keeps
its timing. The added stages lengthen only the latency, and the lane's word
tags wait in a queue of four, which still covers it.

End of report
-------------

When the last sample of a report has been broadcast and every lane and the
reducer's queue are empty, the reducer runs three passes.

1. Wideband pass. For each group quad (groups 4k to 4k+3, all at address
   17 s + k in the four SRAMs) it reads the written subbands, adds them into
   32 wideband sums of 20 bits, and compares each hypothesis that the
   configured codebook holds and the restriction allows with the best of its
   rank so far. Ties go to the lower hypothesis. Rank 2 is chosen only when its
   best wideband sum is strictly greater than rank 1's.
2. Subband pass. The 16 candidates of the chosen rank and i1 (8 ports) or of
   the chosen rank (4 ports) sit in two words per subband. For each written
   subband it picks the best allowed candidate, ties going to the lower index.
3. CQI pass. The store reads the bank's samples again, one every 8 cycles.
   An 8-port rank-2 precoder holds a lane pair for 24 cycles, so with three
   pairs (6 or 7 lanes) an 8-port rank-2 pass reads one every 10 cycles. Each
   sample goes to one pair of lanes: the even lane scores the wideband
   precoder and the odd lane the subband precoder of the sample's subband.
   The reducer adds the per-layer scores, unshifted, into wideband and
   per-subband sums. The CQI of a codeword is the largest k from 1 to 15 whose
   threshold T_k times the number of samples behind the sum is at most the sum,
   or 0. A sum with no samples behind it gives CQI 0.

Counting the samples behind each subband keeps the CQI right where subbands
hold different numbers of samples (16 for subbands 0 to 11 and 8 for subband 12
at 20 MHz). The bank is released after the CQI pass, and the CQI levels
are then formed into the result registers while the next report's search
runs. A report's end-of-report work ends when its levels are formed. A
report's passes wait until the previous report's last beat has left, so a
stalled report link lets the next search run and then backs up into the banks
and ``ce_ready``.

Throughput
----------

At 8 lanes a 200-sample report takes 200 x 112 = 22,400 cycles of search. The
end-of-report work takes about 2,000 cycles: about 100 to drain, 17 x 13 reads
plus the compares of the wideband pass, 13 pairs of reads in the subband pass
and 200 x 8 cycles of CQI pass. A report therefore takes about 24,400 cycles,
122 cycles per sample, against the specification's 128 (1,024 / LANES). The
testbench's ``test=sustained`` measured 122.3 cycles a sample at 8 lanes on the
RTL of commit 02a6d45. At 6 lanes the search takes 147 cycles a sample and the
CQI pass 8, or 10 for an 8-port rank-2 precoder; ``test=sustained`` measured
158.0 against 170.7.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Address
   * - Matrix, banks A and B
     - fakeram_256x128
     - 6
     - ce_data bits 128w+127 to 128w for word w = 0, 1, 2
     - sample index
   * - Noise and tag, banks A and B
     - fakeram7_256x32
     - 2
     - noise in 15:0, tag in 23:16, 0 in 31:24
     - sample index
   * - Subband sums
     - fakeram_256x128
     - 4
     - eight 16-bit sums, hypothesis 8g + i in bits 16i+15 to 16i
     - 17 s + g div 4 in SRAM g mod 4

The sums read-modify-write loop reads in cycle t and writes in cycle t + 2.
Each SRAM's read data is registered as it leaves the SRAM in cycle t + 1,
and that SRAM's own adder and saturation lie between the register and its
write pins in cycle t + 2. The word's scores are copied to the SRAM that it
reads one cycle earlier. The SRAM's clock-to-output leaves no time for an
adder in the cycle of the read (run route-3 missed setup there by 29 ps), and
one shared adder in front of the four sums SRAMs, which stand 270 um apart,
missed setup at their write pins after placement. A
group word is never issued to the SRAM that the word issued two cycles earlier
is writing, so no sums SRAM is read and written in the same cycle, and an
assertion checks it. The first sample of a subband in a report writes its
scores instead of adding, and the header's subband mask keeps unwritten
subbands, which hold old sums, out of every pass. At 15 subbands the highest
sums address is 17 x 14 + 16 = 254.

Clocks and resets
-----------------

``clk`` and ``ctrl_clk`` are asynchronous. The register port crosses with a
four-phase request and acknowledge through two-flop synchronizers, and the
address, data and read data are held stable while the request is up. Each
reset asserts asynchronously and releases through a two-flop reset
synchronizer. Every other flop takes the synchronized reset synchronously,
because the ASAP7 scan flops have no reset pin. ``rpt_valid`` and ``reg_ack``
are ANDed with the synchronized reset, which drops as soon as the reset
asserts. ``ce_ready`` comes from a port copy of the ready flop next to its pin,
which the synchronized reset clears asynchronously, so that no gate and no
reset fanout stand in its 289 ps; that flop is left out of the scan chains,
as are the four reset synchronizer flops.

Two integrated clock gates save power between reports. One clocks the lanes
and their SINR units, and the other the store's fetch, normalization and
broadcast logic. Each gate's enable is ORed with its domain's reset, so that
the synchronous resets reach every flop, and its test enable is ``scan_en``.
The ingress, the bank writes, the SRAM clocks, the reducer and the registers
are never gated.

The SRAMs' clock pins should arrive about 45 ps before the flops' mean at the
fast corner, which covers the SRAMs' hold requirement without hold buffers on
their 1,464 inputs.

The tree is built in branches. The two clock gates hang on the clock pin's own
net, and the ungated flops and the SRAMs share a root buffer and a tree of
their own (``clk_free``). Each gate gets its own tree, and the fetch gate,
whose tree is four buffers shallower than the lanes', takes eight delay
buffers in front of its clock pin. The tree builder's stock structure put the
gates at the bottom of an H-tree and padded every other branch to match, for
750 ps of insertion delay at SS (run cts-1). In this structure the SRAMs come
out of the ungated tree's macro branch only about 45 ps before the flops at
SS, which is short of the target at the fast corner; hold repair covers the
difference, and the measured offset stands in the sign-off's open items.

Scan
----

Every flop except the four reset-synchronizer flops becomes a scan flop. There
are 8 chains on ``clk`` of about equal length and one on ``ctrl_clk``, stitched
by placement. In shift mode ``scan_en`` and ``test_mode`` are 1, and
``test_mode`` holds both synchronized resets released.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Flop to flop at SS
     - 904 - 27 uncertainty - 84 scan flop clock to output - 22 setup - 15 clock derate = 756 ps derated, about 720 ps of logic and wire
   * - Link input to capture flop
     - 904 - 588 - 27 = 289 ps, setup included
   * - ``ce_ready`` output
     - 289 ps from ``clk`` through the ready flop to the pin
   * - Report link
     - 904 - 407 - 27 = about 470 ps inside the block each way
   * - Register port
     - 4069 x 0.6 - 27 = about 2.4 ns inside the block each way
   * - SRAM read
     - 218 ps x 1.1 = 240 ps to the output, then one register at most

The macros' Liberty is typical only (0.7 V, 25 C), so sign-off derates them by
10%, and every figure that rests on them is an estimate.

Floorplan
---------

The floorplan, pin order and power grid are derived in the Luffing-PMI
floorplan document.

ECO margins
-----------

After sign-off the data transition limit drops from 120 ps to 90 ps and the
fast-corner hold uncertainty rises from 6 ps to 10 ps, to be met by an ECO that
may touch at most 3% of the standard-cell instances. The planned size is
about 200,000 cells at six lanes (the lane arithmetic, window banks and
reducer, not the 50,000 instances first estimated), and the routed base of
run route-7 has 236,358, so the budget is about 7,090. The broadcast bus
alone has 384 nets with a branch to each lane, so a buffer on every branch
would take a third of it. The base revision therefore repairs the broadcast
bus and the SRAM pins to about 85 ps and every other net to 90 ps, and
repairs fast-corner hold at the SRAM inputs with 10 ps of uncertainty.
Before the base is signed off, the nets over 90 ps and the hold misses at
10 ps on the routed base are counted against the budget.

RTL freeze
----------

The RTL is frozen at commit 301e912. Its last changes came from the misses
of the routed older RTL (run route-3): a read register, adder and saturation
for each sums SRAM, and a port flop for ``ce_ready``. The misses that remain
are in the layout (the clock tree's skew, hold at the ``ce_data`` capture
flops). The cell count (202,768 after synthesis, 188,668 as the size check
counts them) lies within the ceiling of 400,000, twice the planned size of
about 200,000 at six lanes. From here on an RTL change needs a reason from a
report, a review or a failing test, and its commit message gives it.
