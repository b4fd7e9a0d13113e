place-6: synthesis for speed, and the paths left to the RTL
===========================================================

Cause
-----

In place-4 the window's read, add and write-back loops missed by up to
130 ps, although each loop lies within one channel. The worst one ran from
``write_data[1]`` to ``write_data[14]`` of bank 9 through 14 full adders in a
row, a ripple-carry adder:

::

   _089772_/CON (FAx1_ASAP7_75t_L)  ...  _089882_/SN (FAx1_ASAP7_75t_L)
   -130.0   slack (VIOLATED)

Synthesis had found the clock out of reach, because some paths of the lane
and the update unit miss it by far, and then built every other path only as
fast as that worst path needed. Such paths would not come closer in layout.

Fix
---

The synthesis script now builds every path for speed (the ``speed`` goal in
the tools folder's script), which does not stop at the paths that are out of
reach.

================================ ========== ==========
Figure                           place-4    place-6
================================ ========== ==========
Cells after synthesis            64,127     65,225
Synthesis area (um2)             14,149.1   14,320.1
WNS (ps)                         -760.3     -350.5
TNS (ps)                         -154,875.2 -67,352.6
Failing register groups          78         62
Congested gcells                 129        50
SLVT share, placed               6.7%       10.6%
================================ ========== ==========

For 1.2% of area the worst path gained 410 ps, and the loops of the window
now miss by no more than 16 ps (place-7).

Outline rounded to 52%
----------------------

place-6 rounded the core up to the next grid of 8 rows, which gave 50.8%
starting utilization. The floorplan now takes the nearest grid, so place-7
starts at 52.5% in a core of 217.73 x 136.08 um (504 rows of 4,032 sites).
WNS moved by 3 ps; TNS rose by 19 ns, all of it on the paths listed below.

Paths that the RTL must mend
----------------------------

At place-7 every path that misses by more than 20 ps is logic, not wire: a
long chain inside one pipeline stage. The worst of each register group:

=============================================== =============================================== ===== ========== ==========
Start                                           End                                             Gates Slack (ps) Logic (ps)
=============================================== =============================================== ===== ========== ==========
``u_front.lane.angle_high_p4``                  ``u_front.lane.beam_low_p5``                    53    -353.9     1,206.6
``u_update.u_normalize.denominator_p16``        ``u_update.u_normalize.mf``                     56    -308.7     1,187.9
``u_front.lane.beam_low_p5``                    ``u_front.splat.near_share_p6``                 33    -285.9     1,050.9
``u_update.wo_p13``                             ``u_update.u_predict_azimuth.quotient_p14``     42    -275.5     1,134.8
``u_update.u_predict_radial.remainder_p13``     ``u_update.u_predict_radial.remainder_p14``     50    -261.0     1,137.7
``u_update.u_predict_tangential.remainder_p13`` ``u_update.u_predict_tangential.remainder_p14`` 46    -223.9     1,067.4
``u_update.u_combine.zo_p13``                   ``u_update.u_combine.occupied_numerator``       30    -184.0     979.2
``u_update.beta_p17``                           ``u_update.u_track.tangential_step_p18``        27    -122.6     931.7
``u_window.g_bank[8].u_loop.merge_forward``     ``u_window.u_drain.dr_word``                    19    -111.0     721.1
``u_window.u_self.entry_slot``                  ``u_window.u_self.slot_word``                   29    -54.6      788.9
=============================================== =============================================== ===== ========== ==========

"Gates" counts the cells on the path, and a 1.0 GHz stage at SS holds about
25 to 30. The normalization and the three predictions (radial, tangential,
azimuth) each do several divide steps in one stage, the lane's beam stage
multiplies and adds in one stage, and the combination multiplies in one
stage. The drain is the one path where wire counts: it gathers bank 8's
word 141 um away (127 ps of wire), because the drain mux takes every bank's
word in one stage.

Sign-off's early run on place-6's DEF, with a configuration for the
``func`` and ``shift`` modes, passed its lock, placement, constraint,
exception and SDC checks.
