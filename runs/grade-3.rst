grade-3: a stronger grid that keeps the M7 to M8 vias
=====================================================

The grade's first sign-off (signoff-10) failed its frozen check on M8::

    FAIL  frozen       6 of 7 items passed, 446 s
            fail layer/M8: 2 changes: VDD (via7_8_544_1796_23_7_78_78 new at 10.36 46.13), VSS (via7_8_544_2000_26_7_78_78 new at 9.56 49.153)

The core M7 straps of grade-2, at half the base's pitch, cross the base's
M8 straps and get vias up to them, and a via's top lies on M8. The M8
straps themselves, V8 and M9 are unchanged, but the layer holds every shape
on it, so the grid below M8 must keep the base's M7 to M8 vias. Two grids
that keep the core M7 pitch were built from the grid stage to the clock
tree (3 threads each) and judged by the IR check:

================================================== ============== ============== ========= ==========
Grid below M8                                      VDD mV (%)     VSS mV (%)     Place WNS Congested
================================================== ============== ============== ========= ==========
grade-2 (core M7 at 5.4 um, fails frozen)          10.79 (1.54)   10.01 (1.43)   +19.6     15
macro M6 0.544 um, core M6 at 2.7 um               10.89 (1.56)   10.46 (1.49)   +17.6     8
macro M6 0.416 um, core M6 at 2.7 um, core M5      10.85 (1.55)   10.23 (1.46)   +16.7     17
0.216 um
================================================== ============== ============== ========= ==========

Both stay under the 1.6% share with about 0.3 mV to spare, against the
0.2 to 0.3 mV by which sign-off has read above the IR check (ir-4); grade-2
read 1.54% and 1.45% in sign-off. The second was routed in its trial
folder (``make grade_finish GRADE_BUILD=build/grade_d2
GRADE_CORE_M7_PITCH=10.8 GRADE_CORE_M5_WIDTH=0.216``, 3 threads): +13.0 ps
setup and +9.9 ps hold on the layout tool's extraction, with no router
violation.

The second grid is the grade's: its VSS drop is lower, its placement and
routing meet timing, and it widens straps that already exist rather than
the macro straps a second time. The grade's make file sets it (macro M6
0.416 um, core M5 0.216 um, core M6 at 2.7 um, core M7 at the base's
10.8 um). ``make grade_finish`` at the default 8 threads, from synthesis in
an empty grade folder, gave the same DEF at every stage from placement to
the final layout as the 3-thread trial.

======================== ========= ========= ========= ======== ===== =========== ==========
Stage                    WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2)  Instances
======================== ========= ========= ========= ======== ===== =========== ==========
placement                +16.7     0         -4.4      17 [1]_  none  19,917      100,631
GDS                      +13.0     0         +9.9      49       0     20,127      103,846
======================== ========= ========= ========= ======== ===== =========== ==========

.. [1] congested gcells after placement, as in the run table.

Its sign-off runs are signoff-11 (``make grade_signoff``) and the clean
run of release 1.3.
