A0 clock tree trial: where long clock nets may be split
========================================================

Four clock tree builds on run a0-route-3's placed database, each through
the SRAM chains and the leaf balance of the flow, without repair. The
below-the-trunk rows ran the split rule of commit a42d999; the
registers-only rows ran an earlier rule, not committed, that split only nets
whose loads are all registers or macros. The first row is run a0-route-3's
own tree step. Run with
``make BUILD=build/a0r3 cts-trial CTS_TRIAL=... CTS_TRIAL_ARGS=...`` at
four threads. Figures are on estimated wires at SS, as the trial's report
gives them; they are not extracted figures.

Why
---

Run a0-route-3 measured, on its extracted wires, a clock insertion of
522.2 ps and a spread of 250.5 ps at SS, against 259.1 ps and 62.0 ps for
run a0-route-2. The only change to the tree between the two runs was a step
that moved the loads of slow clock nets behind chains of buffers. Its own
lines in run a0-route-3's tree log::

    cts: clknet_0_clk_shader_regs at 89.4 ps, 4 loads moved behind 2 buffers
    cts: clknet_2_1_0_clk_shader_regs at 100.9 ps, 6 loads moved behind 2 buffers
    cts: clknet_2_3_0_clk_shader_regs at 101.8 ps, 6 loads moved behind 1 buffers
    cts: 1016 of 1340 leaves delayed, 95th percentile 373.1 ps

against run a0-route-2's ``105 of 1343 leaves delayed, 95th percentile
318.0 ps``. Splitting the root and trunk nets delayed whole quarters of the
tree, the 95th percentile that the leaf balance aims at moved 55 ps later,
and three quarters of the leaves got a delay buffer.

Where the slow nets are
-----------------------

A probe of the tree (trunk buffers 50 um apart, no split) listed the loads of
the nets over 75 ps. ``clknet_5_21__leaf_clk_shader_regs`` is an H-tree leaf
net whose driver stands at (172.1, 125.1) and whose cluster buffers stand up
to 115.4 um away, at (280.6, 118.1), with 126.4 ps at their inputs. The tree
builder shares out its leaves evenly by count, so where registers are sparse
(between SRAM columns) one leaf net reaches clusters far from its own
region. The two clock-gate level nets of ``clk_shader``
(``clknet_1_0_0_clk_shader``, ``clknet_1_1_0_clk_shader``) reach leaf
buffers 113 to 126 um away in the same way. With trunk buffers 100 um apart,
two trunk nets (``clknet_2_1_0``, ``clknet_2_3_0``) stood at 101.0 and
106.4 ps, and upsizing their drivers to BUFx24 did not bring them to 75 ps.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Trunk buffer distance
     - Splits
     - Insertion (ps)
     - Skew (ps)
     - Leaves delayed
     - Worst clock net (ps)
   * - 100 um (run a0-route-3)
     - any net
     - 420.3
     - 131.9
     - 1,016 of 1,340
     - 76.6
   * - 100 um
     - registers only (none found)
     - 363.7
     - 76.8
     - 264 of 1,340
     - 127.0
   * - 50 um
     - registers only (none found)
     - 387.0
     - 92.1
     - 0 of 1,340
     - 126.4
   * - 100 um
     - below the trunk
     - 366.2
     - 78.3
     - 983 of 1,340
     - 107.9 (trunk)
   * - 50 um
     - below the trunk
     - 388.4
     - 84.1
     - 746 of 1,340
     - 72.8

Decision
--------

Run a0-route-4 takes trunk buffers 50 um apart and splits only nets below
the trunk: the one build with every clock net under 75 ps on the estimate,
at 22 ps more insertion and 6 ps more skew than the unsplit tree. The
splits below the clock gates still move 746 leaves' balance target, so the
insertion stays about 20 ps above run a0-route-2's tree. Run a0-route-2
showed that the estimate reads long clock nets low (126 ps estimated,
170 ps extracted on ``clkbuf_leaf_224_clk_shader_regs/A``), so the
extracted figures of run a0-route-4 decide.

What was not tried
------------------

The tree builder's own options for the leaf assignment
(``-clustering_unbalance_ratio``, ``-sink_clustering_levels``) were not
tried; their effect on the leaf nets is not known here.

Judged on the global route estimate
-----------------------------------

Run a0-route-4 (trunk buffers 50 um apart, splits below the trunk) left
every clock net at or under 74.7 ps on the placement estimate after its
tree, yet its global route step listed clock pins over 100 ps on the global
route estimate (``clkbuf_regs_0_clk_shader/A`` at 120.6 ps). A probe then
globally routed trial trees without repair (scratch script, 4 threads) and
listed every clock net over 75 ps on the global route estimate:

.. list-table::
   :header-rows: 1

   * - Tree
     - Clock nets over 75 ps (global route estimate)
     - Worst
     - Insertion, skew at SS (placement estimate)
   * - run a0-route-4, after its global route repair
     - 8: three split nets, two H-tree leaf nets, a clock-gate leaf net,
       a gated trunk net
     - 152.3 ps (``clknet_split_0_2``, loads 40 to 52 um away)
     - 388.5 ps, 84.0 ps
   * - splits below the trunk, one chain per net (the a0-route-4 rule)
     - 6
     - 123.8 ps (``clknet_5_20__leaf_clk_shader_regs``)
     - 388.4 ps, 84.1 ps
   * - far loads grouped within 40 um, one chain per group, buffers
       40 um apart
     - 4, none of them a split net
     - 117.5 ps (``clknet_5_20__leaf_clk_shader_regs``)
     - 393.4 ps, 84.5 ps
   * - grouped, with clock wires estimated at the platform's correlated
       51 ohm/um instead of M5's 19
     - 2
     - 110.9 ps (``clknet_leaf_12_clk_shader``)
     - 478.4 ps, 144.0 ps (on the higher resistance)

One chain for all far loads of a net ends at their centre, so when the far
loads lie on two sides the chain's last net is long again; a chain per group
mends that. The nets that remain were at or under 75 ps on the placement
estimate and were never repaired: the M5 estimate reads long clock nets
low. The grouped split is in the flow from the commit that adds this
section, after run a0-route-4, and has not been through detailed route. The
remaining nets need the clock-net repair judged on the global route
estimate, or a clock wire estimate that matches the router; neither has
been tried beyond this probe.
