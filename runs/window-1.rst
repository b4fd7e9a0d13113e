window-1: three self-row windows judged in the model
====================================================

The second review found that the six-column clip of the self-row window
mispredicts crossing motion at close range (DR-13). Three windows were
modelled and run by ``python3 model/window_study.py`` on a fully occupied
grid (every bin at mass 200, no velocity of its own), so that the whole grid
moves with the ego motion: 1 to 7 bins a frame in 16 directions, each alone
and with a yaw of +700 and -700 (0.043 radians a frame). A row counts as
handled up to a speed when no direction at that speed or below gives a
misprediction in that row.

- *wide*: the first plan's window, tied to the source column, widened to
  +-14 columns (32 slots, 15 tail entries a pair). A self share that moves
  further is clipped.
- *remap*: no self-row window. The pair of a word rotates with the column
  group, pair = (row + column div 16) mod 8, so that the drain's partner at
  column ``j`` is another row than the self row. A contribution that meets
  the drain in its bank in the drain's cycle has no slot.
- *target*: the window that the design builds, which follows the target
  column (specification, *Self-row window*). A share that meets another
  column in its slot, and a pending sum beyond the tail store, count.

Speed in bins a frame below which each window is exact in every direction
and yaw of the final run, with 12 tail entries a pair and the flush chosen
from registered state (speeds 0.25 to 7 in steps of 0.25, directions 10
degrees apart, yaw 0 and +-704, four processes, about ten minutes); 7.25
means no miss up to 7:

===== ====== ====== ======
Row   wide   remap  target
===== ====== ====== ======
0     0.25   0.25   0.25
2     0.50   0.25   0.25
4     1.00   0.25   0.50
6     1.25   0.25   0.75
8     1.50   0.25   1.00
10    2.00   0.25   1.75
11    2.25   0.25   2.25
12    2.25   0.25   2.50
13    2.50   0.25   7.25
16    3.00   0.25   7.25
20    3.75   0.25   7.25
24    4.50   0.25   7.25
32    5.75   0.25   7.25
40+   7.25   0.25   7.25
===== ====== ====== ======

Most misses in one frame (study rows only): wide 1,117, remap 3,410,
target 163. Flip-flops of the window words, tags and valid bits: wide 9,728,
target 9,088. The heaviest target gathered 7,587 of occupied mass, 29.6 full
bins, under the 255 that the 16-bit mass fields hold.

The rotated pairs fail at every row at the lowest speed, because every row
shares each pair with the drained row in some column group, and shares of
every row land there. The wide window is limited by its span, which has to
grow as 1/range; at +-14 columns it costs more flip-flops than the target
window and is exact only from row 40 on. The target window was built.

Two tail sizes and two flush rules were tried on the target window first,
on a coarser sweep (speeds 1 to 7, 16 directions). With 8 tail entries a
pair it was exact from row 17 on; with 12, from row 9 on when the flush took
the current bin's lowest target and the state after the previous bin's
shares. That rule put a 55-level path into synthesis (1,235 ps against the
1,000 ps clock). Taking the flush from registered state, against the
previous bin's lowest target, cut the path (861 ps in the final synthesis)
and moved the exact rows out by about two. Every miss is a tail overflow or
a slot shared by columns 16 apart; each keeps the mass and counts in
``FALLBACK_COUNT``. The design review of the changed window found the
coarse sweep's first figures too kind at rows 10 to 12 (DR-22); this finer
sweep gives the figures now in the specification.

Not run: bins with velocities of their own, other than in the bench's
``crossing`` and ``random`` cases, and layouts other than the plain one.
