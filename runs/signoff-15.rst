signoff-15: the clean make signoff of release 1.4
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
6994d1d into an empty build folder, alone on the machine, with the default
8 threads for the flows, 6 jobs for each sign-off run, 3 threads for the
own checks beside them, the changed layouts' two equivalence proofs next,
side by side, then the grade's and last the low-power revision's sign-off
run with their own checks. It took 11,667 s (3 h 14 min) and ended with
exit status 0; signoff-12, for the five configurations of release 1.3,
took 9,580 s. From the files' times (the run began at 03:09): the six
flows to GDS by 03:21, the base and ECO sign-off runs by 04:06, the
changed revisions' by 04:49, the grade's by 05:37, the low-power
revision's by 06:20 and the hand-off views by 06:23.

The results file (``build/ci/signoff_results.txt``)::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_m1: SIGNOFF PASS jerez_ogf_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco_m1: SIGNOFF PASS jerez_ogf_eco_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_8533: SIGNOFF PASS jerez_ogf_8533: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_lp: SIGNOFF PASS jerez_ogf_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check check_floorplan: PASS
    own check scan_sim: PASS
    own check reset_sim: PASS
    own check reset_sim_layout: PASS
    own check slvt_share: PASS
    own check clock_report: PASS
    own check clock_snapshot: PASS
    own check ir: PASS
    own check eco_equiv: PASS
    own check eco_clock: PASS
    own check m1_synth_equiv: PASS
    own check m1_scan_sim: PASS
    own check m1_reset_sim: PASS
    own check m1_clock: PASS
    own check m1_ir: PASS
    own check m1_slvt: PASS
    own check eco_m1_scan_sim: PASS
    own check eco_m1_reset_sim: PASS
    own check eco_m1_clock: PASS
    own check eco_m1_ir: PASS
    own check eco_m1_slvt: PASS
    own check m1_equiv: PASS
    own check eco_m1_equiv: PASS
    own check grade_equiv: PASS
    own check grade_check: PASS
    own check grade_scan_sim: PASS
    own check grade_reset_sim: PASS
    own check grade_reset_sim_layout: PASS
    own check grade_slvt_share: PASS
    own check grade_clock_report: PASS
    own check grade_ir: PASS
    own check lp_gate_proofs: PASS
    own check lp_idle: PASS
    own check lp_equiv: PASS
    own check lp_check: PASS
    own check lp_scan_sim: PASS
    own check lp_reset_sim: PASS
    own check lp_reset_sim_layout: PASS
    own check lp_slvt_share: PASS
    own check lp_clock_report: PASS
    own check lp_ir: PASS
    ...
    manifest: 139 files of base, eco, m1, eco_m1, grade_8533, lp in build/handoff/MANIFEST.txt
    own check handoff: PASS

The low-power revision's sign-off run, check by check (times from the
run's start)::

    PASS  slack        42 of 42 items passed, 1029 s
    PASS  power        4 of 4 items passed, 1972 s
    PASS  gatesim      24 of 24 items passed, 2190 s
    PASS  ir           2 of 2 items passed, 2399 s
    PASS  mutants      2 of 2 items passed, 2586 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS jerez_ogf_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its own checks, from the run's log::

    gate proof ogf_window_self: 32 gates read as the enables of 64 registers
    gate proof ogf_window_self: 2584 register bits matched by name
    gate proof ogf_window_self: PASS, every register and output equal to the ungated form
    gate proof ogf_window_self: 587 s
    gate proof ogf_window_tail: 104 gates read as the enables of 192 registers
    gate proof ogf_window_tail: 7106 register bits matched by name
    gate proof ogf_window_tail: PASS, every register and output equal to the ungated form
    gate proof ogf_window_tail: 1229 s
    idle power: standard cells 1.309 mW, base 1.327 mW
    slvt: SLVT   3865 cells   4.4%,    602.5 um2   4.2% of cell area,   9779 fill and tap
    clock: clk  ss insertion delay 390.5 to 417.8 ps, mean 402.9 ps, register skew 27.3 ps
    clock: clk  ff insertion delay 216.6 to 234.2 ps, mean 226.1 ps, register skew 17.6 ps

Same figures as before
----------------------

``--record`` rewrote ``runs/signoff.csv`` from the six runs, and the file
came out byte for byte as committed: every figure of the five released
configurations equals signoff-12's, and every figure of the low-power
revision equals signoff-14's, among them ``cell_power_mw`` 24.118 mW,
``power_mw`` 155.95 mW, ``setup_slack_ns`` 0.022107 and
``hold_slack_ns`` 0.008866. The sign-off reports' figures differ from
signoff-12's and signoff-14's only in ``rtl_simulation_s``, the bench's
run time; the check texts differ only in folder names and in the lock's
count of locked files (79 against 78, the revision's limits file).

The layouts are the same as well. The final DEF of the base, the ECO, both
changed revisions and the grade, and the placed DEF of the base and the
grade, are byte for byte those of signoff-12's build, and the
low-power revision's placed, recovered and final DEF are those of
signoff-14's. The sign-off reports' input hashes agree with those runs'
for every RTL file, netlist, DEF, constraint and design file; only the
GDS hashes differ, and in the revision's GDS, read record by record, the
differing records are the library's and the 305 structures' creation
dates alone. The hand-off views' timing summaries match signoff-12's for
the five released configurations line for line.

The low-power revision's slacks, from its sign-off run and hand-off
reports, therefore stand as in signoff-14:

=========================== ============= ============= =============
Slack (ps)                  SS            TT            FF
=========================== ============= ============= =============
``func`` setup              +22.1         +225.0        +336.4
``func`` hold               +21.7         +14.3         +8.9
``shift`` setup             +279.7        +517.9        +647.6
``shift`` hold              +21.7         +14.3         +8.9
=========================== ============= ============= =============

IR drop 1.49% on VDD and 1.43% on VSS, starting utilization 48.41%,
SLVT 4.4% of cells, and on the bench frame 66,579, row 1,044 and
measurement 20 cycles, 16 of 16 runs, coverage 100% of lines and 99.5% of
branches, mutants 26 of 30 and 18 of 20.

Release 1.4 is tagged ``v1.4`` on the commit that records this run. It
changes only the README, ``doc/`` and ``runs/`` from commit 6994d1d, so
every build input is that of this run.
