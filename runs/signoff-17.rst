signoff-17: sign-off of route-7's build
=======================================

The sign-off command ran on each of the six configurations of the build of
route-7, grade-5 and lp-3 (commit 35860b8's RTL and scripts at 4 threads),
with each make target's own sign-off run (``make signoff_base`` and the
others, 6 jobs), one or two side by side, from 22:17 to 02:50. This is not
the clean ``make signoff``: the build was not made from a fresh clone in
one make, and ``--record`` was not given. The base's, the ECO's and the
low-power revision's runs started with the bench of commit 35860b8; the others ran
after the back-to-back pairs of commit 0119e78 had joined the bench, and
the base's and the revision's bench, coverage and mutant checks were
repeated with it (``--only design,bench,coverage,mutants``). The grade's
first run was killed by the kernel for lack of memory at 23:20, beside the
ECO's run, the hand-off views, the layout pictures and two bench builds,
and ran again alone from 23:59.

Every check passes on all six but ``record``, which compares the figures
with ``runs/signoff.csv``. That file still holds signoff-16's, and the RTL
change moved four of them beyond their tolerance, for example on the base::

    FAIL  record       17 of 21 items passed, 0 s
            fail cell_area_um2: 15654, recorded as 15251 (within 305)
            fail synth_cells: 89484, recorded as 87347 (within 1.75e+03)
            fail timed_endpoints: 82320, recorded as 79980 (within 1.6e+03)
            fail wire_length_um: 7.7093e+05, recorded as 7.5172e+05 (within 1.5e+04)

A clean ``make signoff SIGNOFF_RECORD=--record`` renews the file.

==================== ============= ============= ============ ============== ============
Configuration        Checks        Setup SS      Hold FF      IR VDD / VSS   Power, TT
==================== ============= ============= ============ ============== ============
``jerez_ogf``        28 pass       +20.4 ps      +8.7 ps      1.51% / 1.46%  170.6 mW
``jerez_ogf_eco``    29 pass       +20.4 ps      +8.7 ps      1.51% / 1.46%  170.6 mW
``jerez_ogf_m1``     29 pass       +20.4 ps      +8.7 ps      1.51% / 1.46%  170.6 mW
``jerez_ogf_eco_m1`` 29 pass       +20.4 ps      +8.7 ps      1.51% / 1.46%  170.6 mW
``jerez_ogf_8533``   29 pass       +18.1 ps at   +7.8 ps      1.55% / 1.50%  182.2 mW
                                   937.5 ps
``jerez_ogf_lp``     29 pass       +19.6 ps      +8.4 ps      1.48% / 1.40%  157.5 mW
==================== ============= ============= ============ ============== ============

Each row fails ``record`` besides the checks that pass. The low-power
revision's standard cells draw 25.64 mW in burst (goal 30.4 mW), and its
idle check reads 1.288 mW against the base's 1.355 mW. With the new bench
the base covers every line and 99.4% of branches (the bridge's second cycle
of waiting and the reset synchronizer's test bypass are not reached), and
catches 27 of 30 mutants and 18 of 20 in control logic. The five survivors
are those of ``tb/pending``, one of them at a line moved by the mend. The
changed revisions' bridge leaves its refusal of a waiting transfer in
reset unreached (``apb_wait_ack_second_cycle``).

The own checks of ``make signoff`` ran beside the sign-off runs on the
same build, by its own targets (``own_checks_released``,
``own_checks_changed``, ``own_m1_equiv``, ``own_eco_m1_equiv``,
``grade_own_checks`` and ``lp_own_checks``). All 41 pass, among them the
floorplan checks (base 52.91%, grade 52.97% of the core at the start,
within 51% to 53%), the scan and four-state reset runs of every layout (5
of 6 reset runs and the listed miss on each layout's netlist), both gate
proofs, the idle check and the equivalence of every layout to its RTL. The
42nd, ``make handoff``, was not run: the hand-off views were written by
``make handoff_views`` into the same build, but the target that checks
the manifest, the pin order and the reports was not.

The 8-thread layouts of a clean run will differ from these in detail, so
every figure above is route-7's, grade-5's or lp-3's.
