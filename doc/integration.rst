Jerez-OGF integration notes
===========================

Jerez-OGF is hardened flat in ASAP7 as one block, ``jerez_ogf``, and you
place it in the radar SoC as a hard macro. It takes the old grid and the
measurements on its west edge, sends the updated grid from its east edge,
and is configured over APB from the south edge. These notes give what you
need at the top: outline, pins, clocks, budgets, power and views.

Outline and pins
----------------

The die is 280.584 x 177.120 um, with the core of 276.264 x 172.800 um
inside it. This outline is larger than that of releases 1.0 to 1.4 (a die
of 247.320 x 157.680 um), because the self-row window that is exact inside
the specification's bound holds about 7,400 more flip-flops, so the block
needs a slot of its own size at the top, and every pin and feed point has
moved with the die. Signal pins are on M4 on the west and east edges and on M5 on
the south edge, at a pitch of 0.384 um, in bit order. The block routes
signals on M2 to M7, and M8 and M9 carry only its supply.

=============================================== ===== =====================================================
Pins                                            Edge  Place
=============================================== ===== =====================================================
``grid_in_*``                                   west  centred on the core's middle, 51 um long
``meas_*`` (base)                               west  from 1 um below the core's top, 25 um long
``meas_*`` (ECO)                                north western quarter
``grid_out_*``                                  east  centred on the core's middle, 51 um long
``pclk``, ``presetn``, ``apb_*``,               south from 2 um east of the table, by the APB bridge
``scan_in[7]``, ``scan_out[7]``
``clk``, ``rst_n``, ``test_mode``, ``scan_en``  south at the middle
``scan_in[i]``, ``scan_out[i]``, i = 0 to 6     south under the middle of the i-th seventh of the core
=============================================== ===== =====================================================

The exact places are in *Jerez-OGF floorplan*, section *Pins*, and the port
list and protocols in *Jerez-OGF interface*, sections *Ports* and *Streams*.
Both revisions keep every other pin where it is.

Clocks and resets
-----------------

You supply ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz, asynchronous to each
other. In scan shift both run at 10 ns, ``test_mode`` and ``scan_en`` are 1,
and chains 0 to 6 shift on ``clk`` and chain 7 on ``pclk``. In functional
mode you tie or drive ``test_mode`` and ``scan_en`` to 0.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain, both
active low. You may assert them at any time, and they are released inside
the block through its own synchronizers. Hold ``rst_n`` low for at least 16
``clk`` cycles and ``presetn`` for at least 4 ``pclk`` cycles, with both
clocks running. At power-up, assert both, and release
``presetn`` no later than ``rst_n``, since a ``pclk`` domain that was never
reset can start a transfer from its power-up state. The first start of frame
is accepted at the 160th ``clk`` edge after ``rst_n`` rises.
*Jerez-OGF interface*, section *Resets*, states what a reset of one domain
alone does.

Port budgets
------------

Every input is registered in the block's first flip-flop and every output
comes straight from a flip-flop. The budgets below are the share of the
period that you take outside the block, measured from the mean arrival of
``clk`` (or ``pclk``) at the block's registers, not from the clock pin. The
minimum delay outside the block is 0 from the same point. The timing views
carry the block's clock latency (the ``clk`` insertion delay is in the clock
report of each hand-off), so time the top with them. Seen from the clock pin,
an output leaves up to that latency later than its budget implies, and an
input must be held that much longer. The block
assumes that each input is driven by a ``BUFx2_ASAP7_75t_R`` and that each
output drives 8 fF.

================ ========= ============= ============= ===========
Ports            Clock     Direction     Base (ps)     ECO (ps)
================ ========= ============= ============= ===========
``grid_in_*``    ``clk``   input         400           400
``meas_*``       ``clk``   input         450           550
``grid_out_*``   ``clk``   output        400           500
``apb_*``        ``pclk``  both          4,000         4,000
================ ========= ============= ============= ===========

The layout is built against the ECO figures and signed off against each
revision's own. Setup uncertainty is 30 ps on ``clk`` and 300 ps on
``pclk``, and hold uncertainty 8 ps on both.

Power feed
----------

The block has one supply, VDD, and its ground, VSS, with 0.70 V at the
typical corner, where the drop is signed off. Its pins are the M9 straps of
its grid: 1.77 um wide, running the full height of the core, on a pitch of
50/9 um (5.556 um) a rail, with each VSS strap halfway between two VDD
straps. The M8 straps below them run east to west, 2.0 um wide on a pitch of
50/8 um (6.25 um) a rail.

You must feed each rail at single points on a 50 um square lattice whose
rows run along the two macro rows and the spine between them. The rows are
50 um apart and centred on the die. Along each row the rails alternate every
25 um, and each VSS point stands 3.125 um (half an M8 pitch) north of the
VDD row, so that every point lands on an M8 strap of its own rail. For a die
W um wide and H um tall, VDD is fed at x = W/2 - 12.5 + 50i and
y = H/2 - 1.5625 + 50j um, and VSS at x = W/2 + 12.5 + 50i and
y = H/2 + 1.5625 + 50j um, from the die's south-west corner. That gives 18
points a rail on this die:

===== ====================================================== =========================
Rail  x (um)                                                 y (um)
===== ====================================================== =========================
VDD   27.792, 77.792, 127.792, 177.792, 227.792, 277.792     36.998, 86.998, 136.998
VSS   2.792, 52.792, 102.792, 152.792, 202.792, 252.792      40.123, 90.123, 140.123
===== ====================================================== =========================

Every point falls on the centre line of an M9 strap of its rail, within
50 nm, above an M8 strap of the same rail, but for the VSS column at
x = 2.792 um. It lies 0.63 um inside the core edge, too near it for a strap,
so the sign-off configuration moves it onto the nearest VSS strap, at
x = 8.348 um, as it would a column in the 2.16 um margin outside the core.
Feed that column there, or accept that it carries no current. The power grid stage
prints the points as the sign-off configuration lists them. If you shift the
lattice, shift it by whole strap pitches, 50/9 um along x and 50/8 um along
y, and keep a row of each rail's points on each macro row.

The rows lie on the macro rows because the macro rows draw four fifths of
the block's current, and most of the drop lies in M8 and M9, between a
point and the banks farthest from it. The block sets each macro row
19.44 um inside its core edge, so that on this die the rows run within
2 um of the banks' middles (*Jerez-OGF floorplan*, section *Macro rows*).

The specification limits static IR drop to 2% per rail, and the drops of the
levels add. The block takes 1.6% from its feed points down to its cells,
and leaves 0.4% (2.8 mV at 0.70 V) for your path from the bumps to the feed
points. The share was set before the layout of release 1.1 was built, and
the project's IR check holds the design after the clock tree to it. The
block's sign-off figures on the sustained workload are 1.48% (10.4 mV) on
VDD and 1.28% (8.9 mV) on VSS, with a single via stack 2 um square at each
point (run signoff-19). Both revisions draw the same power on the same
grid.

The block draws 183.7 mW on the workload at TT (signoff-19), 131.8 mW of it
in the macros. Each macro is taken at its own Liberty power on the workload plus the
specification's rating, since neither alone can be shown to bound it:

=============================== ===== ================ ================ ===============
Macro                           Count Liberty (mW)     Rating (mW)      Total (mW)
=============================== ===== ================ ================ ===============
``fakeregfile_128x64`` (banks)  16    5.5 each         2.5 each         128.2
``fakeram7_256x32`` (table)     1     2.8              0.8              3.6
=============================== ===== ================ ================ ===============

The macros' Liberty views are typical only, so treat the macro figures, and
the drop, as estimates.

Spare cells
-----------

The block carries 85 clusters of spare gates for metal-only changes, 935
cells in all: in each, two ``NAND2x1``, two ``NOR2x1``, two ``INVx1``, a
``BUFx2``, an ``AO22x1`` (a 2:1 mux with one inverter on the select), an
``AOI21x1``, an ``OAI21x1`` and the ``TIELOx1`` that holds every input low.
They stand on a lattice of about 25 um over the core and in the middle of
each bank channel, are named ``spare_<cluster>_<slot>_<cell>``, and are in
the netlist, the GDS and every view, with open outputs. A metal-only change
reconnects them as ``eco/README.rst`` describes, keeps every cell in its
place, and needs a new GDS, netlist and SPEF from the block, but no new LEF
or pin order. The changed revisions (section *Metal-only revisions*) use the
buffer of cluster 0 and six gates of cluster 1, and leave the other 928
spare cells free.

Hand-off views
--------------

``make handoff`` writes the views of the four revisions, the
LPDDR5X-8533 grade and the low-power revision from the block's own
checkout, the base into ``build/handoff/base/``, the ECO into
``build/handoff/eco/``, the changed revisions into ``build/handoff/m1/``
and ``build/handoff/eco_m1/``, the grade into ``build/handoff/grade_8533/``
and the low-power revision into ``build/handoff/lp/``, and ``make signoff`` runs it last, after the
sign-off runs whose reports go with the views. Generated files stay out of
the repository; ``build/handoff/MANIFEST.txt`` lists each one with its size
and SHA-256. Each corner's views are written in a layout session of their
own with only that corner's Liberty loaded, so that the fast model keeps the
fast clock-to-output times, and the models are written from the functional
constraints without the driving cell at the inputs, which the top replaces
with its own.

================================= ============================================================
File (in each revision's folder)  View
================================= ============================================================
``jerez_ogf.gds``                 layout, merged with the kit's cells; the 17 macros stay empty
                                  cells named ``fakeregfile_128x64`` and ``fakeram7_256x32``,
                                  to be filled by the memory views at the top
``jerez_ogf.lef``                 abstract: outline, signal pins, supply straps on M9, every
                                  used layer blocked over the die
``jerez_ogf_ss.lib``,             timing model of the functional mode at SS (0.63 V, 100 C),
``jerez_ogf_tt.lib``,             TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
``jerez_ogf_ff.lib``
``jerez_ogf.v``                   final netlist, filler cells left out
``jerez_ogf_ss.spef``,            extracted wires at each corner; the kit has one set of RC
``jerez_ogf_tt.spef``,            rules for every corner, so the three files hold the same
``jerez_ogf_ff.spef``             values
``jerez_ogf_func.sdc``,           the block's constraints by mode, as the timer read them,
``jerez_ogf_shift.sdc``           with the revision's budgets; the port delays refer to the
                                  register nearest each clock's mean arrival
``pin_order.tsv``                 edge, layer, order and centre of every pin
``reports/``                      timing summary by mode and corner, an excerpt of the
                                  sign-off report and the report itself, the worst paths by
                                  mode (three setup at SS, one hold at FF), the buses' order and
                                  pitch, the clock tree (base) or its comparison with the base
                                  and the pin comparison (ECO), and for the changed
                                  revisions the clock comparison with their start, the
                                  change's log lines and the nets and layers it rerouted
================================= ============================================================

The banks' and the table's Liberty views are typical only, so every arc of
the timing models that passes a macro, the macros' own power, and the IR
drop that rests on that power are estimates at SS and FF. The block's
constraints give those macros twice the cells' derate (10% early and late)
for that reason.

ECO revision
------------

The ECO revision serves a top whose radar DSP cluster lies north of the
block. Its measurement pins sit on the north edge, the measurement input
budget rises to 550 ps and the grid-out output budget to 500 ps. Everything
else is the base's: the netlist, every other pin, the latencies, the macros,
the power grid and the whole clock tree. Both revisions ship, and you take
the one that matches the top's floorplan.

You build it with ``make eco``, after ``make finish``. The script
(``eco/eco.tcl``) starts from the base's final database, moves the pins,
routes the moved nets again, sizes and buffers cells only where the new
routes cost timing, fills the rows and merges the GDS. Its views are in
``build/eco/`` (``6_eco.odb``, ``.def``, ``.v``, ``.gds`` and the extracted
``.spef``). It is signed off with ``signoff/jerez_ogf_eco.toml``, which
reads the same SDC files as the base with the revised budgets and holds the
layout to the base's ports, logic, clock tree, outline and pins, the
measurement bus excepted. The revised budgets and the limit of 1,500
instances added, resized or moved stand in the ECO's own limits
(``signoff/jerez_ogf_eco.limits.toml``), which that configuration reads
ahead of the base limits.

The 66 measurement pins are on M5 on the north edge, at the block's pitch of
0.384 um, in bit order from west to east. The first starts 1 um east of the
core's west edge, and the bus ends well inside the western quarter of the
edge (70.146 um):

=================== =========================================
Pin                 Centre, x from the die's west edge (um)
=================== =========================================
``meas_tvalid``     3.180
``meas_tuser``      3.564
``meas_tdata[i]``   3.948 + 0.384 i, up to 28.140
=================== =========================================

The port budgets are the ECO column of the table in section *Port budgets*
above. On the base of route-8 the ECO changed no instance: it routed again
only the moved nets, and timing met on the new routes, so no cell was
sized, buffered or moved. The clock tree kept every cell, and every sink's
insertion delay within 0.12 ps of the base:

==================================== =============== ===============
Figure (route-8, functional mode)    Base            ECO
==================================== =============== ===============
Instances added, resized or moved                    0 (limit 1,500)
Largest insertion delay change (ps)                  +0.12 at SS,
                                                     +0.06 at FF
Tree cells unchanged                                 726 of 726
``meas_*`` setup slack at 550 ps,                    +54.0
SS, the ECO stage's timing (ps)
``grid_out_*`` setup slack at 500                    +236.4
ps, SS, the ECO stage's timing (ps)
Equivalence to the frozen RTL                        proved (36 s)
Sign-off (signoff-19)                SIGNOFF PASS    not completed
==================================== =============== ===============

The hand-off views, which give each port's slack at its budget, were not
built on route-8. The base's sign-off timing met every port budget; the
ECO's sign-off run was killed for lack of memory and not repeated to its
end, so the ECO's port slacks at 550 ps and 500 ps on these routes rest
on the ECO stage's own timing, which met them.

Both revisions have the same netlist, cells, grid and power, so the drop,
the power and every figure of sections *Power feed* and *Clocks and resets*
hold for both.

Metal-only revisions
--------------------

The released base and the ECO revision are the revisions that the
requirements ask for. The ECO revision is proved equal to the frozen RTL in
every ``make signoff``, so it stays the ECO deliverable. Beside them the
block offers the same two with a metal-only change of the APB bridge
(design review DR-18), ``jerez_ogf_m1`` from the base and
``jerez_ogf_eco_m1`` from the ECO revision. You choose the revision for
the measurement bus's position first, and then whether the top takes the
change.

The changed revisions differ from their start only in the bridge. After
``apb_pready`` the bridge holds the ended access phase while ``apb_psel``
and ``apb_penable`` stay at 1, so that a master that keeps them there gets
no second transfer. A compliant master sees a plain APB3 slave in all four
revisions. Back-to-back transfers with no idle cycle take one more ``pclk``
cycle in the changed revisions where either transfer is ``ID`` or a
refusal. *Jerez-OGF interface*, section *APB transfers*, gives the lengths
and what a master that breaks the protocol sees in each revision. The
changed revisions are equal to the frozen RTL with the patch
``eco/apb_held_access.patch``, not to the frozen RTL. The equivalence tool
proves each changed layout equal to the patched RTL, and sign-off compares
it with the base's synthesized netlist carrying the change's gates, which
the equivalence tool proves equal to the patched RTL too.

The change joins seven spare gates to the existing nets: the buffer of
cluster 0 by the ``apb_penable`` pin, and six gates of cluster 1 next to
the bridge in the south-west of the core (specification, section
*Revisions*). It routes the 16 nets whose pins change again. No cell is
added, removed, resized or moved, and the pins, the clock tree, the fill and
every other net keep their shapes. The change alters the masks of M1 to M5
and V1 to V4. M6 to M9 and V5 to V8 are held unchanged, and sign-off's
frozen check proves it on both revisions. Cluster 1 keeps a NAND2, an
inverter, the buffer and the OAI21 on its tie net, cluster 0 all but its
buffer, and the other 83 clusters are untouched.

You build them with ``make m1`` and ``make eco_m1``, after ``make eco``.
Their views are in ``build/m1/`` and ``build/eco_m1/`` (``6_m1.odb``,
``.def``, ``.v``, ``.gds`` and ``.spef``), and they are signed off with
``signoff/jerez_ogf_m1.toml`` and ``signoff/jerez_ogf_eco_m1.toml``. The
views for the top are the released ones but for the GDS, netlist and SPEF,
and the Liberty models, whose APB arcs gain ``apb_penable``. The LEF and
the pin order are unchanged.

==================================== ======================= =======================
Figure (route-8)                     Changed base            Changed ECO
==================================== ======================= =======================
Sign-off                             not run on route-8      not run on route-8
Instances added, removed, resized    0                       0
or moved
Nets rerouted                        16                      16
Masks changed                        M1 to M5, V1 to V4      M1 to M5, V1 to V4
``pclk`` through the spare gates,    +5108.1 / +137.5        +5108.1 / +137.5
setup / hold at SS (ps)
The same at FF (ps)                  +5420.9 / +61.8         +5420.9 / +61.8
==================================== ======================= =======================

The ``pclk`` figures through the spare gates are the layout tool's, on each
change's extracted wires, and the check of the changed next state passed on
both layouts. The changed revisions' sign-off runs were not run on these
layouts.
Every other figure of the sections above holds for the changed revisions
as for their start.

LPDDR5X-8533 grade
------------------

``jerez_ogf_8533`` is the block for the LPDDR5X-8533 grade of the memory
fabric, with ``clk`` at 937.5 ps (1.0667 GHz). You place it in the same slot
as the base: its die, LEF outline, pins, pin order, M8 and M9 mesh and feed
points are the base's, and sign-off's frozen check holds the ports, outline,
pins, pin order and the layers M8, V8 and M9 against the 1.0 GHz base's
final DEF. Its ports behave in every cycle as those of ``jerez_ogf_m1``, so
it carries the bridge change of DR-18, and a frame takes 66,579 cycles, or
62.4 us.

============================== ============================== ==============================
Item                           Base                           ``jerez_ogf_8533``
============================== ============================== ==============================
``clk`` in ``func``            1.000 ns                       0.9375 ns
APB bridge                     the released one               as ``jerez_ogf_m1``
Port budgets                   450 / 400 / 400 ps, APB 4 ns   the same
Placement, tree, routing       route-8                        its own (grade-6)
Grid below M8                  as in *Power feed*             the base's
M7 to M8 vias, M8, V8, M9      the base's                     the base's (frozen check)
Macro ratings                  2.5 / 0.8 mW                   2.667 / 0.854 mW
Power on the workload, TT,     183.7 mW (131.8 mW macros,     195.9 mW (140.4 mW macros,
sign-off                       signoff-19)                    signoff-19)
IR drop, VDD / VSS, sign-off   1.48% / 1.28% (signoff-19)     1.57% / 1.36% (signoff-19)
Setup / hold slack, SS / FF    +23.9 / +9.6 ps (signoff-19)   +16.8 / +8.9 ps (signoff-19)
============================== ============================== ==============================

The power figures are sign-off's, each on its grade's own workload run at
TT, with the macros at their Liberty power plus the rating, so they are
estimates. The grade's clock is 6.7% faster, and its cells and macros do
the same work a frame. Against ``jerez_ogf_m1`` the grade differs only in
its period, its layout below M8 and its ratings.

The LEF outline, the pins and their order, and the M8 and M9 mesh with its
feed points are the base's: sign-off's frozen check of the grade
(signoff-19, 0 changes) compares ports, outline, pins, pin_order, layer/M8,
layer/V8 and layer/M9 with the base's final DEF. ``make handoff`` writes the
grade's views into ``build/handoff/grade_8533/`` beside the others, in one
manifest: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and the
reports. Each Liberty view is written in a session of its own corner, from
the SDC without the driving cells, so that the fast view holds only fast
delays. The timing views are at 937.5 ps; the top must clock the block at
that period or slower.

Low-power revision
------------------

``jerez_ogf_lp`` is the block at 1.0 GHz with the window's tail store and
self slots clocked only in the cycles that load them (248 clock gates
inside the window). You place it in the same slot as the base: its die,
LEF outline, pins, pin order, M8 and M9 mesh and feed points are the
base's, and sign-off's frozen check holds ports, outline, pins, pin order
and the layers M8, V8 and M9 against the base's final DEF. Its ports
behave in every cycle as those of ``jerez_ogf_m1`` (the bridge change of
DR-18 included), with the same clock, budgets and latencies, and its
macros' clock pins stay on the window and table clocks.

=============================== ============================ ============================
Item                            Base (route-8)               ``jerez_ogf_lp`` (lp-4)
=============================== ============================ ============================
Standard cells in burst, TT     51.9 mW (signoff-19)         not measured (sign-off not
                                                             run on lp-4)
Whole block in burst, TT        183.7 mW (signoff-19)        not measured
Standard cells between frames   1.540 mW                     1.467 mW
Whole block between frames      3.731 mW                     3.659 mW
Setup / hold slack, SS / FF     +23.9 / +9.6 ps (signoff-19) +19.7 / +6.4 ps (layout's own
                                                             timing)
Starting utilization            52.0%                        46.7%
=============================== ============================ ============================

.. figure:: images/lp_layout.png
   :width: 100%

   The low-power revision's routed layout of run lp-4
   (``make lp_images``, scaled down to 900 pixels).

Idle power is the project's own run of the same timer after the frame,
once the gates between bursts have closed (``make lp_idle``, 4,058 ``clk``
cycles with ``clk`` and ``pclk`` running and the bench's closing APB
reads), on each layout's routed wires. The macros are taken at their
Liberty power, so every figure is an estimate. Burst power, the IR drop and
the energy of a frame come from the revision's sign-off run, which was not
run on lp-4.

The clock tree below the new gates is the tree builder's own. Each gate
stands at the median of its registers and drives a small tree of its own,
and every leaf, gated or not, is balanced to the gated ones. The top sees
the block's clock latency through the timing views, as for the base.

Choose the revision by what the top is held to. The base and
``jerez_ogf_m1`` have the longest sign-off record and the shortest clock
latency. ``jerez_ogf_lp`` draws less between frames (1.467 against
1.540 mW of cells on these layouts), and on the layouts of signoff-18 it
drew 13.7 mW less while a frame streamed; its burst power on lp-4 is not
yet measured. Take it where the SoC's power budget, heat or supply current
at the block binds, once its sign-off run has passed on lp-4.
