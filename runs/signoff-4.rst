signoff-4: both revisions of route-4, recorded, and the drop at the bank clock buffers
======================================================================================

Both revisions of route-4 were run through the sign-off command with
``--record``, side by side with 6 jobs each (4,654 s and 4,797 s)::

    signoff run signoff/jerez_ogf.toml --record --out build/signoff/rec-base -j 6
    signoff run signoff/jerez_ogf_eco.toml --record --out build/signoff/rec-eco -j 6

    SIGNOFF PASS jerez_ogf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS jerez_ogf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both pass against the specification's 2%, but the drop missed the block's
own share of 1.6%:

::

    ir pass drop/VDD 1.7484 % (at most 2), 12.2 mV at bank_clock_buffer_3 (117.558, 147.69)
    ir pass drop/VSS 1.6313 % (at most 2), 11.4 mV at bank_clock_buffer_4 (137.754, 147.42)

The IR check of ``make signoff`` read the placed design (ir-6, 1.48% and
1.40%), which has no clock tree. The two worst points are the clock buffers
of banks 3 and 4, which the tree stage puts beside each bank's clock pins.
Those pins sit 31.7 um up the 33.6 um macro in R0, so in the north row they
stood at its north end, 20 um from the feed row at 127.3 um. The project's
IR stage run on the clock tree stage of the same layout read the same
point::

    ir: VDD worst drop 12.08 mV (1.73%) at (117.6, 147.7) um, bank_clock_buffer_3

Fix: the north row is flipped north to south (R180 and MX), which puts
every bank's clock pins at the spine side of its row, 10 to 13 um from a
feed row (route-5), and ``make signoff`` now holds the design after the
clock tree to the share.

Timing and the rest, by the runs' figures (ps):

========================== =========================== ===========================
Figure                     Base                        ECO
========================== =========================== ===========================
Setup ``func`` SS/TT/FF    +15.3 / +220.2 / +325.0     +15.3 / +220.2 / +280.2
Hold ``func`` SS/TT/FF     +23.4 / +15.7 / +9.2        same
Setup ``shift`` SS/TT/FF   +202.0 / +466.4 / +610.5    same
Hold ``shift`` SS/TT/FF    +23.4 / +15.7 / +9.2        same
Power, TT (mW)             169.7 (131.8 macros)        169.7
Placed cells               98,623                      98,623
Utilization (sign-off)     54.4%                       54.4%
ECO cells changed                                      0 added, resized, moved or removed
========================== =========================== ===========================

Worst paths, from ``handoff/worst_paths.py`` on the base run's reports:

::

   func, SS, three worst setup paths:
       u_front.lane.beam_high_p5[1]$_DFF_P_ -> u_front.splat.share_p6[0][1][10]$_DFF_P_ (clk), slack +15.3 ps
         ps: launch clock 359.4, clock to output 61.5, 31 stages 851.7, largest 53.7 in FAx1_ASAP7_75t_L, arrival 1272.5, edge or bound 1000.0, capture clock 1321.3, uncertainty -30.0, pessimism +29.2, library check -32.8
       u_front.lane.beam_high_p5[1]$_DFF_P_ -> u_front.splat.share_p6[0][0][10]$_DFF_P_ (clk), slack +16.7 ps
         ps: launch clock 359.4, clock to output 59.0, 31 stages 853.2, largest 58.2 in OA211x2_ASAP7_75t_R, arrival 1271.6, edge or bound 1000.0, capture clock 1321.2, uncertainty -30.0, pessimism +29.2, library check -32.2
       u_front.lane.beam_high_p5[1]$_DFF_P_ -> u_front.splat.share_p6[0][2][10]$_DFF_P_ (clk), slack +16.8 ps
         ps: launch clock 359.4, clock to output 59.0, 32 stages 850.4, largest 65.1 in FAx1_ASAP7_75t_L, arrival 1268.9, edge or bound 1000.0, capture clock 1316.2, uncertainty -30.0, pessimism +29.2, library check -29.8
   func, FF, worst hold path:
       u_update.u_normalize.free_remainder_p16[0]$_DFF_P_ -> u_update.u_normalize.occupied_remainder_p16[2]$_DFF_P_ (clk), slack +9.2 ps
         ps: launch clock 185.9, clock to output 31.1, 0 stages 0.0, arrival 217.1, edge or bound 0.0, capture clock 212.6, uncertainty +8.0, pessimism -20.9, library check +8.1
   shift, SS, three worst setup paths:
       u_apb_bridge.hold_address[7]$_DFFE_PP_ -> u_regfile.det_min[7]$_DFFE_PP_ (path delay), slack +202.0 ps
         ps: launch clock 0.0, clock to output 99.2, 12 stages 663.5, largest 92.9 in BUFx3_ASAP7_75t_R, arrival 762.7, edge or bound 1000.0, library check -35.2
       u_apb_bridge.hold_address[7]$_DFFE_PP_ -> u_regfile.yaw[10]$_DFFE_PP_ (path delay), slack +206.7 ps
         ps: launch clock 0.0, clock to output 99.2, 12 stages 657.9, largest 92.9 in BUFx3_ASAP7_75t_R, arrival 757.4, edge or bound 1000.0, library check -36.0
       u_apb_bridge.hold_address[7]$_DFFE_PP_ -> u_regfile.det_min[5]$_DFFE_PP_ (path delay), slack +208.5 ps
         ps: launch clock 0.0, clock to output 99.2, 12 stages 656.7, largest 92.9 in BUFx3_ASAP7_75t_R, arrival 756.0, edge or bound 1000.0, library check -35.5
   shift, FF, worst hold path:
       u_update.u_normalize.free_remainder_p16[0]$_DFF_P_ -> u_update.u_normalize.occupied_remainder_p16[2]$_DFF_P_ (clk), slack +9.2 ps
         ps: launch clock 185.9, clock to output 31.1, 0 stages 0.0, arrival 217.1, edge or bound 0.0, capture clock 212.6, uncertainty +8.0, pessimism -20.9, library check +8.1

The worst setup paths at SS run from the lane's beam product into the
splat's share registers, about 31 stages of adders and majority gates,
whose capture clock arrives 38 to 43 ps before the launch clock, 29.2 ps
of it given back as common-path pessimism. In shift
mode the worst setup paths are the APB bridge's held address into the
register file, under the crossing's 1 ns bound. The worst hold path at FF
is a direct flop-to-flop hop in the update unit's normaliser.

The figures written to ``runs/signoff.csv`` by these runs were replaced by
those of signoff-5.
