Run a0-rebuild-1
================

Run a0-rebuild-1 builds A0 again from a clean clone of commit e0451f7 with
``make final NUM_CORES=12``, to be followed by the sign-off with
``--record``, the project's checks and B0, the steps that ``make signoff``
takes. Build folder ``build/flow``, 12 threads throughout. The build folder
of run a0-eco-7 was lost, so this is also the first run of every stage, the
post-route ECO and its hold pass included, as one chain from a clean build.
Its files are the latest of the flow that made run a0-eco-7, with one
later change that no finished run had used: the wires of the ECO and of
the hold pass are extracted by one shared procedure (commit e0451f7).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 12 threads
     - Result
   * - Synthesis and floorplan
     - 10 min
     - completed
   * - Placement and its checks
     - 32 min (global placement 11.1 min)
     - checks pass
   * - Clock tree and repair
     - 14.9 min
     - 3,442 hold cells; FF hold -3.1 ps at 14 endpoints left (estimate)
   * - Global route and repair
     - 108.7 min (hold repair at 10 ps: 43 min)
     - overflow 0 at 17.54%; 964 slew buffers on 521 nets, 913 hold
       buffers for 1,587 endpoints; then 79 slew buffers and 2,597 hold
       cells for 2,623 endpoints under 10 ps; worst setup -1.7 ps at SS
       (estimate)
   * - Detailed route
     - 163.3 min (peak 38.6 GB)
     - 0 violations
   * - Fill, then the post-route ECO's extraction
     - 3 min
     - 69,943 nets extracted; the ECO's repair had started when the run
       was stopped

The clock tree step and the global route took 7 and 41 minutes longer than
on run a0-route-4 (8 threads), although they are the same scripts on the
same placement: the hold repair after global route, which runs on one
thread, took 43 minutes for 2,623 endpoints. Clock tree trials ran beside
it on three threads (``runs/a0_trial_tree_balance.rst``), so these times
are not a clean measure of the stage at 12 threads.

Clock tree
----------

The flow's estimate after the tree, against run a0-route-4's 388.5, 304.4
and 84.0 ps at SS::

    clock clk_shader slow sinks 11901  insertion  393.5 ps  earliest  309.0 ps  skew   84.4 ps  SRAMs 18 at 320.1 to 365.8 ps
    clock clk_shader fast sinks 11901  insertion  260.2 ps  earliest  189.6 ps  skew   70.6 ps  SRAMs 18 at 200.5 to 232.1 ps
    clock nets worst transition 68.5 ps at clknet_5_16__leaf_clk_shader_regs (both corners)

Detailed route
--------------

Markers by iteration, against run a0-route-4's 34,914, 9,199, 8,542, 660,
23 and 0::

    34,969   9,040   8,436   582   22   0

The detailed route took 163.3 minutes at 12 threads against run
a0-route-4's 143.3 at 8, with up to three tree trials and a global-route
trial beside it for its first two hours.

Post-route ECO
--------------

The run went on in the next session from the ECO's extraction, in the same
build folder and at 12 threads, first with ``make final`` of commit
e0451f7 (its ``eco`` step with three tries, then the rest).

The ECO's repair was the same in every try: 16 clock buffers for 15 clock
nets over 75 ps, 108 buffers in the clock paths of port registers, 35
slew buffers and two upsized drivers, 460 cells added and no cell moved
(largest move 0.000 um). Its route stopped each time in iteration 2 on a
pin without access point (DRT-1231), and each try had torn up the nets
that the tries before it named:

.. list-table::
   :header-rows: 1

   * - Try
     - Markers by iteration
     - Stopped on
     - Route time
   * - 1
     - 1,613, 64
     - ``slice[1].u_slice.operand[103]/D``
     - 44.5 min (38.4 GB)
   * - 2
     - 1,627, 64
     - ``slice[1].u_slice.write_data[59]/SI``
     - 36.4 min
   * - 3
     - 1,627, 64
     - ``slice[1].u_slice.write_data[58]/SI``
     - 32.5 min
   * - 4 (``make eco-repair``, commit ba47a31)
     - 1,833, 66, 32, 0
     - converged
     - 33.4 min (38.0 GB)

The last two pins are the scan inputs of neighbouring registers in one
row pair (x 152.2 um, y 200.9 and 201.4 um), and the markers after
iteration 1 included shorts between the untouched scan nets of the
registers beside them (``_05749_`` with ``_05750_``, ``_05751_`` with
``_07712_``). Tearing up one named net at a time moved the stop to the
next pin of the cluster. From commit 67f44f2 a listed net is torn up with
every signal net of up to eight pins on the cells within 1 um of its own,
255 nets for the three listed, and ``make eco-repair`` (commit ba47a31)
runs the ECO again keeping the list. That route converged.

On the ECO's own extraction after its route, its report read setup at SS
of -76.2 ps at 11 endpoints (-32.5 ps at 3 before the ECO) and FF hold of
-15.3 ps at 13 endpoints, which the hold pass then repairs. A probe of the
worst paths found bank command registers (``command_address``) fed from
the arbiter through chains of buffers across the block, and slot select
registers fed from ``scan_mode``, which sign-off's modes hold constant.
The Vt swap (commit ae9d27d) now also
swaps the combinational cells on the worst path of each setup miss under
5 ps at SS to SLVT. On a probe of the ECO's database it swapped 119 cells
in one pass and setup at SS read +6.9 ps with FF hold unchanged.

Hold pass, Vt swap and finish
-----------------------------

``make eco-hold`` added 35 hold cells and routed them (61, 2, 1, 0
markers in 33.9 min, 37.3 GB); FF hold went from -15.3 to +5.1 ps and SS
hold from -1.0 to +9.6 ps in the flow's report. ``make eco-vt`` swapped 8
slow drivers to SLVT and, from commit ae9d27d, 120 cells on the worst paths
of setup misses under 5 ps; ``clkbuf_regs_0_clk_shader/A``, whose net is
driven by the ``clk_shader`` port, had stopped the first version of the
step with an error and is now reported and left. ``make finish`` took
18 min.

First sign-off
--------------

``signoff run signoff/irwell_opc.toml -j 6`` on that database failed only
``slack`` (27 checks passed)::

    FAIL  slack        35 of 36 items passed, 563 s
        fail setup/func/SS: -0.000177 ns (at least 0), scan_in[4] to u_uniform.word_delay[5]$_DFF_P_/SI; 1 of 27396 endpoints miss, by 0.000177 ns in all

The flow read +10.1 ps on that path and +116.2 ps of hold at FF. Sign-off's
reference clock arrival for the input delay was 336.6 ps against the
flow's 326.3 ps (OCV derates on the clock path), so a 5 ps margin in the
swap was 5 ps short. From commit bdb8cd8 the swap works to 15 ps and keeps
any cell whose output has under 20 ps of hold slack. Run again on the hold
pass's database, it swapped 160 cells in one pass (none kept for hold),
and the flow read setup at SS +19.7 ps and hold at FF +5.1 ps. The finish
was run again.

Second sign-off
---------------

``signoff run signoff/irwell_opc.toml -j 6 --record`` on the second
finish (48 min, beside the project's checks and the hand-off views)::

    PASS  slack        36 of 36 items passed, 476 s
    SIGNOFF PASS irwell_opc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup, func, SS / TT / FF
     - -0.2 / +142.5 / +213.8 ps
     - +19.7 / +159.3 / +223.2 ps
   * - Hold, both modes, SS / TT / FF
     - +9.6 / +7.0 / +5.1 ps
     - +9.6 / +7.0 / +5.1 ps
   * - Worst setup path at SS
     - ``scan_in[4]`` to ``u_uniform.word_delay[5]/SI``
     - ``slice[1].u_slice.write_pending`` to
       ``slice[3].u_slice.bank[1].u_bank.command_address[4]/D``
   * - Worst hold path at FF
     - ``slice[1]...bank[2].command_address[0]`` to
       ``slice[1].u_slice.write_data[3]/SI``
     - the same
   * - Static IR drop, VDD / VSS
     - 2.35% / 1.95%
     - 2.35% / 1.95%
   * - Transition, worst pin at SS
     - ``clkeco_8/A`` 99.96 ps
     - ``clkeco_8/A`` 99.96 ps
   * - Port-register skew, SS / TT / FF
     - 38.2 / 31.8 / 28.6 ps
     - 38.2 / 31.8 / 28.6 ps
   * - Power
     - 128.9 mW
     - 128.9 mW

The figures in ``runs/signoff.csv`` at the commit that adds this section
are the second sign-off's.

Project's checks
----------------

``make checks`` on the final database and its SPEF (the second finish),
beside the sign-off::

    clock_insertion_ps            381.4  350.0            FAIL
    clock_skew_ps                 156.8  80.0             FAIL
    clock_transition_ps           100.0  75.0             FAIL
    slvt_share_pct                 4.31  35.0             PASS
    hold_buffer_area_pct            7.4  10.0             PASS
    utilization_pct               50.03  [41.0, 51.0]     PASS
    b0_eco_instances_pct          0.112  4.0              PASS

Scan shift (32 chains), X after reset, aspect and outline pass as well.
The latest ``clk_shader`` sink at SS is
``slice[3].u_slice.bank[1].u_bank.command_address[7]`` (381.4 ps), the
earliest ``slice[1].u_slice.write_data[80]`` (224.6 ps), a port register
that the ECO's port-register step brought forward; the slow clock pin is
``clkeco_8/A`` (99.96 ps at SS), the input of a buffer that the ECO's
clock-net repair added and that the Vt swap leaves to the tree. The flow's
own routed report reads the same tree at 436.7 ps latest and 151.5 ps of
spread, so these three misses come from the routed tree of this run
together with the ECO's clock steps, not from the check.

.. list-table::
   :header-rows: 1

   * - Figure (SS, extracted)
     - Run a0-eco-7 (run a0-route-4's tree, 8 threads)
     - Run a0-rebuild-1 (same scripts, 12 threads)
   * - Clock insertion
     - 327.0 ps
     - 381.4 ps
   * - Skew over every sink
     - 103.9 ps
     - 156.8 ps
   * - Clock-net transition
     - 68.5 ps
     - 100.0 ps
   * - SLVT share
     - 3.96%
     - 4.31%
   * - Hold buffers
     - 8.03% of cell area
     - 7.4% of cell area

Why the same scripts gave a later tree at 12 threads than at 8 was not
traced.

Hand-off views
--------------

``make handoff REV=a0`` on the second final database wrote and read back
all 15 views (11 checks passed): the LEF has 2,334 signal pins, the GDS one
top cell within the die, and the Liberty views at SS, TT and FF time the
2,332 ports within 1.73 ps of the block in setup and 1.60 ps in hold. The
views were built while the second sign-off ran, so the check had no
sign-off run to compare the SDC timing with.

Layout: ``runs/images/a0_rebuild_1.png``.

What was not run
----------------

B0 was started on the first final database and stopped at the start of
its detailed route (its repair added 532 instances and resized 632, with
no unchanged cell moved and a largest move of 1.458 um), because the A0
database changed after the first sign-off and the route could not share
memory with the second sign-off. B0's route, finish and sign-off, and
``signoff run --release``, were not run.
