# Luffing-PMI

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it takes up to 256 channel samples (2 receive antennas by 8 ports,
12-bit I/Q, a noise estimate and a subband tag) on a 408-bit valid/ready link,
scores all 544 rank-1 and rank-2 precoders of the 4-port Householder and
8-port dual codebooks on every sample, and returns the wideband and subband
precoders, the rank and the CQI of each codeword as 64-bit beats to the uplink
control encoder. It runs at 1105.92 MHz in ASAP7, with a 245.76 MHz register
port, six projection lanes and twelve SRAM macros.

![Placement density of run place-6 at six lanes: bank A and sums 0, 1 in the north row, bank B and sums 2, 3 in the south row, the lanes and reducer in the middle band](doc/images/layout.png)

The picture is written by `flow/picture.tcl` from the placed database of run
place-6, and the global-routing congestion map of run place-3
(`doc/images/congestion.png`) by `flow/congestion.tcl`. No routed picture
exists yet.

**Status: not signed off.** The RTL, its testbench, constraints and the flow
through placement, clock tree and global routing are in place at six lanes.
The design is still about three times the planned size (199,364 cells after
synthesis, run synth-3). Its placement (run place-6) misses setup by
243.6 ps at a few endpoints (TNS -4.2 ns). On the older netlist, after the
clock tree and the repair at global routing, setup missed by 12.8 ps and hold
by 38.2 ps (run route-2, estimated wires). The clock tree misses its
transition, skew and SRAM offset targets, and its skew is what leaves hold
short at the link inputs and the broadcast bus. Detailed routing needs more than the machine's memory (52 GB with a
swap file) and about 75 minutes an iteration at eight threads, and has not yet
finished (runs route-1, route-2), so no GDS, DRC, LVS, power or IR-drop figure
exists yet. Open items stand in `signoff/pending` with their figures.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Sustained rate: cycles per sample x lanes at most 1,024 | 162 x 6 = 972 | testbench `test=workload`, sign-off bench check on commit a5346fe |
| Lanes 6 to 12, nearest 50,000 placed instances | 6 lanes, 199,364 cells at synthesis (about four times the plan) | synth-3 (RTL of commit 2cb204c) |
| Synthesized cells at most 1.5 x 100,000 | 199,364 (185,350 as the size check counts), missed | runs/synth-3.rst, signoff/pending |
| Core clock 1105.92 MHz at SS, 5% OCV, 27 ps setup uncertainty, worst slack after placement no worse than -45 ps | -243.6 ps after placement (TNS -4.2 ns), missed: two scan chain ends to `scan_out`, the ready flop's loop, the reset synchronizer to `ce_ready` | runs/place-6.rst |
| Utilization 53%, aspect 1.5:1 | 53.12% after placement, aspect 1.499 (core 236.682 x 354.780 um) | place-6, scripts/check_floorplan.py |
| Pin sides, macro placement, keep-outs, scan chains, routing layers | passed | place-6, scripts/check_floorplan.py |
| Link paths meeting their budgets at placement | inputs met (worst +5.9 ps, the framing copy of a subband bit 284 um from its pin); `ce_ready` missed by 191.4 ps, from the core reset synchronizer | runs/place-6.rst |
| Global routing without overflow, broadcast bus read on the congestion map | no overflow, 20.5% use, bus at most 97% of a routing cell (place-3); no overflow at 21.1% use after the clock tree (place-4, route-2) | runs/place-3.rst, runs/route-2.rst |
| Worst setup slack after the clock tree and repair | -12.8 ps after the repair at global routing, hold -38.2 ps (both corners loaded) and -73.5 ps at FF alone, at the link inputs and the broadcast bus, estimated wires | runs/route-2.rst |
| ECO budget: nets over 90 ps and hold misses at 10 ps within 1,500 instances | 1,847 after the tree of place-4 (estimated wires), missed | scripts/check_eco_budget.py, design review R16 |
| Clock transition 60 ps, SRAMs at least 45 ps before the flops at FF | 106 ps worst, skew 177 ps at FF, SRAMs 33.3 ps early at FF: missed | runs/place-4.rst (own clock check after the tree) |
| SLVT at most 35% of instances; hold buffers under 8% of cell area | 15.3% SLVT; 9,075 hold buffers, about 2% of the cell area (the own check counts only those named hold*) | runs/place-4.rst, after the tree |
| Coverage 90% of lines and branches | 100% | sign-off coverage check, commit fc9ffab |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 18 of 20 | sign-off mutant check, commit fc9ffab |
| Max transition 120 ps, hold at FF, IR drop 2.5%, DRC, LVS | not measured: no routed database | route-1, route-2 |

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
`.ci/run`. It takes about an hour, well over the 20 minutes aimed at, because
synthesis and placement handle about 222,000 cells.

`make signoff` rebuilds the whole flow to GDS, runs the full
`signoff run` in both modes and then the project's own checks
(`flow/checks.mk`): cell mix (SLVT share, hold-buffer area, areas and
outlines), clock tree (transition, insertion delay, skew at the flops and at
the port registers, SRAM branch offset, each at SS and FF), a four-state reset
simulation, the floorplan and scan check on the final database and the scan
shift simulation, and the ECO-budget count (nets over 90 ps and hold misses
at FF with 10 ps, against 1,500 instances). It has not yet run to the end.
Detailed routing of the block at eight threads held 44 GB resident and 8.5 GB
in swap in run route-2, so the machine needs a swap file of about 40 GB
before `make route` (`fallocate -l 40G FILE`, `mkswap FILE`, `swapon FILE`),
and each of its iterations took about 75 minutes.

`make eco` runs the post-route repair (`flow/eco.tcl`) on the routed
database, and `make final FLOW_ECO=1` finishes from its result. It has run
only on ORFS's gcd so far (floorplan document, section Post-route repair).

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
| `flow/` | ORFS configuration and hooks: floorplan, pins, power grid, scan swap and stitch, placement, clock tree, repair targets; `checks.mk` for the own checks |
| `scripts/` | own checks: floorplan and scan, cell mix, clock tree, reset X, scan shift simulation, ECO budget |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | run table and records |

## Make targets

| Target | What it does |
|---|---|
| `make test` | CI checks (above) |
| `make bench` | sign-off lock, design and bench checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make congestion`, `make cts`, `make grt`, `make route`, `make eco`, `make final` | flow stages under `build/flow`, each redone only when its inputs' contents change; `LANES=N` selects the lane count |
| `make signoff` | the flow to GDS, the full sign-off run and the own checks |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and on their bad inputs |
