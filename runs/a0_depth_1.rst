Run a0-depth-1
==============

Run a0-depth-1 takes the clock tree arguments of trial m2
(``runs/a0_trial_tree_depth.rst``, commit 9dbbdaa) through the flow, as
``make final NUM_CORES=12`` in a clean clone of commit 9dbbdaa. The
synthesis, floorplan and placement databases were copied from run
a0-rebuild-1's build (the copy kept by run a0-balance-1), because no input
of those stages differs between commits e0451f7 and 9dbbdaa: the changes
since are the tree, the routed stages and the B0 scripts. Their dates were
set after the clone's, in stage order: the first start re-ran synthesis,
because the clone's files were newer, and was stopped within a minute (the
one file it rewrote, ``1_1_yosys_canonicalize.rtlil``, came out the same).

A second session took the build on from the post-route ECO: the ECO and
its hold pass at commit 3841533, then the clock pass with the new window
step, the Vt swap, the finish, the project's checks and sign-off at commit
3a9d6c7, all at 12 threads in the same build folder. It is the first A0
build whose clock insertion (344.7 ps) and skew (69.5 ps) meet the
specification on the project's check.

.. image:: images/a0_depth_1.png
   :width: 600

Clock tree
----------

The balance's own lines, then the flow's estimate after the tree
(``4_clock_tree.txt``)::

    cts: clknet_2_1__leaf_clk_shader at 81.3 ps, clkbuf_2_1__f_clk_shader upsized to BUFx24_ASAP7_75t_SL
    cts: 1 clock drivers upsized, 0 nets split, worst clock transition 74.9 ps at clknet_2_1__leaf_clk_shader
    cts: pass 0 delayed 33 of 65 clock gates, target 330.1 ps
    cts: pass 1 delayed 1 of 65 clock gates, target 330.1 ps
    cts: pass 2 delayed 0 of 65 clock gates, target 330.1 ps
    clock clk_shader slow sinks 11901  insertion  350.6 ps  earliest  293.8 ps  skew   56.7 ps  SRAMs 18 at 329.5 to 347.0 ps
    clock clk_shader fast sinks 11901  insertion  228.9 ps  earliest  193.6 ps  skew   35.3 ps  SRAMs 18 at 205.0 to 228.9 ps
    clock nets worst transition 74.6 ps at clknet_2_2__leaf_clk_shader (both corners)
    repair: setup added 0 cells, hold added 4202 cells

The figures differ from trial m2's by under 2 ps (12 threads here, 2 in
the trial). A probe of ``5_1_grt.odb`` (late arrivals at SS, the port driven by the
constraints' BUFx4, the flow's placement estimates; the project's check
takes early arrivals for the earliest sink and reads the extraction) reads 334.8 ps at the latest sink and 279.8 ps at the earliest; the nine
sinks under 284 ps are bank command registers of slices 2 and 3, whose
leaves also drive tree buffers, so that the balance leaves them alone, and
seven preload and reset registers stand at 284 ps.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-balance-1 (tree of commit fb119ef)
     - a0-depth-1
   * - Hold cells added by the tree step
     - 4,363
     - 4,202
   * - Overflow and usage
     - 0, 17.10%
     - 0, 17.04%
   * - Wire length
     - 919,402 um
     - 915,495 um
   * - Slew repair after global route
     - 631 buffers on 361 nets
     - 664 buffers on 373 nets
   * - Setup repair, final WNS at SS
     - +0.9 ps (15 endpoints repaired)
     - +6.3 ps (11 endpoints, bank command registers)
   * - Hold repair at 5 ps
     - 659 buffers for 689 endpoints
     - 1,044 buffers for 1,081 endpoints
   * - Hold repair at 10 ps
     - 2,460 buffers for 2,490 endpoints
     - 2,501 buffers for 2,525 endpoints
   * - Global route stage time
     - 84.6 min
     - 70.9 min

The stage's last report, after the legalization of the hold cells, reads
a worst setup slack of -82.4 ps and a worst hold slack of +7.8 ps on the
wires of the global route before it is updated for the moved cells (run
a0-balance-1: -146.0 ps; run a0-rebuild-1: -102.7 ps, whose post-route ECO
then started from -32.5 ps at SS on extracted wires).

Detailed route
--------------

Markers by iteration (``5_2_route.log``), against run a0-rebuild-1's 34,969
at iteration 0::

    35,527   9,047   8,446   606   30   0

Routed in 142.4 min at 12 threads, peak 38.4 GB; wire length 794,643 um,
770,324 vias.

Extracted, before the ECO
-------------------------

The ECO's own report on the extraction of the routed database
(``5_4_eco.txt``)::

    slack slow setup clk_shader WNS     23.2 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS     -7.4 ps  TNS     -112.7 ps  failing     38
    slew before the ECO: 26 pins over their limit
    clkbuf_leaf_0_clk_shader/A            100.00  182.63  -82.63 (VIOLATED)
    ...
    port registers before the ECO, clk_shader: 3107 at 308.6 ps mean, -39.9 to +70.2 ps from it

The 38 hold misses at FF are SRAM inputs, as on earlier runs before the ECO.
Of the 26 pins over their limit, 18 are clock pins on the macro tree's
gate-level nets and the delay buffers behind them (148 to 183 ps).

A probe of the same database with the same extraction (one session at SS,
the port driven by the constraints' BUFx4, as the project's check times
it) reads 360.8 ps of insertion at the latest sink
(``slice[3].u_slice.bank[1].u_bank.command_write``) and 247.9 ps at the
earliest (``u_preload.in_packet``, early arrival): 112.9 ps of skew. Late
arrivals put 99% of the sinks between 268.0 and 355.6 ps. Against the
placement estimate of global route, the extraction reads each sink between
38.2 ps earlier and 36.6 ps later (median 20.8 ps earlier); the 1,010
sinks over 350 ps are almost all in slice 0's three collectors (942), 25 to
37 ps later than estimated. The trace of one of them::

                                          estimate  extracted   slew (ps)
    clkbuf_0_clk_shader/A                     45.9       33.7   114.7 / 82.9
    clkbuf_1_0_0_clk_shader/A                 93.4       75.2
    clkbuf_2_0__f_clk_shader/A               126.9      107.7
    clkbuf_leaf_3_clk_shader/A               175.6      192.4    73.7 / 182.2
    clkdelay_gate_6/A                        206.6      231.2
    ...u_slot_gate.u_macro/CLK               231.8      258.4
    ...slot[46]$_DFF_P_/CLK                  330.8      360.5

``clknet_2_0__leaf_clk_shader`` drives seven gate-cluster buffers from
(139.6, 133.9) um and is routed over 178.7 um: 73.7 ps at its far loads on
the estimate, 182.2 ps extracted. The tree step's own slew repair held these
nets to 75 ps on the estimate (``clknet_2_1__leaf_clk_shader`` at 81.3 ps was
upsized to BUFx24), and the estimate reads such multi-load nets at under
half their extracted slew. Run a0-trial-cts-split had seen the same on a
register leaf (126 ps estimated, 170 extracted).

First session's stop
--------------------

The post-route ECO's repair put 23 buffers in the clock paths of port
registers (four late groups hung higher up the tree, early groups behind
chains), split 10 clock nets over 75 ps with 11 buffers, and added 153
cells in all (largest move of a resized cell 0.270 um, no unchanged cell
moved). Its first route stopped on DRT-1231 at
``slice[2].u_slice.collector[1].source[2].slot[90]$_DFF_P_/SE``, as ECO
routes on earlier runs did. Its retry (the listed net and its neighbours
torn up) repaired again and stood at 849 markers after its route's first
iteration when it was stopped, to land that session's work.

Post-route ECO
--------------

The run went on in the next session from the ECO's extraction, in the same
build folder and at 12 threads, with ``make eco-repair`` at commit 3841533
(its flow files are those of commit 9dbbdaa, apart from clock and ECO code
that the shared clock-buffer procedure of commit 05cc738 reorganized: the
port buffer and the clock-net repair ran from that procedure here for the
first time). The list of nets without access point kept the net of the
first try (``net49448``), so the repair tore up 169 nets around it before
the route.

The repair was the same as in the stopped try: 23 buffers in the clock
paths of port registers, 11 buffers on 10 clock nets over 75 ps (among them
``clknet_2_0__leaf_clk_shader`` at 182.6 ps and
``clknet_2_2__leaf_clk_shader`` at 165.6 ps, each split halfway to its slow
loads), two slow data drivers upsized, 153 cells added, largest move
0.270 um, no unchanged cell moved. The route converged::

    Markers by iteration    849   36   24   0
    Stage time              62.6 min (repair and legalization included)

On the ECO's own extraction after its route (``5_4_eco.txt``)::

    slack slow setup clk_shader WNS    -25.3 ps  TNS      -25.3 ps  failing      1
    slack fast hold  clk_shader WNS      2.3 ps  TNS        0.0 ps  failing      0
    slew after the ECO: 0 pins over their limit
    port registers after the ECO, clk_shader: 3107 at 321.6 ps mean, -29.9 to +31.8 ps from it

The one setup miss is in the flow's own view only: ``scan_mode`` to
``slice[3].u_slice.slot_select[15]`` (a probe's report at SS reads -22.1 ps
for it in group clk_shader, and -60.3 ps in the path-delay group, with
``max_delay`` 1000). The flow's constraints leave ``scan_mode`` free so that
repair sees the shift paths; sign-off's modes hold it constant, so the path
does not exist there. Run a0-rebuild-1's ECO showed the same kind of path.

A probe of the ECO's routed database with its extraction (SS, the port
driven by the constraints' BUFx4, as the project's check times it) reads::

                                   before the ECO   after the ECO
    latest sink (late arrival)          360.8            348.9
    earliest sink (early arrival)       247.9            270.8
    skew, latest late to earliest early 112.9             78.2

The split of the two long gate-level nets brought slices 0 and 3 back to
the others (slice 0's collectors from 358 to 342 ps at the latest), and the
port-register step lifted the preload and reset registers. The latest sink
is now ``slice[1].u_slice.bank[1]``'s SRAM at 348.9 ps: the clock repair
hung it behind ``clkeco_1``, beside the last buffer of its SRAM chain
(``clkbuf_sram_5_0``), 19 ps later than before the ECO (329.7 ps). The
earliest are nine bank command registers of slices 2 and 3 at 270.8 to
272.7 ps (early arrival).

Hold pass
---------

``make eco-hold`` (same commit) added 7 hold cells for the FF misses under
the flow's hold margin (worst +2.3 ps before) and routed their 14 nets: 7,
then 0 markers, 51.1 min, almost all of it the router's set-up of the whole
block. FF hold then read +5.1 ps and SS setup was unchanged.

Clock pass with the window step
-------------------------------

Commits 2b3fd8d and 3a9d6c7 add a window step to the clock pass
(``clock_window_repair`` in ``flow/clock_report.tcl``): on the routed
extraction, a buffer that drives a sink later than 345 ps is hung one
buffer stage higher, and the sinks whose early arrival stands more than
70 ps before the latest move behind a BUFx2 at their centre, pass by pass.
Times are divided by the constraints' derates (1.05 late, 0.95 early), so
that they are the project's check's. Before the run, the step was tried on
the ECO's database in a scratch session without a route, and on the
extraction before the ECO, where thousands of sinks stood under the floor
and BUFx2 on groups of 20 registers took the latest sink from 360.8 to
375.4 ps; the step now upsizes or removes a buffer that takes its sinks to
within 5 ps of the cap.

``make eco-clock`` at commit 3a9d6c7 (``5_4_eco_clock.txt``)::

    eco_clock: 0 clock pins over 75 ps before the clock pass
    window: pass 0, 11901 sinks, latest 348.9 ps (slice[1].u_slice.bank[1].u_bank.u_sram.u_macro/clk), earliest 270.8 ps (slice[2].u_slice.bank[0].u_bank.command_address[0]$_DFF_P_/CLK), spread 78.2 ps
    window: slice[1].u_slice.bank[1].u_bank.u_sram.u_macro/clk at 348.9 ps; clkeco_1 moved from clknet_sram_5_0 to clknet_leaf_231_clk_shader_regs, ahead of clkbuf_sram_5_0
    window: clkbuf_sram_5_0 drives nothing now, removed
    window: pass 0, after the late moves, 11901 sinks, latest 344.7 ps (u_uniform.bank[1].u_sram.u_macro/clk), earliest 270.3 ps (slice[2].u_slice.bank[0].u_bank.command_address[0]$_DFF_P_/CLK), spread 74.4 ps
    window: 4 sinks of clknet_leaf_231_clk_shader_regs behind clkfixw_0
    window: 5 sinks of clknet_leaf_216_clk_shader_regs behind clkfixw_1
    window: pass 1, 11901 sinks, latest 344.7 ps (u_uniform.bank[1].u_sram.u_macro/clk), earliest 275.3 ps (u_arbiter.bank_route_delay[7]$_SDFF_PN0_/CLK), spread 69.5 ps
    eco_clock: 2 cells added, 0 resized and 4 nets changed by the clock pass
    ...
    slack slow setup clk_shader WNS    -22.1 ps  TNS      -22.1 ps  failing      1
    slack fast hold  clk_shader WNS      5.1 ps  TNS        0.0 ps  failing      0
    eco_clock: 0 clock pins over 75 ps after the clock pass
    window: after the clock pass, 11901 sinks, latest 344.7 ps (u_uniform.bank[1].u_sram.u_macro/clk), earliest 275.3 ps (u_arbiter.bank_route_delay[7]$_SDFF_PN0_/CLK), spread 69.5 ps

The last line is read on the pass's own extraction after its route (15,
then 0 markers; 58.5 min). The hold repair after the window step added
nothing.

Vt swap and finish
------------------

``make eco-vt`` (4 min) swapped one slow driver and 23 cells on the worst
path of the flow-only ``scan_mode`` miss to SLVT; ``make finish`` took
23.9 min. The flow's routed timing (``reports/closure.txt``, each corner's
own extraction)::

    slack in mode func
    slack slow setup clk_shader WNS     37.7 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS     18.9 ps  TNS        0.0 ps  failing      0
    slack fast setup clk_shader WNS    284.4 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS      5.8 ps  TNS        0.0 ps  failing      0
    clock clk_shader slow sinks 11901  insertion  362.0 ps  earliest  295.1 ps  skew   66.9 ps  SRAMs 18 at 318.0 to 362.0 ps
    slack in mode shift
    slack fast hold  clk_shader WNS      6.5 ps  TNS        0.0 ps  failing      0

(The flow's clock lines are late arrivals with the constraints' 1.05
derate; 362.0 ps is 344.8 ps without it.)

Project's checks
----------------

``make checks`` on ``6_final.odb`` with ``6_final.spef`` (the finish's
extraction)::

    clock_insertion_ps: clk_shader  slow    11883     18      344.7     275.3   69.5
    clock_insertion_ps: PASS 344.7 (limit 350.0)
    clock_skew_ps: PASS 69.5 (limit 80.0)
    clock_transition_ps: PASS 70.0 (limit 75.0)
    slvt_share_pct: PASS 3.84 (limit 35.0)
    hold_buffer_area_pct: PASS 7.54 (limit 10.0)
    utilization_pct: PASS 49.83 (limit [41.0, 51.0])
    aspect_ratio: PASS 1.6 (limit [1.5, 1.7])
    outline_um: PASS [336.528, 211.95, 332.208, 207.63]
    scan_shift: PASS 32 (limit 32)
    xprop_control: PASS 0 (limit 0)

This is the first A0 build whose clock insertion and skew meet the
specification on the project's check (run a0-port-2: 427.4 and 151.3 ps).
The worst clock pin is the SRAM of ``slice[1].u_slice.bank[1]`` at 70.0 ps
at SS, 65.7 at TT and 63.5 at FF, on the net that the window step moved.

Sign-off
--------

``signoff run signoff/irwell_opc.toml -j 8 --record --out
build/signoff/a0-depth-1`` in the run's clone at commit 3a9d6c7, beside the
project's checks (54.0 min)::

    PASS  slack        36 of 36 items passed, 486 s
    PASS  clocks       16 of 16 items passed, 1943 s
    PASS  ir           2 of 2 items passed, 2166 s
    PASS  drc          3 of 3 items passed, 3222 s
    SIGNOFF PASS irwell_opc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run a0-port-2 (signed-off A0 before)
     - Run a0-depth-1
   * - Setup, func, SS / TT / FF
     - +19.7 / +158.4 / +221.7 ps
     - +37.7 / +219.4 / +283.6 ps (SS: ``u_arbiter.write_back_address[1]``
       to ``slice[3].u_slice.bank[1].u_bank.command_address[2]``)
   * - Hold, SS / TT / FF (both modes)
     - +15.4 / +9.7 / +5.2 ps
     - +18.9 / +11.3 / +5.8 ps
   * - Port-register skew at SS (``clocks``, from the mean)
     - 39.3 ps
     - 20.3 ps (TT 17.2, FF 15.5)
   * - Flop clock pins at TT (``clocks``, at most 60 ps)
     - 47.7 ps
     - 44.8 ps
   * - Worst data pin (``electrical``, at most 100 ps)
     - 99.3 ps
     - 91.0 ps (``u_uniform.route_delay[33]/D``, SS)
   * - Static IR drop, VDD / VSS
     - 2.35% / 1.95%
     - 1.99% (13.9 mV) / 1.60% (11.2 mV)
   * - Power at TT, workload
     - 128.9 mW
     - 125.5 mW
   * - Cell area, wire length
     - 10,636.5 um2, 814,067 um
     - 10,497.3 um2, 794,468 um
   * - Clock insertion and skew (project's check, SS, extracted)
     - 427.4 ps, 151.3 ps
     - 344.7 ps, 69.5 ps

Run times at 12 threads (this session): ECO 62.6 min, hold pass 51.1,
clock pass 58.5, Vt swap 3.8, finish 23.9, sign-off 54.0 at 8 jobs beside
the project's checks (18.4). A session at 3 threads that loaded the ECO's
database and read the constraints after the extraction stopped twice with
``ORD-2018`` in the arrival search (``enqueueRefPinInputDelays``, the
constraints' reference-pin input delays); the same script at 12 threads
ran. It was a scratch probe, not a stage of the flow, and was not traced
further.

What is left
------------

- B0 has not been built on this A0: the signed-off B0 (run b0-fix-2) is
  built on run a0-port-2. ``make b0`` on this build is the next run.
- The insertion margin is 5.3 ps and the skew margin 10.5 ps. The window
  step works on the extraction after the ECO, so a later change to the
  tree or the routes is judged there again.
- The window step's late move hangs a buffer one stage higher and can only
  skip buffers of a chain; a latest sink that is late for its wires alone
  stays late, and the step reports it.

Hand-off views
--------------

``make handoff REV=a0`` in the run's clone (27.7 min, extracting each corner
afresh, as the sign-off report lay in its own folder)::

    handoff-check: sdc_func: PASS read on the netlist with SS parasitics: worst setup +37.69 ps, hold +18.95 ps; sign-off's run on this database read +37.69 and +18.95 ps, 0.00 ps apart (limit 2.0 ps) (83 s)
    handoff-check: liberty_SS: PASS 2332 ports timed through the view against the block: setup differs by at most +1.65 ps (opd_src0[183]), hold by -1.50 ps (opd_src0[183]), limit 2.0 ps (81 s)
    handoff-check: 11 passed, 0 failed

Release sign-off
----------------

``signoff run signoff/irwell_opc.toml -j 12 --release --out
build/signoff/a0-depth-1-release`` on the same database, in the run's
clone at commit fa8b4e8 (whose ``runs/signoff.csv`` holds this run's
figures), 33.5 min::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irwell_opc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
