power-2: the low-power revision against the base, in burst, idle and average
============================================================================

The same split as power-1, on the revision's signed-off layout
(signoff-14: ``make power_burst POWER_SIGNOFF_RUN=build/signoff/jerez_ogf_lp``)
and, between frames, on its final database with its own idle run
(``make lp_idle``, which also times the base's again). Both idle windows
run from 94,845 to 98,903.5 ns (4,058 ``clk`` cycles), with every clock
gate of each design closed and its gated clock still.

========================================= ======== ======== ======== ======== ======== ========
Group (mW)                                Burst             Idle              Average
----------------------------------------- ----------------- ----------------- -----------------
\                                         Base     Revision Base     Revision Base     Revision
========================================= ======== ======== ======== ======== ======== ========
Clock tree cells and nets                 9.806    6.534    0.376    0.402    0.451    0.451
Register clock pins                       23.122   12.502   0.636    0.637    0.815    0.732
Register data                             1.205    1.269    0.089    0.089    0.098    0.098
Combinational                             3.500    3.545    0.083    0.061    0.110    0.089
Nets into the macro pins                  0.185    0.167    0.000    0.000    0.001    0.001
Leakage LVT                               0.018    0.029    0.023    0.034    0.023    0.034
Leakage RVT                               0.011    0.010    0.012    0.011    0.012    0.011
Leakage SLVT                              0.092    0.062    0.109    0.076    0.109    0.076
**Standard cells**                        37.938   24.118   1.327    1.309    1.620    1.491
Macros, Liberty and ratings               131.822  131.818  2.191    2.191    3.227    3.227
**Total**                                 169.760  155.936  3.518    3.500    4.846    4.718
========================================= ======== ======== ======== ======== ======== ========

The average weights burst by 0.80% (six sensors at 20 frames a second) and
idle by the rest. The revision's standard cells draw 24.12 mW in burst,
13.82 mW (36%) under the base's 37.94 mW and 6.28 mW under the goal of
30.4 mW; sign-off reads 24.118 mW as ``cell_power_mw``. Between frames
they draw 0.018 mW less than the base's, and on average 0.129 mW (8%)
less.

The saving is the tail store's and the self slots' clock: the register
clock pins fall by 10.62 mW and the tree by 3.27 mW, and by unit the tail
store falls from 11.97 to 1.16 mW and the self slots from 4.68 to 1.47 mW.
The nets into the macro pins (LP-2) fall by 0.018 mW only, since no macro
input is held still. Between frames the gated registers take no clock in
either design. The revision's idle tree is 0.026 mW higher, because the
ungated leaves are balanced to the later gated ones, and its leakage is
0.023 mW lower after the threshold recovery (0.087 mW more before it,
signoff-13).

The macro figures are estimates, from abstract, typical-only views and the
specification's ratings. No glitch power is counted, and the idle window
holds the bench's 120 closing APB transfers.
