grade-6: the LPDDR5X-8533 grade on the outline of the window sized to the bound
===============================================================================

The grade's RTL (commit c236a15 with the bridge patch, synthesized at
937.5 ps: 119,993 cells, 27,352 registers, 22,453.3 um2) was laid out on
the base's new core, pins and feed points at 4 threads.

On the grid of release 1.1 with the grade's stronger layers below M7 and
core M7 straps at 10.8 um, the tree's repair left -20.3 ps at SS on
estimated wires, the repair on global routes -8.4 ps, and detailed routing
-1.7 ps on one endpoint: the table's read data into the lane's range sum
(``u_front.lane.range_high_p3[23]``), 31 stages, with the table clocked
73 ps after the capturing register. A last stage on the routed database,
``speed_grade/swap.tcl``, swaps every cell of each path under 3 ps at SS
to its SLVT variant, which keeps footprint and pins and so the routes. It
swapped 8 cells, the capturing register among them::

    swap: pass 1, 1 endpoints under 3 ps, 8 cells swapped
    swap: 8 cells to SLVT, worst setup slack -1.7 ps before, 3.2 ps after, hold 9.9 ps before, 9.9 ps after

With the base's present grid (core M7 straps at 5.4 um, route-8) the same
flow gives:

========================= ================= ================= =================
Figure                    Tree (estimated)  Global routes     Routed, extracted
========================= ================= ================= =================
Setup WNS at SS           +19.8 ps          +10.3 ps          +9.2 ps
Hold at FF                +10.0 ps                            +9.1 ps
Router violations                                             0
========================= ================= ================= =================

and the swap stage finds no path under 3 ps. The start is 51.78% of the
core (floorplan check), the placement has 132 congested gcells, all with
free tracks, and the routed design 141,827 instances before fill.
