place-5: the flattened netlist of synth-3
=========================================

The committed flow ran from synthesis through detailed placement at
LANES = 6 (RTL of commit 2cb204c, flow of commit f2d1dfe), with the synthesis
settings of synth-3: 199,364 cells. Timing after detailed placement, at SS
with estimated wires:

.. code-block:: text

   worst slack max -338.8
   tns max -178705.3
   Startpoint: u_ingress/link_valid$_SDFF_PN0_     Endpoint: u_store/noise_enable_a$_SDFF_PN0_
     u_ingress/link_valid$_SDFF_PN0_/QN   59.9
     u_ingress/wire120310 ... wire120294  (20 repeaters)   590.6
     u_ingress/_2770_ ... u_store/place91386               1163.0
   1179.0   data arrival time

Grouped by start and end (paths.tcl over the 3,000 worst endpoints), almost
every miss starts at the link valid flop:

.. code-block:: text

   GROUP     1   -338.8 u_ingress/link_valid -> u_store/noise_enable_a
   GROUP     1   -329.6 u_ingress/link_valid -> u_store/matrix_enable_a
   GROUP     1   -301.3 u_ingress/link_valid -> u_ingress/ce_ready_flop
   GROUP   544   -297.7 u_ingress/link_valid -> u_regs/cfg_restriction[]
   GROUP   116   -262.6 u_ingress/link_valid -> u_regs/cfg_thresholds[]
   GROUP     1   -243.0 u_ingress/subband_counts[][] -> scan_out[]
   GROUP     1   -202.6 u_reducer/pass_data[] -> scan_out[]
   GROUP     1   -191.6 u_rst_sync/stage_2 -> ce_ready

Diagnosis: the placement hook moves each link flop next to its west pin,
and the valid flop's fanout (the bank enables, the register commit and the
restriction and threshold enables, some 750 loads) lies across the die, so
its net ran through 20 repeaters before any logic. In place-4 the same
structure missed by 127 ps, and flattening the units made the ingress and
store logic on that path denser and farther away. The fix, like the framing
copy's before it, leaves the valid flop where global placement puts it
(flow/place.tcl), and the run was stopped after placement. The chain ends
that feed ``scan_out`` at the 40% budget and the reset synchronizer to
``ce_ready`` remain from place-4. No clock tree was built on this database. A clean
checkout of the same commit, run through ``make test`` with an empty HOME,
placed the same netlist and passed scripts/check_floorplan.py (utilization
53.12%, core 236.682 x 354.780 um, aspect 1.499, nine chains of 3,431 to
3,432 flops and 81) and the early sign-off's placement, exceptions,
constrained and sdc checks.
