Run b0-route-2
==============

Run b0-route-2 is ``make b0 NUM_CORES=12`` (commit 9294410) on the final
database of run a0-rebuild-1, the one that gave ``SIGNOFF PASS`` for A0. It
is the first B0 run that routed and finished. It was not signed off: the
project's B0 check on its final database found the misses below, and A0
changed under it (run a0-clock-1), so B0 was built again on the new A0 as
run b0-route-3.

Repair
------

From ``build/b0/reports/asap7/irwell_opc/base/b0_eco.txt``, with B0's
constraints on A0's extraction (margins 2 ps for hold and transition)::

    b0: 2668 clock cells and macros and 2650 clock nets kept
    b0: 630 cells resized for transition, 495 of them by a Vt swap alone
    b0: resized cells legalized, 6 of them back at their old size for want of room
    b0: 19 hold misses under 2 ps, 0 drivers shared by 0 of them
    b0: 506 buffers added for transition, 0 slow drivers left
    b0: 26 cells added by repair_timing -hold, 0 hold misses left
    b0: 532 instances added, 632 resized
    eco: unchanged cells  68176  moved     0  over 2 um   0  largest move 0.000 um (_34883_)
    eco: resized   cells    632  moved    65  over 2 um   0  largest move 1.458 um (place47074)
    eco: added     cells    532  moved     0  over 2 um   0  largest move 0.000 um (hold60283)
    eco: 2910 changed nets, 0 torn up here, 3021 without wires (111 of them unchanged)

Before the repair, A0's block timed with B0's constraints in the flow read
setup +19.7 ps at SS and hold +0.1 ps at FF (10 ps uncertainty); after it,
on estimates for the new nets, +5.0 ps and +2.0 ps.

Route
-----

The route converged on its first try, with no pin left without access
point::

    eco: detailed route iteration 0, 12561 markers
    eco: detailed route iteration 1, 756 markers
    eco: detailed route iteration 2, 442 markers
    eco: detailed route iteration 3, 18 markers
    eco: detailed route iteration 4, 2 markers
    eco: detailed route iteration 5, 2 markers
    eco: detailed route iteration 6, 0 markers
    eco: detailed route took 48.9 min, peak 38.8 GB

The repair and legalization took 3 minutes, the final report 11.8 minutes.

B0 check on the final database
------------------------------

``make b0-checks`` (one session a mode and corner, on the final SPEF)::

    base: 68826 A0 instances (standard cells and macros; taps, fill and decaps left out)
    added 532 (0.77%), removed 0, resized 632, moved 65, largest move 1.458 um (place47074)
    mode   corner  setup WNS  failing  hold WNS  failing  data pins  clock pins  clock ps
    func   SS           -3.2        1       4.8        0        102           7     100.2
    shift  SS         4542.3        0      21.2        0        102           7     100.2
    func   TT          159.5        0       6.3        0          7           3      93.7
    shift  TT         4662.7        0       9.4        0          7           3      93.7
    func   FF          223.3        0       0.8        0          8           2      91.3
    shift  FF         4730.5        0       0.8        0          8           2      91.3
    b0_instances_added_pct: PASS 0.773 (limit 4.0)
    b0_largest_move_um: PASS 1.458 (limit 2.0)
    b0_clock_transition_ps_SS: FAIL 100.23 (limit 75.0)

Diagnosis
---------

- 102 data pins over 75 ps at SS. The repair timed the nets of its new
  buffers on placement estimates and stopped at 73 ps (2 ps margin); the
  routed wires are longer. The pins listed by the Vt swap below are mostly
  inputs of those buffers and of the gates that they drive.
- Setup -3.2 ps at SS on one path: the repair's resizing and buffers took
  A0's +19.7 ps to +5.0 ps on estimates, and the route took the rest.
- The clock pins over 75 ps are A0's (``clkeco_8/A`` and four inputs of
  port-register chain buffers, 77 to 100 ps at SS). B0 may not change the
  tree, so A0 has to meet 75 ps first: run a0-clock-1.

Vt swap on its extraction (trial)
---------------------------------

The B0 Vt pass of commit 8d76350 (A0's post-route Vt swap with
B0's constraints and a 75 ps limit) was run on this database's extraction:
2,534 pins within 5 ps of 75 ps or over, 529 drivers swapped (129 were
SLVT already), setup at SS +16.9 ps after 10 setup swaps, but 58 data pins
still over 75 ps and hold at FF -1.0 ps on two endpoints. That database was
not finished.

Fix
---

From commit 344a520, the B0 repair uses margins of 10 ps for transition
(target 65 ps on estimates) and 5 ps for hold, and the Vt pass keeps a
driver whose output has under 5 ps of hold slack. Run b0-route-3 builds B0
so on run a0-clock-1's database.
