Jerez-OGF interface
===================

You connect Jerez-OGF to four interfaces: the old grid from the grid-store DMA
and the measurements from the radar DSP on the west edge, the updated grid to
the grid writer and the tracker on the east edge, and the APB from the safety
MCU on the south edge. This document gives everything that is seen at the
ports and registers. The field formats and the arithmetic are in the
specification (*Jerez-OGF specification*, sections *Data formats* to
*Update unit*).

Ports
-----

=================== ===== ======= ======== =======================================
Port                Dir   Width   Clock    Function
=================== ===== ======= ======== =======================================
``clk``             in    1                 grid clock, 1.0 GHz
``rst_n``           in    1       async    reset of the ``clk`` domain, low active
``grid_in_tvalid``  in    1       ``clk``  old grid bin valid
``grid_in_tdata``   in    128     ``clk``  old grid bin (grid word)
``grid_in_tuser``   in    4       ``clk``  bit 0 start of frame, bits 3:1 sensor
``meas_tvalid``     in    1       ``clk``  measurement bin valid
``meas_tdata``      in    64      ``clk``  measurement bin (measurement word)
``meas_tuser``      in    1       ``clk``  start of frame
``grid_out_tvalid`` out   1       ``clk``  updated bin valid
``grid_out_tdata``  out   128     ``clk``  updated bin (grid word)
``grid_out_tuser``  out   4       ``clk``  bit 0 start of frame, bits 3:1 sensor
``pclk``            in    1                 APB clock, 100 MHz, asynchronous
``presetn``         in    1       async    reset of the ``pclk`` domain, low active
``apb_psel``        in    1       ``pclk`` APB select
``apb_penable``     in    1       ``pclk`` APB enable
``apb_pwrite``      in    1       ``pclk`` APB write
``apb_paddr``       in    12      ``pclk`` byte address, bits 1:0 ignored
``apb_pwdata``      in    32      ``pclk`` write data
``apb_prdata``      out   32      ``pclk`` read data
``apb_pready``      out   1       ``pclk`` transfer done
``apb_pslverr``     out   1       ``pclk`` transfer refused
``test_mode``       in    1       static   0 in functional mode
``scan_en``         in    1       static   scan shift enable
``scan_in``         in    8       shift    chain inputs, 0 to 6 on ``clk``, 7 on
                                           ``pclk``
``scan_out``        out   8       shift    chain outputs
=================== ===== ======= ======== =======================================

Every stream input is registered in the first flip-flop after its pin, and
every output comes straight from a flip-flop. The APB inputs, with their
4.0 ns budgets, are decoded in the cycle in which the bridge takes the
transfer. That is the setup phase, except in the changed revisions for a
transfer that follows the last one without an idle cycle, which is taken in
its access phase (section *APB transfers*). When ``grid_out_tvalid`` is 0,
``grid_out_tdata`` and ``grid_out_tuser`` are 0. ``apb_prdata`` is 0 except in
the last cycle of a read, and ``apb_pslverr`` is 0 except in the last cycle of
a refused transfer. In functional mode ``test_mode`` and ``scan_en`` are 0 and
``scan_out`` is 0.

Streams
-------

Both input streams are valid-only: the block can't stall them and has no
ready signal. A frame is 65,536 bins, row by row and column by column within a
row, with ``grid_in_tuser[0]`` set on the first bin only and the sensor index
in ``grid_in_tuser[3:1]`` on every bin. Within a frame ``grid_in_tvalid``
stays 1. A frame follows the previous one back to back (its first bin in the
cycle after the last bin) or after at least 1,024 cycles with
``grid_in_tvalid`` at 0.

The measurement stream is the grid stream delayed by exactly 1,024 cycles:
``meas_tvalid`` at cycle ``t`` equals ``grid_in_tvalid`` at ``t - 1024``, and
``meas_tuser`` is set on each frame's first measurement bin.

The updated bin ``(x, k)`` is presented on ``grid_out_*`` 19 cycles after its
measurement was sampled, so the receiver samples it 20 cycles after the
measurement and 1,044 cycles after the old bin. ``grid_out_tuser[0]`` is set
on bin (0, 0) of each frame and ``grid_out_tuser[3:1]`` carries the frame's
sensor index. Rows leave in order, each as 128 consecutive valid cycles.
Back-to-back frames leave back to back.

Protocol errors
~~~~~~~~~~~~~~~

The block checks both streams against the rules above while it is ready. Each
of the following is a protocol error:

===== ================ ===========================================================
Cause Name             Case
===== ================ ===========================================================
1     ``GAP``          ``grid_in_tvalid`` is 0 inside a frame
2     ``START``        a start of frame arrives inside a frame
3     ``STRAY``        a grid bin without start of frame arrives outside a frame
4     ``EARLY``        a start of frame arrives 1 to 1,023 cycles after a frame
5     ``MEAS_VALID``   ``meas_tvalid`` differs from ``grid_in_tvalid`` 1,024
                       cycles earlier
6     ``MEAS_START``   ``meas_tuser`` differs from ``grid_in_tuser[0]`` 1,024
                       cycles earlier, on a valid bin
===== ================ ===========================================================

Causes that arise in the same cycle make one error, with the lowest cause
number. Causes 5 and 6 are not checked in the first 1,024 cycles of the
first frame accepted after ``rst_n`` or an error, because the grid bins that
those measurements would be compared with were ignored.

On an error the block sets ``STATUS.PROTOCOL_ERROR``, records the cause if it
is the first since the bit was last cleared, and counts it in
``ERROR_COUNT``. It abandons every frame in flight: if the offending input is
sampled at edge ``t``, no output bin is valid from edge ``t + 2`` on until the
first bin of the next accepted frame. The window is then cleared (128 cycles),
and the block ignores both streams without further error until it samples a
start of frame at edge ``t + 130`` or later. An earlier start of frame is
ignored with its frame. The first one at ``t + 130`` or later is accepted as
normal, and its output starts 1,044 cycles after its first bin. The block
starts in the same way after ``rst_n`` is released: bins that arrive before
the first accepted start of frame, with or without a start flag, are ignored
without an error, because the DMA and the DSP may still be in the middle of
a frame.

Registers
---------

All registers are 32 bits wide. Bits not listed read as 0 and ignore writes.
Except ``ID``, every register lives in the ``clk`` domain and is reached
through a handshake across the clock boundary, so a transfer takes a few
``pclk`` cycles with ``apb_pready`` at 0.

======= ==================== ====== ============ ==========================================
Offset  Name                 Access Reset        Fields
======= ==================== ====== ============ ==========================================
0x000   ``ID``               RO     0x4F474631   block identifier
0x004   ``STATUS``           RO/W1C 0x00000002   0 ``PROTOCOL_ERROR`` (W1C), 1 ``CORE_RESET``
                                                 (W1C), 2 ``FRAME_ACTIVE``, 3 ``READY``,
                                                 10:8 ``ERROR_CAUSE``
0x008   ``COMMIT``           WO     0            0: write 1 to commit the staged set,
                                                 reads as 0
0x010   ``EGO_X``            RW     0            15:0 ``ego_x``
0x014   ``EGO_Y``            RW     0            15:0 ``ego_y``
0x018   ``YAW``              RW     0            15:0 ``yaw``
0x01C   ``LAYOUT``           RW     0            0 ``layout``
0x020   ``GAINS``            RW     0x00802040   7:0 ``alpha``, 15:8 ``beta``, 23:16
                                                 ``gamma``
0x024   ``DET_MIN``          RW     0x00000080   8:0 ``det_min``
0x030   ``TABLE_ADDR``       RW     0            7:0 table entry
0x034   ``TABLE_DATA``       RW     none         31:0 entry at ``TABLE_ADDR``
0x040   ``ERROR_COUNT``      RO     0            15:0 protocol errors
0x044   ``SATURATION_COUNT`` RO     0            15:0 saturating window additions
0x048   ``CONFLICT_COUNT``   RO     0            15:0 bins with total conflict
0x04C   ``INVALID_COUNT``    RO     0            15:0 invalid grid and measurement bins
0x050   ``FRAME_COUNT``      RO     0            15:0 frames sent in full
0x054   ``FALLBACK_COUNT``   RO     0            15:0 self-row shares and sums moved
======= ==================== ====== ============ ==========================================

APB transfers
~~~~~~~~~~~~~

The block comes in two bridge revisions. The released revisions, the base
and the north revision with the measurement bus on the north edge, never
read ``apb_penable``. The changed revisions (``jerez_ogf_m1`` and
``jerez_ogf_eco_m1``, *Jerez-OGF specification*, section *Revisions*) hold
the access phase that ended a transfer, after design review DR-18.

In both, the bridge takes a transfer at the first ``pclk`` edge that samples
``apb_psel`` at 1 while no transfer is in progress, and takes
``apb_pwrite``, ``apb_paddr`` and ``apb_pwdata`` at that edge. In the
released revisions a transfer is over at the edge that samples
``apb_pready`` at 1. In the changed revisions it is over only once the bus
has left the access phase that ``apb_pready`` ended: while ``apb_psel`` and
``apb_penable`` both stay at 1, no transfer is taken. A master that keeps
the APB3 protocol sees a plain APB3 slave in both.

A transfer lasts from the edge that samples its setup phase to the edge that
samples ``apb_pready`` at 1, both counted. ``ID`` is answered by the bridge
itself, also while the ``clk`` domain is in reset. A refusal is a transfer
to an offset that is not listed, or a transfer to any other register while
the bridge sees the ``clk`` domain in reset. Every other transfer crosses to
the ``clk`` domain, where a reset can still refuse it (section *Resets*). With ``clk`` at 1.0 GHz and ``pclk`` at 100 MHz the
lengths in ``pclk`` cycles are:

============== ============= ================================= =================================
Transfer       After an idle After ``ID`` or a refusal, no     After a crossing transfer, no
               cycle         idle cycle: released / changed    idle cycle: released / changed
============== ============= ================================= =================================
``ID``         2             2 / 3                             2 / 3
refusal        2             2 / 3                             2 / 3
crossing       5             5 / 6                             6 / 6
============== ============= ================================= =================================

After a crossing transfer the released bridge waits one cycle for the
acknowledge to fall, and the changed bridge spends that cycle in the held
access phase, so back-to-back crossing transfers end at the same edges in
both. Where either transfer is ``ID`` or a refusal, the changed bridge adds
one cycle.

A master that breaks the protocol sees the following:

================================ =================================== ===================================
Master behaviour                 Released revisions                  Changed revisions
================================ =================================== ===================================
``apb_penable`` never set, or    the transfer runs as if the access  the same
set in the first cycle of        phase had followed the setup phase
``apb_psel``
``apb_psel`` dropped before      the transfer still completes: a     the same
``apb_pready``                   write takes effect, and
                                 ``apb_pready`` comes with
                                 ``apb_psel`` at 0
Address, data or direction       the values sampled at the edge that the same
changed after that edge          takes the transfer are used
``apb_psel`` and ``apb_penable`` a new transfer starts two cycles    no transfer is taken while they
held at 1 after ``apb_pready``   after ``apb_pready`` with the       are held, and ``apb_pready`` stays
                                 values then on the bus, and again   at 0; the next transfer starts
                                 after each one while held, so a     once the bus has left the access
                                 held write or counter read is       phase
                                 repeated
``presetn`` pulsed while the     the held access phase is taken      the same: the reset clears the held
master holds ``apb_psel`` and    again after the reset               state, so a held write-1-to-clear
``apb_penable`` after                                                of ``STATUS`` is repeated and
``apb_pready``                                                       clears a ``PROTOCOL_ERROR`` that
                                                                     was set in between
``presetn`` pulsed while a       the transfer is taken again after   the same
transfer is in flight and the    the reset, so one that the
master holds it through the      register file served before the
reset                            reset is served twice
================================ =================================== ===================================

The changed revisions do not reset into the held state, because a master
may genuinely hold a transfer over ``presetn``, and that transfer must
still start from its access phase after the reset.

The counters stop at 0xFFFF and are cleared only by ``rst_n``.
``ERROR_CAUSE`` holds the cause of the first error since ``PROTOCOL_ERROR``
was last cleared, and is 0 when the bit is 0. ``CORE_RESET`` is set by every
reset of the ``clk`` domain, so software can see that it must load the
configuration again. ``FRAME_ACTIVE`` is 1 from the cycle that samples an
accepted start of frame to the cycle that samples the frame's last grid bin.
A start of frame that the block ignores leaves it at 0, and one sampled
between frames in the same cycle as a protocol error (an ``EARLY`` start, for
example) sets it for that cycle only. ``READY`` is 1 when the window is
cleared and the block waits for, or is in, a frame.

An access to an offset that is not listed ends at once with ``apb_pslverr`` at
1. A write to a read-only register has no effect and no error.

Configuration sets
~~~~~~~~~~~~~~~~~~

``EGO_X`` to ``DET_MIN`` form the staged set. A write of 1 to ``COMMIT``
copies the whole staged set into the committed set in one ``clk`` cycle. A
start of frame latches the committed set for its frame. The lane uses it from
the frame's first bin, and the update unit and ``grid_out_tuser`` load their
own copy when the frame's first row reaches the update unit, so two frames in
flight never share a set, and a set never straddles a start of frame.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

A write to ``TABLE_DATA`` writes the entry at ``TABLE_ADDR``, and a read
returns it. The lane reads the table in every cycle of a frame, so a
``TABLE_DATA`` access is refused with ``apb_pslverr`` at 1, and without
effect, when it reaches the ``clk`` domain while ``FRAME_ACTIVE`` is 1. A
``TABLE_DATA`` access and an accepted start of frame in the same ``clk``
cycle: the start of frame wins and the access is refused. Between frames, in
the drain that follows the last frame of a burst, and while a frame that the
block ignores streams, ``TABLE_DATA`` accesses are served. ``TABLE_ADDR`` is
served at any time.

Where requests meet
-------------------

============================================ ======================================
Requests                                     Outcome
============================================ ======================================
Contributions to one bank word in            all are added, in stream order, each
consecutive cycles                           in-flight result forwarded to the next
Drain against the flush lane                 never collide: the flush lane always
                                             uses the bank of the other column parity
Self-row partial sums against later rows'    a sum flushed while its row streams
contributions                                is added before the next row's
                                             contributions, a sum still pending at
                                             the row's end is added at the drain
A self share against a slot that holds       the share is added to that column's
another column                               sum and counted in ``FALLBACK_COUNT``
More partial sums pending at a row's end     the sums beyond the pair's last
than the pair's tail entries (37 in pair 0,  entry are added into that entry,
17 in pair 1, 15 in the others)              each counted in ``FALLBACK_COUNT``
Commit against a start of frame, same cycle  the frame takes the set committed
                                             before that cycle
``TABLE_DATA`` access against a frame        refused with ``apb_pslverr``, no effect
``TABLE_DATA`` write just after a frame's    served, and that frame uses the old
last bin                                     entry
Two APB transfers                            served in order; APB has one at a time
Reset of one domain during a crossing        see *Resets*
============================================ ======================================

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously into a two-flop synchronizer of its own domain.
The synchronizer's output then passes two more flip-flops, and only that
result resets the logic and opens the clock gates, so reset is asserted and
released synchronously, two cycles after the pin falls and four after it
rises. Both clocks must run while a reset is asserted.

====================================== =============================== =========================
Item                                   ``rst_n``                       ``presetn``
====================================== =============================== =========================
Minimum low time                       16 ``clk`` cycles               4 ``pclk`` cycles
What it resets                         sequencer, window state, update configuration of the
                                       unit, registers, counters,      APB handshake, APB
                                       output valid                    outputs
What it leaves                         table contents, bank contents   every ``clk`` register
                                       (cleared after release)
Ports while in reset                   both streams ignored,           ``apb_pready`` at 0,
                                       ``grid_out_*`` at 0             transfers held
Earliest start of frame after release  at the 160th ``clk`` edge,      not affected
                                       counting the first edge after
                                       ``rst_n`` rises as the first.
                                       An edge within the recovery or
                                       removal time of the rise may
                                       count or not.
Earliest APB transfer after release    any time (see below)            any time: held until
                                                                       4 ``pclk`` edges pass
====================================== =============================== =========================

``rst_n`` alone aborts every frame in flight, returns the committed and staged
sets, ``TABLE_ADDR`` and the counters to their reset values, sets
``CORE_RESET``, and leaves the ``pclk`` domain running. After release the
window is cleared, and a start of frame sampled before the 160th ``clk`` edge
is ignored with its frame.

A transfer to ``ID`` is answered by the bridge and never meets the reset.
Every other transfer that meets a reset of the ``clk`` domain is either
served or refused, and it is never served twice or served at the reset's
values:

- Served, it ends with ``apb_pslverr`` at 0 and takes effect once. Set up
  before ``rst_n`` falls, it takes effect before the reset, which then
  clears a register's new value but keeps a table entry's, and a read
  returns the value from before the reset. Set up after ``rst_n`` rises, it
  takes effect after the reset and finds the reset values, such as
  ``TABLE_ADDR`` at 0.
- Refused, it ends with ``apb_pslverr`` at 1, ``apb_prdata`` at 0 and no
  effect.

The outcome depends on the ``pclk`` edge that samples the transfer's setup
phase, and on whether the bridge takes the transfer at that edge or one edge
later (section *APB transfers*). It takes a crossing transfer one edge later
when it follows a crossing transfer without an idle cycle, and in the changed
revisions also when it follows ``ID`` or a refusal without an idle cycle:

============================================== ================== ==================
Setup phase sampled                            Taken at once      Taken one edge
                                                                  later
============================================== ================== ==================
three or more edges before ``rst_n`` falls     served             served
at the second edge before ``rst_n`` falls      served             served or refused
at the last edge before ``rst_n`` falls        served or refused  served or refused
while ``rst_n`` is low                         refused            refused
at the first to fourth edge after ``rst_n``    served or refused  served or refused
rises
from the fifth edge after ``rst_n`` rises on   served             served
============================================== ================== ==================

The register file serves and refuses nothing for 31 ``clk`` cycles after the
release, so that a ``presetn`` asserted with ``rst_n`` has cleared the
bridge's request first. It serves a request only if it has seen the request
low at the end of that time, and refuses one that is still raised then. The
bridge sees the ``clk`` domain's reset two ``pclk`` edges late, so the
request of a transfer set up while ``rst_n`` is low can rise as late as the
first edge after ``rst_n`` rises, well inside the 31 cycles. A transfer that
waits for the acknowledge of the one before it is refused by the bridge once
it sees the ``clk`` domain in reset. The register file keeps an acknowledge
that it gave before the reset until it sees the request low, in reset as
out of it, so the bridge never takes a new transfer on an old acknowledge.
The minimum low time of 16 ``clk`` cycles covers this handshake.

At power-up both domains start in an unknown state, and each reset alone is
defined only once the other domain has been reset since power-up. Assert
``presetn`` at power-up and release it no later than ``rst_n``: a ``pclk``
domain that was never reset holds its crossing request and the transfer it
carries at their power-up values, and once the ``clk`` domain leaves reset it
may serve that transfer, a write of any register among them. The four-state
reset run of ``rst_n`` alone from the unknown state shows this on the
layout's netlist.

``presetn`` alone leaves frames running. A transfer in flight when
``presetn`` is asserted is carried out whole or not at all, because the
address and data held for the crossing are not reset and stay stable.

Both together reset the whole block. A transfer between clocks that meets
either reset never delivers a mixture of old and new data.

Clock gates
-----------

The window and update unit, the lane, and the table each have a clock gate
with a test enable. The table's gate opens for frame activity and for a
table access. The others open from a start of frame until the last eight rows
of the burst have been sent. Every gate is open while its domain is in reset,
so that each synchronous reset reaches its flip-flops. The gates are not
visible at the ports.

Scan
----

``scan_en`` and ``test_mode`` at 1 select shift mode. Chains 0 to 6 shift on
``clk`` and chain 7 on ``pclk``, so no chain crosses a domain. In
``test_mode`` the reset synchronizers are bypassed and the clock gates are
open while ``scan_en`` is 1. The four synchronizer flip-flops are the only
flip-flops outside the chains.
