route-7: the RTL with 13 tail entries laid out again
=====================================================

Commits 90abd3c (APB transfers set up during a reset of the ``clk`` domain)
and 35860b8 (the self-row window's fallbacks keep their mass, 13 tail
entries) change every configuration, so each was built again with the
scripts and settings of route-6, grade-4 and lp-2: the base (route-7), the
LPDDR5X-8533 grade (grade-5) and the low-power revision (lp-3) through the
whole flow, then the ECO revision on route-7 and the metal-only change of
the APB bridge on route-7 and on that ECO. The build ran on commit 35860b8's
RTL and scripts at 4 threads (``make finish eco m1 eco_m1``, ``make grade``
and ``make lp`` with ``THREADS=4``). A clean ``make signoff`` runs the flows
at the default 8 threads, so its layouts and figures will differ from these
in detail.

Base, routed and extracted::

   floorplan: core 243.000 x 153.360 um, 568 rows of 4500 sites, 52.9% utilization
   worst slack max 18.0       (placement)
   [INFO GRT-9010] 18 gcell edges exceed the adjusted capacity by 18 tracks; all have free tracks.
   cts: setup repair added 928 cells, hold repair 788
   route: 0 router violations
   worst slack max 16.8
   worst slack min 9.1
   route: ss clk latency over 19822 registers 343.9 to 360.3 ps, mean 350.5 ps, skew 16.4 ps
   instances: 106537

The thirteenth tail entry of each pair and the restored merge adder add 585
registers (20,006 against 19,421 in synthesis) and about 340 um2 of cells,
so every start rises by about 1% on the frozen outline. The floorplan check
still passes, the grade by a small margin::

   base:  starting utilization: 52.91% of the core at the start (19718 um2 ...); 51.0% to 53.0% wanted
   grade: starting utilization: 52.97% of the core at the start (19740 um2 ...); 51.0% to 53.0% wanted

The ECO on route-7 again changes no instance::

   eco: routed     meas     ss  setup  +116.5 ps  hold   +56.5 ps
   eco: routed     grid_out ss  setup  +238.3 ps  hold  +116.1 ps
   eco: 0 instances added, resized or moved, fillers apart, of the 1500 allowed

The metal-only change finds the bridge's state register and its spare
cluster on both new layouts and proves the changed next state
(``derive: PASS``), with the bridge's refusal in ``WAIT_ACK_LOW`` in the
old next state. It touches 16 nets and leaves no router violation on
them. The low-power revision has 144 window clock gates, and its threshold
recovery moved 4,931 cells from SLVT to LVT (25.2 ps worst setup slack
before, 20.0 ps after).

================= ========== ========== ========== ==========
Figure            route-6    route-7    grade-5    lp-3
================= ========== ========== ========== ==========
Starting util.    51.9%      52.9%      53.0%      49.2%
Setup WNS, placed +25.6      +18.0      +18.3      +21.2
Setup WNS, routed +21.1      +16.8      +13.0      +20.0
Hold WNS, routed  +10.3      +9.1       +7.8       +8.7
Router violations 0          0          0          0
Instances, routed 103,836    106,537    105,955    94,345
================= ========== ========== ========== ==========

The grade is timed at 937.5 ps, and lp-3's routed figure is after its
threshold recovery. route-6 is the build of signoff-16 at 8 threads. The
sign-off runs on this build are in signoff-17.
