synth-5: the sums SRAMs' write-data adders mapped on their own
===============================================================

Route-8's worst setup path at sign-off (SS, functional mode, -14.3 ps) runs
from ``u_reducer/write_scores[264]`` through one field of the per-SRAM
saturating adder (``pmi_reducer_sum``) into ``u_sums_2`` ``wd_in[103]``.
The RTL writes that adder as a four-level Kogge-Stone prefix, but in the
routed netlist the carry is a ripple: an OR2, eleven MAJx2 and two OR3
cells, 488 ps from the flop's output to the output of the repair buffer
behind them in sign-off's path report. ABC maps the whole reducer as one network, without
a delay target (ORFS leaves ``clock_period.txt`` empty here), and it knows
nothing of the SRAMs' early clock and 50 ps of setup, so the adder, shorter
than the reducer's deepest logic in its view, was mapped for area.

Trial
-----

The adder alone, synthesized in a scratch folder with the flow's ABC speed
script, libraries and driving cell and load (yosys read_slang of
rtl/pmi_reducer_sum.sv, then OpenSTA at SS with 20 ps input transition and
3.9 fF on the outputs):

.. code-block:: text

   mapped alone, plain RTL            108 cells, 13 MAJx2, longest input to output 232.2 ps
   mapped alone, prefix wires kept    191 cells, 10 MAJx2, 245.2 ps

So the adder needs no change in the RTL; it needs to be mapped on its own.
``flow/config.mk`` now lists its 32 instances (four SRAMs by eight fields)
among ``SYNTH_KEEP_MODULES``. Synthesis of the whole design with that
setting (a scratch clone of commit 4139879 with the change, four threads):

.. code-block:: text

   u_reducer                           28388     3582.9      (route-9's synthesis: 26411, 3433.5)
   standard cells                     205281    26038.1      (route-9's synthesis: 203304, 25888.7)
   pmi_reducer_sum [0][0], as mapped in the whole design: longest input to output 232.8 ps at SS

The reducer gains 1,977 cells and 149.4 um2 (0.6% of the standard-cell
area). Not yet placed or routed: the next base run carries it.
