reset-2: scan shift and four-state reset on the final layout's netlist
======================================================================

Both simulations ran on route-3's final database (``6_final``), the layout
that signoff-3 signs off.

Scan shift
----------

``make scan_sim SCAN_STAGE=6_final`` traced the chains of the final
database and shifted a pattern through each. It first failed to compile,
because the traced netlist kept the filler cells, which have no model; the
trace and the link-bypass script now leave fillers out, as they leave taps.
Then every chain passed::

    scan: chain 0 PASS, 48 of 48 pattern bits at scan_out after 2757 edges
    ...
    scan: chain 7 PASS, 48 of 48 pattern bits at scan_out after 86 edges
    scan: PASS, 8 chains shift their traced length

The check's failure on a bypassed link is shown in scan-1; it was not
repeated on this netlist.

Four-state reset
----------------

``make reset_sim_layout`` runs the six reset runs of reset-1 (each reset
alone and both together, from the unknown state and from a random
two-state start) on the same netlist, with the kit's cell models::

    reset: both, unknown start: PASS, 690 clk and 66 pclk cycles checked, 2 STATUS reads
    reset: clk, unknown start: FAIL (exit 1), a listed miss (tb/pending reset_layout_clk_unknown)
    reset: pclk, unknown start: PASS, 490 clk and 55 pclk cycles checked, 2 STATUS reads
    reset: both, random start: PASS, 690 clk and 66 pclk cycles checked, 2 STATUS reads
    reset: clk, random start: PASS, 710 clk and 47 pclk cycles checked, 2 STATUS reads
    reset: pclk, random start: PASS, 490 clk and 55 pclk cycles checked, 2 STATUS reads
    reset: 5 of 6 runs pass, 1 fails as listed in tb/pending, none fails unlisted

The failing run asserts ``rst_n`` alone from the unknown state, then
``presetn``, then reads STATUS, and reads ``0000000X`` (``CORE_RESET`` and
``apb_prdata`` unknown at ``apb_pready``, 360 ns). The ``pclk`` domain was
never reset, so its crossing request and the held address and data are
unknown; once the ``clk`` domain leaves reset, its register file samples
that request and writes unknown values. The same run on the RTL passes only
because a condition on an unknown value takes its else branch there. In the
block, a ``pclk`` domain that was never reset can likewise start a transfer
from its power-up state, so the interface now requires ``presetn`` at
power-up, released no later than ``rst_n``. The run does not follow that
rule and stays as it is, listed in ``tb/pending``; the RTL is unchanged.

The listing rule was seen to work both ways: with the row present the check
passes; with a row added for ``pclk, unknown start``, which passes, the
check failed (``reset: FAIL, 1 of 6 runs failed or listed wrongly``). The
RTL's six runs (``make reset_sim``) still pass.
