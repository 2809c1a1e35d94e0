Irwell-OPC B0 ECO
=================

B0 is the second revision of Irwell-OPC. It is A0's routed block with more
hold margin and a tighter transition limit, reached by an ECO on A0's final
database. The RTL, the synthesized netlist, the floorplan, the pins, the
macros and the clock tree are A0's. The ECO only resizes cells, swaps their
threshold voltage and adds buffers.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - A0
     - B0
   * - Hold uncertainty, both modes, every corner
     - 5 ps
     - 10 ps
   * - Maximum transition, signal nets
     - 100 ps
     - 75 ps
   * - Maximum transition, clock nets
     - 75 ps
     - 75 ps
   * - Setup uncertainty, setup at SS with OCV
     - 30 ps (``clk_shader``), 35 ps (``clk_fabric``)
     - unchanged
   * - Instances added
     - not applicable
     - at most 4% of A0's
   * - Largest move of any A0 cell
     - not applicable
     - 2 um
   * - SLVT share, hold buffers, static IR
     - 35% of cells, 10% of cell area, 3% a rail
     - the same

A0's instances are counted as its standard cells and macros. Taps, fillers
and decaps are left out, because they carry no logic and the ECO places fill
again around its cells. On run a0-route-2 that base is 62,501 instances
(62,483 standard cells and 18 macros), beside 8,915 taps, 40,151 fillers and
116,493 decaps, so B0 may add 2,500 instances.

Constraints
-----------

B0's constraints are in ``constraints/b0``. Each mode file reads A0's file of
the same mode and then sets the two B0 values, so a later change to A0's
constraints reaches B0 too.

.. list-table::
   :header-rows: 1

   * - File
     - Reads
     - Used by
   * - ``func.sdc``
     - ``constraints/func.sdc``
     - sign-off, mode ``func``
   * - ``shift.sdc``
     - ``constraints/shift.sdc``
     - sign-off, mode ``shift``
   * - ``irwell_opc.sdc``
     - ``constraints/irwell_opc.sdc``
     - the ECO's repair, with ``scan_en`` and ``scan_mode`` free, so that one
       session sees the paths of both modes

Running the ECO
---------------

Run ``make b0`` from the repository's root. It builds A0 with ``make final``
when A0's final database is missing, and otherwise reads it as it is. A0's
RTL, scripts and database are never written. The stage works under
``build/b0``:

#. A0's ``6_final.odb``, ``6_final.spef``, ``6_final.sdc`` and
   ``1_2_yosys.v`` are copied to ``build/b0/a0``. This copy is the start of
   the sign-off's ``[frozen]`` table and the netlist that ``equiv`` proves
   against.
#. ``flow/b0_eco.tcl`` repairs the block on A0's extraction, read for the
   slow and the fast corner, with placement estimates for the nets it makes.
   It then legalizes and routes the changed nets through
   ``flow/eco_route.tcl`` and writes ``b0_eco.odb``. That route is the
   one of A0's post-route ECO: it takes the tree's non-default rules off
   before the router starts (runs a0-eco-4 and a0-eco-5 converged so), and
   runs again, up to three times, while the router stops on a pin without
   access point.
#. ``flow/eco_extract.tcl`` extracts the routed ECO in a session of its own,
   and ``flow/b0_fix.tcl`` repairs once more on that extraction (steps 1,
   3 and 4 of the repair steps below, with the same margins), and routes
   what it changed into ``b0_fix.odb``.
   Its nets are then timed on their own wires, where the first round timed
   them on estimates: on run b0-route-3 the first round alone left 15 data
   pins over 75 ps at SS after the Vt swap. The second round also routes
   again, at twice the minimum spacing on M2 to M7, every signal net whose
   coupling onto a clock net grew by more than 1 fF over A0's
   (``scripts/spef_coupling.py`` compares the two extractions; the list is
   ``b0_coupling.txt`` in the reports). On run b0-route-3 one net of the
   ECO ran 38 um beside a leaf clock net on the next M2 track, coupled
   3.7 fF onto it, and slowed a flop clock pin from 47.7 to 60.7 ps at TT,
   over sign-off's 60 ps. The rule is taken off once the route is done; the
   wires keep their spacing. The round reads every cell's place from A0's
   final database and bounds each move from there: a resized cell that
   would end over 2 um from its A0 place goes back to its old size and
   place (commit e3e5f6b; run b0-fix-1 bounded moves from the first
   round's places and left ``wire54876`` 2.484 um from A0's). The drivers
   of the nets that the round makes or rewires, which are timed on
   placement estimates, are upsized until every pin of those nets is
   20 ps under the limit (``B0_ESTIMATE_MARGIN``): on run b0-fix-1 a BUFx2
   of this round drove ``net61443`` at 56.5 ps on the estimate and 93.8 ps
   on the routed extraction, where 10 of its 13.6 fF were coupling; over
   the 525 nets of that round's new cells, the routed transition was 1.36
   times the estimate at the 99th percentile.
#. The same script runs a third round on the second round's extraction
   and writes ``b0_fix2.odb``. It compares coupling with the first round's
   extraction, so that only nets that the second round's route moved
   beside a clock net are routed again, and it tears up from the start the
   nets that the second round listed for pins without access point (on
   runs b0-fix-1 and b0-fix-2 the second round's first route stopped on
   the same register pin). A round that finds nothing to change writes its
   database again as it was, without a route.
#. ``flow/eco_extract.tcl`` extracts the third round, and
   ``flow/eco_vt.tcl``, A0's post-route Vt swap, reads that extraction
   with B0's constraints and a 75 ps limit: the drivers of data pins within
   5 ps of 75 ps get the same cell in SLVT, and so do the combinational
   cells on the worst path of each setup miss under 15 ps at SS, unless
   their output has under 20 ps of hold slack. Clock nets are left as they
   are. The result is ``6_1_fill.odb``. The two flavours share their layout,
   so no wire changes. On run b0-route-2 the route alone left 102 data pins
   over 75 ps and setup at -3.2 ps at SS, because the repair times its new
   nets on placement estimates with a 2 ps margin.
#. The flow's own final steps write ``6_final.odb``, ``.def``, ``.v`` and
   ``.spef``, and merge ``6_final.gds``, all in
   ``build/b0/results/asap7/irwell_opc/base``. The ECO's report is
   ``build/b0/reports/asap7/irwell_opc/base/b0_eco.txt``, the second and
   third rounds' ``b0_fix.txt`` and ``b0_fix2.txt`` and the Vt swap's
   ``6_1_fill.txt`` beside it.

``make b0-repair`` runs the same script without the route, and leaves the
legalized block in ``build/b0/b0_legalized.odb``; ``make b0-fix-repair``
does so for the second round (``build/b0/b0_fix_legalized.odb``).
``make coupling-selftest`` shows that the coupling list names a pair whose
coupling grew by 2 fF and fails on a SPEF without nets. ``make b0-checks`` gives
the B0 figures that sign-off does not measure, and ``make b0-selftest`` shows
that their check fails on a bad block. ``B0_HOME`` moves the whole stage to
another folder.

Repair steps
------------

The ECO keeps the clock tree, the clock nets and the macros untouched
(``set_dont_touch``), and then works in this order:

#. Every data net with a pin over its limit gets a new driver size. The same
   drive in the other threshold flavour is tried first, because it keeps the
   footprint and needs no legalization, then larger drives. A candidate must
   bring every pin of the net 5 ps under the limit and keep the driver's
   inputs under it. Scan flops may change size, but never to SDFHx4, whose
   clock pin would load the frozen tree more than SDFHx1's.
#. Hold misses under 5 ps of slack are traced back along their worst paths.
   A driver shared by several misses takes one delay cell for all of them
   where its setup slack at SS allows it. Each such cell is the smallest of
   HB1xp67 to HB4xp67 that closes its misses.
#. ``repair_design`` buffers the nets that no size could fix.
#. ``repair_timing -hold`` repairs the remaining misses at their own nets,
   keeping 10 ps of setup slack.
#. Added cells are placed with every other cell locked. New and resized
   cells are then legalized within 2 um, and the changed nets are routed.

Hold cells are named ``hold<N>``, as the flow names its own, so the hold
buffer check counts them. The margins are set in ``flow/b0.mk`` in ps.

What stays frozen
-----------------

``signoff/irwell_opc_b0.toml`` is B0's sign-off configuration. It includes
the locked limits and uses B0's mode files. Its ``[frozen]`` table starts
from ``build/b0/a0/6_final.odb`` and keeps the ports, pins, pin order,
outline, clock tree and logic, where logic allows only sizes and buffers to
differ. Placement is not frozen, since resized cells may move by up to 2 um,
and that bound is held by the project's own check below.

The RTL does not change for B0, so ``eco/`` holds no patch. The ECO netlist
is proved against the frozen RTL twice: ``equiv`` compares it with A0's
synthesized netlist, and ``rtl`` with the RTL itself. No synthesis retiming
is used, so both proofs go register by register. If retiming is ever used,
the proof needs observation points, as in the method of "Using
Complete-1-Distinguishability for FSM Equivalence Checking" (Ashar, Gupta
and Malik, ACM Transactions on Design Automation of Electronic Systems,
2001), in its section on enforcing the property by exposing register
outputs as pseudo-primary outputs.

Figures of the project's own
----------------------------

Sign-off measures hold, transition and equivalence in B0's constraints. The
instance share also has a goal, ``b0_cells_added_pct``, formed from
sign-off's ``cells_added`` and ``placed_cells``. Three figures are measured
by ``scripts/check_b0.py``, which compares B0 with the copy of A0 and times
B0 in one session a mode and corner:

.. list-table::
   :header-rows: 1

   * - Key
     - Limit
     - Rule
   * - ``b0_instances_added_pct``
     - 4%
     - B0 instances not in A0, over A0's standard cells and macros
   * - ``b0_largest_move_um``
     - 2 um
     - largest \|dx\| + \|dy\| of any A0 instance but fill and decaps
   * - ``b0_clock_transition_ps``
     - 75 ps
     - worst transition on a clock-network pin, one item for each of SS, TT
       and FF

A miss can stand in ``signoff/pending`` under ``irwell_opc_b0:KEY`` or
``irwell_opc_b0:KEY:CORNER``. The check then reports it as open, and fails
only on misses that no row covers.

Estimate
--------

``make checks`` runs ``scripts/check_eco_estimate.py``, which times A0's
database with B0's mode files, one session a mode and corner, on A0's
extraction. It counts failing hold endpoints and pins over the transition
limit, tries resizes before buffers, and places hold cells where misses share
a driver. On run a0-route-2 (``6_final.odb`` with ``6_final.spef``), with the
scripts of commit 5a164c7, it found these misses:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Hold endpoints (SRAM, scan, data)
     - Data pins (nets) over 75 ps
     - Clock pins (nets) over 75 ps
   * - ``func``, SS
     - 8 (0, 8, 0)
     - 3,198 (745)
     - 25 (6)
   * - ``func``, TT
     - 22 (1, 21, 0)
     - 91 (15)
     - 20 (4)
   * - ``func``, FF
     - 317 (175, 80, 62)
     - 63 (7)
     - 17 (4)
   * - ``shift``, SS
     - 0
     - 3,198 (745)
     - 25 (6)
   * - ``shift``, TT
     - 0
     - 91 (15)
     - 20 (4)
   * - ``shift``, FF
     - 22 (20, 2, 0)
     - 63 (7)
     - 17 (4)

Every failing endpoint of ``shift`` also fails in ``func``, so 317 endpoints
fail in all. They need 317 delay cells one at a time, and 309 where
endpoints share a driver (8 drivers with two endpoints each, so 8 instances
are saved). Of the 745 slow data nets, 632 are fixed by resizing the driver
(440 of them by a Vt swap alone), and 113 need a buffer. The estimate is 422
instances, 0.68% of A0's.

The six slow clock nets carry the 25 clock pins, up to 113.0 ps at SS on the
leaf net ``clknet_5_21__leaf_clk_shader_regs``. The tree is frozen, so the
ECO leaves them, and ``b0_clock_transition_ps`` misses at every corner until
A0's tree is mended.

Repair before the route
-----------------------

The repair and legalization were run without the route (``make b0-repair``,
4 threads) on a copy of run a0-route-2's database, with the files of commit
26b9b22, whose report line for the total of added cells was corrected after
the run. The run is named b0-preroute-1. Its report gave these counts:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Resize for transition
     - 710 cells, 497 of them by a Vt swap alone; 12 put back at their old
       size for want of room within 1 um
   * - Hold cells at shared drivers
     - 14 cells for 28 of the 702 misses under 2 ps
   * - ``repair_design``
     - 488 buffers on 310 nets
   * - ``repair_timing -hold``
     - 683 cells
   * - Legalization
     - 1,185 cells added and 702 resized; no unchanged cell moved, largest
       move 1.728 um (``place47682``)

``scripts/check_b0.py`` then timed the legalized block in each mode and
corner on A0's extraction, with placement estimates for nets that it lacks:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Data pins over
     - Clock pins over, worst (ps)
   * - ``func``, SS
     - 72.3
     - 4.6
     - 98
     - 25, 113.0
   * - ``func``, TT
     - 249.1
     - 3.7
     - 0
     - 20, 108.2
   * - ``func``, FF
     - 308.3
     - 2.0
     - 0
     - 17, 107.9
   * - ``shift``, SS
     - 4,581.2
     - 21.3
     - 98
     - 25, 113.0
   * - ``shift``, TT
     - 4,690.7
     - 8.9
     - 0
     - 20, 108.2
   * - ``shift``, FF
     - 4,752.5
     - 2.0
     - 0
     - 17, 107.9

No endpoint fails setup or hold. Added instances stand at 1.90% of A0's and
the largest move at 1.728 um, so ``b0_instances_added_pct`` and
``b0_largest_move_um`` pass. The 98 data pins at SS are on 42 nets whose pins
the ECO changed. A fresh session still reads A0's extracted wire for them,
which ran to the loads that buffers now drive, while the repair session
estimated them and found no pin over the limit. Their figure is known only
after the route and a new extraction.

The ECO added almost three times the estimate. The 2 ps hold margin and the
faster drivers took the hold misses from 317 to 702, flops could not be
resized where their rows had no room, and ``repair_design`` put 1.6 buffers
on each net it repaired. The detailed route, the final views and the
sign-off of B0 were not run.

Repair on run a0-route-4
------------------------

``make b0-repair`` (4 threads) on run a0-route-4's final database, with the
files of commit 8990fb8, is run b0-preroute-2. The three runs of ``make b0``
before it had stopped in legalization: ``repair_design`` had moved an A0
buffer, ``wire49985``, that it rebuffered, and the 2 um check stopped on it
at 2.16 um. Cells that the repair moves without a new size now go back to
their A0 place before any legalization (``eco_place`` in
``flow/eco_route.tcl``, which the A0 post-route ECO uses as well). The
report of b0-preroute-2:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Resize for transition
     - 664 cells, 509 of them by a Vt swap alone; 14 put back at their old
       size for want of room within 1 um
   * - Hold cells at shared drivers
     - 15 cells for 44 of the 107 misses under 2 ps
   * - ``repair_design``
     - 514 buffers; no slow driver left
   * - ``repair_timing -hold``
     - 82 cells; no hold miss left on the estimate
   * - Cells that the repair moved
     - 2, put back at their A0 place
   * - Legalization
     - 611 cells added and 671 resized (one more put back at its old
       size); none of the 67,850 unchanged cells moved; 73 resized cells
       moved, largest move 1.458 um (``wire54409``)

On the repair's own estimate, hold at FF ended at +2.0 ps. Setup at SS
showed one endpoint at -27.7 ps. It is the path from ``scan_mode`` that only
the flow's constraints time (``scan_mode`` is held by case analysis in both
sign-off modes); a report of the legalized block showed it to
``slice[3].u_slice.slot_select[19]`` at -48.2 ps with the flow's constraints,
and every other path met. The route, the final views and the sign-off of B0
were not run in this session: A0's post-route ECO held the machine's one
detailed-route slot.

The B0 estimate of ``make checks`` on run a0-route-4 (commit 4fafbcb) now
completes: 63 hold endpoints with B0's constraints (all at FF), 708 data
nets over 75 ps (617 fixed by resizing, 467 of them by a Vt swap alone) and
133 instances to add, 0.19% of 68,539. The ECO added 611, 4.6 times the
estimate; most of the difference is the 514 buffers of ``repair_design``
against 91 in the estimate. Why it buffered so many more nets was not
analysed in this session.


Repair on run a0-eco-5
----------------------

``make b0-repair`` (4 threads, commit 6c52cc5's files, under a build folder
of its own) on run a0-eco-5's final database, the first A0 finished from
the post-route ECO, is run b0-preroute-3. Before the repair, B0's
constraints found one hold miss at FF (-0.9 ps) where run a0-route-4 had
given 107. Its report:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Resize for transition
     - 637 cells, 506 of them by a Vt swap alone; 9 put back at their old
       size for want of room within 1 um
   * - Hold cells at shared drivers
     - none (11 misses under 2 ps, no shared driver)
   * - ``repair_design``
     - 466 buffers; one slow driver left
   * - ``repair_timing -hold``
     - 18 cells; no hold miss left on the estimate (+2.1 ps at FF)
   * - Cells that the repair moved
     - 1, put back at its A0 place
   * - Legalization
     - 484 cells added (0.70% of the 68,653 A0 cells that it counts) and 643 resized; none of
       the 68,010 unchanged cells moved; 56 resized cells moved, largest
       move 0.918 um (``wire49982``)

Setup at SS showed one endpoint at -27.2 ps on the repair's estimate, the
flow-only path from ``scan_mode`` seen on run b0-preroute-2. ``make checks``
on run a0-eco-5 estimated 1 hold endpoint and 675 data nets over 75 ps, 0.125%
of the instances; as on run a0-route-4, ``repair_design`` buffered many more
nets than the estimate counts. The route was not run on this database.

``make b0`` on run a0-eco-6
---------------------------

``make b0`` (8 threads, commit 1757314's files, the ECO route's list of
nets without access point seeded with ``net49448``) on run a0-eco-6's final
database stopped after 4 minutes, before the route: 640 cells resized for
transition (506 by a Vt swap alone, 10 put back for want of room), 50 hold
misses under 2 ps with 2 drivers shared by 4 of them, and then
``insert_buffer`` at the first shared driver failed with GRT-0703 (no
segment of the routing connects to the pin position) inside the
incremental global route that the stage opens before its edits. On run
a0-eco-5's database the same step found no shared driver, so it never
called ``insert_buffer``. Which net and pin the global router could not
follow was not read; the step has no fallback for it yet.

Repair on run a0-eco-6
----------------------

Two tries of ``make b0-repair`` (4 threads) on the same database placed the
failure. With ``insert_buffer`` under ``catch``, the stage still stopped on
GRT-0703, so the error came from a later command of the step. The step then
swapped a short cell for the next size in place instead of taking it out,
and stopped on STA-0125 (``instance '' not found``) at that swap: the name
``hold<N>`` found no cell, because ``insert_buffer`` treats the given name
as a base for the name that it makes. The step's old ``remove_buffers
[get_cells hold<N>]`` therefore ran with an empty list, and
``remove_buffers`` with no instance works on every buffer of the block; the
global router stopped there (GRT-0703), as it would when it joins the routes
of nets on either side of removed buffers. That last link was not traced in
the router; the third try, without ``remove_buffers``, did not meet
GRT-0703. The step now takes the cell's name from ``insert_buffer``'s
result, and grows a cell by swapping its size in place, so that it never
takes a cell out. With the files of commit ed080c6 (the same code, comments
aside) the repair, run b0-preroute-4, legalized:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Resize for transition
     - 640 cells, 506 of them by a Vt swap alone; 10 put back at their old
       size for want of room within 1 um
   * - Hold cells at shared drivers
     - 2 cells at 2 shared drivers (4 of the 50 misses under 2 ps)
   * - ``repair_design``
     - 472 buffers; one slow driver left
   * - ``repair_timing -hold``
     - 54 cells; no hold miss left on the estimate (+2.1 ps at FF)
   * - Cells that the repair moved
     - 1, put back at its A0 place
   * - Legalization
     - 528 cells added and 644 resized; none of the 68,340 unchanged cells
       moved; 57 resized cells moved, largest move 0.918 um (``wire49982``)

Setup at SS on the repair's estimate was +7.4 ps before and after it. The
route was not run on this database: A0 moved on to run a0-eco-7.

Route on run a0-eco-7
---------------------

``make b0`` on run a0-eco-7's final database (run b0-route-1, with the B0
step of commit ed080c6) resized 645 cells and added 506 instances: 471
transition buffers, 35 hold cells and no hold cell at a shared driver.
None of the 68,381 unchanged cells moved, the largest move of a changed
cell was 0.918 um, and 2,937 nets changed. The detailed route of those nets
had 11,820 markers after its first iteration (about 12 min) and about
3,177 at 90% of its second, more than the A0 ECO's route meets, when the
machine and its build folder were lost. Nothing of it was kept, so its
marker report was not read by rule or layer. B0 is built again once A0 is.

Runs on runs a0-rebuild-1 and a0-clock-1
----------------------------------------

Run b0-route-2 (``runs/b0_route_2.rst``) is the first B0 that routed and
finished, on run a0-rebuild-1's final database with 2 ps margins: 532
instances added, 632 resized, no unchanged cell moved, largest move
1.458 um, route 12,561 to 0 markers in 48.9 min. The project's B0 check on
its final database read setup -3.2 ps at SS and 102 data pins over 75 ps;
the Vt pass, tried on its extraction, left 58. Run b0-route-3
(``runs/b0_route_3.rst``), on run a0-clock-1, added 3,738 instances with a
10 ps transition margin (over the allowance) and 1,664 with 5 ps; its route
stopped on a pin without access point, and its restart, which tore that net
up with its neighbours, converged (17,596 to 0 markers in 46.5 min). After
its Vt pass the B0 check read setup +26.0 ps at SS, hold +4.4 ps at FF, 15
data pins over 75 ps at SS and the two root-buffer inputs on the
``clk_shader`` port net at 95.5 ps (the SDC's BUFx4 drives the port); 1,664
instances added (2.42%), largest move 1.458 um.

Run b0-fix-1 (``runs/b0_fix_1.rst``), on run a0-port-2, is the first with
the second round. The first round added 1,660 instances and routed
(17,772 to 0 markers in 45.3 min); the second found 15 slow drivers and 7
nets that coupled over 1 fF more onto clock nets, added 212 instances and
routed after one retry on a pin without access point (4,092 to 0 markers in
44.3 min). The B0 check read setup +16.6 ps at SS, hold +4.7 ps at FF, 2
data pins over 75 ps at SS and no clock pin over 75 ps; 1,872 instances
added (2.72%). The largest move, 2.484 um, breaks the 2 um bound: the
second round measures moves from the first round's places, not A0's.

Run b0-fix-2 (``runs/b0_fix_2.rst``), on run a0-port-2 and run b0-fix-1's
first round, is the first with the third round, the bound from A0's
places and the upsizing of each round's estimated nets. The second round
added 213 instances and routed after one retry on the same pin without
access point (44 nets torn up, 2,692 to 0 markers in 43.2 min); the third
found 6 slow drivers and 4 nets beside clock nets, added 26 instances and
routed (708 to 0 markers in 39.4 min). The B0 check read setup +16.7 ps at
SS, hold +5.0 ps at FF, no data pin over 75 ps, no clock pin over 75 ps,
1,899 instances added (2.76%) and a largest move of 1.458 um.
