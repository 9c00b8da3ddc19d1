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
