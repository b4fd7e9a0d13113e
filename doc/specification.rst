Jerez-OGF specification
=======================

Jerez-OGF is the dynamic occupancy grid filter of the radar SoC. In each
20 Hz frame it takes one sensor's polar occupancy grid of 512 range rows by
128 azimuth columns, predicts it forward by one frame and fuses that frame's
measurements into it. The old grid enters on the west edge one bin per cycle
in row order, the measurements follow exactly eight row times (1,024 cycles)
later, and the updated grid leaves on the east edge. A frame takes 65,536
cycles of `clk` at 1.0 GHz, well inside the 100 us that the braking path
allows.

The block is hardened flat as one level, ``jerez_ogf``, in ASAP7. This
document is the design's plan: it fixes every field width and rounding rule,
the pipeline, the memories, the clocking and the floorplan. What is seen at
the ports and registers is specified in the interface document
(*Jerez-OGF interface*), and the review of this plan is kept in
*Jerez-OGF design review*.

Data formats
------------

All fixed-point values are two's complement where signed. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity. ``clamp(x, lo, hi)``
limits ``x`` to the closed range. A mass of 1.0 is 256.

Grid word
~~~~~~~~~

The 128-bit word of ``grid_in_tdata`` and ``grid_out_tdata`` holds one bin.

========= ======== ============ ==================================================
Bits      Field    Format       Meaning
========= ======== ============ ==================================================
8:0       ``mo``   unsigned     occupied mass, 0 to 256
17:9      ``mf``   unsigned     free mass, 0 to 256, with ``mo + mf <= 256``
25:18     ``vr``   signed Q3.4  radial velocity over ground, rows per frame
33:26     ``vt``   signed Q3.4  tangential velocity over ground, range-bin
                                lengths per frame, positive toward higher columns
39:34     ``u``    signed       sub-bin azimuth offset, 1/64 column, -32 to 31
127:40    none                  ignored on input, zero on output
========= ======== ============ ==================================================

An input bin with ``mo + mf > 256`` is invalid. It is taken as an empty bin
(all five fields zero) and counted in ``INVALID_COUNT``. That keeps the mass
bound of the window below.

Measurement word
~~~~~~~~~~~~~~~~

The 64-bit word of ``meas_tdata`` holds the evidence of one bin.

========= ======== ============ ==================================================
Bits      Field    Format       Meaning
========= ======== ============ ==================================================
8:0       ``zo``   unsigned     occupied evidence, 0 to 256
17:9      ``zf``   unsigned     free evidence, 0 to 256, with ``zo + zf <= 256``
25:18     ``zv``   signed Q3.4  ego-compensated Doppler radial velocity, rows
                                per frame
31:26     ``zu``   signed       measured azimuth offset, 1/64 column
63:32     none                  ignored
========= ======== ============ ==================================================

A measurement with ``zo + zf > 256`` is invalid. Its evidence is taken as
vacuous (``zo = zf = 0``, ``zv`` and ``zu`` kept) and it is counted in
``INVALID_COUNT``. A bin whose grid word and measurement are both invalid
counts twice. Only bins of accepted frames are counted, never those of a
frame that the block ignores. When a protocol error abandons a frame and its
offending input is sampled at edge ``t``, grid bins sampled up to edge
``t - 5`` and measurements sampled up to edge ``t - 11`` are counted, and
later ones are not (*Jerez-OGF interface*, section *Protocol errors*).

Window word
~~~~~~~~~~~

Each word of the sixteen window banks holds the accumulated prediction of one
bin. The mass fields carry enough integer headroom that they never overflow
(see *Mass bound*), and only the three moments saturate.

========= ======== =========== =================================================
Bits      Field    Format      Meaning
========= ======== =========== =================================================
15:0      ``wo``   unsigned 16 occupied mass, sum of contributions
31:16     ``wf``   unsigned 16 free mass
42:32     ``wr``   signed 11   radial velocity moment, saturating
53:43     ``wt``   signed 11   tangential velocity moment, saturating
63:54     ``wu``   signed 10   sub-bin azimuth moment, saturating
========= ======== =========== =================================================

A moment is weighted by the occupied mass only: ``(mass * value) >>> 6``.

Sine and cosine table
~~~~~~~~~~~~~~~~~~~~~

The 256x32 table holds one entry per column for each of two antenna layouts.
Entry ``128 * layout + j`` holds ``sin(theta_j)`` in bits 31:16 and
``cos(theta_j)`` in bits 15:0, both signed Q1.14. Software loads the table
through the register file. It is not reset.

Frame configuration
~~~~~~~~~~~~~~~~~~~

A configuration set is written by the MCU, committed, and latched at a start
of frame. Its fields (register layout in the interface document):

============ ============= ========================================================
Field        Format        Meaning
============ ============= ========================================================
``ego_x``    signed Q5.10  ego displacement along boresight in the frame, range-bin
                           lengths (positive toward the sensor's view)
``ego_y``    signed Q5.10  ego displacement across boresight, positive toward
                           higher columns
``yaw``      signed Q1.14  ego rotation in the frame, radians, positive toward
                           higher columns
``layout``   1 bit         antenna layout, selects the table half
``alpha``    Q0.8          azimuth offset gain
``beta``     Q0.8          tangential velocity gain
``gamma``    Q0.8          radial velocity gain
``det_min``  unsigned 9    smallest ``zo`` that counts as a detection
============ ============= ========================================================

Motion lane
-----------

For bin ``(i, j)`` with fields ``mo, mf, vr, vt, u`` and table entry
``(s, c)`` of column ``j`` in the frame's layout, the lane computes a
displacement in rows ``dr`` and in columns ``dc``, both in 1/1024 units::

    er  = (ego_x * c + ego_y * s) >>> 14
    et  = (ego_y * c - ego_x * s) >>> 14
    dr  = clamp((vr << 6) - er, -7168, 7168)
    dt  = clamp((vt << 6) - et, -7168, 7168)
    th  = (dt * R(i)) >>> 12
    dth = clamp(th - yaw, -32768, 32767)
    dc  = (c * dth) >>> 12

No intermediate value is truncated before its clamp. ``R(i) = floor(2^17 / (2i + 1))`` is the reciprocal of the bin's mid range,
``1/(i + 0.5)``, scaled by 2^16. The lane computes it once per row with a
serial divider. ``th`` is the angle that the tangential motion subtends, in
Q.14 radians, and ``dc`` converts the angle change to columns through
``d(sin theta) = cos(theta) d(theta)`` and 64 columns per unit of sine.

The largest motion is stated once, as a top speed of 7 range bins per frame
in any direction. The range displacement ``dr`` and the tangential
displacement ``dt`` are each clipped at 7 bins. Across the beam that bounds
the column motion at row ``i`` to about ``448 / (i + 0.5)`` columns, times the
cosine of the angle, which covers the whole row near range zero. The angle
clip of 2 radians then keeps ``dc`` within -128 and +128 columns, so the
whole part ``kc`` takes 8 bits.

The lane is first order in the displacement: it takes ``dt / (i + 0.5)`` as
the angle and ``cos(theta) d(theta)`` as the change of sine, and it leaves
out the growth of range by about ``dt^2 / (2 (i + 0.5))`` that crossing
motion gives. At close range that overstates fast crossing motion. For 6
bins of crossing motion on boresight the lane moves the object 36.6 columns
at row 10 where the geometry gives 31.6, 18.7 at row 20 against 17.9, and
agrees within 0.12 columns from row 40 on (``model/probe_column_clip.py``,
run lane-1 in ``runs/``). The same motion moves the object out by 1.6 rows at
row 10, 0.9 at row 20 and 0.4 at row 40, which the lane does not predict.

Splat
-----

The bilinear split is separable and takes the remainder at each step, so that
mass is conserved exactly. ``W`` is the parameter ``SPLAT_WEIGHT_BITS`` (6 to
10)::

    ka = dr >>> 10              kc = dc >>> 10
    fr = (dr & 1023) >> (10 - W)
    fc = (dc & 1023) >> (10 - W)
    near(v, f) = (v * (2^W - f) + 2^(W-1)) >>> W

The four targets are rows ``a = i + ka`` and ``a + 1`` and columns
``k = j + kc`` and ``k + 1``, with ``ka`` from -7 to +7 and ``kc`` from
-128 to +127. For each field value ``v`` among ``mo``, ``mf``,
``mr = (mo * vr) >>> 6`` and ``mt = (mo * vt) >>> 6``::

    v_a  = near(v, fr)          v_b  = v - v_a
    v_a0 = near(v_a, fc)        v_a1 = v_a - v_a0
    v_b0 = near(v_b, fc)        v_b1 = v_b - v_b0

Suffix ``a`` and ``b`` name rows ``a`` and ``a + 1``, suffix ``0`` and ``1``
columns ``k`` and ``k + 1``. The azimuth moment is not split like the other
fields. Each target gets the moment of its own occupied share about its own
column centre::

    q     = (dc & 1023) >> 4                        (1/64 column)
    o0    = u + q                                   o1 = u + q - 64
    wu_x0 = (mo_x0 * o0) >>> 6                      wu_x1 = (mo_x1 * o1) >>> 6

for ``x`` in ``a, b``. A perfectly tracked target at offset 0 that moves half
a column then gives +0.5 in column ``k`` and -0.5 in column ``k + 1``, which
is what the measurement will show.

A contribution whose five fields are all zero is suppressed, so a fraction of
zero never touches the far row or column, and a displacement of exactly +7
rows never touches the drained row. A target outside rows 0 to 511 or columns
0 to 127 leaves the grid and is dropped. No bin of one frame reaches a row of
another frame.

Mass bound
~~~~~~~~~~

The masses ``wo`` and ``wf`` take 16 bits, 255 bins of full mass. Rigid
motion gathers far less on one target: on a fully occupied grid under every
rigid motion of the window study (below) no target gathers more than about
25 full bins, ten times under the limit. Only a field of per-bin velocities
that converges more than 255 full bins on one target reaches it. Each mass
field then saturates at 65,535 on its own, and every addition that
saturates is counted (below), though the mass it loses is not. Every share
is non-negative, so a saturated mass sum is the same in any order.

Each of ``wr``, ``wt`` and ``wu`` saturates on its own at its field's limits.
An addition saturates when its exact sum lies outside the field's range;
reaching a limit exactly does not count. Every addition that saturates one or
more of the five fields counts once in ``SATURATION_COUNT``: additions into a
self sum, into a bank word (crossbar and flush lane), into the last tail
entry, and of a tail entry at the drain alike. The self sums carry the window
word's field widths.

Accumulation order
~~~~~~~~~~~~~~~~~~

Saturation makes the moment sums depend on order, so the order is part of the
function. For window bin ``(x, k)``:

1. Contributions from old rows ``x - 7`` to ``x - 1`` are added in stream
   order (row, then column), each with saturation.
2. The contributions of old row ``x`` itself are summed in stream order, with
   saturation, into the partial sums of the self-row window. Each partial sum
   that the window flushes while row ``x`` streams is added to the word, in
   the order of the flushes.
3. Contributions from old rows ``x + 1`` to ``x + 7`` are added in stream
   order.
4. The partial sum that is still pending when row ``x`` ends is added last,
   from the tail store, when the row is drained.

The mass fields give the same result in any order. The reference model
follows this order exactly.

Accumulation window
-------------------

A bin of old row ``i`` lands on rows ``i - 7`` to ``i + 7``. Row ``x`` is
complete once old row ``x + 7`` has passed, and it is drained while old row
``x + 8`` streams, when its measurements arrive. Sixteen rows are live at
once: the drained row and fifteen that still accumulate.

Row ``r`` uses window slot ``s = r mod 16``, pair ``p = s mod 8`` and half
``h = s div 8``. Column ``k`` of that row lives in bank ``2p + (k mod 2)`` at
address ``64h + (k div 2)``. The four contributions of one bin go to four
different banks, so each bank does at most one read, add and write-back per
cycle for the crossbar.

Rows ``i - 8`` and ``i`` share pair ``i mod 8``. While old row ``i`` streams,
that pair serves two jobs:

- The drain reads row ``i - 8``, one column per cycle in column order, adds
  the row's tail entries, and writes zero behind it for row ``i + 8``.
- Every contribution of old row ``i`` to row ``i`` goes into the self-row
  window, a set of partial sums in flip-flops that follows the target
  column. The flush lane adds one partial sum a cycle to its bank word by a
  read, add and write-back, always in the bank of the other column parity
  than the drain's. What is still pending when the row ends waits in the
  tail store and is added when the row is drained.

Each bank's read, add and write-back is a loop. Results still in flight are
forwarded to a later read of the same word, the drain's included, so
back-to-back contributions to one word give the sum in stream order.

Self-row window
~~~~~~~~~~~~~~~

The drain takes every other slot of both banks of pair ``i mod 8`` and the
flush lane the rest, one flush per self column. Every self sum therefore
has to be combined into as few partial sums as possible inside the row
time. Under rigid motion the targets keep their order at any range, so the
window follows the target column rather than the source column, and the
column motion itself is not limited.

The window has two sets of slots, one for each row parity, so that a row's
pending sums can move to the tail store while the next row fills the other
set. Even rows use 64 slots and odd rows 32, because row 0 can leave sums
pending over 63 columns. A slot holds a partial sum, a valid bit and the
column's upper bits, and column ``k`` uses slot ``k mod 64`` in an even row
and ``k mod 32`` in an odd row. A bin's own-row shares are
those that stay inside the grid and are not all zero. For bin ``j`` of old
row ``i``, at stage ``P8``:

1. The flush lane takes the lowest pending column whose parity differs from
   ``j``'s, whose partial sum was started by bin ``j - 2`` or earlier, and
   that lies below the lowest target ``L`` of bin ``j - 1``. The column is
   final under rigid motion, because later bins target ``L`` or higher. A
   sum that bin ``j - 1`` started, in an empty slot or one that its own
   flush emptied, waits for the next bin of its parity.
2. The bin then adds its shares for columns ``k`` and ``k + 1`` into their
   slots. A share whose slot is empty, or emptied by this cycle's flush,
   starts a new partial sum. A share whose slot holds another column
   (64 or 32 or more columns apart) is added to that column's sum and
   counted in ``FALLBACK_COUNT``, so its mass is kept in the same row.
3. ``L`` becomes the bin's lowest target column. A bin without self shares
   takes the previous ``L`` plus one, as if it moved like its neighbour, so
   that sums that a sparse row leaves behind are flushed. ``L`` starts at 0 at
   column 0 and stops at 127.

A share that arrives for a column after the column was flushed starts a new
partial sum, which is flushed or stored in turn, so every share reaches the
word. The flush lane reads and writes back its word in the same stages as
the drain reads and writes zero (``P8`` to the bank loop's write-back), so
the two use banks of opposite parity at the read port and at the write port
alike.

When the row has ended, its pending sums move to the tail store in column
order. The store holds 37 entries for pair 0, which takes rows 0 and 8, 17
for pair 1 and 15 for each other pair, each a sum, its column and a valid
bit. The
move clears all of the pair's entries at the fourth edge after the edge
that loads the row's last bin into ``P8``, one edge after the drain of the
same pair has taken its last entry, and then writes one sum a cycle from
the second edge after that, so it ends within 70 cycles, before the next
row of the same parity reaches the set. A row with nothing pending leaves
its pair's entries cleared. A sum beyond the pair's last entry is added
into that entry, with saturation, and counted in ``FALLBACK_COUNT``, once
for each sum. When the row is drained eight row times later, the valid
entry whose column matches the drained column is added to the word. Both
fallbacks move mass to another column of the same row but keep it, so mass
is lost only where it leaves the grid and where a mass field saturates. A
protocol error and ``rst_n`` empty both slot sets, every tail entry and any
move in progress, and set ``L`` to 0.

Under rigid ego motion of up to 7 bins a frame in any direction, with any
yaw of up to 0.043 radians a frame (49 degrees a second) either way, the
window is exact on a fully occupied grid from row 13 on, and closer in below
these speeds: 0.25 bins a frame at rows 0 to 2, 0.5 at rows 3 and 4, 0.75
at rows 5 to 7, 1.0 at rows 8 and 9, 1.75 at row 10, 2.25 at row 11 and 2.5
at row 12. Inside that bound a window without slot or entry limits holds at
most 37 sums at the end of row 0, 17 at row 1, 15 at rows 3 and 5, 14 at
rows 10 to 12 and 13 at every other row, over at most 63 columns, and no two
pending columns share a slot (run window-4, every integer ego motion below
the bound). Pairs 0, 1, 3 and 5 are therefore full at the bound's edge, and
pairs 2, 4, 6 and 7 keep one or two entries in hand.
Beyond the bound a fallback occurs from the speeds below, the lowest found
in any direction with yaws of 0 and 0.043 radians either way
(``model/window_study.py``, run window-4), and the study saw at most 69
fallbacks in one frame:

===== ========== ========== ==========
Row   No yaw     +0.043 rad -0.043 rad
===== ========== ========== ==========
0     0.274      0.253      0.296
1     0.353      0.288      0.417
2     0.509      0.401      0.616
3     0.712      0.562      0.862
4     0.915      0.722      1.148
5     1.170      0.882      1.542
6     1.515      1.054      2.312
7     2.322      1.335      none
===== ========== ========== ==========

Speeds are in bins a frame, and none means no fallback up to 7. With these
three yaws the window is exact at every speed up to 7 bins a frame from
row 8 on, and from row 7 with a yaw of -0.043 radians.

These rows and speeds, where mass moves to another column of the row, and
the lane's geometry above are where the prediction is still wrong. Bins with
velocities of their own also fall back wherever the targets of neighbouring
bins lie 64 or more columns apart in an even row or 32 in an odd row, or
leave more sums pending at a row's end than its pair holds. Under ordinary
motion at close range the moment fields can saturate too: a fully occupied
grid moving 5.1 bins a frame at 138 degrees with the largest yaw gives 61
saturating additions in one frame of the reference model, each counted in
``SATURATION_COUNT``.

After ``rst_n`` is released and after a protocol error, the window writes zero
to all 2,048 words through the banks' write ports, 128 cycles, before a start
of frame is accepted. After the last frame of a burst, the sequencer keeps
counting row times, and the window and update unit stay clocked, until the
last eight rows have been drained and sent.

Update unit
-----------

For drained bin ``(x, k)`` the update unit takes the window word
``wo, wf, wr, wt, wu`` (tail entry added) and the measurement
``zo, zf, zv, zu`` of the same bin.

Evidence combination
~~~~~~~~~~~~~~~~~~~~

The predicted masses are clamped to a total of one inside the normalization
of the Dempster-Shafer rule, so no stage is added for the clamp::

    S  = wo + wf
    sc = max(S, 256)
    No = wo * (256 - zf) + (sc - S) * zo
    Nf = wf * (256 - zo) + (sc - S) * zf
    D  = 256 * sc - wo * zf - wf * zo
    mo' = floor(256 * No / D)
    mf' = floor(256 * Nf / D)

With ``S <= 256`` this is the ordinary rule with ignorance ``1 - mo - mf``.
With ``S > 256`` the prediction is scaled to a total of one and has no
ignorance. ``No + Nf <= D``, so ``mo' + mf' <= 256``.

Total conflict, ``D = 0``, arises only when a prediction wholly on one side
meets a measurement wholly on the other, such as (1, 0) against (0, 1). The
result is then the measurement, ``mo' = zo`` and ``mf' = zf``, and the bin is
counted in ``CONFLICT_COUNT``. Only the masses are replaced; velocity and
azimuth follow the rules below as for any other bin.

Velocity and azimuth
~~~~~~~~~~~~~~~~~~~~

The predicted values are the moments divided by the occupied mass::

    pq(m, lo, hi) = 0                                   if wo = 0
                  = clamp(sgn(m) * floor(|m| * 64 / wo), lo, hi)  otherwise
    pr = pq(wr, -128, 127)     pt = pq(wt, -128, 127)     pu = pq(wu, -32, 31)

A bin is a detection when ``zo >= det_min``. The outputs are::

    not a detection:            vr' = pr    vt' = pt    u' = pu
    detection, wo = 0:          vr' = zv    vt' = 0     u' = zu
    detection, wo > 0:
        e   = zu - pu
        u'  = clamp(pu + ((alpha * e) >>> 8), -32, 31)
        vt' = clamp(pt + ((beta * e * (2x + 1)) >>> 17), -128, 127)
        vr' = clamp(pr + ((gamma * (zv - pr)) >>> 8), -128, 127)

The tangential gain works on the azimuth residual scaled by the bin's range.
The term neglects ``cos(theta)``, which the update unit has no table port
for, so ``beta`` is set for the sensor's main field of view.

The output word carries ``mo'``, ``mf'``, ``vr'``, ``vt'`` and ``u'`` in the
grid word's fields, with bits 127:40 zero.

Pipeline and latency
--------------------

The row latency of 1,049 cycles and the measurement latency of 20 cycles leave
20 register stages from the grid-in pin to the grid-out pin. Because the drain
of row ``x`` runs in step with old row ``x + 8``, the measurement of bin
``(x, k)`` is delayed by exactly the depth ``A`` of the grid path before it
meets the drained prediction.

======================================= ======= ================================
Segment                                 Stages  Contents
======================================= ======= ================================
A: grid-in pin to bank read             9       input register, table and lane
                                                (3), weights and products (3),
                                                crossbar (2)
Measurement path                        9       input register and eight delay
                                                stages
U: bank read to grid-out pin            11      macro read and retime (2), tail
                                                merge (1), combination with
                                                normalization (5), alpha-beta
                                                (2), output register (1)
======================================= ======= ================================

The split may move between A and U, but ``A + U`` never exceeds 20, and the
measurement path always has exactly ``A`` stages including its input
register. Long paths are fixed by splitting arithmetic, never by adding a
stage.

A measurement bin sampled at clock edge ``t`` leaves as output bin at edge
``t + 19`` and is sampled by the receiver at ``t + 20``. Bin ``(x, k)`` of the
old grid enters 1,024 cycles before its measurement, so its updated bin is
sampled 1,044 cycles after it enters. A whole frame takes 65,535 + 1,024 + 20 =
66,579 cycles from the edge that samples the first grid-in bin to the edge
that samples the last grid-out bin.

Units and stages
----------------

The registers of the path are numbered from the pins. ``P1`` is the input
register, sampled at edge ``t``, and ``Pn`` is loaded at edge ``t + n - 1``.
The bank macros' own input register is ``P10`` and the output register is
``P20``.

================ =========== ===================================================
Unit             Stages      Job
================ =========== ===================================================
top              P1          input registers, resets, clock gates
row sequencer    from P1     row, column and frame counters, protocol checks,
                             drain schedule, clear, frame configuration latch
motion lane      P2 to P5    table read and ego products (P2, P3), range
                             and tangential terms (P4), angle to columns (P5)
splat            P4 to P7    moments (P3), row split (P5), column split (P6),
                             azimuth moments and suppression (P7)
window           P8 to P12   crossbar (P8, P9), banks (P10), drained word
                             retimed with the results in flight (P11),
                             gather and tail merge (P12); self-row window
                             (P8), flush lane (P8), tail store, drain and
                             clear
update unit      P2 to P20   measurement delay (P2 to P12), combination
                             (P13 to P17), alpha-beta (P18, P19), output
                             register (P20)
register file    ``clk``     staged and committed sets, status, counters, table
                             access
APB bridge       ``pclk``    APB slave and the handshake to the register file
================ =========== ===================================================

The units meet at these boundaries. Signals named at ``P1`` are computed from
the input register and the sequencer's state in the same cycle.

- Sequencer to lane, at ``P1``: bin valid, row ``i``, column ``j``, the grid
  word's low 40 bits, and the frame's ``ego_x``, ``ego_y``, ``yaw`` and
  ``layout``. The table address for a bin is known at ``P1``, so the table
  samples it at the edge that loads ``P2``.
- Splat to window, at ``P7``: four contributions (rows ``a``, ``a``,
  ``a + 1``, ``a + 1`` and columns ``k``, ``k + 1``, ``k``, ``k + 1``), each
  with a valid bit, target row and column, a window word and a mark for the
  source's own row, plus the source row and column of the bin and the lowest
  column among its own-row shares.
- Sequencer to window, at ``P1``: drain valid, drained row and column, clear
  start; the window answers with clear busy.
- Window to update unit, at ``P12``: drained valid, row, column and word.
- Sequencer to update unit: the frame's set, which the update unit copies when
  bin (0, 0) of the frame reaches ``P12``.
- Abort: a protocol error or reset clears every valid bit in flight.

Clocks, modes and resets
------------------------

======== ========= ======================= ================ ==========================
Clock    Port      Functional mode         Scan shift mode  Uncertainty setup / hold
======== ========= ======================= ================ ==========================
``clk``  ``clk``   1.000 ns                10 ns            30 ps / 8 ps
``pclk`` ``pclk``  10 ns, asynchronous     10 ns            300 ps / 8 ps
======== ========= ======================= ================ ==========================

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are 1, each domain shifts its own chains, and no chain crosses a
domain. Timing is signed off at SS 0.63 V 100 C with 5% OCV for setup and
hold, and at FF for hold.

Each reset is asserted asynchronously into a two-flop synchronizer of its
domain, whose output then passes two ordinary flip-flops. Only that result
resets logic and opens clock gates, so the reset seen by the logic is
synchronous at both edges. A reset that falls just before a clock edge
therefore never reaches a flip-flop's D input or a gate enable inside its
setup window. The four synchronizer flip-flops are the only flip-flops without
scan, because ASAP7 has no scan flip-flop with an asynchronous reset, and
they are bypassed in ``test_mode``. Every other flip-flop has a synchronous
reset or none. The interface document gives each reset's minimum length and
what a reset of one domain alone does.

The ``pclk`` domain holds only the APB bridge. Every register lives in the
``clk`` domain and is reached by a four-phase request and acknowledge
handshake. The address, data and direction held for the crossing are stable
from request to acknowledge and are not reset, so a reset of either domain in
any cycle of a transfer never delivers a mixture.

Memories and wrappers
---------------------

============== ===== ====================== ============== =====================================
Memory         Count Macro                  Size           Use
============== ===== ====================== ============== =====================================
Window bank    16    ``fakeregfile_128x64`` 8.36 x 33.6 um 1R1W, pins on the left edge on M4,
                                                           typical view only
Table          1     ``fakeram7_256x32``    8.36 x 42.0 um single port, two layouts of 128 columns
============== ===== ====================== ============== =====================================

Each macro, clock gate and synchronizer sits behind a wrapper module
(``ogf_bank_ram``, ``ogf_table_ram``, ``ogf_clock_gate``, ``ogf_sync`` and
``ogf_reset_sync``). The project's own simulation models of both macros are in
``sim/``, because the kit ships none for the register file with the right
ports. A read of a word that is written at the same edge returns the old
word. The bank's write mask is tied to all ones. The banks' timing view is
typical only, so its figures are estimates and its cells take a 10% derate.

Sizes and margins
-----------------

The macros take 16 x 280.9 + 351.1 = 4,845 um2. Before the first synthesis,
the standard cells were estimated at about 9,000 um2, including about 9,000
window flip-flops and about 6,600 hold buffers. The hold buffers follow from
the banks' 144 input pins each (7 read address, read enable, 7 write address,
write enable, 64 data and 64 mask bits, the mask tied off) and the 50 ps hold
that the banks' view asks against a flip-flop's clock-to-output of about
20 ps at FF, which is about three buffers a driven pin. At 52% starting
utilization the core is then (9,000 + 4,845) / 0.52 = 26,600 um2, or about
205 x 128 um at 1.6:1.

A pair of banks with a 24 um channel is 2 x 8.36 + 24 = 40.7 um wide, so a
row of four pairs is 162.9 um, which leaves about 80 um of the core's width
for the lane and splat in the west and the update unit in the east. The
channel holds both banks' read, add and write-back loops (about 2 x 180
flip-flops of address, data and forwarding) and their hold buffers.

The cell count is taken at the first synthesis and the hold buffers at the
first placement. ``SPLAT_WEIGHT_BITS`` is then set, within 6 to 10, to the
value that brings the design nearest 50,000 instances, and the outline is
recomputed and frozen with the RTL. The floorplan document
(*Jerez-OGF floorplan*) gives the counts and the outline from the named runs.

The outline is sized from the netlist and frozen with the RTL. The
floorplan stage sizes the core for 52% starting utilization at 1.6:1 from
the standard cells as their scan twins, the estimated macro hold buffers,
the spare cells and the macros. For the netlist of the window sized to the
bound (synth-8) that gives a core of 276.264 x 172.800 um (640 rows of
5,116 sites) and a die of 280.584 x 177.120 um (49,697 um2), which every
configuration keeps. The specification's limits hold the die to 38,100 to
54,000 um2 and 1.55 to 1.65 times as wide as tall, and the floorplan check
holds the start to 51% to 53%.

The plan's size of about 50,000 instances was an estimate, and the first
synthesis corrects it. That synthesis (run synth-1) gave 67,887 cells and
14,284 registers, and the first placement 77,322 instances, about 55% over
the estimate. The window's flip-flops and forwarding are the cause: the tail
store and the three-deep forwarding of the sixteen bank loops were not in
the plan's 9,000 window flip-flops, and the update unit's dividers are
larger than assumed, while the macro hold buffers came out at about 1,300
instead of 6,600. ``SPLAT_WEIGHT_BITS`` moves the count by less than 0.2%
(size-1), so it stays at 8, and no cell is added or removed to reach a size.
The self-row window that follows the target column (DR-13) adds about 5,100
flip-flops: synthesis gives 87,713 cells, 19,389 registers and 17,715 um2
(synth-5). In the outline frozen for the first RTL that was 63.2% at the
start (place-10), so the core is sized again from this netlist, at 52.0%
(place-12).

Instances are counted in the placed database: every standard cell, including
scan flip-flops, clock gates, buffers, hold buffers, tie cells and tap cells,
and the 17 macros. Filler and decap cells are left out, because they are
added only at routing.

Floorplan
---------

::

   north edge
   +---------------------------------------------------------------+
   | meas  | [P0a>|<P0b] [P1a>|<P1b] [P2a>|<P2b] [P3a>|<P3b] |      |
   | regs  |                                                  |      |
   |       |  spine: contribution and flush buses, measurement | grid |
   | lane, |  delay line, drain and its pipeline              | out  |
   | splat |                                                  | pins |
   | grid  |                                                  | upd. |
   | in    |                                                  | unit |
   | table>| [P4a>|<P4b] [P5a>|<P5b] [P6a>|<P6b] [P7a>|<P7b] |      |
   | APB   |                                                  |      |
   +---------------------------------------------------------------+
   south edge: apb_, clk, pclk, resets, test, scan

- Pairs 0 to 3 stand along the north core edge and pairs 4 to 7 along the
  south edge, each row 6.48 um inside the edge, so that the top's feed rows
  run near the banks' middles. Within a pair the even-column bank is
  mirrored so that its pins face east, and the two banks face each other
  across a channel of 24 um. Pairs stand back to back with no gap.
- The table stands at the south end of the west region, flush with the south
  edge, mirrored so that its pins face east toward the lane. The APB bridge
  sits beside it, close to the ``apb_`` pins.
- The lane, splat and crossbar root sit in the west, next to ``grid_in_``. The
  measurement input registers sit in the north-west corner, within reach of
  both the base pins on the west edge and the ECO's pins on the western
  quarter of the north edge.
- The drain and the update unit sit in the east, against ``grid_out_``.
- Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6
  straps, vertical M7 straps densest over the macro rows, straps over each
  bank's M4 supply pins, and the M8 and M9 mesh that carries the top's power.

Clock, scan and power
---------------------

The clock tree is built from a root on the south edge. The banks' clock pins
hang on the register tree, not on a separate macro tree, so that a bank and
its loop registers are clocked together. Clock gates (ICG cells with a test
enable) stop the window, lane and update unit between bursts of frames. The
table has its own gate, opened by frame activity or by a pending table access.

Every functional flip-flop is a scan flip-flop. The chains are stitched by
location after the first global placement, seven on ``clk`` and one on
``pclk``. No chain ends on a synchronizer's first stage. SLVT cells are
limited to 35% of cells, and LVT is unrestricted.

The banks draw 2.5 mW each and the table 0.8 mW, about 5 W/mm2 along the macro
rows. Static IR drop must stay under 2% on each rail, analysed with discrete
feed points at the pitch that the integration notes ask of the top.

Spare cells
-----------

The block carries spare gates for metal-only changes after tapeout. They
are placed in clusters, each in one row:

=================== ===== ============================================
Cell                Count Use
=================== ===== ============================================
``NAND2x1``         2
``NOR2x1``          2
``INVx1``           2     one of them serves as the mux's select inverter
``BUFx2``           1
``AO22x1``          1     2:1 mux, with an inverter on the select
``AOI21x1``         1
``OAI21x1``         1
``TIELOx1``         1     holds every input of the cluster low
=================== ===== ============================================

The kit has no 2:1 mux cell, so the AO22 with one of the cluster's
inverters takes that role. All are RVT, which leaves the SLVT share and
the leakage near unchanged. One cluster stands at each point of a lattice of
about 25 um over the core, moved off any macro to its nearest free side, and
one in the middle of each of the eight bank channels. On the 276 x 173 um
core that is a lattice of 11 x 7, so 85 clusters and 935 cells (78 um2).
The lattice keeps a spare gate within about 18 um of every cell, so that a
change in the banks' loops or the spine can be wired without a long
detour. The spare cells are counted in the starting utilization.

No spare flip-flops are placed. Every flip-flop of the block is a scan
flip-flop on a chain and is matched to an RTL register by the equivalence
proofs. A spare flip-flop would be a register that neither the chains nor
the proofs account for, and a sink that the clock tree would have to take.
A metal-only change that needs state is therefore not planned.

The spare cells are added after the scan stitch, before the timing-driven
placement, as fixed instances marked do-not-touch, with their tie nets also
do-not-touch. No later stage sizes, moves or removes them, and the outputs
stay open. The cells are named ``spare_<cluster>_<slot>_<cell>``, and the
tie net ``spare_<cluster>_tie``.

ECO readiness
-------------

The ECO moves the measurement pins to the western quarter of the north edge,
raises the measurement input delay to 550 ps and the grid-out output delay to
500 ps, and freezes everything else. The base is therefore placed, clocked and
routed against 550 ps on ``meas_*`` and 500 ps on ``grid_out_*``, and signed
off against its own budgets of 450 ps and 400 ps. The measurement input
registers sit in the north-west corner, and every output comes straight from a
flip-flop placed at the east edge, so the ECO needs no flip-flop to move.

Revisions
---------

The block is delivered in four revisions. The requirements ask for the first
two, and the other two are offered beside them.

==================== ================================ ====================================================
Revision             Built from                       Differs from the base in
==================== ================================ ====================================================
base                 the frozen RTL, by the flow      (the base)
north                the base's routed database, by   the measurement pins on the north edge and their
                     the ECO                          routes, and is proved equal to the frozen RTL
``jerez_ogf_m1``     the base's routed database, by   the bridge's held access phase (DR-18), made of
                     the metal-only change            spare gates on M1 to M5
``jerez_ogf_eco_m1`` the north revision's routed      the same change as ``jerez_ogf_m1``
                     database, by the metal-only
                     change
==================== ================================ ====================================================

The metal-only change gives the APB bridge's state register one more term in
its next state. The register keeps ``DONE`` while ``apb_psel`` and
``apb_penable`` are both 1 and ``presetn`` is released, so that the access
phase that ended a transfer is not taken as a new one. The frozen RTL with
this change is the patch in ``eco/``. In the netlist both state bits hold
their RTL code (``IDLE`` 00, ``DONE`` 11), so each bit's next state is the
old one ORed with that term.

Seven spare gates form the term. The ``BUFx2`` of cluster 0 (at x 12.6 um,
y 14.9 um, the nearest to the ``apb_penable`` pin) buffers the input, since
every input port must reach logic through a buffer. Six gates of cluster 1
(at x 36.9 um, y 14.9 um, the nearest to the state register, the reset
register and the ``apb_psel`` buffer) take the existing ``apb_psel``
buffer output, the bridge's active-high reset and the state register's
outputs:

=========================== ================================================
Spare gate                  Drives
=========================== ================================================
``spare_0_6_BUFx2``         ``held_penable``, ``apb_penable`` buffered
``spare_1_0_NAND2x1``       ``held_access_n``, NAND of ``apb_psel`` and
                            ``apb_penable``
``spare_1_2_NOR2x1``        ``held_access``, the access held and the reset
                            released
``spare_1_3_NOR2x1``        ``held_done``, state ``DONE`` from both
                            inverted outputs
``spare_1_7_AO22x1``        ``held_state_d0``, bit 0 of the next state
``spare_1_8_AOI21x1``       ``held_state_d1_n``
``spare_1_4_INVx1``         ``held_state_d1``, bit 1 of the next state
=========================== ================================================

Cluster 1 keeps a NAND2, an inverter, the buffer and the OAI21 free, on its
tie net, and cluster 0 all but its buffer. The other 83 clusters are
untouched, so 928 spare cells stay free. No cell is added, removed, resized
or moved, and the 16 nets whose pins change are routed again on M1 to M5.
M6 to M9 and the vias above V4 are held unchanged, so nine masks (M1 to M5
and V1 to V4) change.

Speed grades
------------

The SoC's memory fabric also comes in an LPDDR5X-8533 grade, whose clock is
one eighth of 8,533 MT/s. The block is delivered for it as a fifth
configuration, ``jerez_ogf_8533``, which drops into the base's slot at the
top.

============================ ============================ ============================
Item                         1.0 GHz configurations       ``jerez_ogf_8533``
============================ ============================ ============================
``clk`` in ``func``          1.000 ns                     0.9375 ns (1.0667 GHz)
Frame                        66.6 us                      62.4 us
RTL                          frozen (base, north); with   the frozen RTL with the
                             the bridge change            bridge change of
                             (``jerez_ogf_m1``,           ``jerez_ogf_m1``
                             ``jerez_ogf_eco_m1``)
Macro ratings for IR drop    2.5 mW a bank, 0.8 mW the    2.667 mW a bank, 0.854 mW
                             table                        the table
Grid below M8                as in *Clock, scan and       the M6 straps over the
                             power*                       macros 0.416 um wide, the
                                                          core M5 straps 0.216 um
                                                          wide and the core M6
                                                          straps at 2.7 um; the core
                                                          M7 straps as in the base
============================ ============================ ============================

Everything else is the same as in ``jerez_ogf_m1``: the ports, their
behaviour in every cycle, the latencies in cycles (a frame of 66,579 cycles,
1,044 cycles from a row's old state to its first updated bin, 20 cycles from
a measurement bin to the east edge), the uncertainties, the port budgets in
picoseconds, ``pclk`` and scan shift at 100 MHz, the corners and OCV, the
routing layers and the SLVT bar. The die, the pins and their order, the M8
and M9 mesh and its feed points are those of the base, and the macro field,
the spare clusters and the port register regions are placed as in the base.
Placement, clock tree and routing are the grade's own. No stage is added,
since the grid and measurement paths have none to spare.

Low-power revision
------------------

``jerez_ogf_lp`` is the block at 1.0 GHz with the window's two widest
stores clocked only in the cycles that load them. During a frame every other
configuration clocks all 27,348 scan flip-flops on every edge, because the
window, lane and table gates open for the whole burst, yet on the sustained
workload each of the tail store's entries loaded in at most 0.07% of a
frame's cycles and each self slot in 1.3% to 2.5% (run power-1, with 12
entries a pair and 16 slots a set). A static, fully occupied grid loads the
first three entries of each pair in 0.096% of the cycles. The store has 144
entries, 10,368 flip-flops in all, and the two slot sets 96 slots. The
revision is the RTL
of ``jerez_ogf_m1`` with the patch ``low_power/clock_gating.patch``, and its
ports behave in every cycle as those of ``jerez_ogf_m1``. It drops into the
base's slot at the top: the die, the pins and their order, the M8 and M9
mesh and its feed points are the base's, and so are the clock, the
budgets, the latencies and the macros' clock pins on the window and table
clocks. Placement, clock tree and routing are its own.

=============================== ====== ====== ==========================================
Registers                       Bits   Gates  Gate enable
=============================== ====== ====== ==========================================
tail entry e of pair p, column  71     144    ``write_pair`` = p, ``append``, not
and word (word of every entry                 ``full``, ``entry_count`` = e
but the pair's last)
word of the last entry of       64     8      the same for the last entry, or
pair p                                        ``write_pair`` = p, ``append`` and
                                              ``full`` (a merge)
self slot i, word and tag       65 or  96     ``slot_load[i]``, the select of the
                                66            share of the slot's column parity
=============================== ====== ====== ==========================================

Each gate is the project's clock-gate wrapper, below the window's own gate,
with its test enable on ``scan_en``, so that every gate is open in shift
mode. A gated register takes its input at every edge that its gate passes
and has no recirculating multiplexer, so each enable is exactly the load
condition of its registers in ``jerez_ogf_m1``: it is high in every cycle
in which the ungated register would change and low in every cycle in which
the ungated register would hold a value other than its input. The enables
are formed from registers (``transfer_pair``, ``transfer_pick_q`` and
``entry_count`` for the tail, ``entry_select`` for the slots) through a few
gates, so that they meet setup at the gate, whose clock comes earlier than
its registers'. No gate lies in the lane's cone.

Two checks hold the rule. Each gated unit (``ogf_window_tail``,
``ogf_window_self``) is proved to have the same outputs and next state as
its ``jerez_ogf_m1`` form from every state in which its registers agree,
for every input, with the registers paired by name and each gate read as
the enable of the registers that it clocks (``make lp_gate_proofs``). The
patched units also carry assertions that check every gate against the
ungated next state in both directions, in every run of the bench.

The placement moves each clock gate that clocks only flip-flops, 128 at
most, to the median of its registers before legalization, and the tree
builder balances the leaves below the gates with the others. After
routing, one more stage swaps SLVT logic cells back to LVT wherever the
setup slack at SS of the cell's paths and of its drivers' paths stays 22 ps
or more, and the worst slack stays at 20 ps or at its value before the
stage where that is less, because the later clock of the
balanced tree makes the repair before routing choose SLVT for about twice
the base's share of cells, and their leakage would otherwise raise the
revision's power between frames above the base's.

The macro ratings are energy per access, so they scale with the clock. The
grade keeps the block's IR share of 1.6% per rail, and its core is the
base's, 47,738 um2, which holds the starting utilization within 51% to 53%.
