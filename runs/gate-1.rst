gate-1: the low-power revision's gated units against their ungated form
========================================================================

The patch ``low_power/clock_gating.patch`` gives the window's tail store one
clock gate per entry (96, with a second gate for the word of each pair's
last entry, 104 in all) and each self slot one gate (32). Review finding
LP-1 asks two checks of each gate's enable: a proof of each gated unit
against its form in the ``jerez_ogf_m1`` RTL, with the registers paired and
each gate read as its registers' load enable, and an assertion in every run
of the bench. Both were seen to fail on a deliberately wrong enable.

Proofs
------

``make lp_gate_proofs`` reads both forms of a unit with the open tools'
SystemVerilog front end, flattens them, reads every ICG cell of the gated
unit as the enable (with its test enable held low) of the flip-flops that
its output clocks, pairs the registers bit by bit by name, refusing the
proof where the two sets differ, merges the logic that is built alike in
both designs, and proves by induction that from every state in which the
pairs agree, every output and every register's next state agree for every
input. The assertions are dropped first, since they
hold no logic.

=================== ====== ================= ============= ==================
Unit                Gates  Register bits     Result        Wall time
                           paired
=================== ====== ================= ============= ==================
``ogf_window_tail`` 104    7,106             PASS, 7,440   1,204 s; 1,299 s
                                             points        before the logic
                                                           was merged first
                                                           (signoff-13)
``ogf_window_self`` 32     2,584             PASS, 3,682   481 s; 652 s
                                             points        before
=================== ====== ================= ============= ==================

The equivalence checker was tried first on the tail store, against the
gated unit synthesized in a wrapper that ties ``scan_en`` low. With paired
registers and library clock gates read as enables it ended without an
answer in 25 s, because it counts each gate's latch as a register with no
partner in the ungated unit. In its replace mode it passed in 14 s, but
that claim pairs no registers, which is less than LP-1 asks. The log lines
are in the tools' log excerpts.

A wrong enable
--------------

A copy of the patched RTL whose tail entry gates also open in a cycle that
clears the pair (``(append || clear)`` in place of ``append``), the case
that LP-1 names: the gate takes the bus's word while the ungated entry
holds.

- The assertions catch it. On the simulator's four-state workload run the
  bench reported BENCH PASS, since a cleared entry is never read, and the
  run exited 1 on 84 assertion errors, the first ``tail entry 0 of pair 0:
  column gate open while the entry holds``. Sign-off's bench on that copy
  failed 9 of its 16 runs on the same assertion (the bench check's log of
  that run: ``fail run/test=workload: %Error: ogf_window_tail.sv:142:
  Assertion failed ... column gate open while the entry holds``).
- The proof gave no answer on it within 3,600 s before the logic was
  merged first, nor within 2,400 s after (exit 124), which the target
  reports as FAIL.
- A second wrong enable, a self slot gate that ignores its second entry
  (``entry_select[0][i]`` alone), fails the proof outright: 2,144 points
  unproven, every bit of the slots' words and tags, in 1,725 s.
- The equivalence checker's replace mode on the wrong tail copy ended
  without an answer after 502 s.

The unchanged patch passes the bench on the simulator with no assertion
error, and sign-off's bench on it passes 16 of 16 runs (signoff-13).

Not run
-------

The proofs cover the two gated units. The rest of the revision's RTL
differs from ``jerez_ogf_m1`` only in the window's and the top's port lists,
which carry ``scan_en`` to the gates; the layout netlists are proved equal
to the revision's RTL by ``make lp_equiv``.
