Jerez-OGF verification
======================

The top-level testbench ``jerez_ogf_tb`` checks Jerez-OGF at its ports against
*Jerez-OGF interface* and, through the reference model's cases, against the
arithmetic of *Jerez-OGF specification*. It was written from those two
documents and not from the RTL. It instantiates ``jerez_ogf`` with its default
parameters, drives only its ports and never looks inside it. The APB master is
a module of its own (``tb/ogf_tb_apb.sv``).

Every frame that a run sends comes from a case under ``tests/cases``, written
by the reference model (see the README there), except the two frames of the
``counters`` run. The testbench reads the cases with ``$readmemh`` when it
runs, so you always start it from the top of the checkout. It writes no file:
the resets, protocol errors, random inputs and the ``counters`` frames are made
inside the testbench.

Running the testbench
---------------------

Build it with the simulator and run one of the runs below by name::

    verilator --binary --timing -j 4 -Wno-fatal --timescale 1ns/1ps \
        --top-module jerez_ogf_tb rtl/ogf_pkg.sv rtl/*.sv sim/*.v tb/*.sv
    obj_dir/Vjerez_ogf_tb +test=workload +period_ns=1

The clock gate ``ICGx2_ASAP7_75t_R`` needs a model. The sign-off command
supplies the kit's own. For a local build you add a behavioural latch model of
your own, kept outside the checkout.

``+period_ns`` sets the ``clk`` period (1 ns if you leave it out). ``pclk``
runs at 10 ns with a 3.7 ns phase offset, so the two clocks never share an
edge. A run prints its progress on lines that begin with ``[tb]``, each error
on a line that begins with ``ERROR:``, its figures on ``FIGURE`` lines, and ends
with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog fails a run that has not
ended after 3 ms of simulated time, and a run stops early after 60 errors.

How the checks work
-------------------

The stream driver sends each frame as 65,536 consecutive bins with the sensor
index in ``grid_in_tuser[3:1]``, and it copies the grid stream into the
measurement stream exactly 1,024 cycles later, as the DSP does. Bits 127:40 of
``grid_in_tdata``, bits 63:32 of ``meas_tdata`` and the whole data word of an
idle cycle carry random values, which the block must ignore. Inputs change at
the falling edge of their clock and outputs are sampled there too, so every
figure counts the rising edges that sample the ports.

For each grid bin of a frame that the block must accept, sampled at edge ``t``,
the testbench expects the output bin to be sampled at edge ``t + 1044``, with
all 40 used bits equal to the case's expected word, bits 127:40 at 0 and
``grid_out_tuser`` equal to the sensor index and the start of frame. In every
other cycle ``grid_out_tvalid`` must be 0 with ``grid_out_tdata`` and
``grid_out_tuser`` at 0. This one check covers the row and measurement
latencies, the order of rows, back-to-back frames, and rows 504 to 511 after
the last grid bin. When the testbench causes a protocol error with an input
sampled at edge ``t``, the bins sampled up to ``t + 1`` must still be exact,
the bin at ``t + 2`` may be missing, and none may be valid from ``t + 3`` on.
When ``rst_n`` falls before edge ``t``, the bins at ``t + 1`` and ``t + 2`` may be
missing and none may be valid from ``t + 3`` on.

On the APB side the testbench checks that ``apb_prdata`` is 0 except in the
last cycle of a read, that ``apb_pslverr`` is 0 except in the last cycle of a
transfer, that ``apb_pready`` is 0 from the third ``pclk`` edge of ``presetn``
low, and that no transfer takes more than 400 ``pclk`` cycles. ``scan_out`` must
stay 0. ``SATURATION_COUNT``, ``CONFLICT_COUNT`` and ``INVALID_COUNT`` must equal
the sum of the frames' ``frameN.counts``, or in ``counters`` the events of the
frames built in the testbench, stopped at 0xFFFF.

The figures are measured from the output stream itself, not from the
expectations: each valid output is identified by its place after the last
``grid_out_tuser[0]``, and its latency is taken from the edge that sampled the
matching input bin.

Runs
----

Each run starts from both resets unless the table says otherwise, and ends
with the block idle.

============== ======================================== ================================================ =========
Run            Drives                                   Checks                                           Findings
============== ======================================== ================================================ =========
``workload``   reset values and widths of every         every register's reset value and width,          DR-2
               register, unlisted offsets, every listed read-only registers, refusal of unlisted offsets
               offset with one of ``paddr[11:2]``       and of every alias within two access cycles, a
               flipped (read, then written with ones),  refused read returning 0, no register, table
               writes to read-only registers, STATUS    entry or committed set changed by a write to an
               W1C, table load, commit, then a staged   alias, W1C of ``CORE_RESET``, the committed set
               set that is not committed and writes of  used in place of the staged one,
               1 to the aliases of ``COMMIT``; the      ``FRAME_ACTIVE`` and ``READY``, all 512 rows
               workload frame, then the aliases read    exact, counters, figures
               again with the counters above 0
``pair``       frames 0 and 1 back to back, frame 1's   both frames exact, so rows 504 to 511 of frame 0 DR-7
               set committed during frame 0; frame 1's  keep frame 0's gains and sensor; the third frame
               inputs again, back to back, with a       matches ``frame1`` or ``frame1a`` in all 65,536
               commit of frame 0's set placed to land   bins and the two differ; counters; each short
               around its start of frame; then short    frame matches one of the two in every bin sent,
               frames (2,100 bins, cut by a GAP error)  the old set before the commit's setup edge, the
               whose start of frame steps one ``clk``   new set once it has completed, and the set
               cycle at a time across a commit; then a  changes only once along the sweep; the last
               ``STATUS`` read swept the same way over  start of frame that reads ``FRAME_ACTIVE`` at 1,
               the eight cycles around the commit's     which is sampled in the commit's own cycle,
               switch, with frames of 300 bins          takes the old set and the next one the new set
``reset_clk``  ``rst_n`` alone 1,500 bins into a frame, outputs stop within 3 edges; APB to the ``clk``  DR-1,
               streams running during the reset; APB    domain refused without effect, ``ID`` served;    DR-3
               during the reset; a start of frame at    the frame that starts at the first edge ignored
               the first edge after the release and a   with no output or error; the write either
               write in the first ``pclk`` cycle after  refused without effect or served with it;
               it; the random frame from the banks that ``CORE_RESET``, reset values; the next frame
               the aborted frame left; then starts of   exact with the table loaded before the reset; a
               frame at the 159th and 160th edge after  start at the 159th edge ignored, at the 160th
               a release; ``rst_n`` 30,000 bins into a  accepted (shown by its GAP error); the frame
               frame and again 40 and 100 cycles after  after the cut clears exact in every bin
               each release, inside the clear, then the
               random frame
``reset_apb``  ``presetn`` alone (4 cycles) three times the frame exact; the transfer in the first cycle DR-3
               during the workload frame: with the bus  after the release held for 4 edges and then
               idle and a read in the first ``pclk``    served; the write carried out whole or not at
               cycle after it, during a write, and      all; no stale data for the next read;
               during a read                            ``CORE_RESET`` not set; staged set kept
``reset_both`` random inputs on every port from a       outputs 0 from the third edge of reset; reset    DR-1,
               random start, both resets together at    values, no protocol error from the inputs seen   DR-3
               their minimum lengths (16 ``clk``, 4     in reset; the random frame exact
               ``pclk`` cycles), then the random frame
``protocol``   causes 3 (after reset), 1, 2, 5 and 6,   ``PROTOCOL_ERROR``, ``ERROR_CAUSE``, one more    DR-1
               each early in a frame with outputs       ``ERROR_COUNT`` per error, W1C clears the cause,
               running; bins without start of frame     no output from ``t + 3``, recovery for the next
               after an error; two clean frames 1,024   frame, the first cause kept until cleared,
               idle cycles apart, then cause 3 in the   ``FRAME_COUNT`` counting only the whole frame;
               drain; a clean frame then cause 4 after  ``READY`` at 0 in the clear after an error; the
               1,023 idle cycles; a recovery frame that clean frames exact up to their aborts
               ends in a GAP
``table``      pair frame 0 with the other layout's     refused accesses without effect during the       DR-2
               half inverted; table accesses during the frame; accesses served in the drain; frame 1
               frame; frame 1's half written in the     exact with the new half; the racing read either
               drain and after it; a table read racing  refused or served with the right entry; in the
               the start of frame 1; then short frames  sweep, the first rows of every frame exact, a
               (2,100 bins, cut by a GAP error) whose   served read right, refusal while the start of
               start of frame steps one ``clk`` cycle   frame comes first, service once the access has
               at a time across a table read or a write completed, and one change of outcome only
               of the value already held
``edges``      the edges frame; then two frames on the  every bin of the three frames exact, counters    DR-4
               wide layout 1 whose angle before the
               clip, ``th - yaw``, lands within 12 of
               -32,768 and of 32,767 and just inside
               the bound moved by each bit of its
               threshold
``window``     the converge frame, with one-sided       every bin exact, ``SATURATION_COUNT``,           DR-5,
               targets in all sixteen banks and tail    ``CONFLICT_COUNT``, ``INVALID_COUNT`` past 128   DR-13,
               targets, and more than 256 invalid grid  and 256; then, after a new reset, every bin of   DR-15,
               bins and 256 invalid measurements; then  the three crossing frames exact,                 DR-19
               the three crossing frames: self-row      ``SATURATION_COUNT`` and ``FALLBACK_COUNT``;     DR-22
               shares moved up to 59 columns, slots     every bin of the drain, close and bound frames
               shared by columns 64 or 32 apart, the    exact, the counters after each close frame,
               tail store overflowing in every pair,    ``FALLBACK_COUNT`` at 0, 0, 23 and 52,
               and both mass fields at their limit;     then after each bound frame 0
               then,
               after a new reset, the two drain frames,
               whose shares land on columns 0 to 2 of a
               row in the last cycles before the drain
               reads them (moves of 7 rows back and 125
               or more columns left, and 7 rows on and
               126 or 127 columns right); then the four
               close frames, a fully occupied static
               grid under one rigid ego motion each,
               exact in the first two and falling back
               in rows 0 to 6 in the last two; then the
               six bound frames, motions just inside
               the bound within which the self-row
               window is exact, in two groups after a
               reset
``impulse``    the impulse frame                        every bin exact; each impulse leaves at its own  DR-6
                                                        column exactly 20 cycles after its measurement
``cdc``        table entry 0 written and read through   write: ``pslverr`` 0 with the new value, or 1    DR-18
               ``TABLE_DATA`` with ``rst_n`` (16        with the old; read: the right entry when served;
               cycles) falling in each ``clk`` cycle    after ``presetn``: the entry old or new, never a
               from 40 before the setup edge to the     mixture, and the first transfer after the
               transfer's length plus 2 ``pclk`` cycles release (held 4 edges) gets its own data;
               after it; ``presetn`` (4 cycles) in each ``READY`` at 0 in the clear after ``rst_n``;
               ``pclk`` cycle of the transfer; both     every iteration ends with a transfer that works
               resets together in each ``pclk`` cycle   the DR-18 cases with the outcome of the revision
               of a write; then the DR-18 cases below;  under test (below); each pulsed transfer against
               then, with ``TABLE_ADDR`` at 0x15 and    the outcome that *Jerez-OGF interface*,
               entries 0 and 0x15 known, one ``STATUS`` *Resets*, gives for its setup edge: served with
               write, ``TABLE_DATA`` write or           its effect in entry 0x15 alone (entry 0 when set
               ``TABLE_DATA`` read against each of      up after the rise) or refused with
               1,554 ``rst_n`` pulses of 16 or 100      ``apb_prdata`` 0 and no effect, never served
               cycles, the fall swept from 30 ns after  twice or at the reset's values; ``CORE_RESET`` 1
               the setup edge to 25 ns before it, then  and ``EGO_X`` 0 after every pulse
               the setup edge from 20 ns before the
               rise to 80 ns after it; then 804 pairs,
               a ``TABLE_ADDR`` write, ``EGO_X``
               write, ``ID`` read or refusal followed
               without an idle cycle by one of those
               three, against pulses of 16 or 24
               cycles whose fall is swept in 5 ns
               steps around the first transfer's
               ``apb_pready`` edge, and in 0.1 ns
               steps from 0.3 to 1.5 ns after it
``counters``   two frames built in the testbench, each  every bin exact; ``CONFLICT_COUNT`` 65,408 after DR-5
               bin wholly occupied and moved exactly    the first frame; ``CONFLICT_COUNT`` and
               one row down, against wholly free        ``INVALID_COUNT`` at 0xFFFF after 65,920 and
               measurements; in the second frame grid   129,920 events, many of the latter in steps of
               rows 4 to 511 and measurement rows 5 to  2; ``SATURATION_COUNT`` and ``ERROR_COUNT`` 0,
               511 are invalid                          ``FRAME_COUNT`` 2
============== ======================================== ================================================ =========

The ``cdc`` run places its 1,554 pulsed transfers each against an ``rst_n``
pulse of its own, and restores the setup after each pulse. A ``[tb]`` line
gives each outcome with the setup edge's distance from the fall and from the
rise of ``rst_n`` and the row of the interface's table that applies, and each
sweep ends with the number of transfers served and refused. A transfer set up
after the rise finds ``TABLE_ADDR`` at its reset value, so a ``TABLE_DATA``
write served there lands in entry 0 and a read returns entry 0. In the pairs
both transfers are judged, each from its own setup edge, the second in the
table's column that the first one's kind selects, and each group ends with
the number of measured setup edges in each row of the table. A group in
which a row other than the edges of ``rst_n`` is never reached fails.

The ``cdc`` run's bridge cases of design review DR-18 run on each revision
with the outcome that the revision's design file names: ``tb/ogf_tb_revision.sv`` (``HOLDS_ENDED_ACCESS`` 0) for the
released revisions, ``tb/ogf_tb_revision_m1.sv`` (1) for the changed ones.
The APB master can hold ``apb_psel`` and ``apb_penable`` for a number of
cycles after ``apb_pready``, run a plan of transfers with each setup phase in
the cycle right after the last ``apb_pready`` cycle, and drop ``apb_psel``
after a number of access cycles.

=================================== ============================================ ============================================
Case                                Released revisions expect                    Changed revisions expect
=================================== ============================================ ============================================
``STATUS`` write-1-to-clear held 12 ``apb_pready`` again while held; the repeat  no ``apb_pready`` while held or after; the
cycles, a ``GAP`` error raised      clears the new ``PROTOCOL_ERROR``            new ``PROTOCOL_ERROR`` stays; the next
about 3 ``clk`` cycles after                                                     transfer takes 5 cycles
``apb_pready``
``ERROR_COUNT`` read held 12 cycles repeats return the count plus 1              no ``apb_pready``; the next read returns it
``apb_psel`` dropped after one      completed, ``apb_pready`` with ``apb_psel``  the same
access cycle (write, read, write    at 0, data right
then a read at once)
single transfers and a plan of 20   each transfer's length as the interface's    each transfer's length as the interface's
back-to-back transfers, six more    table gives it for the released revisions,   table gives it for the changed revisions,
refusals while ``rst_n`` is         data and ``pslverr`` right                   data and ``pslverr`` right
asserted
``presetn`` falling at setup edge   the access in the first cycle after the      the same
+0 to +12 of a compliant pair and   pulse ends 9 edges after the rise with its
of a dropped pair                   own data; the cut write whole or not at all
``presetn`` falling 1 to 6 cycles   the held access taken again after the reset  exactly one ``apb_pready``, 9 edges after the
after the held ``STATUS`` write's                                                rise; ``PROTOCOL_ERROR`` cleared (MR-2)
``apb_pready``
=================================== ============================================ ============================================

The same run with the changed outcome fails on the released RTL with 28
errors (run bench-2).

The ``counters`` frames use the reset set, so they have no ego motion and no
yaw, and every valid bin has ``vr`` of one row per frame, ``vt`` of 0 and a
random ``u``. The whole mass of such a bin lands on the bin one row down,
never on its own row. The expected words follow from the specification
alone. A bin that meets a wholly free measurement is a total conflict and
leaves as (0, 256) with the moved bin's ``vr`` and ``u``, row 0 meets the
measurement with no prediction, and an empty prediction against a vacuous
measurement leaves as an empty bin. No table entry enters, so the run loads
none.

Figures
-------

Every run that sends a whole frame prints these figures. The workload run also
prints ``frame_start_ns`` and ``frame_end_ns``, which bound its frame for the
power analysis.

======================= ======================================================= ======== ===========
Figure                  Measured from                                           Expected Limit
======================= ======================================================= ======== ===========
``frame_cycles``        edge sampling the first grid-in bin to edge sampling    66,579   66,584
                        the last grid-out bin
``row_latency_cycles``  worst over rows, first bin of a row in to out           1,044    1,049
``meas_latency_cycles`` worst over bins, measurement in to output bin out       20       20
======================= ======================================================= ======== ===========

Readings of the interface
-------------------------

Where the interface leaves a point open, the testbench takes it as follows.

- "No output bin is valid from edge ``t + 2`` on" refers to the edge that loads
  the output register, so the receiver samples no valid bin from ``t + 3``.
- A frame ignored after ``rst_n`` is ignored with its measurements, and a
  stream of bins that stops early inside it raises no error.
- Inputs sampled while ``rst_n`` is asserted are ignored, also as history for
  the measurement check.
- After a protocol error the next start of frame comes at least 1,024 idle
  cycles after the last bin of the aborted stream, so that no measurement of
  the aborted frame is still arriving.
- After ``rst_n`` the block ignores both streams until it accepts a start of
  frame after the clear, as the interface states, so a bin without start of
  frame there raises no error. ``protocol`` sends one and checks that
  ``ERROR_COUNT`` and ``STATUS`` do not move.
- The clear after ``rst_n`` or a protocol error lasts at least 128 cycles from
  the release or from the offending edge, so a ``STATUS`` read that completes
  within that time must see ``READY`` at 0.
- ``TABLE_ADDR`` is written only between frames.
- An unlisted offset "ends at once" within two access cycles.
- A refused read returns 0 on ``apb_prdata``, as in every other cycle that is
  not the last of a served read. An offset counts as listed by
  ``paddr[11:2]`` alone, so an alias differs from a listed offset in one of
  those bits.
- A transfer in flight when ``presetn`` falls is abandoned by the master, as a
  master in the same reset domain would abandon it.
- The table of outcomes around the edges of ``rst_n`` counts the first
  ``pclk`` edge after an edge of ``rst_n`` as the first. The last edge before
  the fall is the one with no ``pclk`` edge between it and the fall. A setup
  phase sampled within 10 ps of an edge of ``rst_n`` may be served or refused.
- A register read and a register write that are set up at the same ``pclk``
  edge reach the ``clk`` domain in the same cycle, because both take the same
  handshake. A ``STATUS`` read therefore marks the cycle of a ``COMMIT``
  write: a start of frame sampled in that cycle is the last one that reads
  ``FRAME_ACTIVE`` at 1. Table accesses are not placed this way, because the
  interface ties the cycle in which they reach the ``clk`` domain to nothing
  else at the ports.

Not checked
-----------

- The stop at 0xFFFF of ``ERROR_COUNT``, ``SATURATION_COUNT`` and
  ``FRAME_COUNT``. ``counters`` takes the other two counters past it. Every
  protocol error is followed by the 128-cycle clear, so 65,535 errors take
  more than 8.3 million cycles, and 65,535 frames take 4.3 billion. 65,535
  saturating additions need converging motion onto nearly every target, and
  no case has that much (``converge`` gives 1,603).
- Which of the swept starts of frame meets a table access in exactly the same
  ``clk`` cycle. The cycle in which a table access reaches the ``clk`` domain
  can't be seen at the ports, so the sweep places the start of frame in every
  cycle around it and checks that the outcome is whole and changes only once.
  A commit is placed in the cycle of a start of frame by ``pair``, as the
  readings above describe.
- Metastability in the synchronizers, which a cycle-based simulation does not
  model.
- A second service of a ``TABLE_DATA`` read across an ``rst_n`` pulse, and the
  effect of a ``STATUS`` write served before the pulse. The read changes
  nothing and the reset sets ``CORE_RESET`` again, so only the response shows
  how such a transfer ended. A write served a second time after the release
  would be seen, because it finds ``TABLE_ADDR`` and ``CORE_RESET`` at their
  reset values.
- Scan shift and ``test_mode``, which have their own shift simulation.
- An angle between 32,752 and 32,766 taken as 32,767 by the lane. With a
  cosine small enough that ``dc`` is not clipped, the change in ``dc`` stays
  within one weight step, so no output shows it. The lower bound has no such
  blind spot, because -32,768 times the cosine is a multiple of 8.
- The order in which the window clear visits the bank words. Every clear
  that is cut short by ``rst_n`` starts again and runs whole before a start
  of frame is accepted, so only its result is seen.

Mutants that no run catches
---------------------------

Sign-off's mutant check left the six survivors below before the self-row
window changed, and five of them after it (run mut3 of the current RTL; the
mutant on the gate hold count was not drawn there). Each changes logic that
no port can observe, so no test can catch it, and each stays listed in
``tb/pending``. The first mutant run after the window change also left three
mutants in the new logic: the free-mass saturation of bank 7, and the tail
store's write and merge of one pair. The ``crossing`` case then gained
convergence of free mass and an overflowing tail store in every pair, and
mut3 caught all three.

============================== ================================== ===========================================
Row in ``tb/pending``          Change                             Why no port shows it
============================== ================================== ===========================================
``mutant_frame_count_alias``   ``paddr[7]`` dropped from the      The bridge refuses 0x0D0 and every other
                               register file's ``FRAME_COUNT``    unlisted offset in its setup phase, so the
                               read decode, so word 0x034 would   register file never serves it. The held
                               read ``FRAME_COUNT``               address changes only after the handshake of
                                                                  the last served transfer has ended.
``mutant_tangential_gain_low`` bit 1 of the low part of the       Bits 1:0 of the tangential sum come from the
                               ``beta`` product stuck at 1        low part alone, so setting bit 1 where it is
                                                                  0 adds 2 without a carry, and bits 25:17,
                                                                  the only ones used, never change. The
                                                                  mutant is equivalent to the RTL.
``mutant_clear_order``         bit 2 of the clear address         The clear still writes all 128 addresses of
                               inverted                           every bank in 128 cycles, in another order.
                                                                  Every clear runs whole before a start of
                                                                  frame is accepted.
``mutant_clear_start_reset``   clear start held at 1 while        The clear starts at the first edge after
                               ``rst_n`` is asserted              the release and again at the second, so it
                                                                  ends in the same cycle as before.
``mutant_bank15_kill``         abort ignored on bank 15's         The aborted contribution is written back
                               write-back                         one cycle after the abort, before the clear
                                                                  that every protocol error starts overwrites
                                                                  every word with zero.
``mutant_hold_count``          bit 2 of the gate hold count       The window, lane and update clocks keep
                               stuck at 1 once the count is 0     running four cycles in five between bursts.
                                                                  The clock gates are not visible at the
                                                                  ports.
============================== ================================== ===========================================

Each of the six changes was applied by hand to a scratch copy of the RTL,
which ran in lockstep with the RTL under all twelve runs. Every run passed,
and no output port differed from the RTL's in any cycle. The same copy showed
the two newest checks failing on a bad design. With a counter that wraps
instead of stopping, ``counters`` read ``CONFLICT_COUNT`` 0x0180 and
``INVALID_COUNT`` 0xFB80. With a committed set that passes the new set
through in its own commit cycle, ``pair`` found the first start of frame that
takes the commit in the read's own cycle (offset 2, where the RTL gives 3).
The commit sweep of ``pair`` alone passed on that copy. Both runs pass on the
RTL.

Status
------

All twelve runs pass on the RTL of this checkout and on the changed
revisions' patched RTL, in a build made as *Running the testbench* describes.
The mutant check of the base's sign-off run on the RTL of commit c236a15
(signoff-19) gives the figures of the README, 27 of 30 and 18 of 20, and
its survivors are those of the section above.
``tb/pending`` lists them and the weaknesses above as the project's own rows.
