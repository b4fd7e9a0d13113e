bench-4: tests of the second mends
==================================

Two faults were left in the RTL of commit 725f4bf. An APB transfer that
follows a crossing transfer without an idle cycle, set up while ``rst_n``
is low, was served after the release at the reset's values, and every
fallback of the self-row window dropped its share or sum. Each has a test
that fails on the RTL of commit 725f4bf and passes on that of commits
90abd3c and 35860b8. The bench was built with the simulator at ``-O1``
(C++ at ``OPT_FAST=-O1``, about 6.5 minutes a build).

Back-to-back transfers against ``rst_n``
----------------------------------------

The ``cdc`` run's ``rst_n`` part now also places 804 pairs: a first
transfer after an idle cycle (a ``TABLE_ADDR`` write of entry 0x15, an
``EGO_X`` write, a read of ``ID`` or a refusal), then, with no idle cycle, a
``STATUS`` write of 2, a ``TABLE_DATA`` write or a ``TABLE_DATA`` read. The
fall of ``rst_n`` is swept in 5 ns steps around the first transfer's
``apb_pready`` edge ``P0``, and in 0.1 ns steps from 0.3 to 1.5 ns after it,
with low times of 16 and 24 cycles. Both transfers are judged by the
interface's two-column table from the setup edges that the master
recorded, and the effects are read back after each pulse.

========================== ============================ ========================
Run ``reset_transfer``     Released revision            Changed revision
========================== ============================ ========================
RTL of commit 725f4bf      BENCH FAIL, 160 errors       BENCH FAIL, 280 errors
RTL of commit 90abd3c      BENCH PASS                   BENCH PASS
========================== ============================ ========================

Before the mend, 45 placements set up while ``rst_n`` was low were served on
the released revision after a ``TABLE_ADDR`` or ``EGO_X`` write at 16
cycles, every fine step from 0.3 to 1.5 ns among them, and 3 at 24 cycles;
on the changed revision 42 were, after each of the four first transfers::

    ERROR: 1111794.0 ns STATUS write after TABLE_ADDR write, rst_n low 16 cycles from 1.50 ns after P0, setup edge 8.50 ns from the fall (while rst_n is low, taken one edge later): served, the interface requires it refused
    ERROR: 1112154.0 ns STATUS write after TABLE_ADDR write, ... from 1.50 ns after P0 ...: STATUS 00000000 after the pulse, CORE_RESET 0
    ERROR: 1112814.0 ns TABLE_DATA write after TABLE_ADDR write, ... from 1.50 ns after P0 ...: written into entry 0, where TABLE_ADDR's reset value points

After the mend both revisions pass. On the released revision a transfer
set up at the second edge before the fall behind a crossing transfer was
refused once at 24 cycles, and on the changed one once behind a read of
``ID``, which the table's second column allows. The whole ``cdc`` run passes
on the mended released RTL in 1.74 ms of simulated time (4.7 s).

The new checks were seen to fail on bad inputs in copies of the RTL and the
bench: ``ID`` refused in reset, the sweep cut short (no setup edge at the
fifth edge after the rise), a refusal on the undelayed core reset, an extra
bridge cycle, a refusal of a transfer already served, and an acknowledge
that falls in reset before the request. The master's own placement checks
and the count of completed transfers were not seen to fail. The limits of
the placements are listed in ``tb/pending`` (``reset_transfer_back_to_back``).

Close frames
------------

The ``window`` run's ``close`` case (four frames of a fully occupied grid,
one rigid ego motion each) was regenerated from the reference model with
the conserving fallbacks and 13 tail entries: 0, 23, 64 and 71 fallbacks,
the occupied mass in the window equal to the input less what leaves the
grid. On the RTL of commit 725f4bf the run fails with 60 errors, the first
at bin (0,127) of the first frame::

    ERROR: 32786.0 ns frame 1 bin (0,127) at edge 32787: got mo 18 mf 0 vr 0 vt 0 u -3, expected mo 256 mf 0 vr 0 vt 0 u 0
    ERROR: 98854.0 ns FALLBACK_COUNT 1, expected 0

On the RTL of commit 35860b8 the ``window``, ``workload``, ``cdc`` and
``pair`` runs pass. The reference model's self-test fails three checks
with the old rule set as its fault (``OGF_MODEL_FAULT=fallback-drop``).
