place-11: the core at 52% again, with spare cells, macro rows flush
===================================================================

The synth-5 netlist was laid into a core sized for 52% at the start, with
the spare cells of the plan counted: 243.000 x 153.360 um (568 rows of
4,500 sites), die 247.320 x 157.680 um. The bank channels went from 20 to
24 um, the west and east regions kept their 55 to 45 split of the rest, and
both macro rows stood flush with the core's edges, which gave the spine all
of the added height (86.2 um, from 71.0). The spare cell stage placed 68
clusters, 748 cells (62.5 um2), on a 10 x 6 lattice and in the eight
channels.

::

   floorplan: cells 14381 um2 (scan twins), hold buffers 96 um2, macros 4845 um2, 68 spare clusters 62 um2
   floorplan: core 243.000 x 153.360 um, 568 rows of 4500 sites, 52.0% utilization
   worst slack max 17.9
   worst slack min -4.1
   [INFO GRT-9010] 17 gcell edges exceed the adjusted capacity by 17 tracks; all have free tracks.
   congestion: 14 congested gcells
   density: spine        162.9 x  86.2 um   7477.8 um2 of cells   53.3%   11 congested gcells
   instances: 100021

Against place-10 (the same netlist in the outline of release 1.0), the
congested gcells fell from 96 to 14, the spine from 62.6% to 53.3% and the
channels from 57 to 59% to 35 to 57%. WNS stayed near (+17.9 against
+18.8 ps). The layout was taken to GDS (0 router violations, WNS +19.5 ps
and hold +9.4 ps on extracted wires) and to the ECO, which changed no
instance.

The IR stage (``make ir``, ir-5) on this placement failed the block's
share of 1.6%:

::

   VDD      11.22    1.60     91.13    138.86 M1     u_window.g_bank\[2\].u_loop.u_ram.u_macro
   VSS      10.57    1.51    164.21     18.72 M1     u_window.g_bank\[13\].u_loop.u_ram.u_macro
   VDD  peak current M8         10.540 mA
   ir: FAIL, a rail drops 1.6% or more

Cause: the top's feed rows stand 50 um apart about the die's middle. On
the taller die they run at y = 27.3 and 30.4 um (VDD and VSS) and at 127.3
and 130.4 um, 8 to 11 um from the banks' middles at 19.0 and 138.7 um, so
the banks' far ends stand 28 um from their rows, against 21 um on
route-3. M8 carried the most current, as in ir-4. A shift of the lattice
along x by whole M9 pitches was worked out first: for every shift from
-4 to +4 pitches some bank stays 21 to 25 um from its nearest column of each
rail, so x gives nothing. The fix moved both macro rows inward (place-12).

A sign-off run on this layout (not recorded) passed lock, size, design,
structure, bench, placement, coverage, crossings, equivalence, grid and LVS
with the spare cells in; it was not used further.
