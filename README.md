# Luffing-PMI

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it takes up to 256 channel samples (2 receive antennas by 8 ports,
12-bit I/Q, a noise estimate and a subband tag) on a 408-bit valid/ready link,
scores all 544 rank-1 and rank-2 precoders of the 4-port Householder and
8-port dual codebooks on every sample, and returns the wideband and subband
precoders, the rank and the CQI of each codeword as 64-bit beats to the uplink
control encoder. It runs at 1105.92 MHz in ASAP7, with a 245.76 MHz register
port, six projection lanes and twelve SRAM macros.

![Layout of run route-8 at six lanes: SRAM macros of bank A and sums 0, 1 in the north row and of bank B and sums 2, 3 in the south row, the logic in the middle band, the M7 VDD and VSS straps, and the signal pins on the west, east and south edges](doc/images/layout.png)

The picture is drawn by `make picture-layout` (`flow/picture_layout.py`)
from the final GDS of run route-8. `make picture` also writes the placement
density map, last written for run route-7, to `doc/images/placement_density.png`. The
global-routing congestion map of run place-3 (`doc/images/congestion.png`)
comes from `flow/congestion.tcl`.

**Status: routed and run through sign-off at the current RTL, not signed
off; RTL frozen at commit 301e912, with one change after freeze (commit
dd8558a) that no routed design has yet.** The RTL, its testbench,
constraints and the whole flow to GDS run at six lanes. Run route-8 built
the RTL of commit 301e912 with the flow of commit d6b58db (route-7's
synthesis, the floorplan onward again) through detailed routing (0
violations after seven iterations) to a GDS (runs/route-8.rst). Its core is
sized for the routed design (53.34% utilization, die 244.404 x 365.580 um,
89,348.8 um2), its SRAMs are clocked 47.7 ps before the flops at FF instead
of 56.5, and its clock leaves are finer (worst clock transition 88.4 ps at
SS against route-7's 120.7). The sign-off command ran on its final database
group by group (`--only`, each with its own `--out`): setup at SS misses by
14.3 ps (16 endpoints, TNS -0.089 ns), all on the sums SRAMs' write data;
hold misses by 10.3 ps at SS, 7.2 ps at TT and 7.2 ps at FF; 24 pins
exceed the 120 ps transition limit at SS; the port registers lie up to 104.1 ps from
their mean at SS (57 of 499 over 45.2 ps, the worst the reset
synchronizer's last stage), while clock-pin slew at TT now passes; the rtl check
finds 5,258 of 28,048 registers differing, since route-8 has route-7's
synthesis. Placement, grid, macros, power, IR, LVS, parasitics, corners,
size, structure, equiv, crossings and gatesim passed. With the synthesis of
commit 7956382 and the RTL change of commit dd8558a the rtl check passes on
the synthesized netlist (runs/synth-4.rst). The own checks miss the clock
tree's transition and skew (156.1 ps at SS, up from 127.7) and 77 SRAM-input
and 6 bus nets over 90 ps; utilization, SLVT and hold buffers pass. Run
route-6 went through the whole `signoff run` from a clean clone (`make
signoff`): **SIGNOFF OPEN, 22 checks passed, open: size, rtl, slack,
clocks, electrical**. No post-route closure or ECO result has been routed
or signed off. Open items stand in `signoff/pending` with their figures.

## Targets and results

Routed figures come from run route-8: the frozen RTL of commit 301e912
with the flow of commit d6b58db (route-7's synthesis, the floorplan to GDS
again in a clean clone), and the sign-off command run on its final database
in groups with `--only` (runs/route-8.rst). Run route-7 (the flow of commit
5a7a8bf, built from an empty folder, runs/route-7.rst) is given where it
differs, run route-6 (runs/route-6.rst) was the last design run through the
whole sign-off command at once, and run eco-6 (runs/eco-6.rst) is the last
post-route repair.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained rate: cycles per sample x lanes at most 1,024 | 162 x 6 = 972 | testbench `test=workload`, sign-off bench check on commit 34a35d1 |
| Lanes 6 to 12, planned size about 200,000 cells at six lanes | 6 lanes; 235,619 standard cells routed (route-7: 236,358) | route-8 |
| Synthesized cells at most 400,000 (twice the planned size) | 202,768 (188,668 as the size check counts them), met | route-7 synthesis, sign-off size check |
| Die area at most 90,000 um2 | 89,348.8 um2 (244.404 x 365.580 um), met (route-7: 86,421.5 um2) | route-8, scripts/check_cells.py |
| Worst setup slack after placement no worse than -45 ps | +2.8 ps after placement (TNS 0): met (route-7: +3.0 ps) | route-8 |
| Setup and hold slack of the routed design, both modes, SS and FF | setup -14.3 ps at SS in the functional mode (16 endpoints, TNS -0.089 ns, the sums SRAMs' write data), met in the shift mode; hold -10.3 ps at SS (4 endpoints), -7.2 ps at TT (11) and -7.2 ps at FF (19), the same in both modes; paths through the SRAMs are estimates (route-7: setup -11.6 ps over 52 endpoints, TNS -0.204 ns, hold -4.1 ps at FF only) | route-8, sign-off slack check |
| Utilization 53%, aspect 1.5:1 | 53.34% routed, aspect 1.500, met (route-7: 54.86%, missed) | route-8, scripts/check_floorplan.py |
| Die and core outline of the routed design | die 244.404 x 365.580 um, core 242.244 x 363.420 um at (1.080, 1.080) | route-8, scripts/check_cells.py |
| Areas of the routed design | standard cells 31,883.0 um2 (235,619), taps 326.4 um2 (11,193), macros 14,747.0 um2 (12), fill 36,978.1 um2 | route-8, scripts/check_cells.py |
| Pin sides, macro placement, keep-outs, scan chains, routing layers | passed | route-8, scripts/check_floorplan.py |
| Global routing without overflow | no overflow, 21.00% use | route-8 |
| Detailed routing, DRC, LVS | 0 violations after seven iterations (1 h 58 min at 8 threads); sign-off routing, DRC and LVS passed (LVS: metal traced to the cells' pins, SRAMs as black boxes) | route-7 |
| Max transition 120 ps | 24 pins over at SS (12 at TT, 9 at FF), worst 278.1 ps (route-7: 89 pins, worst 181.9 ps) | route-8, sign-off electrical check |
| Clock transition 60 ps; SRAM offset chosen from the SRAM-input hold margin (at least 36 ps at FF) | SRAMs 47.7 ps early at FF, met (82.8 at SS); worst clock transition 88.4 ps at SS and 76.4 at FF (173 and 9 pins over 60), skew 156.1 and 97.2 ps, the same across the port registers, missed (route-7: 120.7 and 112.8 ps, skew 127.7 and 81.9 ps); sign-off clocks check: clock-pin slew at TT passed (route-7: 94.2 ps), port registers up to 104.1 ps from their mean at SS (57 of 499 over 45.2 ps, worst the reset synchronizer's last stage, which commit 8075810 moves onto the ungated flops' tree for the next run) | route-8, scripts/check_clock.py, sign-off clocks check |
| SLVT at most 35% of instances; hold buffers under 8% of cell area | 11.61% SLVT; 9,394 hold buffers, 684.8 um2, 2.15% of the cell area, counted by the stage marks (8,904 from the tree stage, 490 from global routing); route-7: 11.78%, 10,963 buffers, 2.53% (runs/route-7-hold-buffers.rst) | route-8, scripts/check_cells.py |
| ECO budget: nets over 90 ps and hold misses at 10 ps within 3% of the standard cells (7,090) | 130 + 58 = 188 on the routed design, met; 77 SRAM-input nets and 6 bus nets over 90 ps, against the base's aim of 85 ps; SRAM inputs' hold at FF with 10 ps met (+16.8 ps; route-7: 258, 154 and 1, +34.8 ps). The ECO stage was run only on route-6: with these limits it touched 1,080 instances and took the sums SRAMs' write data to -45.8 ps of setup (stopped in routing); with sign-off's limits, 742 instances (routing stopped by DRT-1231) | route-8, scripts/check_eco_budget.py; eco-6 |
| Power on the sustained workload, IR drop 2.5% | 193.0 mW on the sustained workload at TT, 40.9 mW of it in the clock network (an estimate, since SRAM power is what their Liberty states; route-7: 181.4 mW); static drop 0.90%, fed at the M7 pins (an estimate) | route-8, sign-off power and ir checks |
| Scan shift through every chain, no unknown control output after reset | passed (chains of 3,526 to 3,527 flops and 81; 1,383 cycles after reset) | route-7, scripts/scan_shift_sim.py, scripts/check_reset_x.py |
| Final netlist equal to the RTL | not proved on a routed design: 5,258 of 28,048 registers differ on route-8 (route-7's synthesis); equal to the synthesized netlist (equiv) and passes the bench at gate level (gatesim, 22 of 22). With the synthesis of commit 7956382 and the RTL of commit dd8558a the check passes on the synthesized netlist (0 of 28,601 differ) | route-8, sign-off rtl, equiv and gatesim checks; synth-4 |
| Coverage 90% of lines and branches | 3 of 3 coverage items passed (100% at commit fc9ffab) | sign-off coverage check, commits fc9ffab and 1821d85 |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 18 of 20 at commit fc9ffab; 2 of 2 mutant items passed at commit 1821d85 | sign-off mutant check |

Figures that rest on the SRAMs' typical-only views are estimates.

## Test command

```
make test
```

runs, side by side, the sign-off command's function checks
(`signoff run signoff/luffing_pmi.toml --only lock,design,bench,coverage,mutants`),
the project's own sign-off checks on their bad inputs (each must fail), and the
flow through global placement at six lanes (synthesis, floorplan with macros,
pins, power grid, taps and the scan swap, global placement and scan
stitching). On the globally placed database it then runs
`scripts/check_floorplan.py --global-placement` (utilization against the
placed target; keep-outs and supply pins are skipped there, since that
database is not legalized, and are judged on the placed and routed ones) and
`signoff run --early`. CI calls it from `.ci/run`. Through detailed
placement it took 25 minutes in a clean clone of commit 61a0b6b with an empty
HOME on this machine, while the tree stage of run route-7 ran beside it (39
minutes for commit a23ee89 on a busier machine), over the 20 minutes aimed
at, because synthesis and placement handle about 226,000 cells. Stopping
after global placement leaves out repair and detailed placement, 4.5 minutes
in run route-9 (synthesis 7.5, floorplan 1.2, global placement 9.0 minutes).

`make signoff` rebuilds the whole flow to GDS, then the ECO revision from
the base's final database (`make eco-revision`), runs the full `signoff run`
of each revision in both modes (`signoff/luffing_pmi.toml`,
`signoff/luffing_pmi_eco.toml`) and then the project's own checks
(`flow/checks.mk`) on each: cell mix (SLVT share, hold-buffer area, areas and
outlines), clock tree (transition, insertion delay, skew at the flops and at
the port registers, SRAM branch offset, each at SS and FF), a four-state reset
simulation, the floorplan and scan check on the final database and the scan
shift simulation, and the ECO-budget count (nets over 90 ps and hold misses
at FF with 10 ps, against 7,090 instances), and on the ECO revision
`make check-eco-revision` (no net over 90 ps, no hold miss at FF with 10 ps).
The two-revision target has not yet run as a whole. `SIGNOFF_ARGS` passes options to
`signoff run` (`--record`, `-j N`). Its last whole run, in a clean clone of
commit 3d73988 with an empty HOME and `FLOW_WORK` set to route-6's folder,
found every stage up to date by its content hashes, so only the sign-off
part ran (2 h 13 min at eight cores, SIGNOFF OPEN, runs/route-6.rst). The
flow itself was built from an empty folder by `make final` in run route-7:
synthesis to placement in 19 minutes, then, after one stop to take in the
tree stage's change, the tree to GDS in 3 h 45 min at eight threads (the
tree 22 minutes, global routing 60, the detailed routing step 133, final
11). `make signoff` from an empty folder in one call has not been run.
Detailed routing held up to
48.9 GB at eight threads, part of it in swap, so the machine needs a swap
file of about 40 GB before `make route` (`fallocate -l 40G FILE`,
`mkswap FILE`, `swapon FILE`).

The post-route repair (`flow/eco.tcl`) serves two purposes. `make eco`
repairs the routed base's last sign-off misses to sign-off's limits with a
margin (`CLOSURE_TARGETS`, `flow/eco_closure_targets.tcl`: 110 ps and 9 ps
of hold uncertainty), and `make final FLOW_ECO=1` finishes the base from
its result. `make eco-revision` builds the ECO revision from the base's
final routed database in a flow folder of its own (`build/flow_eco`), to
the limits after sign-off (`ECO_TARGETS`, `flow/eco_targets.tcl`: 90 ps and
10 ps), so that the base's final files stay for its sign-off and hand-off;
`signoff/luffing_pmi_eco.toml` signs it off. The stage moves each port budget by its corner's offset of the
reference register from the mean, measured again on the extracted
parasitics (`flow/budget_offsets.tcl`), gives the hold
buffers on failing input paths the SLVT cell of their footprint where hold
allows, and repairs slew, setup and hold within 7,090 touched instances (3% of route-7's standard cells). Its
detailed routing loads the whole routed block: in run eco-6 it was killed
for lack of memory with 40 GB of swap while a sign-off run shared the
machine, and it ran with 64 GB of swap. Where detailed routing stops
with DRT-1231 (a pin without an access point, as in run eco-6), the stage
takes the wires off that pin's cell's nets and routes again, at most
`ECO_ROUTE_ROUNDS` (3) times; that retry has not yet run on this block.
Runs eco-6 and route-4 describe it.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS is sign-off.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench and behavioural SRAM models |
| `tests/` | `generate_cases.py` and the cases it writes (`tests/cases/`) |
| `model/` | bit-exact Python reference model |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hooks: floorplan, pins, power grid, scan swap and stitch, placement, clock tree, repair targets, post-route ECO; `checks.mk` for the own checks |
| `scripts/` | own checks: floorplan and scan, cell mix, clock tree, reset X, scan shift simulation, ECO budget |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, design review, integration (hand-off views and what chip integration needs) |
| `runs/` | run table and records |

## Make targets

| Target | What it does |
|---|---|
| `make test` | CI checks (above) |
| `make bench` | sign-off lock, design and bench checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make gp` (global placement alone, for CI), `make place`, `make congestion`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | flow stages under `build/flow`, each redone only when its inputs' contents change; `LANES=N` selects the lane count, `CLOSURE_TARGETS` the closure's limits, `FLOW_ECO=1` a final from the closure |
| `make eco-revision` | the ECO revision under `build/flow_eco`, from the base's final routed database, to `ECO_TARGETS` |
| `make handoff` | the hand-off views of both revisions (`flow/handoff.mk`, listed in `doc/integration.rst`) |
| `make picture` | the layout picture from the final GDS and the placement density map |
| `make signoff` | both revisions to GDS (the base, then the ECO revision from its final database), the full sign-off run of each and the own checks on each, with `make check-eco-revision` |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and on their bad inputs |
| `make check-eco-revision` | the ECO revision at its own limits (no net over 90 ps at SS, no hold miss at FF with 10 ps) |
