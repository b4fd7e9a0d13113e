Jerez-OGF floorplan
===================

Jerez-OGF is laid out as one flat block with a core of 243.000 x 153.360 um,
1.58 times as wide from west to east as it is tall, inside a die of
247.320 x 157.680 um (38,998 um2). Two rows of eight window banks run along
the north and south edges, the sine and cosine table stands in the
south-west corner, and the logic fills the west region, the spine between
the macro rows, the bank channels and the east region. The figures in this
section come from the runs named in brackets, whose records are in
``runs/``. The signed-off layout is route-5, on the netlist of synth-5.
Figures that name route-2 or earlier runs come from the first RTL and the
outline of release 1.0, and are kept because they decided the floorplan.

Core size
---------

The floorplan script sizes the core from the synthesized netlist. It counts
every flop at the size of its scan twin, adds the hold buffers that the
macro inputs are expected to need, the spare cells of the plan and the
macros:

============================================== =============== ============
Item                                           Area (um2)      Run
============================================== =============== ============
Standard cells, flops as scan flops            14,381          synth-5
Macro hold buffers, 1,321 at BUFx2 size        96              place-2
Spare cells, 68 clusters of 11                 62              place-12
16 banks and the table                         4,845
Total                                          19,384
============================================== =============== ============

At 52% starting utilization the core needs 19,384 / 0.52 = 37,277 um2, which
at 1.6:1 is 152.6 um tall. The height is rounded to the nearest multiple of
8 rows (2.16 um), so that both macro rows sit on M4 tracks: 568 rows, or
153.36 um. The width follows from the area, rounded to 4 sites: 243.000 um
(4,500 sites). The starting utilization is then 52.0%, and with the 2.16 um
margin on each side the die is 1.57 times as wide as it is tall.
``make check_floorplan`` counts the start again on the spare cell stage's
DEF and holds it within 51% to 53%; it failed on the outline of release
1.0, at 63.2% (place-12). The outline is frozen with the RTL, so the
mended RTL's netlist keeps this core and starts at 51.9% (route-6), and with
the thirteenth tail entry (synth-7) at 52.9% (route-7). Placement adds port and repair buffers
and taps, so the placed core is 54% full, and with the clock tree and
every hold buffer the routed core is 54.3% full in sign-off's count (signoff-5).

The hold buffers were estimated at the first placement (place-2) by a trial
hold repair at the FF corner, with 30 ps of extra hold uncertainty for the
skew between a bank and its loop registers that the tree will leave. Only
122 of the 2,346 macro inputs missed hold with ideal clocks, because most of
them come through logic, so the estimate is 1,321 buffers and not the plan's
6,600. The placement stage repeats the trial on every run, and gives 1,335
on this netlist and outline (place-12).

The netlist has 87,713 cells, 19,389 of them registers (synth-5), and the
placed design 100,714 instances, macros, taps, tie cells, spare cells,
port, repair and hold buffers included (place-12). Filler cells are not
counted.

Where the added area goes
-------------------------

Release 1.0 laid the synth-5 netlist into the outline frozen for the first
RTL, 221.184 x 138.240 um, at 63.2% at the start (place-10). Its trial global
route found 96 congested gcells, 39 of them in the spine and 75 in a band
along the south side of the north macro row between x = 25 and 75 um, where
the lane's and splat's buses turn into the first channels. The channels were 57 to 59%
full and the spine 62.6%, while the north-west, north-east and south-east
corners held few cells. The larger core adds 21.8 um of width and 15.1 um
of height, about 6,700 um2:

=============================== =========== =========== =========================
Region                          place-10    place-12    Reason
=============================== =========== =========== =========================
Bank channel width (um)         20.0        24.0        the loops' registers and
                                                        hold buffers, and the
                                                        buses turning in
Spine height (um)               71.0        73.2        the contribution and
                                                        drain buses
Macro row inset (um)            0           6.48        feed rows on the banks,
                                                        cells at the channels'
                                                        outer ends
West region width (um)          40.9        44.1        lane, splat, table and
                                                        APB bridge
East region width (um)          33.4        36.1        update unit and outputs
=============================== =========== =========== =========================

The four channels of a macro row take 16 um of the added width, and the
west and east regions, which keep 55% and 45% of what the macro rows leave,
the other 5.8 um. A first layout gave all the added height to the spine,
with both macro rows flush with the core edges (place-11): 86.2 um of spine,
14 congested gcells and WNS +17.9 ps. But the top's feed rows are fixed at
50 um apart about the die's middle, and on the taller die they ran 8 to
11 um from the banks' middles, so the far ends of the banks hung 28 um from
them. The IR stage read 1.60% on VDD, at the block's share (ir-5). Setting
each macro row 6.48 um (24 rows) inside its core edge brings the feed rows
within 5 um of the banks' middles, and read 1.48% and 1.40% (ir-6). The
strips under the macro rows join the channels' outer ends, so each channel
now reaches the core edge. That layout (place-12) has 19 congested gcells,
all with free tracks, against 96, the channels are 49 to 60% full and the
spine 53.5%, and WNS is +19.4 ps at SS with estimated wires:

=================================== =========== =========== =========== ===========
Figure at placement                 place-10    place-11    place-12    route-5
=================================== =========== =========== =========== ===========
Core (um)                           221.2x138.2 243.0x153.4 243.0x153.4 243.0x153.4
Starting utilization                63.2%       52.0%       52.0%       52.0%
Congested gcells                    96          14          19          31
Spine density                       62.6%       53.3%       53.5%       53.6%
Channel density                     57 to 59%   35 to 57%   49 to 60%   49 to 61%
Setup WNS, SS (ps)                  +18.8       +17.9       +19.4       +18.1
IR drop at placement, VDD / VSS     1.54/1.57%  1.60/1.51%  1.48/1.40%  not run
Instances                           98,682      100,021     100,714     100,377
=================================== =========== =========== =========== ===========

The last column is the layout that is signed off, with the north row also
flipped north to south (section *Macro rows*). Its 31 congested gcells all
have free tracks; they lie in two short columns west of and below the
first north pair, where the lane's buses turn up into the banks' pins.

.. image:: images/place_congestion.png
   :width: 600

The map shows the routing congestion of route-5's placement in the trial
global route, scaled down.

Macro rows
----------

A pair of banks is 2 x 8.36 + 24 = 40.72 um wide, so four pairs make a row of
162.88 um. Both rows start 44.07 um east of the core's west edge, which gives
55% of the remaining width to the west region (lane, splat, table and APB
bridge) and 36.05 um to the east region (update unit and output registers).

=========== =============================================== ==========================
Macro       Place                                           Orientation
=========== =============================================== ==========================
Pairs 0..3  6.48 um inside the north edge, west to east
Pairs 4..7  6.48 um inside the south edge, west to east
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
side of its row and 10 to 13 um from a feed row. Unflipped, those buffers
stood at the north end of the north row, 20 um from the feed row, and held
the block's worst drop, 1.75% on VDD (signoff-4). Pairs stand back to back with no gap. The strips of
24 rows between the macro rows and the core edges run the full width of the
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
M5                  vertical    0.12         2.715 (40.72/15) core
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
The M5 pitch divides the pitch of the bank pairs (40.72 um), and the power
grid script phases the straps so that a strap of each rail stands within
0.25 um of the end of every row beside a bank's pin edge (route-5). With the former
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

On the 52% outline the IR stage runs on the design after the clock tree,
whose bank clock buffers hold the worst points. With the north row
unflipped, the buffers of banks 3 and 4 at the row's north end read 1.73%
and 1.60% there (route-4), and sign-off 1.75% and 1.63% (signoff-4). With
the north row flipped (route-5), the IR stage reads 1.50% on VDD at bank 4
and 1.44% on VSS at the clock buffer of bank 4, and sign-off 1.51% and 1.48%
(signoff-5), under the block's share of 1.6%.

.. image:: images/ir_vss_drop.png
   :width: 600

The map shows the drop on VSS on the M1 rails of route-5's clock tree
stage, from 0 (blue) to 10.1 mV (red), as ``make ir`` draws it, scaled
down.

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
0 to 6           clk     2,757    yes
7                pclk    86       no
================ ======= ======== ========

The table gives the chains of route-5. Every hop from ``QN`` to the next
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
