signoff-2: make signoff on the changed RTL, stopped
===================================================

``make signoff`` ran from a clean checkout of commit 231d6bf, with the
target-following self-row window and the power grid of ir-4. The flow rebuilt
the block to GDS and the sign-off command ran; these checks passed before
the run was stopped:

::

   PASS  lock, size, design, structure, placement, bench, coverage,
         crossings, grid, equiv, lvs, parasitics, electrical, slack,
         corners, power
   ERROR ir           0 of 2 items passed, 2269 s
           error drop/VDD: power.sources: ['M9', 5.808, 19.718] lies on no wire of VDD
           error drop/VSS: power.sources: ['M9', 25.254, 22.843] lies on no wire of VSS

The feed points of the configuration lie on the grid of the frozen outline,
but the floorplan stage still sized the core from the netlist for 52%
starting utilization, so the larger netlist gave a die of 249.696 x
157.680 um (39,372 um2), over the frozen outline and its goal of 32,150 um2,
and the grid's straps moved. The run was stopped, since its layout was not
the block's. The floorplan stage now lays the frozen outline (512 rows of
4,096 sites), and the starting utilization there is 63.2% (place-10), listed
in ``tb/pending``.

Not checked in this run: drc, routing, macros, gatesim, clocks, sdc,
constrained, exceptions, goals, levels, faults, record and the project's own
checks. No figure of this run stands in the README.
