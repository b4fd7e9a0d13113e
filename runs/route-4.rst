route-4: clock tree, routing and finishing on the 52% outline
=============================================================

The placement of place-12 was taken through the clock tree, routing, fill
and the GDS merge with the stages of route-3 unchanged. The spare cells
stayed fixed and do-not-touch throughout: every repair left them out
(the router's repair names their 68 tie cells as constant outputs it may
not touch), and the final DEF holds all 748 in their types and places.

::

   cts: timing after the tree, before repair
   worst slack max -14.2
   worst slack min -21.9
   cts: setup repair added 142 cells, hold repair 1654
   worst slack max 9.5
   worst slack min 10.0
   route: repair on global routes added 1064 cells
   route: 0 router violations
   route: timing on extracted wires
   worst slack max 8.2
   worst slack min 9.4
   route: ss clk latency over 19301 registers 336.7 to 362.5 ps, mean 347.7 ps, skew 25.8 ps
   route: ff clk latency over 19301 registers 191.0 to 207.7 ps, mean 197.2 ps, skew 16.7 ps
   Design area 20271 um^2 54% utilization.
   instances: 104092

The tree has 502 buffers over 19,389 sinks. The worst setup path on
extracted wires runs through the splat's share product
(``u_front.splat.field_p4[2][0]`` to ``row_share_p5[0][2][10]``), 22
stages of adders and majority gates, whose capture flop is clocked 48 ps
before the launch flop, 38.8 ps of it given back as common-path
pessimism. place-11 had routed at +19.5 ps with the macro rows flush; the
inset took 11 ps of that margin and none of the hold.

======================== ============ ============
Figure                   route-3      route-4
======================== ============ ============
Core (um)                221.2x138.2  243.0x153.4
Setup WNS, routed (ps)   +15.4        +8.2
Hold WNS, routed (ps)    +8.8         +9.4
Router violations        0            0
Routed utilization       66%          54%
Instances                101,866      104,092
======================== ============ ============

Sign-off on this layout is signoff-4.
