A0 trial placement
==================

The first placement of the full-size design on the planned floorplan, from
commit c8ad5a9 with ``make place`` at 8 threads. It set the collector count
and the outline.

Size
----

Synthesis (flat, LVT) gave 44,551 cells and 6,929 um2. The scan swap adds
911 um2. At 46% utilization with the macros' 23,876 um2, the floorplan script
derived a core of 331.99 x 207.63 um (aspect 1.599): a control column of
39.96 um, four slices of 73.01 um (two 16.72 um macros and a 39.57 um logic
column) and a north band of 39.39 um above the 168.24 um macro stack.

After placement and repair the block has 55,231 cells without taps and fill
(12,492 flops, 15,710 buffers), against the specification's 55,000. With
``COLLECTORS`` at 3 the design is within 0.5% of that figure, so the
parameter stays at its planned value. Two collectors would remove a third of
the 4,608 slot flops and their crossbar and land well under the figure; four
would add as much again.

Timing
------

From the flow's placement report (estimated parasitics, ideal clocks)::

    slack slow  setup clk_shader WNS     27.2 ps  TNS        0.0 ps  failing      0
    slack slow  setup clk_fabric WNS    160.1 ps  TNS        0.0 ps  failing      0
    slack fast  hold clk_shader WNS    -13.8 ps  TNS    -1511.4 ps  failing    289
    cells 55231 (flops 12492, scan 12480, buffers 15710), macros 18, taps and fill 8915
    area cells 8953.5 um2, macros 23876.2 um2, core 68931.5 um2, utilization 47.6%

The worst ``clk_shader`` path runs from ``u_intake.input_desc`` to
``u_intake.queue``: the remap addition, of which about 400 ps is a ripple
carry of FAx1 and HAxp5 cells from the stock adder map. The arbiter to slice
3 command path of review finding R12 ends at
``slice[3].u_slice.bank[1].u_bank.command_address[0]`` with 757 ps of arrival
and 173.9 ps of slack, so the per-bank priority alone fits the cycle with the
330 um wire.

Hold at FF is left for repair after the clock tree.

Picture
-------

.. image:: images/place_a0_trial.png

Cell density over the floorplan (macros in blue). Each slice's logic sits in
the upper half of its column beside banks 2 and 3, and the column beside
banks 0 and 1 is nearly empty, so the read registers of banks 0 and 1 are
not yet against their macro pins.
