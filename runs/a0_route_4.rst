Run a0-route-4
==============

Run a0-route-4 takes run a0-route-3's synthesis, floorplan, power grid and
placement (their inputs did not change), and runs the clock tree, global
route, detailed route and finish again with the flow of commit a42d999:
trunk buffers 50 um apart, long clock nets split only below the trunk, and a
step after global route that repairs slew once more and then hold with a
10 ps margin. Build folder ``build/flow``, 8 threads.

.. image:: images/a0_route_4.png
   :width: 480

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - Clock tree and repair
     - 7.8 min
     - 3,549 hold buffers for 3,421 endpoints; FF hold -3.7 ps at 15
       endpoints left (estimate)
   * - Global route and repair
     - 67.3 min, of which 30.6 min in the step after it
     - overflow 0 at 17.11%, 919,445 um; 407 slew violations (172 resized,
       700 buffers on 395 nets); 11 setup endpoints; 1,906 hold buffers for
       1,876 endpoints; then 37 slew violations (8 resized, 70 buffers) and
       2,612 hold buffers for 2,667 endpoints under 10 ps
   * - Detailed route
     - 143.3 min (peak 36.8 GB)
     - 0 violations; markers by iteration 34,914, 9,199, 8,542, 660, 23, 0
   * - Finish
     - about 10 min
     - fill, extraction and the final netlist; the GDS merge was run on
       its own afterwards (``do-gds``, 0.5 min), since the stage target that
       the run's script named stops before it

Clock tree
----------

The flow's estimate after the tree::

    clock clk_shader slow sinks 11901  insertion  388.5 ps  earliest  304.4 ps  skew   84.0 ps  SRAMs 18 at 315.8 to 345.6 ps
    clock clk_shader fast sinks 11901  insertion  258.1 ps  earliest  186.9 ps  skew   71.2 ps  SRAMs 18 at 197.9 to 225.2 ps
    clock nets worst transition 74.7 ps at clknet_split_3_1 (both corners)

as the trial predicted (388.4 ps, 84.1 ps). The step after global route
then listed clock pins over 100 ps on the global route estimate::

    clkbuf_regs_0_clk_shader/A            100.00  120.58  -20.58 (VIOLATED)
    slice[1].u_slice.collector[2].source[2].u_slot_gate.u_macro/CLK  100.00  119.47  -19.47 (VIOLATED)
    clkbuf_leaf_12_clk_shader/A           100.00  115.75  -15.75 (VIOLATED)

14 of the 15 pins that it listed over 100 ps are clock pins. The placement
estimate, on which the tree's repair judged 75 ps, reads these nets low;
the trial record (a0_trial_cts_split.rst, section "Judged on the global
route estimate") lists them and what changed in the flow afterwards.

Global route
------------

After the step after global route, on its estimate::

    worst slack min 8.2
    worst slack max -87.6

The -87.6 ps is a path that only the flow's SDC times: a 1,000 ps
``set_max_delay`` from the port ``scan_mode``, which the flow leaves free so
that shift paths get hold repair, to ``slice[3].u_slice.slot_select[19]/D``.
Both sign-off modes hold ``scan_mode`` constant, so sign-off does not time
it. The worst ``clk_shader`` setup path on the placement estimate of the
same database was -2.3 ps.

Routed timing
-------------

The flow's final report, on its extracted wires, mode ``func``::

    slack slow setup clk_shader WNS     34.8 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS     12.9 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS     -4.4 ps  TNS      -22.2 ps  failing     12
    clock clk_shader slow sinks 11901  insertion  390.7 ps  earliest  277.3 ps  skew  113.4 ps  SRAMs 18 at 298.0 to 338.4 ps
    cells: hold         8067     811.3 um2    7.7% of cell area

In mode ``shift`` every hold slack is positive (FF +2.1 ps). Against run
a0-route-3, setup at SS went from +17.7 to +34.8 ps, the FF hold misses
from 204 to 12 endpoints, and the spread of the clock from 250.5 to
113.4 ps; against run a0-route-2's 62.0 ps it is still wide. The leaf
balance delayed 774 leaves (the ``clkdelay`` cells), since the splits below
the clock gates moved its target, so the spread is the coarse step of one
delay buffer a leaf on top of the tree's own.

The project's checks on the routed database and its SPEF
(``make checks``, commit 55e4f06's scripts)::

    clock_insertion_ps            336.8  350.0            PASS
    clock_skew_ps                 118.6  80.0             FAIL
    clock_transition_ps           122.9  75.0             FAIL
    slvt_share_pct                 3.89  35.0             PASS
    hold_buffer_area_pct           7.67  10.0             PASS
    utilization_pct               49.95  [41.0, 51.0]     PASS
    scan_shift 32 chains, xprop_control 0, aspect 1.6, outline as frozen: PASS

The B0 estimate in the same run stopped on an output port among the slow
pins (``STA-0100 unsupported object type Port``); the script was mended
afterwards and its result is in the sign-off section.

Sign-off
--------

``signoff run signoff/irwell_opc.toml -j 6 --record`` on this run's files
(commit 55e4f06's configuration; figures in ``runs/signoff.csv``)::

    SIGNOFF FAIL irwell_opc (not signed off): 23 passed; failed: ir, drc, clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, placement, structure, design, grid, crossings, equiv,
       parasitics, lvs, corners, macros, coverage, power, rtl, exceptions,
       constrained, sdc, bench, routing, gatesim, mutants, goals
     - pass
   * - ir
     - measured within the limit (VDD 2.32%, 16.2 mV; VSS 2.35%, 16.5 mV),
       but failed because ``signoff/pending`` still held the rows of run
       a0-route-2's grid ("nothing fails under the pending row"). With the
       rows removed, ``--only ir`` passed (VDD 2.3167%, VSS 2.3543%).
   * - drc
     - no marker beyond the stock rules (65,753 markers in 19 stock rules,
       not judged); failed only on the three stale pending rows of run
       a0-route-2's grid, since removed. Not run again alone.
   * - slack (open)
     - hold at FF in both modes: 12 of 27,382 endpoints, worst -4.4 ps
       (``collector[2].u_collector.uniform_word[50]`` to
       ``slice[0].u_slice.operand[178]/D``), -22.2 ps in all; setup met,
       worst +34.8 ps
   * - electrical (open)
     - 14 pins over 100 ps at SS (8 clock pins, worst 122.9 ps at
       ``u_remap.entry_base[100]/CLK``; 6 data pins on wire and placement
       buffers, worst 120.1 ps at ``place37428/A``), 7 at TT, 7 at FF
   * - clocks
     - port-register skew 62.6 ps at SS and 51.5 ps at TT against 50 ps
       (385 of 2,233 registers over at SS; met at FF); clock-pin slew at TT
       118.6 ps against 60 ps on 2 pins

Hand-off views (``make handoff``) from this run's database: built and read
back, 11 of 11 (abstract against block within 1.6 ps at each corner).

B0 on this database
-------------------

``make b0`` was run three times on this database, each stopping before the
route:

1. The legalization of resized cells within 1 um an axis named three cells
   in turn and stopped at its limit of three tries. The limit was raised
   to 20 (each try puts at least one cell back at its old size).
2. The repair then completed: 672 cells resized, 611 instances added (15
   shared hold cells, 514 transition buffers, 82 hold cells), no hold miss
   and no slow driver left on its estimate; the second legalization of
   resized cells stopped on ``wire50074``, which had no such loop. Both
   legalizations now share the loop.
3. The last legalization stopped on ``wire49985``, an A0 cell that the
   repair had moved and that would have ended 2.16 um from its A0 place,
   over the 2 um bound.

B0 was not routed, finished or signed off.

The B0 instance estimate of the project's checks stopped twice on an output
port among the slow pins: first at the net lookup (mended), then at
``pin_direction`` in the driver lookup (not mended). It has no figure on
this run.

What was not run
----------------

The post-route ECO stage was not run on this database, so the 12 hold
endpoints and 6 data pins that it is meant for remain. ``make signoff`` was
not run as one command: this run restarted from run a0-route-3's placement.
