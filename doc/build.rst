Jerez-OGF build targets
=======================
The Makefile builds every configuration from its own checkout and the
installed tools, each stage from the last stage's database. Build products
go to ``build/``, which is not in git; a link from ``build/`` to a larger
disk serves. The tools that run each step are named in ``tools/README.rst``.

The test command
----------------

``make ci`` runs three lanes side by side, five threads each, and fails if
any lane fails; each lane stops at its first failure.

- The base's lane runs the sign-off command's function checks (lock,
  design, bench, coverage and mutants), the flow through detailed
  placement, the equivalence check of the placed netlist, the early
  sign-off on the placed DEF and the floorplan and scan check.
- The grade's lane runs the bench on the patched RTL with the changed
  revisions' outcome, then the bench on the grade's RTL and the grade's
  flow, equivalence, early sign-off and floorplan check.
- The low-power revision's lane runs the same five steps for that
  revision.

Sign-off
--------

``make signoff`` rebuilds the six configurations to GDS, runs their
sign-off runs and every own check, and writes the hand-off views. It ends
with one line per sign-off run and per own check in
``build/ci/signoff_results.txt``, and fails if any of them is not PASS.
``SIGNOFF_RECORD=--record`` passes ``--record`` to each sign-off run.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - Does
   * - ``make synth`` ... ``make place``
     - synthesis, floorplan, scan swap, power grid, first placement, scan stitch, spare cells, placement, each from the last stage's database in ``build/flow``
   * - ``make check_floorplan``
     - floorplan and scan targets on the placed design
   * - ``make equiv``
     - placed netlist against the RTL
   * - ``make early``
     - ``signoff run --early`` on the placed DEF
   * - ``make cts``, ``make route``, ``make finish``
     - clock tree, routing, fill, final netlist and GDS
   * - ``make ir``
     - static IR drop with the top's feed points
   * - ``make scan_sim``, ``make reset_sim``
     - scan shift through every chain, four-state reset simulation
   * - ``make reset_sim_layout``
     - four-state reset simulation of the netlist that the scan simulation last traced
   * - ``make slvt_share``, ``make clock_report``, ``make clock_snapshot``, ``make clock_compare``
     - SLVT share, skew and insertion delay, the clock-tree snapshot and its compare
   * - ``make images``, ``make images_route``
     - layout, density, congestion and clock-tree pictures
   * - ``make eco``, ``make eco_equiv``, ``make eco_clock``
     - the ECO of the measurement bus on the final database, its equivalence check and its clock-tree comparison
   * - ``make m1_rtl``, ``make m1_synth``, ``make m1_synth_equiv``
     - the patched RTL of the APB bridge (DR-18), the base's synthesized netlist with the change's gates, and its proof against the patched RTL
   * - ``make m1``, ``make eco_m1``
     - the metal-only change on the base's and on the ECO's final database, in ``build/m1`` and ``build/eco_m1``
   * - ``make m1_equiv`` ... ``make m1_slvt``, ``make eco_m1_equiv`` ... ``make eco_m1_slvt``
     - each changed revision's equivalence with the patched RTL, scan shift, reset runs, clock tree against its start, IR drop and SLVT share
   * - ``make images_m1``
     - picture of the change's nets and spare cluster
   * - ``make grade``, ``make grade_signoff``, ``make grade_ir`` ... ``make grade_clock_report``, ``make grade_failing``, ``make grade_images``, ``make grade_handoff``
     - the LPDDR5X-8533 grade: its flow (each stage as ``make grade_STAGE``, with a threshold swap of the last failing paths on the routed database before the final views), its sign-off run with its own checks, each own check alone, failing endpoints by unit, its pictures and its hand-off views alone
   * - ``make lp``, ``make lp_signoff``, ``make lp_gate_proofs``, ``make lp_idle``, ``make lp_ir`` ... ``make lp_clock_report``, ``make lp_failing``, ``make lp_images``
     - the low-power revision: its flow (each stage as ``make lp_STAGE``, threshold recovery as ``make lp_recover``), its sign-off run with its own checks, the proofs of its gated units, its idle power against the base's, each own check alone, failing endpoints by unit and its pictures
   * - ``make power_burst``, ``make power_idle``, ``make power_split``, ``make load_rates``
     - power by group and unit of a sign-off run's layout on its activity, the same between frames, on any database and activity, and each register group's load rate on the workload
   * - ``make signoff``
     - the four revisions, the grade and the low-power revision rebuilt to GDS, the four revisions' sign-off runs two side by side, every own check (the changed layouts' equivalence proofs next, alone, 6 threads each), the grade's and then the low-power revision's sign-off run with its own checks, and the hand-off views
   * - ``make handoff``
     - GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF, SDC by mode, pin order and reports of the four revisions, the grade and the low-power revision, in ``build/handoff/``

The model and its cases: ``python3 model/test_model.py`` and
``python3 model/gen_cases.py``. The self-row window study and the column
probe: ``python3 model/window_study.py`` and
``python3 model/probe_column_clip.py`` (which fails at rows 10 and 20, a
listed miss).
