# Irwell-OPC

Irwell-OPC is the operand delivery partition of a mobile GPU shader core. It
takes one decoded warp instruction per cycle from the issue stage, reads up to
three 512-bit source operands from a 64 KB register file in sixteen
`fakeram_256x128` macros or from a uniform store in two `fakeram_256x64`
macros, and drives them to the sixteen execution lanes on three 512-bit
buses. It is one flat block, `irwell_opc`, on ASAP7 at 1.0 GHz at the SS
corner, with operand collectors, a bank arbiter, read and dispatch crossbars
and a preload stream on an 800 MHz fabric clock.

![Placement of the A0 trial](runs/images/place_a0_trial.png)

The documents are in `doc/`: the specification (the plan, with floorplan and
clocking), the interface (every port, register and ordering rule), the
design review table and the models.

## Status

**Not signed off.** The RTL, testbench and models are complete, and the
design is placed, clocked and globally routed at full size. Detailed routing,
GDS and the whole sign-off run are open. Each row names the run and commit
of its figure.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Throughput, shader-trace workload | at least 700 per mille | 828 (Python model: 825) | bench `test=workload`, 027b396 | met |
| Latency without bank conflicts | at most 7 cycles | 7 | bench `test=workload`, 027b396 | met |
| Bench, coverage, mutants | pass | pass: lines and branches 100%, mutants 30 of 30 and 20 of 20 | `signoff --only lock,design,bench,coverage,mutants`, 027b396 | met |
| Placed cells (taps and fill aside) | about 55,000 | 55,669 | a0-route-1, c601fc4 | met |
| Utilization and aspect | 46%, 1.6:1 | 46.0% at the floorplan, 47.6% placed; 1.599 | a0-trial-place, c8ad5a9 | met at the floorplan |
| Setup at SS, placed | WNS no worse than -50 ps | +158.6 ps placed, +99.3 ps after the tree | a0-route-1, c601fc4 | met at the flow's estimate |
| Setup at SS with OCV, signed off | met in every mode | not run | | open |
| Hold at SS and FF | met | not run | | open |
| Clock insertion, skew | 350 ps, 80 ps | 446.8 ps and 119.0 ps at SS | a0-route-1, c601fc4 | open |
| SLVT share | at most 35% of cells | 290 SLVT cells at placement | a0-trial-place, c8ad5a9 | open until routed |
| Hold buffers | under 10% of cell area | 4,915 buffers (area share not yet measured on this run) | a0-route-1, c601fc4 | open |
| Maximum transition | 100 ps (A0), 75 ps on clocks | not run | | open |
| Static IR drop | at most 3% per rail | not run | | open |
| DRC, LVS | clean | not run | | open |
| B0 ECO (hold 10 ps, transition 75 ps) | signed off | not started | | open |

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
| `make cts route final` | continues the flow to GDS |
| `make checks` | the project's own checks on the latest database (scan shift, X after reset, clock tree, SLVT, hold buffers, outline) |
| `make signoff` | rebuilds everything from a clean build and runs the whole sign-off |
| `make ci` | the CI steps, as `.ci/run` calls them |

The test command is `make ci`. It runs `signoff run --only
lock,design,bench,coverage,mutants`, the model self-test, the flow through
global placement with its checks, `signoff run --early` on that database and
the self-tests of the project's own checks (each check is seen to fail on a
bad input kept in `tests/cases/`), and ends with a line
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

- Clock insertion (446.8 ps) and skew (119.0 ps) miss 350 ps and 80 ps at SS
  on run a0-route-1.
- Detailed routing, antennas, fill, GDS, DRC, LVS, static IR and the whole
  sign-off run in both modes have not finished on any run.
- RTL freeze is not declared, and the outline is not yet locked.
- The B0 hold and transition ECO has not started.
- The Murphi arbiter model runs with two collectors, not three, in two
  separate runs, and the round-robin wait bound that it found is not yet a
  bench sequence (the bench has its twelve runs).
- A fabric reset released for less than four fabric cycles can give a
  `pre_credit` while the port is low again; the specification now forbids
  that pulse, and no bench run applies it.
