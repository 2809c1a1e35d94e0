A0 trial clock tree and global route
====================================

The stock tree step and global route on the trial placement (commit
c8ad5a9), to see what the closure needs. The run was stopped in the timing
repair after global route.

What the tools said
-------------------

From the tree step::

    [INFO CTS-0011]  Clock net "clk_shader" for macros has 83 sinks.
    [INFO CTS-0011]  Clock net "clk_shader_regs" for registers has 2603 sinks.
    [INFO RSZ-0032] Inserted 11309 hold buffers.

From global route, after the tree and repair::

    Total          8218481       1366848           16.63%             0 /  0 /  0

The repair after global route stayed at -42.3 ps on a scan path into
``u_intake.queue[0][64]/SI`` for over 400 iterations.

Diagnosis
---------

The tree builder put the 18 macros and the 65 clock gates on a tree of their
own and balanced the register tree against it with delay buffers. Register
sinks reached about 475 ps of insertion, against the specification's 350 ps.
The hold repair then inserted 11,309 buffers at a 20 ps margin, about a fifth
of the cells, far above the 10% area target and the room that the B0 ECO
needs. Global routing has ample room (16.6% of the resources, no overflow).

Fix for the next run
--------------------

The SRAM clock pins go onto the register tree after the tree is built, the
clock wires are estimated on M5, the hold margin is set from the measured
histogram, and the adder map is left empty so that the remap addition does
not use a ripple carry.
