signoff-8: the clean make signoff of commit 8223b25
===================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
8223b25 into an empty build folder, alone on the machine, with the default
8 threads for the flow, 6 jobs for each sign-off run and 3 threads for the
own checks beside them. It took 6,654 s and ended with exit status 2.

The results file (``build/ci/signoff_results.txt``)::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_m1: SIGNOFF PASS jerez_ogf_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco_m1: SIGNOFF PASS jerez_ogf_eco_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    own check check_floorplan: PASS
    ...
    own check m1_synth_equiv: PASS
    own check m1_equiv: FAIL
    ...
    own check eco_m1_equiv: FAIL
    ...
    own check handoff: PASS

Every line not shown reads PASS (24 own checks in all). The two failures
are again the equivalence tool's proofs of the changed layouts against the
patched RTL, now guided by the stages of a new synthesis of the patched RTL
(commit c197525). With 3 threads, beside the two sign-off runs of the
changed revisions, the first ended at its 600 s budget without an answer::

    eqcheck: Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search reached the end of its wall budget; no-proof no relation between the registers was found; ...
    equivalence: FAIL, no answer within the budget (exit 2, 595 s)

equiv-5, which passed in 273 and 290 s, had 6 threads each. On the same
folder of the main build, the first proof with 6 threads passed in 616 s
while this run shared the machine (load about 24 on 15 cores), so the
time follows the threads and the load, not the inputs.

Change after this run: ``make signoff`` runs these two proofs last, side by
side with nothing else, with 6 threads each and a budget of 1,200 s
(``CHANGED_EQUIV_THREADS``, ``CHANGED_EQUIV_WALL``). Run that way on this
run's build folder, after it had ended, both passed (equiv-6)::

    equivalence: eqcheck in .../eco_m1/equiv, 6 threads, wall budget 1200 s
    equivalence: eqcheck in .../m1/equiv, 6 threads, wall budget 1200 s
    equivalence: PASS, 6_m1 equals the RTL (349 s)
    equivalence: PASS, 6_m1 equals the RTL (374 s)

Figures
-------

``runs/signoff.csv`` as this run wrote it with ``--record`` is the same,
figure for figure, as signoff-7's. The metal change's lines are the same
as signoff-7's (``pclk`` through the spare gates SS setup +5154.1 ps, hold
+136.7 ps; FF +5443.7 ps, +62.0 ps), the changed revisions' clock
comparisons read +0.11 ps at SS and +0.06 ps at FF with 551 tree cells
unchanged, the IR checks 1.50% VDD, and SLVT 6.5%.
