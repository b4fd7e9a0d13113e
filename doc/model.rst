Jerez-OGF reference model
=========================

The reference model is a bit-exact Python description of one frame of
Jerez-OGF. It takes the sine and cosine table, the frame's configuration set
and the 512x128 grid and measurement words, and returns the 512x128 output
words together with the frame's increments of ``SATURATION_COUNT``,
``CONFLICT_COUNT``, ``INVALID_COUNT`` and ``FALLBACK_COUNT``. It follows the arithmetic of the
*Jerez-OGF specification*, sections *Data formats* to *Update unit*, and
nothing of the pipeline timing. You need Python 3.11 and numpy.

Organization
------------

``model/ogf_model.py`` is arranged by unit, and each unit works on whole
512x128 arrays at once.

======================= ==========================================================
Function                Job
======================= ==========================================================
``motion_lane``         ``dr`` and ``dc`` of every bin from the table and the set
``splat``               the four contributions of every bin, nothing dropped yet
``self_row_window``     runs each row's own-row shares through the self-row
                        window: flushes, tail entries, and the shares and sums
                        that fall back
``accumulate``          drops off-grid and all-zero contributions and sums every
                        field with saturation in the specified order
``update``              evidence combination, total conflict and the alpha-beta
                        update
``process_frame``       the above for one frame, after invalid bins are replaced
======================= ==========================================================

``process_frame`` returns a ``FrameResult``. Besides the output words and
the counts it holds the lane's displacements, every contribution and the
window (``wo``, ``wf``, ``wr``, ``wt`` and ``wu`` before the update, with the
mass that left the grid), so that you can compare the RTL's internal state
when a case fails. ``SPLAT_WEIGHT_BITS`` is the ``weight_bits`` argument
(default 8).

The sums depend on order once a field saturates, so ``accumulate`` does not
add them with one vector operation. It first runs each row's contributions to
itself through ``self_row_window``, bin by bin, which gives the flushed
partial sums with the cycle of each flush and the tail entries. It then sorts
every other contribution by target and stream position, places each flush at
its cycle inside its own row's stream positions and each tail entry last, and
steps through the sorted addends: step n adds the n-th addend of every target
at once and saturates it. An addition is counted once in the saturation
count when it saturates any of the five fields, and the additions into a
partial sum or into the last tail entry count in the same way.

When the self-row window runs out of room, it keeps the mass on another
column's sum. A share whose slot holds another column is added into that
slot's sum, and the slot keeps its own column. Even rows key their slots by
column mod 64 and odd rows by column mod 32. When a row ends with more sums
pending than its pair's tail entries (37 in pair 0, 17 in pair 1, 15 in the
others), the first ones in column order take the entries, and each sum
beyond them is added into the last entry. Each such share or sum counts once
in ``FALLBACK_COUNT``. The input mass therefore equals the window's mass
plus the mass that left the grid, unless a mass field saturates.

Self-test
---------

Run the self-test from the top of the checkout. It takes under ten seconds::

    python3 model/test_model.py

It checks mass conservation inside the grid for weight widths 6, 8 and 10, and
on a whole random grid from which mass leaves and in which the self-row window
falls back. It checks mass that leaves the grid, one bin worked by hand
through the lane and the splat, the evidence combination worked by hand (total
conflict both ways and predicted masses above one included), invalid bins, and
the accumulation order on a small saturating example. It also works both
fallbacks of the self-row window by hand, using bins of row 3 whose cosines
move them a whole number of columns. One bin's share meets a slot that another
column holds, and 15 sums are pending at the row's end. The check expects the
share in the word of the slot's column, the two sums beyond the 13th entry in
the word of that entry's column, the exact fallback count, and no mass lost.
Last, it runs a whole random frame through a second, bin-by-bin description
that streams the grid in order with plain integers, runs the self-row window's
rules with its own code, adds the pending sums at the drain, and compares
every output word and count. It prints each check with PASS or FAIL, ends with
a line of passed and failed counts, and exits non-zero on a failure.

To see that the self-test can fail, set ``OGF_MODEL_FAULT`` to break the model
on purpose. ``near-floor`` drops the rounding of the splat weights,
``self-last`` adds every flushed partial sum last, ``tail-early`` adds the
tail entries at the end of their own row, ``pq-floor`` rounds the predicted
velocities toward minus infinity, ``flush-parity`` flushes the drain's
parity, and ``fallback-drop`` drops each share that falls back and each sum
beyond the 13th tail entry::

    OGF_MODEL_FAULT=near-floor python3 model/test_model.py

The case generator refuses to run while the variable is set. It runs some
frames of ``crossing`` and ``close`` a second time with ``fallback-drop``, to
check that the shares and sums that fall back show in the output words.

Test cases
----------

``model/gen_cases.py`` writes the testbench's cases into ``tests/cases``, one
folder per case. Regenerate them after every change to the model or to
``SPLAT_WEIGHT_BITS``, and commit the files together with the change::

    python3 model/gen_cases.py
    python3 model/gen_cases.py --weight-bits 7
    python3 model/gen_cases.py edges --out /tmp/ogf_cases

The seeds are fixed, so a run on an unchanged model rewrites the same files.
Each case's scene is checked by counting before it is written, for example
that the ``converge`` frame saturates moments both ways and has total
conflict both ways, and every file is read back and run through the model
again. The file formats and the list of cases are given in
*Jerez-OGF test cases*.
