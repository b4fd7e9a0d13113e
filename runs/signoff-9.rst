signoff-9: the clean make signoff of release 1.2
================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
fc90bd6 into an empty build folder, alone on the machine, with the default
8 threads for the flow, 6 jobs for each sign-off run, 3 threads for the own
checks beside them, and the changed layouts' two equivalence proofs last,
side by side, with 6 threads each. It took 5,726 s and ended with exit
status 0.

The results file (``build/ci/signoff_results.txt``)::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_m1: SIGNOFF PASS jerez_ogf_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco_m1: SIGNOFF PASS jerez_ogf_eco_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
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
    own check handoff: PASS

The equivalence tool's lines::

    equivalence: PASS, 6_eco equals the RTL (29 s)              eco_equiv, 3 threads, frozen RTL
    equivalence: PASS, 1_synth equals the RTL (239 s)           m1_synth_equiv, 3 threads, patched RTL
    equivalence: PASS, 6_m1 equals the RTL (308 s)              first of m1_equiv and eco_m1_equiv to end, 6 threads, patched RTL
    equivalence: PASS, 6_m1 equals the RTL (312 s)              second, 6 threads, patched RTL

The two reset runs on each final netlist pass but the listed
``reset_layout_clk_unknown`` ("5 of 6 runs pass, 1 fails as listed in
tb/pending, none fails unlisted"). ``runs/signoff.csv``, as this run wrote
it with ``--record``, is the same figure for figure as signoff-7's and
signoff-8's, so the README's figures stand as they were.

Frozen check of the changed revisions
-------------------------------------

Both changed revisions, against route-5's and eco-3's DEF, with no
exception (``jerez_ogf_m1`` 446 s, ``jerez_ogf_eco_m1`` 472 s)::

    PASS  frozen       15 of 15 items passed
    ports, clock_tree, placement, base_layers, outline, pins, pin_order: 0 changes each
    layer/M6, layer/M7, layer/M8, layer/M9, layer/V5, layer/V6, layer/V7, layer/V8: 0 changes each
    figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 16
    goal metal_only_changed_cells: 0 (at most 0)

Worst paths of the changed base
-------------------------------

From ``build/handoff/m1/reports/worst_paths.txt`` (sign-off's timer)::

    func, SS, worst setup:
        u_front.lane.angle_high_p4[3]$_DFF_P_ -> u_front.lane.beam_low_p5[23]$_DFF_P_ (clk), slack +14.7 ps
    func, FF, worst hold:
        u_window.g_bank[11].u_loop.merge_addend[32]$_DFF_P_ -> u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_ (clk), slack +8.2 ps
    shift, SS, worst setup:
        u_apb_bridge.hold_address[0]$_DFFE_PP_ -> u_regfile.access_data_q[3]$_DFFE_PP_ (path delay), slack +233.0 ps

``pclk`` through the spare gates, by the layout tool on each change's
extracted wires (the same on both)::

    metal: through the spare gates, ss setup +5154.1 ps, apb_paddr[3] -> u_apb_bridge.state_q[1]$_DFFE_PP_/D
    metal: through the spare gates, ss hold +136.7 ps, apb_penable -> u_apb_bridge.state_q[1]$_DFFE_PP_/D
    metal: through the spare gates, ff setup +5443.7 ps, apb_paddr[7] -> u_apb_bridge.state_q[1]$_DFFE_PP_/D
    metal: through the spare gates, ff hold +62.0 ps, apb_penable -> u_apb_bridge.state_q[1]$_DFFE_PP_/D

Clock comparison of each changed revision against its start::

    snapshot: largest insertion delay change at ss +0.11 ps (u_clk_reset_sync.first_q$_DFF_PN0_/CLK)
    snapshot: largest insertion delay change at ff +0.06 ps (u_clk_reset_sync.first_q$_DFF_PN0_/CLK)
    snapshot: PASS, 551 tree cells unchanged and 19422 sinks within 5.0 ps of the base

The hand-off sessions read APB setup at SS +5199.7 ps in and +5502.6 ps
out on the released revisions, and +5153.9 ps and +5502.5 ps on the
changed ones.
