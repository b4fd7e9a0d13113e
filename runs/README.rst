Runs
====

Each run that decided something has a record in this folder, named as in the
table. Timing is at SS 0.63 V 100 C for setup and FF for hold, on wires
estimated from the placement, with ideal clocks, 5% OCV and the setup
uncertainty of the specification, with the layout's port budgets of 550 ps
on ``meas_*`` and 500 ps on ``grid_out_*``. Hold is read before any hold
repair. Overflow counts the congested gcells that a trial global route reports,
with a quarter of each layer held back. Area is that of the standard cells
and macros. The clock tree and routing runs are timed as their own table
says.

Synthesis
---------

=========== ========= =========== ================ ===========================
Run         Cells     Registers   Area (um2)       Netlist used by
=========== ========= =========== ================ ===========================
synth-1     67,887    14,284      14,413.8         place-1
synth-2     64,127    14,228      14,149.1         place-2 to place-5
synth-3     65,225    14,228      14,320.1         place-6, place-7
synth-4     64,896    14,228      14,291.1         place-8
synth-5     87,713    19,389      17,715.0         place-10, route-3
grade-1     87,359    19,389      17,653.8         grade-1, grade-2
lp-1        72,269    19,389      16,371.0         lp-1
synth-6     87,364    19,325      17,673.0         route-6
grade-4     86,239    19,325      17,541.4         grade-4
lp-2        72,266    19,325      16,349.6         lp-2
synth-7     89,501    19,910      18,009.0         route-7
grade-5     88,381    19,910      18,031.3         grade-5
lp-3        73,651    19,910      16,628.7         lp-3
synth-8     120,777   27,352      22,560.9         route-8
grade-6     119,993   27,352      22,453.3         grade-6
lp-4        90,528    27,352      20,017.7         lp-4
=========== ========= =========== ================ ===========================

Cells include the 17 macros. Areas are those of the Liberty views, in which
the macros take 4,747 um2.

Placement
---------

======== ============= ========= =========== ========= ======== ===== =========== ==========
Run      Stage reached WNS (ps)  TNS (ps)    Hold (ps) Overflow DRC   Area (um2)  Instances
======== ============= ========= =========== ========= ======== ===== =========== ==========
place-1  placement     -3,526.8  -190,645.4  -15.0     none     none  16,170      not taken
place-2  placement     -762.9    -158,014.2  -18.0     none     none  15,973      not taken
place-3  placement     -755.5    -139,750.0  -9.8      97       none  15,996      77,322
place-4  placement     -760.3    -154,875.2  -10.7     129      none  15,985      77,305
place-5  placement     -754.8    -155,482.9  -10.6     163      none  16,017      77,830
place-6  placement     -350.5    -67,352.6   -11.2     50       none  16,165      78,266
place-7  placement     -353.9    -86,410.2   -10.8     32       none  16,161      78,389
place-8  placement     -406.0    -94,897.1   -8.4      65       none  16,135      77,448
place-9  placement     +17.0     0           -5.0      37       none  16,181      74,718
route-2  placement     +22.4     0           -4.5      33       none  16,223      75,096
ir-4     placement     +17.3     0           -4.4      47       none  16,218      74,924
place-10 placement     +18.8     0           -1.8      96       none  19,840      98,682
place-11 placement     +17.9     0           -4.1      14       none  19,929      100,021
place-12 placement     +19.4     0           -7.8      19       none  19,957      100,714
grade-1  placement     +19.3     0           -4.3      4        none  19,937      100,608
grade-2  placement     +19.6     0           -4.7      15       none  19,950      100,668
grade-3  placement     +16.7     0           -4.4      17       none  19,917      100,631
lp-1     placement     +19.3     0           -6.5      no trial none  18,538      84,203
route-6  placement     +25.6     0           -3.4      7        none  19,947      100,544
grade-4  placement     +21.1     0           -3.7      62       none  19,818      99,540
lp-2     placement     +19.3     0           -3.8      13       none  18,505      84,151
route-7  placement     +18.0     0           -3.9      18       none  20,341      103,135
grade-5  placement     +18.3     0           -4.4      113      none  20,375      102,209
lp-3     placement     +21.2     0           -3.2      13       none  18,867      85,828
route-8  placement     +21.0     0           -3.5      25       none  25,637      138,069
grade-6  placement     +16.2     0           -4.5      132      none  25,565      137,364
lp-4     placement     +21.0     0           -8.0      860      none  22,990      105,944
======== ============= ========= =========== ========= ======== ===== =========== ==========

The WNS of place-1 is that of a path from ``test_mode`` to ``scan_out[7]``
that only the layout's constraints had; its worst ``clk`` path missed by
941.8 ps. The route-2 row is the placement stage of that run, with every
port buffered. ir-4 rebuilt route-2 from the grid stage on with the grid of
ir-4. place-11 and place-12 lay synth-5 in the core sized again for 52%;
place-12, with the macro rows 6.48 um inside the core edges, is the
placement of route-4; route-5 also flips the north
row north to south. route-6, grade-4 and lp-2 lay out the mended RTL
with the scripts of route-5, grade-3 and lp-1, and route-7, grade-5 and
lp-3 the RTL with 13 tail entries with the same scripts, at 4 threads.
route-8, grade-6 and lp-4 lay out the window sized to the bound on the core
sized again for it, with the macro rows 72 rows inside the core edges and
the stronger grid.

grade-1 to grade-3 are the LPDDR5X-8533 grade, timed at 937.5 ps with the
base's budgets of 450 ps on ``meas_*`` and 400 ps on ``grid_out_*``.

Static IR drop
--------------

=========== ============ ============== ============== ================= =================================
Run         Placement    VDD worst (%)  VSS worst (%)  Sign-off (%)      Grid
=========== ============ ============== ============== ================= =================================
ir-1        place-8      4.66           3.69                             M8 and M9 on 21.6 um
ir-2        place-9 flow 1.09           1.21                             M8 and M9 on 50/7 um
ir-3        route-2      2.04           2.15           2.63, 2.41        as ir-2, at the workload's power
ir-4        ir-4 flow    1.52           1.56           1.56, 1.60        feed rows on the macro rows
ir-5        place-11     1.60           1.51                             as ir-4, on the 52% die
ir-6        place-12     1.48           1.40           1.75, 1.63        macro rows 6.48 um inside
ir-7        route-5 tree 1.50           1.44           1.51, 1.48        north row flipped
grade-1     tree         1.61           1.51                             as ir-7, at 937.5 ps
grade-2     tree         1.54           1.43           1.54, 1.45        core M6 and M7 at half pitch
grade-3     tree         1.56           1.49                             macro M6 0.544, core M6 half
grade-3     tree         1.55           1.46                             macro M6 0.416, core M6 half, core M5 0.216
=========== ============ ============== ============== ================= =================================

ir-1 and ir-2 read the placed design at SS 0.63 V with a default activity.
From ir-3 on, ``make ir`` reads it at TT 0.70 V on the workload's power, as
sign-off does, and the sign-off column gives sign-off's figures for the
routed design of the same grid (VDD, then VSS). Every run feeds each rail
only at the top's points on M9, 15 a rail on a 50 um lattice. The block's
share of the specification's 2% is 1.6%, which the IR check holds.
The grade's runs take the macro ratings scaled to 937.5 ps and its
workload at that period.

Clock tree and routing
----------------------

Timing is at SS for setup and FF for hold, after hold repair with a 10 ps
margin, with propagated clocks and the port budgets read again after the
tree: on estimated wires after the tree, and on extracted wires after
detailed routing. Overflow counts the gcell edges over the adjusted
capacity of the global route (all with free tracks), and DRC the
violations that the router leaves.

======== ============= ========= ========= ========= ======== ===== =========== ==========
Run      Stage reached WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2)  Instances
======== ============= ========= ========= ========= ======== ===== =========== ==========
cts-1    clock tree    +18.4     0         +10.0     none     none  16,403      76,939
route-1  GDS           +20.5     0         +9.4      58       0     16,440      77,571
route-2  GDS           +16.6     0         +7.7      62       0     16,443      78,079
ir-4     GDS           +17.2     0         +9.8      187      0     16,426      77,540
route-3  GDS           +15.4     0         +8.8      159      0     20,121      101,866
place-11 GDS           +19.5     0         +9.4      82       0     20,238      103,014
route-4  GDS           +8.2      0         +9.4      88       0     20,271      104,092
route-5  GDS           +5.9      0         +8.6      101      0     20,230      103,599
grade-1  GDS           +11.7     0         +8.9      14       0     20,173      104,125
grade-2  GDS           +12.9     0         +9.0      34       0     20,180      104,018
grade-3  GDS           +13.0     0         +9.9      49       0     20,127      103,846
lp-1     routing       +43.9     0         +9.0      48       0     19,327      93,001
lp-1     recovery      +20.0     0         +9.0      48       0     19,327      93,001
route-6  GDS           +21.1     0         +10.3     24       0     20,255      103,836
grade-4  GDS           +14.0     0         +8.6      132      0     20,099      102,699
lp-2     routing       +18.0     0         +8.5      44       0     19,194      91,955
lp-2     recovery      +18.3     0         +8.5      44       0     19,194      91,955
route-7  GDS           +16.8     0         +9.1      34       0     20,658      106,537
grade-5  GDS           +13.0     0         +7.8      238      0     20,731      105,955
lp-3     routing       +25.2     0         +8.7      24       0     19,615      94,345
lp-3     recovery      +20.0     0         +8.7      24       0     19,615      94,345
route-8  GDS           +17.5     0         +10.0     90       0     25,967      141,558
grade-6  GDS           +9.2      0         +9.1      309      0     26,016      141,827
lp-4     routing       +19.7     0         +6.4      4,566    0     24,288      121,730
lp-4     recovery      +19.7     0         +6.4      4,566    0     24,288      121,730
======== ============= ========= ========= ========= ======== ===== =========== ==========

Equivalence
-----------

=========== ================== ================ ========== ===================
Run         Netlist            Result           Wall time  Bad input
=========== ================== ================ ========== ===================
equiv-1     after scan stitch  equivalent       35 s       fails (no answer)
equiv-2     metal-3, both      equal to the     373 s,     not repeated
            changed layouts    patched RTL      356 s
equiv-3     base synthesis     equal to the     131 s      not repeated
            with the change    patched RTL
equiv-4     both changed       no answer        600 s      (signoff-7, hints
            layouts            (base's hints)   each       of the base)
equiv-5     both changed       equal to the     273 s,     not repeated
            layouts            patched RTL      290 s
equiv-6     both changed       no answer with   600 s;     not repeated
            layouts            3 threads beside 374 s,
                               sign-off; equal  349 s
                               with 6 threads
                               alone
equiv-7     both changed       equal to the     308 s,     not repeated
            layouts            patched RTL      312 s
                               (signoff-9)
=========== ================== ================ ========== ===================

ECO
---

Timing is sign-off's, on the ECO's extracted wires against the revised
budgets, at SS for setup and FF for hold. The changed instances are those
added, resized or moved against the base's final database, fill apart.

======== ============= ========= ========= ========= ======== ===== =========== ==========
Run      Stage reached WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2)  Changed
======== ============= ========= ========= ========= ======== ===== =========== ==========
eco-1    GDS           +23.7     0         +6.9      none     0     16,443      0
eco-2    GDS           +20.8     0         +8.7      none     0     15,133      0
eco-3    GDS           +14.7     0         +8.2      none     0     15,225      0
======== ============= ========= ========= ========= ======== ===== =========== ==========

Metal-only change
-----------------

The change of the APB bridge (DR-18) on route-5 and on eco-3. Layers are
those of the changed nets' old and new routes; timing is the layout tool's,
through the spare gates on the run's extracted wires.

======== ================== ============ =============== ================== ===========================
Run      Router top layer   Nets changed Other nets      Layers changed     ``pclk`` hold SS / FF (ps)
======== ================== ============ =============== ================== ===========================
metal-1  M5                 stopped      8,100 rerouted                     not reached
metal-2  M7                 14           0               M1 to M6, V1 to V5 +45.9 at FF
metal-3  M5, others hidden  14           0               M1 to M5, V1 to V4 +100.8 / +45.3
metal-4  as metal-3         16           0               M1 to M5, V1 to V4 +136.7 / +62.0
======== ================== ============ =============== ================== ===========================

Simulation
----------

=========== ============================ ======================== =====================
Run         Design                       Result                   Bad input
=========== ============================ ======================== =====================
scan-1      placement, scan stitched     8 chains pass            fails (link bypassed)
reset-1     RTL                          6 runs pass              fails (gate shut)
scan-2      route-3 final netlist        8 chains pass            not repeated
reset-2     route-3 final netlist        5 of 6 pass, 1 listed    listing checked both ways
scan-3      route-4 final netlist        8 chains pass            not repeated
reset-3     route-4 final netlist        5 of 6 pass, 1 listed    not repeated
scan-4      route-5 final netlist        8 chains pass            not repeated
reset-4     route-5 final netlist        5 of 6 pass, 1 listed    not repeated
bench-1     both bridge revisions, RTL   12 runs pass on each     bench-2
bench-2     released RTL, changed        ``cdc`` fails, 28 errors the bad input
            outcome
bench-3     mended RTL, base and         12 runs pass on each     RTL before the mends
            changed revisions                                     (844 errors in ``cdc``)
bench-4     RTL of 90abd3c and 35860b8,  ``reset_transfer`` and   RTL of 725f4bf (160 and
            both revisions               ``window`` pass          280 errors, 60 in
                                                                  ``window``)
bench-5     RTL of c236a15               16 runs pass; ``close``  RTL of 35860b8
                                         and ``bound`` in         (``FALLBACK_COUNT`` 34
                                         ``window``               and 24, expected 0)
=========== ============================ ======================== =====================

Sign-off
--------

=========== ============ ============================================ ==========
Run         Layout       Verdict                                      Commit
=========== ============ ============================================ ==========
signoff-1   route-2      FAIL: ir (2.63%), record                     see record
signoff-2   changed RTL  stopped at ir (die off the frozen outline)   231d6bf
signoff-3   route-3      SIGNOFF PASS base and ECO (record runs)      e0b3b73
signoff-4   route-4      SIGNOFF PASS base and ECO; IR over the share b6ae657
signoff-5   route-5      SIGNOFF PASS base and ECO, own checks pass   bbb69f2
signoff-6   metal-3, 4   FAIL: electrical (metal-3), equiv against a  9c0a85f
                         new synthesis; equiv passes against the
                         base synthesis with the change
signoff-7   route-5,     SIGNOFF PASS on all four; own checks pass    f039631
            eco-3,       but the two changed layouts' equivalence
            metal-4      (no answer with the base's hints)
signoff-8   as signoff-7 SIGNOFF PASS on all four; own checks pass    8223b25
                         but the two changed layouts' equivalence
                         (no answer with 3 threads beside sign-off)
signoff-9   as signoff-7 SIGNOFF PASS on all four; every own check     fc90bd6
                         passes (release 1.2)
signoff-10  grade-2      FAIL (grade): frozen, 2 new M7 to M8 vias;   84c9958
                         every other check and own check passes
signoff-11  grade-3      SIGNOFF PASS (grade, record run); every own  99e614a
                         check passes
signoff-12  as signoff-9 SIGNOFF PASS on all five; every own check     268a857
            and grade-3  passes (release 1.3)
signoff-13  lp-1         FAIL (low-power revision): record only; the  bcfd66a
                         idle check, run after, 1.419 against 1.327
                         mW
signoff-14  lp-1,        SIGNOFF PASS (low-power revision, record     af63bcd
            recovered    run); every own check passes
signoff-15  as in        SIGNOFF PASS on all six; every own check     6994d1d
            signoff-12   passes (release 1.4)
            and
            signoff-14
signoff-16  route-6,     SIGNOFF PASS on all six; every own check     725f4bf
            grade-4,     passes; two sign-off runs repeated in the
            lp-2         same build after being killed for lack of
                         memory
signoff-17  route-7,     record fails on all six, every other check   35860b8
            grade-5,     passes; 41 of 42 own checks pass, handoff
            lp-3         not run; not a clean make signoff
signoff-18  as           SIGNOFF PASS on all six; every own check     35860b8
            signoff-17   passes (clean make signoff, same DEF as
                         route-7, grade-5 and lp-3)
signoff-19  route-8,     base SIGNOFF PASS and its 10 own checks;     c236a15
            grade-6      grade SIGNOFF PASS, own checks not run;
                         ECO killed for lack of memory, then stopped;
                         m1, eco_m1 and lp not run; not a clean make
                         signoff
=========== ============ ============================================ ==========

Records
-------

- ``power-1.rst``: the base's power by group and unit, in burst and idle,
  the register groups' load rates, and the groups chosen for clock gates.
- ``lp-1.rst``: the low-power revision's first layout, judged after the
  clock tree: cells, the tree below the new gates and power by group.
- ``gate-1.rst``: the proofs of the gated units against their ungated form,
  and the assertions and proofs on a wrong enable.
- ``signoff-13.rst``: the revision's first own sign-off, and its idle power
  above the base's, fixed by threshold recovery after routing.
- ``signoff-14.rst``: the revision's first passing own sign-off, with
  ``--record``.
- ``power-2.rst``: the revision against the base in burst, idle and
  average, by group.
- ``grade-1.rst``: the LPDDR5X-8533 grade at 937.5 ps on the base's
  floorplan: failing endpoints by unit, timing closed by the flow's own
  repair, and the IR check over the share.
- ``grade-2.rst``: the grid below M8 strengthened for the grade, with the
  candidates judged after the clock tree.
- ``check-2.rst``: the grade's floorplan check failing on a start outside
  51% to 53%.
- ``signoff-10.rst``: the grade's first own sign-off, failing only the
  frozen M8 layer.
- ``grade-3.rst``: grids that keep the base's M7 to M8 vias, judged after
  the clock tree, and the one chosen, placed and routed.
- ``signoff-11.rst``: the grade's first passing own sign-off, with
  ``--record``.
- ``signoff-16.rst``: the clean ``make signoff`` of the mended RTL (commit
  725f4bf): six SIGNOFF PASS and every own check passing, two sign-off runs
  repeated after the kernel killed them for lack of memory.
- ``window-2.rst``: the self-row window study on a fine sweep, exact from
  row 14 on, with the lowest speed with a fallback by row and yaw.
- ``route-6.rst``: the mended RTL laid out again on the released outline,
  base (route-6), grade (grade-4) and low-power revision (lp-2), the ECO
  and the metal-only change on them, and a first build whose resized core
  and four-state reset run were corrected.
- ``bench-3.rst``: the bench's tests of the three mends, failing on the RTL
  before them and passing after.
- ``window-3.rst``: the self-row window study with 13 tail entries, exact
  from row 13 on, and what the bound of releases 1.0 to 1.4 would take.
- ``route-7.rst``: the RTL of commit 35860b8 laid out again, base
  (route-7), grade (grade-5) and low-power revision (lp-3), with the ECO and
  the metal-only change on them.
- ``bench-4.rst``: the bench's tests of the second mends, failing on the RTL
  of commit 725f4bf and passing after.
- ``signoff-17.rst``: the sign-off runs and own checks of route-7's build.
- ``window-4.rst``: the self-row window sized to the bound, with the count
  of pending sums that set its sizes and the study on it.
- ``bench-5.rst``: the tests of the bound, failing on the RTL of commit
  35860b8 and passing after.
- ``route-8.rst``: the window sized to the bound laid out on its own
  outline, with the macro rows and the grid below M8 set for the IR drop.
- ``grade-6.rst``: the grade on that outline, and the threshold swap stage.
- ``lp-4.rst``: the low-power revision on that outline, and the recovery's
  last step.
- ``signoff-19.rst``: the sign-off runs of route-8's build: the base signed
  off on its own, the grade's run, and what was not run.
- ``signoff-18.rst``: the clean ``make signoff`` of commit 35860b8's RTL:
  six SIGNOFF PASS and every own check passing, on layouts equal to those
  of route-7, grade-5 and lp-3.
- ``signoff-15.rst``: the clean ``make signoff`` of release 1.4 (commit
  6994d1d): six SIGNOFF PASS and every own check passing in 11,667 s, with
  every figure and layout equal to signoff-12's and signoff-14's.
- ``signoff-12.rst``: the clean ``make signoff`` of release 1.3 (commit
  268a857): five SIGNOFF PASS and every own check passing, with the grade's
  check lines and worst paths.
- ``signoff-9.rst``: the clean ``make signoff`` of release 1.2 (commit
  fc90bd6): four SIGNOFF PASS and every own check passing, with the frozen
  check's lines and the worst paths.
- ``signoff-8.rst``: the clean ``make signoff`` of commit 8223b25: four
  SIGNOFF PASS, the two equivalence proofs of the changed layouts again
  without an answer with 3 threads, and both passing with 6 threads each
  once run alone (equiv-6), as ``make signoff`` now runs them.
- ``signoff-7.rst``: the clean ``make signoff`` of the four revisions, with
  ``--record``: four SIGNOFF PASS, and the two equivalence proofs of the
  changed layouts without an answer, fixed in c197525 (equiv-5).
- ``signoff-6.rst``: sign-off of the changed revisions while they were
  made: the unbuffered ``apb_penable``, and the equivalence left undecided
  against a new synthesis of the patched RTL.
- ``metal-4.rst``: ``apb_penable`` through the spare buffer of the cluster
  by its pin.
- ``metal-1.rst``, ``metal-2.rst``, ``metal-3.rst``: the metal-only change
  of the APB bridge, the router's top layer lowered (8,100 nets rerouted),
  the base's top layer (M6 taken for three jogs), and every other net hidden
  from the router (M1 to M5 on both databases).
- ``bench-1.rst``, ``bench-2.rst``: the DR-18 cases on both bridge
  revisions, their measured lengths, and the changed outcome failing on the
  released RTL.

- ``signoff-5.rst``: the clean ``make signoff`` of release 1.1 on route-5,
  with ``--record``: both revisions, their worst paths and every own check.
- ``signoff-4.rst``: both revisions of route-4, recorded, and the drop over
  the block's share at the north row's bank clock buffers.
- ``route-5.rst``: the north macro row flipped north to south, and the IR
  stage on the clock tree stage (ir-7).
- ``route-4.rst``: clock tree, routing and finishing on the 52% outline.
- ``reset-3.rst``: scan shift, four-state reset and the clock and SLVT
  scripts on route-4.
- ``place-12.rst``: the macro rows set 6.48 um inside the core edges, which
  brought the feed rows onto the banks (ir-6), and the floorplan check
  failing on the outline of release 1.0.
- ``place-11.rst``: the core sized again for 52% with spare cells and
  24 um channels, and the IR stage at the block's share with the macro rows
  flush (ir-5).
- ``eco-3.rst``: the ECO on route-5.

- ``signoff-3.rst``: both revisions signed off on route-3 with
  ``--record``, the figures by mode and corner, and the clean
  ``make signoff``.
- ``eco-2.rst``: the ECO on route-3: no instance changed, the port paths
  before and after, the clock comparison (largest change 0.09 ps), the pin
  comparison and its failure without the bus allowed, and SIGNOFF PASS.
- ``reset-2.rst``: scan shift and four-state reset on the final netlist:
  every chain passes, five reset runs pass and one stands listed.

- ``synth-1.rst``: first synthesis and its cell count.
- ``signoff-2.rst``: ``make signoff`` on the changed RTL, stopped when the
  IR check found the feed points off the grid of a die that the floorplan
  had sized from the larger netlist.
- ``place-10.rst``: the changed RTL in the frozen outline, 63.2% at the
  start, placed, routed clean as route-3.
- ``synth-5.rst``: synthesis of the target-following self-row window, and
  the four changes to its paths that met the clock.
- ``window-1.rst``: three self-row windows judged in the model under rigid
  motion; the target-following one built.
- ``lane-1.rst``: the column probe after the window change, failing at rows
  10 and 20 on the lane's first-order geometry.
- ``place-1.rst``: first placement, and the test inputs in the layout's
  constraints.
- ``place-2.rst``: macro hold buffers at the first placement, which size the
  core.
- ``place-3.rst``: the core sized from place-2, and channel density and
  congestion.
- ``place-4.rst``: port registers held in place for the ECO, and a lower
  placement density tried (place-5).
- ``place-6.rst``: synthesis for speed, the outline rounded to 52%
  (place-7), and the paths that the RTL must mend.
- ``place-8.rst``: the test inputs in the layout's constraints, and the
  checks that stop the placement stage.
- ``place-9.rst``: the RTL's stages rebalanced and one round of setup
  repair at placement: WNS from -406.0 to +17.0 ps.
- ``check-1.rst``: the floorplan check on a bank turned the wrong way.
- ``ir-1.rst``: first static IR drop on place-8, fed at the top's points on
  M9: 4.66% on VDD and 3.69% on VSS, over the 2% limit.
- ``ir-2.rst``: M8 and M9 straps laid on the feed lattice at 50/7 um a rail,
  2.0 um wide: 1.09% on VDD and 1.21% on VSS, under the block's 1.5%.
- ``ir-3.rst``: the IR stage at the workload's power with sign-off's solver:
  2.63% and 2.39% on the routed route-2 design against sign-off's 2.63% and
  2.41%, and a bank clock buffer on 4.5 um of rail.
- ``ir-4.rst``: feed rows on the macro rows, M8 and M9 at the rule deck's
  most copper, wide M5 and dense M7 over the banks, and the core M5 phased
  to the banks' pin edges: 1.56% and 1.60% in sign-off.
- ``equiv-1.rst``: the netlist after the scan stitch proved equal to the RTL,
  and the check failing on a netlist with one gate changed.
- ``cts-1.rst``: the clock tree, with the banks and the table hung on the
  register tree beside their loop registers.
- ``route-1.rst``: routing, fill and GDS, and the M5 blockage over the macro
  pin columns that cleared the router's last violations.
- ``route-2.rst``: a buffer on every port, after sign-off found 55 ports
  meeting logic unbuffered, and the flow rebuilt to GDS with hold at
  +7.7 ps on ``pclk``.
- ``own-1.rst``: the SLVT share (9.1%), the clock report (port registers
  within 10 ps of the mean) and the clock tree snapshot of route-1, each
  check failing on a changed copy.
- ``scan-1.rst``: the scan shift simulation of the placed netlist, every
  chain at its traced length and polarity, and a bypassed link found.
- ``reset-1.rst``: the four-state reset simulation of the RTL, each reset
  alone and both together from an unknown and a random start, and a clock
  gate shut during reset found.
- ``size-1.rst``: ``SPLAT_WEIGHT_BITS`` at 6, 8 and 10 against the placed
  instance count; 8 stays.
- ``signoff-1.rst``: the first full sign-off runs in both modes at every
  corner: structure and port buffers fixed, then 27 checks passed and IR drop
  (2.63% on VDD at the workload's 161 mW) and the record left open.
- ``eco-1.rst``: the ECO on route-2, with the measurement bus on the north
  edge and no instance changed: the port paths before and after, the clock
  comparison (largest change 0.29 ps) and its failure on a moved clock
  buffer, the equivalence proof and the whole sign-off run, which fails
  only on the base's IR drop.
