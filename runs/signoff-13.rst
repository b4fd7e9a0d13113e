signoff-13: the low-power revision's first own sign-off
=======================================================

``make lp_signoff`` on lp-1's routed layout, without ``--record``, 51
minutes for the sign-off run at 6 jobs beside the own checks at 3 threads.

Sign-off passed 29 checks and failed only ``record``, because
``runs/signoff.csv`` had no row for the revision yet::

    PASS  slack        42 of 42 items passed, 873 s
    PASS  power        4 of 4 items passed, 1540 s
    PASS  mutants      2 of 2 items passed, 3068 s
    ERROR record       0 of 1 items passed, 0 s
    figures: ... power_mw=156.14 ... setup_slack_ns=0.048344 hold_slack_ns=0.008866 ... cell_power_mw=24.31
    SIGNOFF FAIL jerez_ogf_lp (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The standard cells drew 24.31 mW on the workload at TT, against the goal of
30.4 mW and the base's 37.94 mW. Setup slack was +48.3 ps at SS and hold
slack +8.9 ps at FF. Every own check of the run passed: both gate proofs
(1,299 and 652 s), equivalence of the final netlist, the floorplan check,
the scan shift, both reset runs, the SLVT share, the clock report and the
IR check.

Idle power above the base's
---------------------------

The idle check, added to the own checks after this run and run on the same
layout, failed::

    idle power: standard cells 1.419 mW, base 1.327 mW

Between frames the gated registers take no clock in either design, so the
difference lies elsewhere: SLVT leakage 0.198 mW against the base's 0.109
mW, and 0.026 mW more in the ungated part of the tree, whose leaves are
balanced to the later gated ones. The layout had 11,630 SLVT cells (13.3%)
against the base's 6,396 (6.5%): synthesis gave both about the same number
(15,577 and 16,776 instances), but the tree's and the routing's repair
swapped 4,918 and 6,445 cells to a faster threshold to win back the slack
that the later clock cost, where the base's swapped 113 and none.

Fix
---

A stage after routing, ``low_power/recover.tcl`` (``make lp_recover``),
swaps SLVT logic cells back to LVT wherever the setup slack at SS on the
extracted wires stays at least ``RECOVER_MARGIN_PS``, and swaps back every
cell whose paths fall under it. Clock tree cells and gates keep their
threshold. The variants share their footprint and pins, so no route
changes. On lp-1's routed database, timed with the idle activity of this
run:

=================== ========= ========= ========== =========== ==============
Margin              Cells     SLVT left Setup at   Idle SLVT   Idle standard
                    swapped             SS (flow)  leakage     cells
=================== ========= ========= ========== =========== ==============
none (signoff-13)   0         11,630    +43.9 ps   0.198 mW    1.419 mW
30 ps               7,102     4,528     +30.1 ps   0.086 mW    1.318 mW
20 ps               7,765     3,865     +20.0 ps   0.076 mW    1.309 mW
=================== ========= ========= ========== =========== ==============

The revision takes 20 ps, which sign-off reads about 4 ps better than the
flow (+48.3 ps against +43.9 ps here). Hold only gains from slower cells.
The idle figure then lies 0.018 mW under the base's, a small margin, since
the tree's 0.026 mW stays.
