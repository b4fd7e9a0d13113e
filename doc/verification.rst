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
``workload``   reset values and widths of every         every register's reset value and width, read-    DR-2
               register, unlisted offsets, writes to    only registers, refusal of unlisted offsets
               read-only registers, STATUS W1C, table   within two access cycles, W1C of ``CORE_RESET``,
               load, commit, then a staged set that is  the committed set used in place of the staged
               not committed; the workload frame, then  one, ``FRAME_ACTIVE`` and ``READY``, all 512
               idle                                     rows exact, counters, figures
``pair``       frames 0 and 1 back to back, frame 1's   both frames exact, so rows 504 to 511 of frame   DR-7
               set committed during frame 0; frame 1's  0 keep frame 0's gains and sensor; the third
               inputs again, back to back, with a       frame matches ``frame1`` or ``frame1a`` in all
               commit of frame 0's set placed to land   65,536 bins and the two differ; counters; each
               around its start of frame; then short    short frame matches one of the two in every bin
               frames (2,100 bins, cut by a GAP error)  sent, the old set before the commit's setup
               whose start of frame steps one ``clk``   edge, the new set once it has completed, and
               cycle at a time across a commit          the set changes only once along the sweep
``reset_clk``  ``rst_n`` alone 1,500 bins into a        outputs stop within 3 edges; APB to the ``clk``  DR-1,
               frame, streams running during the reset; domain refused without effect, ``ID`` served;    DR-3
               APB during the reset; a start of frame   the frame that starts at the first edge ignored
               at the first edge after the release and  with no output or error; the write either
               a write in the first ``pclk`` cycle      refused without effect or served with it;
               after it; the random frame from the      ``CORE_RESET``, reset values; the next frame
               banks that the aborted frame left; then  exact with the table loaded before the reset; a
               starts of frame at the 159th and 160th   start at the 159th edge ignored, at the 160th
               edge after a release                     accepted (shown by its GAP error)
``reset_apb``  ``presetn`` alone (4 cycles) three times the frame exact; the transfer in the first       DR-3
               during the workload frame: with the bus  cycle after the release held for 4 edges and
               idle and a read in the first ``pclk``    then served; the write carried out whole or not
               cycle after it, during a write, and      at all; no stale data for the next read;
               during a read                            ``CORE_RESET`` not set; staged set kept
``reset_both`` random inputs on every port from a       outputs 0 from the third edge of reset; reset    DR-1,
               random start, both resets together at    values, no protocol error from the inputs seen   DR-3
               their minimum lengths (16 ``clk``, 4     in reset; the random frame exact
               ``pclk`` cycles), then the random frame
``protocol``   causes 3 (after reset), 1, 2, 5 and 6,   ``PROTOCOL_ERROR``, ``ERROR_CAUSE``, one more     DR-1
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
               at a time across a table read or a       completed, and one change of outcome only
               write of the value already held
``edges``      the edges frame                          every bin exact, counters                        DR-4
``converge``   the converge frame                       every bin exact, ``SATURATION_COUNT``,           DR-5
                                                        ``CONFLICT_COUNT``, ``INVALID_COUNT``
``impulse``    the impulse frame                        every bin exact; each impulse leaves at its own  DR-6
                                                        column exactly 20 cycles after its measurement
``cdc``        table entry 0 written and read through   write: ``pslverr`` 0 with the new value, or 1     none
               ``TABLE_DATA`` with ``rst_n`` (16        with the old; read: the right entry when
               cycles) falling in each ``clk`` cycle    served; after ``presetn``: the entry old or new,
               from 40 before the setup edge to the     never a mixture, and the first transfer after
               transfer's length plus 2 ``pclk``        the release (held 4 edges) gets its own data;
               cycles after it; ``presetn`` (4 cycles)  ``READY`` at 0 in the clear after ``rst_n``;
               in each ``pclk`` cycle of the transfer;  every iteration ends with a transfer that works
               both resets together in each ``pclk``
               cycle of a write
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

Status
------

Sign-off's bench check (``signoff run signoff/jerez_ogf.toml --only bench``,
out folder ``bench2``) passes all eleven runs on the RTL of this checkout. The
eleven runs take about 13 s one after another. ``tb/pending`` lists the
weaknesses above as the project's own rows.
