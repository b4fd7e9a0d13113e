window-3: the self-row window with 13 tail entries
==================================================

The window of window-2 fell back at row 13 from 2.64 bins a frame with the
largest yaw, because 13 sums were left pending at the row's end and the
tail store held 12. Its fallbacks also dropped mass. The RTL of commit
35860b8 gives the tail store a thirteenth entry and adds every fallback's
share or sum to another column's sum of the same row, so the count of
fallbacks is the same as if they were dropped, and the figures below hold
for mass that moves, not mass that is lost.

``python3 model/window_study.py`` ran unchanged, in four processes on a copy
of the model with 13 entries, in 26.6 minutes. The sampling is that of
window-2 (a 0.005 bins-a-frame sweep of rows 0 to 23 over 180 directions and
three yaws, a coarser sweep of rows 24 to 64 and seven deeper rows, a search
down to 0.001 below each threshold, the lattice of integer motions and the
first two exact rows at 0.25 degrees). The reference model's
``self_row_window`` counted 265 of the frames row by row, 163 of them with
fallbacks, and agreed on every count.

Lowest speed with a fallback (bins a frame, from the lattice search), before
and after:

===== ======================= ======================= =======================
Row   No yaw (window-2 / -3)  +0.043 rad              -0.043 rad
===== ======================= ======================= =======================
0     0.071 / 0.087           0.050 / 0.065           0.080 / 0.080
1     0.212 / 0.259           0.147 / 0.194           0.240 / 0.240
2     0.353 / 0.431           0.245 / 0.323           0.400 / 0.400
3     0.493 / 0.603           0.343 / 0.452           0.561 / 0.561
4     0.634 / 0.774           0.441 / 0.581           0.721 / 0.721
5     0.774 / 0.946           0.538 / 0.710           0.881 / 0.881
6     0.915 / 1.170           0.636 / 0.839           1.058 / 1.058
7     1.072 / 1.468           0.733 / 0.968           1.756 / 1.756
8     1.306 / 1.759           0.831 / 1.146           2.327 / 2.331
9     2.061 / 2.063           0.929 / 1.389           2.800 / none
10    2.421 / none            1.034 / 1.626           none
11    3.089 / none            1.205 / 1.874           none
12    none                    2.151 / 2.166           none
13    none                    2.641 / none            none
===== ======================= ======================= =======================

The last lines of the study::

    yaw 0: exact from row 10 on the sweep; deep rows with fallbacks: none; rows 10 and 11 at 0.25 degrees: 0 and 0 fallbacks in all
    yaw +704: exact from row 13 on the sweep; deep rows with fallbacks: none; rows 13 and 14 at 0.25 degrees: 0 and 0 fallbacks in all
    yaw -704: exact from row 9 on the sweep; deep rows with fallbacks: none; rows 9 and 10 at 0.25 degrees: 0 and 0 fallbacks in all
    most fallbacks in one frame: 184 at speed 0.985, 280 degrees, yaw -704; by yaw: 0 172, +704 174, -704 184
    model: 265 motions, 163 with fallbacks, 0 disagreements with the fast count

The window is now exact from row 13 on at every speed up to 7 bins a frame
with the three yaws. Closer in it still falls back below the bound that
releases 1.0 to 1.4 stated (exact below 0.25 bins a frame at rows 0 to 2,
0.5 at rows 3 and 4, 0.75 at rows 5 to 7, 1.0 at rows 8 and 9, 1.75 at row
10, 2.25 at row 11 and 2.5 at row 12). It meets that bound at rows 2, 4 and
6 to 9, and misses it at rows 0, 1, 3, 5 and 10 to 12, most at
+0.043 rad. The rows at -0.043 rad did not move, because there a slot meets
a column 16 away (an alias), which the thirteenth entry does not help.

A second script, not kept, ran the same fast count with 12 to 16 tail
entries and slots keyed by column mod 16, 32, 64 and 128, over every speed
below that bound in steps of 0.01 (rows 0 to 12) or 0.05 (rows 13 to 39 and
six deeper rows), 180 directions and the yaws 0, +-352 and +-704. Meeting
the bound needs up to 37 tail entries and slots keyed by column mod 64 at
row 0 (a row that leaves up to 37 sums pending over 63 columns), and 15
entries with mod-32 slots at rows 1 to 12. That roughly doubles the 9,664
flip-flops of the slots and the tail store, while the base's start on the frozen outline went from 51.9%
to 52.9% with the thirteenth entry alone (route-7). The shortfall stays
listed in ``tb/pending`` (``dr13_column_clip``).

Not run: yaws between 0 and 0.043 rad in the study itself; the second
script tried +-352 and found no row worse than at +-704.
