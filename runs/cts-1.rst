cts-1: clock tree with the macros on the register tree
=======================================================

Run
---

The flow was rebuilt from synthesis through placement and then taken
through the clock tree stage on 6 threads::

    make place FLOW_BUILD=build/route/flow THREADS=6
    make cts FLOW_BUILD=build/route/flow THREADS=6 CTS_ARGS=...

``CTS_ARGS`` carries the tree builder's own option that bounds the skew to
30 ps (tools/). The placement met timing at +18.4 ps at SS with ideal
clocks. The clock tree stage took 73 s.

The stage takes the clock pins of the 16 banks and of the table off their
nets, together with the clock input of the table's own gate, builds the tree
from ``clk`` on the south edge, and then hangs the macros back on it:

- Each bank gets a buffer of its own beside its clock pins
  (``bank_clock_buffer_N``), driven from the parent net of the leaf that
  clocks its nearest loop registers. The two clock pins load 50 fF, several
  times a leaf's registers, so the bank is a sibling of that leaf and not a
  load on it. The stage tries the parent and grandparent net and three
  buffer sizes, and keeps the one that puts the bank nearest the mean
  arrival of its 208 loop registers at both corners.
- The table keeps its gate (``u_table_clock_gate``). The gate's clock input
  is moved up the ungated tree above the leaf of the table's loop registers,
  to the level that puts the table in step with them.

The constraints are then read again with the tree built, so that the port
budgets count from the mean arrival at the registers, and setup and hold
are repaired, hold with a 10 ps margin at both corners.

First attempt
-------------

The first version hung the table's gate on the parent net of the leaf, as
for the banks. The gate takes about 120 ps at SS into the table's 25 fF, so
the table was clocked 89 ps after its loop registers (392.5 ps against a
mean of 303.3 ps at SS) and took a -39.6 ps hold miss on every write data
pin. The level is now chosen by measured arrival, and the gate hangs near the
root of the ungated tree (``clknet_1_0_0_clk``).

========================= ================= =============
Macro clock against loop  SS (ps)           FF (ps)
registers
========================= ================= =============
Table, first attempt      +89.2             +39.7
Table                     +16.7             -4.8
Banks                     +1.0 to +10.0     +0.2 to +6.6
========================= ================= =============

Result
------

Timing is on wires estimated from the placement, with 5% OCV::

    cts: ss clk latency over 14613 registers 299.7 to 314.8 ps, mean 303.8 ps, skew 15.2 ps
    cts: ff clk latency over 14613 registers 167.6 to 185.0 ps, mean 171.8 ps, skew 17.4 ps
    cts: setup repair added 58 cells, hold repair 1667

=============================== ================ ===============
Figure                          Before repair    After repair
=============================== ================ ===============
Setup WNS at SS, clk (ps)       -13.6            +18.4
Setup TNS (ps)                  -112.2           0
Setup WNS at FF, clk (ps)       +322.0           +311.4
Hold WNS at SS, clk (ps)        -36.8            +23.9
Hold WNS at FF, clk (ps)        -35.1            +10.0
Hold TNS (ps)                   -4,391.1         0
Insertion delay, mean SS (ps)   303.9            303.8
Skew at the registers, SS (ps)  14.8             15.2
Skew at the registers, FF (ps)  17.5             17.4
Instances                       74,723 (placed)  76,939
Design area (um2)               16,181 (placed)  16,403
=============================== ================ ===============

The tree holds 475 buffers (410 BUFx8, 63 BUFx12 and 2 BUFx4, all LVT) in
seven levels on ``clk`` and two on ``pclk``, plus the 16 bank buffers
(BUFx16f). The 1,725 hold buffers are in line with the estimate of the
placement stage with 30 ps of skew (1,443 at the macro inputs). The skew
is the spread of the mean of early and late arrival over the registers,
macros and clock gates left out. The clock gates are reached about 190 ps
before the registers, which the builder does to balance the gated branches.

Not checked
-----------

Sign-off was not run on this stage. The skew bound lives only on the make
command line until ``CTS_ARGS`` is set in tools/.
