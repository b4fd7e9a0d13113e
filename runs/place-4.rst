place-4: port registers, and placement density
==============================================

Port registers
--------------

In place-3 the timing-driven placement pulled some grid-out registers
160 um west of their pins, toward the logic that feeds them, and spread the
measurement input registers down the west edge:

::

   port registers: 45 grid-out flops in x 55.6 to 218.7, y 57.2 to 94.5 um

The ECO moves the measurement pins to the north edge and raises the port
budgets without moving a flop, so the floorplan now puts the measurement
input registers in a region in the north-west corner (24 x 30 um) and the
grid-out registers in a region along the east edge (12 x 60 um, centred on
the pins). A region keeps its registers in, and lets other cells in too.

::

   port registers: 34 measurement flops in x 6.0 to 20.1, y 108.3 to 135.0 um
   port registers: 45 grid-out flops in x 208.3 to 217.8, y 72.6 to 99.9 um

No grid-out path failed before or after. The floorplan check holds both
groups to their regions.

Placement density
-----------------

In place-4 the spine was the densest region (59.7%) and held 52 of the 129
congested gcells. With a placement density of 0.65 the placer leaves the
corners beside the macro rows nearly empty, so a density of 0.58 was tried
(place-5) to spread the spine:

=========================== ========== ==========
Figure                      place-4    place-5
                            0.65       0.58
=========================== ========== ==========
WNS (ps)                    -760.3     -754.8
TNS (ps)                    -154,875.2 -155,482.9
Spine density               59.7%      53.9%
Congested gcells, spine     52         77
Congested gcells, all       129        163
=========================== ========== ==========

The spine's cells thinned, but its congestion rose, because the buses that
cross it got longer. Timing did not move. The density stays at 0.65.
