equiv-1: equivalence of the scan-stitched placement and the RTL
================================================================

``make equiv`` proves the netlist of the stage after the first global
placement and the scan stitch (``3_2_scan_stitch``) equal to the RTL. The
netlist is written from that stage's database with the 17 macros as black
boxes, which are compared at their pins, and without the tap cells. The RTL
ties ``scan_out`` to 0 and the netlist gates the last flop of each chain with
``test_mode``, so the scan outputs are taken off the reference and off a copy
of the netlist. ``scan_en`` and ``test_mode`` are held at 0. Both clocks are
named, and the rule against pulses on clocks and clears is off because
``clk`` and ``pclk`` are asynchronous. Any power-up state of the netlist
must act as some power-up state of the RTL, with no reset assumed. The
synthesis stages guide the search. The check runs in the resolved build
folder with its inputs one folder below, under a wall-clock budget. Only a
proof passes, and any other outcome fails the target. The tool's own lines
for these runs are in the tools folder's log excerpts, under equiv-1.

Runs
----

The RTL was changing while the first run started, so the flow was rebuilt
(``make place THREADS=4 RTL_DIR=...``) from a copy of ``rtl/`` taken at one
moment, and the reference was written from the same copy. The first three
runs had a budget of 900 s, which now stands at 600 s. The last row is the
CI step in a fresh clone of the committed tree.

==================================== ========================== ====== ==========
Netlist                              Result                     Exit   Wall time
==================================== ========================== ====== ==========
``3_2_scan_stitch``                  equivalent                 0      35 s
Same, ``_069142_`` changed from      no answer, target fails    2      773 s
``AND2x2`` to ``OR2x2``
Netlist and reference from RTL read  no answer, target fails    2      420 s
at different moments
``3_2_scan_stitch``, fresh clone     equivalent                 0      28 s
==================================== ========================== ====== ==========

The first two runs used 4 threads, the others 8. The proof compared 167
outputs and 2,379 macro pins, with 14,751 registers in the RTL and 14,704 in
the netlist, and took 1.4 GB. On the bad input the search found no relation
between the registers of the two designs, used up its share of the budget,
and gave no answer rather than a difference. A real fault can end that way in
this design, which is why the target passes only on a proof.

Unchecked
---------

- Glitches on clocks and resets, and the crossings between ``clk`` and
  ``pclk``, because the rule against pulses is off. The sign-off crossing
  check covers the crossings.
- Scan shift mode (``scan_en`` at 1) and the scan outputs. The scan shift
  simulation covers the chains.
- The reference has two unknown values, case defaults in the register file
  and the APB bridge. The netlist had to agree whatever value they hold,
  which is the stricter reading, and did.
- A fault that ends in a reported difference was not produced. A run that
  names the reset was not tried.
