# Irwell-OPC

Irwell-OPC is the operand delivery partition of a mobile GPU shader core. It
takes one decoded warp instruction per cycle from the issue stage, reads up to
three 512-bit source operands from a 64 KB register file in sixteen
`fakeram_256x128` macros or from a uniform store in two `fakeram_256x64`
macros, and drives them to the sixteen execution lanes on three 512-bit
buses. It is one flat block, `irwell_opc`, on ASAP7 at 1.0 GHz at the SS
corner, with operand collectors, a bank arbiter, read and dispatch crossbars
and a preload stream on an 800 MHz fabric clock.

![Layout of run a0-rebuild-1](runs/images/a0_rebuild_1.png)

The documents are in `doc/`: the specification (the plan, with floorplan and
clocking), the interface (every port, register and ordering rule), the
design review table and the models.

## Status

**A0: run a0-rebuild-1 gives `SIGNOFF PASS` for `irwell_opc` on a database
rebuilt from a clean clone (figures in `runs/signoff.csv`). The project's
own checks fail on that database for clock insertion (381.4 ps against
350 ps), skew over every sink (156.8 ps against 80 ps) and clock-net
transition (100.0 ps against 75 ps), where run a0-eco-7 had 327.0, 103.9
and 68.5 ps. B0 is not routed and not signed off. No release has been
made.**

Run a0-rebuild-1 (record `runs/a0_rebuild_1.rst`) took placement, tree,
global and detailed route from a clean clone of commit e0451f7 at 12
threads (`make final`), and the post-route ECO, hold pass, Vt swap, finish
and sign-off from the flow of commit bdb8cd8 in the same build folder. Its
first sign-off (Vt swap of commit ae9d27d) failed only `slack`, by 0.18 ps
at SS on one scan input path. The second (Vt swap with a 15 ps setup
margin, commit bdb8cd8) passed. Three flow changes came from this run:

- The ECO's route stopped three times on pins without access point, each
  time on the next scan pin of one cluster. A listed net is now torn up
  with the small nets of the cells within 1 um (commit 67f44f2), and
  `make eco-repair` goes on from a stopped ECO (commit ba47a31). The
  fourth route converged (1,833, 66, 32, 0 markers).
- After the ECO, setup at SS was -76.2 ps in the flow's report (bank
  command paths from the arbiter). The Vt swap now swaps the cells on the
  worst path of each setup miss to SLVT (160 cells; SS setup +19.7 ps in
  the flow, SLVT share 4.31%).
- A slow pin driven by a port stopped the Vt swap with an error; it is
  now reported and left (the clock port's input transition).

Run a0-eco-7 (record `runs/a0_eco_7.rst`, commit 0bf1c26), signed off
before on run a0-route-4's database, stays in the table below where its
figures differ. Its build folder was lost with the machine.

Run a0-balance-1 (record `runs/a0_balance_1.rst`) took the new tree
balance of commit fb119ef through the tree and global route on run
a0-rebuild-1's placement: the tree step spreads 38.0 ps at SS on estimated
wires (84.4 ps with the balance that run a0-rebuild-1 routed), with as
many hold cells after global route and overflow 0. It was stopped there
by plan, so the extracted skew of that tree is not known, and `make
signoff` at this commit builds a tree that no routed run has used.

What closed since run a0-route-4:

- Hold (`runs/a0_eco_7.rst`): +5.4 ps at FF, +7.2 ps at TT, +12.4 ps at
  SS, both modes. The ECO's port-register step moved clock leaves that its
  own hold repair had timed on estimates (run a0-eco-6: -8.6 ps at FF); a
  second hold repair on the extraction of the ECO's routed database added
  42 hold cells and routed them (49, 1, 1, 0 markers).
- The post-route ECO routes (`runs/a0_eco_4.rst`): 768 of the markers that
  stopped it were spacing between the rails and pin vias of the tree's
  root nets, judged by the tree's non-default rule on wires that the flow
  had routed. With that rule taken off before the route, the route went
  631, 41, 14, 0 markers in 35 min. A pin without access point (DRT-1231)
  on an unchanged net still stops the first attempt in most runs; the
  retry tears that net up and routes. `make final` finishes from the
  ECO's database.
- Transition: no pin over 100 ps (worst 93.5 ps at SS; was 14 pins, worst
  122.9 ps); clock-pin slew at TT 47.5 ps against 60 ps (was 118.6 ps).
- Port-register skew: 46.7 ps at SS, 40.9 ps at TT, 38.3 ps at FF against
  50 ps (was 62.6 ps with 385 registers over): the ECO brings groups of
  port registers to their clock's mean by chains of buffers.
- The round-robin wait is a bench check (`test=starvation`, after a
  shader reset): with three collectors and bank 0's pointer just past the
  oldest instruction's collector, that instruction completes 28 cycles
  after acceptance, the bound that the specification's pointer rule gives
  and the Python model's figure for the same stimulus (`--directed
  round-robin-wait`, part of the model's self-test). `make bench-selftest`
  shows the check failing on a bound of 27.

What is open, with its cause, is under Open items; `signoff/pending` is empty.

Figures below name their run and the commit whose files it used.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, shader-trace workload | at least 700 per mille | 828 (Python model: 825) | a0-rebuild-1 sign-off `bench` | met |
| Latency without bank conflicts | at most 7 cycles | 7 | a0-rebuild-1 sign-off `bench` | met |
| Bench, coverage, mutants, gate-level simulation | pass | pass (mutants 13, 15, 29 set aside by rule) | a0-rebuild-1 sign-off | met |
| Equivalence, RTL match, structure, crossings, LVS, routing | pass | pass | a0-rebuild-1 sign-off | met |
| Cells | at most 110,000 planned | 39,777 synthesized (buffers and ties aside); 68,808 placed | a0-rebuild-1 sign-off | met |
| Utilization and aspect | 46%, 1.6:1 | 50.03% routed; 1.600 | a0-rebuild-1 own checks | met |
| Setup, every mode and corner | not negative | +19.7 ps (func, SS); TT +159.3, FF +223.2; shift +4,542.4 at SS; TNS 0 | a0-rebuild-1 sign-off | met |
| Hold, every mode and corner | not negative | +5.1 ps at FF, +7.0 ps at TT, +9.6 ps at SS, both modes | a0-rebuild-1 sign-off | met |
| Clock insertion and skew, every sink | at most 350 ps and 80 ps | 381.4 ps and 156.8 ps at SS (extracted, from the port); run a0-eco-7 327.0 and 103.9 ps; the new balance spreads 38.0 ps on estimates after the tree step | a0-rebuild-1 own check; a0-balance-1 | open |
| Port-register skew (sign-off `clocks`) | within 50 ps of the mean | 38.2 ps at SS, 31.8 ps at TT, 28.6 ps at FF | a0-rebuild-1 sign-off | met |
| SLVT share | at most 35% of cells | 4.31% | a0-rebuild-1 own check | met |
| Hold buffers | under 10% of cell area | 7.4% | a0-rebuild-1 own check | met |
| Maximum transition | 100 ps | 99.96 ps at SS (`clkeco_8/A`), none over | a0-rebuild-1 sign-off | met |
| Clock-net transition, every corner | at most 75 ps | 100.0 ps at SS, 93.4 at TT, 91.0 at FF (`clkeco_8/A`, extracted, own check); clock pins at TT 47.7 ps against sign-off's 60 ps; run a0-eco-7 68.5 ps | a0-rebuild-1 own check and sign-off | open |
| Static IR drop | at most 3% per rail | 2.35% on VDD (16.4 mV), 1.95% on VSS (13.7 mV), at the 28 bump points of each rail | a0-rebuild-1 sign-off | met |
| DRC | clean | no marker beyond the rules that stock blocks break | a0-rebuild-1 sign-off | met |
| Scan | 32 chains, none mixing clocks | 32 chains shift in simulation | a0-rebuild-1 own check | met |
| Control outputs after reset | never unknown | none unknown (four-state simulation) | a0-rebuild-1 own check | met |
| B0 ECO allowance | at most 4% of A0's instances | 0.112% estimated on run a0-rebuild-1 (0 hold endpoints, 665 slow data nets); B0's repair on its first final database added 532 instances before its route | a0-rebuild-1 own check; doc/eco_b0.rst | met as an estimate |

Sign-off's `electrical` check holds clock pins to 100 ps, as its report
shows (`limit 0.100000` on `clkbuf_*` pins), not to the SDC's
`-clock_path` 75 ps; the 75 ps figure is the project's own clock-tree
check. Power at sign-off was 128.9 mW. The A0 hand-off views of run
a0-rebuild-1 (`make handoff REV=a0`) were built and read back: 11 of 11
checks passed.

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
A0 ECO's route, which now converges. **B0 has not been routed,
finished or signed off**, and its hand-off views are not built. On run
a0-eco-7's final database, `make b0` (run b0-route-1, with the B0 step of
commit ed080c6) resized 645 cells and added 506 (471 transition buffers,
35 hold cells, no shared hold cell), moved none of the 68,381 unchanged
cells (largest move of a changed cell 0.918 um) and changed 2,937 nets;
its detailed route had 11,820 markers after the first iteration (about
12 min) and about 3,177 at 90% of the second when the machine and its
build folder were lost. B0 waits for A0 to be built again. On run a0-eco-5's database, `make b0-repair` (run
b0-preroute-3) legalized with 484 instances added and 643 resized, none of
the unchanged cells moved, largest move 0.918 um (`doc/eco_b0.rst`,
section Repair on run a0-eco-5). On run a0-eco-6's database, `make b0`
stopped in its first hold step: `insert_buffer` at a shared driver failed
with GRT-0703 (no routed segment at the pin position) inside the
incremental global route; the net was not identified. On run a0-eco-5 the
B0 estimate (`make checks`) is 1 hold endpoint and 675 data nets over B0's
75 ps, 0.125% of A0's instances; on run a0-eco-6, 23 and 679, 0.155%.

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

- Clock insertion, skew over every sink and clock-net transition (project's
  check, extracted, SS): 381.4, 156.8 and 100.0 ps on run a0-rebuild-1
  against 350, 80 and 75 ps. The latest sink is a slice 3 bank command
  register (381.4 ps) and the earliest a port register that the ECO's
  port-register step brought forward (224.6 ps); the slow clock pin is
  `clkeco_8/A`, the input of a buffer that the ECO's clock-net repair put
  in, which the Vt swap leaves to the tree. Run a0-eco-7, on run a0-route-4's
  tree from the same scripts at 8 threads, had 327.0, 103.9 and 68.5 ps.
  The balance of commit fb119ef spreads 38.0 ps on estimates after the
  tree step (run a0-balance-1) but has not been routed.
- The ECO's route still stops on pins without access point (DRT-1231), on
  nets it did not change; each retry reruns the repair and costs 33 to 45
  minutes. The neighbour tear-up of commit 67f44f2 got run a0-rebuild-1's
  fourth try through, but it has been used by one run only.
- `make signoff` has not been run as one command from a clean checkout.
  Run a0-rebuild-1 takes its steps from a clean clone of commit e0451f7 at
  12 threads: synthesis to placement took 42 min, the tree 15, global
  route and its repair 109 and the detailed route 163, so the ECO stages,
  the finish, both sign-offs and B0 would bring one `make signoff` to
  about nine hours, more than a working session. The stages after it took
  40 min for the converging ECO try (three failed tries before it, 2.2
  hours), 40 min for the hold pass, 3 min for the Vt swap, 17 min for the
  finish and about 45 min for the sign-off.
- B0 and release 1.0: see B0 ECO below. B0 was started on run
  a0-rebuild-1's first final database and stopped at its detailed route
  (repair: 532 instances added, 632 resized, no unchanged cell moved,
  largest move 1.458 um), because the A0 database changed after the first
  sign-off and the route could not share memory with A0's second
  sign-off.
- The Murphi arbiter model runs with two collectors, not three, in two
  separate runs. The Python model's `--directed round-robin` case checks its
  completion cycle only with two collectors; with three or four it checks
  acceptance and denials.
- Mutant 29 of sign-off's `mutants` check (`rtl/opc_reg_bank.sv` line 31,
  a bank's `enable` held at 1 while in reset) survived once, in a
  function sign-off of commit 61ba04c whose bench had a thirteenth run; in
  the later runs, on the files of commits 16abf92 and fb119ef, sign-off
  set it aside by rule. No bench sequence aims at it yet.
- A fabric reset released for less than four fabric cycles can give a
  `pre_credit` while the port is low again; the specification now forbids
  that pulse, and no bench run applies it.
