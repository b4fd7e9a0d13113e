place-10: the changed RTL in the frozen outline
===============================================

The netlist of synth-5 (87,713 cells, 19,389 registers) was laid into the
frozen outline, die 225.504 x 142.560 um and core 221.184 x 138.240 um, with
the grid of ir-4, after signoff-2 found the floorplan stage still sizing the
core from the netlist.

::

   floorplan: cells 14381 um2 (scan twins), hold buffers 96 um2, macros 4845 um2
   floorplan: core 221.184 x 138.240 um, 512 rows of 4096 sites, 63.2% utilization
   worst slack max 18.8
   worst slack min -1.8
   Design area 19840 um^2 65% utilization.
   congestion: 96 congested gcells
   instances: 98682

The scan stitch stopped at first: the location order now ended the
``pclk`` chain on a synchronizer's first stage. The stitch swaps the last two
flops in that case, but the final check read the order before the swap;
the swapped order is now kept. The floorplan check passes with the outline
held to the frozen core and the placed utilization at 64.9%.

========================== ============ =============
Figure                     route-2      place-10
========================== ============ =============
Starting utilization       51.5%        63.2%
Placed utilization         53%          64.9%
Setup WNS, placed (ps)     +22.4        +18.8
Congested gcells           33           96
Instances, placed          75,096       98,682
========================== ============ =============

The clock tree, routing and finishing stages followed (route-3 in the
table): the router left no violation.

::

   worst slack max 19.1       (clock tree, estimated wires)
   worst slack min 10.0
   route: 0 router violations
   worst slack max 15.4       (routed, extracted)
   worst slack min 8.8
   Design area 20121 um^2 66% utilization.
   instances: 101866

The project's IR stage (``make ir``) on this placement, with the netlist's
own workload power (164.1 mW, 98,682 instances):

::

   VDD      10.76    1.54    120.65     19.10 M1     u_window.g_bank\[12\].u_loop.u_ram.u_macro
   VSS      11.02    1.57    149.01     18.72 M1     u_window.g_bank\[13\].u_loop.u_ram.u_macro

That is under the block's 1.6% share and the 2% limit. A trial of the same
grid on the larger die of signoff-2 had read 2.01% on VDD at bank 4, where
the grid no longer lay on the feed lattice.

Not run on this layout: the sign-off command, including its static IR
drop, the scan and reset simulations and the other own checks.
