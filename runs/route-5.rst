route-5: the north macro row flipped north to south
===================================================

The layout of route-4 with the north row's banks in R180 (even) and MX
(odd), as signoff-4 asked: every bank's clock pins, 31.7 um up the macro in
R0, now face the spine, and the clock buffer that the tree stage puts
beside them lies 10 to 13 um from a feed row instead of 20 um. The clock
tree and power grid scripts take R180 like MY (pins east), and the
floorplan check holds the north row to R180 and MX.

::

   worst slack max 18.1       (placement)
   [INFO GRT-9010] 33 gcell edges exceed the adjusted capacity by 33 tracks; all have free tracks.
   instances: 100377
   cts: setup repair added 420 cells, hold repair 1260
   worst slack max 17.7       (clock tree, estimated wires)
   worst slack min 10.0
   route: repair on global routes added 994 cells
   route: 0 router violations
   worst slack max 5.9        (routed, extracted)
   worst slack min 8.6
   route: ss clk latency over 19301 registers 340.4 to 361.9 ps, mean 349.7 ps, skew 21.5 ps
   Design area 20230 um^2 54% utilization.
   instances: 103599

The placement has 31 congested gcells, all with free tracks: two short
columns at x = 45 and 61 um west of and below the first north pair, where
the lane's buses now turn up into pins at the spine side of the row. The
tree has 532 buffers. ``make check_floorplan`` and the early sign-off
(``make ci_early``) pass on this placement. The ECO on it changed no
instance (eco-3).

The IR stage on the clock tree stage, which holds the bank clock buffers:

::

   VDD      10.49    1.50    131.85    132.12 M1     u_window.g_bank\[4\].u_loop.u_ram.u_macro
   VSS      10.07    1.44    138.24    118.80 M1     bank_clock_buffer_4

against 1.73% and 1.60% at the clock buffers of banks 3 and 4 on route-4's
tree stage (12.08 and 11.20 mV), which signoff-4 read as 1.75% and 1.63%.

======================== ============ ============
Figure                   route-4      route-5
======================== ============ ============
North row                R0 / MY      MX / R180
Congested gcells, placed 19           31
Setup WNS, routed (ps)   +8.2         +5.9
Hold WNS, routed (ps)    +9.4         +8.6
IR on the tree stage     1.73% VDD    1.50% VDD
Instances                104,092      103,599
======================== ============ ============

Sign-off on this layout is signoff-5, the clean ``make signoff`` of
release 1.1.
