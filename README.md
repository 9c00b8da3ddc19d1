# Luffing-PMI

Luffing-PMI is the precoder search engine of an LTE handset modem. For every
CSI report it takes up to 256 channel samples (2 receive antennas by 8 ports,
12-bit I/Q, a noise estimate and a subband tag) on a 408-bit valid/ready link,
scores all 544 rank-1 and rank-2 precoders of the 4-port Householder and
8-port dual codebooks on every sample, and returns the wideband and subband
precoders, the rank and the CQI of each codeword as 64-bit beats to the uplink
control encoder. It runs at 1105.92 MHz in ASAP7, with a 245.76 MHz register
port, six projection lanes and twelve SRAM macros.

![Layout of run route-12c at six lanes: SRAM macros of bank A and sums 0, 1 in the north row and of bank B and sums 2, 3 in the south row, the logic in the middle band, the M7 VDD and VSS straps, and the signal pins on the west, east and south edges](doc/images/layout.png)

The picture is drawn by `make picture-layout` (`flow/picture_layout.py`)
from the final GDS of run route-12c. `make picture` also writes the placement
density map, last written for run route-7, to `doc/images/placement_density.png`. The
global-routing congestion map of run place-3 (`doc/images/congestion.png`)
comes from `flow/congestion.tcl`.

**Status: not signed off. Route-12c, the layout of the current RTL (commit
02a6d45), misses the required 60 ps clock transition: 119.4 ps at SS and
109.2 ps at FF, against route-11's 95.4 and 77.2, at the inputs of leaf
buffers on the bottom nets of the tree builder's H-trees, where one BUFx12f
drove up to 23 leaf buffers (55 to 69 fF, at about 1.04 ps of transition
per fF at SS; runs/route-13.rst). The sign-off command gives SIGNOFF PASS
on route-12c's final database, but its clocks check reads only the flops'
clock pins; the own clock and ECO-budget checks fail, no ECO revision has
been built and `make signoff` has not run as a whole. There is no
release.**
The tree stage now holds every clock net to 40 ps of load transition at SS
on its estimated wires (`flow/cts_slew.tcl`) and buffers the `ctrl_clk`
pin, and the closure holds the SRAM inputs to 80 ps at SS and moves flops
that the tree builder hung on H-tree nets to leaf nets (`flow/eco.tcl`).
Run route-13 lays the same RTL out with them through the closure, the
threshold-voltage stage and GDS (runs/route-13.rst). The own checks on its
final database meet the clock transition (45.5 ps at SS and 40.2 ps at FF,
no clock pin over 60 ps), the skew at FF (45.8 ps) and the ECO budget (78
of 7,090), and miss the skew at SS (63.4 ps against the own 50; route-11
72.6), the port registers' spread at SS (51.0 ps against 50), the base's
aim for 1 SRAM-input and 2 bus nets (over 90 ps) and the SRAM-input hold
at FF with the ECO's 10 ps (-0.3 ps on one input). The sign-off
command's electrical and slack groups pass on it (setup +2.1 ps at SS,
hold +1.4 ps at TT at worst); its clocks group was stopped unfinished, and
the whole sign-off command and the ECO revision have not run on it, so route-12c, built with
the flows of the commits named below, stays the design of record.
The RTL, its testbench, constraints and the whole flow to GDS run at six
lanes. Run route-12 built the design from synthesis with the flow of commit
82fe430 (placement -2.7 ps, no overflow, 0 routing violations). Run
route-12b closed route-12's routed base again with the closure of commit
b7b0b3a, which first moves the registers of the clock tree's east port
branch onto the ungated tree's leaves, and run route-12c is that closure
with the threshold-voltage stage of commit 29429e3, which bars a swap that
takes any pin's transition past the worst one before it (runs/route-12.rst).
The whole sign-off command (`signoff run signoff/luffing_pmi.toml --record`)
passed every check on route-12c's final database in 2 h 3 min at 12 cores:
setup +4.0 ps at SS, hold +1.7 ps at TT at worst, worst transition 119.4 ps
against 120, port registers of `clk` at most 36.7 ps from their mean at SS
against 45.2, DRC, LVS, routing, IR drop and every function check;
`runs/signoff.csv` holds its figures. That run's bench is the one before commit
a6706fc, which added checks that register bits outside their fields read
as 0 and reports whose second-layer scores are 1,024 or more; the RTL is
the same, and the new bench passes the function checks (`make
test-function`: bench, coverage 100%, mutants 28 of 30 and 19 of 20), but
the sign-off command's gate-level run of it (gatesim) has not been made. Besides the
clock transition, the own checks on route-12c miss the own limits on the
flops' skew (90.7 ps at SS and 50.7 at FF, against 50) and the port
registers' spread at SS (50.9 ps against 50), and the base's aim for 62
SRAM-input and 2 bus nets (over 90 ps). The
ECO revision of route-11 (run eco-11) stopped in detailed routing's second
round, so it has no final database and no sign-off (runs/eco-11.rst).
Open items stand in `signoff/pending` with their figures.

## Targets and results

Routed figures come from run route-12c: route-12's routed base (the RTL of
commit 02a6d45 built from synthesis with the flow of commit 82fe430) closed
by the closure stage of commit b7b0b3a (run route-12b) and the
threshold-voltage stage of commit 29429e3, and the whole sign-off command
run on its final database (runs/route-12.rst). Run route-12 (the closure of
commit 76c4fd7, signed off in groups with `--only`) and run route-11 (RTL of commit dd8558a,
runs/route-11.rst) are given where they differ, and runs eco-6, eco-8 and
eco-11 (runs/eco-6.rst, runs/eco-8.rst, runs/eco-11.rst) are the post-route
repairs tried; eco-11 is the ECO revision's first build, not finished. Run
route-13 (runs/route-13.rst) is the same RTL laid out with the present
tree stage and closure through GDS, without the sign-off command; its
own checks' figures are given where they bear on the clock tree and the
ECO budget.

| Target (specification) | Result | Run |
|---|---|---|
| Sustained rate: cycles per sample x lanes at most 1,024 | 160 x 6 = 960 (the workload's longest report interval, 159.3 on average); 158.0 cycles a sample over seven reports at 6 lanes, and 122.3, 112.3 and 109.3 at 8, 9 and 12 (the specification's table) | testbench `test=workload` in the sign-off bench check of route-12c's whole sign-off run; `test=sustained` on the RTL of commit 02a6d45 |
| Lanes 6 to 12, planned size about 200,000 cells at six lanes | 6 lanes; 237,389 standard cells routed (route-12: 237,438; route-11: 238,113) | route-12c, scripts/check_cells.py |
| Synthesized cells at most 400,000 (twice the planned size) | 205,894 (191,686 as the size check counts them, buffers and ties aside), met | route-12c, sign-off size check |
| Die area at most 90,000 um2 | 89,804.4 um2 (245.106 x 366.390 um), met | route-12c, sign-off placement figures, scripts/check_cells.py |
| Worst setup slack after placement no worse than -45 ps | -2.7 ps after placement (scan_out[7], ideal clocks), met (route-10: +1.3 ps) | route-12 |
| Setup and hold slack of the routed design, both modes, SS and FF | met: setup +4.0 ps at SS in the functional mode (u_reducer/u_control.pass_read to the u_sums_0 SRAM's address), +95.1 ps at TT, +132.1 ps at FF, met in the shift mode; hold +2.5 ps at SS, +1.7 at TT, +2.2 at FF; paths through the SRAMs are estimates (route-12: setup +3.4 ps, hold +1.5 ps at worst) | route-12c after its closure and threshold-voltage stages, sign-off slack check |
| Utilization 53%, aspect 1.5:1 | 53.21% routed, aspect 1.499, met (route-12: 53.22%; route-11: 53.37%) | route-12c, scripts/check_floorplan.py |
| Die and core outline of the routed design | die 245.106 x 366.390 um, core 242.946 x 364.230 um at (1.080, 1.080) | route-12c, scripts/check_cells.py |
| Areas of the routed design | standard cells 32,010.7 um2 (237,389), taps 326.7 um2 (11,202), macros 14,747.0 um2 (12), fill 37,429.6 um2 | route-12c, scripts/check_cells.py |
| Pin sides, macro placement, keep-outs, scan chains, routing layers | passed | route-12c, scripts/check_floorplan.py |
| Global routing without overflow | no overflow, 20.76% use | route-12 |
| Detailed routing, DRC, LVS | 0 violations after seven iterations (86.9 min at 12 threads, route-12), and 0 after the closure's routing from the guides (118.8 min, seven iterations, route-12b); sign-off DRC (0 violations in 185 of 925 windows drawn; 79,341 markers in 16 rules that stock blocks break too, not judged), LVS (metal traced to the cells' pins, SRAMs as black boxes) and routing (0 opens and 0 shorts on 239,025 nets, nothing above M7) passed | route-12c, route-12b, route-12 |
| Max transition 120 ps | met: worst 119.4 ps at SS in both modes, at clkbuf_leaf_309_clk_free/A; u_ingress/link_subband[0]/D, which route-12b's swap stage had taken to 126.8 ps, is below that worst (117.3 ps in a timing session with the sign-off constraints on a scratch run of the same stage); the closure stage repairs to 110 ps | route-12c, sign-off electrical check; route-12b |
| Clock transition 60 ps; SRAM offset chosen from the SRAM-input hold margin (at least 36 ps at FF) | missed on route-12c: worst transition on any clock pin 119.4 ps at SS and 109.2 at FF (201 and 35 pins over 60, own check; route-11: 95.4 and 77.2), at leaf-buffer inputs on H-tree bottom nets where one BUFx12f drove up to 23 leaf buffers; met on route-13's final database after its closure (own check): 45.5 ps at SS and 40.2 at FF, no pin over 60, with skew 63.4 ps at SS (own limit 50, missed) and 45.8 at FF (met), port registers 51.0 ps apart at SS (own limit 50, missed) and SRAMs 47.2 ps early at FF; on route-12c the sign-off clocks check passed, reading the flops' clock pins only: clock transition there at most 34.0 ps at TT (limit 60), port registers of `clk` at most 36.7 ps from their mean at SS, 30.6 at TT and 28.2 at FF (limit 45.2), mean arrival 562.6 ps at SS; own check: SRAMs 54.1 ps early at FF, met (93.5 at SS); skew 90.7 ps at SS and 50.7 at FF (own limit 50, missed), port registers 50.9 ps apart at SS (own limit 50, missed) and 36.5 at FF (met); route-12's sign-off clocks check had failed on port registers up to 77.8 ps from their mean at SS, which route-12b moves (see below) | route-12c, sign-off clocks check, scripts/check_clock.py; route-13 (runs/route-13.rst), scripts/check_clock.py; route-12 |
| SLVT at most 35% of instances; hold buffers under 8% of cell area | 11.52% SLVT; 9,449 hold buffers, 689.1 um2, 2.15% of the cell area, counted by the stage marks (8,851 from the tree stage, 525 from global routing, 73 from the closure); route-12: 11.52%, 9,468, 2.16% | route-12c, scripts/check_cells.py |
| ECO budget: nets over 90 ps and hold misses at 10 ps within 3% of the standard cells (7,090) | 128 + 29 = 157 on the routed design, met (hold at FF with 10 ps: worst -3.7 ps at u_ingress/link_subband[3]/D); 62 SRAM-input nets and 2 bus nets over 90 ps, against the base's aim of 85 ps (missed); SRAM inputs' hold at FF with 10 ps met (+0.2 ps); route-12: 122 + 226, 60 and 3, +1.0 ps; route-13 after its closure, which holds the SRAM inputs to 80 ps: 59 + 19 = 78, 1 SRAM-input and 2 bus nets over 90 ps (missed), SRAM-input hold -0.3 ps on one input (missed). The closure touched 152 instances (30 of them the port branch's buffers it removed) and the threshold-voltage stage swapped 19 | route-12c, route-13, scripts/check_eco_budget.py |
| Power on the sustained workload, IR drop 2.5% | 192.6 mW on the sustained workload at TT, 73.4 mW of it in the SRAMs (an estimate, since SRAM power is what their Liberty states; route-11: 193.3 mW); static drop 0.90% (6.33 mV) on VDD and 0.81% on VSS, fed at the M7 pins (an estimate) | route-12c, sign-off power and ir checks |
| Scan shift through every chain, no unknown control output after reset | passed (chains of 3,529 to 3,530 flops and 81; no X, Z or non-low output in 1,383 cycles after reset) | route-12c, scripts/scan_shift_sim.py, scripts/check_reset_x.py |
| Final netlist equal to the RTL | passed: the sign-off rtl check proves 99 of 99 outputs and 28,493 of 28,493 registers' next states equal to the RTL on route-12c's final netlist (with scan_en at 0); equal to the synthesized netlist (equiv) and passes the bench at gate level (gatesim, 24 of 24) | route-12c, sign-off rtl, equiv and gatesim checks |
| Coverage 90% of lines and branches | 100% of 1,610 lines and 771 branches | sign-off coverage check in route-12c's whole sign-off run |
| Mutants: 26 of 30 over all modules, 14 of 20 in control logic | 28 of 30 and 19 of 20: 2 of 2 mutant items passed. Three survive, with no test that catches them: the lane's fill reset (reading the RTL, the next capture overwrites the stale value before any use), the word holding's grant between lanes 4 and 5 (a probe build of the twelve bench runs never saw those two lanes request together at six lanes, and the sign-off bench runs six lanes only) and the register port's take (reading the RTL, it differs only while a request's fields change during an access, which the interface forbids) | sign-off mutant check in route-12c's whole sign-off run |

Figures that rest on the SRAMs' typical-only views are estimates.

## Test command

```
make test
```

runs, side by side, the sign-off command's function checks
(`signoff run signoff/luffing_pmi.toml --only lock,design,bench,coverage,mutants`),
the bench built with its probes (`make bench-probes`: `test=resets` and
`test=registers` with a check, inside the design, that the register port's
read data is held for a `clk` cycle before `reg_rdata` takes it), the
project's own sign-off checks on their bad inputs (each must fail), and the
flow through global placement at six lanes (synthesis, floorplan with macros,
pins, power grid, taps and the scan swap, global placement and scan
stitching). On the globally placed database it then runs
`scripts/check_floorplan.py --global-placement` and `signoff run --early`.
There the floorplan check judges utilization against the placed target and
requires every instance's VDD and VSS pins to be on the supplies. The scan
stitch joins the scan-enable buffers it adds to VDD and VSS. The keep-outs
are skipped, since that database is not legalized, and are judged on the
placed and routed ones. CI calls it from `.ci/run`. Through detailed
placement it took 25 minutes in a clean clone of commit 61a0b6b with an empty
HOME on this machine, while the tree stage of run route-7 ran beside it (39
minutes for commit a23ee89 on a busier machine), over the 20 minutes aimed
at, because synthesis and placement handle about 226,000 cells. Stopping
after global placement leaves out repair and detailed placement, 4.5 minutes
in run route-9 (synthesis 7.5, floorplan 1.2, global placement 9.0 minutes).
A replica of CI in a clean clone of commit 5143a7a with an empty HOME
passed in 32 minutes (synthesis 10.1 and global placement 11.0 of them,
slowed by the function checks and the own checks' self-test beside them,
and by a closure-stage trial for its first six minutes). A replica of
commit c5c7cc0 (empty HOME, beside a scratch openroad run) passed in 25
minutes (synthesis 8.1 and global placement 8.9 of them). A replica of
commit 82fe430 (empty HOME, beside run route-12's placement and clock tree
at 12 threads) passed in 36 minutes (synthesis 11.1 and global placement
12.8 of them). The 20 minutes aimed at are not met.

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
margin (`CLOSURE_TARGETS`, `flow/eco_closure_targets.tcl`: 110 ps, 9 ps
of hold uncertainty and 8 ps of setup margin), `make vt` then swaps cells
to another threshold voltage on its routed wires where setup or hold still
miss (`flow/eco_vt.tcl`: the footprint and pins stay, so nothing is routed
again), and `make final` finishes the
base from its result (`FLOW_ECO=0` finishes the routed design unrepaired). `make eco-revision` builds the ECO revision from the base's
final routed database in a flow folder of its own (`build/flow_eco`), to
the limits after sign-off (`ECO_TARGETS`, `flow/eco_targets.tcl`: 90 ps,
10 ps and 8 ps of setup margin) and then through the same
threshold-voltage step, so that the base's final files stay for its sign-off and hand-off;
`signoff/luffing_pmi_eco.toml` signs it off. The stage moves each port budget by its corner's offset of the
reference register from the mean, measured again on the extracted
parasitics (`flow/budget_offsets.tcl`), gives the hold
buffers on failing input paths the SLVT cell of their footprint where hold
allows, and repairs slew, setup and hold within 7,090 touched instances (3% of route-7's standard cells). The
closures of runs route-12b and route-12c first moved every register of the
tree's east port branch (`clk_ports`) to the nearest leaf of the ungated
tree (`flow/eco_port_clock.tcl`, sourced by `flow/eco.tcl` up to commit
1508ed5); the tree stage now puts those registers on the ungated tree
itself, so the script stays in the tree outside the flow. Its
detailed routing loads the whole routed block: in run eco-6 it was killed
for lack of memory with 40 GB of swap while a sign-off run shared the
machine, and it ran with 64 GB of swap. In the closure every net loses
its wire and is routed again from its guide (`ECO_FRESH_ROUTE` = 1, part of
the stage's hash), because with the other wires kept route-12's closure
stopped with DRT-1231 (a pin without an access point) on an untouched
flop's scan-enable pin in each of its three rounds; the ECO revision keeps
the wires of the nets it leaves alone. Where detailed routing stops with
DRT-1231, the stage takes the wires off that pin's cell's nets and routes
again, at most `ECO_ROUTE_ROUNDS` (3) times. In run eco-11 (the ECO
revision of route-11) the first round stopped so after about an hour and
the second routed past that point but was stopped unfinished.
In run route-10 the closure's routing needed one round, 68 minutes and
47.3 GB with 56 GB of swap; in run route-11, 61.6 minutes and 47.6 GB;
in run route-12, with every net routed from its guide, 122.3 minutes and
47.7 GB at 12 threads, with no DRT-1231, after which five faster-voltage
swaps took setup from -6.1 to +3.4 ps in the stage's view; with the port
registers moved, 118.8 minutes and 47.7 GB, after which eight
faster-voltage swaps took setup from -17.7 to +4.0 ps and eleven
slower-voltage swaps took hold from -8.0 to -1.1 ps with the stage's 9 ps
of hold uncertainty. A cell whose swap stays may take the next voltage on
a later pass of the swap stage, and no swap may take any pin's transition
past the worst one before its pass. In
route-11 the closure met setup at +8.1 ps in its repair's view and read
-10.5 ps on its routed result, and seven faster-voltage swaps took it to
+2.3 ps (runs/route-11.rst). Runs eco-6, route-4 and route-10 describe it.

## Required tools

- `signoff`, the project's sign-off command. Only its SIGNOFF PASS is sign-off.
- OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, Python 3.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| `tb/` | top-level testbench, behavioural SRAM models and, in `tb/probes/`, a functional model of the clock-gate cell for the probe build |
| `tests/` | `generate_cases.py` and the cases it writes (`tests/cases/`) |
| `model/` | bit-exact Python reference model |
| `constraints/` | one SDC per mode (`func`, `shift`) |
| `flow/` | ORFS configuration and hooks: floorplan, pins, power grid, scan swap and stitch, placement, clock tree, repair targets, post-route ECO; `checks.mk` for the own checks |
| `scripts/` | own checks: floorplan and scan, cell mix, clock tree, reset X, scan shift simulation, ECO budget |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, interface, floorplan, design review, integration (hand-off views and what chip integration needs) |
| `runs/` | run table and records |
| `eco/` | RTL or test patches of the ECO revision (none needed; its README says why) |

## Make targets

| Target | What it does |
|---|---|
| `make test` | CI checks (above) |
| `make bench` | sign-off lock, design and bench checks |
| `make bench-probes` | the bench built with its probes inside the design, `test=resets` and `test=registers` (`tests/run_bench_probes.py`) |
| `make cases` | regenerates `tests/cases/` from the model |
| `make synth`, `make floorplan`, `make gp` (global placement alone, for CI), `make place`, `make congestion`, `make cts`, `make grt`, `make route`, `make eco`, `make vt`, `make final` | flow stages under `build/flow`, each redone only when its inputs' contents change; `LANES=N` selects the lane count, `CLOSURE_TARGETS` the closure's limits, `FLOW_ECO=0` a final without the closure |
| `make eco-revision` | the ECO revision under `build/flow_eco`, from the base's final routed database, to `ECO_TARGETS` |
| `make handoff` | the hand-off views of both revisions (`flow/handoff.mk`, listed in `doc/integration.rst`) |
| `make picture` | the layout picture from the final GDS and the placement density map |
| `make signoff` | both revisions to GDS (the base, then the ECO revision from its final database), the full sign-off run of each and the own checks on each, with `make check-eco-revision` |
| `make own-checks`, `make own-checks-selftest` | the own checks on the final database, and on their bad inputs |
| `make check-eco-revision` | the ECO revision at its own limits (no net over 90 ps at SS, no hold miss at FF with 10 ps) |
