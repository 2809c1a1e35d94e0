Run a0-balance-1
================

Run a0-balance-1 takes the flow's new tree balance (commit fb119ef) through
the clock tree and global route, as ``make grt NUM_CORES=12`` in a clean
clone of commit b40daa9. The synthesis, floorplan and placement databases
were copied, with their dates, from run a0-rebuild-1 (commit e0451f7),
because no input of those stages differs between the two commits: the
changes since e0451f7 are the tree balance, the tree trial's report and
the ``grt`` target. The run stops after global route by plan, since its
detailed route (about 38 GB) could not share the machine with the
post-route ECO of run a0-rebuild-1.

Clock tree
----------

The balance's own lines, then the flow's estimate after the tree::

    cts: pass 0 delayed 36 of 65 clock gates, target 358.1 ps
    cts: pass 1 delayed 27 of 65 clock gates, target 358.1 ps
    cts: pass 2 delayed 18 of 65 clock gates, target 358.1 ps
    cts: pass 3 delayed 0 of 65 clock gates, target 358.1 ps
    cts: pass 0 delayed 699 of 1340 leaves, target 377.3 ps
    cts: pass 1 delayed 365 of 1340 leaves, target 377.3 ps
    cts: pass 2 delayed 227 of 1340 leaves, target 377.3 ps
    clock clk_shader slow sinks 11901  insertion  393.5 ps  earliest  355.4 ps  skew   38.0 ps  SRAMs 18 at 362.8 to 378.0 ps
    clock clk_shader fast sinks 11901  insertion  260.2 ps  earliest  219.4 ps  skew   40.8 ps  SRAMs 18 at 226.4 to 240.9 ps

These repeat trial gates2 of ``runs/a0_trial_tree_balance.rst`` line for
line, at 12 threads in place of 3.

Against run a0-rebuild-1
------------------------

Both runs start from the same placement at 12 threads. Figures are the
flow's own, on estimated wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-rebuild-1 (flow's balance before fb119ef)
     - a0-balance-1
   * - Spread of ``clk_shader`` sinks at SS after the tree
     - 84.4 ps (309.0 to 393.5)
     - 38.0 ps (355.4 to 393.5)
   * - Hold cells added by the tree step
     - 3,442
     - 4,363
   * - Tree step time
     - 14.9 min
     - 17.4 min
   * - Global route overflow and usage
     - 0, 17.54%
     - 0, 17.10%
   * - Wire length after the first global route
     - 939,481 um
     - 919,402 um
   * - Slew repair after global route
     - 964 buffers on 521 nets
     - 631 buffers on 361 nets
   * - Setup repair, final WNS at SS
     - +0.7 ps (28 endpoints repaired)
     - +0.9 ps (15 endpoints repaired)
   * - Hold repair at 5 ps
     - 913 buffers for 1,587 endpoints
     - 659 buffers for 689 endpoints
   * - Hold repair at 10 ps
     - 2,623 endpoints; 950 hold buffers by the repair's own line, 2,597
       cells by the stage's ``grt:`` line
     - 2,490 endpoints; 2,460 hold buffers by both lines
   * - Cells after global route
     - 68,313
     - 68,508
   * - Global route stage time
     - 108.7 min, with tree trials beside it
     - 84.6 min, with the post-route ECO of run a0-rebuild-1 beside it

The hold cells of the tree step and both repairs add up to 7,482, as in
trial gates2, against the 7,500 that the trial record counts on run
a0-rebuild-1's global route. The gated subtrees reach their sinks later
in the new tree, and the extra hold cells of the tree step are won back
after global route. On run a0-rebuild-1 the two counts of the repair at
10 ps disagree (950 and 2,597), which was not traced.

The stage's last report, after the legalization of the hold cells,
reads a worst setup slack of -146.0 ps and 25 pins over 100 ps (worst
``hold58010/A`` at 227.0 ps), against -102.7 ps and a similar list on run
a0-rebuild-1, whose post-route ECO then started from -32.5 ps at SS on
extracted wires. These are the flow's figures on the wires of the global
route before it is updated for the moved cells, and are not a judgement
of the tree.

What was not run
----------------

Detailed route, the post-route ECO, the finish and sign-off were not run,
so the skew over every sink on extracted wires, which the specification
holds to 80 ps, is still unknown for this tree. The global route database
is kept in the run's build folder for the next stage, and no layout
picture is committed because no GDS exists.
