place-8: test inputs in the layout's constraints
================================================

Cause
-----

The placement stage now stops on an unconstrained endpoint, a macro that is
not fixed or an unconnected supply pin, as CI must. Its first run stopped on
the eight AND gates that the scan stitch adds in front of ``scan_out``, whose
supply pins were not connected, and once they were, the timer reported
14,227 unconstrained endpoints: the ``SE`` pins of the 14,224 scan flops and
of the three clock gates.

The false path from ``test_mode`` and ``scan_en`` (place-1) had taken every
path from them out of timing. Two other forms were tried before the one that
stands:

================================================ ================== ============ ==========
Constraint on ``test_mode`` and ``scan_en``      Unconstrained      Worst scan   WNS (ps)
                                                 endpoints          enable (ps)
================================================ ================== ============ ==========
false path (place-7)                             14,227             untimed      -353.9
input delay of 400 ps on ``clk``                 0                  -119.3       -402.4
bound of 1,000 ps, no input delay                14,227             untimed      -431.1
input delay of 0 ps on ``clk`` (place-8)         0                  met          -406.0
================================================ ================== ============ ==========

With 400 ps outside, the buffer tree that fans ``scan_en`` out to 14,224
flops (up to 490 ps) missed the rest of the period. Both inputs are static,
so they now count from the clock edge and the tree has the whole period.
``test_mode`` also gates ``scan_out[7]``, timed from ``pclk`` with a
4,000 ps budget, which no path within the 1,000 ps bound between the clocks
can meet, so that one path stays false in the layout's constraints. Both
sign-off modes hold the two inputs by case analysis, so none of this reaches
sign-off. The stitch and the placement stage now connect the supplies of the
cells they add.

Result
------

The constraint change also moved the synthesis (synth-4, 329 cells fewer than
synth-3), which accounts for most of the change in WNS; the failing paths are
the same register groups as in place-7, all logic within one stage.

=============================== ========== ==========
Figure                          place-7    place-8
=============================== ========== ==========
WNS (ps)                        -353.9     -406.0
TNS (ps)                        -86,410.2  -94,897.1
Failing register groups         69         68
Unconstrained endpoints         14,227     0
Congested gcells                32         65
Channel density                 35 to 54%  47 to 55%
Instances                       78,389     77,448
SLVT share, placed              8.0%       8.1%
=============================== ========== ==========

The floorplan and scan check passes on place-8 (65 items).
