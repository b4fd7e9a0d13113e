ir-4: feed rows on the macro rows and the grid laid from the current paths
===========================================================================

Cause
-----

With the IR stage of ir-3, the route-2 grid read 2.63% on VDD and 2.41% on
VSS in sign-off. The two macro rows draw 131.8 of the 161.1 mW, and the
current paths showed three parts in the drop:

- Most of it lies in M8 and M9, between a feed point and the banks farthest
  from it. The former lattice ran each rail's rows along one edge of each
  macro row, so a bank's far end stood about 30 um from its feed row, and
  the points of a rail stand 50 um apart along the row. In sign-off's
  current files the largest segment currents were on M8 (9.1 mA on VDD,
  11.4 mA on VSS) and M9 (6.4 and 7.1 mA), against 2.7 mA on M7. With the
  layout tool's faster solver on the placed design, each level made ideal
  in turn removed this share of the worst drop: M8 53 to 65%, M9 55 to 66%,
  M7 49 to 55%, M5 33 to 42%, and every other level 14% or less.
- Inside a bank, the M5 straps over the macro were 0.12 um wide, so each via
  down to the banks' M4 pins and up to M6 had two cuts (5.9 ohm). In
  sign-off's current file, bank 4's 11.45 mA went through 112 such vias to
  M6, the busiest carrying 0.45 mA (2.6 mV), and M7 carried up to 0.53 mA a
  strap.
- The worst point itself, bank clock buffer 2, hung on 4.5 um of rail from
  the nearest M2 to M5 stack, which added 4.5 mV (ir-3).

Over the banks, signals took 2.6% of the M5 tracks, 31% of M6 and 1.4% of
M7 in route-2, so M5 and M7 there can carry power at little cost, and M6
cannot.

Fix
---

In the power grid script:

- The feed lattice has a row of each rail on each macro row and on the
  spine, 50 um apart and centred on the die, with the rails alternating
  every 25 um along a row and VSS half an M8 pitch north of VDD
  (*Jerez-OGF integration notes*, section *Power feed*).
- M8 runs at 50/8 um a rail, 2.0 um wide, so that both rails' rows lie on
  their own straps. M9 runs at 50/9 um, 1.77 um wide, which leaves the 1 um
  between rails that the rule deck asks beside a long strap. Both hold
  nearly the most copper that the deck allows.
- Over the macros, M5 is 0.408 um wide (seven cuts a via down to the pins
  and up to M6) and M7 runs at 1.28 um a pair of rails, against 2.7 before.
- The core M5 pitch divides the pitch of the bank pairs (36.72/14 =
  2.623 um), and its phase puts a strap of each rail within 1.25 um of the
  row end beside every bank's pin edge.

Each step was judged in turn on the routed route-2 database with the trial
grid laid in place of its own, with the stage of ir-3, at 160.1 mW (the
activity of route-2's placed netlist on its routed netlist, the clock tree's
nets propagated):

===================================================== ================ ================ ===========================
Grid                                                  VDD mV (%)       VSS mV (%)       Worst place
===================================================== ================ ================ ===========================
route-2                                               18.39 (2.63)     16.75 (2.39)     beside bank clock buffer 2
feed rows on the macro rows                           14.99 (2.14)     15.85 (2.26)     beside bank clock buffer 2
and core M5 at 2.7 um                                 13.16 (1.88)     13.35 (1.91)     bank 4, bank 13
and M8, M9 and macro M5 (0.312 um) and M7 (1.6 um)    11.59 (1.66)     11.40 (1.63)     buffer 2, bank 13
and macro M5 at 0.408 um and M7 at 1.28 um            11.61 (1.66)     11.00 (1.57)     buffer 2, bank 13
and core M5 pitch and phase from the banks            10.72 (1.53)     10.98 (1.57)     bank 12, bank 13
===================================================== ================ ================ ===========================

The flow was then rebuilt from the grid stage (``make pdn`` to ``make
finish``, on the synthesis, floorplan and scan swap of route-2) and judged
with ``make ir`` on the placement and on the routed design, and with
``signoff run signoff/jerez_ogf.toml --only power,ir``.

Result
------

::

   VDD     10.62    1.52    120.65     19.10 M1     u_window.g_bank\[12\].u_loop.u_ram.u_macro
   VSS     10.88    1.56    149.01     18.72 M1     u_window.g_bank\[13\].u_loop.u_ram.u_macro
   ir: PASS, both rails under 2.0%

   PASS  power        4 of 4 items passed, 910 s
   FAIL  ir           2 of 4 items passed, 1446 s
           fail pending/drop/VDD: nothing fails under the pending row jerez_ogf:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row jerez_ogf:ir:drop/VSS: remove the row

Sign-off's own items for the drop passed: its report gives 10.92 mV
(1.56%) on VDD at bank 12 and 11.18 mV (1.60%) on VSS at bank 13, at
161.1 mW. The check fails only on the two rows of the open items that still
list the drop.

================== =========================== =========================== ===========================
Figure             route-2                     ir-4                        Worst place (ir-4)
================== =========================== =========================== ===========================
make ir, placed    14.28 mV (2.04%), 15.02     10.62 mV (1.52%), 10.88     bank 12, bank 13
                   mV (2.15%)                  mV (1.56%)
make ir, routed    18.39 mV (2.63%), 16.75     10.72 mV (1.53%), 10.98     bank 12, bank 13
                   mV (2.39%)                  mV (1.57%)
sign-off           18.42 mV (2.63%), 16.86     10.92 mV (1.56%), 11.18     bank 12, bank 13
                   mV (2.41%)                  mV (1.60%)
================== =========================== =========================== ===========================

Each cell gives VDD, then VSS. ``make ir`` reads 0.20 mV under sign-off on
the routed design, which draws 160.1 mW in its reckoning against sign-off's
161.1 mW, and 0.30 mV under it on the placement (157.7 mW, with no clock
tree yet). The placed design now reads almost what the routed one does,
because the worst points are banks, which it already has. ``make ir`` took
17 minutes on the placement with one thread and 19 on the routed design
with two.

Layout
------

The layout kept its timing and routed clean, with more of the global
router's capacity used:

======================================== ============== ==============
Figure                                   route-2        ir-4
======================================== ============== ==============
Placement WNS (ps)                       +22.4          +17.3
Placement, congested gcells              33             47
Global route, edges over capacity        62             187
Router violations                        0              0
Routed WNS, hold (ps)                    +16.6, +7.7    +17.2, +9.8
======================================== ============== ==============

Every edge over the adjusted capacity still has free tracks, since a quarter
of each layer is held back. The rebuild took 2 minutes to placement and 4
to the GDS with three threads, and the sign-off run of power and IR
(``--only power,ir -j 3``) took 24 minutes.

``signoff run signoff/jerez_ogf.toml --only drc,routing,grid,macros`` passed
all four checks (54 minutes with two cores)::

   PASS  routing      6 of 6 items passed, 1489 s
   PASS  drc          3 of 3 items passed, 3258 s
           note: 126487 markers lie in 15 rules that stock blocks break too, and are not judged

signoff-1's run of the check found 76,791 such markers in its 69 windows. The rise comes
from the denser via arrays, mostly in the rules on a via's width against
the metal above it (V7.M8.AUX.2, V4.M5.AUX.2, V6.M7.AUX.2), and no rule
outside those 15 has a marker. The signal wire length grew from 541,229 to
548,940 um.

Not checked
-----------

- The drop rests on typical-only macro views and leaves out glitch power.
- Current density is not judged.
- The feed lattice is the top's to provide. The top keeps 0.4% of the 2%
  for its own path (*Jerez-OGF integration notes*, section *Power feed*).
- The window RTL that is being changed in parallel adds flops, which this
  run does not include.
- After the run, comments and the way the script lists the feed points
  changed. The committed script lays the same grid: its special nets in the
  DEF are identical.
