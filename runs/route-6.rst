route-6: the mended RTL laid out again
======================================

The RTL mends of commits 59cab94 (APB transfers that meet a reset of the
``clk`` domain), df1ca70 (forwarding to the drain) and b449e3e (the
self-row window's drops) change every configuration, so each was built
again from its RTL with unchanged scripts and settings: the base
(route-6), the LPDDR5X-8533 grade (grade-4) and the low-power revision
(lp-2) through the whole flow, then the ECO revision on route-6 and the
metal-only change of the APB bridge on route-6 and on that ECO. Each flow
ran at 4 or 5 threads, three side by side, in about 10 minutes.

Synthesis of the base gives 86,158 cells with 19,320 registers (synth-5:
87,713 and 19,389). The drain's 64 gather registers, the settle counter's
five bits and the tail store's merge adder are gone, and the register
file's arming flip-flop is new. The low-power revision has 128 window
clock gates, eight fewer, since the tail store's last entry no longer
loads a merge.

Base, routed and extracted::

   worst slack max 23.0       (placement)
   [INFO GRT-9010] 13 gcell edges exceed the adjusted capacity by 13 tracks; all have free tracks.
   cts: setup repair added 620 cells, hold repair 1062
   route: repair on global routes added 1069 cells
   route: 0 router violations
   worst slack max 7.8
   worst slack min 9.5
   route: ss clk latency over 19232 registers 348.1 to 379.9 ps, mean 360.0 ps, skew 31.8 ps
   instances: 102713

The worst setup path is the lane's range term (``range_low_p3``), as in
route-5, and no path of the drain's new stage is among the worst: the
gather of the 16 banks and the tail merge now share one stage and meet it.
The ECO on route-6 again changes no instance::

   eco: routed     meas     ss  setup  +129.4 ps  hold   +53.7 ps
   eco: routed     grid_out ss  setup  +239.8 ps  hold  +108.4 ps
   eco: 0 instances added, resized or moved, fillers apart, of the 1500 allowed

The metal-only change finds the bridge's state register and its spare
cluster on the new layout by itself and proves the changed next state
(``derive: PASS``) on both the base and the ECO. Both gate proofs of the
low-power revision pass against the changed revisions' RTL
(``ogf_window_tail`` 96 gates, 7,105 bits, 538 s; ``ogf_window_self`` 32
gates, 2,584 bits, 461 s).

A first sign-off run of route-6 on its logic, layout, decks and timing
groups (``--only logic,layout,decks,timing``, 4 jobs) passed all 21
checks it ran, slack among them, in 2,204 s.

================= ========== ========== ========== ==========
Figure            route-5    route-6    grade-4    lp-2
================= ========== ========== ========== ==========
Setup WNS, placed +18.1      +23.0      +19.8      +19.6
Setup WNS, routed +5.9       +7.8       +12.0      +20.1
Hold WNS, routed  +8.6       +9.5       +7.9       +9.4
Router violations 0          0          0          0
Instances, routed 103,599    102,713    102,955    93,713
================= ========== ========== ========== ==========

The grade is timed at 937.5 ps, and lp-2's routed figure is after its
threshold recovery (4,192 cells from SLVT to LVT). Sign-off of every
configuration is signoff-16.
