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
     - IR runs with the top's feed points: ir-1 (4.66%, over), ir-2 after the M8/M9 straps were laid on the feed lattice (1.09% and 1.21% at default activity), and sign-off's own IR check in signoff-1 (2.63% and 2.41% at the workload's 161 mW, still open).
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
     - None yet. Column motion grows as 1/range and is unbounded near range zero, so no bounded self-row window removes the clip for every row. The clip is stated in the specification as a limit of the prediction.
     - Open, listed in ``tb/pending``. The model's column-clip probe (``model/probe_column_clip.py``) shows it: with six range bins of crossing motion the lane moves the object 6 columns where the geometry gives 31.6 at row 10, 17.9 at row 20 and 9.4 at row 40, and agrees within 0.03 columns from row 64 on.
   * - DR-14
     - The sub-bin azimuth moment was split like mass, so a target moving exactly half a column gets offset 0 in both target columns instead of +0.5 and -0.5, and the alpha-beta update corrects a velocity that was right.
     - medium
     - Each target gets the moment of its own occupied share about its own column centre.
     - ``edges`` and ``workload`` against the model, which follows the new rule; the model self-test's half-column case (+0.5 and -0.5 column, read back as +31 and -32 sixty-fourths).
   * - DR-15
     - The overflow rule dropped a whole contribution when any field overflowed, deleting occupied mass inside the grid when only a moment overflowed.
     - high
     - Mass fields sized for the worst convergence (195 bins of mass one fit 16 bits), so mass is never dropped; each moment saturates on its own, and the accumulation order is specified.
     - ``converge``: saturating moments with the masses exact; model self-test of the order rule.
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
