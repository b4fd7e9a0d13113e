Jerez-OGF floorplan
===================

Jerez-OGF is laid out as one flat block with a core of 221.184 x 138.240 um,
1.6 times as wide from west to east as it is tall, inside a die of
225.504 x 142.560 um. Two rows of eight window banks run along the north and
south edges, the sine and cosine table stands in the south-west corner, and
the logic fills the west region, the spine between the macro rows, the bank
channels and the east region. The figures in this section come from the runs
named in brackets, whose records are in ``runs/``. The signed-off layout is
route-3 (signoff-3): the RTL after the self-row window change of DR-13,
laid in the outline that was frozen on route-2. Figures that name route-2
or earlier runs come from the layout before that change, and are kept
because they decided the floorplan; on route-3 the core is 65.8% full with
96,957 placed cells (sign-off's count), 63.2% at the start (place-10).

Core size
---------

The floorplan script sizes the core from the synthesized netlist, so the
outline follows the RTL until it is frozen. It counts every flop at the size
of its scan twin, adds the hold buffers that the macro inputs are expected to
need, and adds the macros:

============================================== =============== ============
Item                                           Area (um2)      Run
============================================== =============== ============
Standard cells, flops as scan flops            10,819          route-2
Macro hold buffers, 1,321 at BUFx2 size        96              place-2
16 banks and the table                         4,845
Total                                          15,760
============================================== =============== ============

At 52% starting utilization the core needs 15,760 / 0.52 = 30,308 um2, which
at 1.6:1 is 137.6 um tall. The height is rounded to the nearest multiple of
8 rows (2.16 um), so that both macro rows sit on M4 tracks: 512 rows, or
138.24 um. The width is then 1.6 x 138.24 = 221.184 um (4,096 sites), and the
starting utilization 51.5%. Placement adds port and repair buffers and taps,
so the placed core is 53.1% full, and with the clock tree and every hold
buffer the routed core is 53.8% full (route-2).

The hold buffers were estimated at the first placement (place-2) by a trial
hold repair at the FF corner, with 30 ps of extra hold uncertainty for the
skew between a bank and its loop registers that the tree will leave. Only
122 of the 2,346 macro inputs missed hold with ideal clocks, because most of
them come through logic, so the estimate is 1,321 buffers and not the plan's
6,600. The clock tree confirmed it. After the tree, 1,293 hold buffers drive
a macro input, 42 of them from the placement stage, and the routed layout
holds 1,296 of its 2,642 hold buffers there (route-2).

The design has 75,096 instances once placed and 78,079 once routed
(route-2), macros, taps, tie cells, port, repair and hold buffers included,
well over the 50,000 of the plan. Filler cells are not counted. The netlist
has 64,833 cells, 14,701 of them registers (route-2).

Macro rows
----------

A pair of banks is 2 x 8.36 + 20 = 36.72 um wide, so four pairs make a row of
146.88 um. Both rows start 40.87 um east of the core's west edge, which gives
55% of the remaining width to the west region (lane, splat, table and APB
bridge) and 33.44 um to the east region (update unit and output registers).

=========== =============================================== ================
Macro       Place                                           Orientation
=========== =============================================== ================
Pairs 0..3  flush with the north core edge, west to east
Pairs 4..7  flush with the south core edge, west to east
Bank 2p     west bank of pair p                             MY, pins east
Bank 2p+1   east bank of pair p, 20 um east of bank 2p      R0, pins west
Table       south-west corner, flush with south and west    MY, pins east
=========== =============================================== ================

The banks' pins lie on the west edge of the macro, on M4, so mirroring the
even bank turns its pins east, and the two banks of a pair face each other
across their channel. Pairs stand back to back with no gap, and the rows and
the table stand flush with the core's edges, so no row under 14 um is left
beside a macro, where taps could not be placed. Rows keep 1 um from every
macro.

The channel width was checked at placement. The two loops of a pair take 285
to 374 um2 of the channel's 672 um2, 42 to 56% of it, and no channel has a
congested gcell in a trial global route (route-2). The spine, where the
contribution buses, the drain and the self-row window cross, is the densest
region at 57.5%, but it holds only 3 of the core's 33 congested gcells, and
the other 30 lie over the banks (route-2). A lower placement density spread
the spine but raised its congestion (place-5), so the placement density
stays at 0.65.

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
M5                  vertical    0.12         2.623 (36.72/14) core
M6                  horizontal  0.288        5.4              core
M7                  vertical    0.544        10.8             core
M5                  vertical    0.408        1.08             over each macro
M6                  horizontal  0.288        2.16             over each macro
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
pins have seven cuts, and dense M7 straps, and leaves M6 at its pitch.

The core M5 straps carry the rails' current up to M6. Core straps stop at
the 1 um halo around a macro, and the bank's clock buffer sits on the first
site beside the bank's pin edge, so a strap must stand close to that site.
The M5 pitch divides the pitch of the bank pairs (36.72 um), and the power
grid script phases the straps so that a strap of each rail stands within
1.25 um of the end of every row beside a bank's pin edge. With the former
5.4 um pitch, that buffer hung on 4.5 um of rail and read 4.5 mV more than
its neighbours (ir-3).

The vias from M6 to M7 are spaced at 78 nm and those from M8 to M9 at 114 nm,
which the kit's rule deck needs. The platform gives M8 and M9 no resistance,
so the flow takes 8.4e-3 and 8.9e-3 kohm/um for them, and the IR drop stage
takes M7's 0.401 ohm a square, as sign-off does.

The static IR drop of this grid on the workload, at TT 0.70 V, is 1.52% on
VDD and 1.56% on VSS on the placed design (ir-4, ``make ir``), and 1.56% and
1.60% in sign-off on the routed design (ir-4). Both worst points are banks of
the south row, midway between two feed points of their rail. On route-3,
with the wider self-row window, the IR stage reads 1.54% and 1.57% on the
placed design (place-10) and sign-off 1.58% and 1.63% (signoff-3), again at
south-row banks.

.. image:: images/ir_vss_drop.png
   :width: 600

The map shows the drop on VSS on the M1 rails of the routed design, from
0 (blue) to 11.0 mV (red), as ``make ir`` draws it (ir-4), scaled down.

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

================ ======= ======== ========
Chain            Clock   Flops    Inverts
================ ======= ======== ========
0, 1, 2, 4, 5    clk     2,087    yes
3, 6             clk     2,088    no
7                pclk    86       no
================ ======= ======== ========

The table gives the chains of route-2. Every hop from ``QN`` to the next
``SI`` inverts, so a chain of an odd number of flops delivers the complement
of what was shifted in. Each ``scan_out`` is the last flop's ``QN`` gated by
``test_mode``, so it stays 0 in functional mode. No chain ends on the first
stage of a synchronizer. The order of every chain is written to
``build/flow/scan_chains.tsv``.

Building and checking
---------------------

You build the layout with ``make synth``, ``make floorplan``, ``make place``
and the steps between (``scan_swap``, ``pdn``, ``place_first``,
``scan_stitch``). Each step starts from the previous step's database in
``build/flow/`` and writes its own database and DEF there. ``make images``
draws the placed layout and its placement density.

``make check_floorplan`` holds the placed DEF and the flow's settings to the
floorplan and scan targets: outline and utilization, rows and cells clear of
the macros, the side of every pin, the place and orientation of every macro,
the port registers in their regions, the chains, and signal routing on M7 and
below. It fails on any miss, as it did on a bank turned the wrong way
(check-1). ``make early`` runs sign-off's early checks on the placed DEF.
