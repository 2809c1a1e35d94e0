A0 first closure run
====================

The first run of the closure flow from a clean build at commit c601fc4
(``make place`` then ``make final`` at 8 threads). It reached detailed
routing within this record; the GDS and the whole sign-off run had not been
made when the record was written.

What changed from the trial
---------------------------

The adder map is left empty, the SRAM clock pins are taken off the clock
while the tree is built and hung on the register tree after it, the tree
uses BUFx12 with small clusters for the clock gates, clock wires are
estimated on M5 and the hold margin is 5 ps instead of 20.

What the tools said
-------------------

Placement (flow report, estimated parasitics)::

    slack slow  setup clk_shader WNS    158.6 ps  TNS        0.0 ps  failing      0
    slack fast  hold clk_shader WNS    -14.1 ps  TNS    -1269.9 ps  failing    195
    cells 55669 (flops 12492, scan 12480, buffers 15993), macros 18, taps and fill 8915

Clock tree, before repair (late arrivals at every flop and SRAM)::

    clock clk_shader slow sinks 11901  insertion  446.8 ps  earliest  327.8 ps  skew  119.0 ps
    clock clk_shader fast sinks 11901  insertion  303.4 ps  earliest  196.5 ps  skew  107.0 ps
    clock clk_fabric slow sinks   609  insertion  141.8 ps  earliest  136.7 ps  skew    5.1 ps

After the tree and its repair::

    [INFO RSZ-0032] Inserted 4535 hold buffers.
    slack slow setup clk_shader WNS     99.3 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS     -4.3 ps  TNS       -7.9 ps  failing      4

Global route, then its repair::

    Total          8240403       1343797           16.31%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 380 hold buffers.

Diagnosis
---------

The empty adder map moved the worst placed path from the remap addition to
the collector pending update, and setup gained 131 ps. Taking the SRAMs off
the tree during its build cut the hold buffers from 11,309 to 4,915 in all.
Insertion and skew still miss the specification's 350 ps and 80 ps at SS.
The SRAMs arrive between 344.7 and 446.8 ps and set the latest sink, so the
register tree's branches to the north-east slices are the next work. Most
hold misses before repair are on scan paths (934 below zero at SS), then on
data and SRAM inputs.

Detailed route, first iterations::

    [INFO DRT-0199]   Number of violations = 31550.
    [INFO DRT-0199]   Number of violations = 8529.

The router was in its second optimization iteration, at about 55 minutes and
32 GB, when this record was written. It was converging but had not finished.

Not yet checked
---------------

Detailed routing, antennas, fill, GDS, DRC, LVS, IR drop and the sign-off
timing with extracted parasitics were not finished in this record.
