route-8: the window sized to the bound, on its own outline
==========================================================

The RTL of commit c236a15 (synth-8: 120,777 cells, 27,352 registers,
22,560.9 um2) was laid out on the core that the floorplan sizes for it at
52%, 276.264 x 172.800 um (640 rows of 5,116 sites), through routing,
fill and GDS at 4 threads, with the ECO and the metal-only change of the
changed revisions on top.

Outline and power grid
----------------------

A first layout kept the macro rows 24 rows inside the core edges and the
grid of release 1.1. Sign-off's trial run on it (base configuration,
every check but the bench's) passed timing, DRC and LVS but read 1.80% on
VDD, against the block's share of 1.6%::

    Worstcase IR drop: 1.26e-02 V
    Percentage drop  : 1.80 %

The top's feed rows, 50 um apart about the die's middle, lay at y = 37.0
and 137.0 um on the taller die, 12 to 15 um from the banks' middles at
25.4 and 151.7 um, and the block draws about 180 mW against 170.6 mW. The
IR check after the tree (``make ir`` on ``4_1_cts``) then ran on copies
of the tree with other insets and grids:

============================================= ============= ======================
Macro rows inset, grid below M8               VDD / VSS     Worst point
============================================= ============= ======================
72 rows, grid of release 1.1                  1.65% / 1.45% bank 3's clock buffer
48 rows, grid of release 1.1                  1.63%         bank 4
56 rows, grid of release 1.1                  1.63%         bank 4
48 rows, the grade's grid, core M7 at 10.8 um 1.64%         bank 4's clock buffer
72 rows, the grade's grid, core M7 at 10.8 um 1.60%         bank 4's clock buffer
72 rows, the grade's grid, core M7 at 5.4 um  1.46% / 1.25% bank 10's clock buffer
72 rows, the grade's grid, core M7 at 3.6 um  1.46%         bank 4's clock buffer
============================================= ============= ======================

The grade's grid is macro M6 straps 0.416 um wide, core M5 straps 0.216 um
wide and core M6 straps at 2.7 um. The drop follows the bank clock
buffers, which hang on the core grid at the banks' pin edges, and the core
M7 straps carry their current from M8 down. Every configuration now takes
the 72-row inset, which puts the feed rows through the banks' middles, and
the grade's grid with core M7 straps at 5.4 um. The grade and the
low-power revision keep the base's M7 pitch, so their M7 to M8 vias are
the base's.

The power grid stage also stopped on a VSS feed column at x = 2.792 um,
0.63 um inside the core edge, where no strap is laid. It now treats such a
column as one in the margin and moves it onto the nearest strap.

Result
------

========================= ======================== ========================
Figure                    Placement                Routing (extracted)
========================= ======================== ========================
Starting utilization      52.01%
Setup WNS, SS             +21.0 ps (estimated)     +17.5 ps
Hold, FF                  repair at the tree       +10.0 ps
Congested gcells          25 (14 in the spine)
Router violations                                  0
Instances                 138,069                  141,558 (before fill)
========================= ======================== ========================

The tree builds ``clk`` with 9.4 ps of skew among its leaves, and the
setup repair at the tree left +17.7 ps. The ECO on this base moved the
measurement bus to the north edge with 0 instances added, resized or
moved, and the metal-only change of the APB bridge was derived on both
layouts again, with its check of the changed next state passing.

Not run in this record: the own checks other than the IR check and the
floorplan check; they run in the sign-off record.
