window-4: the self-row window sized to the bound
================================================

The window of window-3 (16 slots a set, 13 tail entries a pair) fell back
inside the bound that the specification states at rows 0, 1, 3, 5 and 10
to 12. The RTL of commit c236a15 keys the slots of even rows by column mod
64 and those of odd rows by column mod 32, and gives pair 0 37 tail
entries, pair 1 17 and the other pairs 15.

Sizing
------

A first sizing from window-3's figures gave every pair but pair 0 15
entries. ``model/window_study.py --bound`` stepped speeds in 0.01 bins a
frame and passed, but the ordinary study and a design review found row 1
falling back at 0.2412 bins a frame and more, near 90 degrees, with yaws
from +616 up: 16 or 17 sums pending against 15 entries, with no alias. The
sweep of the bound now also tries every integer ego motion at rows 0 to 4.

The sizes were then set by a count, outside the project, of the sums
pending at each row's end with the real slot moduli and an unlimited tail
store, over every integer ego motion below each row's bound. It ran the
model's rule in a compiled copy, checked against the fast count on 900
cases and against the reference model's ``self_row_window`` on 897, with
no difference. Rows 0 to 2 took every integer yaw from -704 to +704, rows
3 to 12 every 8th yaw and every one in the range of the worst, and rows 13
to 39 and six deeper rows a sample up to 7 bins a frame:

===== ============ ============================================ =======
Row   Most pending Motion (ego_x, ego_y; yaw)                   Aliases
===== ============ ============================================ =======
0     37           4, 243; +704                                 0
1     17           -69, 243; +696                               0
2     13           -26, 250; +704                               0
3     15           -223, 440; +704                              0
4     13           213, 437; +704                               0
5     15           77, 742; +704                                0
6 - 9 13                                                        0
10    14           -1388, 1093; +704                            0
11    14           -1794, 1100; +704                            0
12    14           -1921, 1227; +704                            0
13    13           -2432, 1312; +704                            0
14 on 12 or less                                                0
===== ============ ============================================ =======

Pair ``p`` serves rows ``p`` and ``p + 8``, so the pairs need 37, 17, 14,
15, 14, 15, 13 and 13 entries. Pairs 2 to 7 take 15, which keeps one or two
entries in hand where the yaws and deep rows were sampled.

Study
-----

``python3 model/window_study.py --workers 6`` on the sized window took 21.9
minutes. Its last lines::

    yaw 0: exact from row 8 on the sweep; deep rows with fallbacks: none; rows 8 and 9 at 0.25 degrees: 0 and 0 fallbacks in all
    yaw +704: exact from row 8 on the sweep; deep rows with fallbacks: none; rows 8 and 9 at 0.25 degrees: 0 and 0 fallbacks in all
    yaw -704: exact from row 7 on the sweep; deep rows with fallbacks: none; rows 7 and 8 at 0.25 degrees: 0 and 0 fallbacks in all
    most fallbacks in one frame: 69 at speed 0.950, 64 degrees, yaw +704; by yaw: 0 67, +704 69, -704 66
    model: 247 motions, 80 with fallbacks, 0 disagreements with the fast count

Lowest speed with a fallback (bins a frame), window-3 and window-4:

===== ================ ================ ================
Row   No yaw           +0.043 rad       -0.043 rad
===== ================ ================ ================
0     0.087 / 0.274    0.065 / 0.253    0.080 / 0.296
1     0.259 / 0.353    0.194 / 0.288    0.240 / 0.417
2     0.431 / 0.509    0.323 / 0.401    0.400 / 0.616
3     0.603 / 0.712    0.452 / 0.562    0.561 / 0.862
4     0.774 / 0.915    0.581 / 0.722    0.721 / 1.148
5     0.946 / 1.170    0.710 / 0.882    0.881 / 1.542
6     1.170 / 1.515    0.839 / 1.054    1.058 / 2.312
7     1.468 / 2.322    0.968 / 1.335    1.756 / none
8     1.759 / none     1.146 / none     2.331 / none
9     2.063 / none     1.389 / none     none
10    none             1.626 / none     none
11    none             1.874 / none     none
12    none             2.166 / none     none
===== ================ ================ ================

Every lowest speed lies above the bound of its row (0.25 at rows 0 to 2,
0.5 at rows 3 and 4, 0.75 at rows 5 to 7, 1.0 at rows 8 and 9). ``python3
model/window_study.py --workers 6 --bound`` swept the bound and every
integer motion at rows 0 to 4 with the yaws 0, +-352 and +-704 and found no
fallback inside it.

Not run: the count of pending sums at every integer yaw beyond rows 0 to 2;
partly occupied grids and bins with velocities of their own.
