synth-4: registers for the sign-off rtl check
=============================================

The sign-off rtl check compares the final netlist with the RTL register by
register. It pairs each flip-flop with an RTL register by name and proves
that their next states agree from any start state the two share. On the
routed design of run route-7 it found:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 643.9 s
         fail registers: 5261 of 28049 registers' next states differ from the RTL
         note: 572 registers of the RTL have no partner: gen_lane[0].u_lane.job_queue[3][1], ...
         note: 402 registers of the final netlist have no partner: gen_lane[0].u_lane._28612_, ...

Outputs, clocks, resets and macro inputs were proved equal. We did not want
to wait for a four-hour build for each trial, so the check was run on
synthesized netlists. The RTL of commit 301e912 (route-7's) was synthesized
with the flow in a work folder of its own, at most four threads, and its
``6_final.odb`` was made a link to ``1_synth.odb``. The check then ran from a
copy of the commit with ``signoff run signoff/luffing_pmi.toml -D work=FOLDER
--only rtl --out FOLDER``. The synthesized netlist has no scan flops, which
the check leaves out in any case (``scan_en = 0``). With the settings of the
time it failed as route-7 did, on 5,258 of 28,045 registers.

What synthesis did to the registers
-----------------------------------

points.txt names 974 registers without a partner and the 5,261 that differ,
most of them only because they read one of the former. A Yosys run of one
lane through the flow's synthesis steps showed where the partners went. There
are four causes.

- State machines are recoded. Yosys finds ``job_kind`` in each lane and
  ``u_regs.state`` and gives them one-hot codes, so the netlist's
  ``job_kind[0]`` to ``job_kind[2]`` hold something other than the RTL's two
  bits.
- Flip-flops move across array reads. Yosys's ``memory_dff`` merges the
  register that addresses a small array or a case table into the read port,
  and ``memory_map`` builds it again as a register of the data read. This
  happened to ``tag_read_pointer`` (``tag_queue``), ``job_read_pointer``
  (``job_queue``), ``job_code`` (the Householder tables) and each SINR unit's
  ``index_1`` (the log2 tables). The new registers have no RTL name. They are
  the 159 flip-flops named like ``_28612_`` (74 in the lanes, 84 in the SINR
  units, one in u_ingress).
- Equal flip-flops are merged. The rotator registers three constants of the
  same angle, and 6 of their bits repeat others (``total_1[1]`` is
  ``total_1[2]``, ``difference_1[8]`` is ``difference_1[7]``). The store's
  ``add_group[k]`` loads what ``multiply_group[k+1]`` loads, the codeword's
  ``cqi_hypothesis_odd[9:4]`` is ``cqi_hypothesis_even[9:4]``, and a SINR unit's
  ``previous_real_0[0]`` is bit 0 of its square. Two such registers may hold
  different values after power-up, so the check cannot stand one flip-flop
  for both.
- A flip-flop that only ever loads one value is tied off. In lanes 0 to 3,
  which have no 4-port search jobs, every job comes from a window bank, so
  ``job_queue[k][1]`` only loads a 1 (``pmi_lane.job_queue: removing const-1
  lane 1`` in the log). The RTL's register is free until its first load.
  Flip-flops whose input is a constant, such as ``total_1[7]``, are removed
  too, but the check proves those.

This also explains ``tag_read_pointer``, ``result_slot`` and ``form_phases``,
whose names stand in both designs. The netlist's ``tag_read_pointer`` and
``result_slot`` are the RTL's counters, but what moves them, ``tag_pop`` and
``result_cqi``, comes from the head of ``tag_queue``, which in the netlist is
one of the new registers after the read. Of the nine ``form_phases`` bits,
bit 3 is always 0, since port 2 never turns by an odd multiple of 45 degrees,
and bits 0 and 4 always equal bit 6, so the netlist keeps six. In CQI jobs
those six load from the Householder table read with ``job_code``, which had
become a register after the table, and the choice between the tables follows
the recoded ``job_kind``. None of the three could be paired.

.. code-block:: text

   Found FSM state register pmi_lane.job_kind.
     mapping auto encoding to `one-hot` for this FSM.
   pmi_lane.job_queue: removing const-1 lane 1
   Checking read port address `\tag_queue'[0] in module `\pmi_lane': merged address FF to cell.
   Checking read port address `$auto$proc_rom.cc:155:do_switch$10'[0] in module `\pmi_lane': merged address FF to cell.
   Extracted data FF from read port 0 of pmi_lane.$auto$proc_rom.cc:155:do_switch$10: ...$rdreg[0]

Fix
---

flow/synth_registers.tcl runs in ORFS's canonicalize step
(``SYNTH_CANONICALIZE_TCL``), after the RTL is read and before synthesis. It
sets ``fsm_encoding`` to ``none`` on every wire, maps arrays and case tables to
flip-flops and logic with ``memory -nordff``, and puts ``keep`` on every
flip-flop. ``SYNTH_ARGS`` could not do this, because with
``SYNTH_HIERARCHICAL = 1`` ORFS runs the first ``synth -run :fine``, where the
state machines and arrays are handled, without it. The sign-off help (logic,
section equiv, rtl) advises ``splitnets`` and ``rename -wire`` before
``dfflibmap``. ORFS already runs ``rename -wire`` at
that point, and once the read ports stay in place every flip-flop drives a
named wire (none has an automatic name), so no step was added there.

``keep`` also holds flip-flops whose output nothing reads, until ORFS's
floorplan stage removes them with the rest of the unused logic. The hook adds
284 cells and 212 flip-flops, and with the lane change the netlist has 536
cells (0.26%) more than before.

The RTL change (commit dd8558a, after the freeze, for this check) leaves the
source bit out of the job queue where it cannot vary. ``job_queue`` holds the
bank of each job, and only lanes 4 and 5 keep ``gen_job_source.job_source``.
The other lanes take every job from a bank.

Results
-------

The check on the synthesized netlist of commit dd8558a:

.. code-block:: text

   PASS  registers: 28597 of 28601 registers' next states proved equal to the RTL
   PASS  random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 4 of 87090 compare points rest on 20000 random cycles
         (gen_lane[0].u_lane.u_sinr.mantissa_square_8[12], ...)
   fail pending/*: nothing fails under the pending row luffing_pmi:rtl: remove the row

The last item only says that signoff/pending still carries the rtl row,
which stays until a routed design is built with these changes.

Because the flow changes the netlist again before routing, the same synthesis
was taken through ORFS's floorplan stage and the check was run on
``2_floorplan.odb``. That stage found the twelve SRAMs by their paths, removed
772 unused instances (``eliminate_dead_logic``) and swapped 28,320 flops for
scan flops. The check passed there too, with 28,497 of 28,498 registers proved
and one point on random runs. The unused instances include the 104
``gen_rot45.rot45[1]`` and ``rot45[4]`` flip-flops of lanes 4 and 5, which
points.txt lists as RTL registers without a partner. They hold port 2's rot45
values, which the column former never reads, since port 2 never turns by an
odd multiple of 45 degrees. The check passed with them absent.

The testbench passes (15 of 15 items) with the same figures as before
(``bench_cycles`` 97,505, 162 cycles per sample). ``test=workload`` and
``test=codebooks`` pass the 4-port jobs of lanes 4 and 5 through the job
queue and compare every report beat with the model. The sign-off gatesim
check, with the synthesized netlist standing in for the final one as well,
passed 22 of 22 items (every run from three random starts and from all ones,
738 s). On the changed RTL the coverage check passed 3 of 3 items and the
mutants check 2 of 2. The size check counts 189,090 cells on the new netlist
(route-7: 188,668).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-7, routed
     - synthesized, settings of 4e3e531
     - hook alone
     - hook and lane change
     - the same after the floorplan
   * - Registers whose next states differ
     - 5,261 of 28,049
     - 5,258 of 28,045
     - 1,107 of 28,308
     - 0 of 28,601 (4 by random runs)
     - 0 of 28,498 (1 by random runs)
   * - RTL registers without partner
     - 572
     - 578
     - 298
     - 0
     - 104, unread
   * - Netlist registers without partner
     - 402
     - 408
     - 264
     - 0
     - 0
   * - Flip-flops with automatic names
     - 159
     - 159
     - 0
     - 0
     - 0
   * - Synthesized cells
     - 202,768
     - 202,768
     - 203,052
     - 203,304
     -
   * - Standard-cell area after synthesis (um2)
     - 25,782.7
     - 25,782.7
     - 25,891.5
     - 25,888.7
     -
   * - Flip-flops after synthesis
     - 28,299
     - 28,299
     - 28,511
     - 28,511
     -
   * - Check time (s)
     - 644
     - 654
     - 609
     - 736
     - 897

Not checked
-----------

No layout was built past the floorplan, so the timing of the new netlist and
the rtl check on a routed design are not known. The structure check on the
synthesized netlist fails only on the scan ports, which are stitched after
the floorplan. flow/flow.mk's synthesis hash does not cover
flow/synth_registers.tcl, so a later edit of that file alone will not start
synthesis again. The ``mantissa_square_8`` points rest on random runs, which
the rtl check allows.
