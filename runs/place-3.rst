place-3: channel density and congestion
=======================================

This run sized the core from synth-2 with the hold buffers of place-2
(218.16 x 136.08 um), and added a trial global route to the placement stage,
which counts the congested gcells in each bank channel and in the
spine between the macro rows.

====================== ============ =========== ==========
Region                 Cell area    Density     Congested
                       (um2)                    gcells
====================== ============ =========== ==========
channel 0              245.8        36.6%       0
channel 1              383.3        57.0%       0
channel 2              336.7        50.1%       0
channel 3              340.1        50.6%       0
channel 4              348.5        51.9%       0
channel 5              335.9        50.0%       0
channel 6              351.1        52.3%       0
channel 7              361.5        53.8%       0
spine                  5,946.5      58.8%       87
whole core                                      97
====================== ============ =========== ==========

Each channel is 20.0 x 33.6 um. The plan expected the two loops of a pair
and their hold buffers to take 282 to 382 um2 of the 470 um2 that a 14 um
channel offers. In the 20 um channels they take 246 to 383 um2, about half
the channel, and no channel has a congested gcell. The 20 um width
holds, with room for the hold buffers of the tree stage.

The congestion sits in the spine, where the contribution buses, the drain
and the self-row window meet, not at the channel mouths. 97 congested
gcells in a core of this size is little, and all of them have free tracks
on other layers.
