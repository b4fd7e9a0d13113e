reset-3: scan shift, four-state reset and the clock and SLVT scripts on route-4
===============================================================================

The project's own simulations and scripts ran on route-4's final database
(``6_final``), with the spare cells in the netlist.

``make scan_sim SCAN_STAGE=6_final`` traced and shifted every chain::

    scan: chain 0 PASS, 48 of 48 pattern bits at scan_out after 2757 edges
    ...
    scan: chain 7 PASS, 48 of 48 pattern bits at scan_out after 86 edges
    scan: PASS, 8 chains shift their traced length

``make reset_sim_layout`` ran the six reset runs on the same netlist::

    reset: both, unknown start: PASS, 690 clk and 66 pclk cycles checked, 2 STATUS reads
    reset: clk, unknown start: FAIL (exit 1), a listed miss (tb/pending reset_layout_clk_unknown)
    reset: pclk, unknown start: PASS, 490 clk and 55 pclk cycles checked, 2 STATUS reads
    reset: both, random start: PASS, 690 clk and 66 pclk cycles checked, 2 STATUS reads
    reset: clk, random start: PASS, 710 clk and 47 pclk cycles checked, 2 STATUS reads
    reset: pclk, random start: PASS, 490 clk and 55 pclk cycles checked, 2 STATUS reads
    reset: 5 of 6 runs pass, 1 fails as listed in tb/pending, none fails unlisted

The listed run fails as on route-3 (reset-2): STATUS reads ``0000000X``
after the later ``presetn``, outside the interface's power-up rule.

``make slvt_share``, ``make clock_report`` and ``make clock_snapshot`` on
the same database::

    slvt: SLVT   8809 cells   8.9%,   1105.1 um2   7.2% of cell area,  22821 fill and tap
    slvt: PASS, SLVT 8.9% of standard cells, limit 35%
    clock: clk  ss insertion delay 336.7 to 362.5 ps, mean 347.7 ps, register skew 25.8 ps
    clock: clk  ff insertion delay 191.0 to 207.7 ps, mean 197.2 ps, register skew 16.7 ps
    clock: pclk ss insertion delay 114.3 to 115.3 ps, mean 114.8 ps, register skew 1.0 ps
    clock: pclk ff insertion delay 57.5 to 58.4 ps, mean 58.0 ps, register skew 0.9 ps
    clock: PASS, every port register within 30.0 ps of its clock's mean at ss and ff
    snapshot: PASS, 521 tree cells and 19422 sinks

The failures of these checks on a bad input are shown in scan-1, reset-2
and own-1; they were not repeated here.
