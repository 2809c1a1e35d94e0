Run a0-clock-1
==============

Run a0-clock-1 continues run a0-rebuild-1's build folder from its hold pass
(``5_4_eco_hold.odb`` and its extraction) with the flow of commits 3edde8c
to 344a520: ``make eco-clock``, ``make eco-vt`` and ``make finish`` at 12
threads. Synthesis, placement, tree, routes and the first two ECO stages are
run a0-rebuild-1's (commit e0451f7 and, for the ECO stages, ba47a31 and
bdb8cd8). Its final database is A0 from here on, and run b0-route-3 builds
B0 on it.

Diagnosis
---------

The project's clock-tree check on run a0-rebuild-1's final database, now
listing every clock pin over 75 ps (commit 93ef409), found five, all inputs
of buffers that the ECO had added::

    slow: clock_tree: slow clock pin slow clkport_14/A 77.38
    slow: clock_tree: slow clock pin slow clkport_5/A 77.33
    slow: clock_tree: slow clock pin slow clkport_2/A 77.12
    slow: clock_tree: slow clock pin slow clkport_62/A 91.16
    slow: clock_tree: slow clock pin slow clkeco_8/A 99.96

The slew was nearly the same at FF (91.0 ps at ``clkeco_8/A``), so the wire,
not the driver, set it. ``clknet_port_61`` (``clkport_61`` at x = 169 um to
``clkport_62`` at x = 207 um, 56 um apart) was routed over about 110 um,
up to y = 163 um and back, in 47 segments of M4 to M7 with 2.93 kOhm in
all. The ECO's added cells had found free sites only in two columns, at
x = 168.5 and 207.1 um, with no free site between them, so these nets
cross a full region.

B0 may not change the tree, so these pins would stay in B0, whose
constraints hold every pin to 75 ps.

Fix
---

A clock pass after the hold pass (``flow/eco_clock.tcl``): the ECO's
clock-net repair, run once more on the extraction of the hold pass's routed
database, puts a BUFx12 halfway between the driver of each slow net and its
group of slow loads, and the new cells are routed as the hold pass routes
its own.

From ``5_4_eco_clock.txt``::

    eco: clknet_5_20__leaf_clk_shader_regs at 100.0 ps, 1 slow loads 45.1 um away behind clkfix_0
    eco: clknet_3_5_0_clk_shader_regs at 77.4 ps, 4 slow loads 42.2 um away behind clkfix_1
    eco: clknet_port_61 at 91.2 ps, 1 slow loads 56.1 um away behind clkfix_2
    eco: 3 clock nets over 75.0 ps, 3 buffers added, 0 drivers upsized
    eco: unchanged cells  68808  moved     0  over 2 um   0  largest move 0.000 um (_34883_)
    eco: detailed route iteration 0, 22 markers
    eco: detailed route iteration 1, 6 markers
    eco: detailed route iteration 2, 0 markers
    eco: detailed route took 34.5 min, peak 37.6 GB
    eco_clock: 0 clock pins over 75 ps after the clock pass

The legalizer put the three buffers in the same two columns (``clkfix_0``
at x = 168.5 um, 16 um from the halfway point; the two others at
x = 207 um), so each split is uneven; the routed result passed all the
same. Setup at SS in the flow went from -76.2 ps to -82.2 ps (the hold
pass's database had not had its Vt swap yet); the Vt swap then swapped 162
cells and 8 slow drivers and gave +19.7 ps.

Before and after
----------------

Project's clock-tree check on the final database, extracted, from the
clock ports:

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - a0-rebuild-1
     - a0-clock-1
   * - Clock-net transition
     - 100.0 ps (5 pins over 75 ps)
     - 67.0 ps at ``clkbuf_4_13__f_slice[0].u_slice.u_write_gate.gated_clk/A``, none over; 61.8 TT, 61.7 FF
   * - Insertion, ``clk_shader``
     - 381.4 ps
     - 381.4 ps
   * - Skew over every sink, ``clk_shader``
     - 156.8 ps
     - 156.7 ps
   * - Setup / hold in the flow after the Vt swap
     - +19.7 ps SS / +5.1 ps FF
     - +19.7 ps SS / +5.0 ps FF

Sign-off
--------

``signoff run signoff/irwell_opc.toml -j 12 --record`` on the final
database (commit e23d150)::

    SIGNOFF PASS irwell_opc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +19.7 ps (``slice[1].u_slice.write_pending`` to a slice 3 bank command register)
     - +159.1 ps
     - +223.0 ps
   * - Setup, ``shift``
     - +4,542.4 ps
     - +4,659.1 ps
     - +4,723.0 ps
   * - Hold, both modes
     - +9.6 ps
     - +7.1 ps
     - +5.0 ps
   * - Port-register skew, ``clk_shader``
     - 38.4 ps
     - 32.0 ps
     - 28.8 ps

IR drop 2.35% on VDD and 1.95% on VSS; power 128.9 mW; worst data pin
``wire49954/A`` at 99.3 ps at SS, none over 100 ps; 0 router violations and
no DRC marker beyond the stock rules; mutants 30 of 30 caught (13, 15 and 29
set aside by rule). The sign-off took 23 min at 12 cores, alone on the
machine. The project's own checks: 12 passed, insertion and skew failed
(above). ``make handoff REV=a0``: 11 of 11 read-back checks passed.

Times
-----

Clock pass 41 min (34.5 of them in the router), Vt swap 3 min, finish 18
min, at 12 threads.
