# Irwell-OPC

Irwell-OPC is the operand delivery partition of a mobile GPU shader core. It
takes one decoded warp instruction per cycle from the issue stage, reads up to
three 512-bit source operands from a 64 KB register file in sixteen
`fakeram_256x128` macros or from a uniform store in two `fakeram_256x64`
macros, and drives them to the sixteen execution lanes on three 512-bit
buses. It is one flat block, `irwell_opc`, on ASAP7 at 1.0 GHz at the SS
corner, with operand collectors, a bank arbiter, read and dispatch crossbars
and a preload stream on an 800 MHz fabric clock.

![Layout of run a0-route-4](runs/images/a0_route_4.png)

The documents are in `doc/`: the specification (the plan, with floorplan and
clocking), the interface (every port, register and ordering rule), the
design review table and the models.

## Status

**A0 is not signed off. B0 is not built. No release has been made.**

The latest full pass is run a0-route-4 (flow at commit a42d999, from run
a0-route-3's placement, whose inputs had not changed; record
`runs/a0_route_4.rst`). Its recorded sign-off (`signoff run
signoff/irwell_opc.toml --record`, in `runs/signoff.csv`) passed every
group but four: `slack` (12 hold endpoints at FF, worst -4.4 ps),
`electrical` (14 pins over 100 ps at SS, worst 122.9 ps), `clocks`
(port-register skew 62.6 ps at SS against 50 ps; two register clock pins at
118.6 ps at TT against 60 ps), and `ir`, which measured 2% or less on both
rails, and `drc`, which found no marker beyond the stock rules; both
failed only on the rows that `signoff/pending` still held for run
a0-route-2's grid. Those rows were then removed, and `--only ir` passed
(the whole sign-off has not been run again).

What closed since run a0-route-2:

- Power grid (specification, section Power grid): M1/M2 rails stacked to
  M9 straps of 1.96 um every 8 um, an M8 mesh over every rail, and M5 straps
  over the SRAMs stacked to the mesh, with every stack cut 0.1 um from the
  next. IR drop went from 85.1% / 53.0% to about 2% a rail, and the
  grid's 4,058 deck markers are gone (`runs/a0_grid_trial.rst`,
  `runs/a0_route_3.rst`).
- Hold on SRAM inputs: a 25 ps hold margin at the SRAM clock pins in the
  flow's SDC only; no SRAM input misses on runs a0-route-3 and a0-route-4.
- Transition on data pins: a slew and hold repair after global route
  (`flow/post_grt.tcl`); data pins over 100 ps at SS went from 99 (run
  a0-route-3) to 6.
- The clock spread of run a0-route-3 (250.5 ps) came from splitting trunk
  nets; only nets below the trunk are split now
  (`runs/a0_trial_cts_split.rst`).

- A0 hand-off views (`make handoff`) were rebuilt from run a0-route-4's
  database and read back, 11 of 11 (abstract against block within 1.6 ps).

Run a0-eco-3 (commit 76629ad, record `runs/a0_eco_3.rst`) ran the
post-route ECO on run a0-route-4's routed database, with a new clock-net
repair on the extracted wires: 12 buffers on the seven clock nets over
75 ps, 30 slew buffers and 8 hold cells, placed with no unchanged cell
moved. Its detailed route stopped in all three attempts on a pin without
access point (DRT-1231), on scan-enable nets that the ECO had not changed,
after 807 to 809 markers in its second iteration (about 30 min an
iteration at 8 threads). No A0 figure comes from it, and `make final` still
finishes from the router's database. The same run found the cause of the
port-register skew: the operand registers sit behind each slice's output
clock gate, which hangs from a leaf of the `clk_shader` tree, and arrive
about 89 ps after the ungated port registers.

What is open, with its cause, is in `signoff/pending` and under Open items.

Figures below name their run and the commit whose files it used.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, shader-trace workload | at least 700 per mille | 828 (Python model: 825) | a0-route-2 sign-off `bench`, 677880d; `bench` passed again on a0-route-4 | met |
| Latency without bank conflicts | at most 7 cycles | 7 | a0-route-2 sign-off `bench`, 677880d | met |
| Bench, coverage, mutants, gate-level simulation | pass | pass | a0-route-4 sign-off, a42d999 | met |
| Equivalence, RTL match, structure, crossings, LVS, routing | pass | pass | a0-route-4 sign-off | met |
| Cells | at most 110,000 planned | 39,777 synthesized (buffers and ties aside) | a0-route-4 sign-off | met |
| Utilization and aspect | 46%, 1.6:1 | 49.95% routed; 1.600 | a0-route-4 own checks, 55e4f06 | met |
| Setup, every mode and corner | not negative | +34.8 ps at SS (`func`, flow's extracted report); sign-off setup met everywhere | a0-route-4 | met |
| Hold, every mode and corner | not negative | -4.4 ps at FF (12 endpoints, -22.2 ps in all), both modes; met at SS and TT | a0-route-4 sign-off | open |
| Clock insertion and skew, every sink | at most 350 ps and 80 ps | 336.8 ps and 118.6 ps at SS (extracted, from the port) | a0-route-4 own check, 55e4f06 | skew open |
| Port-register skew (sign-off `clocks`) | within 50 ps of the mean | 62.6 ps at SS, 51.5 ps at TT | a0-route-4 sign-off | open |
| SLVT share | at most 35% of cells | 3.89% | a0-route-4 own check | met |
| Hold buffers | under 10% of cell area | 7.67% (8,067 cells) | a0-route-4 own check | met |
| Maximum transition | 100 ps | 122.9 ps at SS (14 pins: 8 clock, 6 data) | a0-route-4 sign-off | open |
| Clock-net transition, every corner | at most 75 ps | 122.9 ps at SS (extracted); clock pins at TT 118.6 ps against sign-off's 60 ps | a0-route-4 own clock-tree check and sign-off | open |
| Static IR drop | at most 3% per rail | 2.32% on VDD (16.2 mV), 2.35% on VSS (16.5 mV), at the 28 bump points of each rail | a0-route-4 sign-off | met |
| DRC | clean | no marker beyond the rules that stock blocks break (65,753 stock markers not judged) | a0-route-4 sign-off | met |
| Scan | 32 chains, none mixing clocks | 32 chains shift in simulation | a0-route-4 own check | met |
| Control outputs after reset | never unknown | none unknown (four-state simulation) | a0-route-4 own check | met |
| B0 ECO allowance | at most 4% of A0's instances | 0.19% estimated (133 instances of 68,539); the ECO's repair added 611 (0.89%) before its route | a0-route-4 own check, 4fafbcb; run b0-preroute-2, 8990fb8 | met as an estimate |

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
(`doc/eco_b0.rst`, section Repair on run a0-route-4). **B0 has not been
routed, finished or signed off**, and its hand-off views are not built:
the machine runs one detailed route at a time, and A0's post-route ECO
held it. A0's frozen tree still has clock pins at 122.9 ps, so B0's 75 ps
clock-net target waits on A0's tree.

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
| `make cts route final` | continues the flow to GDS from the router's database; `final` also writes the routed timing in both modes and the layout picture to `build/flow/reports/` |
| `make cts-trial CTS_TRIAL=NAME CTS_TRIAL_ARGS='...'` | builds a clock tree on the placed database with other tree arguments and reports insertion and skew |
| `make checks SPEF=...` | the project's own checks on the latest database (scan shift, X after reset, clock tree, SLVT, hold buffers, outline, B0 ECO estimate); give the routed SPEF to time extracted wires |
| `make eco` | repairs clock nets, hold and slew on the extracted wires of the routed database, into `5_4_eco.odb`; routes again up to three times while the router stops on pins without access point, keeping each attempt's log. Not yet converging (run a0-eco-3), so not part of `make final` |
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

- A0 sign-off (run a0-route-4): 12 hold endpoints at FF (-4.4 ps), 14
  pins over 100 ps at SS (8 clock, 6 data), port-register skew 62.6 ps at
  SS against 50 ps, and two register clock pins at 118.6 ps at TT against
  60 ps. The post-route ECO repairs all of these on its estimate (run
  a0-eco-3), but its route does not converge.
- Port-register skew: the output clock gates hang from leaves of the
  `clk_shader` tree; the tree build must hang them about 90 ps earlier or
  count the gated trees' insertion. Not yet tried.
- Clock skew 118.6 ps against 80 ps, and clock-net transition 122.9 ps
  against 75 ps (project's check, extracted), on run a0-route-4.
- The post-route ECO's detailed route: three attempts each stopped by
  DRT-1231 on nets that it had not changed, with 286 M1 and about 480 M2
  spacing markers that the second iteration did not move. The router's
  marker report of that iteration lists only 34 other markers, so those
  768 have not been placed. The ECO is therefore not part of `make final`.
- B0: repair and legalization pass on run a0-route-4 (run b0-preroute-2);
  not routed, signed off or handed off. It uses the same route as A0's
  ECO.
- No release; `make signoff` has not been run as one command.
- The Murphi arbiter model runs with two collectors, not three, in two
  separate runs, and the round-robin wait bound that it found is not yet a
  bench sequence (the bench has its twelve runs).
- A fabric reset released for less than four fabric cycles can give a
  `pre_credit` while the port is low again; the specification now forbids
  that pulse, and no bench run applies it.
