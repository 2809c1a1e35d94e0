Run a0-eco-5: ECO with port-register groups, finish and sign-off
================================================================

Run a0-eco-5 is ``make eco`` (8 threads, commit a057f71), then
``make eco-vt`` and ``make finish`` (the Vt swap and the finish were run
from the working tree of commit 1af8c45, whose Makefile and
``flow/eco_vt.tcl`` they are), then ``signoff run signoff/irwell_opc.toml
-j 8 --record``, on run a0-route-4's routed database. It is the first A0
block finished from the post-route ECO's database. Figures in
``runs/signoff.csv`` at the commit that adds this record are this run's.

What the ECO did
----------------

From the stage's report (``5_4_eco.txt``, flow constraints, both corners
in one session):

- Port-register groups: the registers on port paths (3,186 by the stage's
  search; sign-off counts 2,233) arrived from -50.5 to +62.8 ps about their
  mean at SS. Six groups more than 35 ps late were hung earlier through one
  BUFx12 each: the clock gates ``u_desc_gate``, slice 0's ``u_output_gate``
  and ``u_write_back_gate`` from ``clknet_split_2_2``, and the leaf buffers
  222, 223 and 224 of ``clk_shader_regs`` from ``clknet_split_0_1``; a
  second pass on the estimates hung four more leaf buffers. Estimate after:
  -39.8 to +43.1 ps.
- Clock nets over 75 ps: 6 nets, 11 buffers.
- Slew: 30 buffers and 1 resize by ``repair_design``; four buffers that
  drove data pins over 100 ps upsized to BUFx6f, one of them undone for
  want of room (``wire50074``).
- Hold: 8 to 9 hold buffers (RSZ), worst +5.1 ps on the repair's estimate.
- Placement: 132 cells added, 3 resized (largest move 0.972 um), no
  unchanged cell moved.
- Detailed route: attempt 1 stopped after 11.5 min with DRT-1231 on
  ``net49448`` (``slot[90]/SE``), as in run a0-eco-3; the retry tore it up
  and routed: 712, 41, 14, 1, 1, 0 markers in 32.3 min, router peak
  36.7 GB. The whole stage took 56 min.
- After the route, on the extracted wires: setup +18.4 ps at SS (the
  stage's session), hold +4.1 ps at FF, one pin over 100 ps
  (``wire50073/A``, 102.9 ps), port registers -44.2 to +41.0 ps about the
  mean.

``make eco-vt`` then swapped ``wire50074`` (BUFx3, LVT) to SLVT, the same
layout: no pin over its limit. A fresh session on the same database reads
setup at SS as +1.0 ps on the flow's constraints, on a path from
``scan_mode`` into ``slice[3].u_slice.slot_select[19]``; the stage's own
session had read 18.4 ps. ``scan_mode`` is held at 0 in both sign-off modes,
and sign-off's worst setup path is another (below).

Sign-off
--------

``SIGNOFF FAIL``: 25 checks passed; ``slack``, ``electrical`` and
``clocks`` failed. ``slack`` and ``electrical`` failed only because
``signoff/pending`` still held rows for hold and slew, under which nothing
failed any more; ``clocks`` failed on such a row too, and on port skew:

.. list-table::
   :header-rows: 1

   * - Item
     - Run a0-route-4
     - Run a0-eco-5
   * - Setup, worst (sign-off figure)
     - +34.8 ps
     - +33.1 ps, ``u_shader_reset_sync.stage[2]`` to
       ``slice[3].u_slice.slot_select[19]``, func SS
   * - Hold, worst
     - -4.4 ps at FF, 12 endpoints
     - +4.1 ps, none failing
   * - Slew, data and clock pins (limit 100 ps)
     - 14 pins over, worst 122.9 ps at SS
     - none over; worst 98.2 ps at SS (``wire49981/A``)
   * - Clock-pin slew at TT (limit 60 ps)
     - 118.6 ps
     - 47.5 ps
   * - Port-register skew (limit 50 ps)
     - 62.6 ps SS, 51.5 ps TT (385 over)
     - 51.0 ps SS (1 over: ``slice[0].u_slice.write_data[13]``), 44.1 ps
       TT, 40.9 ps FF
   * - IR drop, VDD / VSS
     - 2.32% / 2.35%
     - 2.32% / 1.92%
   * - DRC
     - nothing beyond stock rules
     - nothing beyond stock rules (65,812 stock markers not judged)
   * - Clock skew, sign-off figure
     -
     - 92.9 ps, mean arrival 298.5 ps at SS

Sign-off's clock arrivals at SS, by group of port registers, against its
mean of 298.5 ps (from its ``sink`` rows): slice 1's operand registers
-40.2 to -35.0 ps, slice 0's +35.7 to +39.9 ps, slice 0's ``write_data``
registers +38.5 to +52.6 ps, ``slot_select`` -24.7 to +35.2 ps. So the
group behind slice 0's write-back gate, which the stage had hung from
``clknet_split_2_2`` (a net at 102.9 ps at its loads, later split by the
clock repair), gained far less than the stage's estimate (about +10 ps),
and the window's two ends are 93 ps apart. Run a0-eco-6 changes the step:
a chain of buffers from a net under the clock limit brings each group to
the mean, and early groups get a chain on their own net.

Layout: ``runs/images/a0_eco_5.png``.
