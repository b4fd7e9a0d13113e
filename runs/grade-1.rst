grade-1: the LPDDR5X-8533 grade at 937.5 ps on the base's floorplan
====================================================================

The grade's RTL (the frozen RTL with the bridge change of ``jerez_ogf_m1``)
was synthesized with ``clk`` at 937.5 ps and laid out by the unchanged flow
on the base's core (``make grade`` at 7 threads, 3.5 minutes to
placement and 2 more to the GDS), with the base's grid.

Synthesis gave 87,359 cells with 19,389 registers and 17,653.8 um2, against
87,713 cells and 17,715.0 um2 at 1.0 GHz, and estimated 880 ps for the
period. The starting utilization is 51.85%.

Failing endpoints by unit
-------------------------

``scripts/failing_units.tcl`` counts the endpoints whose worst setup path
misses at SS on wires estimated from the placement:

=========================================== ====== ====== ========== ====== ===== =====
Placement timed at 937.5 ps                 Lane   Splat  Bank loops Update Ports Other
=========================================== ====== ====== ========== ====== ===== =====
released base placement (route-5's)         80     76     0          9      0     0
grade's placement, after its timing repair  0      0      0          0      0     0
=========================================== ====== ====== ========== ====== ===== =====

Worst path of each failing unit in the released placement at 937.5 ps::

    lane    -44.4  u_front.lane.recip_p3[9] -> u_front.lane.angle_high_p4[19]
    splat   -43.8  u_front.lane.beam_low_p5[10] -> u_front.splat.share_p6[0][0][10]
    update  -14.5  u_update.u_measure.zf_complement[1] -> u_update.u_combine.occupied_kept_p13[23]

In the grade's own placement, the stage's timing repair started from 1,044
failing endpoints at -214.8 ps, most of them scan-enable and bank-loop ends
before the placement's sizing, and ended with none (its log)::

           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% | -214.810 |   -47355.6 |   1044 | u_window.g_bank\[4\].u_loop.write_data\[58\]$_DFF_P_/SE
         20c |    1091 |   20437 |      619 |      0 |     0 |    -0.2% |   14.744 |        0.0 |      0 | u_front.lane.range_high_p3\[23\]$_DFF_P_/D

No SLVT, resizing of the failing cones, placement change or RTL split was
needed beyond the flow's own repair, so none of the plan's later levers was
taken.

Results
-------

========================================= ==================
Figure                                    grade-1
========================================= ==================
Placement WNS / hold (ps)                 +19.3 / -4.3
Placement, congested gcells               4
Instances at placement                    100,608
Global route, last overflow               14 tracks
Routed WNS / hold, layout tool (ps)       +11.7 / +8.9
Router violations                         0
Sign-off setup / hold (ps)                +17.2 / +8.8
IR check after the clock tree, VDD / VSS  1.61% / 1.51%
========================================= ==================

Sign-off's slack, electrical and frozen checks
(``--only slack,electrical,frozen``) passed on this layout. The IR check
failed on the block's 1.6% share, as the plan expected::

    VDD      11.30    1.61     91.13    132.12 M1     u_window.g_bank\[2\].u_loop.u_ram.u_macro
    VSS      10.58    1.51    164.21     25.20 M1     u_window.g_bank\[13\].u_loop.u_ram.u_macro
    VDD drop removed by an ideal level (mV): M1+V1 1.19, M2+V2+M3+V3 1.35, M4+V4 0.60, M5+V5 1.65, M6+V6 2.23, M7+V7 3.55, M8+V8 6.38, M9 5.98

It took 178.8 mW at TT with the scaled macro ratings (140.4 mW in the
macros). Run grade-2 strengthens the grid below M8.

A first IR run failed before solving, because the bench clocks at 0.938 ns
(its half period rounded to 1 ps) while its frame figures count at
0.9375 ns, so the netlist run stopped before the frame was complete. The
activity run now takes the times that the run prints (``tb/pending`` row
``bench_period_rounding``).
