reset-1: four-state reset simulation of the RTL
===============================================

``make reset_sim`` runs the RTL through its resets from an unknown state and
checks that no control output is unknown after a reset has been released.
The testbench (``tests/reset/reset_tb.sv``) holds ``rst_n`` low for exactly
16 rising ``clk`` edges and ``presetn`` for exactly 4 rising ``pclk`` edges,
the minimum lengths of the interface document (*Resets*). Each pin falls
and rises at a seeded point between edges, and ``pclk`` runs at a seeded
phase against ``clk``. The clock gates run on the kit's cell model, the
macros on their own models in ``sim/``.

The inputs stay as unknown as the interface allows. Stream payloads are
unknown throughout and both stream valids are 0, or unknown while the
``rst_n`` pin is low from its third edge on. Outside a transfer the APB
payload, ``apb_penable`` and ``apb_pwrite`` are unknown and ``apb_psel`` is 0.
``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is unknown.

From the first release of each domain on, every cycle of that domain is
sampled, later resets included:

============================= ===========================================================
Output                        Check
============================= ===========================================================
``grid_out_tvalid``           known, and 0 because the streams are idle
``grid_out_tuser``            known, and 0 while ``grid_out_tvalid`` is 0
``grid_out_tdata``            0 while ``grid_out_tvalid`` is 0
``scan_out``                  known, and 0 in functional mode
``apb_pready``                known
``apb_pslverr``               known, and 0 while ``apb_pready`` is 0
``apb_prdata``                0 while ``apb_pready`` is 0, and known when it is 1
============================= ===========================================================

Each sequence also reads ``STATUS`` twice once both domains are out of reset,
and expects ``CORE_RESET`` set and ``apb_pslverr`` at 0.

============ ===============================================================================
Sequence     Steps
============ ===============================================================================
``both``     both pins together from the unknown state, 200 ``clk`` cycles, a read, both
             together again, 200 cycles, a read
``clk``      ``rst_n`` alone from the unknown state, then ``presetn`` alone, a read, then
             ``rst_n`` alone with the ``pclk`` domain running, 200 cycles, a read
``pclk``     ``presetn`` alone from the unknown state, then ``rst_n`` alone, a read, then
             ``presetn`` alone with the ``clk`` domain running, a read
============ ===============================================================================

The 200 cycles cover the window clear, which ends at the 160th ``clk`` edge
after release. Each sequence runs twice: from the simulator's four-state
start, where every register is unknown, and from a random two-state start
of ``jerez_ogf`` (seed 7) with the testbench still four-state.

Results
-------

``make reset_sim THREADS=4`` on ``rtl/`` of the working tree at commit
3d4325a:

========= ============== ============ ============= ========== ========
Sequence  Start          clk cycles   pclk cycles   Reads      Result
========= ============== ============ ============= ========== ========
both      unknown        690          66            2          pass
clk       unknown        710          47            2          pass
pclk      unknown        490          55            2          pass
both      random         690          66            2          pass
clk       random         710          47            2          pass
pclk      random         490          55            2          pass
========= ============== ============ ============= ========== ========

Every read returned ``0000000a`` (``CORE_RESET`` and ``ready``).

Bad input
---------

A copy of the RTL in a build folder closes the window and lane clock gates
during reset, the fault of DR-3 in the design review::

    assign core_clock_enable = !rst && (busy || hold_count_q != '0);

``make -f tools/reset.mk RTL_DIR=build/reset/bad_gate`` fails every
sequence from the unknown start, each in the first ``clk`` cycle after the
release::

    reset: clk output at 25.0 ns: grid_out_tvalid 1, grid_out_tuser xxxx, scan_out 00000000
    reset: both, unknown start: FAIL (exit 1)
    reset: clk, unknown start: FAIL (exit 1)
    reset: pclk, unknown start: FAIL (exit 1)
    reset: both, random start: PASS
    reset: FAIL, 3 of 6 runs failed

From the random start with seed 7 this fault passed, because the drawn
state happened to leave the output pipeline empty. With seed 3 it failed
(``grid_out_tvalid at 1 with idle streams``). The four-state start is the
run that decides.

A first copy that only took ``rst`` out of the update unit's valid bits and
output register passed. The valid pipeline is seven stages long and fills
with zeros from the window during the 16-cycle reset, so the output register
is cleared without its own reset. That copy shows no fault at the ports.

Unchecked
---------

- The RTL only. The netlist's reset behavior, with the synchronizer flops
  as cells, is not simulated.
- Four-state optimism of the RTL. A clock edge from an unknown gate output
  is taken as an edge, and an ``if`` on an unknown condition takes the
  ``else`` branch, so a fault can hide where the hardware would not.
- Transfers and frames in flight during a reset, each cycle of a transfer
  between the clocks, and the access in the first cycle after a reset.
  The self-checking testbench covers those.
- Resets longer than the minimum, and one seed a sequence.
