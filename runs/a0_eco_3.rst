Run a0-eco-3: post-route ECO on run a0-route-4
==============================================

Run a0-eco-3 runs the post-route ECO stage (``flow/eco.tcl``, through
``scripts/eco_retry.sh``, 8 threads) on run a0-route-4's routed database
``5_3_fillcell.odb`` in ``build/flow``, with the stage's files of commit
76629ad. The extraction ran first in a session of its own
(``flow/eco_extract.tcl``, 1 min). **The run did not reach a routed
database**: each of its three attempts stopped in the detailed route on a
pin without access point (DRT-1231), so nothing after the route was
measured and A0's figures stay those of run a0-route-4.

What the stage found
--------------------

Its timing on the extracted wires, before any edit, equals run a0-route-4's
sign-off for hold::

    slack slow setup clk_shader WNS     34.8 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS     -4.4 ps  TNS      -22.2 ps  failing     12
    slew before the ECO: 14 pins over their limit

Slow clock nets
~~~~~~~~~~~~~~~

A probe of run a0-route-4's final database (extracted wires, SS) listed the
clock nets over 75 ps and the wire that each carries, by layer:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst load (ps)
     - Loads
     - Wire by layer (um)
   * - ``clknet_leaf_30_clk_shader_regs``
     - 122.9 (two flops 25 um away)
     - 8
     - M2 23.0, M3 53.8, M4 4.2, M5 37.9
   * - ``clknet_5_20__leaf_clk_shader_regs``
     - 119.6 (two buffers 77 um away)
     - 7
     - M5 80.1, M6 89.0, M7 30.6
   * - ``clknet_leaf_12_clk_shader``
     - 117.6 (two clock gates 57 um away)
     - 5
     - M5 87.7, M6 73.9
   * - ``clknet_split_2_2``
     - 102.9
     - 5
     - M5 88.4, M6 61.5, M7 42.8
   * - ``clknet_split_3_1``
     - 102.0
     - 7
     - M5 88.9, M6 147.8, M7 41.2
   * - ``clknet_5_13__leaf_clk_shader_regs``
     - 98.6
     - 8
     - M5 84.6, M6 62.6
   * - ``clknet_split_0_2``
     - 91.2
     - 9
     - M5 86.5, M6 88.2, M7 2.7

Six of them are BUFx12 nets of 150 to 280 um of wire on M5 to M7, whose far
loads see the wire's own delay; upsizing the driver does not help those.
``clknet_leaf_30_clk_shader_regs`` is short, but its route to two flops ran
on M2 and M3.

The stage now repairs clock nets on the extracted wires before it repairs
data: the loads over 70 ps of a net over 75 ps are grouped (40 um), and each
group 10 um or more from the driver gets a BUFx12 halfway to it, driving
that group alone. The changed nets go back to the global route, which keeps
clock nets on M5 to M7. Run a0-eco-3 added 12 such buffers on the seven
nets; on estimates for the new nets, the pins over their limit fell from 14
to 6 (all data pins).

Port-register skew
~~~~~~~~~~~~~~~~~~

The same probe walked the clock path of the latest port register at SS and
of an ungated one (flow constraints with both corners loaded, so the
figures differ from sign-off's, which loads one corner: ``operand[300]``
reads 390.7 ps here and 365.6 ps at sign-off):

.. list-table::
   :header-rows: 1

   * - Point
     - ``slice[0].u_slice.operand[300]`` (ps)
     - ``slice[0].u_slice.write_pending`` (ps)
   * - Clock gate input (``u_output_gate``)
     - 272.0
     - no gate
   * - Clock gate output
     - 296.0
     -
   * - Register clock pin
     - 390.7
     - 301.6

The operand registers, which drive ``opd_src*``, sit behind each slice's
output clock gate, and that gate hangs from a leaf of the ``clk_shader``
tree (``clkbuf_leaf_2_clk_shader``, 268.8 ps at its output), as late as the
leaf drivers of ungated registers. Three more buffer levels follow the gate,
so those registers arrive about 89 ps after the ungated ones. Sign-off counts
385 of 2,233 port registers over the 50 ps window at SS, the operand
registers of four slices. The fix is in the tree build: hang the output
gates from a tap about 90 ps earlier, or let the tree builder count the
gated trees' own insertion. It was not tried in this run.

The ECO's edits
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock nets over 75 ps
     - 7 nets, 12 buffers added, no driver upsized
   * - ``repair_design -slew_margin 10``
     - 34 slew misses, 30 buffers, 1 cell resized
   * - ``repair_timing -hold`` (5 ps margin, 10 ps setup margin)
     - 53 endpoints under the margin (worst -9.7 ps on an SRAM write data
       pin, which the flow's SDC holds to a 25 ps margin), 8 hold buffers,
       final +5.1 ps on the repair's estimate
   * - Placement
     - 84 cells added and 1 resized; added cells placed with every other
       cell locked; no unchanged cell moved; the resized cell moved
       0.810 um (``wire54409``)
   * - Nets routed again
     - 162 changed nets

Detailed route
--------------

``scripts/eco_retry.sh`` allows three attempts; each tears up, before it
routes, the nets that the earlier ones named. Each attempt wrote the stage's
log anew, so attempt 1's lines are lost; the retry now keeps each failed
attempt's log (``ECO_RETRY_LOG``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Markers after iteration 0
     - After iteration 1
     - Stopped by DRT-1231 on
   * - 1
     - not reached
     - not reached
     - ``net49448``, in iteration 0, about 19 min into the route; a rerun
       at 10 threads without the list stopped the same way
       (``slice[2].u_slice.collector[1].source[2].slot[90]/SE``, after
       588 markers at 40% of iteration 0)
   * - 2
     - 1,383
     - 807
     - ``net48934``, in iteration 2
   * - 3
     - 1,396 (30.3 min)
     - 809 (30.7 min)
     - ``net48946`` (``slice[3].u_slice.operand[300]/SE``), 9 min into
       iteration 2; 75.9 min of route, router peak 37.2 GB

Attempt 3's markers by rule and layer, from the router's own tables::

    iteration 0, 1,396 markers
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0      9      0     30      0      9      0      5
    EOL                  0      9      0      6      0      3      0      2      0      2      0
    Metal Spacing      286    495      0     10      0      2      0      2      0     23      0
    Recheck              0     13      0      8      0     17      0      8      0      1      0
    Short                0     48      3    101      0     16      6     46      0     92      0
    eolKeepOut           0     72      0     24      0     21      0      6      0     21      0

    iteration 1, 809 markers
    Viol/Layer          M1     M2     M3     M4     V4     M6
    CutSpcTbl            0      0      0      0      3      0
    EOL                  0      2      0      0      0      0
    Metal Spacing      286    482      2      0      0      5
    Recheck              0      3      6      1      0      0
    Short                0      5      2      0      0      6
    eolKeepOut           0      6      0      0      0      0

768 of the 809 markers are M1 and M2 spacing, and the 286 on M1 did not
move between the iterations, as in run a0-eco-2 (682 spacing markers after
iteration 1, most of them between a supply and a clock net). Their place
was not read: the router writes its marker report only at the end of a
route. The three nets named by DRT-1231 are scan-enable nets of densely
packed SDFHx1 flops (11 to 15 flops within about 5 by 3 um). The stage was
run once more to its placement only (``IRWELL_ECO_STOP=route``) and the
placed edits compared with the flops of those nets: no added or resized
cell lies within 3 um of any of them. The ECO did not change these nets
(the second and third attempts tore up the earlier ones' nets before the
route), so the router tore them up itself; where and why was not read. The
stop is not caused by an edit beside the pin.

Where this leaves the stage
---------------------------

- The edits and their placement work: 84 cells added, one resized, no
  unchanged cell moved.
- The route does not converge within three attempts, at about 30 min an
  iteration at 8 threads: the router stops in iteration 2 on pins of nets
  that the ECO did not change. ``make final`` therefore still finishes from
  the router's database (commit 846a70e).
- A fourth route (commit 3e9b71e, ``IRWELL_ECO_END_ITER=2``, the three
  nets listed beforehand, 8 threads) gave 1,399 markers after iteration 0
  and 809 after iteration 1, and wrote the iteration 1 report
  (``5_4_eco_drc.rpt-1.rpt``). It was stopped during iteration 2 for the
  session's end. Correction (run a0-eco-4): this record first said that
  the report lists only 34 markers, none on M1. Read again by rule, layer
  and net, it lists all 809: 768 are M1 and M2 spacing between a supply
  rail and the pin vias of nets that carry the tree's non-default rule.
  The supply pins of the added cells were not the cause. Run a0-eco-4
  takes that rule off before the route, and its route converges.
- Next, as planned then (superseded by run a0-eco-4): count the M1
  markers with the added cells' supply pins connected and not connected,
  and give DRT-1231's nets their access points before the route.

