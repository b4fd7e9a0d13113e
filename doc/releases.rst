Jerez-OGF releases
==================

Every release of Jerez-OGF is built from the RTL frozen at commit edfd638,
which the changed revisions, the grade and the low-power revision take
with the bridge patch of DR-18 on top. Each release is a git tag
(``v1.0`` to ``v1.4``) that you can check out and build as the README
describes. Releases 1.2 to 1.4 keep the two layouts of release 1.1 as they
were and add configurations beside them. The figures below come from the
runs that they name, whose records are in ``runs/``.

Faults of releases 1.0 to 1.4
------------------------------

The RTL of commit edfd638, and so every release, has the faults below. The
RTL of commit 35860b8 mends the first two and the window's loss of mass,
and that of commit c236a15 makes the window exact over the whole range that
the releases state. No release carries these mends yet, and the RTL of
commit c236a15 needs a larger die than the releases' (*Jerez-OGF
integration notes*, section *Outline and pins*), so it does not drop into
their slot at the top.

- An APB transfer that meets a reset of the ``clk`` domain can be served
  after the release at the reset's values, and one cut by the reset just
  after its service can be served twice. A ``TABLE_DATA`` write then lands
  in entry 0, or a ``STATUS`` write clears the ``CORE_RESET`` that the reset
  has just set (*Jerez-OGF interface*, section *Resets*).
- A share that lands on columns 0 to 2 of a row from the last bins of the
  row seven rows below, just before the drain reads it, is lost without a
  count. Only a move of 7 rows back and 125 or more columns left does this.
- The self-row window is exact over a smaller range than the
  specification of each release states, and each share or sum that falls
  back is dropped, with its mass, and counted. It falls back from row 13
  inward (at 2.64 bins a frame with the largest yaw), and at row 0 from
  0.05 bins a frame, where the releases state 0.25. The RTL of commit
  35860b8 keeps the mass on another column's sum of the same row and is
  exact from row 13 on, and that of commit c236a15 is exact inside the
  whole bound (specification, section *Self-row window*).

Release 1.4: the low-power revision
-----------------------------------

Release 1.4 is tagged ``v1.4``. It adds a sixth configuration,
``jerez_ogf_lp``, the block at 1.0 GHz with the window's tail store and
self slots clocked only in the cycles that load them. It takes the RTL of
``jerez_ogf_m1`` with the power patch ``low_power/clock_gating.patch`` on
top (136 clock gates, each enabled by its registers' exact load condition),
and is laid out on the base's die, pins, pin order, M8 and M9 mesh and feed
points (specification, section *Low-power revision*). A stage after
routing swaps SLVT cells back to LVT wherever setup slack at SS stays 20 ps
or more. You build it with ``make lp``, and ``make lp_signoff`` runs its
sign-off and own checks alone. ``make signoff`` signs it off beside the
five configurations of release 1.3, which are built and signed off as
before and rebuild to the same DEF. The integration notes (section
*Low-power revision*) give what differs from the base, its power in burst,
between frames and on average, its clock tree and how to choose between it
and the base, with its layout picture, and ``make handoff`` writes its
views beside the others.

The way there is in the run records. power-1 split the base's power by
group and by unit and counted each register group's load rate before any
RTL change. lp-1 laid out the gated RTL, gate-1 proved both gated units
against their ungated form and showed the proofs and the bench's
assertions failing on wrong enables, signoff-13 passed every sign-off
check but ``record`` and showed idle power above the base's, which the
threshold recovery stage fixed, and signoff-14 was the revision's first
SIGNOFF PASS. power-2 compares burst, idle and average power with the
base's.

Release 1.4 was signed off by signoff-15. ``make signoff
SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 6994d1d into an
empty build folder, took 11,667 s, and ended with SIGNOFF PASS on each of
the six configurations and every own check passing, the revision's two
gate proofs and its idle check among them. The figures that it wrote to
``runs/signoff.csv`` are the same, figure for figure, as those of
signoff-12 for the five released configurations and of signoff-14 for
the revision, and every layout is the same DEF as those runs'. The tag
``v1.4`` stands on the commit that records the run, which changes only the
README, ``doc/`` and ``runs/`` from 6994d1d.

The revision's figures are on its layout as signed off, from signoff-15 and
its own checks where the row names no other run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``jerez_ogf_lp``
     - Run
   * - ``make signoff`` from a fresh clone
     - SIGNOFF PASS on all six configurations, every own check passing
     - SIGNOFF PASS (29 passed), every own check passes
     - signoff-15, commit 6994d1d
   * - Standard-cell burst power, TT, sustained workload (``power_mw - macro_power_mw``)
     - at most 30.4 mW; base 37.94 mW
     - 24.12 mW
     - signoff-15, power-2
   * - Idle power, ``clk`` and ``pclk`` running, gates closed
     - not above the base's (1.327 mW of standard cells)
     - 1.309 mW of standard cells, 3.500 mW with the macros
     - signoff-15 (idle check), power-2
   * - Average power at 0.8% streaming
     - given beside the base's (4.846 mW, cells 1.620 mW)
     - 4.718 mW, cells 1.491 mW
     - power-2
   * - ``clk`` 1.0 GHz, setup slack ``func`` SS / TT / FF
     - at least 0
     - +22.1 / +225.0 / +336.4 ps
     - signoff-15
   * - Hold slack ``func`` SS / TT / FF, 8 ps uncertainty
     - at least 0
     - +21.7 / +14.3 / +8.9 ps
     - signoff-15
   * - Scan shift 100 MHz, setup slack ``shift`` SS / TT / FF
     - at least 0
     - +279.7 / +517.9 / +647.6 ps
     - signoff-15
   * - Hold slack ``shift`` SS / TT / FF
     - at least 0
     - +21.7 / +14.3 / +8.9 ps
     - signoff-15
   * - Port budgets at SS: ``meas_*`` 450 ps, ``grid_in_*`` and ``grid_out_*`` 400 ps, APB 4.0 ns each way
     - setup slack at least 0
     - +222.7, +261.8, +332.8 ps; APB in +5154.1, out +5491.6 ps
     - handoff of signoff-15
   * - Clock skew and insertion delay, ``clk`` at SS / FF
     - none (the tree builder is held to 30 ps)
     - skew 27.3 / 17.6 ps, insertion 390.5 to 417.8 / 216.6 to 234.2 ps
     - signoff-15 (clock report)
   * - Die, pins, pin order, M8, V8 and M9
     - the base's
     - the base's (frozen, 7 of 7)
     - signoff-15
   * - Static IR drop per rail
     - under the block's share of 1.6%
     - 1.49% VDD, 1.43% VSS
     - signoff-15
   * - Starting utilization
     - at most 53% at the fixed core
     - 48.41%
     - lp-1, signoff-15 (floorplan check)
   * - SLVT share
     - at most 35% of cells
     - 4.4% (3,865 cells)
     - signoff-15 (SLVT script)
   * - Frame, row and measurement latency
     - 66,579, 1,044 and 20 cycles, no stage added
     - 66,579, 1,044 and 20 cycles
     - signoff-15 (bench)
   * - Held bench with the ``jerez_ogf_m1`` outcome
     - passes unchanged on the RTL and netlists
     - 16 of 16 runs
     - signoff-15
   * - Coverage, lines and branches
     - sign-off's bars
     - 100%, 99.5%
     - signoff-15
   * - Mutants caught
     - sign-off's bars, each new survivor analysed
     - 26 of 30, 18 of 20 in control; one new survivor, analysed in ``tb/pending``
     - signoff-15
   * - Gated units against their ungated form (LP-1)
     - proved for every state and input
     - tail store and self slots proved (1,229 s and 587 s); a wrong tail enable fails the bench's assertions, and a wrong slot enable fails the proof outright (a wrong tail enable leaves the proof undecided within its budget, which also fails it)
     - signoff-15, gate-1

The power figures take the macros at their Liberty power plus the
specification's rating, so they are estimates.

Release 1.3: the LPDDR5X-8533 grade
-----------------------------------

Release 1.3 is tagged ``v1.3``. It adds a fifth configuration,
``jerez_ogf_8533``, for the LPDDR5X-8533 grade of the memory fabric, with
``clk`` at 937.5 ps. It takes the RTL of ``jerez_ogf_m1`` (the frozen RTL
with the bridge change), synthesized and laid out on the base's die, pins,
M8 and M9 mesh and feed points, with a stronger grid below M8
(specification, section *Speed grades*). You build it with ``make grade``,
and ``make grade_signoff`` runs its sign-off and own checks alone.
``make signoff`` signs it off beside the four configurations of
release 1.2, which are built and signed off as before. The integration
notes (section *LPDDR5X-8533 grade*) give what differs from the base, and
``make handoff`` writes its views beside the others.

.. figure:: images/grade_8533_layout.png
   :width: 600
   :alt: Routed layout of the LPDDR5X-8533 grade, run grade-3

   Routed layout of the LPDDR5X-8533 grade, run grade-3

The grade closed timing at 937.5 ps with the flow's own repair. The
released placement, timed at 937.5 ps, had 165 failing endpoints
(grade-1). The placement's own timing repair took the grade's placement
from 1,044 failing endpoints to none (grade-1), and grade-3's placement has
none. No SLVT step, resizing, placement change, RTL split or timing
exception was therefore added.

The grade's first own sign-off (signoff-10, on grade-2's grid) failed the
frozen check on M8, because the core M7 straps at half the base's pitch
added two M7 to M8 vias under the base's M8 straps. From grade-3 on, the
grid keeps the base's M7 pitch and widens the core M5 straps instead.
``make grade_signoff`` then passed (signoff-11), and the grade joined
``make signoff``.

Release 1.3 was signed off by signoff-12. ``make signoff
SIGNOFF_RECORD=--record`` ran from a fresh clone of commit 268a857 into an
empty build folder, took 9,580 s, and ended with SIGNOFF PASS on each of
the five configurations and every own check passing, the changed layouts'
equivalence proofs and the grade's own checks among them. The figures that
it wrote to ``runs/signoff.csv`` are the same, figure for figure, as those
of signoff-9 for the four revisions and of signoff-11 for the grade, and
its base and grade layouts are the same DEF as those runs'.

The grade's figures are at 937.5 ps on the layout of grade-3, from
signoff-12 and its own checks where the row names no other run.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``jerez_ogf_8533``
     - Run
   * - ``make signoff`` from a fresh clone
     - SIGNOFF PASS, every own check passing
     - SIGNOFF PASS (29 passed), every own check passes
     - signoff-12, commit 268a857
   * - Frame, first bin in to last bin out
     - at most 66,584 cycles
     - 66,579 cycles (62.4 us)
     - signoff-12 (bench)
   * - Row latency
     - at most 1,049 cycles
     - 1,044 cycles
     - signoff-12
   * - Measurement latency
     - at most 20 cycles
     - 20 cycles
     - signoff-12
   * - Column motion at close range (DR-13)
     - no clip beyond the 7-bin top speed
     - same RTL as the changed revisions
     - window-1
   * - APB master holding ``apb_psel`` and ``apb_penable`` after
       ``apb_pready`` (DR-18)
     - stated for each revision in the interface
     - no second transfer
     - bench-1, bench-2
   * - Back-to-back APB transfers, no idle cycle
     - the interface's lengths
     - as the changed revisions
     - bench-1
   * - ``clk`` setup slack ``func`` SS / TT / FF
     - at least 0 at 937.5 ps
     - +20.0 / +204.3 / +301.0 ps
     - signoff-12
   * - Hold slack ``func`` SS / TT / FF
     - at least 0
     - +22.4 / +15.2 / +6.0 ps
     - signoff-12
   * - Scan shift setup slack ``shift`` SS / TT / FF
     - at least 0
     - +223.0 / +479.4 / +621.5 ps
     - signoff-12
   * - Hold slack ``shift`` SS / TT / FF
     - at least 0
     - +22.4 / +15.2 / +6.0 ps
     - signoff-12
   * - ``pclk`` APB setup slack at SS, in / out
     - at least 0 at 4.0 ns each way
     - +5172.0 / +5471.2 ps (layout tool, grade-3)
     - handoff of signoff-12
   * - ``grid_in_*`` input delay, setup slack at SS
     - at least 0 at 400 ps
     - +258.9 ps (layout tool, grade-3)
     - handoff of signoff-12
   * - ``meas_*`` input delay, setup slack at SS
     - at least 0 at 450 ps
     - +185.4 ps (layout tool, grade-3)
     - grade-3
   * - ``grid_out_*`` output delay, setup slack at SS
     - at least 0 at 400 ps
     - +262.6 ps (layout tool, grade-3)
     - grade-3
   * - Clock skew and insertion delay, ``clk`` at SS / FF
     - none (the tree builder is held to 30 ps)
     - skew 25.2 / 18.4 ps, insertion 331.0 to 356.2 / 187.3 to 205.6 ps
     - signoff-12 (clock report)
   * - Clock skew and insertion delay, ``pclk`` at SS / FF
     - none
     - skew 0.8 / 0.6 ps, insertion 116.8 to 117.6 / 58.8 to 59.4 ps
     - signoff-12 (clock report)
   * - Modes
     - functional and scan shift
     - both signed off
     - signoff-12
   * - Full scan and clock gating
     - every flop on a chain
     - 19,385 scan flops, 8 chains shift
     - signoff-12 (scan simulation)
   * - Outline
     - 1.6:1 west to east, die 38,100 to 39,700 um2 and 1.55 to 1.65:1
     - the base's die and core
     - signoff-12
   * - Starting utilization
     - 51% to 53%
     - 51.85%, held to 51% to 53% (check-2), and 54.3% routed in
       sign-off's count
     - signoff-12
   * - Routing layers
     - signals on M1 to M7, M8 and M9 for the top's power
     - as the base
     - signoff-12
   * - SLVT share
     - at most 35% of cells
     - 11.1% (plan at most 15%). Synthesis at 937.5 ps picks more SLVT
       than at 1.0 GHz, and no SLVT step was needed.
     - signoff-12 (SLVT script)
   * - Static IR drop per rail at the top's feed points
     - under 2%, the block's share 1.6%
     - 1.56% VDD (10.9 mV), 1.50% VSS (10.5 mV), and 1.55% and 1.46% by
       the IR check
     - signoff-12
   * - Power on the workload, TT
     - none
     - 180.9 mW (140.4 mW macros)
     - signoff-12
   * - Router violations, DRC
     - none
     - 0, 0
     - signoff-12
   * - Instances
     - about 50,000 planned
     - 87,342 synthesized cells and 98,377 placed cells in sign-off's
       count, 103,846 routed instances (grade-3)
     - signoff-12, grade-3
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20 on the grade's RTL
     - signoff-12
   * - Coverage, lines and branches
     - sign-off's bars
     - 100%, 99.4% on the grade's RTL
     - signoff-12

The power and IR figures take the macros at their Liberty power plus the
rating, so they are estimates.

Release 1.2: the metal-only change of the APB bridge
----------------------------------------------------

Release 1.2 is tagged ``v1.2``. It keeps release 1.1's two revisions as
they were, and ``make`` rebuilds them from the same RTL (commit edfd638)
and scripts: the base (route-5), and the ECO that moves the measurement bus
to the north edge against the revised top-level budget (eco-3). These two
are the revisions that the requirements ask for. Beside them it offers two
changed revisions, ``jerez_ogf_m1`` and ``jerez_ogf_eco_m1``. They are the
same databases with a metal-only change of the APB bridge that fixes
design review DR-18, made of seven spare gates and routed on M1 to M5
alone. The integration notes (section *Metal-only revisions*) describe each
revision, and ``make handoff`` builds the views of all four.

.. figure:: images/metal_m1_change.png
   :width: 600
   :alt: The metal-only change, run metal-4: its rerouted nets and spare clusters 0 and 1

   The metal-only change, run metal-4: its rerouted nets and spare clusters 0 and 1

Release 1.2 was signed off by signoff-9 (commit fc90bd6, 5,726 s), with
four SIGNOFF PASS and every own check passing. The two clean runs before it
(signoff-7, signoff-8) also gave four SIGNOFF PASS, but the two equivalence
proofs of the changed layouts ended without an answer. The first lacked the
hints from a synthesis of the patched RTL, and the second lacked threads
beside the sign-off runs (``runs/signoff-8.rst``).

The changed revisions' figures are on the patched RTL and the layouts of
metal-4, from signoff-12 where the row names no other run. Every figure
that the table leaves out is the same as that of the revision that each
starts from, the base for ``jerez_ogf_m1`` and the ECO for
``jerez_ogf_eco_m1``.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - ``jerez_ogf_m1`` and ``jerez_ogf_eco_m1``
     - Run
   * - ``make signoff`` from a fresh clone
     - SIGNOFF PASS, every own check passing
     - SIGNOFF PASS (29 passed) on each, every own check passes
     - signoff-12, commit 268a857
   * - APB master holding ``apb_psel`` and ``apb_penable`` after
       ``apb_pready`` (DR-18)
     - stated for each revision in the interface
     - no second transfer
     - bench-1, bench-2
   * - Back-to-back APB transfers, no idle cycle
     - the interface's lengths
     - one cycle more where either transfer is ID or a refusal, crossing
       after crossing 6 cycles
     - bench-1
   * - Scan shift setup slack ``shift`` SS / TT / FF
     - at least 0
     - +233.0 / +491.6 / +634.6 ps
     - signoff-12
   * - ``pclk`` APB setup slack at SS, in / out
     - at least 0 at 4.0 ns each way
     - +5153.9 / +5502.5 ps
     - handoff of signoff-12
   * - ``pclk`` paths through the spare gates, setup / hold at SS and at FF
     - at least 0
     - SS +5154.1 / +136.7 ps, FF +5443.7 / +62.0 ps (layout tool,
       extracted wires)
     - metal-4
   * - Static IR drop per rail at the top's feed points
     - under 2%, the block's share 1.6%
     - the same as the base in sign-off, and 1.50% VDD and 1.44% VSS on
       the routed layout by the IR check
     - signoff-12
   * - Instances
     - about 50,000 planned
     - the same instances, 7 spare cells taken
     - signoff-12
   * - Instances added, removed, resized or moved
     - 0
     - 0, 0
     - signoff-12 (frozen, goal)
   * - Masks changed
     - every metal and via layer that the change does not use held
     - M1 to M5 and V1 to V4 (16 nets), M6 to M9 and V5 to V8 unchanged
     - metal-4, signoff-12 (frozen)
   * - Clock tree against its start
     - every cell unchanged, each sink within 5 ps at SS and FF
     - 551 tree cells unchanged, largest change +0.11 ps (SS), +0.06 ps
       (FF)
     - signoff-12 (own check)
   * - Equivalence
     - the patched RTL
     - layouts equal to the patched RTL. Sign-off compares them with the
       base synthesis carrying the change's gates, which is proved equal
       to the patched RTL.
     - signoff-6, signoff-12
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 27 of 30, 18 of 20 on the patched RTL, none left in the bridge
     - signoff-12
   * - Coverage, lines and branches
     - sign-off's bars
     - 100%, 99.4% on the patched RTL
     - signoff-12

Release 1.1: the core sized for 52%
-----------------------------------

Release 1.1 is tagged ``v1.1``. It laid the RTL into a core sized for the
specification's 52% starting utilization, 243.000 x 153.360 um inside a die
of 247.320 x 157.680 um, with 748 spare cells for metal-only changes. The
base is route-5 and the ECO eco-3. The clean ``make signoff`` of commit
bbb69f2 (signoff-5, 6,917 s) gave SIGNOFF PASS on both revisions with every
own check passing.

Release 1.0
-----------

Release 1.0 is tagged ``v1.0``. It laid the same RTL into the outline
frozen for the first RTL, a die of 225.504 x 142.560 um, where the netlist
of synth-5 started at 63.2% (place-10). The base is route-3 and the ECO
eco-2. The clean ``make signoff`` of commit 16e1f58 (signoff-3, 5,297 s)
gave SIGNOFF PASS on both revisions with every own check passing. Because
that start lay far above the specification's 52%, release 1.1 sized the
core again.
