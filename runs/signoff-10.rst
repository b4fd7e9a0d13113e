signoff-10: the grade's first own sign-off
==========================================

``make grade_signoff`` on the layout of grade-2 (commit 84c9958, the build
folder of that session, rebuilt to GDS by the target first) ran the sign-off
command on ``signoff/jerez_ogf_8533.toml`` with 6 jobs beside the grade's own
checks with 3 threads.

It took 49 minutes and ended::

    SIGNOFF FAIL jerez_ogf_8533 (not signed off): 28 passed; failed: frozen, record; not applicable: antenna, rebuilt, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for jerez_ogf_8533: run once with --record, and commit it

The record item fails because this run was not made with ``--record``;
the first run with it writes the grade's row. Sign-off's checks in order::

    PASS  bench        16 of 16 items passed, 202 s
    PASS  coverage     3 of 3 items passed, 322 s
    PASS  equiv        6 of 6 items passed, 432 s
    FAIL  frozen       6 of 7 items passed, 446 s
            fail layer/M8: 2 changes: VDD (via7_8_544_1796_23_7_78_78 new at 10.36 46.13), VSS (via7_8_544_2000_26_7_78_78 new at 9.56 49.153)
    PASS  lvs          7 of 7 items passed, 759 s
    PASS  grid         7 of 7 items passed, 1075 s
    PASS  crossings    6 of 6 items passed, 1176 s
    PASS  electrical   13 of 13 items passed, 1494 s
    PASS  slack        42 of 42 items passed, 1501 s
    PASS  corners      11 of 11 items passed, 1502 s
    PASS  power        4 of 4 items passed, 1647 s
    PASS  gatesim      24 of 24 items passed, 1824 s
    PASS  rtl          7 of 7 items passed, 1893 s
    PASS  macros       11 of 11 items passed, 2036 s
    PASS  ir           2 of 2 items passed, 2260 s
    PASS  drc          3 of 3 items passed, 2375 s
    PASS  routing      6 of 6 items passed, 2684 s
    PASS  sdc          21 of 21 items passed, 2846 s
    PASS  mutants      2 of 2 items passed, 2922 s
    PASS  goals        7 of 7 items passed, 0 s

The grade's own checks all passed: ``grade_equiv`` (the final netlist
equals the grade's RTL, 36 s), ``grade_check`` (start 51.85%),
``grade_scan_sim`` (8 chains), ``grade_reset_sim``, ``grade_reset_sim_layout``
(5 of 6 runs, the listed miss ``reset_layout_clk_unknown`` as on every
revision), ``grade_slvt_share`` (12.1%), ``grade_clock_report`` and
``grade_ir`` (1.54% VDD, 1.43% VSS).

Timing, from sign-off's reports (worst of every group, ps):

====== ============================ ============================
Corner ``func`` setup / hold        ``shift`` setup / hold
====== ============================ ============================
SS     +17.3 / +23.3                +221.7 / +23.3
TT     +203.7 / +14.9               +477.4 / +14.9
FF     +300.1 / +8.9                +620.9 / +8.9
====== ============================ ============================

The worst ``func`` setup path at SS is
``u_front.lane.across_low_p3[15]`` to ``u_front.lane.angle_high_p4[21]``
(+17.3), the worst hold path at FF ``u_front.lane.angle_low_p4[9]`` to
``u_front.lane.angle_high_p4[0]`` (+8.9), and the worst ``shift`` setup
path the crossing from ``u_apb_bridge.hold_address[6]`` to
``u_regfile.access_data_q[2]`` against its 1 ns bound (+221.7). Sign-off's
IR drop is 10.8 mV (1.54%) on VDD and 10.2 mV (1.45%) on VSS, at
181.0 mW on the workload at TT (140.4 mW in the macros, with the scaled
ratings). Coverage of the grade's RTL is 100% of lines and 99.4% of
branches, and 90% of the mutants are caught in all and in control, with the
survivors of the released RTL (``mutant_frame_count_alias``,
``mutant_tangential_gain_low``, ``mutant_clear_order``) among them.

The frozen miss is analysed in grade-3. The grade stays outside ``make
signoff``, and the miss stands in ``tb/pending``.
