# Luffing-PMI

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it takes up to 256 channel samples (2 receive antennas by 8 ports,
12-bit I/Q, a noise estimate and a subband tag) on a 408-bit valid/ready link,
scores all 544 rank-1 and rank-2 precoders of the 4-port Householder and
8-port dual codebooks on every sample, and returns the wideband and subband
precoders, the rank and the CQI of each codeword as 64-bit beats to the uplink
control encoder. It runs at 1105.92 MHz in ASAP7, with a 245.76 MHz register
port, six projection lanes and twelve SRAM macros.

![Layout of run route-7 at six lanes: SRAM macros of bank A and sums 0, 1 in the north row and of bank B and sums 2, 3 in the south row, the logic in the middle band, the M7 VDD and VSS straps, and the signal pins on the west, east and south edges](doc/images/layout.png)

The picture is drawn by `make picture-layout` (`flow/picture_layout.py`)
from the final GDS of run route-7. `make picture` also writes the placement
density map of the same run to `doc/images/placement_density.png`. The
global-routing congestion map of run place-3 (`doc/images/congestion.png`)
comes from `flow/congestion.tcl`.

**Status: routed and run through sign-off at the current RTL, not signed
off; RTL frozen at commit 301e912.** The RTL, its testbench, constraints
and the whole flow to GDS run at six lanes. Run route-7 built the RTL of
commit 301e912 from an empty build folder in a clean clone (synthesis to
placement from the flow of commit f12579e, the tree onwards from commit
5a7a8bf; the two differ only from the tree on), through detailed routing
(0 violations after seven iterations) to a GDS (runs/route-7.rst). The
sign-off command ran on its final database group by group (`--only`, each
with its own `--out`): setup at SS misses by 11.6 ps (52 endpoints, TNS
-0.204 ns), all on the sums SRAMs' write data; hold misses by 4.1 ps at FF
(5 endpoints) and passes at SS and TT; 89 pins exceed the 120 ps
transition limit at SS; the port registers lie up to 98.2 ps from their
mean at SS (6 of 499 over), the worst one reset synchronizer stage, and
clock pins reach 94.2 ps of transition at TT; the rtl check finds 5,261 of 28,049 registers
differing (by reading, registers that synthesis recodes or holds constant,
and those that they feed). The cell count (202,768 after synthesis) now
passes the size check against twice the planned size of about 200,000 cells.
Run route-6, the design
before it, went through the whole `signoff run` from a clean clone (`make
signoff`): **SIGNOFF OPEN, 22 checks passed, open: size, rtl, slack,
clocks, electrical**, with setup -23.6 ps over 268 `ce_data` inputs. Their
cause was the flow's port budgets, which in a session with both corners
took one reference register for both; route-7's flow moves each budget by
its own corner's offset of that register from the mean
(`flow/budget_offsets.tcl`), and the `ce_data` inputs now pass. The own
checks miss the clock tree's transition (120.7 ps) and skew (127.7 ps), 154
SRAM-input nets over 90 ps and utilization (54.86%). A post-route ECO on
route-6 (run eco-6) stopped in detailed routing with DRT-1231; no ECO
result was routed or signed off. Open items stand in `signoff/pending` with
their figures.

## Targets and results

Routed figures come from run route-7: the frozen RTL of commit 301e912,
built from an empty folder in a clean clone (synthesis to placement from
commit f12579e, the tree to GDS from commit 5a7a8bf), and the sign-off
command run on its final database in groups with `--only`
(runs/route-7.rst). Run route-6 (the flow of commit 6c1880c on the same
placement, runs/route-6.rst), the last design run through the whole
sign-off command at once, is given where it differs, and run eco-6
(runs/eco-6.rst) for the post-route repair.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained rate: cycles per sample x lanes at most 1,024 | 162 x 6 = 972 | testbench `test=workload`, sign-off bench check on commit 34a35d1 |
| Lanes 6 to 12, planned size about 200,000 cells at six lanes | 6 lanes; 236,358 standard cells routed | route-7 |
| Synthesized cells at most 400,000 (twice the planned size) | 202,768 (188,668 as the size check counts them), met | route-7 synthesis, sign-off size check |
| Die area at most 90,000 um2 | 86,421.5 um2 (240.300 x 359.640 um), met | route-7, scripts/check_cells.py |
| Worst setup slack after placement no worse than -45 ps | +3.0 ps after placement (TNS 0): met | route-7 (the same placement as the CI run of commit a23ee89 and route-6) |
| Setup and hold slack of the routed design, both modes, SS and FF | setup -11.6 ps at SS in the functional mode (52 endpoints, TNS -0.204 ns, the sums SRAMs' write data), met in the shift mode; hold -4.1 ps at FF (5 endpoints), met at SS and TT, the same in both modes; paths through the SRAMs are estimates (route-6: setup -23.6 ps over 268 `ce_data` inputs, hold -3.5 ps) | route-7, sign-off slack check |
| Utilization 53%, aspect 1.5:1 | 54.86% routed (missed by 0.36 points), aspect 1.501 | route-7, scripts/check_floorplan.py |
| Die and core outline of the routed design | die 240.300 x 359.640 um, core 238.140 x 357.480 um at (1.080, 1.080) | route-7, scripts/check_cells.py |
| Areas of the routed design | standard cells 31,636.7 um2 (236,358), taps 321.8 um2 (11,035), macros 14,747.0 um2 (12), fill 34,481.4 um2 | route-7, scripts/check_cells.py |
| Pin sides, macro placement, keep-outs, scan chains, routing layers | passed | route-7, scripts/check_floorplan.py |
| Global routing without overflow | no overflow, 21.85% use | route-7 |
| Detailed routing, DRC, LVS | 0 violations after seven iterations (1 h 58 min at 8 threads); sign-off routing, DRC and LVS passed (LVS: metal traced to the cells' pins, SRAMs as black boxes) | route-7 |
| Max transition 120 ps | 89 pins over at SS (27 at TT, 21 at FF), worst 181.9 ps (route-6: 99 pins, worst 166.4 ps) | route-7, sign-off electrical check |
| Clock transition 60 ps, SRAMs at least 45 ps before the flops at FF | SRAMs 56.5 ps early at FF, met (107.9 at SS); worst clock transition 120.7 ps at SS and 112.8 at FF, skew 127.7 and 81.9 ps, the same across the port registers, missed; sign-off clocks check: port registers up to 98.2 ps from their mean at SS (6 of 499 over 45.2 ps, worst the reset synchronizer's last stage), clock-pin slew 94.2 ps at TT (55 pins) | route-7, scripts/check_clock.py, sign-off clocks check |
| SLVT at most 35% of instances; hold buffers under 8% of cell area | 11.78% SLVT; 10,963 hold buffers, 799.2 um2, 2.53% of the cell area, counted by origin from the stage databases (10,503 from the tree stage, less 23 removed, and 483 from global routing; runs/route-7-hold-buffers.rst) | route-7, scripts/check_cells.py |
| ECO budget: nets over 90 ps and hold misses at 10 ps within 1,500 instances | 204 + 54 = 258 on the routed design, met; 154 SRAM-input nets and 1 bus net over 90 ps, against the base's aim of 85 ps; SRAM inputs' hold at FF with 10 ps met (+34.8 ps). The ECO stage was run only on route-6: with these limits it touched 1,080 instances and took the sums SRAMs' write data to -45.8 ps of setup (stopped in routing); with sign-off's limits, 742 instances (routing stopped by DRT-1231) | route-7, scripts/check_eco_budget.py; eco-6 |
| Power on the sustained workload, IR drop 2.5% | 181.4 mW on the sustained workload at TT (an estimate, since SRAM power is what their Liberty states); static drop 0.93%, fed at the M7 pins (an estimate) | route-7, sign-off power and ir checks |
| Scan shift through every chain, no unknown control output after reset | passed (chains of 3,526 to 3,527 flops and 81; 1,383 cycles after reset) | route-7, scripts/scan_shift_sim.py, scripts/check_reset_x.py |
| Final netlist equal to the RTL | not proved: 5,261 of 28,049 registers differ (registers that synthesis recodes or holds constant, and those that they feed); equal to the synthesized netlist (equiv) and passes the bench at gate level (gatesim, 22 of 22) | route-7, sign-off rtl, equiv and gatesim checks |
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
flow through placement at six lanes (synthesis, floorplan with macros, pins,
power grid, taps and the scan swap, global placement, scan stitching, repair
and detailed placement). On the placed database it then runs
`scripts/check_floorplan.py` and `signoff run --early`. CI calls it from
`.ci/run`. It took 25 minutes in a clean clone of commit 61a0b6b with an
empty HOME on this machine, while the tree stage of run route-7 ran beside
it (39 minutes for commit a23ee89 on a busier machine), over the 20 minutes
aimed at, because synthesis and placement handle about 226,000 cells. Its
placement, the same as route-6's and route-7's, met at +3.0 ps (TNS 0) and
53.17% utilization.

`make signoff` rebuilds the whole flow to GDS, runs the full
`signoff run` in both modes and then the project's own checks
(`flow/checks.mk`): cell mix (SLVT share, hold-buffer area, areas and
outlines), clock tree (transition, insertion delay, skew at the flops and at
the port registers, SRAM branch offset, each at SS and FF), a four-state reset
simulation, the floorplan and scan check on the final database and the scan
shift simulation, and the ECO-budget count (nets over 90 ps and hold misses
at FF with 10 ps, against 1,500 instances). `SIGNOFF_ARGS` passes options to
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
| `make synth`, `make floorplan`, `make place`, `make congestion`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | flow stages under `build/flow`, each redone only when its inputs' contents change; `LANES=N` selects the lane count, `CLOSURE_TARGETS` the closure's limits, `FLOW_ECO=1` a final from the closure |
| `make eco-revision` | the ECO revision under `build/flow_eco`, from the base's final routed database, to `ECO_TARGETS` |
| `make handoff` | the hand-off views of both revisions (`flow/handoff.mk`, listed in `doc/integration.rst`) |
| `make picture` | the layout picture from the final GDS and the placement density map |
| `make signoff` | the flow to GDS, the full sign-off run and the own checks |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and on their bad inputs |
