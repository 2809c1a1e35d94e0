Run a0-route-3
==============

Run a0-route-3 is the first full pass with the M8 mesh power grid (see the
power grid trials) and the hold and transition settings of the trial record
for hold and slew. It used the flow of commit f919dce, with the SRAM hold
margin and clock-net repair of commit 937d59a, in the build folder
``build/a0r3``. It reached GDS with no router violations. The figures below are
the flow's own, on its extracted wires where the section says so; sign-off
was started on it at the end of the session.

.. image:: images/a0_route_3.png
   :width: 480

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time at 8 threads
     - Result
   * - Power grid
     - 0.9 min
     - two passes and the mesh completion, no pdngen error
   * - Global placement
     - 4.4 min
     - 48% utilization at placement
   * - Clock tree and repair
     - 7.4 min
     - 4,429 hold cells; FF hold -4.2 ps at 17 endpoints left (estimate)
   * - Global route and repair
     - 30.3 min
     - overflow 0 at 17.25%; 764 slew buffers on 435 nets, 770 hold
       buffers for 1,430 endpoints
   * - Detailed route
     - 121.8 min (peak 37.5 GB)
     - 0 violations

The place stage's own checks stopped once, at the floorplan check, which
still allowed M8 over the macros only. The check was changed to accept the
mesh (commit 9262369) and passed, 87 of 87, on this database.

Clock tree
----------

The flow's estimate after the tree, with the SRAMs on their chains::

    clock clk_shader slow sinks 11901  insertion  420.3 ps  earliest  288.5 ps  skew  131.9 ps  SRAMs 18 at 304.6 to 366.6 ps
    clock clk_shader fast sinks 11901  insertion  279.6 ps  earliest  179.2 ps  skew  100.4 ps  SRAMs 18 at 191.8 to 242.5 ps
    clock nets worst transition 76.6 ps at clknet_2_0_0_clk_shader_regs (both corners)

These are worse than the trial on run a0-route-2's placement (374.8 ps and
83.8 ps), and the estimate of run a0-route-2 read 366.2 ps and 79.1 ps
where its extraction read 259.1 ps and 62.0 ps. Whether skew meets 80 ps on
this run's extracted wires is not known until its clock-tree check runs.
The clock-net step that splits long nets pushes part of the register tree
later, which is the likely cause of the wider spread.

Timing after the tree (estimate)::

    slack slow setup clk_shader WNS    102.3 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS      8.2 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS     -4.2 ps  TNS      -33.1 ps  failing     17

Routed timing
-------------

The flow's final report, on its extracted wires, mode ``func``::

    slack slow setup clk_shader WNS     17.7 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS      9.3 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS    -11.3 ps  TNS    -1241.9 ps  failing    204
    clock clk_shader slow sinks 11901  insertion  522.2 ps  earliest  271.7 ps  skew  250.5 ps  SRAMs 18 at 287.4 to 404.9 ps
    hold in mode func, fast: sram 0, scan 0, data 0, other 204 endpoints below 0 ps
    cells: hold         5791     578.7 um2    5.6% of cell area

In mode ``shift`` every hold slack is positive (FF +3.1 ps). The SRAM
inputs no longer miss hold: the 25 ps margin at their clock pins did what
it was meant to. The clock tree did not: its latest sink arrives 522.2 ps
after the port and the spread is 250.5 ps at SS, against 366.2 ps and
79.1 ps at the same point of run a0-route-2, and setup at SS fell from
+129.1 ps to +17.7 ps. The 204 hold misses are the "other" endpoints
(not flops or SRAMs), which follow the same spread. The clock-net step of
commit 937d59a splits long tree nets behind added buffers; on this
placement it delayed part of the register tree by over 100 ps. The
trial of the split rule (a0_trial_cts_split.rst) found why and fixed it for
run a0-route-4.

Sign-off
--------

Sign-off ran on this run's files from a copy of the configuration that
points at ``build/a0r3`` (not recorded in ``runs/signoff.csv``). At the end
of the session these groups had reported:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, size, structure, placement, design, grid, equiv, crossings,
       macros, coverage, bench, lvs, rtl, parasitics, corners, power,
       gatesim, routing
     - pass
   * - ir
     - pass: VDD 14.4 mV (2.05%), VSS 15.5 mV (2.21%), from its voltage
       files
   * - slack
     - hold at FF, both modes: 12 of 27,382 endpoints, worst -5.7 ps
       (``scan_in[27]`` to ``slice[0].u_slice.write_data[13]``), -25.3 ps in
       all; setup met
   * - electrical
     - slew: 99 pins over 100 ps at SS (worst 233.9 ps at
       ``u_uniform.route_delay[30]/SI``), 57 at TT, 49 at FF
   * - exceptions, constrained, sdc, mutants
     - pass (mutants: 13, 15 and 29 set aside by rule and redrawn)
   * - clocks
     - port-register skew 77.0 ps at SS against 50 ps (466 of 2,233
       registers over), 70.3 ps at TT, 66.7 ps at FF; clock-pin slew
       101.1 ps at TT against 60 ps on 2 pins
   * - drc
     - pass, run alone afterwards (``--only drc``, 1,080 s): no marker
       beyond the rules that stock blocks break, on 150 of the die's 748
       windows; 65,255 markers in 18 stock rules, not judged. The grid's
       V6 spacing and M6 width markers of run a0-route-2 are gone.

The project's clock-tree check on the extracted wires: insertion 469.4 ps,
skew 249.0 ps, clock-net transition 169.9 ps, all failing. SLVT 3.98%, hold
buffers 5.56% of cell area, utilization 49.7%, outline as frozen, scan
32 chains and X after reset pass.

What was not run
----------------

The ECO stage and the B0 revision were not run on this database.
