ir-3: the IR stage at the workload's power
==========================================

Cause
-----

ir-2 read 1.09% on VDD where sign-off read 2.63% on the same grid
(signoff-1). The IR stage timed power at SS 0.63 V with a default activity
of 0.1 a cycle, took the macros at their rating alone (40.8 mW, 66 mW in
all), gave M8 and M9 the flow's 8.4e-3 and 8.9e-3 kohm/um, and solved the
grid with the layout tool's own solver. Sign-off takes power at TT 0.70 V
from a simulation of the workload on the routed netlist, adds the rating of
each macro to its Liberty power on that workload (131.8 mW of 161.1 mW),
gives M8 and M9 the 0.401 ohm a square of M7, feeds each point as a 2 um
square, and solves with OpenROAD's solver.

Fix
---

``make ir`` now does what sign-off does, on the placed design:

- It simulates the workload test on the design's netlist and counts each
  net's toggles from the frame's first edge to its last (27,866 to
  94,445 ns), the window that sign-off uses.
- It sets every pin of a net to that net's rate and duty, times power at TT,
  adds 2.5 mW to each bank and 0.8 mW to the table, and spreads each clock
  gate's switching power over the cells that it clocks, because the placed
  design has no tree yet.
- It solves with OpenROAD's solver at 0.70 V, with the feed points read from
  the sign-off configuration as 2 um squares and M8 and M9 at 0.401 ohm a
  square.

Two findings on the solvers. On the same grid, power and feed points (the
placed route-2 design, 8 mW in each macro and nothing else), the layout
tool's solver read 16.3 mV where OpenROAD's read 13.6 mV, so the stage uses
OpenROAD's. OpenROAD adds a set instance power to the power that it computes
itself: passed the whole power, it read 26.1 mV on the routed route-2 design,
and passed the difference, 18.4 mV.

Result
------

On the routed route-2 design, the stage agrees with sign-off within 0.1 mV
and at the same place::

   VDD     18.39    2.63     89.86    138.51 M1     FILLER_504_1623
   VSS     16.75    2.39     89.86    138.78 M1     FILLER_506_1623

==================== ========================= ========================= ==============================
Run                  VDD                       VSS                       Worst place
==================== ========================= ========================= ==============================
ir-2, placed         6.87 mV (1.09% of 0.63 V) 7.63 mV (1.21% of 0.63 V) north channel edge, bank 14
ir-3, placed         14.28 mV (2.04%)          15.02 mV (2.15%)          bank 4, bank 13
ir-3, routed         18.39 mV (2.63%)          16.75 mV (2.39%)          beside bank clock buffer 2
signoff-1, routed    18.42 mV (2.63%)          16.86 mV (2.41%)          bank clock buffer 2
==================== ========================= ========================= ==============================

The routed comparison was run with the stage's first form, which computed
the power in the solver's own session from the placed netlist's activity;
ir-4 repeats it with the committed stage. The placed design draws 157.7 mW
against sign-off's 161.1 mW, because its clock tree is not built yet.

The placed design reads 4.1 mV less than the routed one on VDD, for a reason
of the grid. The clock tree stage puts each bank's clock buffer on the first
site beside the bank's pin edge. The core M5 straps stop at the 1 um halo
around the bank, so in the channel of pair 1 the nearest M2 to M5 stack was
4.5 um away. Sign-off's current file shows 14 uA on M1 and 22 uA on M2 along
that stretch of rail, which drops 4.5 mV. The placed design has no cell on
that site, so it shows the drop of the banks alone.

The stage fails on the route-2 placement, whose VSS drop of 2.15% is over the
specification's 2%::

   ir: FAIL, a rail drops 2.0% or more

``make ir`` took 17 minutes with one thread: 6 for the netlist simulation,
10 s for the power, and 10 for the solver's session, which reads the DEF,
sets 75,000 instance powers, solves both rails and draws their maps.

Not checked
-----------

- Glitch power is left out, as in sign-off, because the simulation has no
  cell delays.
- The macros' Liberty views are typical only, so every figure is an
  estimate.
- Current density is not judged.
