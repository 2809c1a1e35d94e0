Run a0-port-2
=============

Run a0-port-2 continues run a0-rebuild-1's build folder from its hold pass
(``5_4_eco_hold.odb`` and its extraction), as run a0-clock-1 did, with
commit 44b8e86: ``make eco-clock``, ``make eco-vt`` and ``make finish`` at
12 threads. Its final database is A0 from here on, and run b0-fix-1 builds
B0 on it. Synthesis, placement, tree, routes, the ECO and its hold pass are
run a0-rebuild-1's.

Diagnosis
---------

Run a0-port-1 (record ``a0_port_1.rst``) showed that the ``clk_shader`` port
net, driven by the constraints' BUFx4, reached the far root buffer at
96.1 ps at SS, and that a buffer next to the pin made it 110.6 ps, because
the 150 um wire, not the driver, sets that slew.

Fix
---

The clock pass puts the port's BUFx12 halfway between the pin (168.3, 211.7)
and the farthest load, ``clkbuf_regs_0_clk_shader`` at (143.3, 106.1), so
that the port's wire and the buffer's longest branch are each about 63 um
(commit 44b8e86). The legalizer left it where it was put, at
(155.8, 159.0). From ``5_4_eco_clock.txt``::

    eco_clock: 7 clock pins over 75 ps before the clock pass
    eco: port clk_shader at 96.1 ps, its 2 loads behind clkfix_0 at (155.8, 159.0)
    eco: clknet_5_20__leaf_clk_shader_regs at 100.0 ps, 1 slow loads 45.1 um away behind clkfix_1
    eco: clknet_3_5_0_clk_shader_regs at 77.4 ps, 4 slow loads 42.2 um away behind clkfix_2
    eco: clknet_port_61 at 91.2 ps, 1 slow loads 56.1 um away behind clkfix_3
    eco: 4 clock nets over 75.0 ps, 4 buffers added, 0 drivers upsized
    eco: unchanged cells  68808  moved     0  over 2 um   0  largest move 0.000 um (_34883_)
    eco: added     cells      9  moved     0  over 2 um   0  largest move 0.000 um (hold59756)
    eco: detailed route iteration 0, 37 markers
    eco: detailed route iteration 1, 7 markers
    eco: detailed route iteration 2, 0 markers
    eco: detailed route took 32.0 min, peak 37.9 GB
    eco_clock: 0 clock pins over 75 ps after the clock pass

The port's net is now 65 um, 52 um of it on M7; the buffer's net is 118 um
(68 um of M5, 47 um of M6). The five hold cells came from the pass's hold
repair on the sinks behind the new buffers. The Vt swap then swapped 8
slow drivers and 162 cells on setup paths, as on run a0-clock-1.

Before and after
----------------

Project's checks on the final database (extracted, clock ports driven by
the constraints' BUFx4 since commit f88fb62):

.. list-table::
   :header-rows: 1

   * - Figure
     - a0-clock-1
     - a0-port-2
   * - Clock-net transition, SS / TT / FF
     - 96.1 / 76.5 / 67.6 ps (``clkbuf_regs_0_clk_shader/A``), 2 pins over 75 ps at SS, 1 at TT
     - 67.0 / 61.8 / 61.7 ps (``clkbuf_4_13__f_slice[0].u_slice.u_write_gate.gated_clk/A``), none over
   * - Insertion, ``clk_shader``, SS
     - 415.9 ps
     - 427.4 ps
   * - Skew over every sink, ``clk_shader``, SS
     - 155.3 ps
     - 151.3 ps
   * - Setup / hold in the flow after the Vt swap
     - +19.7 ps SS / +5.0 ps FF
     - +19.7 ps SS / +2.5 ps FF

With the driving cell, insertion on run a0-clock-1 reads 415.9 ps where the
sharp edge gave 381.4 ps; the new buffer adds 11.5 ps. The other own checks
pass as on run a0-clock-1 (SLVT 4.32%, hold buffers 7.4%, utilization
50.04%, scan 32 chains, no unknown control output).

Times
-----

Clock pass 38 min (32.0 of them in the router), Vt swap 2 min, finish 14
min, at 12 threads; own checks 13 min beside B0's first repair.

Sign-off
--------

``signoff run signoff/irwell_opc.toml -j 8 --record`` on the final
database (commit 44b8e86), beside B0's Vt swap and finish::

    SIGNOFF PASS irwell_opc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup, ``func``
     - +19.7 ps (``slice[1].u_slice.write_pending`` to a slice 3 bank command register)
     - +158.4 ps (to ``scan_out[3]``)
     - +221.7 ps
   * - Setup, ``shift``
     - +4,542.4 ps
     - +4,658.4 ps
     - +4,721.7 ps
   * - Hold, both modes
     - +15.4 ps
     - +9.7 ps
     - +5.2 ps
   * - Port-register skew, ``clk_shader``
     - 39.3 ps
     - 33.1 ps
     - 29.9 ps

Sign-off's flop clock pins at TT: worst 47.7 ps (limit 60). IR drop 2.35%
on VDD (16.4 mV) and 1.95% on VSS (13.7 mV); power 128.9 mW; worst data pin
``wire49954/A`` at 99.3 ps at SS, none over 100 ps; 0 router violations and
no DRC marker beyond the stock rules; mutants 30 of 30 caught (13, 15 and 29
set aside by rule). The sign-off took 33 min at 8 jobs. ``make handoff
REV=a0``: 11 of 11 read-back checks passed, with the same Liberty
differences as run a0-clock-1 (+1.73 / -1.60 ps at SS at most); the
``clk_shader`` pin now loads the views with 10.5 fF (was 20.7 fF).

Release bars
------------

``signoff run signoff/irwell_opc.toml -j 6 --release --out
build/signoff/release_a0`` on the same build folder, started at commit
e3132a9 (the commits since 44b8e86 change only B0's flow files; those
during the run, only B0's flow files and ``signoff/pending``), about 50 min
beside B0's third round and finish::

    SIGNOFF PASS irwell_opc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s

Its first start, with ``--record`` as well, stopped at once: a release
compares the figures with ``runs/signoff.csv`` and may not write them.

.. image:: images/a0_port_2.png
