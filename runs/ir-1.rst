ir-1: first static IR drop with the top's feed points
=====================================================

What was run
------------

``make ir IR_DESIGN=build/ir/3_3_place IR_DIR=build/ir/make`` ran the grid
analysis on a copy of the place-8 database and DEF (placed, no clock tree,
no routing) at the slow corner, SS 0.63 V 100 C, so every percentage
below is of 0.63 V. Each rail is fed only at the top's points on M9, on a
50 um lattice per rail centred on the die, with VSS half a pitch from VDD
along both axes. A point moves onto the nearest M9 strap of its rail and
is 1.6 um square, one strap wide, so it stands for a single via stack from
the top. That gives 12 points per rail:

===== ================================== ====================
Rail  x (um)                             y (um)
===== ================================== ====================
VDD   51.96, 95.16, 138.36, 203.16       7.7, 57.7, 107.7
VSS   27.76, 70.96, 114.16, 178.96       32.7, 82.7, 132.7
===== ================================== ====================

Each rail was solved a second time with every M9 strap fed, which leaves
only the drop below M9 and so shows how much of the drop the discrete
feeds add.

Power
-----

The standard cells take the timer's power at SS with a switching activity
of 0.1 transitions per ``clk`` period at half duty on every data net and
input, clocks toggling every period of their clock, and ``test_mode`` and
``scan_en`` held at 0. The macros take the specification's 2.5 mW a bank and
0.8 mW for the table, in place of their Liberty figures (5.5 and 2.8 mW).
There is no clock tree yet, so the window's clock gate drove 12,315 clock
pins alone, and its 2.52 mW of switching power put a drop of 195 mV on its
own cell in a first trial. The script therefore spreads each clock gate's
switching power evenly over the cells that it clocks, as the tree's leaf
buffers will.

=============================== ============
Group                           Power (mW)
=============================== ============
Sequential                      15.9
Combinational                   6.3
Clock gates                     2.8
Macros, 16 x 2.5 + 0.8          40.8
Total                           65.8
=============================== ============

That is 104 mA per rail, or 2.1 W/mm2 over the die.

Result
------

=========== ============== ============ ============ ==========================
Rail        Feed           Worst (mV)   Worst (%)    Place
=========== ============== ============ ============ ==========================
VDD         12 points      29.4         4.66         bank 6, (155.5, 121.6) um
VDD         every M9 strap 8.9          1.41         bank 5, (147.1, 121.6) um
VSS         12 points      23.2         3.69         bank 13, (147.1, 18.7) um
VSS         every M9 strap 4.1          0.64         bank 2, (82.0, 121.2) um
=========== ============== ============ ============ ==========================

::

   VDD  points     29.38    4.66    155.47    121.58 M1     u_window.g_bank\[6\].u_loop.u_ram.u_macro
   VSS  points     23.24    3.69    147.11     18.72 M1     u_window.g_bank\[13\].u_loop.u_ram.u_macro
   ir: FAIL, a rail drops 2.0% or more

Both rails miss the specification's 2% with the top's points, and the
average drop of VDD (12.3 mV, 1.95%) is nearly at the limit too. The worst
standard cells sit beside the same banks: 25.4 mV on VDD and 22.2 mV on VSS.
With 16 um feeds (a pad on the strap) in place of single stacks, the worst
drops are 19.7 mV (3.12%) on VDD and 15.6 mV (2.48%) on VSS, still over.

Cause
-----

Three quarters of the drop lies in M9 and M8, between the feed points and
the first via stacks down. Each point brings about 8.7 mA into one 1.6 um
strap: the largest segment currents are 8.3 mA (VDD) and 10.8 mA (VSS) on
M9 and 5.6 mA on M8, against at most 2 mA on M7 and below. The M9 straps
stand 21.6 um apart, which does not divide the 50 um lattice, so the points
move by up to 10 um onto a strap, and the VDD columns at 138.36 and
203.16 um leave a gap of 64.8 um over the east half of the north bank row.
Each rail's lattice has rows of points only 25 to 30 um from one macro row
and none above the other, so VDD is worst in the north row and VSS in the
south row, where the banks draw about 5 W/mm2. The rest of the drop (8.9 mV
on VDD) is the macro grid's M7 to M5 straps and the bank's M4 pins.

Fix
---

The grid in the power grid script must change. Because the levels' drops
add, the block takes 1.5% (9.5 mV) of the 2% from its feed points down and
leaves 0.5% to the top (*Jerez-OGF integration notes*, section *Power
feed*). The following changes are proposed, in order of effect. None has
been run.

- Halve the M8 and M9 pitch and double their width (3.2 um straps on a
  10.8 um pitch). Four times the metal per rail in both layers cuts the
  lateral drop, about 20 mV today, to roughly a quarter.
- Take a M9 pitch that divides the 50 um lattice and its 25 um offset
  (12.5 um), so that every feed point lands on a strap of its rail without
  moving.
- Add M8 straps to the macro grid over both bank rows, joined to the M7
  macro straps, so that the banks' current reaches M9 without running along
  the core's M8 straps.

Scaled by hand from the figures above, the first two bring the worst drop
to about 14 mV (2.2%) on VDD, so the macro grid change is needed as well
to reach the block's 1.5%.
These are estimates, to be checked by ir-2 on the new grid.

Estimated and unchecked
-----------------------

- The standard cells' power rests on a default activity, not on the
  workload, and the clock tree's own power is represented only by the
  clock gates' switching power spread over their sinks.
- The macros' figures are the specification's ratings. Their Liberty views
  are typical only.
- Wires are those of the placement: no signal routing, no decap and no fill.
- M8 and M9 take 8.4e-3 and 8.9e-3 kohm/um from the flow's settings, not
  the kit's extraction, and sign-off reads the kit's figures.
- The viewer's own solution of the same files, used for the drop maps
  (``map/VDD_drop.png`` and ``map/VSS_drop.png`` in the output folder), gives 32.0 mV
  on VDD and 52.7 mV on VSS with the points, and 5.5 mV and 3.2 mV with
  every strap. The worst places agree, but the VSS figures differ by a
  factor of two, and the cause has not been found.
- Current density is not judged.
