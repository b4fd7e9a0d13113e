place-1: first placement
========================

The first pass through floorplan, scan swap, power grid, first placement,
scan stitch and timing-driven placement ran clean, and the floorplan and scan
check passed. Its worst path, though, was not a path of the design:

::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: scan_out[7] (output port clocked by pclk)
   scan_out[7] (output)                 -3000.0  526.8 -3526.8 (VIOLATED)

Cause
-----

The layout's constraints left ``test_mode`` and ``scan_en`` free of case
analysis, so that the layout would buffer ``scan_en`` and time the scan paths,
and gave both an input delay on ``clk``. The stitch gates each ``scan_out``
with ``test_mode``, so ``test_mode`` reached ``scan_out[7]``, an output on
``pclk``. That path fell under the 1,000 ps bound between the clocks, minus
the port's 4,000 ps output delay. Timing-driven placement weighted its nets
by this slack. Neither sign-off mode has the path, since both hold
``test_mode`` by case analysis.

Fix
---

The layout's constraints then declared no path from ``test_mode`` or
``scan_en`` timed, with a comment. Their nets were still buffered by repair,
and the scan paths from ``QN`` to ``SI`` were still timed. That left every
scan enable an unconstrained endpoint, which place-8 found and mended.

============================== ========== ==========
Figure                         place-1    place-2
============================== ========== ==========
WNS, all groups (ps)           -3,526.8   -762.9
WNS, ``clk`` (ps)              -941.8     -762.9
TNS (ps)                       -190,645.4 -158,014.2
============================== ========== ==========

The RTL also changed between the two runs (synth-1 to synth-2), so the
``clk`` figures are not a fair comparison of the fix.

The hold estimate of this run counted every buffer that hold repair added
(497), not only those at the macros, so the script was changed to follow each
macro input back through the new buffers, and to repeat the estimate with the
skew of a built tree (place-2).
