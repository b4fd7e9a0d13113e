signoff-12: the clean make signoff of release 1.3
=================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
268a857 into an empty build folder, alone on the machine, with the default
8 threads for the flow, 6 jobs for each sign-off run, 3 threads for the own
checks beside them, the changed layouts' two equivalence proofs next, side
by side, with 6 threads each, and the grade's sign-off run with its own
checks last. It took 9,580 s and ended with exit status 0. From the
files' times: the five flows to GDS by 17:08 (the run began at 16:58), the
base and ECO sign-off runs by 17:57, the changed revisions' by 18:45, their
equivalence proofs by 18:50, the grade's sign-off run by 19:35 and the
hand-off views by 19:38.

The results file (``build/ci/signoff_results.txt``)::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_m1: SIGNOFF PASS jerez_ogf_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco_m1: SIGNOFF PASS jerez_ogf_eco_m1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_8533: SIGNOFF PASS jerez_ogf_8533: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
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
    make --no-print-directory FLOW_BUILD=build/grade_8533 RTL_DIR=build/rtl_8533 CLK_PERIOD_PS=937.5 MEAS_INPUT_PS=450 GRID_OUT_OUTPUT_PS=400 CORE_ROWS=568 CORE_SITES=4500 PDN_MACRO_M6_WIDTH=0.416 PDN_CORE_M5_WIDTH=0.216 PDN_CORE_M6_PITCH=2.7 PDN_CORE_M7_PITCH=10.8 finish
    make[2]: Nothing to be done for 'finish'.
    rm -rf build/handoff
    make --no-print-directory -j 4 handoff_views THREADS=2
    handoff: jerez_ogf func ss: worst setup slack     +5.9 ps, endpoint u_front.lane.beam_low_p5[23]$_DFF_P_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/base/jerez_ogf_func.sdc
    handoff: wrote build/handoff/base/jerez_ogf_ff.spef and build/handoff/base/jerez_ogf_ff.lib
    handoff: wrote build/handoff/base/jerez_ogf_tt.spef and build/handoff/base/jerez_ogf_tt.lib
    handoff: wrote build/handoff/base/jerez_ogf_ss.spef and build/handoff/base/jerez_ogf_ss.lib
    handoff: wrote build/handoff/base/jerez_ogf.v and build/handoff/base/jerez_ogf.lef
    handoff: jerez_ogf func tt: worst setup slack   +236.4 ps, endpoint u_front.lane.across_low_p3[22]$_DFF_P_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf func ff: worst setup slack   +349.2 ps, endpoint u_front.lane.across_low_p3[22]$_DFF_P_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: jerez_ogf shift ss: worst setup slack   +220.4 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/base/jerez_ogf_shift.sdc
    handoff: jerez_ogf shift tt: worst setup slack   +483.9 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf shift ff: worst setup slack   +629.6 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: jerez_ogf func ss: worst setup slack     +5.9 ps, endpoint u_front.lane.beam_low_p5[23]$_DFF_P_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/eco/jerez_ogf_func.sdc
    handoff: wrote build/handoff/eco/jerez_ogf_tt.spef and build/handoff/eco/jerez_ogf_tt.lib
    handoff: wrote build/handoff/eco/jerez_ogf_ss.spef and build/handoff/eco/jerez_ogf_ss.lib
    handoff: wrote build/handoff/eco/jerez_ogf.v and build/handoff/eco/jerez_ogf.lef
    handoff: wrote build/handoff/eco/jerez_ogf_ff.spef and build/handoff/eco/jerez_ogf_ff.lib
    handoff: jerez_ogf func tt: worst setup slack   +188.2 ps, endpoint meas_word_q[16]$_DFF_P_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf func ff: worst setup slack   +254.9 ps, endpoint meas_word_q[25]$_DFF_P_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: jerez_ogf shift ss: worst setup slack   +220.4 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/eco/jerez_ogf_shift.sdc
    handoff: jerez_ogf shift tt: worst setup slack   +483.9 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf shift ff: worst setup slack   +629.6 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: wrote build/handoff/m1/jerez_ogf_tt.spef and build/handoff/m1/jerez_ogf_tt.lib
    handoff: wrote build/handoff/m1/jerez_ogf_ss.spef and build/handoff/m1/jerez_ogf_ss.lib
    handoff: wrote build/handoff/m1/jerez_ogf.v and build/handoff/m1/jerez_ogf.lef
    handoff: jerez_ogf func ss: worst setup slack     +5.9 ps, endpoint u_front.lane.beam_low_p5[23]$_DFF_P_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/m1/jerez_ogf_func.sdc
    handoff: wrote build/handoff/m1/jerez_ogf_ff.spef and build/handoff/m1/jerez_ogf_ff.lib
    handoff: jerez_ogf func tt: worst setup slack   +236.4 ps, endpoint u_front.lane.across_low_p3[22]$_DFF_P_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf func ff: worst setup slack   +349.2 ps, endpoint u_front.lane.across_low_p3[22]$_DFF_P_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: jerez_ogf shift ss: worst setup slack   +219.2 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/m1/jerez_ogf_shift.sdc
    handoff: jerez_ogf shift tt: worst setup slack   +483.2 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf shift ff: worst setup slack   +629.2 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: wrote build/handoff/eco_m1/jerez_ogf_ss.spef and build/handoff/eco_m1/jerez_ogf_ss.lib
    handoff: wrote build/handoff/eco_m1/jerez_ogf.v and build/handoff/eco_m1/jerez_ogf.lef
    handoff: wrote build/handoff/eco_m1/jerez_ogf_tt.spef and build/handoff/eco_m1/jerez_ogf_tt.lib
    handoff: wrote build/handoff/eco_m1/jerez_ogf_ff.spef and build/handoff/eco_m1/jerez_ogf_ff.lib
    handoff: jerez_ogf func ss: worst setup slack     +5.9 ps, endpoint u_front.lane.beam_low_p5[23]$_DFF_P_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/eco_m1/jerez_ogf_func.sdc
    handoff: jerez_ogf func tt: worst setup slack   +188.2 ps, endpoint meas_word_q[16]$_DFF_P_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf func ff: worst setup slack   +254.6 ps, endpoint meas_word_q[25]$_DFF_P_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: jerez_ogf shift tt: worst setup slack   +483.2 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +15.1 ps, endpoint u_window.g_bank[8].u_loop.merge_addend[52]$_DFF_P_/SI
    handoff: jerez_ogf shift ss: worst setup slack   +219.2 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack    +20.8 ps, endpoint u_window.g_bank[9].u_loop.merge_base[63]$_DFF_P_/SI
    handoff: wrote build/handoff/eco_m1/jerez_ogf_shift.sdc
    handoff: jerez_ogf shift ff: worst setup slack   +629.2 ps, endpoint u_regfile.access_data_q[3]$_DFFE_PP_/D; worst hold  slack     +8.6 ps, endpoint u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_/SI
    handoff: wrote build/handoff/grade_8533/jerez_ogf_ss.spef and build/handoff/grade_8533/jerez_ogf_ss.lib
    handoff: wrote build/handoff/grade_8533/jerez_ogf.v and build/handoff/grade_8533/jerez_ogf.lef
    handoff: wrote build/handoff/grade_8533/jerez_ogf_tt.spef and build/handoff/grade_8533/jerez_ogf_tt.lib
    handoff: wrote build/handoff/grade_8533/jerez_ogf_ff.spef and build/handoff/grade_8533/jerez_ogf_ff.lib
    handoff: jerez_ogf func ss: worst setup slack    +13.0 ps, endpoint u_front.lane.beam_high_p5[19]$_DFF_P_/D; worst hold  slack    +22.7 ps, endpoint u_window.g_bank[5].u_loop.merge_addend[46]$_DFF_P_/SI
    handoff: wrote build/handoff/grade_8533/jerez_ogf_func.sdc
    handoff: jerez_ogf func tt: worst setup slack   +201.5 ps, endpoint u_front.lane.across_low_p3[25]$_DFF_P_/D; worst hold  slack    +15.5 ps, endpoint u_window.g_bank[5].u_loop.merge_addend[46]$_DFF_P_/SI
    handoff: jerez_ogf shift ss: worst setup slack   +200.0 ps, endpoint u_regfile.access_data_q[2]$_DFFE_PP_/D; worst hold  slack    +22.7 ps, endpoint u_window.g_bank[5].u_loop.merge_addend[46]$_DFF_P_/SI
    handoff: wrote build/handoff/grade_8533/jerez_ogf_shift.sdc
    handoff: jerez_ogf func ff: worst setup slack   +299.0 ps, endpoint u_front.lane.across_low_p3[25]$_DFF_P_/D; worst hold  slack     +8.5 ps, endpoint u_window.g_bank[11].u_loop.merge_base[13]$_DFF_P_/SI
    handoff: jerez_ogf shift tt: worst setup slack   +464.9 ps, endpoint u_regfile.access_data_q[2]$_DFFE_PP_/D; worst hold  slack    +15.5 ps, endpoint u_window.g_bank[5].u_loop.merge_addend[46]$_DFF_P_/SI
    handoff: jerez_ogf shift ff: worst setup slack   +611.6 ps, endpoint u_regfile.access_data_q[2]$_DFFE_PP_/D; worst hold  slack     +8.5 ps, endpoint u_window.g_bank[11].u_loop.merge_base[13]$_DFF_P_/SI
    signoff_excerpt: jerez_ogf PASS -> build/handoff/base/reports/signoff.txt
    worst_paths: 2 modes -> build/handoff/base/reports/worst_paths.txt
    signoff_excerpt: jerez_ogf_eco PASS -> build/handoff/eco/reports/signoff.txt
    worst_paths: 2 modes -> build/handoff/eco/reports/worst_paths.txt
    signoff_excerpt: jerez_ogf_m1 PASS -> build/handoff/m1/reports/signoff.txt
    worst_paths: 2 modes -> build/handoff/m1/reports/worst_paths.txt
    signoff_excerpt: jerez_ogf_eco_m1 PASS -> build/handoff/eco_m1/reports/signoff.txt
    worst_paths: 2 modes -> build/handoff/eco_m1/reports/worst_paths.txt
    signoff_excerpt: jerez_ogf_8533 PASS -> build/handoff/grade_8533/reports/signoff.txt
    worst_paths: 2 modes -> build/handoff/grade_8533/reports/worst_paths.txt
    python3 handoff/pin_order.py build/flow/6_final.def build/handoff/base/pin_order.tsv \
        --summary build/handoff/base/reports/buses.txt
    pin_order: 435 signal pins and 87 supply straps of build/flow/6_final.def in build/handoff/base/pin_order.tsv
    grid_out_tdata            128 pins  east   M4   y   53.676 to  102.444 um  pitch 0.384 um  bit order falling
    pclk                        1 pins  south  M5   x   12.540 to   12.540 um  pitch - um  single
    grid_in_tdata             128 pins  west   M4   y   53.676 to  102.444 um  pitch 0.384 um  bit order falling
    presetn                     1 pins  south  M5   x   12.924 to   12.924 um  pitch - um  single
    scan_in                     8 pins  south  M5   x   13.308 to  227.820 um  pitch 34.320,34.416,34.704,34.752,35.088,214.512 um  not in bit order
    scan_out                    8 pins  south  M5   x   13.692 to  228.204 um  pitch 34.032,34.320,34.704,34.752,35.088,214.512 um  not in bit order
    apb_psel                    1 pins  south  M5   x   14.076 to   14.076 um  pitch - um  single
    apb_penable                 1 pins  south  M5   x   14.460 to   14.460 um  pitch - um  single
    apb_pwrite                  1 pins  south  M5   x   14.844 to   14.844 um  pitch - um  single
    apb_paddr                  12 pins  south  M5   x   15.228 to   19.452 um  pitch 0.384 um  bit order rising
    apb_pwdata                 32 pins  south  M5   x   20.220 to   32.508 um  pitch 0.384,0.768 um  bit order rising
    apb_prdata                 32 pins  south  M5   x   32.892 to   44.796 um  pitch 0.384 um  bit order rising
    apb_pready                  1 pins  south  M5   x   45.180 to   45.180 um  pitch - um  single
    apb_pslverr                 1 pins  south  M5   x   45.564 to   45.564 um  pitch - um  single
    test_mode                   1 pins  south  M5   x  122.508 to  122.508 um  pitch - um  single
    scan_en                     1 pins  south  M5   x  122.892 to  122.892 um  pitch - um  single
    rst_n                       1 pins  south  M5   x  123.276 to  123.276 um  pitch - um  single
    clk                         1 pins  south  M5   x  123.660 to  123.660 um  pitch - um  single
    grid_out_tuser              4 pins  east   M4   y  102.828 to  103.980 um  pitch 0.384 um  bit order falling
    grid_in_tuser               4 pins  west   M4   y  102.828 to  103.980 um  pitch 0.384 um  bit order falling
    grid_out_tvalid             1 pins  east   M4   y  104.364 to  104.364 um  pitch - um  single
    grid_in_tvalid              1 pins  west   M4   y  104.364 to  104.364 um  pitch - um  single
    meas_tdata                 64 pins  west   M4   y  129.564 to  153.756 um  pitch 0.384 um  bit order falling
    meas_tuser                  1 pins  west   M4   y  154.140 to  154.140 um  pitch - um  single
    meas_tvalid                 1 pins  west   M4   y  154.524 to  154.524 um  pitch - um  single
    python3 handoff/pin_order.py build/eco/6_eco.def build/handoff/eco/pin_order.tsv \
        --summary build/handoff/eco/reports/buses.txt --base build/flow/6_final.def --moves 'meas_*' \
        > build/handoff/eco/reports/pin_comparison.txt || { cat build/handoff/eco/reports/pin_comparison.txt; exit 1; }
    grep -h "^clock:\|^snapshot:" build/flow/6_final_clock_snapshot.log > build/handoff/base/reports/clock_tree.txt
    grep -h "^snapshot:" build/eco/6_eco_clock.log > build/handoff/eco/reports/clock_comparison.txt
    grep -q "^snapshot: PASS" build/handoff/eco/reports/clock_comparison.txt
    for rev in m1 eco_m1; do \
        dir=$(case $rev in m1) echo build/m1;; eco_m1) echo build/eco_m1;; esac); \
        python3 handoff/pin_order.py $dir/6_m1.def build/handoff/$rev/pin_order.tsv \
            --summary build/handoff/$rev/reports/buses.txt || exit 1; \
        grep -h "^snapshot:" $dir/6_m1_clock.log > build/handoff/$rev/reports/clock_comparison.txt || exit 1; \
        grep -q "^snapshot: PASS" build/handoff/$rev/reports/clock_comparison.txt || exit 1; \
        grep -h "^metal:\|^derive:" $dir/6_m1.log $dir/derive_changed.log > build/handoff/$rev/reports/metal_change.txt || exit 1; \
        cp $dir/route_changes.txt build/handoff/$rev/reports/route_changes.txt || exit 1; \
    done
    pin_order: 435 signal pins and 87 supply straps of build/m1/6_m1.def in build/handoff/m1/pin_order.tsv
    grid_out_tdata            128 pins  east   M4   y   53.676 to  102.444 um  pitch 0.384 um  bit order falling
    pclk                        1 pins  south  M5   x   12.540 to   12.540 um  pitch - um  single
    grid_in_tdata             128 pins  west   M4   y   53.676 to  102.444 um  pitch 0.384 um  bit order falling
    presetn                     1 pins  south  M5   x   12.924 to   12.924 um  pitch - um  single
    scan_in                     8 pins  south  M5   x   13.308 to  227.820 um  pitch 34.320,34.416,34.704,34.752,35.088,214.512 um  not in bit order
    scan_out                    8 pins  south  M5   x   13.692 to  228.204 um  pitch 34.032,34.320,34.704,34.752,35.088,214.512 um  not in bit order
    apb_psel                    1 pins  south  M5   x   14.076 to   14.076 um  pitch - um  single
    apb_penable                 1 pins  south  M5   x   14.460 to   14.460 um  pitch - um  single
    apb_pwrite                  1 pins  south  M5   x   14.844 to   14.844 um  pitch - um  single
    apb_paddr                  12 pins  south  M5   x   15.228 to   19.452 um  pitch 0.384 um  bit order rising
    apb_pwdata                 32 pins  south  M5   x   20.220 to   32.508 um  pitch 0.384,0.768 um  bit order rising
    apb_prdata                 32 pins  south  M5   x   32.892 to   44.796 um  pitch 0.384 um  bit order rising
    apb_pready                  1 pins  south  M5   x   45.180 to   45.180 um  pitch - um  single
    apb_pslverr                 1 pins  south  M5   x   45.564 to   45.564 um  pitch - um  single
    test_mode                   1 pins  south  M5   x  122.508 to  122.508 um  pitch - um  single
    scan_en                     1 pins  south  M5   x  122.892 to  122.892 um  pitch - um  single
    rst_n                       1 pins  south  M5   x  123.276 to  123.276 um  pitch - um  single
    clk                         1 pins  south  M5   x  123.660 to  123.660 um  pitch - um  single
    grid_out_tuser              4 pins  east   M4   y  102.828 to  103.980 um  pitch 0.384 um  bit order falling
    grid_in_tuser               4 pins  west   M4   y  102.828 to  103.980 um  pitch 0.384 um  bit order falling
    grid_out_tvalid             1 pins  east   M4   y  104.364 to  104.364 um  pitch - um  single
    grid_in_tvalid              1 pins  west   M4   y  104.364 to  104.364 um  pitch - um  single
    meas_tdata                 64 pins  west   M4   y  129.564 to  153.756 um  pitch 0.384 um  bit order falling
    meas_tuser                  1 pins  west   M4   y  154.140 to  154.140 um  pitch - um  single
    meas_tvalid                 1 pins  west   M4   y  154.524 to  154.524 um  pitch - um  single
    pin_order: 435 signal pins and 87 supply straps of build/eco_m1/6_m1.def in build/handoff/eco_m1/pin_order.tsv
    meas_tvalid                 1 pins  north  M5   x    3.180 to    3.180 um  pitch - um  single
    grid_out_tdata            128 pins  east   M4   y   53.676 to  102.444 um  pitch 0.384 um  bit order falling
    pclk                        1 pins  south  M5   x   12.540 to   12.540 um  pitch - um  single
    grid_in_tdata             128 pins  west   M4   y   53.676 to  102.444 um  pitch 0.384 um  bit order falling
    meas_tuser                  1 pins  north  M5   x    3.564 to    3.564 um  pitch - um  single
    presetn                     1 pins  south  M5   x   12.924 to   12.924 um  pitch - um  single
    meas_tdata                 64 pins  north  M5   x    3.948 to   28.140 um  pitch 0.384 um  bit order rising
    scan_in                     8 pins  south  M5   x   13.308 to  227.820 um  pitch 34.320,34.416,34.704,34.752,35.088,214.512 um  not in bit order
    scan_out                    8 pins  south  M5   x   13.692 to  228.204 um  pitch 34.032,34.320,34.704,34.752,35.088,214.512 um  not in bit order
    apb_psel                    1 pins  south  M5   x   14.076 to   14.076 um  pitch - um  single
    apb_penable                 1 pins  south  M5   x   14.460 to   14.460 um  pitch - um  single
    apb_pwrite                  1 pins  south  M5   x   14.844 to   14.844 um  pitch - um  single
    apb_paddr                  12 pins  south  M5   x   15.228 to   19.452 um  pitch 0.384 um  bit order rising
    apb_pwdata                 32 pins  south  M5   x   20.220 to   32.508 um  pitch 0.384,0.768 um  bit order rising
    apb_prdata                 32 pins  south  M5   x   32.892 to   44.796 um  pitch 0.384 um  bit order rising
    apb_pready                  1 pins  south  M5   x   45.180 to   45.180 um  pitch - um  single
    apb_pslverr                 1 pins  south  M5   x   45.564 to   45.564 um  pitch - um  single
    test_mode                   1 pins  south  M5   x  122.508 to  122.508 um  pitch - um  single
    scan_en                     1 pins  south  M5   x  122.892 to  122.892 um  pitch - um  single
    rst_n                       1 pins  south  M5   x  123.276 to  123.276 um  pitch - um  single
    clk                         1 pins  south  M5   x  123.660 to  123.660 um  pitch - um  single
    grid_out_tuser              4 pins  east   M4   y  102.828 to  103.980 um  pitch 0.384 um  bit order falling
    grid_in_tuser               4 pins  west   M4   y  102.828 to  103.980 um  pitch 0.384 um  bit order falling
    grid_out_tvalid             1 pins  east   M4   y  104.364 to  104.364 um  pitch - um  single
    grid_in_tvalid              1 pins  west   M4   y  104.364 to  104.364 um  pitch - um  single
    python3 handoff/pin_order.py build/grade_8533/6_final.def build/handoff/grade_8533/pin_order.tsv --summary build/handoff/grade_8533/reports/buses.txt --base build/flow/6_final.def > build/handoff/grade_8533/reports/pin_comparison.txt || { cat build/handoff/grade_8533/reports/pin_comparison.txt; exit 1; }
    grep -h "^clock:" build/grade_8533/6_final_clock_report.log > build/handoff/grade_8533/reports/clock_tree.txt
    grep -q "^clock: PASS" build/handoff/grade_8533/reports/clock_tree.txt
    python3 handoff/manifest.py build/handoff
    manifest: 116 files of base, eco, m1, eco_m1, grade_8533 in build/handoff/MANIFEST.txt
    own check handoff: PASS

The figures that it wrote to ``runs/signoff.csv`` are the same, figure for
figure, as the committed ones: signoff-9's for the four revisions and
signoff-11's for the grade. The base's final DEF is the same as that of
signoff-9's build, and every DEF of the grade, from synthesis to the final
layout, the same as that of signoff-11's build.

The grade's sign-off checks in order::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 43 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 99 s
    PASS  design       14 of 14 items passed, 139 s
    PASS  placement    4 of 4 items passed, 157 s
    PASS  bench        16 of 16 items passed, 185 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  coverage     3 of 3 items passed, 291 s
    PASS  frozen       7 of 7 items passed, 338 s
    PASS  grid         7 of 7 items passed, 553 s
    PASS  lvs          7 of 7 items passed, 613 s
    PASS  parasitics   3 of 3 items passed, 784 s
    PASS  electrical   13 of 13 items passed, 784 s
    PASS  slack        42 of 42 items passed, 788 s
    PASS  corners      11 of 11 items passed, 788 s
    PASS  crossings    6 of 6 items passed, 1068 s
    PASS  macros       11 of 11 items passed, 1326 s
    PASS  power        4 of 4 items passed, 1573 s
    PASS  rtl          7 of 7 items passed, 1754 s
    PASS  exceptions   3 of 3 items passed, 2027 s
    PASS  constrained  19 of 19 items passed, 2028 s
    PASS  clocks       16 of 16 items passed, 2028 s
    PASS  sdc          21 of 21 items passed, 2028 s
    PASS  gatesim      24 of 24 items passed, 2144 s
    PASS  ir           2 of 2 items passed, 2221 s
    PASS  routing      6 of 6 items passed, 2455 s
    PASS  drc          3 of 3 items passed, 2487 s
    PASS  mutants      2 of 2 items passed, 2643 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared

The grade's frozen check reads 0 changes in each of its seven items
(ports, outline, pins, pin_order, layer/M8, layer/V8, layer/M9) against the
base's final DEF, and the hand-off's pin comparison "0 pins differ". The
own equivalence proofs: the grade's final netlist equals its RTL (25 s),
the changed layouts equal the patched RTL (324 s and 330 s), the ECO's
equals the frozen RTL (33 s). ``make handoff`` wrote 116 files of the five
configurations into ``build/handoff/MANIFEST.txt``.

Grade timing, from sign-off's reports (ps), as in signoff-11:

====== ============================ ============================
Corner ``func`` setup / hold        ``shift`` setup / hold
====== ============================ ============================
SS     +20.0 / +22.4                +223.0 / +22.4
TT     +204.3 / +15.2               +479.4 / +15.2
FF     +301.0 / +6.0                +621.5 / +6.0
====== ============================ ============================

Worst ``func`` setup path at SS: ``u_front.lane.beam_high_p5[4]`` to
``u_front.splat.share_p6[0][2][9]`` (+20.0). Worst hold path at FF:
``scan_in[1]`` to ``u_window.g_bank[8].u_loop.retire_data[13]`` (+6.0).
Worst ``shift`` setup path: ``u_apb_bridge.hold_address[5]`` to
``u_regfile.access_data_q[2]`` against the crossing's 1 ns bound (+223.0).
IR drop 1.56% (VDD, 10.9 mV) and 1.50% (VSS, 10.5 mV); power 180.9 mW at
TT on the workload, 140.4 mW of it in the macros.
