bench-5: the window's bound, failing before the mend and passing after
======================================================================

The cases ``close`` and ``bound`` hold the motions of the bound within
which the specification states the self-row window exact. ``close`` frame 1
is a fully occupied grid moving 0.215 bins a frame at 76 degrees
(``EGO_X`` 53, ``EGO_Y`` 214, ``YAW`` 0) on the plain table, and expects no
fallback and bins (0, 72), (0, 90) and (0, 125) at ``mo`` 204, 185 and 195.
``bound`` has six motions just inside the bound, the last of which fills
pair 1's 17 tail entries. The ``window`` test runs both, with the counters
checked after every frame.

Sign-off's bench ran ``close``, ``bound`` and ``window`` on a checkout of
commit c15e22d (the RTL of commit 35860b8) with this testbench and these
cases, and all three failed::

    fail run/test=close: ERROR: 32722.0 ns frame 1 bin (0,63) at edge 32723: got mo 256 mf 0 vr 0 vt 0 u -11, expected mo 233 mf 0 vr 0 vt 0 u -2
    ERROR: 98854.0 ns FALLBACK_COUNT 34, expected 0
    fail run/test=bound: ERROR: 32711.0 ns frame 1 bin (0,52) at edge 32712: got mo 204 mf 0 vr 0 vt 0 u -23, expected mo 179 mf 0 vr 0 vt 0 u -18
    ERROR: 98854.0 ns FALLBACK_COUNT 24, expected 0

``close`` frame 0 (row 0 with 37 sums pending) fell back 34 times, and
``bound`` frame 0, 0.2 bins a frame straight ahead, 24 times, the count that
the old window gives at row 0. The same bench on the RTL of commit c236a15
passed 16 of 16 runs, and so did sign-off's coverage (100% of lines, 99.4%
of branches) and mutant checks (27 of 30, 18 of 20) on it.

Frame 5 of ``bound`` also tells pair 1's size apart: the model with 15
entries in pair 1 falls back at row 1 there, and the generator checks that.
No RTL with 15 entries in pair 1 was simulated with the final cases.
