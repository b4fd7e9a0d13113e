signoff-14: the low-power revision's first passing own sign-off
===============================================================

``make lp_signoff SIGNOFF_RECORD=--record`` on commit af63bcd, after the
threshold recovery of signoff-13's fix (7,765 cells swapped from SLVT to
LVT, setup at SS on the flow's extracted wires from +43.9 to +20.0 ps),
with the sign-off run at 6 jobs beside the own checks at 3 threads::

    PASS  slack        42 of 42 items passed, 762 s
    PASS  mutants      2 of 2 items passed
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=155.95 period_ns=1 setup_slack_ns=0.022107 hold_slack_ns=0.008866 ... cell_power_mw=24.118 die_aspect=1.5685
    SIGNOFF PASS jerez_ogf_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every own check passed: both gate proofs (``ogf_window_tail`` and
``ogf_window_self``), the idle check (1.309 mW against the base's 1.327 mW),
equivalence of the final netlist with the revision's RTL, the floorplan
check (a start of 48.41%), the scan shift through all 8 chains, both reset
runs, the SLVT share (3,865 cells, 4.4%), the clock report and the IR check.

=========================== ============= ============= =============
Slack (ps)                  SS            TT            FF
=========================== ============= ============= =============
``func`` setup              +22.1         +225.0        +336.4
``func`` hold               +21.7         +14.3         +8.9
``shift`` setup             +279.7        +517.9        +647.6
``shift`` hold              +21.7         +14.3         +8.9
=========================== ============= ============= =============

The worst setup path at SS runs from the table's read data into the lane
(``u_front.table_ram.table_macro/rd_out[26]`` to
``u_front.lane.across_high_p3[23]``), and the worst hold path at FF is a
scan link between two tail entries. IR drop reads 1.49% on VDD and 1.43% on
VSS against the block's share of 1.6%. The clock report gives ``clk`` an
insertion delay of 390.5 to 417.8 ps at SS (skew 27.3 ps) and 216.6 to
234.2 ps at FF (skew 17.6 ps) over all 19,301 registers, the 9,056 behind
the unit gates among them, and the port registers' skew at SS is 10.8 ps
(the bar is 50 ps).

Coverage of the revision's RTL is 100% of lines and 99.5% of branches
(374 of 376). The mutants are 26 of 30 caught (the bar 26) and 18 of 20 in
control logic. Five survivors are the released RTL's rows in
``tb/pending``; one is new to this draw, the window's clock gate held open,
and is analysed in its row.

The released configurations keep their layouts: with the placement's gate
move and the finishing stage's start point, the base's placement and final
DEF and the grade's rebuilt byte for byte from their routed and spare-cell
databases.
