window-2: the self-row window's fallbacks on a fine sweep
=========================================================

Run window-1 sampled speeds at multiples of 0.25 bins a frame from 0.25 up,
in directions 10 degrees apart. It never tried a speed below its first
sample or between two samples, so the speeds that it gave for rows 0 to 12
were too high. A fully occupied grid moving 0.075 bins a frame at 62
degrees without yaw (``ego_x`` 36, ``ego_y`` 68) already falls back at
row 0. The study was rewritten to find, for each row and yaw, the lowest
speed at which any direction falls back, and was run by
``python3 model/window_study.py`` in four processes (35 minutes).

The set-up is that of window-1. Every bin holds ``mo`` 256 and no velocity
of its own, the table is uniform in sine (layout 0, entry ``j`` at sine
(j - 63.5)/64), and the whole grid moves with a rigid ego motion. ``ego_x``
and ``ego_y`` are rounded from the speed and the direction, which is
measured from boresight toward ``ego_y``, and the yaw is 0, +704 or -704
(0.043 rad a frame). All figures are counts of fallbacks: each share that
meets another column in its slot, and each pending sum beyond the twelfth
tail entry. Under the current rule a fallback drops the share or the sum
and counts it in ``FALLBACK_COUNT``. The rule before added it to another
column's sum, with the same events and the same count, so the figures hold
for both.

The study sampled as follows:

- rows 0 to 23 at every speed from 0 to 7 in steps of 0.005 and 180
  directions 2 degrees apart, for each yaw (756,540 frames).
- rows 24 to 64, 80, 96, 128, 192, 256, 384 and 511 at speeds in steps of
  0.025 and the same directions.
- below the lowest speed found for each row and yaw, that row alone from 0
  up in steps of 0.001 and directions 0.5 degrees apart, and then every
  integer ``ego_x`` and ``ego_y`` within 0.05 below and 2 degrees beside
  the lowest point, repeated around each lower point until none was lower.
- the first two rows without a fallback for each yaw, again at every speed
  in steps of 0.005 and directions 0.25 degrees apart.

The sweep counts fallbacks with a copy of the window's rule that runs many
frames at once. The reference model's ``self_row_window`` counted 273
of the frames row by row (the frame that sets each threshold, each lowest
point, the worst frame and 200 at random, 171 of them with
fallbacks), and agreed on every count.

Lowest speed with a fallback in any direction (bins a frame, to 0.001), and
its direction in degrees. None means no fallback up to 7 bins a frame:

===== ============= ============= =============
Row   No yaw        +0.043 rad    -0.043 rad
===== ============= ============= =============
0     0.071 at 80   0.050 at 78   0.080 at 260
1     0.212 at 84   0.147 at 91   0.240 at 270
2     0.353 at 85   0.245 at 84   0.400 at 271
3     0.493 at 89   0.343 at 85   0.561 at 270
4     0.634 at 87   0.441 at 86   0.721 at 270
5     0.774 at 89   0.538 at 89   0.881 at 271
6     0.915 at 89   0.636 at 89   1.058 at 256
7     1.072 at 105  0.733 at 91   1.756 at 222
8     1.306 at 124  0.831 at 89   2.327 at 148
9     2.061 at 144  0.929 at 89   2.800 at 152
10    2.421 at 149  1.034 at 99   none
11    3.089 at 155  1.205 at 118  none
12    none          2.151 at 145  none
13    none          2.641 at 151  none
===== ============= ============= =============

The window is exact from row 12 on without yaw, from row 14 on with a yaw
of +0.043 rad and from row 10 on with -0.043 rad, at every speed up to 7
bins a frame that was sampled. No row from 24 on fell back, and the first
exact row and the next, swept again at 0.25 degrees, had none either. The most fallbacks
in one frame were 184, at 0.985 bins a frame, 280 degrees and a yaw of
-0.043 rad (173 without yaw, 177 with +0.043 rad).

Below about one bin a frame the lowest speeds of the 2-degree sweep and of
the finer searches agree within 0.005. Further out a fallback occurs only in
direction windows narrower than 2 degrees, and the sweep's figure lies
above the lowest point found by up to 0.10 (row 13 with a yaw of +0.043 rad,
2.745 on the sweep). The search around the lowest points settled after
three rounds. The table gives the lowest point found. Every integer motion
was tried only near that point, so a lower fallback in another narrow
window is not excluded.

Not covered: yaws other than 0 and +-0.043 rad, bins with
velocities of their own, tables other than the one uniform in sine, the
rows from 65 to 511 other than those listed, and the most fallbacks in one
frame between the samples of the 2-degree sweep.
