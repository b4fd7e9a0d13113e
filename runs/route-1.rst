route-1: routing, fill and GDS of cts-1
========================================

Run
---

The routing and finishing stages ran on the clock tree of cts-1, on 6
threads, and the pictures were drawn from the final DEF::

    make route FLOW_BUILD=build/route/flow THREADS=6
    make finish FLOW_BUILD=build/route/flow THREADS=6
    make images_route FLOW_BUILD=build/route/flow

Routing took under a minute and finishing 22 s, the GDS merge included.
Signals are routed on M2 to M7 and clocks on M4 to M7, with M1 used only
inside the cells' pins. No wire lies on M8 or M9.

Global routing keeps 40% of M2 and 25% of M3 to M7 free. It converged in
nine rounds, with 58 gcell edges over the adjusted capacity by 59 tracks,
all of them with free tracks left, so no edge is over its real capacity.
After repair on the global routes (630 hold buffers and 2 repair buffers)
the changed nets were routed again. The kit's technology LEF states no
antenna rules, so the antenna check found nothing to repair.

First attempt
-------------

The first detailed route left 9 violations that no later round removed,
all at ``rdata_out[0]`` of banks 0, 4 and 6::

    violation type: Lef58SpacingEndOfLine
        srcs: net:_015630_ net:VSS
        bbox = (51.3390, 106.8080) - (51.3490, 106.8960) on Layer M4

That pin lies at the bottom of the bank, 24 nm beside the bank's own VSS
rail on M4. The router reached it with a via from M5 dropped into the pin,
whose M4 landing breaks the end-of-line spacing to the rail. On the other
banks it reached the same pin along M4 from outside the macro. Routing the
three nets again gave the same wires.

The routing stage now lays a strip of M5 blockage over the pin column of
each macro, kept 72 nm (the wide-metal spacing) from the M5 supply straps,
so that every macro pin is reached along M4. The second route ended with no
violation, and the router's own check of the whole layout found none.

Result
------

Timing at the end is on wires extracted from the detailed route, with 5%
OCV::

    route: ss clk latency over 14613 registers 289.1 to 317.5 ps, mean 300.9 ps, skew 28.4 ps
    route: ff clk latency over 14613 registers 163.8 to 181.3 ps, mean 169.2 ps, skew 17.5 ps
    route: 0 router violations

=============================== ============= ============= =============
Figure                          cts-1         Global route  Extracted
=============================== ============= ============= =============
Setup WNS at SS, clk (ps)       +18.4         +17.8         +20.5
Setup WNS at FF, clk (ps)       +311.4        +298.9        +299.6
Setup TNS (ps)                  0             0             0
Hold WNS at SS, clk (ps)        +23.9         +23.5         +23.9
Hold WNS at FF, clk (ps)        +10.0         +10.1         +9.4
Hold TNS (ps)                   0             0             0
Skew at the registers, SS (ps)  15.2          35.4          28.4
Skew at the registers, FF (ps)  17.4          22.1          17.5
Router violations               none          none          0 (9 first)
Instances, before fill          76,939        77,571        77,571
Design area (um2)               16,403        16,440        16,440
=============================== ============= ============= =============

The global-route column is after its repair. Before that repair, hold at FF
was +1.3 ps, below the 10 ps margin. Signal wiring is 539,219 um, most of it
on M3 and M4. In all the layout holds about 2,390 hold buffers, 1,298 of
them driving a macro input. On the extracted wires the banks are clocked
1.6 to 10.2 ps after their loop registers at both corners, and the table
11.1 ps after them at SS and 8.5 ps before them at FF.

The finishing stage fills the rows with 462,718 filler cells, writes
``6_final.odb``, ``6_final.def`` and the netlist ``6_final.v`` without the
fillers, and merges the kit's cell GDS into the DEF. The kit ships no GDS
for ``fakeregfile_128x64`` or ``fakeram7_256x32``, so both stay empty cells
in ``6_final.gds`` under their own names and places, to be filled by the
memory views at the top. The pictures are ``6_final.png`` (routed layout)
and ``6_final_clock.png`` (clock wires and buffers).

Not checked
-----------

- Sign-off was not run on this layout, and equivalence of ``6_final.v`` to
  the RTL was not checked.
- The floorplan check stops on the routed DEF, where it counts signal wires
  above M7 (``scripts/check_floorplan.tcl``, line 336). The router's wire
  table gives 0 um on M8 and M9.
- The router's checker warns that six pairs of abutting banks have pins or
  obstructions too near each other, which a DRC run on the GDS may flag.
- No decap cells were inserted, and static IR drop was not run again on the
  routed layout.
- Both corners read one SPEF, since the kit has one set of extraction
  rules.
