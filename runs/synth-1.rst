synth-1: first synthesis
========================

The RTL elaborated in full for the first time, and the synthesis script
built it for the 1.0 GHz clock of the layout constraints, with every
register kept under its name and polarity.

==================================== ============
Figure                               synth-1
==================================== ============
Cells, macros included               67,887
Registers                            14,284
Area (um2), Liberty                  14,413.8
Standard cell area (um2)             9,667
Of which SLVT cells                  3.1%
==================================== ============

The plan estimated about 9,000 um2 of standard cells including 6,600 hold
buffers (about 480 um2). The netlist alone has about 9,700 um2 before the scan
swap, and the swap adds a quarter to each flop's area (0.2916 to 0.3645 um2
for the x1 flop), so the core must be sized from the netlist, as the
floorplan script does, and not from the plan's estimate.

The instance count is well over the 50,000 that the plan aims at. At the
first placement (place-3) the layout held 77,322 instances, taps, tie cells
and repair buffers included. ``SPLAT_WEIGHT_BITS`` can take some of this
back, but the window's 9,000 flops and their loops are most of it.

The synthesis missed the clock by its own estimate, on a divide step in the
update unit's normalization (see place-6 for the paths). The log lines are in
the tools folder's log excerpts.
