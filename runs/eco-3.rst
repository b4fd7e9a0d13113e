eco-3: measurement bus on the north edge, on route-5
====================================================

Change
------

The ECO of eco-2, run unchanged on the base of release 1.1 (route-5) by
the clean ``make signoff`` of signoff-5 (``make eco`` with 8 threads). It
moved the 66 measurement pins to M5 on the north edge, from 1 um east of the
core's west edge at the base's pitch of 0.384 um, took the wires of the
moved nets off, and routed them again incrementally::

    eco: 66 measurement pins, pitch 0.384 um, layer M5
    eco: pins from x 3.168 to 28.152 um on the north edge, western quarter ends at 61.830 um
    eco: 0 router violations after the pin moves
    eco: routed, worst setup +5.9 ps, worst hold +8.6 ps
    eco: timing met on the new routes with 0 ps of margin, no sizing or buffering
    eco: cells added 0, removed 0, resized 0, moved 0
    eco: fillers added 0, removed 0, resized 0, moved 0
    eco: 0 instances added, resized or moved, fillers apart, of the 1500 allowed

The ECO's final DEF is byte-identical to the one built from the same
commit outside the clean run.

Instances
---------

Counted by the script against route-5's final database, fill apart, and by
sign-off's frozen check and goal, which agree:

=============================== ===========
Kind                            Count
=============================== ===========
Added                           0
Resized                         0
Moved                           0
Removed                         0
Added, resized or moved (limit) 0 (1,500)
=============================== ===========

The 748 spare cells are untouched. The ECO's ``[frozen]`` table now keeps
every kind that sign-off offers (ports, netlist, logic, clock tree,
placement, base layers, outline, pins and pin order), with the 66
measurement pins as the one exception, and all nine held.

Port paths
----------

Slack in ps, the worst path from a ``meas_*`` input or to a ``grid_out_*``
output in the functional mode, from the hand-off's timing summaries (one
session a corner, on the layout tool's extraction): the base at its own
budgets (450 ps on ``meas_*``, 400 ps on ``grid_out_*``), the ECO at the
revised ones (550 and 500 ps). The budgets take 100 ps of setup from both
buses; the new routes of the measurement bus cost 13.6 ps more at SS.

========================== =========== =========== ===========
Path, corner               Base        ECO         Change
========================== =========== =========== ===========
``meas_*`` setup, SS       +171.3      +57.7       -113.6
``grid_out_*`` setup, SS   +299.6      +199.6      -100.0
``meas_*`` hold, SS        +111.3      +105.3      -6.0
``grid_out_*`` hold, SS    +108.4      +108.4      +0.0
``meas_*`` setup, TT       +296.5      +188.2      -108.3
``grid_out_*`` setup, TT   +392.1      +292.1      -100.0
``meas_*`` hold, TT        +66.5       +62.5       -4.0
``grid_out_*`` hold, TT    +67.7       +67.7       +0.0
``meas_*`` setup, FF       +361.4      +254.9      -106.5
``grid_out_*`` setup, FF   +443.6      +343.6      -100.0
``meas_*`` hold, FF        +39.2       +36.2       -3.0
``grid_out_*`` hold, FF    +44.4       +44.4       +0.0
========================== =========== =========== ===========

Clock tree
----------

``make eco_clock`` timed the ECO's tree on its own extracted wires against
route-5's snapshot::

    snapshot: largest insertion delay change at ss +0.14 ps (meas_word_q\[8\]$_DFF_P_/CLK)
    snapshot: largest insertion delay change at ff +0.08 ps (meas_word_q\[0\]$_DFF_P_/CLK)
    snapshot: PASS, 551 tree cells unchanged and 19422 sinks within 5.0 ps of the base

Equivalence and sign-off
------------------------

``make eco_equiv`` proved the ECO's netlist equal to the RTL. The sign-off
run of the ECO in signoff-5 ended::

    SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
