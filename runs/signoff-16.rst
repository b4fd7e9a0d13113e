signoff-16: the clean make signoff of the mended RTL
====================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
725f4bf into an empty build folder, with the default 8 threads for the
flows and 6 jobs for each sign-off run, starting at 15:54 and ending at
20:00 (14,684 s, the holds below included). The six flows reached GDS by
16:08 (route-6, grade-4 and lp-2 record them).

Two sign-off runs were killed by the kernel for lack of memory, each in
its main process at about 10 GB, and were run again in the same build with
``make signoff_base`` and ``make signoff_eco_m1``:

- The base's run was killed 188 s in, at 16:10, while a probe of the
  revision's idle power and the layout pictures ran beside the make. The
  make was held after its first step (``kill -STOP``), the base's run
  repeated from 16:51 to 17:33 beside the end of the ECO's run, a run of
  ``make ci_function`` and the hand-off views written early into a folder
  of their own, and the make then continued.
- The run of ``jerez_ogf_eco_m1`` was killed at 17:37 beside the run of
  ``jerez_ogf_m1`` and the changed revisions' own checks, with no other
  run beside them. A repeat beside the ``jerez_ogf_m1`` run was
  killed too, at 17:46. The make was held again after the equivalence
  proofs had started, and the run was repeated from 18:03 with the end of
  the ``jerez_ogf_m1`` run and the proofs beside it; it passed at 18:43,
  and the make went on with the grade and the low-power revision.

The sign-off runs of this RTL hold up to 12 GB in their main process
(release 1.4's ran two side by side with their own checks), so two side by
side with the own checks no longer fit in the machine's 47 GB. Every
verdict below comes from this build and commit, but two came from repeated
runs of the make's own targets rather than from the make's first attempt.

The results file (``build/ci/signoff_results.txt``), every one of its 42 own checks passing::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_m1: SIGNOFF PASS jerez_ogf_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco_m1: SIGNOFF PASS jerez_ogf_eco_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_8533: SIGNOFF PASS jerez_ogf_8533: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_lp: SIGNOFF PASS jerez_ogf_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check check_floorplan: PASS
    own check scan_sim: PASS
    own check reset_sim: PASS
    ...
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
    own check handoff: PASS

The base's sign-off run (repeated), check by check::

    PASS  equiv        6 of 6 items passed, 126 s
    PASS  bench        16 of 16 items passed, 195 s
    PASS  coverage     3 of 3 items passed, 279 s
    PASS  lvs          7 of 7 items passed, 329 s
    PASS  slack        42 of 42 items passed, 671 s
    PASS  rtl          7 of 7 items passed, 1564 s
    PASS  gatesim      24 of 24 items passed, 1940 s
    PASS  drc          3 of 3 items passed, 2077 s
    PASS  ir           2 of 2 items passed, 2251 s
    PASS  mutants      2 of 2 items passed, 2321 s
    SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack in ps, from the sign-off runs:

========================= ======================= ======================= =======================
Configuration             ``func`` setup SS/TT/FF ``func`` hold SS/TT/FF  ``shift`` setup SS/TT/FF
========================= ======================= ======================= =======================
``jerez_ogf``             +27.0 / +244.0 / +354.2 +20.6 / +13.9 / +10.0   +188.1 / +464.3 / +615.8
``jerez_ogf_eco``         +27.0 / +230.0 / +285.3 +20.6 / +13.9 / +10.0   +188.1 / +464.3 / +615.8
``jerez_ogf_m1``          +27.0 / +244.0 / +354.2 +20.6 / +13.9 / +10.0   +188.1 / +464.3 / +615.8
``jerez_ogf_eco_m1``      +27.0 / +230.0 / +285.3 +20.6 / +13.9 / +10.0   +188.1 / +464.3 / +615.8
``jerez_ogf_8533``        +17.5 / +207.0 / +303.8 +23.6 / +15.7 / +8.4    +241.9 / +493.8 / +634.8
``jerez_ogf_lp``          +22.1 / +235.6 / +347.9 +20.7 / +14.1 / +8.0    +298.0 / +533.4 / +657.9
========================= ======================= ======================= =======================

Port slack at SS from the hand-off views, one session a corner: the base
and ``jerez_ogf_m1`` read ``meas_*`` +235.9 ps at 450 ps, ``grid_in_*``
+279.8 ps and ``grid_out_*`` +341.5 ps at 400 ps; the ECO and
``jerez_ogf_eco_m1`` read ``meas_*`` +118.2 ps at 550 ps and ``grid_out_*``
+241.5 ps at 500 ps. APB in and out read +5121.3 and +5479.0 ps on the
released revisions and +5030.4 and +5476.3 ps through the changed
bridge's spare gates.

From the own checks' output::

    idle power: standard cells 1.286 mW, base 1.388 mW
    gate proof ogf_window_self: 352 s
    gate proof ogf_window_tail: 96 gates read as the enables of 192 registers
    gate proof ogf_window_tail: 395 s
    clock: clk  ss insertion delay 324.8 to 350.2 ps, mean 338.4 ps, register skew 25.3 ps
    snapshot: largest insertion delay change at ss +0.19 ps (meas_word_q\[7\]$_DFF_P_/CLK)
    slvt: PASS, SLVT 8.5% of standard cells, limit 35%
    ir: PASS, both rails under 1.6%
    manifest: 139 files of base, eco, m1, eco_m1, grade_8533, lp in build/handoff/MANIFEST.txt

The burst power of the low-power revision is 23.88 mW of cells against the
goal of 30.4 mW (155.7 mW in all), and its idle cells draw 1.286 mW
against the base's 1.388 mW. The grade closes at +17.5 ps of setup at
937.5 ps with 1.58% on VDD.

``--record`` rewrote ``runs/signoff.csv`` from the six runs. The mutant
check caught 27 of 30 mutants over the design and 17 of 20 in its control
logic (one more proved equivalent); the survivors are the six of
``tb/pending``. Coverage is 100% of 1,080 lines and 99.4% of 363
branches.
