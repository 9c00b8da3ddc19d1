# Luffing-PMI

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it takes up to 256 channel samples (2 receive antennas by 8 ports,
12-bit I/Q, a noise estimate and a subband tag) on a 408-bit valid/ready link,
scores all 544 rank-1 and rank-2 precoders of the 4-port Householder and
8-port dual codebooks on every sample, and returns the wideband and subband
precoders, the rank and the CQI of each codeword as 64-bit beats to the uplink
control encoder. It runs at 1105.92 MHz in ASAP7, with a 245.76 MHz register
port, six projection lanes and twelve SRAM macros.

![Floorplan at six lanes: bank A and sums 0, 1 in the north row, bank B and sums 2, 3 in the south row](doc/images/layout.png)

**Status: not signed off.** This revision is the trial netlist: the full RTL,
its testbench, constraints and the flow through placement. The design is four
times the planned size and misses timing after placement by 1.2 ns; clock
tree, routing, GDS and the full sign-off run have not been run. Open items
stand in `signoff/pending` with their figures.

## Targets and results

| Target (specification) | Result | Run |
|---|---|---|
| Sustained rate: cycles per sample x lanes at most 1,024 | 162 x 6 = 972 | testbench `test=workload`, sign-off bench check (bench6b) |
| Lanes 6 to 12, nearest 50,000 placed instances | 6 lanes, 217,150 cells at synthesis (four times the plan) | runs/synth-2.rst |
| Synthesized cells at most 1.5 x 100,000 | 217,150, missed | runs/synth-2.rst, signoff/pending |
| Core clock 1105.92 MHz at SS, 5% OCV, 27 ps setup uncertainty | worst setup slack -1,242 ps after placement at eight lanes, missed | runs/place-1.rst |
| Utilization 53%, aspect 1.5:1 | 55.9% after placement, aspect 1.5 (core 247.6 x 371.3 um) | runs/place-1.rst |
| Channel-estimate link on the west edge, report and register ports on the east | passed scripts/check_floorplan.py; link inputs miss their budget by 100 ps | runs/place-1.rst |
| Coverage 90% of lines and branches | passed | sign-off coverage check at six lanes |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 18 of 20 | sign-off mutant check at six lanes |
| Max transition 120 ps data, 60 ps clock; hold at FF; SLVT at most 35%; hold buffers under 8%; IR drop 2.5% | not measured yet (needs the clock tree and routing) | |

Figures that rest on the SRAMs' typical-only views are estimates.

## Test command

```
make test
```

runs, side by side, the sign-off command's function checks
(`signoff run signoff/luffing_pmi.toml --only lock,design,bench,coverage,mutants`)
and the flow through the floorplan at six lanes (synthesis, floorplan with
macros, pins, power grid, taps and the scan swap), followed by
`signoff run --early` on the floorplan database. CI calls it from `.ci/run`.
The flow through placement (`make flow-ci`, which also runs
`scripts/check_floorplan.py` on the placed database) is left out of CI for
now, because its placement hooks are being reworked after run place-1 and one
placement of this design takes over an hour. The whole test takes well over
the 20 minutes aimed at, because synthesis alone handles about 217,000 cells.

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
| `flow/` | ORFS configuration and hooks: floorplan, pins, power grid, scan swap and stitch, placement |
| `scripts/` | floorplan and scan check, scan shift simulation |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, design review |
| `runs/` | run table and records |

## Make targets

| Target | What it does |
|---|---|
| `make test` | CI checks (above) |
| `make bench` | sign-off lock, design and bench checks |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make place`, `make congestion` | flow stages under `build/flow`, each redone only when its inputs' contents change; `LANES=N` selects the lane count |
