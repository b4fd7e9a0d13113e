eco-2: measurement bus on the north edge, on route-3
====================================================

Change
------

The ECO of eco-1, run again on the base that is signed off: route-3, the
target-following self-row window in the frozen outline (commit 2b4c8dc,
whose layout scripts are those of every later commit). ``make eco`` ran
``eco/eco.tcl`` on route-3's final database with 4 threads::

    make -o build/flow/6_final.odb eco THREADS=4

It moved the 66 measurement pins to M5 on the north edge, from 1 um east of
the core's west edge at the base's pitch of 0.384 um, took the wires of the
moved nets off, and routed them again incrementally. It took 52 s::

    eco: 66 measurement pins, pitch 0.384 um, layer M5
    eco: pins from x 3.168 to 28.152 um on the north edge, western quarter ends at 56.376 um
    eco: 0 router violations after the pin moves
    eco: routed, worst setup +15.4 ps, worst hold +8.8 ps
    eco: timing met on the new routes with 0 ps of margin, no sizing or buffering
    eco: 0 instances added, resized or moved, fillers apart, of the 1500 allowed

The ECO's sign-off configuration first listed the feed points of the former
grid, which miss the straps of the grid of ir-4; it now reads the base's
``[power]`` table, and both were committed before this run (40c65fe).

Instances
---------

Counted by the script against route-3's final database, fill apart, and by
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

Port paths
----------

Slack in ps, the worst path from a ``meas_*`` input or to a ``grid_out_*``
output in the functional mode, from the hand-off's timing summaries
(``make handoff``, one session a corner on the layout tool's extraction,
with the committed constraints): the base at its own budgets (450 ps on
``meas_*``, 400 ps on ``grid_out_*``), the ECO at the revised ones (550 and
500 ps). The budgets take 100 ps of setup from both buses, so the rest of
the change is what the new routes cost.

========================= =========== ================= =========== ===================
Path, corner              Base        ECO               Change      Change less budget
========================= =========== ================= =========== ===================
``meas_*`` setup, SS      +250.4      +145.7            -104.7      -4.7
``meas_*`` setup, TT      +348.0      +245.9            -102.1      -2.1
``meas_*`` setup, FF      +397.4      +294.5            -102.9      -2.9
``meas_*`` hold, SS       +54.9       +55.7             +0.8
``meas_*`` hold, TT       +32.0       +32.4             +0.4
``meas_*`` hold, FF       +16.6       +16.9             +0.3
``grid_out_*`` setup, SS  +325.9      +225.9            -100.0      0.0
``grid_out_*`` setup, TT  +412.4      +312.4            -100.0      0.0
``grid_out_*`` setup, FF  +453.5      +353.5            -100.0      0.0
``grid_out_*`` hold, SS   +118.6      +118.6            0.0
``grid_out_*`` hold, TT   +76.9       +76.9             0.0
``grid_out_*`` hold, FF   +46.8       +46.8             0.0
========================= =========== ================= =========== ===================

The design's worst slacks did not move: setup +20.8 ps (SS) and hold
+8.7 ps (FF) in sign-off, on other paths (signoff-3).

Clock tree
----------

``make eco_clock`` timed the ECO's tree on its own extracted wires against
route-3's snapshot (550 tree cells, 19,422 sinks)::

    snapshot: largest insertion delay change at ss +0.09 ps (meas_word_q\[19\]$_DFF_P_/CLK)
    snapshot: largest insertion delay change at ff +0.05 ps (meas_word_q\[23\]$_DFF_P_/CLK)
    snapshot: PASS, 550 tree cells unchanged and 19422 sinks within 5.0 ps of the base

The comparison's failure on a moved clock buffer is shown in eco-1; it was
not repeated on this base.

Pins
----

``handoff/pin_order.py`` compares the ECO's pins with the base's and fails on
any change outside the names that ``--moves`` allows. With
``--moves 'meas_*'`` it found 66 pins changed and none outside the bus; run
once without ``--moves`` on the same two DEFs, it failed on all 66, as it
must. The bus runs on M5 from x = 3.180 to 28.140 um, in bit order at
0.384 um (``meas_tvalid``, ``meas_tuser``, then ``meas_tdata[0]`` to
``[63]``).

Equivalence and sign-off
------------------------

``make eco_equiv`` proved the ECO's netlist equal to the RTL in 34 s. The
whole sign-off run of the ECO with ``--record`` (``signoff run
signoff/jerez_ogf_eco.toml --record -j 4``, 4,588 s) ended::

    SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with frozen ports, logic, clock tree, outline, pins and pin order all at 0
changes beyond the measurement bus, the goal ``eco_changed_cells`` at 0 of
1,500, and the IR drop that of the base (1.58% VDD, 1.63% VSS).
