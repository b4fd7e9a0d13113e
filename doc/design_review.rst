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

===== ======================================================== ======== ============================================== ==================================================
ID    Failing case                                             Severity Fix                                            Covered by
===== ======================================================== ======== ============================================== ==================================================
DR-1  The banks are never cleared before the first frame after high     All 2,048 words are written to zero (128       ``reset_clk`` and ``protocol``: exact frame after
      reset or after a protocol error. Bin (0,10) moved +2.5            cycles) after ``rst_n`` and after every        a reset in mid-frame and after an aborted frame.
      rows adds into rows 2 and 3, which still hold power-up or         protocol error, before a start of frame is     Gate-level runs from random and all-ones starts
      aborted partial sums.                                             accepted.                                      (sign-off ``gatesim``).
DR-2  Clock gates stop work that must go on between frames. A  high     The table has its own gate, opened by frame    ``table``: table load between frames, then a frame
      table write between frames never gets a ``clk`` edge, and         activity or a table access. The window and     that uses it. ``workload``: one frame, then idle,
      a single frame followed by idle never sends rows 504 to           update unit stay clocked until the last eight  all 512 rows checked.
      511.                                                              rows are sent.
DR-3  Gates closed during reset keep gated flip-flops from     high     Every gate is open while its domain is in      Four-state reset simulation (not yet run).
      seeing their synchronous reset, so ``grid_out_tvalid``            reset.                                         Bench: first cycle after each reset in
      can sit at 1 after reset.                                                                                        ``reset_clk``, ``reset_apb`` and ``reset_both``.
DR-4  Rounded weight products do not conserve mass, and a      high     Separable split taking the remainder at each   ``edges``: displacements of exactly +7 and -7 rows
      remainder share can put a nonzero value on the drained            step; exactly zero on the far row or column    with fractional columns at both parities, exact
      slot (m = 3, d = +7 exactly, fc = 1/2 gives -1).                  when the fraction is zero; all-zero            against the model. Model self-test: mass
                                                                        contributions suppressed.                      conservation.
DR-5  Converging bins give a predicted mass above one: two bins high     Mass fields sized for the worst convergence;   ``converge``: convergence, total conflict both
      of (0.9, 0) against a measured (0, 0.6) give 1 - K < 0.           the clamp folded into the normalization;       ways, invalid bins, and the counters against the
                                                                        total conflict returns the measurement.        model.
DR-6  The measurement path as first drawn had ten stages       medium   The measurement path has exactly A stages      ``impulse``: each single-bin impulse leaves at its
      against nine on the grid path, pairing measurement                including its input register.                  own column exactly 20 cycles after sampling.
      (x, j) with prediction (x, j + 1).
DR-7  One configuration latch cannot serve two frames in       medium   Committed sets only; a start of frame latches  ``pair``: back-to-back frames of different sensors
      flight: rows 504 to 511 of frame F would use frame F+1's          the committed set; the update unit and         and gains, and a commit that races a start of
      gains and sensor index.                                           ``grid_out_tuser`` load their own copy when    frame (either set whole, never a mixture).
                                                                        the frame's first row reaches them.
DR-8  Window flip-flops and macro hold buffers were left out   medium   Sizes counted at the first synthesis and the   First synthesis and first placement records in
      of the size, so the first core was too small.                     hold buffers estimated at the first            ``runs/``.
                                                                        placement; ``SPLAT_WEIGHT_BITS`` then sets the
                                                                        size.
DR-9  A 14 um channel cannot hold both read, add and           medium   Channels of about 20 um; macro rows about      First placement: density and congestion maps of
      write-back loops and their hold buffers.                          147 um wide.                                   the channels in ``runs/``.
DR-10 Static IR under 2% does not close with the top's feed    high     Vertical M7 straps, densest over the macro     First IR analysis with discrete sources (not yet
      points on a grid without M7 (about 5 W/mm2 along the              rows; discrete feed points at the pitch of     run).
      macro rows).                                                      the integration notes.
DR-11 The table was drawn below the south macro row, where     medium   Table at the south end of the west region,     Floorplan check in CI (macro places and
      there is no room.                                                 flush with the south edge, pins east.          orientations).
DR-12 The reset synchronizer flip-flops need an asynchronous   medium   Those four flip-flops are the only non-scan    Floorplan and scan check in CI; scan shift
      reset, and ASAP7 has no such scan flip-flop.                      flip-flops, bypassed in ``test_mode`` and      simulation (not yet run).
                                                                        listed.
===== ======================================================== ======== ============================================== ==================================================

Second review
-------------

The second review read the plan and the requirements only. Each of its cases
held for the plan as first written.

===== ======================================================== ======== ============================================== ==================================================
ID    Failing case                                             Severity Fix or reason for none                         Covered by
===== ======================================================== ======== ============================================== ==================================================
DR-13 The six-column azimuth clip mispredicts fast crossing    high     None yet. Column motion grows as 1/range and   Open. Listed in ``signoff/pending``. A directed
      motion at close range. A stationary object on boresight           is unbounded near range zero, so no bounded    bench case of a crossing object at close range is
      with the car moving six range bins across the beam in             self-row window removes the clip for every     not yet written.
      one frame moves 9.6 columns at row 40 and 19 columns at           row. The clip is stated in the specification
      row 20, and the plan moves it 6.                                  as a limit of the prediction.
DR-14 The sub-bin azimuth moment was split like mass, so a     medium   Each target gets the moment of its own         ``edges`` and ``workload`` against the model, which
      target moving exactly half a column gets offset 0 in             occupied share about its own column centre.    follows the new rule; model self-test of a
      both target columns instead of +0.5 and -0.5, and the                                                            single bin.
      alpha-beta update corrects a velocity that was right.
DR-15 The overflow rule dropped a whole contribution when any  high     Mass fields sized for the worst convergence    ``converge``: saturating moments with the masses
      field overflowed, deleting occupied mass inside the grid          (195 bins of mass one fit 16 bits), so mass    exact; model self-test of the order rule.
      when only a moment overflowed.                                    is never dropped; each moment saturates on its
                                                                        own, and the accumulation order is specified.
DR-16 The reset synchronizer's asynchronous assertion reached  high     Each synchronizer output passes two ordinary   ``reset_clk``, ``reset_both`` and ``cdc`` at the
      flip-flop D inputs and clock-gate enables directly, so a          flip-flops; only that result resets logic and  minimum reset lengths; crossing check at sign-off.
      reset near a clock edge could make ``grid_out_tvalid``            opens gates, and the minimum reset length
      metastable or give the table a runt clock.                        includes the two cycles.
DR-17 The base could close with output paths that pass at      medium   The flow builds the base with 500 ps output    Constraints: the flow's budget variable; placed
      400 ps but fail the ECO's 500 ps, leaving only a new              delay on ``grid_out_*`` and 550 ps input       timing in ``runs/``. Sign-off reads the base
      clock tree as a fix.                                              delay on ``meas_*``.                           budgets.
===== ======================================================== ======== ============================================== ==================================================
