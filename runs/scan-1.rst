scan-1: scan shift simulation of the placed netlist
===================================================

``make scan_sim`` traces every chain in the database of the placed stage
(``3_3_place``, after the scan stitch) and writes its netlist. The trace
starts at each ``scan_out`` bit, passes its ``test_mode`` gate, and follows QN
to SI from flop to flop until it reaches the chain's ``scan_in`` bit. It
counts the flops and every inversion on the way, the flops' own QN and any
inverters that placement repair put on the links. From that table the
testbench (``tests/scan/scan_tb.sv``) expects each chain's length and
polarity. Nothing in the testbench is typed in by hand.

The netlist runs on the kit's behavioral cell models with their timing
checks off. The kit has RVT models only, so the LVT and SLVT cells are
copies of the RVT modules under their own names, written outside the
checkout. The macros run on their own models in ``sim/``. Every flop starts
unknown. In shift mode (``test_mode`` and ``scan_en`` at 1) both clocks run
at 10 ns, with ``pclk`` 3 ns behind ``clk``, and the functional inputs are
held unknown. All eight chains shift at once. Each gets 48 pattern bits,
alternating with a marker (1110) at bits 16 to 19, followed by zeros. After
exactly the chain's length in rising edges, ``scan_out`` must give the
pattern bit by bit, inverted where the chain has an odd number of
inversions. An unknown value counts as a mismatch, so a chain longer than
traced shows its unknown start state in the window. Last, ``test_mode`` drops
to 0 and ``scan_out`` must read 0.

Results
-------

The placement was built with ``make place FLOW_BUILD=build/scan/flow
THREADS=4`` from the working tree at commit 3d4325a, and checked with ``make
scan_sim FLOW_BUILD=build/scan/flow THREADS=4``. The trace and the
simulation took about 4 s together.

===== ====== ====== =========== ========== ============ ==============
Chain Clock  Flops  Inversions  Arrives    Pattern bits Result
===== ====== ====== =========== ========== ============ ==============
0     clk    2,087  2,153       inverted   48 of 48     pass
1     clk    2,087  2,157       inverted   48 of 48     pass
2     clk    2,087  2,155       inverted   48 of 48     pass
3     clk    2,088  2,122       true       48 of 48     pass
4     clk    2,087  2,145       inverted   48 of 48     pass
5     clk    2,087  2,143       inverted   48 of 48     pass
6     clk    2,088  2,130       true       48 of 48     pass
7     pclk   86     86          true       48 of 48     pass
===== ====== ====== =========== ========== ============ ==============

The 14,697 chained flops and the four reset synchronizer flops make up
every flop of the netlist. The inversions beyond one a flop come from
inverter pairs on the links, always an even number, so each chain's polarity
is that of its length. ``scan_out`` read 0 with ``test_mode`` at 0.

Bad input
---------

``make -f tools/scan.mk broken FLOW_BUILD=build/scan/flow`` writes a copy of
the netlist in which flop 1,000 of chain 2
(``u_window.g_bank[2].u_loop.retire_data[22]``) is bypassed: the next flop's
SI is moved to the bypassed flop's SI net. The testbench keeps the table of
the unchanged database. Chain 2 fails and the others pass::

    scan: chain 2 bit 15 after 2102 edges: scan_out 1, expected 0
    scan: chain 2 bit 16 after 2103 edges: scan_out 1, expected 0
    scan: chain 2 bit 17 after 2104 edges: scan_out 1, expected 0
    scan: chain 2 bit 19 after 2106 edges: scan_out 0, expected 1
    scan: chain 2 FAIL, 44 of 48 pattern bits at scan_out after 2087 edges

Note that the alternating bits alone pass this fault. A chain one flop
shorter and of the other polarity gives the same alternating stream, so
only the marker shows the miss. That is why the marker is there.

Unchecked
---------

- The order of flops within a chain. Two flops swapped in a chain keep its
  length and polarity, so a flush can't see it. The capture path (scan
  enable at 0, one functional clock, shift out) is not simulated.
- Timing. The cell models run with their timing checks off and with zero
  delay, so hold on the shift paths rests on static timing of the shift
  mode alone.
- The routed netlist. The run is on the placement. Clock tree buffers and
  routing repair will change the links, so the check must be repeated on
  the final database.
- The reset synchronizer bypass in ``test_mode`` is not exercised here.
  ``rst_n`` and ``presetn`` stay at 1.
