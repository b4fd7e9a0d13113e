route-6: the mended RTL laid out again
======================================

The mends of the RTL (commits 59cab94 and 725f4bf for APB transfers that
meet a reset of the ``clk`` domain, df1ca70 for the forwarding to the
drain, b449e3e for the self-row window's drops) change every
configuration, so each was built again from its RTL with the scripts and
settings of route-5, grade-3 and lp-1: the base (route-6), the
LPDDR5X-8533 grade (grade-4) and the low-power revision (lp-2) through the
whole flow, then the ECO revision on route-6 and the metal-only change of
the APB bridge on route-6 and on that ECO. The figures below are those of
the build of signoff-16, a fresh clone of commit 725f4bf at the default 8
threads.

A first build of commit b449e3e, at 4 and 5 threads, sized the base's
core again for 52% from the smaller netlist and gave 560 rows of 4,516
sites (die 248.184 x 155.520 um). The grade and the low-power revision
keep the released core of 568 rows of 4,500 sites, and their frozen
outline, pins and mesh are checked against the base's final DEF, so that
core would have failed them, and the top's slot would have moved. The
flow now gives every configuration the released core (commit 36e3661),
where the base starts at 51.9%. That first build passed 21 sign-off checks
of the base's logic, layout, decks and timing, and the slack of the grade
and the revision, and the ECO and the metal-only change ran on it
unchanged. Its four-state reset run of the base's netlist failed with
both resets together from the unknown state (``STATUS`` read as
0000000X), which brought back the register file's settle time (725f4bf).

Base, routed and extracted::

   floorplan: core 243.000 x 153.360 um, 568 rows of 4500 sites, 51.9% utilization
   worst slack max 25.6       (placement)
   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   cts: setup repair added 68 cells, hold repair 1624
   route: 0 router violations
   worst slack max 21.1
   worst slack min 10.3
   route: ss clk latency over 19237 registers 324.8 to 350.2 ps, mean 338.4 ps, skew 25.3 ps
   instances: 103836

Synthesis gives 87,364 cells with 19,325 registers (synth-5: 87,713 and
19,389). The drain's 64 gather registers and the tail store's merge adder
are gone, and the register file's arming flip-flop is new. The low-power
revision has 128 window clock gates, eight fewer, since the tail store's
last entry no longer loads a merge. The worst setup paths are the lane's,
as in route-5, and none of the drain's new stage, where the gather of the
16 banks and the tail merge now share one cycle. The ECO on route-6 again
changes no instance::

   eco: routed     meas     ss  setup  +114.5 ps  hold   +78.0 ps
   eco: routed     grid_out ss  setup  +234.6 ps  hold   +98.4 ps
   eco: 0 instances added, resized or moved, fillers apart, of the 1500 allowed

The metal-only change finds the bridge's state register and its spare
cluster on the new layouts by itself and proves the changed next state
(``derive: PASS``) on both. The low-power revision's threshold recovery
moved 7,157 cells from SLVT to LVT (18.0 ps worst setup slack before,
18.3 ps after).

================= ========== ========== ========== ==========
Figure            route-5    route-6    grade-4    lp-2
================= ========== ========== ========== ==========
Starting util.    52.0%      51.9%      51.5%      48.3%
Setup WNS, placed +18.1      +25.6      +21.1      +19.3
Setup WNS, routed +5.9       +21.1      +14.0      +18.3
Hold WNS, routed  +8.6       +10.3      +8.6       +8.5
Router violations 0          0          0          0
Instances, routed 103,599    103,836    102,699    91,955
================= ========== ========== ========== ==========

The grade is timed at 937.5 ps, and lp-2's routed figure is after its
threshold recovery. Sign-off of every configuration is signoff-16.
