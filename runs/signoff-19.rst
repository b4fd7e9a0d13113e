signoff-19: sign-off runs of route-8's build
============================================

The layouts of route-8, grade-6 and lp-4 were signed off one
configuration at a time with ``signoff run ... --record``, each with 4
jobs, in the build of the working tree at commits 881661f to 620fdc3 (the
RTL of commit c236a15), beside the layout runs and not by a clean ``make
signoff``. The own checks of the base and its ECO ran as
``make own_checks_released`` on 3 threads.

Base
----

``signoff run signoff/jerez_ogf.toml --record`` passed every check in
95.7 minutes::

    PASS  bench        16 of 16 items passed, 1200 s
    PASS  ir           2 of 2 items passed, 3103 s
    PASS  slack        42 of 42 items passed, 3382 s
    PASS  gatesim      24 of 24 items passed, 4213 s
    PASS  drc          3 of 3 items passed, 4726 s
    PASS  mutants      2 of 2 items passed, 5719 s
    SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================================ ================================
Figure                                       Base (route-8)
============================================ ================================
Setup slack ``func`` SS / TT / FF            +23.9 / +228.6 / +332.9 ps
Hold slack SS / TT / FF, both modes          +25.6 / +16.0 / +9.6 ps
Setup slack ``shift`` SS / TT / FF           +218.8 / +476.0 / +615.2 ps
IR drop VDD / VSS                            1.48% (10.4 mV) / 1.28% (8.9 mV)
Power on the workload, TT                    183.7 mW, 131.8 mW of it macros
Routed utilization                           54.4%
Cells synthesized / placed                   120,760 / 135,146
Timed endpoints                              112,088
Wire length                                  1,109,719 um
Coverage, lines and branches                 100%, 99.4%
Mutants caught                               27 of 30, 18 of 20
Frame, row and measurement latency           66,579, 1,044 and 20 cycles
============================================ ================================

The run renewed the base's rows of ``runs/signoff.csv``.

Own checks of the base and the ECO: all ten pass. The floorplan check
(start 52.01%), the scan shift of all 8 chains (3,894 or 3,895 flops on
``clk``, 86 on ``pclk``), the four-state reset runs of the RTL (6 of 6)
and of the final netlist (5 of 6 and the listed miss
``reset_layout_clk_unknown``), the SLVT share (9.1%), the clock report
(every port register within 30 ps of its clock's mean), the clock snapshot
(726 tree cells, 27,385 sinks), the IR check after the tree (1.46% and
1.25%, under 1.6%), the ECO's equivalence to the frozen RTL (36 s) and the
ECO's clock comparison (726 tree cells unchanged, largest insertion delay
change +0.12 ps at SS).

ECO and the other configurations
--------------------------------

The first run of ``jerez_ogf_eco`` ran beside the base's and the grade's
and was killed by the kernel for lack of memory after 45 minutes, with 13
checks passed; a first run of the grade's had met the same end. The ECO's
second run, started once the base's had ended, could not end inside the
session and was stopped. The grade's run, beside the base's, gave SIGNOFF PASS (+16.8 ps setup at SS at 937.5 ps, +8.9 ps hold, 1.57% and 1.36% IR drop, 195.9 mW of which 140.4 mW macros), its frozen check holding ports, outline, pins, pin order, M8, V8 and M9 to the base's final DEF. The sign-off runs of
``jerez_ogf_m1``, ``jerez_ogf_eco_m1`` and ``jerez_ogf_lp``, the
own checks of the changed revisions, of the grade and of the low-power
revision other than its idle check, and the hand-off views were not run.
The low-power revision's idle check (``make lp_idle``) passed: 1.467 mW
of cells against the base's 1.540 mW.

Three sign-off runs side by side, each with its own gate-level compiles,
took up to 43 GB of the machine's 47 GB, and the kernel killed the largest
twice; two at a time is the most that fits with this design's size.
