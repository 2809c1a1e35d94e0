Run b0-preload-1
================

Run b0-preload-1 builds B0 on run a0-preload-4's final database, the
signed-off A0 of the current RTL (commit a92eb23), with ``make b0
NUM_CORES=12`` in that run's clone at commit b898b85. The B0 scripts are
those of run b0-fix-2 with the shared procedures of later commits
(routed database loaded without the stage's SDC, commit cfcbc75).

First round
-----------

Started 14:43 UTC, beside A0's sign-off. Its detailed route was paused
(SIGSTOP) from 15:10 to 15:12, while A0's sign-off ended, for memory: 30 GB
were in use and the route peaks near 39 GB.

From ``b0_eco.txt``, on A0's extraction with B0's constraints (10 ps of
hold uncertainty, 75 ps transition limit)::

    slack before the ECO
    slack slow setup clk_shader WNS     23.6 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS     -3.6 ps  TNS       -3.9 ps  failing      4
    b0: 518 cells resized for transition, 312 of them by a Vt swap alone
    b0: 1294 buffers added for transition, 0 slow drivers left
    b0: 164 cells added by repair_timing -hold, 0 hold misses left
    b0: 1473 instances added, 556 resized
    slack after repair
    slack slow setup clk_shader WNS      2.8 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS      5.0 ps  TNS        0.0 ps  failing      0
    eco: unchanged cells  68251  moved     0  over 2 um   0  largest move 0.000 um (_34917_)
    eco: resized   cells    556  moved   110  over 2 um   0  largest move 1.728 um (place37656)

The first route stopped after two iterations (16,718 and 1,259 markers,
71.3 min with the pause and the A0 hand-off beside it) on a pin without
access point::

    [ERROR DRT-1231] Pin slice\[3\].u_slice.bank\[0\].u_bank.read_data\[126\]$_DFF_P_/D does not have access point

The retry (``scripts/eco_retry.sh``, from 16:06) ran the repair again,
with the same result, tore up ``net47436`` and 46 neighbours, and routed
4,279 changed nets::

    eco: detailed route iteration 0, 16777 markers
    eco: detailed route iteration 1, 1248 markers
    eco: detailed route iteration 2, 788 markers
    eco: detailed route iteration 3, 41 markers
    eco: detailed route iteration 4, 2 markers
    eco: detailed route iteration 6, 0 markers
    eco: detailed route took 69.2 min, peak 39.9 GB

The round ended at 17:26 UTC (2 h 43 min with the retry; ``.ci/run`` on
3 cores ran beside its second route).

Second round
------------

From ``b0_fix.txt``, on the first round's extraction::

    slack before the round
    slack slow setup clk_shader WNS     -8.3 ps  TNS      -15.7 ps  failing      2
    slack fast hold  clk_shader WNS      2.8 ps  TNS        0.0 ps  failing      0
    b0_fix: 16 drivers of nets over the limit before the round
    b0_fix: 3 nets routed again at twice the minimum spacing
    b0_fix: 130 buffers added for transition, 0 slow drivers left
    b0_fix: 7 drivers of this round's nets upsized
    b0_fix: 30 cells added by repair_timing -hold
    b0_fix: 160 instances added, 14 resized
    slack after the repair
    slack slow setup clk_shader WNS    -15.5 ps  TNS      -30.1 ps  failing      2
    eco: unchanged cells  70266  moved     0  over 2 um   0  largest move 1.728 um (place37656)

The two setup misses at SS are left to the Vt swap, which swaps the cells
on the worst path of every endpoint under +15 ps at SS. The route of its
316 changed nets (extraction from 17:27 UTC, round written 18:24)::

    eco: detailed route iteration 0, 1614 markers
    eco: detailed route iteration 1, 77 markers
    eco: detailed route iteration 2, 47 markers
    eco: detailed route iteration 3, 2 markers
    eco: detailed route iteration 5, 0 markers
    eco: detailed route took 49.7 min, peak 40.8 GB

Third round
-----------

From ``b0_fix2.txt``, on the second round's extraction::

    slack before the round
    slack slow setup clk_shader WNS    -15.1 ps  TNS      -29.3 ps  failing      2
    slack fast hold  clk_shader WNS      4.5 ps  TNS        0.0 ps  failing      0
    b0_fix2: 0 drivers of nets over the limit before the round
    spef_coupling: net62315 on clknet_0_clk_fabric 2.14 fF (+2.14)
    b0_fix2: 1 nets routed again at twice the minimum spacing
    b0_fix2: 5 buffers added for transition, 0 slow drivers left
    b0_fix2: 5 instances added, 0 resized
    eco: unchanged cells  70440  moved     0  over 2 um   0  largest move 1.728 um (place37656)
    eco: 11 changed nets, 0 torn up here, 12 without wires (1 of them unchanged)

Its route (from about 18:30 UTC)::

    eco: detailed route iteration 0, 92 markers
    eco: detailed route iteration 1, 26 markers
    eco: detailed route iteration 2, 25 markers
    eco: detailed route iteration 3, 0 markers
    eco: detailed route took 51.3 min, peak 39.3 GB

Vt swap
-------

On the third round's extraction, with B0's constraints and the 75 ps
limit (``6_1_fill.txt``)::

    eco_vt: 17 pins within 5 ps of their 75 ps limit or over it on the ECO's routed wires
    eco_vt: 1 drivers swapped to SLVT
    eco_vt: setup pass 1, 38 cells on the worst paths of misses under 15.0 ps at SS, 35 swapped to SLVT, 0 kept for hold slack under 20.0 ps
    eco_vt: 36 cells in SLVT after the hold check
    slack slow setup clk_shader WNS     19.4 ps  TNS        0.0 ps  failing      0
    slack slow hold  clk_shader WNS     11.7 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_shader WNS      4.5 ps  TNS        0.0 ps  failing      0
    slack fast hold  clk_fabric WNS      5.5 ps  TNS        0.0 ps  failing      0
    eco_vt: 0 pins over their limit after the Vt swap

Sixteen of the 17 pins are on clock nets, left to the frozen tree: the
clock pins of read, slot and write gates and of leaf buffers on
``clknet_eco_5`` (the net that A0's ECO split, whose worst pin read
74.5 ps at SS on A0) and on slice 0's write-gate root. Whether any is over
75 ps is for ``make b0-checks`` to say; it has not run yet.

Final steps, checks and sign-off
--------------------------------

The final steps wrote the GDS at 19:38 UTC (layout picture
``images/b0_preload_1.png``, generated by ``scripts/layout_picture.py``).
The clone had been pulled to commit 4ad9f17 during the first round; the
later commits changed no file on B0's path.

``make b0-checks`` (9.1 min)::

    added 1638 (2.38%), removed 0, resized 590, moved 112, largest move 1.728 um (place37656)
    mode   corner  setup WNS  failing  hold WNS  failing  data pins  clock pins  clock ps
    func   SS           20.9        0      11.7        0          0           0      74.6
    shift  SS         4522.0        0      15.9        0          0           0      74.6
    func   TT          164.6        0       7.6        0          0           0      69.8
    shift  TT         4649.0        0       8.9        0          0           0      69.8
    func   FF          242.2        0       4.5        0          0           0      71.2
    shift  FF         4720.8        0       5.1        0          0           0      71.2

``signoff run signoff/irwell_opc_b0.toml -j 12 --record`` at commit
4ad9f17 (32.2 min, 19:38 to 20:10 UTC, beside the B0 check)::

    SIGNOFF PASS irwell_opc_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    setup/func/SS  +20.9 ps  u_preload.policy to slice[3].u_slice.bank[3].u_bank.command_address[1]/D
    hold/func/FF    +4.5 ps  slice[0].u_slice.operand[9] to u_dispatch.opd_desc[2]/SI (same in shift)
    electrical      worst pin slice[1].u_slice.bank[3].u_bank.u_read_gate.u_macro/CLK 74.6 ps at SS (at most 75)
    clocks          flop clock pins 38.7 ps at TT; port skew 28.0 ps at SS
    ir              VDD 2.15% (15.1 mV), VSS 1.62% (11.3 mV); power 125.8 mW at TT
    frozen          0 changes to ports, pins, pin order, outline, clock tree and logic

The hand-off views of B0 were not built in this session.
