Jerez-OGF design review
=======================

The plan was reviewed before any design work by working concrete cases through
it, and again later by a second review of the plan against the requirements.
Each finding below gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their
``+test`` value (see *Jerez-OGF verification*), flow runs by their record in
``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The banks are never cleared before the first frame after reset or after a protocol error. Bin (0,10) moved +2.5 rows adds into rows 2 and 3, which still hold power-up or aborted partial sums.
     - high
     - All 2,048 words are written to zero (128 cycles) after ``rst_n`` and after every protocol error, before a start of frame is accepted.
     - ``reset_clk`` and ``protocol``: exact frame after a reset in mid-frame and after an aborted frame. Gate-level runs from random and all-ones starts (sign-off ``gatesim``).
   * - DR-2
     - Clock gates stop work that must go on between frames. A table write between frames never gets a ``clk`` edge, and a single frame followed by idle never sends rows 504 to 511.
     - high
     - The table has its own gate, opened by frame activity or a table access. The window and update unit stay clocked until the last eight rows are sent.
     - ``table``: table load between frames, then a frame that uses it. ``workload``: one frame, then idle, all 512 rows checked.
   * - DR-3
     - Gates closed during reset keep gated flip-flops from seeing their synchronous reset, so ``grid_out_tvalid`` can sit at 1 after reset.
     - high
     - Every gate is open while its domain is in reset.
     - Four-state reset simulation reset-1 (no control output unknown after each reset; a gate held shut in reset fails it). Bench: first cycle after each reset in ``reset_clk``, ``reset_apb`` and ``reset_both``.
   * - DR-4
     - Rounded weight products do not conserve mass, and a remainder share can put a nonzero value on the drained slot (m = 3, d = +7 exactly, fc = 1/2 gives -1).
     - high
     - Separable split taking the remainder at each step; exactly zero on the far row or column when the fraction is zero; all-zero contributions suppressed.
     - ``edges``: displacements of exactly +7 and -7 rows with fractional columns at both parities, exact against the model. Model self-test: mass conservation.
   * - DR-5
     - Converging bins give a predicted mass above one: two bins of (0.9, 0) against a measured (0, 0.6) give 1 - K < 0.
     - high
     - Mass fields sized for the worst convergence; the clamp folded into the normalization; total conflict returns the measurement.
     - ``converge``: convergence, total conflict both ways, invalid bins, and the counters against the model. ``counters``: ``CONFLICT_COUNT`` and ``INVALID_COUNT`` taken past 0xFFFF.
   * - DR-6
     - The measurement path as first drawn had ten stages against nine on the grid path, pairing measurement (x, j) with prediction (x, j + 1).
     - medium
     - The measurement path has exactly A stages including its input register.
     - ``impulse``: each single-bin impulse leaves at its own column exactly 20 cycles after sampling.
   * - DR-7
     - One configuration latch cannot serve two frames in flight: rows 504 to 511 of frame F would use frame F+1's gains and sensor index.
     - medium
     - Committed sets only; a start of frame latches the committed set; the update unit and ``grid_out_tuser`` load their own copy when the frame's first row reaches them.
     - ``pair``: back-to-back frames of different sensors and gains, a commit that races a start of frame (either set whole, never a mixture), and a commit placed in the cycle of a start of frame (the earlier set).
   * - DR-8
     - Window flip-flops and macro hold buffers were left out of the size, so the first core was too small.
     - medium
     - Sizes counted at the first synthesis and the hold buffers estimated at the first placement; ``SPLAT_WEIGHT_BITS`` then sets the size.
     - First synthesis and first placement records in ``runs/``.
   * - DR-9
     - A 14 um channel cannot hold both read, add and write-back loops and their hold buffers.
     - medium
     - Channels of about 20 um; macro rows about 147 um wide.
     - First placement: density and congestion maps of the channels in ``runs/``.
   * - DR-10
     - Static IR under 2% does not close with the top's feed points on a grid without M7 (about 5 W/mm2 along the macro rows).
     - high
     - Vertical M7 straps, densest over the macro rows; discrete feed points at the pitch of the integration notes.
     - IR runs with the top's feed points: ir-1 (4.66%, over), ir-2 after the M8/M9 straps were laid on the feed lattice (1.09% and 1.21% at default activity), sign-off's own IR check in signoff-1 (2.63% and 2.41% at the workload's 161 mW), and ir-4 after the feed rows were laid on the macro rows and the grid along the current paths (1.56% and 1.60% in sign-off on the route-2 netlist). The changed RTL of DR-13 reads 1.54% and 1.57% in the project's IR stage (place-10), and 1.58% and 1.63% in sign-off on route-3 (signoff-3), which passes.
   * - DR-11
     - The table was drawn below the south macro row, where there is no room.
     - medium
     - Table at the south end of the west region, flush with the south edge, pins east.
     - Floorplan check in CI (macro places and orientations).
   * - DR-12
     - The reset synchronizer flip-flops need an asynchronous reset, and ASAP7 has no such scan flip-flop.
     - medium
     - Those four flip-flops are the only non-scan flip-flops, bypassed in ``test_mode`` and listed.
     - Floorplan and scan check in CI; scan shift simulation scan-1 through all eight chains.

Second review
-------------

The second review read the plan and the requirements only. Each of its cases
held for the plan as first written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-13
     - The six-column azimuth clip mispredicts fast crossing motion at close range. A stationary object on boresight with the car moving six range bins across the beam in one frame moves 9.6 columns at row 40 and 19 columns at row 20, and the plan moves it 6.
     - high
     - The column clip is gone. The lane clips the tangential motion at 7 bins, as it clips range, and the self-row window follows the target column (specification, *Self-row window*). The window has 64 slots keyed by column mod 64 in even rows, 32 keyed by column mod 32 in odd rows, and 37, 17 and 15 tail entries in pair 0, pair 1 and the other pairs, sized by a count of every integer ego motion below the bound that the specification states (run window-4). It is exact inside that bound, from row 13 on at every speed up to 7 bins a frame, and a share or sum that does not fit outside the bound is added to another column of its row and counted. The lane's first-order geometry remains: 36.6 columns at row 10 where the geometry gives 31.6.
     - Bench ``window`` (``crossing``: self-row shares moved up to 59 columns; ``close`` and ``bound``: rigid motions inside and outside the bound, with ``FALLBACK_COUNT`` checked). The probe ``model/probe_column_clip.py`` still fails at rows 10 and 20 on the lane's geometry (4.98 and 0.81 columns), listed in ``tb/pending``.
   * - DR-14
     - The sub-bin azimuth moment was split like mass, so a target moving exactly half a column gets offset 0 in both target columns instead of +0.5 and -0.5, and the alpha-beta update corrects a velocity that was right.
     - medium
     - Each target gets the moment of its own occupied share about its own column centre.
     - ``edges`` and ``workload`` against the model, which follows the new rule; the model self-test's half-column case (+0.5 and -0.5 column, read back as +31 and -32 sixty-fourths).
   * - DR-15
     - The overflow rule dropped a whole contribution when any field overflowed, deleting occupied mass inside the grid when only a moment overflowed.
     - high
     - Each of the five fields saturates on its own, and the accumulation order is specified. With the column clip gone (DR-13) the worst convergence is no longer bounded by 195 bins, so the 16-bit masses saturate beyond 255 bins of full mass, which rigid motion never gathers; each such addition is counted in ``SATURATION_COUNT``.
     - ``converge``: saturating moments with the masses exact; ``crossing`` frame 1: 465 full bins on one target take the occupied mass to 65,535; model self-test of the order rule.
   * - DR-16
     - The reset synchronizer's asynchronous assertion reached flip-flop D inputs and clock-gate enables directly, so a reset near a clock edge could make ``grid_out_tvalid`` metastable or give the table a runt clock.
     - high
     - Each synchronizer output passes two ordinary flip-flops; only that result resets logic and opens gates, and the minimum reset length includes the two cycles.
     - ``reset_clk``, ``reset_both`` and ``cdc`` at the minimum reset lengths; crossing check at sign-off.
   * - DR-17
     - The base could close with output paths that pass at 400 ps but fail the ECO's 500 ps, leaving only a new clock tree as a fix.
     - medium
     - The flow builds the base with 500 ps output delay on ``grid_out_*`` and 550 ps input delay on ``meas_*``.
     - Constraints: the flow's budget variable; placed timing in ``runs/``. Sign-off reads the base budgets.
   * - DR-18
     - The APB bridge never reads ``apb_penable``: it takes a transfer at the first edge of ``apb_psel``. A master that holds ``apb_psel`` and ``apb_penable`` at 1 after ``apb_pready``, or drops ``apb_psel`` before ``apb_pready``, gets a repeated or a completed transfer where a strict APB3 slave would ignore the bus.
     - low
     - Kept in the released revisions, whose RTL stays frozen. Fixed in the changed revisions (``jerez_ogf_m1`` and ``jerez_ogf_eco_m1``) by a metal-only change: after ``apb_pready`` the bridge stays done while ``apb_psel`` and ``apb_penable`` are both 1, and takes the next transfer once the bus has left that access phase (specification, *Revisions*; interface, *APB transfers*). A master that drops ``apb_psel`` before ``apb_pready`` still gets its transfer completed in both, and a ``presetn`` pulse while a master holds the bus still lets the held access phase be taken again (MR-2).
     - ``cdc`` run on each revision with its own outcome: held write-1-to-clear of ``STATUS`` and held ``ERROR_COUNT`` read for 12 cycles, ``apb_psel`` dropped after one access cycle, back-to-back transfers with no idle cycle, ``presetn`` swept over each bridge state and over the held bus. On the released RTL with the changed outcome the run fails with 28 errors (run bench-2). Sign-off of both changed revisions.

Review of the metal-only change of the APB bridge
-------------------------------------------------

The plan for the metal-only change of DR-18 was reviewed once, from the
requirements and the whole plan, with the bridge, interface, spare-cell and
ECO files of release 1.1 for facts. The review worked protocol cases edge
by edge and found four faults, each fixed in the plan before the change was
made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - MR-1
     - The plan's cost of one more ``pclk`` cycle for every back-to-back transfer was wrong. After a crossing transfer the held cycle replaces the wait for the acknowledge to fall, so two ``STATUS`` reads end at the same edge in both bridges. The bench master always left an idle cycle between transfers, so a change that held the state on ``apb_psel`` alone would have passed every case and hung a compliant master's back-to-back transfers.
     - low
     - The interface gives the exact cycles of each kind of transfer after an idle cycle and back to back, for both revisions, and its sentence on decoding the APB inputs in the setup phase now names the access phase of a back-to-back transfer in the changed revisions.
     - ``cdc`` run, back-to-back plans of 20 transfers (crossing after crossing, ``ID`` after ``ID``, crossing after ``ID`` and the reverse, refusals among them, and six refusals while ``rst_n`` is asserted), each transfer's cycles checked against the interface on both revisions (bench-1, bench-2).
   * - MR-2
     - A ``presetn`` pulse while a master holds the bus after ``apb_pready`` clears the held state, and the held access phase is taken again after the reset, so a held write-1-to-clear of ``STATUS`` is repeated and clears a new ``PROTOCOL_ERROR``.
     - low
     - Kept, because resetting into the held state would hang a genuine transfer held over ``presetn``. Stated in the interface's master table and the DR-18 row.
     - ``cdc`` run: the held ``STATUS`` write with ``presetn`` falling 1 to 6 cycles after ``apb_pready``; the changed revisions take it once more after the reset and ``PROTOCOL_ERROR`` is cleared (bench-1).
   * - MR-3
     - An ``except`` list of the changed gates and nets in the ``[frozen]`` table applies to every kept kind, so a resized spare gate or state flip-flop, or a rerouted old net on a held layer, would pass as metal-only.
     - medium
     - No exception: each changed revision's ``[frozen]`` table keeps placement, base layers, clock tree, ports, pins, pin order and outline whole, holds M6 to M9 and V5 to V8, which no changed net uses in its old or new route, and a goal holds the cells added, removed, resized and moved at 0. ``eco/README.rst`` gives the corrected procedure.
     - Sign-off of ``jerez_ogf_m1`` and ``jerez_ogf_eco_m1``: frozen, 15 of 15 items (metal-3 and the sign-off runs).
   * - MR-4
     - The changed north revision differs from the frozen RTL in the DR-18 behaviour, so it cannot be the ECO database that the requirements ask to be proved equal to the frozen RTL.
     - medium
     - The released base and north revision stay the deliverables; the changed revisions are offered beside them, and the integration notes say what they differ in.
     - The north revision's equivalence to the frozen RTL in every ``make signoff`` (``eco_equiv`` and sign-off's ``equiv``); the changed revisions' equivalence to the patched RTL (``m1_equiv``, ``eco_m1_equiv``, sign-off's ``rtl``, and sign-off's ``equiv`` against the synthesized netlist with the change's gates, which ``m1_synth_equiv`` proves equal to the patched RTL).

Review of the changed self-row window
-------------------------------------

The changed specification was reviewed once more, from the requirements and
the changed specification and interface alone, by working cases through the
new window bin by bin. The review found ten faults, all in the documents;
none needed a change of the RTL, whose behaviour the bench and the model
already fix in each case. The table gives each with its outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-19
     - Tail entries had no stated valid bit or clear, so row 100's entries for columns 125 to 127 would be added again when an empty row 108 is drained, and row 504's would reach row 0 of the next burst.
     - high
     - Specified: each entry has a valid bit, and every move clears all of the pair's entries first, also for a row with nothing pending. The RTL did so already.
     - Bench ``window`` (``crossing`` frames with empty and sparse rows), ``workload`` and ``pair`` against the model.
   * - DR-20
     - The edges of the tail move against the drain's last read were not stated; under one reading, row 108's move overwrites row 100's entry for column 127 before its merge.
     - medium
     - Specified: the move clears the pair at the fourth edge after the row's last bin loads ``P8``, one edge after the drain's last read, and writes the first sum three edges later.
     - Bench ``window`` and ``converge`` (column 127 always goes through the tail store).
   * - DR-21
     - What a protocol error or ``rst_n`` does to the slot sets, ``L``, the tail store and a move in progress was not stated; stale sums of an aborted row could reach rows 0 to 7 of the next frame.
     - medium
     - Specified: both empty every slot set, tail entry and move, and set ``L`` to 0. The RTL did so already.
     - ``protocol`` and ``reset_clk``: exact frames after an error and a reset in mid-frame.
   * - DR-22
     - The stated residual (exact at row 11 and from row 13) was too kind: row 11 misses at 2 bins a frame with a yaw of +0.043 rad, row 10 at 1.75.
     - medium
     - The window study was rerun on a fine sweep (0.005 bins a frame and 2 degrees, searched down to 0.001 around each threshold, three yaws) and the specification gives the lowest speed with a fallback by row; a fallback drops its share or sum, counted once for each.
     - ``model/window_study.py`` (window-2); bench ``window`` (``close`` case); ``tb/pending`` row ``dr13_column_clip``.
   * - DR-23
     - Own velocities that spread targets by one to three columns a bin over 32 bins give 20 fallbacks at row 13, which the statement on own velocities left out.
     - low
     - Specified: fallbacks also occur where targets spread by more than one column a bin over about 16 bins.
     - Bench ``window`` (``crossing`` frame 1, random velocities in rows 8 to 11).
   * - DR-24
     - The parity rule separates drain and flush at both bank ports only if their reads and write-backs take the same stages, which was not stated.
     - low
     - Specified: the flush lane reads and writes back in the same stages as the drain.
     - Bench against the model; sign-off's equivalence of the RTL to the netlist.
   * - DR-25
     - The accumulation order was not bit-exact: whether ``L`` counts shares that leave the grid, and which sums count as pending before bin ``j - 1``, were open.
     - medium
     - Specified: own-row shares are those inside the grid and not all zero; a sum counts when bin ``j - 2`` or earlier started it.
     - Model self-test (second, bin-by-bin description); bench ``window``, ``edges`` and ``random`` against the model.
   * - DR-26
     - The reasoning of the mass bound was wrong ((x + 7)/x gives 1.8 at row 8, where rigid motion puts 25 full bins on one target), and the lost mass was said to be counted where only the additions are.
     - low
     - Reworded: the study's heaviest target holds 29.6 full bins, and the saturating additions are counted.
     - ``model/window_study.py`` (window-1); ``crossing`` frame 1 at the mass limits.
   * - DR-27
     - Moment saturation under ordinary close-range motion was missing from what the prediction still gets wrong.
     - low
     - Added, with a case of 61 saturating additions in one frame at 5.1 bins a frame and the largest yaw.
     - ``converge`` and ``crossing`` count saturating additions against the model.
   * - DR-28
     - The lane's geometry was given only as a column error; crossing motion also moves the object out by 1.6 rows at row 10, which the lane does not predict, and the window's residual read as if it were the only one.
     - low
     - The specification states the range error and names both residuals.
     - ``model/probe_column_clip.py`` (lane-1), listed in ``tb/pending``.

Review of the LPDDR5X-8533 speed grade
--------------------------------------

The plan for the grade ``jerez_ogf_8533`` (clk at 937.5 ps) was reviewed
once, from the requirements, the whole plan and both grades' limits, with
the released figures for facts. The review recomputed the timing, port,
latency, power, IR and area budgets, found the timing arithmetic right, and
found five faults elsewhere, each fixed in the plan and the grade's limits
before the grade was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - SG-1
     - The macro ratings are ratings at 1.0 GHz. With the cells' power and the ratings both scaled by 1.0667, the released layout carries about 224.5 mW in the IR analysis and reads about 1.61% on VDD, over the block's 1.6% share; with the ratings held it reads 1.59% and hides that. The grade's limits held only the 2% bar.
     - high
     - The grade's limits scale the ratings to 2.667 and 0.854 mW and set the bar to the 1.6% share. The grid below M8 is strengthened in the grade's first full run: M6 straps over the macros 0.416 um wide, and the core M6 and M7 straps at half their pitch (grade-2). Since the core M7 straps at half pitch failed the frozen M8 layer (SG-3), the grade's grid from grade-3 on keeps the base's M7 pitch and widens the core M5 straps to 0.216 um instead.
     - The project's IR check at 937.5 ps read 1.61% on the base grid (grade-1), 1.54% (VDD) and 1.43% (VSS) on grade-2's grid, and 1.55% and 1.46% on grade-3's; the grade's sign-off IR check read 1.54% and 1.45% on grade-2 (signoff-10) and 1.56% and 1.50% on grade-3 (signoff-11).
   * - SG-2
     - A fifth configuration inside ``make signoff`` that stays open after three attempts would leave the whole run, the 1.0 GHz configurations included, not signed off.
     - high
     - The grade is signed off by its own target, ``make grade_signoff``, until it first passes, and joins ``make signoff`` only then; release 1.3 is tagged only from a clean run in which all five pass.
     - ``make grade_signoff``: its first run failed on the frozen M8 layer (signoff-10), its second, on grade-3's grid, passed (signoff-11), and the grade then joined ``make signoff``; the clean run signoff-12 passed all five configurations.
   * - SG-3
     - The top's M8 and M9 mesh and feed points were held by nothing: an added M8 strap, or feed points at half the top's pitch, would lower the IR figure, pass every limit and short against the top's own M8.
     - medium
     - The grade's ``[frozen]`` table holds ``M8``, ``V8`` and ``M9`` against the 1.0 GHz base's final DEF, with the ports, outline, pins and pin order; its feed points are the base configuration's.
     - Sign-off's frozen check on the grade's layouts. It passed on grade-1, and on grade-2 it failed (signoff-10): the core M7 straps at half pitch added two M7 to M8 vias under the base's M8 straps, so the grade's grid keeps the core M7 pitch from grade-3 on; on grade-3 all seven items read 0 changes (signoff-11).
   * - SG-4
     - At the fixed die the die-area goal no longer measures the starting utilization: 3% more cell area after synthesis at 937.5 ps and resizing gives a 53.2% start and passes every limit.
     - medium
     - The grade's floorplan check holds the start within 51% to 53% of the base's core (cells and macros may grow by 372 um2 at most); SLVT swaps are preferred to upsizing.
     - ``make grade_check`` in CI (51.85% in grade-1), seen to fail at 53.80% and 43.05% (check-2).
   * - SG-5
     - A grade built from the frozen RTL brings DR-18 back for an integrator who moves from ``jerez_ogf_m1`` to the faster grade.
     - low
     - The grade's RTL is the frozen RTL with the patch of ``jerez_ogf_m1``, and the bench runs it with the changed revisions' outcome.
     - The held bench on the grade's RTL in CI (``ci_grade_bench``, 16 of 16 runs) and in the grade's sign-off.

Review of the low-power revision
--------------------------------

The plan for the low-power revision ``jerez_ogf_lp`` was reviewed once,
from the requirements, the whole plan and the revision's limits, with the
released power figures for facts. The review found three faults, each
fixed in the plan before the revision was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - LP-1
     - A gated register takes its input on every edge that its gate passes, but the plan asked only that an enable cover every load, and its assertion checked only that. A tail-store gate left open one cycle too long takes the next word on the bus while the ungated RTL holds, and nothing fires. A gate on a configuration copy that misses a rare term, such as a commit that meets a start of frame (``commit_same_cycle``), is never reached by the bench, and the netlist is then proved equal to the wrong RTL.
     - high
     - Each enable is exactly the load condition of its registers, open and closed both ways. Each gated unit is proved to have the same outputs and next state as its ``jerez_ogf_m1`` form from every state, with the registers paired and each gate read as its load enable; a proof without an answer is a miss. Assertions in the gated units check the rule both ways in every bench run. No configuration copy is gated.
     - ``make lp_gate_proofs``: both units proved (gate-1, signoff-13, signoff-14, signoff-15); a self slot gate that ignores its second entry fails the proof on every slot bit, and on a tail gate also open in a clear cycle the proof gave no answer within its budget, so the target failed. The assertions: every run of the held bench on the revision's RTL (``ci_lp_bench`` and sign-off, 16 of 16), and on that wrong gate the simulator's workload run exited on 84 assertion errors while its bench passed, and sign-off's bench failed 9 of 16 runs (gate-1).
   * - LP-2
     - The plan put the saving from holding the macros' write data and addresses still with the macros. Sign-off gives a net's switching power to the cell that drives it, so the loop registers, hold buffers and write-data nets in front of the banks are standard cells, and that saving would land in the goal's own figure while the plan said it did not count.
     - medium
     - That saving counts toward the goal, and the split by group shows the nets into the macro pins on a line of their own. The revision holds no macro input still, since the clock gates alone met the goal.
     - The power split of the base and the revision (power-1, power-2): 0.185 mW in the base's burst.
   * - LP-3
     - The goal measures only the sustained workload. With six sensors at 20 frames a second the block streams about 0.8% of the time, so 7.6 mW saved in burst moves the average by about 0.06 mW, and idle power, which sets most of the average, was neither measured nor held.
     - medium
     - The goal is named burst power. Idle power is measured for the base and the revision after the gates between bursts have closed, the duty-weighted average is given beside both, and the revision's idle power must not exceed the base's.
     - ``make lp_idle`` among the revision's own checks, which failed on the first layout (1.419 mW against 1.327 mW, signoff-13) and passed after the threshold recovery (power-2, signoff-14, signoff-15); the figures in the integration notes.

Review of the mended reset handshake and window
-----------------------------------------------

The specification and interface of commits 90abd3c and 35860b8 (the
register file that arms only after its settle time, the bridge's refusal of
a waiting transfer, the two-column outcome table, the conserving fallbacks
and the thirteenth tail entry) were reviewed once more, from the
requirements and those two documents alone, with a cycle model of the
handshake and a model of the window written from the text. The review
reproduced the window study's speeds to within 0.01 bins a frame and the
worst frame's 184 fallbacks, and every row of the outcome table for single
resets in both revisions. It found six faults, all in the documents.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-29
     - The interface said only that the register file keeps an acknowledge that it gave before the reset. Read as kept until the settle time ends, a transfer after a refusal is taken on that old acknowledge and ends with the previous transfer's data without reaching the register file; with two pulses 61 to 63 ns apart, a transfer set up at the fifth edge after the first rise is taken two edges late and refused.
     - high
     - Specified: the acknowledge is kept until the register file sees the request low, in reset as out of it, so the bridge never takes a transfer on an old acknowledge. The RTL did so already; under this rule both cases come out as the table states.
     - Bench ``cdc``: transfers back to back after a crossing transfer, ``ID`` and a refusal against ``rst_n`` pulses (bench-4).
   * - DR-30
     - A master that is not reset with ``presetn`` and holds a transfer in flight through it has the transfer taken again after the reset, so a ``STATUS`` write served before the reset is served twice and can clear a ``CORE_RESET`` that ``rst_n`` has just set.
     - medium
     - Specified as a protocol break, in both revisions, since APB3's ``presetn`` resets the master too. The RTL is not changed.
     - No bench case: ``tb/pending`` row ``apb_presetn_in_flight``.
   * - DR-31
     - "Served" was defined as taking effect before the reset, which a transfer set up after ``rst_n`` rises can't do; it takes effect after the reset and finds ``TABLE_ADDR`` at 0.
     - low
     - Specified for both cases.
     - Bench ``cdc`` (entry 0 written by a write set up after the rise).
   * - DR-32
     - The low-power revision's tail gate enable included "not full", so entry 13 would miss every merge and the revision would lose merged mass; its figures still said 96 entries and 96 gates.
     - medium
     - Specified: the word of entry 13 has its own gate, also open for a merge, and the figures are those of 13 entries (112 tail gates, 144 in all). The patch did so already.
     - ``make lp_gate_proofs``; the revision's bench run of the ``close`` case.
   * - DR-33
     - The tail entries' load rate of at most 0.07% holds only for the sustained workload; a static, fully occupied grid loads entries 1 to 3 of each pair in 0.096% of the cycles.
     - low
     - Specified with its workload and the static case.
     - Run power-1.
   * - DR-34
     - The window's shortfall gave row-end counts for rows 1 to 12 "below the speeds of the table", where nothing falls back, and 9,000 flip-flops where doubling the slots and tail store gives 9,664.
     - low
     - Specified as the counts of a window without slot or entry limits below the bound that releases 1.0 to 1.4 stated, and the figure as roughly doubling 9,664.
     - Run window-3.

Review of the window sized to the bound
---------------------------------------

The self-row window of 64 and 32 slots and 37, 17 and 15 tail entries, with
its new outline, was reviewed once, from the requirements, the plan and the
specification's window and outline sections, with a model of the window
written from the text and swept at rows 0 to 20 over 89 yaws, and with the
RTL and the first layout's logs read for the timing of the move to the
tail store. It found the move's timing, frame boundaries, a protocol error
or ``rst_n`` during a move, the slot sizes and the outline's arithmetic
sound, and six faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-35
     - With 15 entries in every pair but pair 0, row 1 falls back inside the bound: ``EGO_X`` 0, ``EGO_Y`` 251 (0.2451 bins a frame across the beam) and ``YAW`` +704 leave 17 sums pending at the end of row 1, and two are added into the last entry. The band runs from 0.2445 bins a frame at yaws from +624 up. The sweep of the bound stepped speed in 0.01 and missed it.
     - high
     - Pair 1 holds 17 entries. The sweep of the bound also tries every integer motion at rows 0 to 4, and a count of every integer motion below the bound over dense yaws sized every pair (window-4).
     - Bench ``window``, case ``bound`` frame 5 (fills pair 1's 17 entries, and falls back with 15); ``model/window_study.py --bound``.
   * - DR-36
     - On the larger die the top's feed rows, 50 um apart and centred on the die, lay 12 to 15 um off the middles of banks inset 24 rows, against 2 to 5 um on the die of release 1.1, and the first layout's drop on VDD read 1.80% against the block's 1.6% share.
     - medium
     - The macro rows stand further inside the core edges, so that the feed rows run through the banks (floorplan, *Macro rows*).
     - The IR check on the tree's database and sign-off's IR check on each configuration (route-8).
   * - DR-37
     - The locked die range of 38,100 to 54,000 um2 no longer measures the starting utilization: the block's cells and macros on a die of 38,100 um2 would start above 64%, and on 54,000 um2 at about 45%.
     - medium
     - None in the limits, which the specification gives. The floorplan check holds the start of every configuration on the placed design, 51% to 53% for the base, its revisions and the grade, at most 53% for the low-power revision.
     - ``make check_floorplan`` in CI on each configuration.
   * - DR-38
     - The interface still gave thirteen tail entries, so a bench written from it would expect 24 merges in ``close`` frame 0, where 37 sums are pending and none falls back.
     - medium
     - The interface gives the entries by pair and the slot counts.
     - ``close`` frame 0 and ``bound`` frame 5.
   * - DR-39
     - The top is not told of the block's new slot: the die grows by about a quarter, every pin moves, and the feed points rise from 15 to 18 a rail, two columns of which fall too near the core edge for a strap and are moved onto the nearest one. No configuration fits the slot of releases 1.0 to 1.4.
     - medium
     - The integration notes give the new die, pins and feed points, and the release history says that this outline is not a drop-in for the released ones.
     - The hand-off views (LEF, pin order) of route-8.
   * - DR-40
     - Statements made false by the change: the shortfall paragraph and the "16 or more columns" alias in the specification, the frozen outline's sizes, the spare cell counts and places in the floorplan and integration notes, the low-power revision's entry and gate counts, and the release history's rows that fall back.
     - low
     - Each stated afresh for the result.
     - The documents of this change.

