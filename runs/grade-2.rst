grade-2: a stronger grid below M8 for the LPDDR5X-8533 grade
============================================================

Grade-1 read 1.61% on VDD after the clock tree, over the block's 1.6%
share, with the worst point at bank 2. M8, V8 and M9 are the top's and are
held, so only the grid below them can change. With one level made ideal
at a time, M6 to M7 took 2.2 and 3.6 mV of the 11.3 mV, but the shares
overlap, since an ideal level also joins the grid sideways, and the macro
grid's M5 and M7 are already as dense as the rules allow.

Each candidate was built from the grid stage to the clock tree in a folder
of its own (4 threads each, three side by side) and judged by the IR check
after the clock tree (``make grade_ir``), at 178 mW:

============================================== ============== ============== ========= ==========
Grid below M8                                  VDD mV (%)     VSS mV (%)     Place WNS Congested
============================================== ============== ============== ========= ==========
base grid (grade-1)                            11.30 (1.61)   10.58 (1.51)   +19.3     4
macro M6 0.416 um wide                         11.23 (1.60)   11.48 (1.64)   +19.3     9
and core M7 at 5.4 um                          11.17 (1.60)   10.20 (1.46)   +17.0     9
and core M6 at 2.7 um                          11.18 (1.60)   10.84 (1.55)   +21.3     8
and both core M6 at 2.7 and M7 at 5.4 um       10.79 (1.54)   10.01 (1.43)   +19.6     15
============================================== ============== ============== ========= ==========

The wider macro M6 alone moved VDD by 0.07 mV, and the worst VSS point
moved to bank 4's clock buffer in the core, so the drop lies more in the
sideways path from the feed points than in any one strap. Halving both core
pitches adds a parallel mesh under M8 and M9 and was taken. It costs M6 and
M7 tracks in the core, which the placement's congestion (15 gcells) and the
routed result show to be affordable.

The grade's flow now sets ``PDN_MACRO_M6_WIDTH=0.416``,
``PDN_CORE_M6_PITCH=2.7`` and ``PDN_CORE_M7_PITCH=5.4``; the base keeps its
grid, and rebuilt with the changed script gives the same DEF at every
stage.

========================================= ============= =============
Figure                                    grade-1       grade-2
========================================= ============= =============
Placement WNS / hold (ps)                 +19.3 / -4.3  +19.6 / -4.7
Placement, congested gcells               4             15
Instances at placement                    100,608       100,668
Global route, last overflow               14 tracks     37 tracks
Routed WNS / hold, layout tool (ps)       +11.7 / +8.9  +12.9 / +9.0
Router violations                         0             0
IR check after the clock tree             1.61%, 1.51%  1.54%, 1.43%
========================================= ============= =============

The widened macro M6 alone was also routed (+7.5 / +8.8 ps) and timed by
sign-off's slack check (+12.6 ps setup, +8.6 ps hold at the worst corner).
The grade's own sign-off of grade-2's layout is signoff-10.
