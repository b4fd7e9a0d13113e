size-1: SPLAT_WEIGHT_BITS against the instance count
=====================================================

The plan sizes the block with ``SPLAT_WEIGHT_BITS``, the fraction width of the
splat weights, within 6 to 10. A copy of the RTL
was synthesized and placed through detailed placement at 6 and at 10, with the
same flow and settings as place-8 (8, the planned value), and the instances of
the placed database were counted as the specification's *Sizes and margins*
section says. The copy was taken while the first timing changes to the lane
and update unit were in progress, so the three runs share the register
structure but not every stage's logic.

========================= ============ ============ ============
Figure                    6            8 (place-8)  10
========================= ============ ============ ============
Cells after synthesis     65,141       64,896       64,737
Registers                 14,226       14,228       14,230
Instances, placed         77,580       77,448       77,564
Utilization, placed       54.4%        54.5%        54.6%
========================= ============ ============ ============

The weight width moves the size by less than 0.2%, which is within the spread
that synthesis for speed gives between runs of the same RTL. The splat's
twenty multipliers take a few hundred cells per bit of width, while the window
(about 34,000 cells and 11,000 flip-flops) and the update unit's dividers
dominate. No value in range comes near the planned 50,000 instances, and the
planned value 8 gives the fewest, so ``SPLAT_WEIGHT_BITS`` stays at 8.

The block is about 55% larger than the plan's estimate. The window's tail
store (8 pairs by 7 entries of 64 bits, 3,584 flip-flops and its read
multiplexer) and the three-deep forwarding of sixteen bank loops were not in
the plan's 9,000 window flip-flops, and the macro hold buffers came out at
about 1,300 instead of 6,600 (place-2).
