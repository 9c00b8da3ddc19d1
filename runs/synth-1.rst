synth-1: first synthesis at eight lanes
=======================================

The first synthesis of the whole RTL (LANES = 8, flow/config.mk settings of
the day, Yosys with the lane hierarchy kept) counted far more cells than the
plan's 50,000. From the synthesis statistics:

.. code-block:: text

   317995 5.28E+04 luffing_pmi
    10582 1.33E+03 pmi_lane$luffing_pmi.gen_lane[0].u_lane
     3301  359.149   pmi_lane_column$luffing_pmi.gen_lane[0].u_lane.u_column
     2794  345.342   pmi_lane_rotator$luffing_pmi.gen_lane[0].u_lane.u_rotator
    15202 1.83E+03   pmi_sinr$luffing_pmi.gen_lane[0].u_lane.u_sinr
   Chip area for top module '\luffing_pmi': 52847.163400

A lane with its SINR unit came to about 32,000 cells (3,990 um2), eight of
them to 256,000, and the standard cells to about 38,000 um2 against the
7,000 um2 of the plan. The SINR unit alone had 14 multipliers of 11 bits a
cycle (four column squares, eight products for the rank-2 cross determinant
and two mantissa squares), and a 12 x 10 multiplier maps to about 680 cells in
ASAP7 at this clock.

Diagnosis: the columns carried 11 bits because a weak channel would otherwise
lose its precision in the fixed-point roundings, and the cross determinant was
formed every cycle although a rank-2 hypothesis needs it once every two.

Fix: the store now gives every sample a block exponent that lifts its largest
value to the full 12 bits, so the columns can be cut to 10 bits without losing
precision on weak channels, and the determinant products are shared over the
two cycles of a rank-2 hypothesis. The next synthesis (synth-2) measures the
result.

.. list-table::
   :header-rows: 1

   * - Figure
     - synth-1
   * - Cells (LANES = 8)
     - 317,995
   * - Lane with SINR (cells)
     - about 32,000
   * - Standard-cell area (um2)
     - about 38,100
   * - Macro area (um2)
     - 14,748
