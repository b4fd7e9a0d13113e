Jerez-OGF floorplan
===================

Jerez-OGF is laid out as one flat block with a core of 276.264 x 172.800 um,
1.60 times as wide from west to east as it is tall, inside a die of
280.584 x 177.120 um (49,697 um2). Two rows of eight window banks run inside
the north and south edges, the sine and cosine table stands in the
south-west corner, and the logic fills the west region, the spine between
the macro rows, the strips between the macro rows and the core edges, the
bank channels and the east region. The figures in this section come from
the runs named in brackets, whose records are in ``runs/``. The layout is
route-8, on the netlist of synth-8.

Core size
---------

The floorplan script sizes the core from the synthesized netlist. It counts
every flop at the size of its scan twin, adds the hold buffers that the
macro inputs are expected to need, the spare cells of the plan and the
macros:

============================================== =============== ============
Item                                           Area (um2)      Run
============================================== =============== ============
Standard cells, flops as scan flops            19,808          synth-8
Macro hold buffers, 1,321 at BUFx2 size        96              place-2
Spare cells, 85 clusters of 11                 78              route-8
16 banks and the table                         4,845
Total                                          24,827
============================================== =============== ============

At 52% starting utilization the core needs 24,827 / 0.52 = 47,744 um2,
which at 1.6:1 is 172.7 um tall. The height is rounded to the nearest
multiple of 8 rows (2.16 um), so that both macro rows sit on M4 tracks: 640
rows, or 172.80 um. The width follows from the area, rounded to 4 sites:
276.264 um (5,116 sites). The starting utilization is then 52.0%, and with
the 2.16 um margin on each side the die is 1.58 times as wide as it is
tall. ``make check_floorplan`` counts the start again on the spare cell
stage's DEF and holds it within 51% to 53% (52.01%, route-8). The outline is
frozen with the RTL, and every configuration keeps it. Placement adds port
and repair buffers and taps, so the placed core is 53.7% full, and with the
clock tree and every hold buffer the routed core is 54.4% full in
sign-off's count (signoff-19).

The hold buffers were estimated at the first placement (place-2) by a trial
hold repair at the FF corner, with 30 ps of extra hold uncertainty for the
skew between a bank and its loop registers that the tree will leave. Only
122 of the 2,346 macro inputs missed hold with ideal clocks, because most of
them come through logic, so the estimate is 1,321 buffers and not the plan's
6,600. The placement stage repeats the trial on every run, and gives 1,379
on this netlist and outline (route-8).

The netlist has 120,777 cells, 27,352 of them registers (synth-8), and the
placed design 138,069 instances, macros, taps, tie cells, spare cells,
port, repair and hold buffers included (route-8). Filler cells are not
counted.

Regions
-------

The four pairs of a macro row take 162.88 um of the core's width. The west
region (lane, splat, table and APB bridge) takes 55% of what is left,
62.36 um, and the east region (update unit and output registers) 51.02 um.
Each macro row stands 19.44 um (72 rows) inside its core edge, so that the
top's feed rows run through the banks' middles (section *Power grid*), and
the strips between the macro rows and the core edges join the channels'
outer ends, so each channel reaches the core edge. The spine between the
macro rows is 66.7 um tall and carries the contribution buses, the
measurement delay line and most of the self-row window:

=================================== ==============
Figure at placement                 route-8
=================================== ==============
Core (um)                           276.3 x 172.8
Starting utilization                52.0%
Congested gcells                    25
Spine density                       52.6%
Channel density                     49 to 60%
Setup WNS, SS (ps)                  +21.0
Instances                           138,069
=================================== ==============

Its 25 congested gcells all have free tracks; 14 lie in the spine.

.. image:: images/place_congestion.png
   :width: 600

The map shows the routing congestion of route-8's placement in the trial
global route, scaled down.

Macro rows
----------

A pair of banks is 2 x 8.36 + 24 = 40.72 um wide, so four pairs make a row of
162.88 um. Both rows start 62.36 um east of the core's west edge, which gives
55% of the remaining width to the west region (lane, splat, table and APB
bridge) and 51.02 um to the east region (update unit and output registers).

=========== =============================================== ==========================
Macro       Place                                           Orientation
=========== =============================================== ==========================
Pairs 0..3  19.44 um inside the north edge, west to east
Pairs 4..7  19.44 um inside the south edge, west to east
Bank 2p     west bank of pair p                             MY (south), R180 (north),
                                                            pins east
Bank 2p+1   east bank of pair p, 24 um east of bank 2p      R0 (south), MX (north),
                                                            pins west
Table       south-west corner, flush with south and west    MY, pins east
=========== =============================================== ==========================

The banks' pins lie on the west edge of the macro, on M4, so mirroring the
even bank turns its pins east, and the two banks of a pair face each other
across their channel. The clock pins lie 31.7 um up the 33.6 um macro, so
the north row is also flipped north to south, which puts every bank's clock
pins, and the clock buffer that the tree places beside them, at the spine
side of its row. Unflipped, those buffers stood at the outer end of the
north row and held the block's worst drop (signoff-4). Each row stands 72
rows inside its core edge, which puts the banks' middles at y = 38.40 and
138.72 um from the die's south-west corner, within 2 um of the top's feed
rows of each rail at 37.00 and 40.12 um and at 137.00 and 140.12 um. Pairs stand back to back with no gap. The strips of 72
rows between the macro rows and the core edges run the full width of the
core, so every row is long enough for its taps, and rows keep 1 um from
every macro.

Port registers
--------------

Two placement regions keep the port registers where the ECO needs them. The
34 measurement input registers (``meas_*_q``) stay in a 24 x 30 um region in
the north-west corner, within reach of the measurement pins on the west edge
and of the ECO's pins on the western quarter of the north edge. The 45
grid-out registers (``u_update.out_*``) stay in a 12 x 60 um region along
the east edge, centred on the grid-out pins. Other cells may enter both
regions.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the south edge, at a
pitch of 0.384 um (eight M4 tracks), in bit order.

================================================================= ===== ================================================
Pins                                                              Edge  Place
================================================================= ===== ================================================
``grid_in_*``                                                     west  centred on the core's middle, 51 um long
``meas_*``                                                        west  from 1 um below the core's top, 25 um long
``grid_out_*``                                                    east  centred on the core's middle, 51 um long
``pclk``, ``presetn``, ``scan_in[7]``, ``scan_out[7]``, ``apb_*`` south from 2 um east of the table, by the APB bridge
``test_mode``, ``scan_en``, ``rst_n``, ``clk``                    south at the middle, under the clock tree's root
``scan_in[i]``, ``scan_out[i]`` for i = 0 to 6                    south under the middle of the i-th seventh of the core
================================================================= ===== ================================================

Power grid
----------

=================== =========== ============ ================ ==========================
Layer               Direction   Width (um)   Pitch (um)       Where
=================== =========== ============ ================ ==========================
M1, M2              horizontal  0.018        0.54             rails on every row
M5                  vertical    0.216        2.715 (40.72/15) core
M6                  horizontal  0.288        2.7              core
M7                  vertical    0.544        5.4              core
M5                  vertical    0.408        1.08             over each macro
M6                  horizontal  0.416        2.16             over each macro
M7                  vertical    0.544        1.28             over each macro
M8                  horizontal  2.0          6.25 (50/8)      core
M9                  vertical    1.77         5.556 (50/9)     core, the block's supply pins
=================== =========== ============ ================ ==========================

The pitch is that of one rail. The top feeds each rail at single points on
M9, and a row of each rail's points runs along each macro row
(*Jerez-OGF integration notes*, section *Power feed*). The grid is laid out
on those points: every feed row lies on an M8 strap of its rail, and every
feed column on an M9 strap of its rail.

The two macro rows draw four fifths of the block's current (131.8 of
161.1 mW on the workload), and most of the drop lies in M8 and M9, on the
way from a feed point along the macro row to the banks midway between two
points of the same rail (ir-4). M8 and M9 therefore take nearly as much
copper as the rule deck allows: straps of 2 um or just under, with the 1 um
between rails that it asks beside a long strap. Over the banks, signals use
little M5 and M7 (2.6% and 1.4% of the tracks in route-2) but 31% of M6, so
the macro grid takes wide M5 straps, whose vias down to the banks' M4 supply
pins have seven cuts, and dense M7 straps, and leaves M6 at its pitch with
straps 0.416 um wide. In the core, M6 straps at 2.7 um and M7 straps at
5.4 um carry the current from M8 down to the rails and the banks' clock
buffers; with the M7 straps at 10.8 um the drop on VDD read 1.60% at a bank
clock buffer, and at 5.4 um 1.46% (route-8).

The core M5 straps carry the rails' current up to M6. Core straps stop at
the 1 um halo around a macro, and the bank's clock buffer sits on the first
site beside the bank's pin edge, so a strap must stand close to that site.
The M5 pitch divides the pitch of the bank pairs (40.72 um), and the power
grid script phases the straps so that a strap of each rail stands within
0.25 um of the end of every row beside a bank's pin edge (route-5). With the former
5.4 um pitch, that buffer hung on 4.5 um of rail and read 4.5 mV more than
its neighbours (ir-3).

The vias from M6 to M7 are spaced at 78 nm and those from M8 to M9 at 114 nm,
which the kit's rule deck needs. The platform gives M8 and M9 no resistance,
so the flow takes 8.4e-3 and 8.9e-3 kohm/um for them, and the IR drop stage
takes M7's 0.401 ohm a square, as sign-off does.

The IR check runs on the design after the clock tree, whose bank clock
buffers hold the worst points. On route-8 it reads 1.46% (10.25 mV) on VDD and
1.25% (8.78 mV) on VSS at the workload's 179.7 mW, and sign-off reads
1.48% and 1.28% on the routed design (signoff-19), under the
block's share of 1.6%.

.. image:: images/ir_vss_drop.png
   :width: 600

The map shows the drop on VSS on the M1 rails of route-8's clock tree
stage, from 0 (blue) to 8.8 mV (red), as ``make ir`` draws it,
scaled down.

Scan chains
-----------

After the floorplan every flop becomes its scan twin, but for the four flops
of the two reset synchronizers, which need an asynchronous reset. ASAP7's scan
flop has only a ``QN`` output, like the plain flop that it replaces, so the
function keeps its polarity. After the first global placement the flops are
stitched by location: the ``clk`` flops are cut into seven west-to-east
stripes of equal count, and each chain runs up the western half of its stripe
and back down the eastern half, so that it starts and ends at its pins on the
south edge. The ``pclk`` flops form chain 7 the same way.

================ ======= =============== ========
Chain            Clock   Flops           Inverts
================ ======= =============== ========
0 to 6           clk     3,894 or 3,895  yes
7                pclk    86              no
================ ======= =============== ========

The table gives the chains of route-8. Every hop from ``QN`` to the next
``SI`` inverts, so a chain of an odd number of flops delivers the complement
of what was shifted in. Each ``scan_out`` is the last flop's ``QN`` gated by
``test_mode``, so it stays 0 in functional mode. No chain ends on the first
stage of a synchronizer. The order of every chain is written to
``build/flow/scan_chains.tsv``.

Building and checking
---------------------

You build the layout with ``make synth``, ``make floorplan``, ``make place``
and the steps between (``scan_swap``, ``pdn``, ``place_first``,
``scan_stitch``, ``spare_cells``). Each step starts from the previous step's database in
``build/flow/`` and writes its own database and DEF there. ``make images``
draws the placed layout and its placement density.

``make check_floorplan`` holds the placed DEF and the flow's settings to the
floorplan and scan targets: the core's shape, the starting utilization,
the spare cells kept in type, rows and cells clear of
the macros, the side of every pin, the place and orientation of every macro,
the port registers in their regions, the chains, and signal routing on M7 and
below. It fails on any miss, as it did on a bank turned the wrong way
(check-1). ``make early`` runs sign-off's early checks on the placed DEF.
