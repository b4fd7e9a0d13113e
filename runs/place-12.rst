place-12: macro rows 6.48 um inside the core edges
==================================================

The outline of place-11 with one change: each macro row stands 24 rows
(6.48 um) inside its core edge instead of flush with it, which brings the
top's feed rows within 5 um of the banks' middles (north row 115.44 to
149.04 um, south row 8.64 to 42.24 um; feed rows at 27.3, 30.4, 127.3 and
130.4 um). The spine is 73.2 um tall, and the strips under the macro rows
run the full width of the core and join the channels' outer ends.

::

   floorplan: core 243.000 x 153.360 um, 568 rows of 4500 sites, 52.0% utilization
   spare: 68 clusters, 748 cells, 62.5 um2, on a 10 x 6 lattice and 8 channels
   worst slack max 19.4
   worst slack min -7.8
   [INFO GRT-9010] 20 gcell edges exceed the adjusted capacity by 20 tracks; all have free tracks.
   congestion: 19 congested gcells
   density: spine        162.9 x  73.2 um   6378.4 um2 of cells   53.5%   17 congested gcells
   instances: 100714

The IR stage on this placement (ir-6):

::

   VDD      10.33    1.48    131.85    132.38 M1     u_window.g_bank\[4\].u_loop.u_ram.u_macro
   VSS       9.82    1.40    164.21     25.20 M1     u_window.g_bank\[13\].u_loop.u_ram.u_macro

================================ =========== =========== ===========
Figure                           place-10    place-11    place-12
================================ =========== =========== ===========
Macro rows                       flush       flush       6.48 inside
Spine height (um)                71.0        86.2        73.2
Congested gcells                 96          14          19
Setup WNS, placed (ps)           +18.8       +17.9       +19.4
IR at placement, VDD (%)         1.54        1.60        1.48
IR at placement, VSS (%)         1.57        1.51        1.40
================================ =========== =========== ===========

The 19 congested gcells all have free tracks, 17 of them in the spine, most
along the macro rows' inner edges, and none in a channel. The drop fell by 0.12
points on VDD and 0.11 on VSS, for five more congested gcells than
place-11, so this layout was taken on to the clock tree, routing and the
ECO (route-4).

The floorplan check passes on this placement with the starting utilization
at 52.0% (19,385 um2 over 37,266 um2 of core). Run on the placement and
spare-less stitch stage of route-3, in the outline of release 1.0, it
fails as it must:

::

   check: FAIL  starting utilization: 63.2% of the core at the start (19323 um2: 87713 components of 3_2_scan_stitch.def and 1321 estimated hold buffers); 52% +-0.5 wanted
   check: FAIL  spare cells: 0 of 0 spare cells kept in type
   check: FAIL  pair 0 channel: 20.00 um between the facing banks (about 24)
