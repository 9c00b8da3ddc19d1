place-9: Kogge-Stone adders for the sums
========================================

The RTL of commit 1821d85 (each 16-bit field of the sums added through a
four-level generate and propagate prefix, pmi_reducer_sum) with the
placement flow of place-7, from synthesis through detailed placement, in
build/flow, eight threads. Commit 34a35d1, which only moves a declaration
that Icarus needs earlier in pmi_ingress, came after this run started.

Synthesis gave 203,853 cells, 25,909.6 um2 of standard cells; the reducer
holds 27,502 cells (place-8: 202,643 and 26,075).

After detailed placement, at SS with wires estimated from placement and
ideal clocks (3_place_timing.rpt):

.. code-block:: text

   worst slack max -0.9
   tns max -1.3

Worst setup slack at the SRAM pins, read in OpenSTA on 3_place.odb (SS,
estimated wires, ideal clocks):

.. list-table::
   :header-rows: 1

   * - Pins
     - Sums SRAMs (ps)
     - Bank SRAMs (ps)
   * - wd_in
     - 25.1
     - 205.5
   * - addr_in
     - 143.1
     - 271.4
   * - we_in
     - 226.2
     - 280.3
   * - ce_in
     - 189.9
     - 576.3

The SRAMs' planned early clock (about 100 ps at SS for 45 ps at FF, run
cts-4) leaves the sums' write data short. Its worst path:

.. code-block:: text

   u_reducer/write_first[0]/QN         65.4
   5 buffers, fanout 8 to 35          260.9   (the first word's select, 128 loads)
   prefix adder, saturation           368.6
   4 buffers to u_sums_0 wd_in[119]   129.2
   data arrival                       824.1   slack +25.1

The select of the first word of a subband fans out to all 128 bits of an
SRAM's adders. Commit 301e912 zeroes the old sums as they are registered
instead, where the read path has about 350 ps to spare
(place-7), and the adder has no select in front of it; place-10 measures it.
