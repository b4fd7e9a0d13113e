Jerez-OGF verification
======================

The top-level testbench ``jerez_ogf_tb`` checks Jerez-OGF at its ports against
*Jerez-OGF interface* and, through the reference model's cases, against the
arithmetic of *Jerez-OGF specification*. It was written from those two
documents and not from the RTL. It instantiates ``jerez_ogf`` with its default
parameters, drives only its ports and never looks inside it. The APB master is
a module of its own (``tb/ogf_tb_apb.sv``).

Every frame that a run sends comes from a case under ``tests/cases``, written
by the reference model (see the README there). The testbench reads the cases
with ``$readmemh`` when it runs, so you always start it from the top of the
checkout. It writes no file and adds no case of its own: the resets, protocol
errors and random inputs are made inside the testbench.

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
the sum of the frames' ``frameN.counts``.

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
               cycle at a time across a commit          changes only once along the sweep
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
``converge``   the converge frame, with one-sided       every bin exact, ``SATURATION_COUNT``,           DR-5
               targets in all sixteen banks and tail    ``CONFLICT_COUNT``, ``INVALID_COUNT`` past 128
               targets, and more than 256 invalid grid  and 256
               bins and 256 invalid measurements
``impulse``    the impulse frame                        every bin exact; each impulse leaves at its own  DR-6
                                                        column exactly 20 cycles after its measurement
``cdc``        table entry 0 written and read through   write: ``pslverr`` 0 with the new value, or 1    none
               ``TABLE_DATA`` with ``rst_n`` (16        with the old; read: the right entry when served;
               cycles) falling in each ``clk`` cycle    after ``presetn``: the entry old or new, never a
               from 40 before the setup edge to the     mixture, and the first transfer after the
               transfer's length plus 2 ``pclk`` cycles release (held 4 edges) gets its own data;
               after it; ``presetn`` (4 cycles) in each ``READY`` at 0 in the clear after ``rst_n``;
               ``pclk`` cycle of the transfer; both     every iteration ends with a transfer that works
               resets together in each ``pclk`` cycle
               of a write
============== ======================================== ================================================ =========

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

- A start of frame at "the 160th ``clk`` edge" counts the first edge after
  ``rst_n`` rises as the first.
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
- A table access means an access to ``TABLE_DATA``. ``TABLE_ADDR`` is written
  only between frames.
- An unlisted offset "ends at once" within two access cycles.
- A read of the write-only ``COMMIT`` returns 0 without error.
- A refused read returns 0 on ``apb_prdata``, as in every other cycle that is
  not the last of a served read. An offset counts as listed by
  ``paddr[11:2]`` alone, so an alias differs from a listed offset in one of
  those bits.
- A transfer in flight when ``presetn`` falls is abandoned by the master, as a
  master in the same reset domain would abandon it.

Not checked
-----------

- Counter saturation at 0xFFFF, which needs 65,535 events of one kind.
- Which of the swept starts of frame meets a commit or table access in exactly
  the same ``clk`` cycle. The cycle in which an APB transfer reaches the
  ``clk`` domain can't be seen at the ports, so the sweeps place the start of
  frame in every cycle around it and check that the outcome is whole and
  changes only once.
- Metastability in the synchronizers, which a cycle-based simulation does not
  model.
- Scan shift and ``test_mode``, which have their own shift simulation.
- An angle between 32,752 and 32,766 taken as 32,767 by the lane. With a
  cosine small enough that ``dc`` is not clipped, the change in ``dc`` stays
  within one weight step, so no output shows it. The lower bound has no such
  blind spot, because -32,768 times the cosine is a multiple of 8.
- The order in which the window clear visits the bank words. Every clear
  that is cut short by ``rst_n`` starts again and runs whole before a start
  of frame is accepted, so only its result is seen.

Status
------

Sign-off's bench check (``signoff run signoff/jerez_ogf.toml --only bench``,
out folder ``tests2/bench``) passes all eleven runs on the RTL of this
checkout. The eleven runs take about 16 s one after another. ``tb/pending`` lists the
weaknesses above as the project's own rows.
