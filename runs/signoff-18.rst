signoff-18: the clean make signoff of commit 35860b8's RTL
==========================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
f39c71e (the RTL of commit 35860b8 with unchanged scripts) into an empty
build folder, with the default 8 threads for the flows and 6 jobs for each
sign-off run, from 03:24 to 08:31 (about 18,400 s). Nothing else ran
beside it. The six flows reached GDS by 03:35, and the sign-off runs
followed one at a time, each beside its configuration's own checks; none
was killed or run again.

The final DEF of all six layouts (base, ECO, both metal-only changes,
grade and low-power revision) are the same, byte for byte, as those of
route-7, grade-5 and lp-3, which were built at 4 threads. Their GDS files
have the same length and differ only in the date fields of the library
and structure headers. The flow figures, layout pictures and hand-off port
slacks of those records therefore stand for this build as well, and the
sign-off figures below equal those of signoff-17 on the same layouts.

The results file (``build/ci/signoff_results.txt``), every one of its 42
own checks passing::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_m1: SIGNOFF PASS jerez_ogf_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco_m1: SIGNOFF PASS jerez_ogf_eco_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_8533: SIGNOFF PASS jerez_ogf_8533: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_lp: SIGNOFF PASS jerez_ogf_lp: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check check_floorplan: PASS
    ...
    own check lp_ir: PASS
    own check handoff: PASS

With ``--record`` the ``record`` check does not compare; each run wrote its
figures into ``runs/signoff.csv`` instead, which signoff-17's runs had
failed against. On the base the file moved as below.

=========================== ============ ============
Figure (base)               signoff-16   signoff-18
=========================== ============ ============
Synthesized cells           87,347       89,484
Cell area (um2)             15,251       15,654
Timed endpoints             79,980       82,320
Wire length (um)            751,722      770,933
Setup slack (ps)            +27.0        +20.4
Hold slack (ps)             +10.0        +8.7
Power on the workload (mW)  169.4        170.6
=========================== ============ ============

The base's sign-off run, check by check, in the order that they ended::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  placement    4 of 4 items passed, 127 s
    PASS  crossings    6 of 6 items passed, 143 s
    PASS  grid         7 of 7 items passed, 172 s
    PASS  equiv        6 of 6 items passed, 174 s
    PASS  bench        16 of 16 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 391 s
    PASS  slack        42 of 42 items passed, 892 s
    PASS  rtl          7 of 7 items passed, 1733 s
    PASS  routing      6 of 6 items passed, 2368 s
    PASS  power        4 of 4 items passed, 2398 s
    PASS  drc          3 of 3 items passed, 2481 s
    PASS  gatesim      24 of 24 items passed, 2496 s
    PASS  ir           2 of 2 items passed, 2631 s
    PASS  mutants      2 of 2 items passed, 2768 s
    ...
    SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutant check names five survivors, three of the 30 drawn from all
logic (``rtl/ogf_regfile.sv:314``, ``rtl/ogf_update_track.sv:91`` and
``rtl/ogf_window_clear.sv:15``) and two of the 20 from control logic
(``rtl/ogf_sequencer.sv:168`` and ``rtl/ogf_bank_loop.sv:154``), each a
row of ``tb/pending``, and its
``rtl`` check notes that 722 of 62,294 compare points rest on 20,000
random cycles rather than a proof, as in the earlier runs.

Slack in ps, and IR drop and power, from the sign-off runs:

==================== ======================= ====================== ======================== ============== =========
Configuration        ``func`` setup SS/TT/FF ``func`` hold SS/TT/FF ``shift`` setup SS/TT/FF IR drop, worst Power, TT
==================== ======================= ====================== ======================== ============== =========
``jerez_ogf``        +20.4 / +227.4 / +332.6 +26.3 / +15.8 / +8.7   +249.3 / +496.6 / +632.2 1.51%          170.6 mW
``jerez_ogf_eco``    +20.4 / +227.4 / +285.3 +26.3 / +15.8 / +8.7   +249.3 / +496.6 / +632.2 1.51%          170.6 mW
``jerez_ogf_m1``     +20.4 / +227.3 / +332.6 +26.3 / +15.8 / +8.7   +249.3 / +496.6 / +632.2 1.51%          170.6 mW
``jerez_ogf_eco_m1`` +20.4 / +227.3 / +285.3 +26.3 / +15.8 / +8.7   +249.3 / +496.6 / +632.2 1.51%          170.6 mW
``jerez_ogf_8533``   +18.1 / +210.6 / +309.6 +21.3 / +12.6 / +7.8   +249.3 / +498.7 / +637.0 1.55%          182.2 mW
``jerez_ogf_lp``     +19.6 / +232.2 / +339.2 +23.9 / +14.3 / +8.4   +201.1 / +471.6 / +618.6 1.48%          157.5 mW
==================== ======================= ====================== ======================== ============== =========

The grade's setup slack is at its 937.5 ps clock. The low-power
revision's cells draw 25.64 mW of its 157.5 mW in burst, and its idle
check reads 1.288 mW of cells against the base's 1.355 mW. Coverage is
100% of lines and 99.4% of branches on the base, and the mutant check
catches 27 of 30 mutants, 18 of 20 in control logic (the low-power
revision 26 of 30 and 18 of 20). Power and IR drop take the macros at
their Liberty power plus the specification's rating, so they are
estimates.

Not run here: the clean run repeats no bench or sign-off run with another
seed, and the ``record`` check, which compares with ``runs/signoff.csv``,
did not compare in this run because ``--record`` renews the file instead.
The next run without ``--record`` compares with these figures.
