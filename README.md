# Irwell-OPC

Irwell-OPC is the operand delivery partition of a mobile GPU shader core. It
takes one decoded warp instruction per cycle from the issue stage, reads up to
three 512-bit source operands from a 64 KB register file in sixteen
`fakeram_256x128` macros or from a uniform store in two `fakeram_256x64`
macros, and drives them to the sixteen execution lanes on three 512-bit
buses. It is one flat block, `irwell_opc`, on ASAP7 at 1.0 GHz at the SS
corner, with operand collectors, a bank arbiter, read and dispatch crossbars
and a preload stream on an 800 MHz fabric clock.

![Layout of run a0-eco-5](runs/images/a0_eco_5.png)

The documents are in `doc/`: the specification (the plan, with floorplan and
clocking), the interface (every port, register and ordering rule), the
design review table and the models.

## Status

**A0 is not signed off: on run a0-eco-5 one port register is 1.0 ps
outside the 50 ps port-skew window at SS, and every other sign-off check
passes. B0 has not been built on that database. No release has been made.**

The latest full pass is run a0-eco-5 (record `runs/a0_eco_5.rst`): the
post-route ECO (`make eco`, commit a057f71) on run a0-route-4's routed
database (flow at commit a42d999), the Vt swap and the finish from the
ECO's database (`make eco-vt finish`, files of commit 1af8c45), and
`signoff run signoff/irwell_opc.toml --record` (figures in
`runs/signoff.csv` at commit 5f8dac4). Sign-off failed `slack`,
`electrical` and `clocks`: the first two and one `clocks` item only on
pending rows for hold and slew under which nothing failed any more (the
rows are now removed), and `clocks` on port skew, 51.0 ps at SS against
50 ps (one of 2,233 port registers, `slice[0].u_slice.write_data[13]`).
The other 25 checks passed, `drc`, `ir`, `lvs` and `gatesim` among them.

What closed since run a0-route-4:

- The post-route ECO routes (`runs/a0_eco_4.rst`): 768 of the markers that
  stopped it were spacing between the rails and pin vias of the tree's
  root nets, judged by the tree's non-default rule on wires that the flow
  had routed. With that rule taken off before the route, the route went
  631, 41, 14, 0 markers in 35 min. A pin without access point (DRT-1231)
  on an unchanged scan-enable net still stops the first attempt; the retry
  tears that net up and routes. `make final` now finishes from the ECO's
  database.
- Hold: +4.1 ps worst, none failing (was -4.4 ps at FF, 12 endpoints).
- Transition: no pin over 100 ps (worst 98.2 ps at SS; was 14 pins, worst
  122.9 ps); clock-pin slew at TT 47.5 ps against 60 ps (was 118.6 ps);
  clock-net transition 68.5 ps against 75 ps on the project's own check
  (was 122.9 ps).
- Port-register skew from 62.6 ps (385 registers over) to 51.0 ps (one
  over) at SS, 44.1 ps at TT and 40.9 ps at FF: the ECO hangs late groups
  of port registers earlier in the tree.

Run a0-eco-6 changes the port-register step so that each group is brought
to the mean by a chain of buffers; it had not been signed off at the
commit of this text.

What is open, with its cause, is in `signoff/pending` and under Open items.

Figures below name their run and the commit whose files it used.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, shader-trace workload | at least 700 per mille | 828 (Python model: 825) | a0-route-2 sign-off `bench`, 677880d; `bench` passed again on a0-eco-5 | met |
| Latency without bank conflicts | at most 7 cycles | 7 | a0-route-2 sign-off `bench`, 677880d | met |
| Bench, coverage, mutants, gate-level simulation | pass | pass | a0-eco-5 sign-off | met |
| Equivalence, RTL match, structure, crossings, LVS, routing | pass | pass | a0-eco-5 sign-off | met |
| Cells | at most 110,000 planned | 39,777 synthesized (buffers and ties aside) | a0-eco-5 sign-off | met |
| Utilization and aspect | 46%, 1.6:1 | 49.97% routed; 1.600 | a0-eco-5 own checks, 5f8dac4 | met |
| Setup, every mode and corner | not negative | +33.1 ps (func, SS) | a0-eco-5 sign-off | met |
| Hold, every mode and corner | not negative | +4.1 ps | a0-eco-5 sign-off | met |
| Clock insertion and skew, every sink | at most 350 ps and 80 ps | 322.7 ps and 104.8 ps at SS (extracted, from the port); sign-off's skew figure 92.9 ps | a0-eco-5 own check, 5f8dac4 | skew open |
| Port-register skew (sign-off `clocks`) | within 50 ps of the mean | 51.0 ps at SS (1 of 2,233 over), 44.1 ps at TT, 40.9 ps at FF | a0-eco-5 sign-off | open |
| SLVT share | at most 35% of cells | 3.92% | a0-eco-5 own check | met |
| Hold buffers | under 10% of cell area | 7.74% | a0-eco-5 own check | met |
| Maximum transition | 100 ps | 98.2 ps at SS (`wire49981/A`), none over | a0-eco-5 sign-off | met |
| Clock-net transition, every corner | at most 75 ps | 68.5 ps (extracted, own check); clock pins at TT 47.5 ps against sign-off's 60 ps | a0-eco-5 own check and sign-off | met |
| Static IR drop | at most 3% per rail | 2.32% on VDD (16.2 mV), 1.92% on VSS (13.5 mV), at the 28 bump points of each rail | a0-eco-5 sign-off | met |
| DRC | clean | no marker beyond the rules that stock blocks break (65,812 stock markers not judged) | a0-eco-5 sign-off | met |
| Scan | 32 chains, none mixing clocks | 32 chains shift in simulation | a0-eco-5 own check | met |
| Control outputs after reset | never unknown | none unknown (four-state simulation) | a0-eco-5 own check | met |
| B0 ECO allowance | at most 4% of A0's instances | 0.125% estimated on run a0-eco-5 (1 hold endpoint, 675 slow data nets) | a0-eco-5 own check, 5f8dac4 | met as an estimate |

Sign-off's `electrical` check holds clock pins to 100 ps, as its report
shows (`limit 0.100000` on `clkbuf_*` pins), not to the SDC's
`-clock_path` 75 ps; the 75 ps figure is the project's own clock-tree
check.

## RTL freeze

The RTL is frozen at commit 027b396, the last commit that changed `rtl/`.
The runs since then called for no RTL change: every miss of run a0-route-2 is
in the power grid or in repair on extracted wires. Later RTL changes need a
reason from a report, a review or a failing test.

The specification's 46% utilization and 1.6:1 aspect give this outline for
the frozen design, from 6,949.1 um2 of synthesized cells, 910.7 um2 for the
scan flops and 23,876.2 um2 of macros:

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 336.528 | 211.950 | 71,327.1 |
| Core | 332.208 | 207.630 | 68,976.3 |

## B0 ECO

The B0 revision raises hold uncertainty to 10 ps and lowers the transition
limit to 75 ps, by an ECO on A0's routed database (`make b0`, described in
`doc/eco_b0.rst`). Timed with B0's constraints on run a0-route-2's extracted
wires, one corner a session (commit 5a164c7), the estimate was 422
instances, 0.68% of A0's 62,501 (cells and macros; taps, fill and decaps
left out).

On run a0-route-4's database, `make b0` stopped in legalization three
times: an A0 buffer that `repair_design` had moved would have ended 2.16 um
from its A0 place. Cells that the repair moves now go back to their A0
place first, and `make b0-repair` (run b0-preroute-2, commit 8990fb8)
then legalized: 672 cells resized (664 for transition, 509 of them by
a Vt swap alone) and 611
instances added (15 shared hold cells, 514 transition buffers, 82 hold
cells), none of the 67,850 unchanged cells moved, largest move 1.458 um
(`doc/eco_b0.rst`, section Repair on run a0-route-4). B0's route is the
A0 ECO's route, which now converges. **B0 has not been built on A0's
ECO-finished database (run a0-eco-5), routed, finished or signed off**,
and its hand-off views are not built. On run a0-eco-5 the B0 estimate
(`make checks`) is 1 hold endpoint and 675 data nets over B0's 75 ps,
0.125% of A0's instances.

## Using it

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and
GNU make. The Murphi models also need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make model` | runs both Murphi models (outside CI) |
| `make synth floorplan place` | runs the flow through detailed placement in `build/flow/` |
| `make ci-place` | runs the flow through global placement with its checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | runs `signoff --early` on the placed database |
| `make cts route final` | continues the flow to GDS; `final` runs the post-route ECO (`make eco`, then `make eco-vt`) and finishes from its database (`make finish`), and writes the routed timing in both modes and the layout picture to `build/flow/reports/` |
| `make cts-trial CTS_TRIAL=NAME CTS_TRIAL_ARGS='...'` | builds a clock tree on the placed database with other tree arguments and reports insertion and skew |
| `make checks SPEF=...` | the project's own checks on the latest database (scan shift, X after reset, clock tree, SLVT, hold buffers, outline, B0 ECO estimate); give the routed SPEF to time extracted wires |
| `make eco` | on the extracted wires of the routed database: brings groups of port registers to their clock's mean arrival, repairs clock nets over 75 ps, slew and hold, places the edits with no unchanged cell moved and routes them, into `5_4_eco.odb`; routes again up to three times while the router stops on pins without access point, keeping each attempt's log |
| `make eco-vt` | swaps to SLVT, at the same size and layout, the drivers of data pins still within 5 ps of 100 ps after the ECO's route, into `5_5_eco_vt.odb` |
| `make finish` | the flow's final report and GDS from `5_5_eco_vt.odb`, and the routed timing and layout picture |
| `make b0` | builds the B0 revision from A0's final database under `build/b0/` |
| `make handoff` | writes and reads back GDS, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF and SDC under `build/handoff/` |
| `make signoff` | rebuilds everything from a clean build, runs the whole sign-off and then the project's checks |
| `make ci` | the CI steps, as `.ci/run` calls them |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the model self-test, the flow through
global placement with its checks, `signoff run --early` on that database and
the self-tests of the project's own checks and of the ECO route retry (each
is seen to fail on a bad input, kept in `tests/cases/` for the checks), and ends with a line
`N passed, N failed`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench and its make fragment |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the flow's `irwell_opc.sdc` |
| `flow/` | ORFS configuration, Tcl hooks and the floorplan generator |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project's checks must reject |

## Open items

- A0 port-register skew: 51.0 ps at SS against 50 ps on run a0-eco-5, one
  register of slice 0's `write_data` group. The ECO had hung that group's
  clock gate from a slow net, which gained it less than the stage's
  estimate. Run a0-eco-6 (chains of buffers to the mean) has not been
  signed off at this commit.
- Clock skew over every sink 104.8 ps against 80 ps (project's check,
  extracted, run a0-eco-5): the SRAMs and gated trees spread the arrivals.
  Not addressed by the ECO.
- The ECO's first route attempt stops on DRT-1231 on an unchanged
  scan-enable net (`net49448`) in every run so far; the retry costs about
  12 minutes.
- B0: not built on run a0-eco-5; not routed, signed off or handed off.
- Hand-off views were last built from run a0-route-4's database.
- No release; `make signoff` has not been run as one command.
- The Murphi arbiter model runs with two collectors, not three, in two
  separate runs, and the round-robin wait bound that it found is not yet a
  bench sequence (the bench has its twelve runs).
- A fabric reset released for less than four fabric cycles can give a
  `pre_credit` while the port is low again; the specification now forbids
  that pulse, and no bench run applies it.
