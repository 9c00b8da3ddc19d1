route-1: first pass through the clock tree and routing
======================================================

The placed database of place-2 (RTL of commit d4c23f8) went on through the
clock tree, global routing and detailed routing. Because the block then
missed setup by 556 ps at placement, this first pass repaired hold alone after
the tree (LUFFING_REPAIR_SETUP = 0) and skipped the repair at global routing
(SKIP_INCREMENTAL_REPAIR = 1). The stages ran from ORFS's own targets on the
place-2 database, since the SDC and placement hooks had changed after it; the
clock tree was the branch structure of flow/cts_pre.tcl with BUFx24 buffers.

.. code-block:: text

   clock tree    Inserted 9382 hold buffers.                      (repair_timing -hold, 344 s)
                 worst slack max -602.9   worst slack min -41.7   tns max -79732.6
   global route  Total  11287725  2455271  21.75%  0 / 0 / 0      (no overflow; pin_access 874 s)
                 Found 0 net violations.  Found 0 pin violations. (antennas)
   detail route  Completing 50% with 18830 violations.
                     elapsed time = 00:22:28, memory = 44867.17 (MB).
                 Completing 60% with 21473 violations.
                     elapsed time = 00:26:56, memory = 44681.35 (MB).
                 Command terminated by signal 9
                 Peak memory: 46368736KB.

Diagnosis: detailed routing of the flat block (about 241,000 cells after the
tree and hold repair) at 8 threads needed more than the machine's 47 GB, and
the kernel stopped it 27 minutes into the first of its iterations. The
violations counted at that point are those of an unfinished first pass and
say nothing of the final result. No GDS was written, so neither DRC, LVS,
parasitics, power nor IR drop have a figure from this pass.

The clock tree of this pass is the one measured in cts-1 (insertion 504 to
721 ps at SS, skew 217 ps at SS and 228 ps at FF, SRAMs 36 ps early at FF),
and its leaf-net transitions led to the changes recorded there.

Detailed routing was started again at 4 threads under a 30 GB address-space
limit. It was stopped by hand after 30 minutes, still in pin access (100,000
groups), to leave the machine to the global routing of place-4, so it gave no
figure either. Routing this block on this machine needs fewer threads and far
more time, fewer cells (the block is over four times its planned size), or
partitions routed one at a time.
