signoff-11: the grade's first passing own sign-off
==================================================

``make grade_signoff SIGNOFF_RECORD=--record`` on the layout of grade-3's
second grid, built from synthesis at the default 8 threads into an empty
grade folder (the same DEF at every stage as the 3-thread trial), ran the
sign-off command on ``signoff/jerez_ogf_8533.toml`` with 6 jobs beside the
grade's own checks with 3 threads. The tree was that of commit 99e614a
with the two rows of the grade's frozen and record misses taken out of
``tb/pending``, as the commit that records this run does.

It took 47 minutes and ended::

    SIGNOFF PASS jerez_ogf_8533: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run made with ``--record``: it wrote the
grade's 19 figures to ``runs/signoff.csv``. Sign-off's checks in order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 111 s
    PASS  placement    4 of 4 items passed, 138 s
    PASS  design       14 of 14 items passed, 141 s
    PASS  bench        16 of 16 items passed, 145 s
    PASS  equiv        6 of 6 items passed, 274 s
    PASS  coverage     3 of 3 items passed, 274 s
    PASS  frozen       7 of 7 items passed, 419 s
    PASS  lvs          7 of 7 items passed, 610 s
    PASS  parasitics   3 of 3 items passed, 1040 s
    PASS  electrical   13 of 13 items passed, 1041 s
    PASS  slack        42 of 42 items passed, 1049 s
    PASS  corners      11 of 11 items passed, 1050 s
    PASS  grid         7 of 7 items passed, 1191 s
    PASS  crossings    6 of 6 items passed, 1259 s
    PASS  rtl          7 of 7 items passed, 1528 s
    PASS  power        4 of 4 items passed, 1560 s
    PASS  macros       11 of 11 items passed, 1839 s
    PASS  ir           2 of 2 items passed, 2297 s
    PASS  gatesim      24 of 24 items passed, 2374 s
    PASS  exceptions   3 of 3 items passed, 2400 s
    PASS  constrained  19 of 19 items passed, 2400 s
    PASS  clocks       16 of 16 items passed, 2400 s
    PASS  sdc          21 of 21 items passed, 2400 s
    PASS  drc          3 of 3 items passed, 2569 s
    PASS  routing      6 of 6 items passed, 2786 s
    PASS  mutants      2 of 2 items passed, 2833 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The frozen check's items: ports, outline, pins, pin_order, layer/M8,
layer/V8 and layer/M9, each with 0 changes against the base's final DEF.

The grade's own checks all passed: ``grade_equiv`` (the final netlist
equals the grade's RTL, 27 s), ``grade_check`` (start 51.85%),
``grade_scan_sim`` (8 chains), ``grade_reset_sim``, ``grade_reset_sim_layout``
(5 of 6 runs, the listed miss ``reset_layout_clk_unknown`` as on every
revision), ``grade_slvt_share`` (11.1%), ``grade_clock_report`` (clk skew
25.2 ps at SS, 18.4 ps at FF) and ``grade_ir`` (1.55% VDD, 1.46% VSS, at
178.2 mW after the clock tree).

Timing, from sign-off's reports (worst of every group, ps):

====== ============================ ============================
Corner ``func`` setup / hold        ``shift`` setup / hold
====== ============================ ============================
SS     +20.0 / +22.4                +223.0 / +22.4
TT     +204.3 / +15.2               +479.4 / +15.2
FF     +301.0 / +6.0                +621.5 / +6.0
====== ============================ ============================

The worst ``func`` setup path at SS is
``u_front.lane.beam_high_p5[4]`` to ``u_front.splat.share_p6[0][2][9]``
(+20.0, 29 stages), the worst hold path at FF runs from ``scan_in[1]`` to
``u_window.g_bank[8].u_loop.retire_data[13]`` (+6.0, in both modes), and
the worst ``shift`` setup path is the crossing from
``u_apb_bridge.hold_address[5]`` to ``u_regfile.access_data_q[2]`` against
its 1 ns bound (+223.0). Sign-off's IR drop is 10.9 mV (1.56%) on VDD and
10.5 mV (1.50%) on VSS, at 180.9 mW on the workload at TT (140.4 mW in the
macros, with the scaled ratings). Sign-off counts 98,377 placed cells at
54.3% of the core and 87,342 synthesized cells. Coverage of the grade's RTL
is 100% of lines and 99.4% of branches, and 90% of the mutants are caught
in all (27 of 30) and in control (18 of 20).

The grade has now passed its own sign-off once, and joins ``make signoff``.
