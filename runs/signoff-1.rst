signoff-1: first full pass, both modes, every corner
====================================================

The whole sign-off command ran twice on the routed layout. The first run
(``full1``, on route-1) was stopped after 13 of its checks, once it had shown
two classes of failure; the second (``full2``, on route-2) ran to the end.
Both read the committed configuration, ``signoff run
signoff/jerez_ogf.toml``, with six and eight cores.

First run
---------

The first run passed lock, size, design, placement, crossings, LVS,
equivalence, bench, parasitics, slack, corners, coverage and grid, and failed
two checks::

    FAIL  structure    4 of 7 items passed, 115 s
            fail constant_output: 88 constant outputs not listed ...
            fail unread_input: 123 unread inputs not listed ...
    FAIL  electrical   12 of 13 items passed, 765 s
            fail port_buffers: 55 ports meet logic with no buffer or pad between: apb_paddr[10], ...

Diagnosis and fix:

- Structure: the grid word's bits 127:40 are zero on output and unread on
  input, the measurement word's bits 63:32 are unread, and the APB bridge
  reads neither ``apb_paddr[1:0]`` nor ``apb_penable``. All of this is the
  interface's own definition, so each bit is listed under ``[[allow]]`` with
  its reason. The first attempt named bus ranges, which match nothing.
- Electrical: the placement stage buffered no port, and the APB inputs are
  decoded before the bridge's first register. The placement stage now runs
  ``buffer_ports`` (route-2).

Second run
----------

::

    PASS  structure    7 of 7     PASS  electrical  13 of 13
    PASS  slack       42 of 42    PASS  clocks      16 of 16
    PASS  gatesim     22 of 22    PASS  drc          3 of 3
    PASS  rtl          7 of 7     PASS  power        4 of 4
    PASS  mutants      2 of 2     PASS  coverage     3 of 3
    FAIL  ir           0 of 2 items passed, 2550 s
            fail drop/VDD: 2.6321 % (at most 2), 18.4 mV at bank_clock_buffer_2 (89.856, 138.51)
            fail drop/VSS: 2.4086 % (at most 2), 16.9 mV at bank_clock_buffer_2 (89.856, 138.78)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL jerez_ogf (not signed off): 27 passed; failed: ir, record

The other checks (lock, size, design, placement, bench, crossings, equiv, lvs,
parasitics, corners, grid, macros, exceptions, constrained, sdc, routing,
goals) passed; frozen, antenna, rebuilt, levels and faults had nothing to
judge.

======================== ============ ============ ============
Figure                   SS           TT           FF
======================== ============ ============ ============
Setup WNS, func (ps)     +23.7        +237.4       +345.1
Hold WNS, func (ps)      +22.1        +14.7        +6.9
Setup WNS, shift (ps)    +243.9       +498.3       +637.6
Hold WNS, shift (ps)     +22.1        +14.7        +6.9
======================== ============ ============ ============

TNS is 0 wherever the WNS is positive.

======================================== =====================
Figure                                   Value
======================================== =====================
Clock skew, insertion delay              18.4 ps, 312.8 ps
Port register skew                       6.9 ps
Clock slew at the registers (TT)         37.4 ps
Router violations, DRC violations        0, 0
Wire length                              541,229 um
Die, core, cell area (um2)               32,148, 30,576, 11,455
Utilization, routed                      53.8%
Power on the workload                    161.1 mW, of it 131.8 mW in the macros
Static IR drop, VDD and VSS              2.63%, 2.41%
======================================== =====================

Diagnosis of the IR drop: the power check takes the macros' power from their
Liberty views at the workload's activity, 131.8 mW for the seventeen macros,
where the specification rates them at 2.5 and 0.8 mW (40.8 mW in all). The
grid was sized in ir-2 at 66 mW of default activity, and the total drop
scales with the current. The worst point is a bank clock buffer on the north
macro row, about 30 um from the nearest VDD feed row. The next grid change
is a denser M8 under the macro rows, judged with this power. The item stays
open in ``tb/pending`` with its figure.

The record check needs ``runs/signoff.csv`` from a whole run with
``--record``. A third whole run on the same layout (``full3``) wrote it; its
figures equal the second run's, and it ended::

    SIGNOFF FAIL jerez_ogf (not signed off): 27 passed; failed: record; open: ir

The record failed only because ``tb/pending`` still held a row for it, which
is now removed, so the verdict with the committed files is OPEN on the IR
drop alone.

The project's own scripts were run on route-1 (own-1, scan-1, reset-1) and
the equivalence of the final netlist with ``make equiv EQUIV_STAGE=6_final``
(proved in 39 s). On route-2, ``make slvt_share`` gives 7.6% of standard cells (PASS),
``make clock_report`` keeps every port register within 30 ps of its clock's
mean at SS and FF (PASS), and ``make clock_snapshot`` writes the base
snapshot of 502 tree cells and 14,734 sinks that the ECO compares against.
The scan shift and reset simulations were not rerun on route-2.
