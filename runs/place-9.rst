place-9: stages rebalanced in the RTL, and timing repair at placement
======================================================================

Cause
-----

place-8 missed 1.0 GHz by 406 ps. Every failing path was logic packed into
one stage of the RTL: the lane's angle-to-column product (53 gates), the update
unit's three restoring division steps a stage, its velocity quotients, the
combination's products, the drain gather across the macro field, and the
self-row and tail selects.

Fix
---

The RTL was changed unit by unit, without a stage added and bit exact to the
model (commits "Shorten the window's drain...", "Restructure the update
unit's dividers..." and "Rebalance the lane and splat stages..."):

- the lane splits its ego and angle products into byte halves, selects the
  ``dc`` clip after the products, and forms the far share from the same
  product as the near share;
- the update unit takes radix-8 division digits against registered multiples
  of the divisor, and moves the headroom products a stage earlier;
- the window gathers the drained word from the macro outputs into the P11
  register with a select flip-flop set a stage ahead, registers the tail and
  self-row selects ahead, and forwards into the loop's register input.

The first placement of the new RTL missed by 64.9 ps on the splat's column
split (``u_front.lane.beam_high_p5`` to ``u_front.splat.share_p6``: the
fraction join, a fan-out of 44 and a multiply in one stage). The placement
stage then got one round of setup repair (``repair_timing -setup``) after
detailed placement, followed by a second legalization.

Result
------

Timing at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, ideal clocks,
scan flip-flops and clock gates in, with the layout's budgets of 550 ps on
``meas_*`` and 500 ps on ``grid_out_*``::

    worst slack max 17.0
    tns max 0.0
    worst slack min -5.0
    u_front.lane.angle_low_p4[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_SL)  951.8  934.9   17.0 (MET)
    u_front.lane.angle_low_p4[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.2  928.9   17.2 (MET)
    u_front.lane.beam_high_p5[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  927.9  910.2   17.7 (MET)

=============================== ========== ==================== ==========
Figure                          place-8    place-9, before      place-9
                                           repair
=============================== ========== ==================== ==========
WNS, clk (ps)                   -406.0     -64.9                +17.0
TNS, clk (ps)                   -94,897    -2,230               0
Hold WNS at FF, unrepaired (ps) -8.4       -5.0                 -5.0
Congested gcells                65         not taken            37
Instances                       77,448     74,794               74,718
Design area (um2)               16,135     16,181 (after)       16,181
=============================== ========== ==================== ==========

Bank channels hold 43% to 56% cell density with at most one congested gcell
each; the spine holds 57% with 6. The congestion map (doc/images) shows the
spine between the macro rows as the hottest region. The measurement input
registers stand in x 5.5 to 24.8 um, y 110.4 to 136.6 um (north-west corner)
and the grid-out registers in x 211.4 to 221.9 um (east edge).

Not yet checked
---------------

The hold estimate with 30 ps of assumed skew between banks and their loop
registers asks for 13,857 hold buffers in all (1,442 at macro inputs), far
over the plan; only the clock tree can tell the real figure. Timing is with
ideal clocks; the clock tree, routing and extracted parasitics are not run.
