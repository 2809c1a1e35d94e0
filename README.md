# Irwell-OPC

Irwell-OPC is the operand delivery partition of a mobile GPU shader core. It
takes one decoded warp instruction per cycle from the issue stage, reads up to
three 512-bit source operands from a 64 KB register file in sixteen
`fakeram_256x128` macros or from a uniform store in two `fakeram_256x64`
macros, and drives them to the sixteen execution lanes on three 512-bit
buses. It is one flat block, `irwell_opc`, on ASAP7 at 1.0 GHz at the SS
corner, with operand collectors, a bank arbiter, read and dispatch crossbars
and a preload stream on an 800 MHz fabric clock.

![Layout of run a0-clock-1, the signed-off A0](runs/images/a0_clock_1.png)

The documents are in `doc/`: the specification (the plan, with floorplan and
clocking), the interface (every port, register and ordering rule), the
design review table and the models.

## Status

**A0: run a0-clock-1 gives `SIGNOFF PASS` for `irwell_opc` (28 checks;
figures in `runs/signoff.csv`), and its hand-off views pass all 11
read-back checks. The project's own checks pass on it apart from clock
insertion (381.4 ps against 350 ps) and skew over every sink (156.7 ps
against 80 ps) at SS; that check times the clock ports from a sharp edge,
and with sign-off's BUFx4 driving `clk_shader` the port net itself reads
95.5 ps at SS against the 75 ps clock limit. B0 (run b0-route-3, on run
a0-clock-1) is built: 1,664 instances added (2.42%), largest move
1.458 um, setup +26.0 ps at SS and hold +4.4 ps at FF in the project's B0
check, with 15 data pins and the two root-buffer inputs on the port net
over 75 ps at SS. B0's sign-off (commit e23d150) gives `SIGNOFF FAIL`: 26 checks pass, among them `slack` (setup +26.0 ps at SS, hold +4.4 ps at FF with 10 ps uncertainty), `frozen`, `equiv` and `rtl`; `electrical` fails on 17 pins over 75 ps at SS and 2 at TT, `clocks` on one flop clock pin at 60.7 ps at TT (limit 60), and `ir` could not run, because B0's configuration listed an old bump grid (fixed since). No release has been made.**

Run a0-clock-1 (record `runs/a0_clock_1.rst`) is run a0-rebuild-1's build
folder continued from its hold pass with the flow of commits 3edde8c to
344a520: the new ECO clock pass, the Vt swap and the finish, then sign-off,
the project's checks and `make handoff REV=a0`. Run a0-rebuild-1 (record
`runs/a0_rebuild_1.rst`) had built placement, tree, routes, the post-route
ECO and its hold pass from a clean clone of commit e0451f7 at 12 threads
(ECO stages of commits ba47a31 and bdb8cd8). What run a0-clock-1 changed:

- Clock-net transition: the project's clock check now lists every clock
  pin over 75 ps (commit 93ef409). Run a0-rebuild-1 had five, all inputs
  of buffers that the ECO had added, whose nets crossed a full region on
  routes about twice their straight length (`clkeco_8/A` 99.96 ps at SS).
  The clock pass (`make eco-clock`, commit 3edde8c) repairs clock nets
  once more on the hold pass's extraction: 3 buffers, routed in 34.5 min
  (22, 6, 0 markers). Worst clock pin now 67.0 ps at SS, 61.8 at TT and
  61.7 at FF, none over 75 ps.
- Everything else that sign-off measures is within 0.1 ps of run
  a0-rebuild-1's second sign-off; the worst data pin is now `wire49954/A`
  at 99.3 ps at SS.

Run a0-balance-1 (record `runs/a0_balance_1.rst`) took the new tree
balance of commit fb119ef through the tree and global route on run
a0-rebuild-1's placement: the tree step spreads 38.0 ps at SS on estimated
wires (84.4 ps with the balance that runs a0-rebuild-1 and a0-clock-1
route). It has not been routed, so `make signoff` at this commit builds a
tree that no routed run has used, and the extracted skew of that tree is
not known.

What is open, with its cause, is under Open items; `signoff/pending` is
empty, since no sign-off check fails on A0 and B0 has no sign-off run yet.

Figures below name their run. Run a0-clock-1's sign-off was run at commit
e23d150 in the build folder described above.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, shader-trace workload | at least 700 per mille | 828 (Python model: 825) | a0-clock-1 sign-off `bench` | met |
| Latency without bank conflicts | at most 7 cycles | 7 | a0-clock-1 sign-off `bench` | met |
| Bench, coverage, mutants, gate-level simulation | pass | pass (30 of 30 mutants caught; 13, 15, 29 set aside by rule without proof) | a0-clock-1 sign-off | met |
| Equivalence, RTL match, structure, crossings, LVS, routing | pass | pass | a0-clock-1 sign-off | met |
| Cells | at most 110,000 planned | 39,777 synthesized (buffers and ties aside); 68,811 placed | a0-clock-1 sign-off | met |
| Utilization and aspect | 46%, 1.6:1 | 50.03% routed; 1.600 | a0-clock-1 own checks | met |
| Setup, every mode and corner | not negative | +19.7 ps (func, SS); TT +159.1, FF +223.0; shift +4,542.4 at SS; TNS 0 | a0-clock-1 sign-off | met |
| Hold, every mode and corner | not negative | +5.0 ps at FF, +7.1 ps at TT, +9.6 ps at SS, both modes | a0-clock-1 sign-off | met |
| Clock insertion and skew, every sink | at most 350 ps and 80 ps | 381.4 ps and 156.7 ps at SS (extracted, from the port); run a0-eco-7 327.0 and 103.9 ps; the new balance spreads 38.0 ps on estimates after the tree step | a0-clock-1 own check; a0-balance-1 | open |
| Port-register skew (sign-off `clocks`) | within 50 ps of the mean | 38.4 ps at SS, 32.0 ps at TT, 28.8 ps at FF | a0-clock-1 sign-off | met |
| SLVT share | at most 35% of cells | 4.32% | a0-clock-1 own check | met |
| Hold buffers | under 10% of cell area | 7.4% | a0-clock-1 own check | met |
| Maximum transition | 100 ps | 99.3 ps at SS (`wire49954/A`), none over | a0-clock-1 sign-off | met |
| Clock-net transition, every corner | at most 75 ps | inside the block 67.0 ps at SS, 61.8 at TT, 61.7 at FF, none over (extracted, own check, sharp edge at the port); with sign-off's BUFx4 driving the `clk_shader` port, the two root buffer inputs on the port net read 95.5 ps at SS and 76.1 ps at TT (B0 check of run b0-route-3, same tree); clock pins at TT 47.7 ps against sign-off's 60 ps | a0-clock-1 own check and sign-off; b0-route-3 | open at the port net |
| Static IR drop | at most 3% per rail | 2.35% on VDD (16.4 mV), 1.95% on VSS (13.7 mV), at the 28 bump points of each rail | a0-clock-1 sign-off | met |
| DRC | clean | no marker beyond the rules that stock blocks break | a0-clock-1 sign-off | met |
| Scan | 32 chains, none mixing clocks | 32 chains shift in simulation | a0-clock-1 own check | met |
| Control outputs after reset | never unknown | none unknown (four-state simulation) | a0-clock-1 own check | met |
| B0 ECO allowance | at most 4% of A0's instances | 0.112% estimated on run a0-clock-1 (0 hold endpoints, 661 data nets over 75 ps); B0's repair added 532 instances (0.77%) with 2 ps margins on run a0-rebuild-1 and 1,664 (2.42%) with 5 ps on run a0-clock-1 | a0-clock-1 own check; b0-route-2, b0-route-3 | met as an estimate |

Sign-off's `electrical` check holds clock pins to 100 ps, as its report
shows (`limit 0.100000` on `clkbuf_*` pins), not to the SDC's
`-clock_path` 75 ps; the 75 ps figure is the project's own clock-tree
check. Power at sign-off was 128.9 mW. The A0 hand-off views of run
a0-clock-1 (`make handoff REV=a0`) were built and read back: 11 of 11
checks passed. `.ci/run` passed (9 of 9) on a clean clone of commit
101bc2e with 3 cores in 37 min, beside a detailed route.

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
`doc/eco_b0.rst`): repair and route of the changed nets, then A0's Vt swap
on the routed extraction with B0's constraints and a 75 ps limit (commit
b984f70), then the final steps. **B0 is not signed off and has no hand-off
views.**

- Run b0-route-2 (record `runs/b0_route_2.rst`, commit 9294410, on run
  a0-rebuild-1's final database, 2 ps margins) routed and finished: 532
  instances added (0.77% of A0's 68,826), 632 resized, no unchanged cell
  moved, largest move 1.458 um; route 12,561 to 0 markers in 48.9 min. On
  its final database the project's B0 check read setup -3.2 ps at SS, hold
  +0.8 ps at FF, 102 data pins and 7 clock pins over 75 ps at SS (the clock
  pins were A0's). The Vt swap, tried on its extraction, took setup to
  +16.9 ps but left 58 data pins over 75 ps and two hold misses of -1.0 ps
  at FF.
- Run b0-route-3 (record `runs/b0_route_3.rst`, on run a0-clock-1): a
  10 ps transition margin added 3,738 instances (5.4%, over the 4%
  allowance) and was stopped; with 5 ps (commit e23d150) the repair added
  1,664 instances (2.42%), resized 622, moved no unchanged cell (largest
  move 1.458 um). Its first route stopped on a pin without access point
  (DRT-1231) and was stopped; the restart tore that net up with its
  neighbours and converged (17,596 to 0 markers in 46.5 min). After the Vt
  pass (109 drivers and 119 path cells to SLVT) the project's B0 check
  read setup +26.0 ps at SS, +161.1 TT, +224.2 FF; hold +6.6, +7.2, +4.4 ps
  (SS, TT, FF, 10 ps uncertainty); data pins over 75 ps: 15 at SS, 1 at
  TT, 0 at FF; clock pins over 75 ps: the two root-buffer inputs on the
  `clk_shader` port net, 95.5 ps at SS and 76.1 ps at TT.

B0's sign-off of run b0-route-3 (`SIGNOFF FAIL`, 26 checks passed; figures
of `irwell_opc_b0` in `runs/signoff.csv`): `slack` passes at every mode and
corner with 10 ps hold uncertainty (setup +26.0 ps at SS, hold +4.4 ps at
FF), and so do `frozen` (ports, pins, pin order, outline, clock tree,
logic), `equiv`, `rtl`, `drc`, `lvs`, `routing` and the instance goal
(2.42%). It fails `electrical` (17 pins over 75 ps at SS, worst
`clkbuf_regs_0_clk_shader/A` 95.5 ps and `wire49941/A` 94.9 ps; 2 at TT),
`clocks` (one flop clock pin, `slice[2].u_slice.bank[2].u_bank.read_issued`,
60.7 ps at TT against 60 ps; A0's worst is 47.7 ps, so a B0 change on that
leaf net, such as a resized flop, loads it more; not traced) and `ir`,
which could not run: B0's configuration listed the bump points of an
older strap layout, none on a strap. The configuration now lists A0's
points (commit 8d1151b); B0's drop with them is not measured yet.

The transition limit is the part of B0 that is not closed. The repair
times its new nets on placement estimates: 2 ps of margin left 102 pins
over 75 ps on routed wires, 10 ps costs more instances than the allowance,
and 5 ps with the Vt pass leaves 15. The next step is a second repair
round on the routed extraction (repair, place, route the few nets left)
ahead of the Vt swap. The `clk_shader` port net is A0's tree, which B0
keeps: A0 needs a root buffer next to the `clk_shader` pin.

Older B0 runs (b0-preroute-2 and -3 on runs a0-route-4 and a0-eco-5,
b0-route-1 on run a0-eco-7, lost with its machine at its second route
iteration) are described in `doc/eco_b0.rst`.

## Using it

The project needs the installed tools: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform,
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and
GNU make. The Murphi models also need Debian's `rumur`.

| Command | What it does |
|---|---|
| `make bench` | builds the testbench with Verilator and runs its twelve runs |
| `make bench-selftest` | shows the starvation run failing on a round-robin wait bound one cycle short |
| `make model` | runs both Murphi models (outside CI) |
| `make synth floorplan place` | runs the flow through detailed placement in `build/flow/` |
| `make ci-place` | runs the flow through global placement with its checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | runs `signoff --early` on the placed database |
| `make cts route final` | continues the flow to GDS; `final` runs the post-route ECO (`make eco`, which ends with `make eco-hold`, `make eco-clock` and `make eco-vt`) and finishes from its database (`make finish`), and writes the routed timing in both modes and the layout picture to `build/flow/reports/` |
| `make grt` | continues the flow through the clock tree, global route and the repair after it, to judge a change before detailed routing |
| `make cts-trial CTS_TRIAL=NAME CTS_TRIAL_ARGS='...'` | builds a clock tree on the placed database with other tree arguments and reports insertion and skew |
| `make checks SPEF=...` | the project's own checks on the latest database (scan shift, X after reset, clock tree, SLVT, hold buffers, outline, B0 ECO estimate); give the routed SPEF to time extracted wires |
| `make eco` | on the extracted wires of the routed database: brings groups of port registers to their clock's mean arrival, repairs clock nets over 75 ps, slew and hold, places the edits with no unchanged cell moved and routes them, into `5_4_eco.odb`; routes again up to three times while the router stops on pins without access point, keeping each attempt's log |
| `make eco-repair` | the ECO's repair and route alone, keeping the nets that earlier tries listed for pins without access point; a listed net is torn up with the small nets of the cells within 1 um of it |
| `make eco-hold` | repairs hold once more on the extraction of the ECO's routed database and routes the new cells, into `5_4_eco_hold.odb`, with the same retries |
| `make eco-clock` | repairs the clock nets still over 75 ps on the extraction of the hold pass's routed database (a buffer halfway to the slow loads) and routes the new cells, into `5_4_eco_clock.odb`, with the same retries |
| `make eco-vt` | swaps to SLVT, at the same size and layout, the drivers of data pins still within 5 ps of 100 ps after the clock pass's route (unless their output has under 5 ps of hold slack), and the combinational cells on the worst path of each setup miss under 15 ps at SS, into `5_5_eco_vt.odb` |
| `make finish` | the flow's final report and GDS from `5_5_eco_vt.odb`, and the routed timing and layout picture |
| `make b0` | builds the B0 revision from A0's final database under `build/b0/`: repair and route, then the Vt swap at 75 ps on the routed extraction, then the final steps |
| `make b0-checks` | the B0 figures that sign-off does not measure (instances added, largest move, clock-net transition at SS, TT and FF) |
| `make handoff` | writes and reads back GDS, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF and SDC under `build/handoff/` |
| `make signoff` | rebuilds everything from a clean build, runs the whole sign-off and then the project's checks |
| `make ci` | the CI steps, as `.ci/run` calls them |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the model self-test, the flow through
global placement with its checks, `signoff run --early` on that database and
the self-tests of the bench's round-robin wait, of the project's own checks
and of the ECO route retry (each is seen to fail on a bad input, kept in
`tests/cases/` for the checks), and ends with a line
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

- Clock insertion and skew over every sink (project's check, extracted,
  SS): 381.4 and 156.7 ps on run a0-clock-1 against 350 and 80 ps. The
  latest sink is a slice 3 bank command register (381.4 ps) and the
  earliest a port register that the ECO's port-register step brought
  forward (224.7 ps). Run a0-eco-7, on run a0-route-4's tree from the same
  scripts at 8 threads, had 327.0 and 103.9 ps. The balance of commit
  fb119ef spreads 38.0 ps on estimates after the tree step (run
  a0-balance-1) and needs its detailed route, ECO and sign-off (about five
  hours from its global route, which is kept in the build cache only).
- The `clk_shader` port net: with sign-off's BUFx4 driving the port, the
  root-buffer inputs read 95.5 ps at SS (76.1 at TT). A0's limit on it is
  100 ps in sign-off's `electrical` check, but the project's 75 ps
  clock-net target and B0's limit are missed. The project's clock check
  drives the ports with a sharp edge and so does not see it.
- B0: not signed off (see B0 ECO). 15 data pins over 75 ps at SS need a
  second repair round on the routed extraction, and the port net above
  needs A0's fix.
- Release 1.0: not made. `make signoff` has not been run as one command
  from a clean checkout (about nine hours, more than a working session:
  synthesis to placement 42 min, tree 15, global route 109, detailed route
  163, ECO 40 to 180, hold pass 40, clock pass 41, Vt swap 3, finish 18,
  sign-off 23 at 12 cores), and `signoff run --release` has not been run.
- The ECO's route still stops on pins without access point (DRT-1231), on
  nets it did not change; each retry reruns the repair and costs 33 to 60
  minutes. The neighbour tear-up of commit 67f44f2 got run a0-rebuild-1's
  fourth try through.
- The ECO places added cells in the nearest free sites, which on this
  block lie in a few columns (x = 168.5 and 207.1 um around slice 1), so a
  buffer meant for the middle of a net can land 16 to 20 um away; the
  clock pass's buffers did, and their nets met 75 ps all the same.
- The Murphi arbiter model runs with two collectors, not three, in two
  separate runs. The Python model's `--directed round-robin` case checks its
  completion cycle only with two collectors; with three or four it checks
  acceptance and denials.
- Mutant 29 of sign-off's `mutants` check (`rtl/opc_reg_bank.sv` line 31,
  a bank's `enable` held at 1 while in reset) survived once, in a
  function sign-off of commit 61ba04c whose bench had a thirteenth run; in
  the later runs sign-off set it aside by rule. No bench sequence aims at
  it yet.
- A fabric reset released for less than four fabric cycles can give a
  `pre_credit` while the port is low again; the specification now forbids
  that pulse, and no bench run applies it.
