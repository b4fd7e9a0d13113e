own-1: SLVT share and clock tree checks on route-1
===================================================

Run
---

The three checks ran on a copy of route-1's final database and its SPEF,
on 4 threads::

    make slvt_share FLOW_BUILD=build/own/flow THREADS=4
    make clock_report FLOW_BUILD=build/own/flow THREADS=4
    make clock_snapshot FLOW_BUILD=build/own/flow THREADS=4
    make clock_compare FLOW_BUILD=build/own/flow BASE=build/own/flow/6_final_clock THREADS=4

Each clock check loads the layout with the flow's libraries, settings and
constraints, clocks propagated, and reads ``5_1_route.spef``, which covers
every net of ``6_final`` because the finishing stage adds only fill. A
check takes about 11 s.

SLVT share
----------

The share counts the standard cells that hold logic, tie cells included.
Fill, decap and tap cells take their neighbours' implant and carry no
logic, so they are left out. Counted in, the 462,718 fillers would cut the
share to 5.4% and hide any growth in SLVT logic::

    slvt: 72662 standard cells with logic, 467610 fill, decap and tap cells, 17 macros
    slvt: SLVT   6588 cells   9.1%,    984.3 um2   8.6% of cell area,  22820 fill and tap
    slvt: PASS, SLVT 9.1% of standard cells, limit 35%

Clock report
------------

Insertion delay is the clock's arrival at the clock pin, midway between
early and late, and skew is its spread over the registers of the clock,
macros and clock gates left out. These figures match route-1.

====== ====== =========== ========================== ====================
Clock  Corner Registers   Insertion delay (ps)       Register skew (ps)
====== ====== =========== ========================== ====================
clk    SS     14,613      289.1 to 317.5, mean 300.9 28.4
clk    FF     14,613      163.8 to 181.3, mean 169.2 17.5
pclk   SS     88          116.8 to 117.6, mean 117.3 0.8
pclk   FF     88          58.7 to 59.5, mean 59.2    0.8
====== ====== =========== ========================== ====================

The port registers are the first registers after each input pin and the
registers that drive each output pin. Each must be within 30 ps of its
clock's mean arrival at SS and FF. The APB registers are checked as well,
against ``pclk``.

============ ========= =========== =========================== ===========================
Interface    Direction Registers   Offset from mean, SS (ps)   Offset from mean, FF (ps)
============ ========= =========== =========================== ===========================
grid_in_*    in        45          -4.6 to -0.7                +0.9 to +5.1
meas_*       in        34          -4.8 to -2.3                +1.8 to +4.9
grid_out_*   out       45          -9.9 to -5.5                -4.1 to +0.5
apb_*        in        63          -0.5 to +0.3                -0.5 to +0.3
apb_*        out       34          -0.1 to +0.3                -0.4 to +0.2
============ ========= =========== =========================== ===========================

The banks are clocked 3.0 to 10.6 ps after their 208 loop registers at SS
and 1.3 to 7.6 ps after them at FF. The table is 11.9 ps after its 167 loop
registers at SS and 8.1 ps before them at FF. The clock gates are reached at
118.1 ps (window), 156.8 ps (lane) and 191.0 ps (table) at SS.

Clock snapshot
--------------

The snapshot of the base holds 494 tree cells (491 buffers, no inverters and
3 clock gates) and 14,734 sinks (14,701 registers and 33 macro clock pins),
in ``6_final_clock_cells.tsv`` and ``6_final_clock_sinks.tsv``. Compared with
itself it passes, with no change in insertion delay::

    snapshot: PASS, 494 tree cells unchanged and 14734 sinks within 5.0 ps of the base

Bad inputs
----------

Each check was run on a changed copy of the database and failed, with exit
code 2 from make.

- SLVT share: every RVT logic cell with an SLVT twin swapped to it (55,377
  cells) gave ``slvt: FAIL, SLVT 85.3% of standard cells, over the 35%
  limit``. A missing database gave ``slvt: FAIL, no database``.
- Clock report: the leaf buffer of 29 registers of the update unit
  (``clkbuf_leaf_340__015759_``) swapped from BUFx8 to the delay cell
  HB4xp67, whose pins fit the same wires, gave ``clock: FAIL grid_out_* out
  ss 45 registers -9.2 to +142.9 ps from the mean``, and the same at FF.
  The other interfaces passed.
- Clock compare: the leaf buffer ``clkbuf_leaf_35__015759_`` moved 4.32 um
  east gave ``cell clkbuf_leaf_35__015759_ moved from (66.258, 124.740) to
  (70.578, 124.740) um`` and ``snapshot: FAIL, 1 difference``. The copy
  with the delay cell failed on the master and on 58 insertion delays up to
  +148.7 ps at SS.

Not checked
-----------

- The moved and changed copies were timed on the base SPEF, since their
  wires were not routed again. Extracting a copy with a register moved to
  another clock net failed on the open net, as it should.
- The clock checks do not fail on a tree net without parasitics. In this
  layout the 58 drivers without them are adder outputs (CON and SN pins),
  none of them on a clock.
- The scan ports are not among the port registers, because the functional
  mode holds ``scan_en`` and ``test_mode`` by case analysis.
