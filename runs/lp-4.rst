lp-4: the low-power revision on the window sized to the bound
=============================================================

The revision's RTL (commit c236a15 with the bridge patch and the
clock-gating patch of 248 window gates: 90,528 cells, 27,352 registers,
20,017.7 um2) was laid out on the base's new core, pins and feed points at
4 threads. The placement moved all 248 gates to the median of their
registers and starts at 46.68% of the core. Its trial global route has
860 congested gcells, against 25 for the base, and detailed routing left
no violation.

The clock-gating patch now gates 96 slots, 144 tail entries and the 8
last entries' words. ``make lp_gate_proofs`` proved both gated units equal
to their ungated form of ``jerez_ogf_m1``::

    gate proof ogf_window_tail: 152 gates read as the enables of 288 registers
    gate proof ogf_window_tail: PASS, every register and output equal to the ungated form
    gate proof ogf_window_tail: 1238 s
    gate proof ogf_window_self: 96 gates read as the enables of 192 registers
    gate proof ogf_window_self: PASS, every register and output equal to the ungated form
    gate proof ogf_window_self: 1980 s

With ``slot_valid[i]`` added to a slot's enable, the bench's assertions
fired (``self slot 0 of 32: gate open while the slot holds``), and with the
clear added to a tail entry's enable, 9 of 12 runs failed on them. An
enable that is wrong only at the gate's own pin fires no assertion, since
the assertions read the enable net; the proofs read the gate's pin.

The tree's repair left +15.1 ps at SS and +10.0 ps of hold, and routing
+19.7 ps and +6.4 ps on extracted wires. The threshold recovery then found
11,554 of the 12,460 SLVT logic cells with more than 20 ps of setup slack
and swapped 5,515 of them to LVT, after the loop that takes back every
swapped cell under the margin. The worst path still lost 0.3 ps, from 19.7
to 19.4 ps, and the stage stopped on its own check. Holding each cell also
to the slack of its drivers, and a guard of 2 ps on the margin, each left
it at 19.3 to 19.4 ps. The stage now ends by taking back the swapped cells
with the least slack at their own and their drivers' pins, a hundred at a
time, until the worst slack is back::

    recover: 12460 SLVT logic cells, 11554 with more than 20 ps of setup slack
    recover: 1815 cells moved from SLVT to LVT, 3700 taken back for the worst path
    recover: worst setup slack 19.7 ps before, 19.7 ps after

The cause of the 0.3 ps was not found. The worst path was not read before
and after the swaps, so which cells moved it is not known, and the
recovery now keeps a third of the cells that it swapped.
