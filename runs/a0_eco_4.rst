Run a0-eco-4: the post-route ECO routes
=======================================

Run a0-eco-4 runs the post-route ECO stage (``flow/eco.tcl`` through
``scripts/eco_retry.sh``, 8 threads) on run a0-route-4's routed database,
with the stage's files of commit b4e8ad5: the edits of run a0-eco-3, and
one change before the detailed route. The three nets that DRT-1231 had named
in run a0-eco-3 were still listed, so they were torn up before the route, as
that run's second and third attempts had done. **The detailed route
converged**: 631, 41, 14 and then 0 markers, in 35.2 min (router peak
36.8 GB). It was a trial of the route only: its edits did not yet include
the port-register step of run a0-eco-5, and it did not go on to the finish
or to sign-off.

Diagnosis
---------

The iteration 1 report of run a0-eco-3's fourth route
(``5_4_eco_drc.rpt-1.rpt``) was read again, by rule, layer and net. It
holds all 809 markers of the router's table. The earlier count of 34 in the
record of run a0-eco-3 was a misreading, and that record now says so. By
rule and layer::

    482 Metal Spacing M2
    286 Metal Spacing M1
      6 Short M6
      6 Recheck M3
      6 Lef58EolKeepOut M2
      5 Short M2
      5 Metal Spacing M6
     ...

By net, 768 markers are between ``VDD`` or ``VSS`` and a net that carries
one of the tree's non-default rules (``CTS_NDR_*``, double spacing): the
root nets of the gated trees, such as ``clknet_0_*.slot_clk`` (434),
``clknet_0_*.read_clk`` (93), and the clock gates' output nets. One marker,
for example, lies between the ``VSS`` rail and the V1 via that run
a0-route-4 placed on pin ``A`` of ``clkbuf_4_1__f_...slot_clk``, 18 nm
apart on M1 and 27 nm on M2. The kit's own rule allows both; the net's rule
asks for twice that. None of these nets was changed by the ECO, and the
flow's route, which placed those vias, ended with no marker.

Reading: the router judges a kept wire's via on a cell pin by the net's
non-default rule, while in the flow's route the same via was the pin's
access and was not judged so. No iteration can move a via that a pin and a
rail fix in place, so those markers stay.

``drt::check_drc`` on a 30 by 50 um box around that marker found no marker
between supply and clock nets on run a0-route-4's routed or filled database,
nor on the placed ECO database, and 127 others (end-of-line keep-out on M2
and the like) on the routed database, which the flow's route had left at
none: it does not judge as the router does, so it was not used further.

The change
----------

Before the route, the stage now takes the non-default rule off every net
that has one (138 nets): the wires stay where the flow routed them, at the
double spacing, and the ECO's new and changed clock nets are routed at the
kit's rule. Commit b4e8ad5.

Result
------

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run a0-eco-3, attempt 3
     - Run a0-eco-4
   * - 0
     - 1,396 (30.3 min)
     - 631 (15.0 min), no M1 marker, 13 M2 spacing
   * - 1
     - 809 (30.7 min)
     - 41 (15.2 min)
   * - 2
     - stopped by DRT-1231 on ``net48946``
     - 14
   * - 3
     -
     - 0

The stage then wrote ``5_4_eco.odb``, extracted it and timed it (the
stage's own report, both corners in one session, flow constraints)::

    slack after the ECO
    slack slow setup clk_shader WNS     35.5 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS     13.5 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS      2.2 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_fabric WNS     10.6 ps  TNS        0.0 ps  failing      0
    slew after the ECO: 2 pins over their limit
    wire50073/A                           100.00  106.61   -6.61 (VIOLATED)
    wire49921/A                           100.00  100.66   -0.66 (VIOLATED)

Before the ECO the same report read hold at FF -4.4 ps (12 endpoints) and
14 pins over their limit (8 of them clock pins, worst 122.9 ps). The two
pins left are on 38 um nets between wire buffers (``wire50074`` to
``wire50073``, ``wire49922`` to ``wire49921``) that the slew repair did not
change; run a0-eco-5 upsizes their drivers. Hold buffers are 7.7% of cell
area (815.5 of 10,584.1 um2).

Files: the stage's log and report of this run are kept outside the
repository; the numbers above are copied from them.
