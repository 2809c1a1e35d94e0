# Irwell-OPC

Irwell-OPC is the operand delivery partition of a mobile GPU shader core. It
takes one decoded warp instruction per cycle from the issue stage, reads up to
three 512-bit source operands from a 64 KB register file in sixteen
`fakeram_256x128` macros or from a uniform store in two `fakeram_256x64`
macros, and drives them to the sixteen execution lanes on three 512-bit
buses. It is one flat block, `irwell_opc`, on ASAP7 at 1.0 GHz at the SS
corner, with operand collectors, a bank arbiter, read and dispatch crossbars
and a preload stream on an 800 MHz fabric clock.

![Layout of run a0-preload-4, the signed-off A0 of the current RTL (commit a92eb23)](runs/images/a0_preload_4.png)

The documents are in `doc/`: the specification (the plan, with floorplan and
clocking), the interface (every port, register and ordering rule), the
design review table and the models.

## Status

**A0 of the current RTL (commit a92eb23) is signed off: run a0-preload-4
gives `SIGNOFF PASS` for `irwell_opc` (28 checks, at commit b898b85;
figures in `runs/signoff.csv`), and the project's own checks pass, 14 of
14 (the B0 estimate at commit 9b4e6dd): clock insertion 340.9 ps and skew
71.8 ps over every sink at SS on the extraction, against 350 and 80 ps.**
Its hand-off views: see "A0 hand-off views" below.

**B0 of the current RTL is signed off: run b0-preload-1, built on run
a0-preload-4's final database by `make b0` at 12 threads, gives `SIGNOFF
PASS` for `irwell_opc_b0` (29 checks, at commit 4ad9f17), and `make
b0-checks` passes: 1,638 instances added (2.38% of A0's 68,825), largest
move 1.728 um.** Its hand-off views have not been built. Release 1.0 is not made: `make signoff` has not been run as one command
from a clean checkout.

Commit a92eb23 changed the preload parser: it pops no beat in the cycle
before the shader reset takes hold, so that a fabric reset inside a shader
reset can no longer drop a uniform write whose credit has been returned.
Its layout took four runs (records in `runs/`): run a0-preload-1 placed it
and was stopped at detailed route for its clock tree (367.4 ps of insertion
and 95.5 ps of skew at SS on the flow's estimate); runs a0-preload-2 and -3
built the tree again on that placement, and -3's build folder was lost with
its machine during detailed route. Run a0-preload-4 (record
`runs/a0_preload_4.rst`) laid it out again from a clean build (clone of
commit 2b9330c, 12 threads; placement, tree and global route equal runs
a0-preload-1 and -3 figure for figure), and went on over two more sessions
in the same build folder: detailed route ended with no marker after six
iterations (185.9 min), then the post-route ECO, the clock pass with its
hold repair and the Vt swap ran at commit cfcbc75, the finish wrote the GDS,
and sign-off and the project's checks ran at commit b898b85. What closed
the clock targets, on the project's clock measure (SS, the port driven by
the constraints' BUFx4, extracted wires after detailed route):

| Step | Latest sink | Earliest sink | Spread |
|---|---|---|---|
| Tree step (placement estimate, flow's report) | 349.8 ps | 322.7 ps | 27.2 ps |
| After the ECO, before the clock pass's window step | 345.5 ps | 268.8 ps | 76.7 ps |
| After the window step (one buffer hung higher, six window buffers) | 340.7 ps | 270.7 ps | 69.9 ps |
| Final database, project's check | 340.9 ps | 269.1 ps | 71.8 ps |

Figures below name their run. Run a0-preload-4's sign-off ran at commit
b898b85 in the run's build folder (39.6 min at 12 jobs).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, shader-trace workload | at least 700 per mille | 828 (Python model: 825) | a0-preload-4 sign-off `bench` | met |
| Latency without bank conflicts | at most 7 cycles | 7 | a0-preload-4 sign-off `bench` | met |
| Bench, coverage, mutants, gate-level simulation | pass | pass (`gatesim` 24 of 24) | a0-preload-4 sign-off | met |
| Equivalence, RTL match, structure, crossings, LVS, routing | pass | pass | a0-preload-4 sign-off | met |
| Cells | at most 110,000 planned | 44,874 synthesized (sign-off's count); 68,807 standard cells after the clock pass, taps and fill aside, and 18 macros | a0-preload-4 sign-off and own check | met |
| Utilization and aspect | 46%, 1.6:1 | 49.93% routed; 1.600 | a0-preload-4 own checks | met |
| Setup, every mode and corner | not negative | +27.1 ps (func, SS); TT +166.3, FF +242.7; shift +4,521.6 at SS (`clk_fabric`); TNS 0 | a0-preload-4 sign-off | met |
| Hold, every mode and corner | not negative | +1.4 ps at FF, +4.7 ps at TT, +11.6 ps at SS, both modes | a0-preload-4 sign-off | met |
| Clock insertion and skew, every sink | at most 350 ps and 80 ps | 340.9 ps and 71.8 ps at SS (extracted, from the port with the constraints' BUFx4; TT 269.9 and 64.7, FF 232.4 and 63.2) | a0-preload-4 own check | met |
| Port-register skew (sign-off `clocks`) | within 50 ps of the mean | 27.2 ps at SS, 22.8 ps at TT, 21.9 ps at FF | a0-preload-4 sign-off | met |
| SLVT share | at most 35% of cells | 3.78% | a0-preload-4 own check | met |
| Hold buffers | under 10% of cell area | 8.22% | a0-preload-4 own check | met |
| Maximum transition | 100 ps | 89.6 ps at SS (`place39744/A`), none over | a0-preload-4 sign-off | met |
| Clock-net transition, every corner | at most 75 ps | 74.5 ps at SS, 69.7 at TT, 71.1 at FF, none over (extracted, own check; an SRAM clock behind its read gate); flop clock pins at TT 36.8 ps against sign-off's 60 ps | a0-preload-4 own check and sign-off | met |
| Static IR drop | at most 3% per rail | 2.15% on VDD (15.0 mV), 1.62% on VSS (11.3 mV), at the 28 bump points of each rail | a0-preload-4 sign-off | met |
| DRC | clean | no marker beyond the rules that stock blocks break | a0-preload-4 sign-off | met |
| Scan | 32 chains, none mixing clocks | 32 chains shift in simulation | a0-preload-4 own check | met |
| Control outputs after reset | never unknown | none unknown (four-state simulation of the synthesized netlist) | a0-preload-4 own check | met |
| B0 ECO allowance | at most 4% of A0's instances | 85 estimated (0.124% of 68,825) by the own check on run a0-preload-4; B0 not yet built on it | a0-preload-4 own check | estimate met |

Sign-off's `electrical` check holds A0's clock pins to 100 ps, not to the
SDC's `-clock_path` 75 ps; the 75 ps figure is the project's own clock-tree
check. Power at sign-off was 125.6 mW at TT. The thinnest margin on the
block is hold at FF, +1.4 ps, on a scan input fed from a neighbouring flop
of its own register (`slice[3].u_slice.write_back_data[74]` to `[69]/SI`).
The flow's own constraints, which leave `scan_mode` free, read two SRAM
inputs at -15.3 ps of hold at FF; no mode of sign-off has those paths, and
they were not read further.

### A0 hand-off views

`make handoff REV=a0` on run a0-preload-4's final database, at commit
4ad9f17 (12.0 min), built the views and read them back: 11 of 11 checks
pass. The flat SDC on the netlist reads +27.07 ps of setup and +11.60 ps
of hold at SS in mode func, 0.00 ps from sign-off; Liberty at SS, TT and
FF times the 2,332 ports within 1.44 ps of the block. At commit 9b4e6dd,
whose flat SDC was written with all three corners loaded, the same check
failed on `sdc_func`: its port budget for `wb_valid` counted from another
register than sign-off's, and setup read 3.45 ps under sign-off's (limit
2 ps). Commit 4ad9f17 writes the SDC from the block at SS alone.

### Earlier signed-off layouts, of the RTL before commit a92eb23

Run a0-depth-1 (record `runs/a0_depth_1.rst`, commit 3a9d6c7) was the
signed-off A0 of the RTL before commit a92eb23 (`SIGNOFF PASS`, 28 checks;
`--release` 29 at commit fa8b4e8): setup +37.7 ps at SS, hold +5.8 ps at
FF, clock insertion 344.7 ps and skew 69.5 ps at SS. Run a0-port-2 (record
`runs/a0_port_2.rst`, `SIGNOFF PASS` at commit 44b8e86) is the A0 that the
signed-off B0, run b0-fix-2, stands on; its clock insertion and skew fail
the project's check (427.4 and 151.3 ps). Neither is the current design.

`.ci/run` passed (12 of 12) on a clean clone of commit 4ad9f17 with 3
cores and an empty HOME in 52.9 min, beside B0's detailed route at 12
threads.

## RTL

The RTL last changed at commit a92eb23, for a failing test: the preload
parser pops only while the pipeline synchronizer's second and third flops
are both released, so every popped uniform beat has its write granted in
the next cycle. Before it, the RTL had been frozen at commit 027b396, and
every layout run up to run a0-depth-1 is of that RTL. Later RTL changes need
a reason from a report, a review or a failing test.

### Verification of the current RTL

| Check | Command | Result | Commit |
|---|---|---|---|
| Bench, twelve runs | `make bench` | 12 of 12 pass in 0.5 s, with the fabric reset swept across a credited beat's pop (run `reset_fabric`) and a shader reset in scan capture (run `reset_shader`); on a parser with its request hold path removed by hand, run `reset_shader` fails in scan mode trial 7 | 1e7ff28 |
| Function sign-off | `signoff run signoff/irwell_opc.toml --only lock,design,bench,coverage,mutants` | `lock`, `design`, `bench`, `coverage` and `mutants` pass; throughput 828 per mille, latency 7 cycles; 30 of 30 and 20 of 20 control mutants caught (three more set aside by rule and redrawn); the same checks pass in CI at 1e7ff28 | ddb7229 |
| Murphi models | `make model` | no error found: preload link 2,166,146 states (34 s), arbiter slots 2,085,872 (106 s), arbiter wait 401,280 (19 s) | 01651bb |
| Bad inputs of the models | `make model-selftest` | all nine Murphi edits fail with their own messages, among them a pop in the cycle before the pipeline reset (`popped uniform write lost to the configuration reset`) | 01651bb |
| Fabric reset inside a shader reset, on the parser before the change | `make bench-reset-selftest` | run `reset_fabric` fails in the boundary trial of every phase (`constant 776 is 2e573350 in lane 0 of opd_src0, the credited packet wrote dbfdb28b`) | e2f772b |

Sign-off's gate-level simulation (24 of 24), equivalence, RTL match and
every layout check of the current RTL passed on run a0-preload-4 (commit
b898b85); see "Status".

The specification's 46% utilization and 1.6:1 aspect give this outline, from
6,949.1 um2 of synthesized cells, 910.7 um2 for the scan flops and
23,876.2 um2 of macros at the freeze of commit 027b396 (the floorplan holds
it as numbers):

| | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 336.528 | 211.950 | 71,327.1 |
| Core | 332.208 | 207.630 | 68,976.3 |

## B0 ECO

The B0 revision raises hold uncertainty to 10 ps and lowers the transition
limit to 75 ps, by an ECO on A0's routed database (`make b0`, described in
`doc/eco_b0.rst`): repair and route of the changed nets, then a second and
a third repair round, each on the last routed extraction, then A0's Vt
swap on the third round's extraction with B0's constraints and a 75 ps
limit, then the final steps. **Run b0-preload-1 gives `SIGNOFF PASS` for B0 of the current RTL (29 checks, at commit 4ad9f17), built on run a0-preload-4's final database, the signed-off A0 whose clock tree meets the specification.** Its
figures are in `runs/signoff.csv` under `irwell_opc_b0`. The signed-off B0
before it, run b0-fix-2 (`SIGNOFF PASS`, 29 checks, commit 973d2e4; hand-off
views 11 of 11), is of the RTL before commit a92eb23 and stands on run
a0-port-2, whose clock tree misses the insertion and skew targets.
Hand-off views of run b0-preload-1 (`make handoff REV=b0`) have not been
built. The B0
scripts are as run b0-fix-2 used them, apart from procedures that they
share with A0's ECO: the order in which routed stages read extraction and
constraints (commit 4567ad9) and the shared clock-buffer procedure (commit
05cc738).

Run b0-fix-2 (record `runs/b0_fix_2.rst`, on run a0-port-2's final
database, 12 threads) took run b0-fix-1's first round as it was, and ran
the later rounds with commits e3e5f6b to f52696d:

- Later rounds bound every move from A0's places, read from A0's final
  database (run b0-fix-1 bounded them from the first round's places and
  left `wire54876` 2.484 um from A0's; it now goes back to its old size).
- The drivers of the nets that a round makes or rewires are upsized until
  those nets are 20 ps under the limit on their placement estimates. On
  run b0-fix-1 a second-round BUFx2 drove `net61443` at 56.5 ps on the
  estimate and 93.8 ps routed (10 of its 13.6 fF were coupling); over the
  525 nets of that round's new cells, routed transition was 1.36 times the
  estimate at the 99th percentile.
- A third round runs on the second round's extraction and routes what is
  left: 6 slow drivers and 4 nets that the second round's route had put
  beside clock nets.
- After DRT-1231 a macro counts by its pin, not its outline: the second
  round's retry tore up 44 nets, not 1,098 (its first route still stopped
  on the same SRAM-fed register pin).
- Routes: second round 2,692 to 0 markers in 43.2 min (39.8 GB), after one
  retry; third round 708 to 0 in 39.4 min (38.6 GB).

| B0 figure (run b0-preload-1) | Target | Measured | By | State |
|---|---|---|---|---|
| Setup, `func` | not negative at SS with OCV | +20.9 ps at SS, +164.6 TT, +242.2 FF; TNS 0 | sign-off `slack` (+20.9 at SS, `u_preload.policy` to a bank command register) | met |
| Setup, `shift` | not negative | +4,522.0 ps at SS, +4,649.0 TT, +4,720.8 FF | own B0 check | met |
| Hold, 10 ps uncertainty | not negative | `func` +11.7, +7.6, +4.5 ps; `shift` +15.9, +8.9, +5.1 ps (SS, TT, FF own check); sign-off +4.5 ps at FF in both modes | own B0 check; sign-off `slack` | met |
| Data-pin transition | at most 75 ps | none over at any corner | own B0 check; sign-off `electrical` | met |
| Clock-net transition | at most 75 ps | 74.6 ps at SS, 69.8 TT, 71.2 FF, none over (an SRAM clock behind its read gate, also sign-off's worst pin) | own B0 check; sign-off `electrical` | met |
| Instances added | at most 4% of A0's | 1,638 (2.38% of 68,825 standard cells and macros) | own B0 check | met |
| Largest move of an A0 cell | at most 2 um | 1.728 um (`place37656`, a first-round resize) | own B0 check | met |
| Static IR drop | at most 3% a rail | 2.15% on VDD (15.1 mV), 1.62% on VSS (11.3 mV); power 125.8 mW at TT | B0 sign-off | met |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` at commit 4ad9f17, 29 checks: `clocks` flop clock pins 38.7 ps at TT (at most 60), port skew 28.0 ps at SS; `frozen` 0 changes to ports, pins, pin order, outline, clock tree and logic; `equiv`, `rtl`, `drc`, `lvs`, `gatesim` | B0 sign-off | met |

| B0 figure (run b0-fix-2) | Target | Measured | By | State |
|---|---|---|---|---|
| Setup, `func` | not negative at SS with OCV | +16.7 ps at SS, +160.0 TT, +222.9 FF; TNS 0 | own B0 check; sign-off `slack` | met |
| Setup, `shift` | not negative | +4,541.0 ps at SS, +4,661.8 TT, +4,729.9 FF | own B0 check | met |
| Hold, 10 ps uncertainty | not negative | `func` +15.3, +9.5, +5.0 ps; `shift` +21.6, +12.1, +5.1 ps (SS, TT, FF) | own B0 check; sign-off `slack` | met |
| Data-pin transition | at most 75 ps | none over at any corner | own B0 check; sign-off `electrical` | met |
| Clock-net transition | at most 75 ps | 67.1 ps at SS, 61.9 TT, 61.7 FF, none over | own B0 check | met |
| Instances added | at most 4% of A0's | 1,899 (2.76% of 68,835 standard cells and macros) | own B0 check | met |
| Largest move of an A0 cell | at most 2 um | 1.458 um (`place47074`, a first-round move) | own B0 check | met |
| SLVT share | at most 35% | 4.96% of cells | own check | met |
| Hold buffers | under 10% of cell area | 7.64% | own check | met |
| Static IR drop | at most 3% a rail | 2.34% on VDD (16.4 mV), 1.96% on VSS (13.7 mV); power 129.1 mW | B0 sign-off | met |
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` at commit 973d2e4, 29 checks: `slack` setup +16.7 ps at SS and hold +5.0 ps at FF; `electrical` worst data pin `place49615/A` 73.5 ps at SS; `clocks` flop clock pins 52.4 ps at TT (at most 60), port skew 38.2 ps at SS; `frozen` 0 changes to ports, pins, pin order, outline, clock tree and logic; `equiv`, `rtl`, `drc`, `lvs` | B0 sign-off | met |

The Vt stage's own timing showed one hold miss of -0.4 ps at FF on an input
port path (`wb_data[324]` to `slice[2].u_slice.write_back_data[68]`),
where the B0 check and sign-off read +5.0 ps at worst. The stage read its
constraints before its extraction, so sign-off's SDC helper picked the
register clock pin that the port budgets count from on arrivals without
wires. Commit 4567ad9 reads the extraction first in every routed stage; the
Vt stage run again so on run b0-fix-2's third round read +5.0 ps at FF and
made the same swaps (record `runs/b0_fix_2.rst`). A fourth round added for
the miss (commit 8154a37) had been stopped before its route and taken out
again (commit b756baa).

Run b0-fix-1 (record `runs/b0_fix_1.rst`, commit 44b8e86) came before,
with the second round alone: 1,872 instances added, 2 data pins over
75 ps at SS on one net of the second round, and `wire54876` 2.484 um from
its A0 place; its sign-off failed on `electrical` alone.

Run b0-route-3 (record `runs/b0_route_3.rst`, on run a0-clock-1) and run
b0-route-2 (record `runs/b0_route_2.rst`, on run a0-rebuild-1) came
before: the first round alone, with 5 ps and 2 ps margins, left 15 and 102
data pins over 75 ps at SS. Run b0-route-3's sign-off failed on the port
net (fixed in A0 since), on those pins and on a flop clock pin at 60.7 ps
at TT that an ECO net 36 nm away coupled 3.69 fF onto; its drop, measured
later with the corrected bump points, was 2.34% on VDD and 1.96% on VSS.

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
| `make bench-reset-selftest` | shows run `reset_fabric` failing on a parser that pops in the cycle before the pipeline reset (the edit in `tests/cases/bench_pop_before_reset.sed`) |
| `make model` | runs both Murphi models (outside CI) |
| `make synth floorplan place` | runs the flow through detailed placement in `build/flow/` |
| `make ci-place` | runs the flow through global placement with its checks |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | runs `signoff --early` on the placed database |
| `make cts route final` | continues the flow to GDS; `final` runs the post-route ECO (`make eco`, which ends with `make eco-clock` and `make eco-vt`) and finishes from its database (`make finish`), and writes the routed timing in both modes and the layout picture to `build/flow/reports/` |
| `make placed-current-selftest` | shows that the later stages (`cts`, `grt`, `route`, `eco`, `final`, `cts-trial`) stop on a placed database that is missing or older than an RTL file, and go on when it is current; without that stop, the flow's own rules would build synthesis and placement again inside them with the repair stages' cell list |
| `make grt` | continues the flow through the clock tree, global route and the repair after it, to judge a change before detailed routing |
| `make cts-trial CTS_TRIAL=NAME CTS_TRIAL_ARGS='...'` | builds a clock tree on the placed database with other tree arguments and reports insertion and skew |
| `make checks SPEF=...` | the project's own checks on the latest database (scan shift, X after reset, clock tree, SLVT, hold buffers, outline, B0 ECO estimate); give the routed SPEF to time extracted wires |
| `make eco` | on the extracted wires of the routed database: brings groups of port registers to their clock's mean arrival, repairs clock nets over 75 ps, slew and hold, places the edits with no unchanged cell moved and routes them, into `5_4_eco.odb`; routes again up to three times while the router stops on pins without access point, keeping each attempt's log |
| `make eco-repair` | the ECO's repair and route alone, keeping the nets that earlier tries listed for pins without access point; a listed net is torn up with the small nets of the cells, and of the macro pins, within 1 um of it |
| `make eco-clock` | repairs the clock nets still over 75 ps on the extraction of the ECO's routed database (a buffer halfway to the slow loads; for a clock port's net, one buffer halfway to its farthest load), then brings the sinks of `clk_shader` into the window on that extraction (a buffer that drives a sink over 345 ps hung one stage higher; sinks more than 70 ps before the latest behind a BUFx2), then repairs hold on the same parasitics, and routes the changed nets once, into `5_4_eco_clock.odb`, with the same retries; until commit 6fcb313 a separate hold pass (`make eco-hold`) routed before it |
| `make eco-vt` | swaps to SLVT, at the same size and layout, the drivers of data pins still within 5 ps of 100 ps after the clock pass's route (unless their output has under 5 ps of hold slack), and the combinational cells on the worst path of each setup miss under 15 ps at SS, into `5_5_eco_vt.odb` |
| `make finish` | the flow's final report and GDS from `5_5_eco_vt.odb`, and the routed timing and layout picture |
| `make b0` | builds the B0 revision from A0's final database under `build/b0/`: repair and route, then a second and a third repair round, each on the last routed extraction (moves bounded from A0's places; the drivers of a round's own nets upsized to 20 ps under the limit on their estimates; nets that coupled more than 1 fF more onto a clock net routed again at twice the spacing; a round with nothing to change writes its database again), then the Vt swap at 75 ps on the third round's extraction, then the final steps |
| `make coupling-selftest` | shows that the coupling list names a net whose coupling onto a clock net grew by 2 fF, and fails on a SPEF without nets |
| `make b0-checks` | the B0 figures that sign-off does not measure (instances added, largest move, clock-net transition at SS, TT and FF) |
| `make handoff` | writes and reads back GDS, netlist, LEF abstract, Liberty at SS, TT and FF, SPEF and SDC under `build/handoff/` |
| `make signoff` | rebuilds everything from a clean build, runs the whole sign-off and then the project's checks |
| `make ci` | the CI steps, as `.ci/run` calls them |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the model self-test, the flow through
global placement with its checks, `signoff run --early` on that database and
the self-tests of the bench's round-robin wait and fabric-reset phase, of the project's own checks,
of the ECO route retry, of the stale-placement stop and of the B0 coupling list (each is seen to fail on a bad input, kept in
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

- B0 of the current RTL (run b0-preload-1) is signed off, but its hand-off
  views (`make handoff REV=b0`, about 20 min) have not been built, and the
  SLVT share and hold-buffer checks were not run on it. The integration
  notes' figures are still of runs a0-port-2 and b0-fix-2. No ECO or metal
  patch stands for the RTL change: the build folders of the earlier
  layouts were lost with their machine, so the change was laid out by a
  new run.
- B0's own clock-net margin is 0.4 ps: an SRAM clock behind its read gate
  (`slice[1].u_slice.bank[3].u_bank.u_read_gate.u_macro/CLK`) reads
  74.6 ps at SS against 75 ps, on a net of A0's frozen tree.
- A0's hold margin at FF is +1.4 ps at sign-off, on a scan input fed by a
  neighbouring flop of its own register; the flow's constraints, which
  leave `scan_mode` free, read two SRAM inputs at -15.3 ps that no mode of
  sign-off has. Those two paths were not read.
- Machine time: from an empty build, A0 to GDS takes longer than a working
  session. On run a0-preload-4's machines, at 12 threads, synthesis to the
  placement checks took 27.8 min, the tree 18.3, global route 75.2,
  detailed route 185.9 (six iterations), the ECO 68.9, the clock pass with
  its hold repair 57.3 and the Vt swap 2.2; the finish took 23.9 and
  sign-off 54.0 on run a0-depth-1, and B0 adds about three hours. The run
  can go on only where the build folder is kept between sessions.
- The global route puts most wire on M3 (38% usage) and little on M6 and M7
  (3% and 1%). Adjustments rising to 0.6 on M2 cut the first detailed-route
  iteration's markers by 24% but not its time (run a0-preload-4's trial);
  whether the whole route ends sooner was not measured, and the flow keeps
  0.25 on every layer.
- B0 on run a0-depth-1 was never built; B0 will be built on the next A0
  of the current RTL instead. The signed-off B0 (run b0-fix-2) stands on run a0-port-2, whose
  clock tree misses the insertion and skew targets (427.4 and 151.3 ps).
- Clock insertion and skew were met on run a0-depth-1 with 5.3 ps and
  10.5 ps to spare, and only after the post-route ECO and the clock pass's
  window step: the tree step's balance works on placement estimates that
  differ from the extraction by up to 37 ps at a sink, and the macro tree's
  long gate-level nets read over twice their estimated slew once routed. A
  lower slew bound for those nets at the tree step has not been tried. The
  tree step's gate moves, delay take-back and mixed-leaf balance (commits
  a2715be and 682124e) are judged on placement and global-route estimates
  only; no run has routed them to the end yet. The window step's late move
  shifts every buffer that drives a sink over 345 ps, with no transition
  check and no count limit; it moved one buffer on run a0-depth-1.
- B0's rounds repair on estimates for the nets they make, and each route
  leaves a little: run b0-fix-2's second round left 6 slow drivers for the
  third (the third left none after the Vt swap).
- Release 1.0: not made. `make signoff` has not been run as one command
  from a clean checkout (about nine hours for A0, more than a working
  session: synthesis to placement 42 min, tree 15, global route 109,
  detailed route 163, ECO 40 to 180, hold pass 40 (gone since commit
  2b9330c), clock pass 41, Vt swap
  3, finish 18, sign-off 23 at 12 cores; B0 adds about 3 hours: first
  round 60 min, second 55 to 110 with its retry, third 47, Vt and finish
  16). Run a0-depth-1 took 11.4 min for the tree, 70.9 for global route,
  142.4 for detailed route, 62.6 for the ECO, 51.1 for the hold pass (7
  cells), 58.5 for the clock pass, 3.8 for the Vt swap, 23.9 for the
  finish and 54.0 for sign-off at 8 jobs, at 12 threads. Each ECO route
  takes 30 to 45 minutes however few nets it changes. `signoff run
  --release` passed on runs a0-port-2 (29 checks), b0-fix-2 (30) and
  a0-depth-1 (29, at commit fa8b4e8, 33.5 min at 12 jobs). From a clean
  build at 12 threads, runs a0-preload-1 to -3 took 19.0 min from
  synthesis to the placement checks, 6.4 to 9.8 min for the tree and 34.0
  to 51.4 min for global route.
- The ECO's route still stops on pins without access point (DRT-1231), on
  nets it did not change; each retry reruns the repair and costs 33 to 60
  minutes. B0's second round stopped so on runs b0-fix-1 and b0-fix-2 at
  the same register pin, fed by an SRAM; the third round now tears that
  net up from the start. Around a listed net, a macro now counts by its
  pins, not its outline (44 nets torn up instead of 1,098). Run
  a0-depth-1's ECO stopped so on its first try; with that net listed and
  169 nets torn up around it, its next route converged (849, 36, 24, 0
  markers).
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
