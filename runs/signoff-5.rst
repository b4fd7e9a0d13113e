signoff-5: the clean make signoff of release 1.1, recorded
===========================================================

``make signoff SIGNOFF_RECORD=--record`` ran on a fresh clone of commit
bbb69f2 into an empty build folder, with the default 8 threads for the flow
and 6 jobs for each of the two sign-off runs side by side. It rebuilt both
revisions to GDS (route-5 and eco-3, each final DEF byte-identical to the
same commit's build outside the clean run), ran the sign-off command on
each with ``--record``, then every own check and the hand-off views. It
took 6,917 s and ended with exit status 0::

    SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The results file (``build/ci/signoff_results.txt``)::

    signoff jerez_ogf: SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff jerez_ogf_eco: SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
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
    own check handoff: PASS

The IR check now reads the clock tree stage (``4_1_cts``) and holds it to
the block's share of 1.6%. The figures that these runs wrote to
``runs/signoff.csv`` are committed after the run.

Figures
-------

============================== ============================== ==============================
Figure                         Base                           ECO
============================== ============================== ==============================
Setup ``func`` SS/TT/FF (ps)   +14.7 / +241.2 / +352.6        +14.7 / +193.3 / +258.8
Hold ``func`` SS/TT/FF (ps)    +20.1 / +14.8 / +8.2           +20.1 / +14.8 / +8.2
Setup ``shift`` SS/TT/FF (ps)  +234.1 / +492.3 / +635.0       +234.1 / +492.3 / +635.0
Hold ``shift`` SS/TT/FF (ps)   +20.1 / +14.8 / +8.2           +20.1 / +14.8 / +8.2
IR drop VDD, VSS (%)           1.51, 1.48                     1.51, 1.48
Power, TT (mW)                 169.8                          169.8
Placed cells                   98,130                         98,130
Utilization                    54.3%                          54.3%
Die (um2)                      38,997                         38,997
DRC, router violations         0, 0                           0, 0
============================== ============================== ==============================

IR drop in sign-off, base (the ECO's is the same)::

    drop/VDD 1.5123 % (at most 2), 10.6 mV at u_window.g_bank[4].u_loop.u_ram.u_macro (131.846, 132.12)
    drop/VSS 1.4784 % (at most 2), 10.3 mV at bank_clock_buffer_4 (138.24, 118.8)

Worst paths
-----------

From ``handoff/worst_paths.py`` on the base run's timer reports (the ECO's
are the same but for the port paths of eco-3):

::

   func, SS, three worst setup paths:
       u_front.lane.angle_high_p4[3]$_DFF_P_ -> u_front.lane.beam_low_p5[23]$_DFF_P_ (clk), slack +14.7 ps
         ps: launch clock 363.6, clock to output 49.7, 31 stages 853.4, largest 76.4 in FAx1_ASAP7_75t_L, arrival 1266.6, edge or bound 1000.0, capture clock 1317.5, uncertainty -30.0, pessimism +29.8, library check -36.0
       u_front.lane.angle_high_p4[3]$_DFF_P_ -> u_front.lane.beam_low_p5[21]$_DFF_P_ (clk), slack +16.3 ps
         ps: launch clock 363.6, clock to output 49.7, 30 stages 865.5, largest 76.4 in FAx1_ASAP7_75t_L, arrival 1278.9, edge or bound 1000.0, capture clock 1318.6, uncertainty -30.0, pessimism +29.8, library check -23.2
       u_front.lane.across_low_p3[16]$_DFF_P_ -> u_front.lane.angle_low_p4[25]$_DFF_P_ (clk), slack +18.3 ps
         ps: launch clock 362.5, clock to output 46.8, 30 stages 876.0, largest 50.9 in MAJx2_ASAP7_75t_R, arrival 1285.4, edge or bound 1000.0, capture clock 1317.6, uncertainty -30.0, pessimism +29.8, library check -13.7
   func, FF, worst hold path:
       u_window.g_bank[11].u_loop.merge_addend[32]$_DFF_P_ -> u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_ (clk), slack +8.2 ps
         ps: launch clock 188.2, clock to output 28.3, 0 stages 0.0, arrival 216.7, edge or bound 0.0, capture clock 213.9, uncertainty +8.0, pessimism -21.3, library check +7.8
   shift, SS, three worst setup paths:
       u_apb_bridge.hold_address[0]$_DFFE_PP_ -> u_regfile.access_data_q[3]$_DFFE_PP_ (path delay), slack +234.1 ps
         ps: launch clock 0.0, clock to output 103.1, 9 stages 632.8, largest 117.4 in HB1xp67_ASAP7_75t_R, arrival 741.2, edge or bound 1000.0, library check -24.8
       u_apb_bridge.hold_address[7]$_DFFE_PP_ -> u_regfile.access_data_q[1]$_DFFE_PP_ (path delay), slack +266.9 ps
         ps: launch clock 0.0, clock to output 97.4, 10 stages 603.0, largest 94.8 in AND4x1_ASAP7_75t_R, arrival 700.4, edge or bound 1000.0, library check -32.8
       u_apb_bridge.hold_address[0]$_DFFE_PP_ -> u_regfile.access_data_q[2]$_DFFE_PP_ (path delay), slack +275.7 ps
         ps: launch clock 0.0, clock to output 103.1, 9 stages 600.4, largest 117.4 in HB1xp67_ASAP7_75t_R, arrival 703.6, edge or bound 1000.0, library check -20.8
   shift, FF, worst hold path:
       u_window.g_bank[11].u_loop.merge_addend[32]$_DFF_P_ -> u_window.g_bank[11].u_loop.merge_addend[35]$_DFF_P_ (clk), slack +8.2 ps
         ps: launch clock 188.2, clock to output 28.3, 0 stages 0.0, arrival 216.7, edge or bound 0.0, capture clock 213.9, uncertainty +8.0, pessimism -21.3, library check +7.8
