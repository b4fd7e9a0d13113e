check-1: floorplan check on a bank turned the wrong way
=======================================================

The floorplan and scan check (``scripts/check_floorplan.tcl``, ``make
check_floorplan``) must fail on a bad layout. Its input was place-7's DEF with
one line changed: bank 2, the even bank of pair 1, placed unmirrored, so that
its pins face west, away from its channel.

::

   - u_window.g_bank\[2\].u_loop.u_ram.u_macro fakeregfile_128x64 + FIXED ( 77846 104640 ) N ;

(place-7 has ``FN`` there, the DEF name of the mirrored orientation.) The
check ran on the changed DEF with ``CHECK_DEF`` pointing to it, and ended
with exit code 1:

::

   check: pass  pair 1 edge: banks 2 and 3 flush with the north edge
   check: FAIL  pair 1 pins: even bank R0, odd bank R0, even to the west
   check: pass  pair 1 channel: 20.00 um between the facing banks (about 20)
   check: FAIL, 1 checks failed

On place-7's own DEF all 65 items pass. The other items (utilization,
keep-outs, pin sides, table, port registers, chains, layers) were not seen
to fail on a bad input in this run.
