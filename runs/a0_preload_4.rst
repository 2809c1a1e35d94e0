Run a0-preload-4
================

Run a0-preload-4 lays out A0 of the RTL of commit a92eb23 again from a clean
build, since the build folder of run a0-preload-3 was lost with its
machine. It ran as ``make place NUM_CORES=12`` and then ``make final
NUM_CORES=12`` in a clone of commit 2b9330c (the post-route passes of that
commit: the clock pass repairs hold itself and the separate hold pass is
gone). Placement, tree and global route came out as on runs a0-preload-1
and -3, figure for figure. Detailed routing was stopped after its first
iteration, for a global-route trial that it could not have finished
before the session's end, and the trial is recorded below. The build
folder was kept to the next session, where the run went on from the
global-route database (``5_1_grt.odb``) with ``make final NUM_CORES=12`` in
the same clone, pulled to commit bb98cb6 (records only since 2b9330c), and
detailed routing ended with no marker (section "Detailed route, resumed").

A first attempt
---------------

The first attempt ran ``make final`` in a clone made while ``make place``
was still synthesising in the main checkout, with the clone's build folder
linked to the same folder. The clone's RTL files were newer than the
synthesised netlist, so the flow's own rules built synthesis and placement
again inside the route stage, with the cell list of the repair stages,
which admits the HB delay cells and SLVT. Its placement report read
56,245 cells and +108.8 ps, against 55,898 and +157.6 ps from ``make
place``. It was stopped after placement. Commit 3de94ec makes every stage
after placement stop when the placed database is missing or older than
its sources (``make placed-current-selftest``, in CI).

Placement, tree and global route
--------------------------------

Times at 12 threads on this session's machine, against run a0-preload-1
and -3 on the last one:

=============================== ============ =====================
Stage                           a0-preload-4 a0-preload-1 / -3
=============================== ============ =====================
Synthesis to placement checks   27.8 min     19.0 min
Tree                            18.3 min     9.8 min (run -3)
Global route and its repair     75.2 min     46.2 min (run -3)
=============================== ============ =====================

CI ran at 3 cores beside the placement and the first 15 minutes of the
tree; the global route ran alone. The figures are the same as before:

- Placement report: setup +157.6 ps, FF hold -34.2 ps before repair,
  55,898 cells, 47.7% utilization; floorplan check 87 of 87. The file
  equals run a0-preload-1's.
- Tree (``4_1_cts.log``): 349.8 ps insertion, 322.7 ps earliest, 27.2 ps
  skew at SS on the flow's estimate, 5,294 hold cells, as run a0-preload-3.
- Global route (``5_1_grt.log``): overflow 0 at 17.20%, 924,316 um;
  841 slew buffers, 35 setup endpoints repaired, 1,251 hold buffers at
  5 ps and 1,961 at 10 ps; last report +7.9 ps hold and -82.2 ps setup on
  the stale wires, as run a0-preload-3.

Where the global-route stage spent its time (``Took`` lines): pin access
4.9 min, the route 6.8, slew repair 10.8, the flow's setup and hold repair
16.8, and the project's step after it 30.3, of which 26.9 min is the hold
repair at 10 ps, on one thread.

The global route put most wire on M3 and almost none on M6 and M7, under
the platform's one adjustment of 0.25 on every layer:

====== ======== ======
Layer  Demand   Usage
====== ======== ======
M2     262,654  21.10%
M3     630,839  38.44%
M4     205,203  16.19%
M5     241,897  16.81%
M6     38,193   3.11%
M7     11,683   0.92%
====== ======== ======

Detailed route, first iteration
-------------------------------

Pin access took 4.9 min and the first iteration 50.2 min (CPU 9 h 15 min,
peak 36.0 GB), ending with 35,264 markers, the count of run a0-preload-3.
Most are end-of-line keep-out and shorts on M2 (``5_2_route.log``)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    241      0    235      0     36      0     70      0
    EOL                  0   2349      0    364      0    134      0     16      0     52      0      0
    Metal Spacing      828    800      0    979      0    133      0    261      0    722      0     26
    Recheck             37   3449      0   2327      0    803      0    158      0     12      0      1
    Short                0   2627     95   1250     17     69     43    208      3   1185      0      0
    eolKeepOut           0  13701      0   1215      0    557      0     66      0    183      0     12

The route was stopped there. Run a0-preload-3 needed three more
iterations to reach 6,352 markers (9,445 and 8,238 after iterations 1 and
2), and on this machine the whole route would have ended after the
session.

Global-route trial
------------------

The trial asked whether the router's time follows its markers, and whether
more even layer use would cut them. On ``5_1_grt.odb`` (after all of the
global-route stage's repair), a scratch session set the global-route
adjustments to 0.6 on M2, 0.5 on M3, 0.35 on M4, 0.25 on M5 and 0.15 on M6
and M7, routed globally again and started the detailed router with the
flow's arguments, at 12 threads (script and logs in the build folder
only). Pin access took 5.6 min and the global route 8.1 min, with overflow
0 and 2.6% more wire (947,950 um):

====== =================== ===================
Layer  Demand, 0.25 each   Demand, trial
====== =================== ===================
M2     262,654             178,084
M3     630,839             477,229
M4     205,203             260,102
M5     241,897             365,663
M6     38,193              71,520
M7     11,683              68,521
====== =================== ===================

The router's first iteration then took 49.4 min (CPU 9 h 3 min, peak
37.0 GB) and ended with 26,755 markers, 24% fewer than 35,264::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    176      0    344      0     63      0     46      0
    EOL                  0   1524      0    100      0    100      0     21      0     27      0      1
    Metal Spacing      791    420      0    394      0    115      0    347      0    528      0     16
    Recheck             21   3286      0   2320      0    895      0    224      0     12      0      0
    Short                0   1063     24    449      5     40     56    275      3    546      0      4
    eolKeepOut           0  11523      0    357      0    412      0     82      0    136      0      9

Shorts fell from 5,497 to 2,465, but the end-of-line keep-out markers on M2
at pin access (11,523) stayed, and the iteration took as long as before: its
time follows the die and the wires it holds, not the markers. The flow
keeps its adjustment of 0.25; the trial does not show that the route as a
whole would end sooner, which only a whole route can show.

The trial's second iteration stood at 40% after 23.0 min (20,709 markers)
when it was stopped for the end of the session; run a0-preload-4's own
second iteration had not been timed on this machine, so there is nothing to
set it against.

Detailed route, resumed
-----------------------

The next session's machine kept the build folder. The flow's route stage
started again from ``5_1_grt.odb`` (the trial's database was apart and not
used), at 12 threads, with nothing else running. Markers and time by
iteration (``5_2_route.log``)::

    iteration        0        1        2      3      4     5
    markers     35,264    9,445    8,238    606     12     0
    minutes       42.9     57.8     44.5   29.4   10.4   0.8

Pin access took 3.7 min and the stage 185.9 min (CPU 32 h 49 min, peak
38.2 GB). The first iteration ended with the same markers as on the
earlier machine, in 42.9 min against 50.2; the second took longest. The
markers by iteration match run a0-depth-1's (35,527, 9,047, 8,446, 606,
30, 0 in 142.4 min on an earlier machine). Wire length 798,705 um (M2
124,213, M3 364,165, M4 144,315, M5 137,030, M6 21,167, M7 7,812) and
772,068 vias.

Post-route ECO
--------------

The ECO (``make eco-repair``, in ``make final``) stopped twice, about two
minutes in, with signal 11 inside OpenSTA while it seeded arrivals from
input delays (``sta::ArrivalVisitor::enqueueRefPinInputDelays``), at its
first timing report. Its session loaded the routed database with the route
stage's SDC, whose input delays name a reference pin (the register nearest
the mean clock arrival when that SDC was written:
``slice[0].u_slice.write_back_data[89]$_DFF_P_/CLK`` for clk_shader), and
then read the constraints again on the extraction, which pick that pin
anew and replace those input delays. Sign-off's SDC helper warns that
OpenSTA crashes some time after such an input delay is replaced. Commit
cfcbc75 loads the routed database in the ECO, the clock pass and the Vt
swap without the stage's SDC, as the B0 ECO already did, so that the
constraints are the only SDC that these sessions read. The third start
passed its first report and went on.

On the extraction of the routed database, before the ECO
(``5_4_eco.txt``)::

    slack slow setup clk_shader WNS     -8.8 ps  TNS      -21.6 ps  failing      4
    slack fast hold  clk_shader WNS     -5.7 ps  TNS      -10.5 ps  failing      2
    slew before the ECO: 17 pins over their limit

The repair put 25 buffers in the clock paths of port registers, split 8
clock nets over 75 ps with 9 buffers (``delaynet_14_clk_shader`` at
179.7 ps, ``clknet_2_0__leaf_clk_shader`` at 172.9 ps and
``clknet_2_2__leaf_clk_shader`` at 169.8 ps among them, as on run
a0-depth-1), inserted 36 buffers on 33 nets for slew, upsized two data
drivers and added 71 hold buffers: 141 cells added and 2 resized, largest
move 0.270 um, no unchanged cell moved. It routed 396 nets (148 of them
torn up around the one net listed for a pin without access point)::

    Markers by iteration    823   37   25   4   2   2   0
    Route                   45.8 min (pin access 4.5, iterations 18.6 and 19.9, the rest under 1 min each), peak 37.8 GB
    Stage time              68.9 min

On the ECO's own extraction after its route::

    slack slow setup clk_shader WNS     -0.1 ps  TNS       -0.1 ps  failing      2
    slack fast hold  clk_shader WNS    -20.3 ps  TNS     -118.2 ps  failing     36
    slew after the ECO: 0 pins over their limit
    port registers after the ECO, clk_shader: 3107 at 318.6 ps mean, -20.8 to +28.1 ps from it

The ECO's hold repair timed the clock nets of its own port and clock steps
on placement estimates, and the routed tree moved those leaves: 36 hold
misses at FF (27 data, 5 scan, 4 SRAM inputs), against 2 before the ECO.
Run a0-depth-1's ECO left none (+2.3 ps), but run a0-eco-6's left three;
the clock pass of commit 2b9330c repairs hold on this extraction for that
reason.

Clock pass with its hold repair
-------------------------------

``make eco-clock`` at commit cfcbc75, its first run since commit 2b9330c
merged the hold pass into it (``5_4_eco_clock.txt``)::

    eco_clock: 1 clock pins over 75 ps before the clock pass
    eco: clknet_eco_2 at 80.2 ps, 1 slow loads 37.0 um away behind clkfix_0
    window: pass 0, 11901 sinks, latest 345.5 ps (slice[3].u_slice.bank[0].u_bank.u_sram.u_macro/clk), earliest 268.8 ps (slice[3].u_slice.write_back_data[66]$_DFF_P_/CLK), spread 76.7 ps
    window: slice[3].u_slice.bank[0].u_bank.u_sram.u_macro/clk at 345.5 ps; clkfix_0 moved from clknet_eco_2 to clknet_sram_12_0, ahead of clkeco_2
    window: clkeco_2 drives nothing now, removed
    window: pass 1, 11901 sinks, latest 340.7 ps (slice[1].u_slice.collector[0].source[1].slot[85]$_DFF_P_/CLK), earliest 270.7 ps (slice[3].u_slice.operand[164]$_DFF_P_/CLK), spread 69.9 ps
    window: 6 buffers added, 6 kept
    eco_clock: 7 cells added, 0 resized and 14 nets changed by the clock steps
    [INFO RSZ-0046] Found 106 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 81 hold buffers.
    eco_clock: 88 cells added, 0 resized and 175 nets changed by the clock pass with its hold repair

The window step's six BUFx2 on slice 3's write-back leaves brought the
earliest sinks up, and with them three scan hold misses at SS (9 scan and
27 data at FF) before the hold repair, which took them all on. No
unchanged cell moved.

The route of its 175 changed nets::

    Markers by iteration    216   11   5   0
    Route                   47.5 min, peak 38.4 GB
    Stage time              57.3 min

On the pass's own extraction after its route::

    slack slow setup clk_shader WNS     -0.1 ps  TNS       -0.1 ps  failing      2
    slack slow hold  clk_shader WNS     11.6 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS    -15.3 ps  TNS      -19.4 ps  failing      2
    eco_clock: 0 clock pins over 75 ps after the clock pass
    window: after the clock pass, 11901 sinks, latest 340.9 ps (slice[1].u_slice.collector[0].source[1].slot[85]$_DFF_P_/CLK), earliest 269.1 ps (slice[3].u_slice.write_back_data[73]$_DFF_P_/CLK), spread 71.8 ps

The hold repair had ended at +5.0 ps on its own view, in which its new
nets and the window step's were placement estimates; once routed, two SRAM
inputs at FF stayed at -15.3 ps (TNS -19.4 ps), against four SRAM misses
before the pass. Their paths were not read in this session. A merged pass
leaves no later hold repair on routed wires, so these two need a further
round before sign-off.

Vt swap
-------

``make eco-vt`` (2.2 min) swapped two slow drivers and 55 cells on the
worst paths of the setup misses at SS to SLVT, and kept 2 for hold slack
under 20 ps (``5_5_eco_vt.txt``)::

    slack slow setup clk_shader WNS     23.6 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS    -15.3 ps  TNS      -19.4 ps  failing      2
    eco_vt: 0 pins over their limit after the Vt swap

The finish (``make finish``) started at 09:35 UTC and was cut off by the
end of the session, so the run has no GDS, layout picture or sign-off yet.

Finish
------

The finish ran after all, in 14.3 min (09:35 to 09:50 UTC), and wrote
``6_final.gds`` and the layout picture (``images/a0_preload_4.png``,
generated by ``scripts/layout_picture.py``). The flow's routed timing in
mode func (``reports/closure.txt``, each corner on its own extraction,
constraints ``func.sdc``)::

    slack slow setup clk_shader WNS     23.6 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS     11.6 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS      1.4 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_fabric WNS     12.4 ps  TNS        0.0 ps  failing      0

So the two SRAM hold misses of the flow's own constraints, which leave
``scan_mode`` free, are not in mode func. In mode shift the same report
reads +4,658.4 ps of setup at SS and +4.7 ps of hold at FF for
``clk_shader``, with no miss. The two paths themselves were not read: no
mode of sign-off has them, and sign-off's ``slack`` below passes.

Sign-off
--------

``signoff run signoff/irwell_opc.toml -j 12 --record`` in the run's clone
at commit b898b85 (39.6 min, 14:32 to 15:12 UTC, beside the project's
checks and B0's first repair): ``SIGNOFF PASS irwell_opc: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record``. A first
start in the clone reported ``lock`` as not applicable, as the clone had
no locked limits beside it; it was stopped at once and started again with
them in place, and ``lock`` passed. From sign-off's report::

    setup/func/SS   +27.1 ps  wb_valid to slice[3].u_slice.u_write_back_gate.u_macro/ENA
    setup/func/TT  +166.3 ps; FF +242.7 ps; shift +4,521.6 ps at SS (clk_fabric)
    hold/func/SS    +11.6 ps  slice[3].u_slice.write_back_data[74] to [69]/SI
    hold/func/TT     +4.7 ps; FF +1.4 ps (same path), and the same in shift
    port_skew       clk_shader 27.2 ps at SS, 22.8 at TT, 21.9 at FF (at most 50)
    slew (clocks)   flop clock pins 36.8 ps at TT (at most 60)
    electrical      worst data pin place39744/A 89.6 ps at SS (at most 100)
    ir              VDD 2.15% (15 mV), VSS 1.62% (11.3 mV)
    power           125.6 mW at TT on the workload run
    figures         synth_cells 44,874, cell area 10,564.8 um2, wire 798,636 um

The worst hold path at every corner is a scan input (``SI``) fed from a
neighbouring flop of the same register: 1.4 ps at FF is the thinnest
margin on the block. B0's 10 ps of hold uncertainty makes its ECO repair
it.

Project's checks
----------------

``make checks SPEF=.../6_final.spef`` on the final database, beside
sign-off: 13 of 14 passed on the first run, and
``b0_eco_instances_pct`` stopped on an empty ``max()``. One scan input
missed hold at FF under B0's constraints by less than 0.005 ps, which
the timing session prints as ``-0.00``; the estimate then gave that
endpoint no need at all. Commit 9b4e6dd gives such a miss 0.01 ps, and
the check run again (12.5 min) passed; the summary over all 14 records::

    scan_shift                       32  32               PASS
    xprop_control                     0  0                PASS
    clock_insertion_ps            340.9  350.0            PASS
    clock_skew_ps                  71.8  80.0             PASS
    clock_transition_ps            74.5  75.0             PASS
    slvt_share_pct                 3.78  35.0             PASS
    hold_buffer_area_pct           8.22  10.0             PASS
    utilization_pct               49.93  [41.0, 51.0]     PASS
    aspect_ratio                    1.6  [1.5, 1.7]       PASS
    b0_eco_instances_pct          0.124  4.0              PASS
    14 passed, 0 failed

Clock insertion at TT and FF is 269.9 and 232.4 ps, skew 64.7 and
63.2 ps. The worst clock pin is an SRAM's clock behind its read gate
(``slice[1].u_slice.bank[3].u_bank.u_read_gate.u_macro/CLK``): 74.5 ps
at SS, 69.7 at TT and 71.1 at FF, 0.5 ps under the 75 ps limit. The B0
estimate counts 4 hold endpoints and 586 data nets over 75 ps under B0's
constraints, for 85 added instances (0.12% of 68,825). The X check read
the synthesized netlist, as Icarus cannot read the RTL
(``opc_lane_slice.sv`` line 63), and found no unknown control output in
555 samples.

Hand-off views
--------------

``make handoff REV=a0`` at commit 9b4e6dd (20.3 min, beside B0's first
route) built every view, and its read-back passed 11 of 11, but the two
mode checks said ``no sign-off run on this database to compare with``:
sign-off had written its report outside ``build/signoff``. With that
report linked in, the read-back (commit 9b4e6dd) gave::

    handoff-check: sdc_func: FAIL read on the netlist with SS parasitics: worst setup +23.63 ps, hold +11.60 ps;
      sign-off's run on this database read +27.07 and +11.60 ps, 3.45 ps apart (limit 2.0 ps)
    handoff-check: 10 passed, 1 failed (sdc_func)

Both read the same path, ``wb_valid`` to the clock gate
``slice[3].u_slice.u_write_back_gate.u_macro/ENA``. Sign-off's effective
SDC at SS counts the port's budget from
``slice[2].u_slice.bank[1].u_bank.command_address[7]``'s clock pin
(323.7 ps); the flat SDC, written with all three corners loaded, from
``slice[3].u_slice.collector[2].source[0].slot[34]``'s (327.1 ps). Commit
4ad9f17 writes the flat SDC from the block at SS alone, as sign-off reads
each corner. Run again there (12.0 min)::

    handoff-check: sdc_func: PASS ... worst setup +27.07 ps, hold +11.60 ps; sign-off's run on this database
      read +27.07 and +11.60 ps, 0.00 ps apart (limit 2.0 ps)
    handoff-check: sdc_shift: PASS ... +4521.58 ps, hold +11.60 ps ... 0.00 ps apart
    handoff-check: liberty_SS: PASS 2332 ports ... setup differs by at most +1.44 ps (opd_src1[503]),
      hold by -1.32 ps (opd_src1[503]), limit 2.0 ps
    handoff-check: liberty_TT: PASS ... +1.35 ps, -1.18 ps
    handoff-check: liberty_FF: PASS ... +1.15 ps, -1.21 ps
    handoff-check: 11 passed, 0 failed
