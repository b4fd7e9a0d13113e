eco-1: measurement bus on the north edge, on route-2
====================================================

Change
------

The ECO moves the 66 measurement pins from the west edge to the western
quarter of the north edge and raises the port budgets to 550 ps on
``meas_*`` and 500 ps on ``grid_out_*``, as the specification's section
*ECO readiness* describes. ``make eco`` ran ``eco/eco.tcl`` on a copy of route-2's final
database, with 4 threads::

    make -o build/flow/6_final.odb eco THREADS=4

The ``-o`` keeps make from rebuilding the base, whose products were copied
into the build folder. The script moved each pin with ``place_pin`` on M5,
from 1 um east of the core's west edge at the base's pitch of 0.384 um, and
took the wires of the moved nets off. An incremental global route and a
detailed route then joined the new pins::

    eco: 66 measurement pins, pitch 0.384 um, layer M5
    eco: pins from x 3.168 to 28.152 um on the north edge, western quarter ends at 56.376 um
    eco: 0 router violations after the pin moves
    eco: routed, worst setup +16.6 ps, worst hold +7.7 ps
    eco: timing met on the new routes with 0 ps of margin, no sizing or buffering

Only 34 nets were routed again. The other 32 pins are ``meas_tdata[63:32]``,
which the function leaves unread, so their nets have no wire. The input
buffers of the bus stand at x = 26 um, at the east end of the new pin row,
so the longest new net runs about 23 um along M4 from ``meas_tvalid``. Every
setup and hold slack stayed positive on the new routes, so the sizing and
buffering step did nothing, and no instance was added, resized or moved.

Instances
---------

The counts are those of the sign-off frozen check against the base's final
DEF, and the script's own count agrees with them. Fill cells are counted
apart by the script and did not change.

=============================== ===========
Kind                            Count
=============================== ===========
Added                           0
Resized                         0
Moved                           0
Removed                         0
Added, resized or moved (limit) 0 (1,500)
Nets rerouted                   34
=============================== ===========

Port paths
----------

The base is sign-off's whole run on route-2 (signoff-1, third run), against
the base budgets. The ECO is sign-off's timing on this layout against the
revised budgets. Slack is in ps, the worst path from a ``meas_*`` input or
to a ``grid_out_*`` output. A budget 100 ps higher takes exactly 100 ps off
setup on both buses, so the change from the second column to the third is
what the new routes cost. The grid-out paths were not routed again, and
moved by under 1 ps.

========================= =========== =========== ================= ===========
Path, mode and corner     Base, 450 / Base at     ECO, 550 / 500 ps Change
                          400 ps      550 / 500
========================= =========== =========== ================= ===========
``meas_*`` setup, SS      +213.8      +113.8      +88.4             -25.4
``meas_*`` setup, TT      +323.7      +223.7      +208.2            -15.5
``meas_*`` setup, FF      +381.5      +281.5      +270.5            -11.0
``meas_*`` hold, SS       +79.6       +79.6       +86.5             +6.9
``meas_*`` hold, TT       +47.8       +47.8       +53.2             +5.4
``meas_*`` hold, FF       +29.2       +29.2       +33.3             +4.1
``grid_out_*`` setup, SS  +405.2      +305.2      +305.9            +0.7
``grid_out_*`` setup, TT  +456.7      +356.7      +356.7            0.0
``grid_out_*`` setup, FF  +485.3      +385.3      +385.5            +0.2
``grid_out_*`` hold, SS   +104.6      +104.6      +105.3            +0.7
``grid_out_*`` hold, TT   +73.9       +73.9       +73.9             0.0
``grid_out_*`` hold, FF   +54.9       +54.9       +55.0             +0.1
========================= =========== =========== ================= ===========

These are the functional mode's figures. In scan shift mode the clock runs
at 10 ns, so setup on both buses has 9 ns more, and hold equals the
functional mode's. The worst setup path of the bus is ``meas_tdata[26]`` to
``meas_word_q[26]`` before and after, and the longer wires add hold slack.
The design's worst slacks did not change: setup +23.7 ps and hold +6.9 ps,
both on other paths.

The layout tool's own timing in the script, at the revised budgets on its
extraction, gave the same picture with less margin on the bus::

    eco: base       meas     ss  setup  +116.5 ps  hold   +79.7 ps
    eco: routed     meas     ss  setup   +89.7 ps  hold   +86.7 ps
    eco: routed     grid_out ss  setup  +285.9 ps  hold   +92.4 ps

Clock tree
----------

``make eco_clock`` times the ECO's tree on its own extracted wires and
compares it with the base snapshot of route-2 (502 tree cells, 14,734
sinks). Every buffer and gate kept its master, place and orientation, and
the largest change in a sink's insertion delay is under a third of a
picosecond, at two of the measurement registers whose clock wires now run
beside the new nets::

    snapshot: largest insertion delay change at ss -0.29 ps (meas_word_q\[28\]$_DFF_P_/CLK)
    snapshot: largest insertion delay change at ff -0.15 ps (meas_word_q\[26\]$_DFF_P_/CLK)
    snapshot: PASS, 502 tree cells unchanged and 14734 sinks within 5.0 ps of the base

The comparison was run once on a scratch copy of the ECO database, not
kept, in which the leaf buffer ``clkbuf_leaf_35__015759_`` was moved 4.32 um
east, legalized (it landed 2.754 um east), its two nets routed again and the
copy extracted. The insertion delays under it rose by up to 2.29 ps, inside
the 5 ps limit, and the move alone failed the check, with exit code 2 from
make::

    snapshot:   cell clkbuf_leaf_35__015759_ moved from (66.636, 124.470) to (69.390, 124.470) um
    snapshot: FAIL, 1 difference from the base in tree cells, sinks or insertion delay (limit 5.0 ps)

Sizing and buffering
--------------------

The sizing and buffering step runs only where the new routes leave less
setup slack than ``ECO_SETUP_MARGIN`` (0 ps) or any hold slack below 0, so
route-2 did not need it. To see it work, the ECO was built once more in a
scratch folder with a margin of 25 ps, above the design's worst setup slack
of +16.6 ps. The step held the 502 cells of the clock tree, added 14
buffers, resized 38 cells and moved 4, and brought the worst setup slack to
+25.4 ps, with the worst hold slack at +7.2 ps. The router left no
violation, and that copy's clock tree also compared clean (largest change
+0.33 ps). That build is not the ECO that ships.

Equivalence and own checks
--------------------------

``make eco_equiv`` proved the ECO's netlist equal to the RTL in 35 s, with
the settings of equiv-1. ``make slvt_share`` gives 7.6% SLVT cells, and
``make clock_report`` keeps every port register within 4.8 ps of its
clock's mean at SS and FF, the measurement registers within 2.4 to 4.4 ps
at FF.

Sign-off
--------

The whole sign-off command ran once on the ECO with its own configuration,
on 4 cores, and recorded its figures::

    signoff run signoff/jerez_ogf_eco.toml --out build/signoff_eco -j 4 --record

It passed 27 checks, among them frozen, equivalence, RTL, slack, clocks,
electrical, SDC, DRC, LVS and goals, and failed only the IR drop::

    PASS  frozen       7 of 7 items passed, 638 s
            note: pins: frozen.except allows 66 changes
            note: pin_order: frozen.except allows 66 changes
    PASS  slack        42 of 42 items passed, 1375 s
    FAIL  ir           0 of 2 items passed, 3100 s
            fail drop/VDD: 2.6321 % (at most 2), 18.4 mV at bank_clock_buffer_2 (89.856, 138.51)
            fail drop/VSS: 2.4086 % (at most 2), 16.9 mV at bank_clock_buffer_2 (89.856, 138.78)
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL jerez_ogf_eco (not signed off): 27 passed; failed: ir; not applicable: lock, antenna, rebuilt, levels, faults, record

The drop equals the base's (signoff-1) to the last digit, because the ECO
keeps the grid, every cell and the workload's power of 161.1 mW. It is the
base's open item, and it needs rows of its own under the ECO's name,
``jerez_ogf_eco:ir:drop/VDD`` and ``jerez_ogf_eco:ir:drop/VSS``, since the
base's rows name ``jerez_ogf``. The record check wrote the run's 19 figures
to ``runs/signoff.csv`` under ``jerez_ogf_eco``.

================================== ============== ==============
Figure                             Base           ECO
================================== ============== ==============
Setup WNS, whole design (ps)       +23.7          +23.7
Hold WNS, whole design (ps)        +6.9           +6.9
Clock skew (ps)                    18.4           18.4
Port register skew (ps)            6.9            6.9
Wire length (um)                   541,229        541,548
Power on the workload (mW)         161.1          161.1
Static IR drop, VDD and VSS        2.63%, 2.41%   2.63%, 2.41%
Instances added, resized or moved                 0
================================== ============== ==============

Budgets in the configuration
----------------------------

A scratch copy of the configuration with the base budgets in its mode
variables (450 and 400 ps) showed whether sign-off holds the SDC to the
revised ones. In the configuration's first form, which gave the revised
functional budgets as ``[[timing.port]]`` entries of its own, only scan
shift mode failed::

    fail input_delay/shift: meas_tdata[0], meas_tdata[10], meas_tdata[11] and 31 more: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.55)
    fail output_delay/shift: grid_out_tdata[0], grid_out_tdata[10], grid_out_tdata[11] and 42 more: [0, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)

Sign-off takes the first entry that names a port, and it reads included
limits files ahead of the configuration, so the base limits' functional
entries for ``meas_*`` and ``grid_out_*`` bound, and the configuration's
own were never reached. The revised functional budgets and the instance
limit now stand in a limits file of the ECO's own
(``signoff/jerez_ogf_eco.limits.toml``), which the configuration includes
ahead of the base limits. The same scratch copy then failed in both modes::

    fail input_delay/func: meas_tdata[0], meas_tdata[10], meas_tdata[11] and 31 more: [0, 0.45] ns against the mean clock arrival at SS (min at most 0, max at least 0.55)
    fail output_delay/func: grid_out_tdata[0], grid_out_tdata[10], grid_out_tdata[11] and 42 more: [0, 0.4] ns against the mean clock arrival at SS (min at most 0, max at least 0.5)

and the committed configuration passed (``--only sdc``, 21 of 21 items).
The whole run above used the first form. Its SDC already had the revised
budgets, so only the bounds of its sdc check were looser than they are now.
The lock check passed on both forms, from a checkout beside the locked
files.

Run times
---------

================================================== ===========
Step, on 4 threads                                 Wall time
================================================== ===========
``make eco``                                       56 s
``make eco_clock``                                 11 s
``make eco_equiv``                                 36 s
Sign-off, ``--only lock,frozen,goals``             5 min 13 s
Sign-off, ``--only timing``                        26 min 41 s
Sign-off, whole run                                74 min 42 s
Sign-off, ``--only sdc``, 2 cores, two at once     54 min
================================================== ===========

Not checked
-----------

- The scan shift and four-state reset simulations were not run on the ECO.
  Its netlist is the base's, instance for instance, as the frozen check
  shows.
- The sign-off lock check has nothing to compare from the checkout where
  the runs were made, which has no locked files beside it. It passed on a
  checkout of the same files placed beside them.
