lane-1: the column probe after the window change
================================================

``python3 model/probe_column_clip.py`` puts a stationary object on boresight
while the car moves six range bins across the beam in one frame, and
compares the lane's column motion with the geometry. Before the change the
lane clipped the motion at 6 columns. The lane now clips the tangential
motion at 7 bins and not the columns:

===== ============== ============== ========= ==========
Row   Before (cols)  After (cols)   Geometry  Error after
===== ============== ============== ========= ==========
10    6.00           36.56          31.58     4.98
20    6.00           18.72          17.92     0.81
40    6.00           9.48           9.36      0.12
64    5.95           5.95           5.92      0.03
100   3.82           3.82           3.81      0.01
===== ============== ============== ========= ==========

The probe still fails at rows 10 and 20, now because the lane is first
order in the displacement: it takes ``dt / (i + 0.5)`` as the angle, where
the object turns by ``atan(dt / (i + 0.5))``, and ``cos(theta) d(theta)``
as the change of sine. At row 10 the angle is 0.571 radians against 0.519.
A second-order lane needs the sine of that angle and a term in
``sin(theta) (1 - cos(d(theta)))``, about five more multipliers, inside the
lane's three stages. It was not tried. The miss stays listed in
``tb/pending`` (``dr13_column_clip``) with these figures.
