ir-2: M8 and M9 mesh laid on the top's feed lattice
====================================================

What was run
------------

The power grid stage was changed, and the flow was rebuilt from synthesis
to placement (``make place``). The static IR analysis then ran on that
placement (``make ir`` with ``IR_LIMIT_PCT=1.5``), at SS 0.63 V 100 C,
with the power and the feed points of ir-1: a 50 um lattice a rail, centred
on the die, VSS half a pitch from VDD along both axes, each point a 1.6 um
square on the nearest M9 strap of its rail. Every percentage below is of
0.63 V. The flow was first built with the grid of ir-1, which gives the
figures before the change on the same netlist.

This build's die is 225.50 x 142.56 um, so the lattice holds 15 points a
rail: VDD at x = 0.25 + 50i and y = 8.78 + 50j um, VSS at x = 25.25 + 50i
and y = 33.78 + 50j um. The westernmost VDD column and the easternmost VSS
column lie outside the core and move 7.1 um inward onto the nearest strap.

Cause
-----

In ir-1, three quarters of the drop was spreading in M9 and M8 away from
the feeds. Each point fed one 1.6 um strap, and the largest segment currents
were on M9 (8.6 mA on VDD, 9.6 mA on VSS here) and M8 (4.8 and 6.9 mA). The
M9 straps stood 21.6 um apart, which does not divide the lattice, so points
moved by up to 10 um onto a strap.

Neither change that ir-1 proposed is open. The kit allows no M8 or M9
strap wider than 2.0 um (``MAXWIDTH`` in the technology LEF for M8, and
M8.W.5 and M9.W.5 in the rule deck), and a 12.5 um pitch a rail puts
every VSS feed, 25 um from a VDD feed, on a VDD strap. Two strap sets on one
layer of a grid were also tried, but the grid generator kept only the first.

Fix
---

The M8 and M9 straps now run on a pitch of 50/7 um (7.143 um) a rail, 2.0 um
wide, with each VSS strap halfway between two VDD straps (1.57 um apart).
Because 7 is odd, a VDD strap lies under every VDD feed column and a VSS
strap under every VSS column, and the same holds for the M8 straps and the
feed rows. The script derives the offsets from the die and stops with an
error if any feed inside the core misses an M8 or M9 strap of its rail. With
the M9 offset moved by 1 um, it stops with::

   pdn: VDD feeds off its straps at x = {50.252 100.252 150.252 200.252} and y = {} um

Every feed now lands on the centre line of its strap, within 4 nm, over an
M8 strap of the same rail. The copper of M8 and M9 per rail rises from 7.4%
to 28% of each layer. The rails, the M5 to M7 straps, the macro grid and
every via pitch are those of ir-1. Signal tracks on M2 to M7 are therefore
unchanged, with about 7% of M5, 14% of M6 and 12% of M7 taken over the
standard cells.

Each step below was judged on the placement built with the grid of ir-1,
with that grid ripped up and the trial grid laid in its place, before the
flow was rebuilt with the adopted one:

================================== ============ ============ ==================
M8 and M9 straps, a rail           VDD (%)      VSS (%)      Note
================================== ============ ============ ==================
1.6 um on 21.6 um (ir-1 grid)      4.04         3.86         points off straps
2.0 um on 10 um, on the lattice    1.30         1.52
2.0 um on 7.143 um, on the lattice 1.09         1.21         adopted
1.8 um on 7.143 um, on the lattice 1.19         1.33
================================== ============ ============ ==================

Result
------

================ ============== ============== ===============================
Rail, feed       ir-1 grid (mV) ir-2 grid (mV) Worst place (ir-2)
================ ============== ============== ===============================
VDD, 15 points   25.42 (4.04%)  6.87 (1.09%)   north channel edge, (89.2, 131.0) um
VDD, every strap 3.43 (0.54%)   1.91 (0.30%)   south channel edge, (89.2, 26.2) um
VSS, 15 points   24.30 (3.86%)  7.63 (1.21%)   bank 14, (157.4, 18.7) um
VSS, every strap 3.99 (0.63%)   1.92 (0.31%)   bank 15 loop, (179.6, 15.7) um
================ ============== ============== ===============================

::

   VDD  points      6.87    1.09     89.21    130.95 M1     PHY_EDGE_ROW_476_4_Left_738
   VSS  points      7.63    1.21    157.37     18.72 M1     u_window.g_bank\[14\].u_loop.u_ram.u_macro
   ir: PASS, both rails under 1.5%

Both rails are under the block's share of 1.5% (9.5 mV). The largest
segment currents fall to 3.0 mA (VDD) and 3.2 mA (VSS) on M9 and to 4.1
and 4.2 mA on M8. The rest of the drop still lies mostly in M8 and M9.
Of the 7.63 mV on VSS at bank 14, 1.9 mV remain with every strap fed. The
worst places are the macro-row edges farthest from a feed row of their rail
(31.6 um from the nearest row, at the north edge for VDD and the south edge
for VSS).

Placement is unchanged in quality: worst setup slack +18.4 ps on ``clk``
(+17.0 ps with the grid of ir-1), TNS 0, and 30 congested gcells in the
trial global route (37 before).

Estimated and unchecked
-----------------------

- The power, activity and macro figures are those of ir-1 and carry the same
  caveats. The macros' figures rest on typical-only views, so every drop
  above is an estimate.
- M8 and M9 take the flow's 8.4e-3 and 8.9e-3 kohm/um. The straps stand at
  the kit's largest width, and no DRC has been run on them. The rule deck's
  M8 and M9 width and spacing rules, and the M7 to M8 cuts, are unchecked.
- Wires are those of the placement: no clock tree, no signal routing, decap
  or fill.
- Current density is not judged.
- The viewer's own solution, which draws the drop maps (``map/VDD_drop.png``
  and ``map/VSS_drop.png`` in the output folder), gives 6.11 mV (0.97%) on
  VDD and 6.44 mV (1.02%) on VSS with the points. Its worst places lie in the
  same macro-row channels. The cause of its lower figures has not been found.
