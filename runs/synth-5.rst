synth-5: synthesis of the target-following self-row window
==========================================================

The self-row window of DR-13 replaces the six-column window: two sets of 16
slots with their column tags, a flush choice among the slots, and a tail
store of 12 entries a pair with columns and valid bits, moved in from the
slots after each row. The first synthesis of the new window met the clock
by its own estimate only after four changes to its paths.

========================================== ========== ===============
Change                                     Cells      Estimate (ps)
========================================== ========== ===============
first form, 8 tail entries                 75,282     1,255
move from the registered slot state        74,041     1,234
flush per set, splat marks own-row shares  76,078     1,128
move in two steps from a copy of the set   77,221     947
12 tail entries                            84,396     1,216
flush from registered state, pairwise      83,173     1,048
tag search without a chained index         87,034     897
explicit write enables (final)             87,713     861
========================================== ========== ===============

The deep paths were the search for the lowest pending column. An OR into an
array element indexed by a slot's tag, inside a loop, became a chain of 16
multiplexers; the carry-based lowest-bit search became carry chains; and
the flush choice depended on the shares added in the same cycle. The final
form chooses the flush from registered state, compares the eight candidates
of the flush parity pairwise, takes the comparison with the lowest target a
cycle ahead, and searches tags with parallel ORs. The last step replaced the
indexed writes into the tail store and the slots, which the mutant check's
netlist had turned into a 6,144-bit shift its bench could not build.

============================== ============ ============
Figure                         synth-4      synth-5
============================== ============ ============
Cells, macros included         64,896       87,713
Registers                      14,228       19,389
Area (um2), Liberty            14,291.1     17,715.0
Estimate of the period (ps)    843          861
============================== ============ ============

The window's new state is 5,100 flip-flops more than the old one's: the
second slot set (1,088), the column tags, and the tail store grown from 8
pairs by 7 entries of 64 bits to 8 pairs by 12 entries of 72 bits. The
latest path of the final netlist is in the lane, from the beam products to
the column split, as before the change.
