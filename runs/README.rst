Irwell-OPC runs
===============

Each row is one run of the flow that decided something. Slack is in ps at
the SS corner for ``clk_shader`` (hold at FF), from the flow's own reports
with estimated parasitics unless the row says otherwise. The commit is the
one whose files the run used.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS (FF)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - a0-trial-place
     - c8ad5a9
     - detailed placement
     - +27.2
     - 0
     - -13.8 (289 endpoints, before hold repair)
     - not run
     - not run
     - 8,954
     - `a0_trial_place.rst <a0_trial_place.rst>`_
   * - a0-trial-cts
     - c8ad5a9
     - clock tree, global route (stopped in repair)
     - -42.3 (after global route)
     - about -4,300
     - not reported
     - 0
     - not run
     - not reported
     - `a0_trial_cts.rst <a0_trial_cts.rst>`_
   * - a0-route-1
     - c601fc4
     - detailed route (in progress)
     - +99.3 (after the tree)
     - 0
     - -4.3 (4 endpoints, after the tree); met within 5 ps margin after global route
     - 0
     - 8,529 after the first optimization iteration (routing not finished)
     - not reported
     - `a0_route_1.rst <a0_route_1.rst>`_
   * - a0-route-2
     - 677880d
     - GDS and the whole sign-off
     - +129.1 (sign-off, extracted)
     - 0
     - -8.7 (107 endpoints, sign-off)
     - 0
     - 0 router markers; 4,058 deck markers in the power grid
     - 9,905
     - `a0_route_2.rst <a0_route_2.rst>`_
   * - a0-trial-hold-slew (h1 to h8)
     - 937d59a
     - clock tree and global route on run a0-route-2's placement
     - +78.9 (after global route, h5)
     - 0
     - none left after global route (h5, estimate)
     - 0
     - not run
     - not reported
     - `a0_trial_hold_slew.rst <a0_trial_hold_slew.rst>`_
   * - a0-grid-trial (g-a to g-s)
     - f919dce
     - power grid on run a0-route-2's databases; sign-off ``ir`` only
     - not run
     - not run
     - not run
     - not run
     - none inside two 20 um deck windows
     - not reported
     - `a0_grid_trial.rst <a0_grid_trial.rst>`_
   * - a0-eco-1, a0-eco-2
     - c12ae3f
     - post-route ECO on run a0-route-2; detailed route not finished
     - not reported
     - not reported
     - not reported
     - not run
     - 693 router markers after two iterations (a0-eco-2)
     - not reported
     - `a0_eco_1.rst <a0_eco_1.rst>`_
   * - a0-route-3
     - f919dce
     - GDS and the whole sign-off (scratch configuration, not recorded)
     - +17.7 (flow, extracted); setup met at sign-off
     - 0
     - -5.7 (12 endpoints, sign-off)
     - 0
     - 0 router violations; sign-off drc pass
     - not reported
     - `a0_route_3.rst <a0_route_3.rst>`_
   * - a0-trial-cts-split (four builds)
     - a42d999
     - clock tree on run a0-route-3's placement, no repair
     - not reported
     - not reported
     - not reported
     - not run
     - not run
     - not reported
     - `a0_trial_cts_split.rst <a0_trial_cts_split.rst>`_
   * - a0-route-4
     - a42d999
     - GDS and the whole sign-off (recorded)
     - +34.8 (flow, extracted); setup met at sign-off
     - 0
     - -4.4 (12 endpoints, sign-off)
     - 0
     - 0 router violations; sign-off drc: no marker beyond stock rules
     - 10,575
     - `a0_route_4.rst <a0_route_4.rst>`_
   * - a0-eco-3
     - 76629ad
     - post-route ECO on run a0-route-4 (clock nets, slew, hold); three
       route attempts, each stopped by DRT-1231; no routed database
     - +34.8 before the ECO (extracted)
     - 0
     - -4.4 before the ECO (12 endpoints); +5.1 on the repair's estimate
     - not run
     - 809 router markers after two iterations (attempt 3)
     - not reported
     - `a0_eco_3.rst <a0_eco_3.rst>`_
   * - b0-preroute-2
     - 8990fb8
     - B0 repair and legalization on run a0-route-4, no route
     - -27.7 (one flow-only path from ``scan_mode``; estimate)
     - -27.7
     - +2.0 (B0 constraints, estimate)
     - not run
     - not run
     - not reported
     - ``doc/eco_b0.rst``, section Repair on run a0-route-4
   * - a0-eco-4
     - b4e8ad5
     - post-route ECO on run a0-route-4 with the tree's non-default rules
       off before the route; routed, not finished
     - +35.5 (extracted, stage's session)
     - 0
     - +2.2 (extracted)
     - not run
     - 631, 41, 14, 0 router markers
     - not reported
     - `a0_eco_4.rst <a0_eco_4.rst>`_
   * - a0-eco-5
     - a057f71 (ECO), 1af8c45 (Vt swap, finish)
     - post-route ECO with port-register groups, Vt swap, finish, sign-off
     - +33.1 (sign-off)
     - 0
     - +4.1 (sign-off)
     - 0
     - 0 router violations; sign-off drc: no marker beyond stock rules
     - 10,590
     - `a0_eco_5.rst <a0_eco_5.rst>`_
   * - b0-preroute-3
     - 6c52cc5
     - B0 repair and legalization on run a0-eco-5, no route
     - -27.2 (one flow-only path from ``scan_mode``; estimate)
     - -27.2
     - +2.1 (B0 constraints, estimate)
     - not run
     - not run
     - 10,629 (estimate)
     - ``doc/eco_b0.rst``, section Repair on run a0-eco-5
   * - a0-eco-6
     - 5f8dac4
     - post-route ECO with port-register chains, Vt swap, finish, sign-off
     - +19.3 (sign-off)
     - 0
     - -8.6 (sign-off, 3 endpoints at FF)
     - 0
     - 0 router violations; sign-off drc: no marker beyond stock rules
     - 10,629
     - `a0_eco_6.rst <a0_eco_6.rst>`_
   * - b0-preroute-4
     - ed080c6
     - B0 repair and legalization on run a0-eco-6, no route (the shared
       hold cells grown in place; the run before it stopped on GRT-0703)
     - +7.4 (B0 constraints, estimate)
     - 0
     - +2.1 (B0 constraints, estimate)
     - not run
     - not run
     - 10,672 (estimate)
     - ``doc/eco_b0.rst``, section Repair on run a0-eco-6
   * - a0-eco-7
     - 0bf1c26
     - hold pass on run a0-eco-6's ECO database, Vt swap, finish, sign-off
       (``SIGNOFF PASS``)
     - +19.3 (sign-off)
     - 0
     - +5.4 (sign-off)
     - 0
     - 0 router violations; sign-off drc: no marker beyond stock rules
     - 10,634
     - `a0_eco_7.rst <a0_eco_7.rst>`_
   * - a0-trial-tree-balance
     - e0451f7 and uncommitted balances; gates2 committed in fb119ef
     - clock tree trials on run a0-rebuild-1's placement; fine2 and gates2
       through global route
     - +0.9 (gates2, global route, estimate)
     - 0
     - not timed after repair (tree trials); see record
     - 0 (fine2, gates2)
     - not run
     - not measured
     - `a0_trial_tree_balance.rst <a0_trial_tree_balance.rst>`_
   * - a0-rebuild-1
     - e0451f7 to detailed route; ECO stages ba47a31 and bdb8cd8
     - ``make final`` from a clean clone, the post-route ECO (fourth try),
       hold pass, Vt swap, finish, sign-off twice, own checks, hand-off
       views
     - +19.7 (sign-off, extracted)
     - 0
     - +5.1 (sign-off, extracted)
     - 0
     - 0 router violations; sign-off ``drc`` passed
     - 10,635
     - `a0_rebuild_1.rst <a0_rebuild_1.rst>`_
   * - a0-balance-1
     - b40daa9 (placement of a0-rebuild-1)
     - clock tree with the new balance and global route; stopped there by
       plan
     - +0.9 (global route repair, estimate)
     - 0
     - met at 10 ps margin by repair (global route, estimate)
     - 0
     - not run
     - not measured
     - `a0_balance_1.rst <a0_balance_1.rst>`_
   * - b0-route-2
     - 9294410 (B0 on a0-rebuild-1's final database)
     - B0 repair, route and final steps; B0 check; then a Vt-pass trial
       (8d76350) on its extraction
     - -3.2 (B0 check, extracted, B0 constraints)
     - not reported
     - +0.8 (B0 check, extracted, 10 ps uncertainty)
     - 0
     - 0 router violations
     - not reported
     - `b0_route_2.rst <b0_route_2.rst>`_
   * - a0-clock-1
     - 3edde8c to 344a520 (from a0-rebuild-1's hold pass)
     - ECO clock pass, Vt swap, finish, own checks, sign-off (PASS),
       hand-off views
     - +19.7 (sign-off, extracted)
     - 0
     - +5.0 (sign-off, extracted)
     - 0
     - 0 router violations
     - 10,636
     - `a0_clock_1.rst <a0_clock_1.rst>`_
   * - b0-route-3
     - 344a520, then e23d150 (B0 on a0-clock-1's final database)
     - B0 repair (10 ps margin: 5.4% added, stopped); 5 ps, route stopped
       on DRT-1231; restart routed, Vt pass, final steps, B0 check,
       sign-off
     - +26.0 (B0 check, extracted, B0 constraints)
     - 0
     - +4.4 (B0 check, extracted, 10 ps uncertainty)
     - 0
     - 0 router violations
     - not reported
     - `b0_route_3.rst <b0_route_3.rst>`_
   * - a0-port-1
     - f88fb62 (from a0-rebuild-1's hold pass)
     - ECO clock pass with a buffer next to the clock port; stopped after
       it (the port net's far pin went from 96.1 to 110.6 ps)
     - not reported
     - not reported
     - not reported
     - 0
     - 0 router violations
     - not reported
     - `a0_port_1.rst <a0_port_1.rst>`_
   * - a0-port-2
     - 44b8e86 (from a0-rebuild-1's hold pass)
     - ECO clock pass with the port's buffer halfway to the far root, Vt
       swap, finish, own checks, sign-off (PASS), hand-off views
     - +19.7 (sign-off, extracted)
     - 0
     - +5.2 (sign-off, extracted)
     - 0
     - 0 router violations
     - 10,636
     - `a0_port_2.rst <a0_port_2.rst>`_
   * - b0-fix-1
     - 44b8e86 (B0 on a0-port-2's final database)
     - B0 first round and route, second round on the extraction with
       coupling reroute (route retried once on DRT-1231), Vt pass, final
       steps, B0 check, sign-off
     - +16.6 (B0 check, extracted, B0 constraints)
     - 0
     - +4.7 (B0 check, extracted, 10 ps uncertainty)
     - 0
     - 0 router violations
     - not reported
     - `b0_fix_1.rst <b0_fix_1.rst>`_
   * - b0-fix-2
     - e3e5f6b to f52696d (B0 on a0-port-2, from b0-fix-1's first round);
       sign-off at 973d2e4
     - B0 second round (retried once on DRT-1231) and third round on the
       routed extractions, Vt pass, final steps, B0 check, sign-off (PASS),
       hand-off views
     - +16.7 (sign-off, extracted, B0 constraints)
     - 0
     - +5.0 (sign-off, extracted, 10 ps uncertainty)
     - 0
     - 0 router violations
     - 10,795
     - `b0_fix_2.rst <b0_fix_2.rst>`_
   * - a0-trial-tree-depth (five builds)
     - da27e68 with tree arguments given on the command line; m2 committed
       after it
     - clock tree trials on run a0-rebuild-1's placement, without repair
     - not timed (tree trials)
     - not timed
     - not timed; hold misses before repair in the record
     - not run
     - not run
     - not measured
     - `a0_trial_tree_depth.rst <a0_trial_tree_depth.rst>`_
   * - a0-depth-1
     - 9dbbdaa (placement of a0-rebuild-1) through detailed route; 3841533
       for the ECO and hold pass; 3a9d6c7 for the clock pass with the
       window step, Vt swap, finish, checks and sign-off
     - GDS and sign-off; project's checks 14 of 14, clock insertion
       344.7 ps and skew 69.5 ps at SS (extracted)
     - +37.7 (routed, extracted, func)
     - 0
     - +5.8 (routed, extracted, func)
     - 0
     - 0 router violations; sign-off in the record
     - 10,497.3
     - `a0_depth_1.rst <a0_depth_1.rst>`_
   * - a0-preload-1
     - a92eb23 (RTL with the parser's new pop condition), clean build
     - global route; stopped at the start of detailed route on its clock
       tree (367.4 ps insertion, 95.5 ps skew at SS, estimate)
     - +2.1 (after the global route's setup repair)
     - 0
     - +7.5 (stage's last report)
     - 0 (17.25%)
     - not run
     - 9,008 (placement)
     - `a0_preload_1.rst <a0_preload_1.rst>`_
   * - a0-preload-2
     - a2715be (tree step), on a0-preload-1's placement of a92eb23
     - global route; stopped in detailed route (iteration 2) for a better
       tree; tree 360.4 ps insertion and 36.4 ps skew at SS (estimate)
     - +0.4 (after the global route's setup repair)
     - 0
     - +9.4 (stage's last report)
     - 0 (17.21%)
     - 8,886 markers at 30% of iteration 2 (stopped)
     - 9,008 (placement)
     - `a0_preload_2.rst <a0_preload_2.rst>`_
   * - a0-preload-3
     - 682124e (tree step with the upper driver upsized), on a0-preload-1's
       placement of a92eb23
     - global route, detailed route running (6,352 markers in iteration 3
       when recorded); tree 349.8 ps insertion and
       27.2 ps skew at SS (flow's estimate), 333.6 ps latest on the
       project's measure at global route
     - +0.4 (after the global route's setup repair)
     - 0
     - +7.9 (stage's last report)
     - 0 (17.20%)
     - 6,352 markers at 40% of iteration 3, when the session ended
     - 9,008 (placement)
     - `a0_preload_3.rst <a0_preload_3.rst>`_
   * - a0-preload-4
     - 2b9330c (clean build of a92eb23's RTL; clock pass that repairs hold
       itself); ECO and later passes on cfcbc75 (routed database loaded
       without the stage's SDC); sign-off and checks at b898b85, the B0
       estimate again at 9b4e6dd
     - GDS and sign-off (``SIGNOFF PASS``, 28 checks); project's checks
       14 of 14, clock insertion 340.9 ps and skew 71.8 ps at SS
       (extracted); placement, tree and global route equal to runs
       a0-preload-1 and -3; global-route trial (0.6 to 0.15 by layer:
       26,755 markers after iteration 0, 49.4 min)
     - +27.1 (sign-off, func; +23.6 in the Vt swap's report)
     - 0
     - +1.4 (sign-off, both modes; -15.3 on 2 SRAM inputs in the flow's
       own constraints, which no mode has)
     - 0 (17.20%)
     - 0 markers after iteration 5 (185.9 min); ECO and clock pass 0;
       sign-off ``drc`` passes
     - 10,564.8 (after the clock pass, without macros, taps and fill)
     - `a0_preload_4.rst <a0_preload_4.rst>`_
   * - b0-preload-1
     - b898b85, clone pulled to 4ad9f17 during the first round (B0 on a0-preload-4's final database; scripts of b0-fix-2
       with the shared procedures since)
     - B0 first round (retried once on DRT-1231), second and third rounds,
       Vt swap, final steps, B0 check, sign-off (PASS)
     - +20.9 (sign-off, extracted, B0 constraints)
     - 0
     - +4.5 (sign-off, extracted, 10 ps uncertainty)
     - 0
     - 0 markers after each of the three routes (69.2, 49.7, 51.3 min)
     - 10,697 (sign-off)
     - `b0_preload_1.rst <b0_preload_1.rst>`_
