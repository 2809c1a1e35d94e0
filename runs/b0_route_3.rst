Run b0-route-3
==============

Run b0-route-3 is ``make b0 NUM_CORES=12`` on run a0-clock-1's final
database, with the B0 margins of commit 344a520 at first and of commit
e23d150 (5 ps for hold and transition) after that. It was stopped in its
route twice, and B0 was not finished on run a0-clock-1's database.

Transition margin 10 ps (commit 344a520)
----------------------------------------

From the repair's own lines, before the route::

    b0: 521 cells resized for transition, 21 of them by a Vt swap alone
    b0: 323 hold misses under 5 ps, 1 drivers shared by 4 of them
    b0: 3384 buffers added for transition, 0 slow drivers left
    b0: 353 cells added by repair_timing -hold, 0 hold misses left
    b0: 3738 instances added, 768 resized
    eco: 8150 changed nets, 0 torn up here, 8599 without wires (449 of them unchanged)

3,738 instances are 5.4% of A0's 68,826, over the 4% allowance. Targeting
65 ps on estimates reaches every net between 65 and 75 ps, and most of them
could only be buffered. The run was stopped at the start of its route.

Transition margin 5 ps (commit e23d150)
---------------------------------------

::

    b0: 596 cells resized for transition, 350 of them by a Vt swap alone
    b0: 331 hold misses under 5 ps, 2 drivers shared by 7 of them
    b0: 1327 buffers added for transition, 0 slow drivers left
    b0: 335 cells added by repair_timing -hold, 0 hold misses left
    b0: 1664 instances added, 622 resized
    slack slow setup clk_shader WNS    -15.7 ps  TNS      -20.5 ps  failing      3
    slack fast hold  clk_shader WNS      5.0 ps  TNS        0.0 ps  failing      0
    eco: unchanged cells  68189  moved     0  over 2 um   0  largest move 0.000 um (_34883_)
    eco: resized   cells    622  moved   121  over 2 um   0  largest move 1.458 um (place47074)
    eco: added     cells   1664  moved     0  over 2 um   0  largest move 0.000 um (hold61415)
    eco: 4733 changed nets, 0 torn up here, 4956 without wires (223 of them unchanged)
    eco: detailed route iteration 0, 17575 markers
    eco: detailed route iteration 1, 1301 markers
    [ERROR DRT-1231] Pin u_remap.entry_base\[312\]$_DFFE_PP_/D does not have access point

1,664 instances are 2.42% of A0's. Setup at SS on estimates fell to
-15.7 ps (the new buffers sit on paths that the repair did not time with a
setup margin); the Vt pass after the route is the step that recovers it, as
it took run b0-route-2 from -3.2 to +16.9 ps.

The route stopped 40 minutes in, in its third iteration, on a pin without
access point on a net that the ECO had not changed (``_13862_``). The retry,
which tears that net up with its neighbours' small nets, had started its
repair again when the run was stopped, so that A0's sign-off of run
a0-clock-1 could have the machine's memory (a sign-off and a route do not
fit beside each other).

Not measured
------------

No B0 database of this run was routed, so there are no routed slew, hold
or setup figures, no sign-off and no hand-off views for B0 on run
a0-clock-1's database.
