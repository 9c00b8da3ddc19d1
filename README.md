# Luffing-PMI

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it takes up to 256 channel samples (2 receive antennas by 8 ports,
12-bit I/Q, a noise estimate and a subband tag) on a 408-bit valid/ready link,
scores all 544 rank-1 and rank-2 precoders of the 4-port Householder and
8-port dual codebooks on every sample, and returns the wideband and subband
precoders, the rank and the CQI of each codeword as 64-bit beats to the uplink
control encoder. It runs at 1105.92 MHz in ASAP7, with a 245.76 MHz register
port, six projection lanes and twelve SRAM macros.

![Placement density of the routed design of run route-3 at six lanes: bank A and sums 0, 1 in the north row, bank B and sums 2, 3 in the south row, the lanes and reducer in the middle band](doc/images/layout.png)

The picture is written by `make picture` (`flow/picture.tcl`) from the final
database of run route-3, as a placement density map, since the routed wires
are too dense to draw at this scale. The global-routing congestion map of run
place-3 (`doc/images/congestion.png`) comes from `flow/congestion.tcl`.

**Status: placed and clock tree built at the current RTL, routed only at an
older one, not signed off.** The RTL, its testbench, constraints and the
whole flow to GDS run at six lanes. Run route-3 took the RTL of synth-3
through detailed routing (0 violations) to a GDS, and the sign-off command
ran on it group by group: setup missed by 29.3 ps at SS (SRAM reads into the
reducer's sums), hold by 14.5 ps at FF (the `ce_data` capture flops), and the
scan enable and `test_mode` nets broke the transition limit. The RTL has
changed since, for those misses: a port copy of the ready flop with an
asynchronous clear, a read register, adder and saturation for each sums
SRAM, the adders as Kogge-Stone prefixes. The flow now leaves `scan_en` and
`test_mode` free in its own constraints, repairs setup after placement, ends
each scan chain near its pin, and builds the clock in balanced branches with
the SRAMs on a clock of their own. Placed timing now meets the placement
target (+1.0 ps at SS, run route-4), and after the tree setup misses by
4.1 ps and hold by 27.7 ps at the `ce_data` capture flops, with the SRAMs
46.7 ps early at FF. Global routing has no overflow (21.88%), and after its
repair setup is met (+0.03 ps) while hold still misses by 25.4 ps at those
flops. The tree's skew (about 165 ps) and clock transition still miss, and
the current RTL has been taken only as far as global routing.
The design is still about four times the planned size (202,768 cells after
synthesis, run route-4). Open items stand in `signoff/pending` with their
figures.

## Targets and results

Figures of run route-3 come from the flow of commit 798f757 (RTL of synth-3)
and from the sign-off command run on its final database in groups, with
`--only`, with the configuration of commit 65bb1d0 (runs/route-3.rst). The
RTL has changed since, so its routed figures are those of the older RTL.
Placement and tree figures come from runs place-7 to place-9 and route-4, each naming its commit.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained rate: cycles per sample x lanes at most 1,024 | 162 x 6 = 972 | testbench `test=workload`, sign-off bench check on commit 34a35d1 |
| Lanes 6 to 12, nearest 50,000 placed instances | 6 lanes, 202,768 cells at synthesis and 234,978 standard cells after the tree (commit 301e912, about four times the plan); 231,627 routed at the RTL of synth-3 | route-4 (place-10, cts-5), route-3 |
| Synthesized cells at most 1.5 x 100,000 | 202,768 at commit 301e912 (199,364 in synth-3, 185,350 as the size check counted it), missed | runs/route-4.rst, runs/synth-3.rst, signoff/pending |
| Worst setup slack after placement no worse than -45 ps | +1.0 ps after placement (TNS 0) at commit 301e912; -2.9 ps with `ce_` inputs +36.3 ps and `ce_ready` +161.3 ps at 6f09ac8: met | runs/route-4.rst (place-10), runs/place-8.rst |
| Setup and hold slack of the routed design, both modes, SS and FF | setup -29.3 ps at SS (53 endpoints, TNS -0.381 ns, SRAM reads into `write_sum`, an estimate), `ce_ready` -10.9 ps; hold -14.5 ps at FF (90 endpoints at the `ce_data` capture flops) | route-3, sign-off slack check |
| Utilization 53%, aspect 1.5:1 | 53.14% after placement, aspect 1.500 (place-8); 54.73% routed in route-3 (missed by 0.23 points) | place-8, route-3, scripts/check_floorplan.py |
| Die and core outline of the routed design | die 238.842 x 356.940 um, core 236.682 x 354.780 um | route-3, scripts/check_cells.py |
| Areas of the routed design | standard cells 30,892.5 um2 (231,627), taps 320.3 um2 (10,985), macros 14,747.0 um2 (12), fill 33,908.5 um2 | route-3, scripts/check_cells.py |
| Pin sides, macro placement, keep-outs, scan chains, routing layers | passed | route-3, scripts/check_floorplan.py |
| Global routing without overflow | no overflow, 21.88% use; after its repair setup +0.03 ps, hold -25.4 ps at FF (estimate on global-route parasitics) | route-4 (commit 301e912); route-3: 21.49% |
| Detailed routing, DRC, LVS | 0 violations in the router after eight iterations (3 h 16 min at 8 threads), sign-off routing, DRC and LVS passed (DRC on 173 of 864 windows, LVS by tracing the metal to the cells' pins, SRAMs as black boxes) | route-3 |
| Max transition 120 ps | 175 pins over at SS in route-3, worst 1.461 ns on the scan enable tree; the flow's constraints now leave the test ports free so that repair buffers them, not yet measured on a routed design | route-3, sign-off electrical check |
| Clock transition 60 ps, SRAMs at least 45 ps before the flops at FF | cts-5 (estimated wires): SRAMs 46.7 ps early at FF, met; worst clock transition 261.5 ps at SS and 274.6 at FF, skew 166.7 and 164.6 ps, port registers 123.0 and 110.5 ps apart, missed. route-3 (routed): 87.8 ps, skew 168.4 and 110.0 ps, SRAMs 29.7 ps early | runs/route-4.rst, route-3, scripts/check_clock.py |
| SLVT at most 35% of instances; hold buffers under 8% of cell area | 11.65% SLVT, 2,497 hold buffers, 0.58% of the cell area after the tree (cts-5); 12.42% and 0.67% routed in route-3 (the own check counts only cells named hold*) | route-4, route-3, scripts/check_cells.py |
| ECO budget: nets over 90 ps and hold misses at 10 ps within 1,500 instances | route-4 after global routing (estimated wires): 54 + 3,052 = 3,106, missed (scan inputs across the tree's skew); SRAM inputs' hold at FF with 10 ps met (+7.2 ps); 12 SRAM input nets over 90 ps. route-3 routed: 120 + 102 = 222 | route-4, route-3, scripts/check_eco_budget.py |
| Power on the sustained workload, IR drop 2.5% | 179.87 mW on the sustained workload at TT (sign-off power figure; an estimate, since SRAM power is what their Liberty states); static drop 0.92% on VDD and 0.82% on VSS, fed at the M7 pins | route-3, sign-off power and ir checks |
| Scan shift through every chain, no unknown control output after reset | passed (chains of 3,431 to 3,432 flops and 81; 1,383 cycles after reset) | route-3, scripts/scan_shift_sim.py, scripts/check_reset_x.py |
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
`.ci/run`. It took 32 minutes in a clean clone of commit bb8a0dd with an
empty HOME on this machine, over the 20 minutes aimed at, because synthesis
and placement handle about 226,000 cells (run place-7: synthesis about 8
minutes, placement with its repair 23 minutes, at eight threads).

`make signoff` rebuilds the whole flow to GDS, runs the full
`signoff run` in both modes and then the project's own checks
(`flow/checks.mk`): cell mix (SLVT share, hold-buffer area, areas and
outlines), clock tree (transition, insertion delay, skew at the flops and at
the port registers, SRAM branch offset, each at SS and FF), a four-state reset
simulation, the floorplan and scan check on the final database and the scan
shift simulation, and the ECO-budget count (nets over 90 ps and hold misses
at FF with 10 ps, against 1,500 instances). It has not yet run from a clean
checkout to the end: the flow takes about eight hours on this machine, so
run route-3 was built stage by stage and its sign-off run in groups
(`--only timing`, `layout`, `decks`, `logic`, `gatesim`) on the same final
database. Detailed routing held up to 48.9 GB resident at eight threads in
run route-3, with up to 19 GB more in swap, so the machine needs a swap file
of about 40 GB before `make route` (`fallocate -l 40G FILE`, `mkswap FILE`,
`swapon FILE`). It then routes clean in about 3 h 15 min.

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
| `make picture` | the layout picture of the final database |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and on their bad inputs |
