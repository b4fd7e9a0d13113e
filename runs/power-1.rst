power-1: the base's power by group and unit, in burst and idle
==============================================================

Sign-off reads 169.8 mW for the base at TT on the sustained workload
(signoff-12), 131.8 mW of it in the macros and 37.94 mW in the standard
cells. This run splits that figure by group and by unit, measures the
block's power between frames, and counts how often each register group
loads, before any change of the RTL.

The burst split is ``make power_burst
POWER_SIGNOFF_RUN=/var/cache/jerez_clean15/signoff/jerez_ogf`` (22 s at 4
threads): ``scripts/power_split.tcl`` times the layout that signoff-12 timed
(its DEF, its TT parasitics, its workload activity and its macro views) and
sets its total beside sign-off's. The idle split is ``make power_idle`` on
``build/flow/6_final.odb`` with the routing's parasitics: the simulator runs
the workload on the final netlist and counts each net's toggles from 100 ns
after the frame completes to the end of the run (94,845 to 98,903.5 ns,
4,058 ``clk`` cycles, with 120 APB transfers of the bench's closing register
reads). The run checks that every clock gate's enable is low and every
gated clock still over the whole window, and fails otherwise: with no margin
it failed, since the lane and window enable falls 11.5 ns after the frame.

Burst and idle by group
-----------------------

======================================= ========= ========= ===========
Group (mW)                              Burst     Idle      Average
======================================= ========= ========= ===========
Clock tree cells and nets               9.806     0.376     0.451
Register clock pins                     23.122    0.636     0.815
Register data                           1.205     0.089     0.098
Combinational                           3.500     0.083     0.110
Nets into the macro pins                0.185     0.000     0.001
Leakage LVT / RVT / SLVT                0.018 /   0.023 /   0.143
                                        0.011 /   0.012 /
                                        0.092     0.109
**Standard cells**                      37.938    1.327     1.620
Macros, Liberty                         91.034    2.191     2.901
Macros, ratings                         40.787    0         0.326
**Total**                               169.760   3.518     4.846
======================================= ========= ========= ===========

The average weights burst by 0.80%, six sensors at 20 frames a second of
66,579 cycles, and idle by the rest. The split's total meets sign-off's
169.773 mW to 0.013 mW, which is the table's rating for the cycles after
its gate closes at the frame's end (the split counts a rating only for the
clock edges that reach the macro; sign-off adds it in full). Its standard
cells read 37.938 mW against sign-off's 37.939 mW, and its clock group
9.806 mW against sign-off's clock power of 9.808 mW.

How the groups are formed: the clock group holds the cells found forward
from ``clk`` and ``pclk`` through buffers, inverters and gates (551 cells),
with the switching of every clock net down to the register pins. The
registers are timed a second time with all their pins but the clock at no
activity, and that internal power is their clock pins' share. The nets into
the macro pins are traced back from every non-clock macro input through
buffers, hold buffers included (3,678 nets, 1,332 buffers). The macro
ratings and every macro's Liberty power are estimates, since the macros'
views are abstract and typical only.

Burst by unit
-------------

=============================== ======= ========= ======== ====== ========
Unit (mW)                       Tree    Register  Register Comb.  Total
                                        clock     data            cells
=============================== ======= ========= ======== ====== ========
``u_window.u_tail``             3.181   8.566     0.000    0.202  11.974
``u_window.g_bank[*].u_loop``   2.780   5.810     0.425    0.516  9.742
``u_front``                     0.887   1.619     0.305    1.565  4.402
``u_window.u_self``             1.229   3.078     0.057    0.287  4.675
``u_update``                    0.749   1.906     0.283    0.688  3.643
``u_window.u_crossbar``         0.434   1.117     0.055    0.100  1.707
``u_window.u_drain``            0.147   0.365     0.068    0.109  0.690
``u_regfile``                   0.170   0.383     0.000    0.007  0.561
``u_sequencer``                 0.077   0.148     0.004    0.005  0.234
top level and the rest          0.152   0.129     0.009    0.020  0.313
=============================== ======= ========= ======== ====== ========

Cells without a unit in their name (the flattened logic, the tree and the
repair buffers) are shared out over the units of their loads. The bank
loops' total cells include the macro-pin nets (0.181 mW) and their
leakage. The tail store draws 11.97 mW, all of it clock: its registers'
data power is 0.0002 mW.

Between frames the cells draw 1.33 mW, of which the registers on the
ungated ``clk`` take 1.13 mW: the register file (0.56 mW), the sequencer
(0.23 mW) and the top level's input registers and tree trunk (0.34 mW).

Load rates
----------

``make load_rates`` runs the workload on the RTL of ``jerez_ogf_m1`` and
counts, for each register group, the cycles of its own clock within the
frame (66,578 on the window clock) in which any of its bits takes a new
value:

======================================== ======= ============
Group                                    Bits    Load rate
======================================== ======= ============
tail store, ``entry_word``               6,144   0.31%
tail store, one entry (word, column,     72      0.07% at most
valid bit)
self slots, ``slot_word``                2,048   7.0%
self slot, one slot (word, tag)          67      1.3% to 2.5%
bank loop, each of 16                    306     54%
measurement delay line                   320     78%
crossbar stage word and addend           320     36%
crossbar route word                      256     32%
splat contribution word                  256     40%
register file (``clk``)                  317     0.009%
design, flip-flop cycles that change     19,483  2.67%
======================================== ======= ============

In this workload 80 of the 96 tail entries never change during the frame,
since each pair's row leaves at most two sums pending.

Groups chosen and the saving expected
-------------------------------------

=============================== ========= ========== ==============================
Group                           Bits      Gates      Saving expected (burst)
=============================== ========= ========== ==============================
tail store, one gate an entry   6,912     104        about 11 mW of its 11.97 mW
(the last entry's word and                           (register clock pins and the
column apart)                                        tree below its gates)
self slots, one gate a slot     2,144     32         about 4 mW of its 4.68 mW
=============================== ========= ========== ==============================

Together they are 47% of the flip-flops and 15.7 mW of the burst, so the
cells are expected near 23 mW, under the goal of 30.4 mW with room for the
gates, the trees below them and their enables. The other wide groups load
in a third or more of the cycles, and the bank loops' registers have no
enable at all (every use is qualified by its stage's valid bit), so a gate
there would change what the registers hold, which the plan's rule of exact
load conditions does not allow. Data gating of the buses is left for a
later step if the goal is missed.

Between frames, gates on the register file's staged and committed sets,
response and counters (about 300 of its 317 bits, loading in 0.009% of the
cycles) would take up to 0.5 mW off the idle cells' 1.33 mW. Their load
conditions include the rare terms that the review names (a commit that
meets a start of frame), so they are not part of this step and stay the
first lever on idle power.

Not measured
------------

No glitch power: every activity comes from zero-delay simulation. The idle
window has the bench's APB reads in it, so a quiet bus would read somewhat
less. The project's own workload activity reads 1.12 mW below sign-off's
on the same layout, almost all in the tail store's clock pins, because its
four-state run leaves the unwritten entries unknown and the annotation
counts unknown time as low; the burst figures above are therefore taken
with sign-off's activity.
