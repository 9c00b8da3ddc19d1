cts-3 and cts-4: branch balance, cloned roots and the SRAM clock
==================================================================

cts-3: the balanced tree on place-7
-----------------------------------

The clock tree flow of commit af7664c (balance target fixed at its first
round), on the database of place-7, started by hand with ORFS's do-cts in
build/flow. The balance report:

.. code-block:: text

   round 1 flops target SS 669.1 ps, mean FF 375.6 ps; SRAMs 141.6 ps early at FF
   round 1 pad free with 1 buffers, fetch gate with 4, ports with 4, sram with 6
   round 2 pad sram with 6 buffers
   round 3 flops target SS 669.1 ps, mean FF 378.3 ps; SRAMs 63.5 ps early at FF
   round 3 balanced   (branch means 663.2 to 675.7 ps at SS)

The branch means met, but the repair after the tree opened at -353.9 ps on
``u_ingress/link_valid``. A scratch session on the same database (the tree
step alone, then the first part of flow/cts_post.tcl, at SS) showed why:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk_sram" has 6 sinks.      (12 were put on it)
   [INFO CTS-0010]  Clock net "clk_free" has 5945 sinks.   (5,947)
   [INFO CTS-0010]  Clock net "clk_ports" has 487 sinks.   (488)
     19.5 1156.3 ^ clone_1_clk_ports_root/Y (BUFx12f_ASAP7_75t_L)
      0.0 1156.3 ^ u_ingress/link_valid$_SDFF_PN0_/CLK
   -356.2 slack (VIOLATED)

The tree builder clones the root of a listed net for sinks that lie apart
from the rest (``cloneClockGaters`` in its binary) and builds no tree under
the clone. Six SRAMs (one row), the link valid flop (kept between the pins
and the logic) and two ungated flops hung on clones fed straight from the
clock pin's net, 420 ps before the other port registers. The run was
stopped. Two changes followed (commit 6decbef):

- The SRAMs get a clock of their own that the tree builder does not touch:
  a root buffer in the middle of the core and a buffer beside each row, with
  the wire repair's repeaters and the balance pads in front of the root.
- flow/cts_post.tcl moves every sink of a cloned root to the nearest leaf
  net of the clone's own branch and removes the clone.

cts-4: the tree on place-8
--------------------------

The flow of commit 6decbef on the database of place-8 (build/flow-b):

.. code-block:: text

   [INFO FLW-0974] Moved 1 sinks of 1 cloned clock roots to their branches' leaf nets.
   round 1 flops target SS 666.6 ps, mean FF 363.4 ps; SRAMs 59.2 ps early at FF
   round 2 flops target SS 666.6 ps, mean FF 376.7 ps; SRAMs 72.5 ps early at FF
   round 2 balanced   (flop branches 659.3 to 673.5 ps at SS, SRAMs 516.6 ps)
   [INFO RSZ-0094] Found 1238 endpoints with setup violations.
      0* | ... | -251.061 | -43595.1 | -110355.9 | 1238 | u_reducer/u_sums_0/u_macro/wd_in[108]

The SRAMs arrived 72.5 ps early at FF but 150 ps early at SS, since their
clock runs on long wires that do not scale between the corners as the
buffers of the flops' tree do. With the ripple adder of place-8 in front of
the sums SRAMs' write pins, and the store's bank write data coming from the
capture flops at the west edge, the SRAM write pins opened 251 ps short. The
balance window was narrowed to 48 to 60 ps at FF (commit 74799b1); each
buffer moves the offset by about 13 ps at FF and 24 ps at SS, so 45 ps at FF
still comes with about 100 ps at SS on this structure.

A scratch session on this database at SS alone also found hold misses of up
to -252 ps on shift paths, for example ``u_ingress/bank_write_data[234]``
(a port register, clock at 565.6 ps) into ``u_store/write_data[233]/SI``
(ungated branch, 893.9 ps): the branch means agree, but inside the ungated
branch the west-edge flops come about 230 ps after its mean. The flow now
times the shift paths, since its constraints leave ``scan_en`` free, so hold
repair buffers them.
