Irwell-OPC integration
======================

``irwell_opc`` is delivered as one hard block of 336.528 x 211.950 um on
ASAP7. Its signals are routed on M1 to M7, its supply pins are M9 straps, and
it has no pins on its east edge. It takes ``clk_shader`` at 1.0 GHz and
``clk_fabric`` at 800 MHz, two asynchronous active-low resets and 32 scan
chains. This document tells you what the block needs and gives at its edge,
how it is fed, and what each of its views leaves out. The ports and their
protocols are in the interface document, and the clocks and resets in the
specification.

Unless a row says otherwise, a figure here is of revision A0 and comes from
run a0-port-2, the final A0 database (run a0-rebuild-1's placement, tree
and routes, with the post-route ECO and its hold pass, then the clock pass,
the Vt swap and the finish of commit 44b8e86). The views were built from
that database by ``make handoff`` and read back, 11 of 11. The tables of
port timing, reset and scan below still give run a0-eco-7's figures, an
earlier signed-off A0, and say so; they have not been measured again since.
Revision B0 is built on run a0-port-2 (run b0-fix-2, signed off; its views
were built by ``make handoff REV=b0`` and read back, 11 of 11).

The views
---------

``make handoff`` writes the views of revision A0 under ``build/handoff/a0/``,
and ``make handoff REV=b0`` those of B0 under ``build/handoff/b0/`` from the
B0 database. The source database can be given as ``HANDOFF_ODB``, its GDS and
netlist as ``HANDOFF_GDS`` and ``HANDOFF_NETLIST``. Each OpenROAD session runs
alone with 4 threads. On run a0-eco-7 the extraction took 37 to 43 seconds a
corner and the read-back 3 minutes 33 seconds.

============================== =====================================================
File                           Contents
============================== =====================================================
``gds/irwell_opc.gds``         the layout, with fill
``verilog/irwell_opc.v``       the final netlist
``lef/irwell_opc.lef``         the abstract, with every used layer blocked
``lib/irwell_opc_C.lib``       the late timing view of corner C (SS, TT, FF)
``lib/irwell_opc_C_early.lib`` the early timing view of corner C
``spef/irwell_opc_C.spef``     the extracted wires of corner C
``sdc/irwell_opc_M.sdc``       the constraints of mode M (``func``, ``shift``), flat
``sdc/irwell_opc_M_views.sdc`` the same without ``set_driving_cell``
``manifest.txt``               the source database and the checksum of every view
``check/summary.json``         the results of the read-back
``reports/port_clocks_C.txt``  the clock arrival at the port registers of corner C
============================== =====================================================

Read the late view with ``read_liberty -max`` and the early one with
``read_liberty -min`` for the same corner. The two differ only in their
clock-to-output tables. Each corner's views were written in an OpenROAD
session that held that corner alone, from the ``func`` constraints without
``set_driving_cell``.

The SPEF files are sign-off's own extraction, copied when sign-off's last run
read the same database, and otherwise extracted afresh with the same rules.
ASAP7 has one set of extraction rules, so the three files are the same wires.
For runs a0-eco-7, a0-clock-1 and a0-port-2 they were extracted afresh, because no sign-off
report of the same database was in the build folder when the views were built.

Every view is read back once, and ``make handoff`` fails if any view is
missing or does not agree with the block. ``make handoff-selftest`` shows
that the check fails on a missing GDS, a wrong abstract, constraints that
name a missing port and an early view that gives the late clock-to-output.

============ ===================================================== =======================================
View         Read back as                                          Result on A0, run a0-port-2
============ ===================================================== =======================================
LEF          into OpenROAD beside the database, pin by pin         2,334 signal pins, VDD and VSS, same
                                                                   shapes and size as the block
GDS          with KLayout                                          one top cell ``irwell_opc``, extent
                                                                   equal to the die, 151 cells
SPEF         on the netlist in OpenSTA, at each corner             every loaded net annotated (1,256
                                                                   drivers with open outputs have no net)
SDC          on the netlist with SS wires                          ``func`` +19.66 ps setup and +15.43 ps
                                                                   hold, ``shift`` +4,542.46 ps and
                                                                   +15.43 ps
Liberty      each port's worst setup and hold slack through the    see below
             view, against the same through the netlist and SPEF
============ ===================================================== =======================================

The read-back holds the SDC slacks to sign-off's only when sign-off's report
of the same database is in the build folder. For runs a0-clock-1 and
a0-port-2 the views were built before or beside their sign-off, so the
check made no comparison.

The Liberty comparison times the views and the block with the same
constraints, with the port delays counted from the clock's edge and without
derates, because a timing view holds neither the block's reference register
nor its derates. It covers 2,332 ports at each corner, and a difference over
2.0 ps fails it.

======= ======================================= =======================================
Corner  Largest setup difference, view - block  Largest hold difference, view - block
======= ======================================= =======================================
SS      +1.73 ps (``opd_src1[510]``)            -1.60 ps (``opd_src1[510]``)
TT      +1.53 ps (``opd_src1[510]``)            -1.36 ps (``opd_src1[510]``)
FF      +1.32 ps (``opd_src2[255]``)            -1.42 ps (``opd_src1[510]``)
======= ======================================= =======================================

On run a0-eco-7 inputs agreed to within 0.001 ps and the differences were
all at outputs, where the view's clock-to-output table is built from the
output driver alone; on runs a0-clock-1 and a0-port-2 the largest are at
outputs again (the same figures on both), and the view reads at most
1.73 ps optimistic for setup there.

Pins
----

Every signal pin is a rectangle 0.24 um deep at the die edge, as wide as its
layer's wire, and placed on a track with a free track on either side.
Positions are the pin centres in um from the die's lower-left corner, along
the edge.

========================================================= ===== ====== ================
Ports                                                     Edge  Layers Position (um)
========================================================= ===== ====== ================
``clk_shader``                                            north M7     168.27
``wb_valid``, ``wb_addr``                                 north M5, M7 4.91 to 39.37
``opd_valid``, ``opd_desc``                               north M5, M7 42.73 to 265.17
``opd_src0``, ``opd_src2``                                north M5     46.67 to 333.66
``opd_src1``, ``wb_data``                                 north M7     46.80 to 333.78
``rst_shader_n``                                          west  M4     90.78
``iss_valid``, ``iss_desc``                               west  M4, M6 91.60 to 145.74
``iss_ready``, ``iss_credit_valid``, ``iss_credit_tag``   west  M4, M6 146.60 to 152.53
``scan_en``, ``scan_mode``                                west  M4, M6 153.37, 154.26
``scan_in``                                               west  M4     155.05 to 207.52
``scan_out``                                              west  M6     155.92 to 208.34
``clk_fabric``, ``rst_fabric_n``                          south M5, M7 21.52, 21.84
``pre_valid``, ``pre_last``, ``pre_data``, ``pre_credit`` south M5, M7 22.09 to 41.48
========================================================= ===== ====== ================

The operand and write-back bits of each lane slice sit above that slice, bit
``i`` of ``opd_src0``, ``opd_src1``, ``opd_src2`` and ``wb_data`` next to one
another, so the lanes' buses leave the block in order from west to east.

Clocks
------

Both clocks enter as ports and are propagated through the block's own trees.
The views assume a sharp edge at each clock pin, so a slow edge there adds
latency that they do not show. Keep the clock's transition at the pin well
inside the block's 75 ps clock limit. The timing views give the clock pins
10.5 fF (``clk_shader``) and 6.0 fF (``clk_fabric``) at SS. Since run
a0-port-2 the ``clk_shader`` pin drives one BUFx12 over 65 um of wire,
halfway to the far root buffer, where it drove both root buffers over
150 um (20.7 fF) before; with the constraints' BUFx4 at the pin, every
clock pin inside the block is at 67.0 ps or less at SS.

The insertion delay below runs from a rising edge at the clock pin to the
clock pins of the registers behind the port, without derates. The issue
partition meets the ``iss_*`` ports and the execute partition the ``wb_*``
and ``opd_*`` ports. The ``wb_valid`` input also enables four clock gates,
which are not counted.

======= ========== ========= ======== ======= ======= ======= ======== ======= ======= =======
Ports   Clock      Registers SS first SS last SS mean SS skew FF first FF last FF mean FF skew
======= ========== ========= ======== ======= ======= ======= ======== ======= ======= =======
issue   clk_shader 74        294.1    328.8   318.6   34.7    202.4    226.1   219.3   23.8
execute clk_shader 2,127     272.4    319.7   303.6   47.3    181.7    209.0   198.4   27.4
preload clk_fabric 67        81.0     90.6    85.1    9.6     54.6     61.8    57.6    7.2
======= ========== ========= ======== ======= ======= ======= ======== ======= ======= =======

All times are in ps, on run a0-port-2 (run a0-clock-1 read about 22 ps
earlier for ``clk_shader``, before the port's buffer). Inputs and outputs
apart at SS, the issue group's input registers span 313.2 to 328.8 ps and
its output registers 294.1 to 326.1 ps, and the execute group's 272.4 to
319.2 ps and 282.7 to 319.7 ps.
``reports/port_clocks_C.txt`` gives every corner, TT included, with inputs
and outputs apart.

The port budgets count from the mean arrival over all of the block's
registers (SRAMs aside, midway between early and late). Sign-off's
``clocks`` check puts it at 328.7 ps for ``clk_shader`` and 99.7 ps for
``clk_fabric`` at SS, and 212.3 ps and 63.8 ps at FF, on run a0-port-2
(314.0 ps and 200.1 ps for ``clk_shader`` on run a0-clock-1, before the
port's buffer). It times the clock pin with a BUFx4 driving it, where the
table above has a sharp edge. The same check holds the port registers,
2,233 on ``clk_shader`` and 71 on ``clk_fabric``, to within 50 ps and
62.5 ps of that mean, and the worst ``clk_shader`` register is 39.3 ps off
at SS on run a0-port-2 (38.4 ps on run a0-clock-1, 46.7 ps on
run a0-eco-7). Clock the top's registers that talk to the
block at about the same insertion as the block's port registers, since the
large input hold requirements below follow from the block's insertion.

Port timing
-----------

The block's constraints give each port a budget against its clock, counted
from the mean clock arrival at the block's registers. An input delay is the
latest (max) and earliest (min) time at which the top may change the input
after that edge. An output delay is the time that the top takes after the
output, so the block must have the output valid that long before the next
edge. The block assumes a BUFx4 driver on
every input, a 4 fF load on every output and a transition limit of 100 ps on
data and 75 ps on clocks (B0 limits data to 75 ps as well).

================================================ ========== ===================== ===================== =============
Ports                                            Clock      Input max / min (ps)  Output max / min (ps) Modes
================================================ ========== ===================== ===================== =============
``iss_valid``, ``iss_desc``                      clk_shader 375 / 0                                     both
``iss_ready``, ``iss_credit_valid``,             clk_shader                       420 / 0               both
``iss_credit_tag``
``wb_valid``, ``wb_addr``, ``wb_data``           clk_shader 420 / 0                                     both
``opd_valid``, ``opd_desc``, ``opd_src0`` to     clk_shader                       375 / 0               both
``opd_src2``
``pre_valid``, ``pre_last``, ``pre_data``        clk_fabric 625 / 0                                     both
``pre_credit``                                   clk_fabric                       420 / 0               both
``scan_in[0]`` to ``[29]``, ``scan_out[0]`` to   clk_shader 500 / 0               500 / 0               func
``[29]``                                                    5,000 / 0             5,000 / 0             shift
``scan_in[30]``, ``[31]``, ``scan_out[30]``,     clk_fabric 625 / 0               625 / 0               func
``[31]``                                                    5,000 / 0             5,000 / 0             shift
================================================ ========== ===================== ===================== =============

The functional ports keep their budgets in ``shift``, where both clocks run
at 10 ns, and the scan ports get half a period in either mode.

``rst_shader_n`` and ``rst_fabric_n`` are asynchronous. Their wires are
bounded by one ``clk_shader`` period (1.0 ns in ``func``), without clock
latency, and their hold is not checked, so give them the same bound at the
top. ``scan_en`` and ``scan_mode`` are
static in both modes and are held by case analysis.

The timing views give the block's side of each budget against a sharp edge
at its clock pin. The figures below are from the read-back of the views,
timed with the block's 4 fF load on every output. Setup and hold are the
worst over the ports of a group. Clock-to-output runs from the earliest,
through the early view, to the latest, through the late one. The views give
each output a pin capacitance of 0.16 to 3.75 fF, which the timer adds to
the load.

================= ==================== ======================= ==================== =======================
Ports             SS setup / hold (ps) SS clock-to-output (ps) FF setup / hold (ps) FF clock-to-output (ps)
================= ==================== ======================= ==================== =======================
issue inputs      118.2 / 156.5                                27.3 / 126.2
issue outputs                          371.4 to 430.2                               241.4 to 269.1
write-back inputs 105.7 / 174.9                                42.5 / 126.6
operand outputs                        357.3 to 484.1                               223.9 to 294.8
preload inputs    48.8 / 7.6                                   9.9 / 18.5
``pre_credit``                         234.3 to 245.5                               134.4 to 139.5
scan inputs       73.1 / 154.9                                 39.1 / 128.2
scan outputs                           391.9 to 669.1                               235.7 to 408.0
================= ==================== ======================= ==================== =======================

The inputs' hold requirements are large because the ``clk_shader`` port
registers are clocked 243.7 to 282.3 ps after the clock pin at SS and their
inputs are only buffered. A top that clocks its sending registers at the
clock pin's time must add that delay on its own side.

Resets
------

Each reset is asynchronous at its port and enters a synchronizer of plain
flops on the clock that it resets, so you can assert and release the two in
any order and at any time. ``scan_mode`` bypasses the synchronizers in
``shift``, where both resets must be held inactive.

======================================= ===============================================
Rule                                    Length
======================================= ===============================================
``rst_shader_n`` low                    at least 4 cycles of ``clk_shader`` (4 ns)
``rst_fabric_n`` low                    at least 16 cycles of ``clk_fabric`` (20 ns)
``rst_fabric_n`` high before it falls   at least 4 cycles of ``clk_fabric`` (5 ns)
again
``wb_valid``                            low from the fall of ``rst_shader_n`` until
                                        ``iss_ready`` is high again
``iss_valid``                           may be high from the first cycle with
                                        ``iss_ready`` high
``pre_valid``                           may be high from the cycle after the first
                                        ``pre_credit`` after a fabric reset
======================================= ===============================================

After a shader reset, ``iss_ready`` rises in the fourth or fifth cycle after
the port rises. After a fabric reset the block sends eight ``pre_credit``
pulses in consecutive cycles from the fourth or fifth rising edge of
``clk_fabric``. Both clocks must run while a reset is low, because the
synchronizers clear the logic at clock edges.

Scan
----

The block has full scan with 32 chains, none of which mixes clocks. Test
mode is ``shift`` with both clocks at 10 ns, ``scan_en`` and ``scan_mode``
high. ``scan_en`` also opens every clock gate. The chain lengths come from
the project's scan shift check on run a0-eco-7 (checks at commit 0bf1c26),
which shifted all 32 chains in simulation.

=============== ========== ============== ==============================================
Chains          Clock      Flops a chain  Notes
=============== ========== ============== ==============================================
0 to 29         clk_shader 395 or 396     chains 0, 10 and 20 end inverted
30 and 31       clk_fabric 301 and 302    chain 30 ends inverted
=============== ========== ============== ==============================================

Chain ``n`` enters at ``scan_in[n]`` and leaves at ``scan_out[n]``, and the
12,480 scan flops are all on a chain. An inverted chain gives at
``scan_out`` the complement of the bit that entered at ``scan_in``, which the
test patterns must allow for. In ``func`` the ``scan_out`` ports carry the
last flop of each chain and have no function.

Power
-----

The block is one supply domain with VDD and VSS, both pins on M9. The
supply is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, as the kit's
libraries give it. The grid below is the one that the flow builds now, and
the A0 views of run a0-eco-7 hold it.

================= =============================================================
Layer             Grid
================= =============================================================
M1, M2            rails on every row, 0.018 um wide at a 0.54 um pitch
M2 to M9          via stacks two cuts wide, the cuts 0.1 um apart, from the
                  rails to the M9 straps
M8                a strap 0.2 um wide over every rail, on the rail's net,
                  across the whole core, joined to M9 by the stacks' V8 cuts
                  and over the SRAMs by M8 to M9 vias of its own
M9 (pins)         41 VDD and 42 VSS straps, 1.96 um wide at an 8 um pitch,
                  from y = 2.15 to about 209.8 um, with VSS centred at
                  x = 5.16 + 8k um and VDD at x = 9.16 + 8k um
M5                over the SRAMs only: straps 0.12 um wide at a 2.4 um pitch
                  from their M4 pins, stacked up to the M8 straps
================= =============================================================

Feed the block from above on its M9 straps. The IR figures assume
flip-chip bumps on a 50 um grid that starts 25 um in from the die's
lower-left corner, seven columns by four rows, with VDD and VSS alternating
as on a chessboard (VDD where the column and row numbers, counted from zero,
add up to an even number). Each bump is a 16 um pad that feeds every strap
of its net under it. On this grid a bump covers two straps of its net, which
gives each net 28 feed points on 14 of its straps, as sign-off's
configuration lists them.

================== ========================== ========================= ==========
Revision           VDD drop                   VSS drop                  Limit
================== ========================== ========================= ==========
A0, a0-port-2      2.35% (16.4 mV), passes    1.95% (13.7 mV), passes   3% a rail
A0, a0-clock-1     2.35% (16.4 mV), passes    1.95% (13.7 mV), passes   3% a rail
A0, a0-eco-7       2.32% (16.3 mV), passes    1.95% (13.6 mV), passes   3% a rail
A0, a0-route-4     2.32% (16.2 mV), passes    2.35% (16.5 mV), passes   3% a rail
A0, a0-route-2     85.1% (595 mV), fails      53.0%, fails              3% a rail
B0, b0-fix-2       2.34% (16.4 mV), passes    1.96% (13.7 mV), passes   3% a rail
B0, b0-fix-1       2.34% (16.4 mV), passes    1.96% (13.7 mV), passes   3% a rail
================== ========================== ========================= ==========

The drop is sign-off's static analysis at the power of its workload, which
is 128.9 mW at TT in runs a0-port-2 and a0-clock-1 (127.3 mW in run a0-eco-7), with 2.0 mW for each ``fakeram_256x128``
and 1.2 mW for each ``fakeram_256x64`` as the specification gives. Both the
power and the drop are estimates, because the SRAMs' power comes from their
typical-only Liberty view and from those assumed figures. The older runs
are there for comparison. Run a0-route-2's grid failed because no layer
between the rails and M9 joined the straps of a net, and run a0-route-4
already had the grid above.

What the views leave out
------------------------

GDS
   The two SRAM cells, ``fakeram_256x128`` and ``fakeram_256x64``, are empty,
   because the kit's SRAMs have no layout. Merge the memories' own layouts by
   cell name before DRC and LVS of the chip.

Netlist
   The netlist has no supply connections and no taps, fill or decaps, and the
   SRAMs are instances of their cells without a model.

LEF
   Every layer from M1 to M9 is blocked over the whole block, so that no top
   wire runs over it and couples into paths that the timing views hold. The
   pins are only their edge shapes, and the abstract has no antenna figures
   (the kit has no antenna rules).

Liberty
   The views are of ``func`` alone. They hold no arc on ``scan_en`` and
   ``scan_mode``, which are static, and no ``shift`` timing, which the port
   budgets above cover at 10 ns. Setup and hold at the inputs are single
   values for a sharp edge at the input pin, and the clock-to-output tables
   follow only the load, so a slow edge at an input or clock pin adds delay
   that the views do not show. The views hold no derates: apply your own, as
   the block's sign-off applies 5% early and late to cells and nets and 10%
   to the SRAMs. They hold no power, no pin limits and no internal path. The
   reset ports carry setup arcs, although they are asynchronous. The late
   view reads up to 1.73 ps optimistic for setup at the outputs, as measured
   above on runs a0-clock-1 and a0-port-2 (1.57 ps on run a0-eco-7).

SPEF
   The wires are the block's alone, extracted with the kit's one set of
   rules, so the three corners' files are the same.

SDC
   The flat files are the block's own constraints. Their port delays count
   from a register pin inside the block (``-reference_pin``), chosen nearest
   the mean arrival at SS, as sign-off chooses it at its setup corner, so
   they serve to time the block
   with its netlist and SPEF, not the top.

The block's internal timing at SS and FF rests on the SRAMs' typical-only
Liberty view with a 10% derate, so its slack on paths into and out of the
SRAMs is an estimate. Run a0-eco-7 has no hold miss at any corner, with
the worst hold slack +5.4 ps at FF, but its margins on SRAM paths are only
as good as that view. No port path and no port register's clock runs through an SRAM, so the port
timing and clock figures above do not rest on that view.
