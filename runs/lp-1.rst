lp-1: the low-power revision's first layout, judged before routing
==================================================================

The revision's RTL (``make lp_rtl``: the frozen RTL, the bridge change of
``jerez_ogf_m1`` and ``low_power/clock_gating.patch``) was synthesized at
1.0 GHz and laid out by the unchanged flow on the base's core and grid
(``make lp_place`` and ``make lp_cts`` at 8 threads), with
one change to placement: every clock gate that clocks only flip-flops, 128
at most, is moved to the median of its registers after the timing-driven
global placement. The base has no such gate, and its placement and final
DEF rebuilt byte for byte with the changed scripts.

Synthesis and placement
-----------------------

Each gated register loses its recirculating multiplexer:

============================ ================ ================
Figure                       Base             ``jerez_ogf_lp``
============================ ================ ================
Cells after synthesis        87,713           72,269
Registers                    19,389           19,389
Cell area (um2)              17,715.0         16,371.0
Clock gates                  3                139
Starting utilization         52.0%            48.41%
Setup slack at placement     +18.1 ps         +19.3 ps
Hold slack before repair     -2.5 ps          -6.5 ps
Failing setup endpoints      0                0
============================ ================ ================

The floorplan check holds the start at 53% or less (``make lp_check``,
48.41%). Before the gates were moved, the placer left them a mean of
52.8 um from the median of their registers; after, 10.9 um. A tail
entry's 71 registers still spread over about 100 um, because each bit sits
beside its own bit of the write bus and of the read multiplexer, so the
tree builder gives each gate a small tree of its own.

Clock tree
----------

============================== ========================== ==========================
Figure                         Base (route-5)             ``jerez_ogf_lp``
============================== ========================== ==========================
Tree buffers                   532                        2,100, of which 1,598
                                                          below the unit gates
``clk`` insertion at SS        345.1 to 358.9 ps          400.2 to 423.7 ps
(skew)                         (13.8 ps)                  (23.5 ps)
``clk`` insertion at FF        196.1 to 210.0 ps          223.3 to 241.6 ps
(skew)                         (13.9 ps)                  (18.3 ps)
Setup / hold after the tree    +17.7 / +10.0 ps           +9.0 / +8.9 ps
============================== ========================== ==========================

The buffers below the gates switch only in the cycles that their gate
passes. The tree builder balances every leaf to the gated ones, so the
insertion delay rises by about 60 ps for all registers. The tree's repair
added 928 cells for setup and 3,267 for hold.

Power after the tree
--------------------

``make power_split`` on each design after the tree, with wires estimated
from the placement and the project's own workload activity of that
netlist (the base's from its release build):

================================ ========= ================
Group (mW)                       Base      ``jerez_ogf_lp``
================================ ========= ================
Clock tree cells and nets        10.055    6.693
Register clock pins              21.742    12.400
Register data                    1.220     1.262
Combinational                    3.431     3.346
Nets into the macro pins         0.180     0.168
Leakage LVT / RVT / SLVT         0.018 /   0.021 /
                                 0.011 /   0.010 /
                                 0.091     0.100
**Standard cells**               36.748    24.000
================================ ========= ================

The tail store falls from 10.63 to 1.04 mW and the self slots from 4.67 to
1.48 mW. The standard cells' 12.7 mW saving is 35%, against 20% asked, so
neither data gating nor other gates were needed for the goal. The project's
IR check after the tree read 1.48% on VDD and 1.41% on VSS (the base 1.50%
and 1.44%).

The routed design had no router violation and +43.9 ps of setup and
+9.0 ps of hold on its extracted wires, and its first sign-off is
signoff-13.
