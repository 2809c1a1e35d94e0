Run a0-eco-6: port-register groups by chains, finish and sign-off
=================================================================

Run a0-eco-6 is the steps of ``make eco`` after the extraction (8 threads,
commit 5f8dac4; the extraction of run a0-eco-5 was unchanged), then
``make eco-vt`` and ``make finish``, then ``signoff run
signoff/irwell_opc.toml -j 6 --record``, on run a0-route-4's routed
database. The list of nets that lost their access point held ``net49448``
from the start, as the retry of run a0-eco-5 had found it; a first try of
the run from ``make eco`` itself stopped before the route, on a helper
procedure that the working tree had changed under it, and is not counted.
Figures in ``runs/signoff.csv`` at the commit that adds this record are
this run's.

What the ECO did
----------------

From the stage's report (``5_4_eco.txt``; flow constraints, both corners
in one session):

- Port-register groups: 3,107 registers of ``clk_shader`` from -50.5 to
  +62.8 ps about their mean at SS. Nine late groups were hung from a net
  up their clock path through a chain of BUFx12 (slice 0's output and
  write-back gates and ``u_desc_gate`` from ``clknet_0_clk_shader`` or
  ``clknet_1_0_0_clk_shader``, and leaf buffers of ``clk_shader_regs``),
  and ten early groups (slice 1's output gate and eight leaf buffers) got
  a chain on their own net: 50 buffers. Estimate after the clock repair:
  -28.3 to +38.8 ps.
- Clock nets over 75 ps: 6 nets, 11 buffers. Slew: 30 buffers, 1 resize,
  4 drivers upsized (one undone for want of room). Hold: 354 endpoints
  under the margin after the port step (53 before it, in run a0-eco-3),
  +5.0 ps on the repair's estimate; most of the 463 added cells are its
  hold buffers (not counted apart in the stage's report).
- Placement: 463 cells added, 3 resized (largest move 0.972 um), no
  unchanged cell moved; 882 changed nets.
- Detailed route: attempt 1 reached 1,079 and 83 markers, then stopped in
  iteration 2 with DRT-1231 on ``u_dispatch.stage_desc[238]/D`` (a
  register of the group that the step had moved); the retry tore that net
  up and routed: 1,079, 83, 43, 1, 0 markers in 30.9 min, router peak
  36.8 GB. The stage took 70 min.
- After the route (extracted): setup +7.8 ps at SS on the flow's
  constraints, hold -8.6 ps at FF on 3 endpoints, one pin over 100 ps
  (``wire50073/A``, 102.8 ps), port registers -23.4 to +29.9 ps about the
  mean.

``make eco-vt`` swapped three drivers to SLVT at the same layout
(``wire50074``, ``wire49982``, ``place37404``): no data pin within 5 ps of
the limit left.

Sign-off
--------

``SIGNOFF FAIL``: 26 checks passed; ``slack`` failed on hold, and
``clocks`` only on the pending row for port skew, under which nothing
failed any more (the row is now removed).

.. list-table::
   :header-rows: 1

   * - Item
     - Run a0-eco-5
     - Run a0-eco-6
   * - Setup, worst
     - +33.1 ps
     - +19.3 ps (func SS, ``u_shader_reset_sync.stage[2]`` to
       ``slice[3].u_slice.slot_select[19]``)
   * - Hold, worst
     - +4.1 ps
     - -8.6 ps at FF (3 endpoints), -2.8 ps at TT (2), +8.3 ps at SS, both
       modes
   * - Slew (limit 100 ps)
     - none over, worst 98.2 ps
     - none over, worst 93.5 ps at SS (``clkbuf_regs_0_clk_shader/A``)
   * - Clock-pin slew at TT (limit 60 ps)
     - 47.5 ps
     - 47.5 ps
   * - Port-register skew (limit 50 ps)
     - 51.0 ps SS (1 over), 44.1 TT, 40.9 FF
     - 46.7 ps SS, 40.9 TT, 38.3 FF, none over
   * - IR drop, VDD / VSS
     - 2.32% / 1.92%
     - 2.32% / 1.95%
   * - DRC
     - nothing beyond stock rules
     - nothing beyond stock rules
   * - Clock skew, sign-off figure; mean arrival at SS
     - 92.9 ps; 298.5 ps
     - 90.8 ps; 301.2 ps
   * - Cell area
     - 10,590 um2
     - 10,629 um2

The three hold misses at FF are ``u_uniform.route_delay[10]`` to
``route_delay[2]/SI`` (-8.6 ps), ``route_delay[18]`` to
``route_delay[33]/SI`` (-7.2 ps), and ``u_dispatch.opd_desc[23]`` to
``slice[0].u_slice.operand[242]`` (-0.7 ps). In the first, the launching
register's clock arrives at 182.9 ps and the capturing one's at 222.1 ps
at FF: the port step moved their leaves apart, and the hold repair, which
runs after it, timed the new clock nets on placement estimates, which
gave a smaller gap. The next step is hold repair on the extracted wires
after the port step's route, or the port step before the tree's last
repair; neither was run.

Layout: ``runs/images/a0_eco_6.png``.
