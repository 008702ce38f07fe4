Engine floorplan and placement
==============================

``make engine-synth engine-floorplan engine-place`` on four threads, with a stand-in view of the tile (68.032 um square, pins by the tile's pin rules, clock insertion 280 to 300 ps) because the tile was not yet routed. Every figure here rests on that stand-in and is an estimate.

The outline follows from the tile. The band period is 1.728 um, so the tile pitch is the smallest whole number of periods that leaves at least 8 um of channel: 44 x 1.728 = 76.032 um. The array is 4 x 68.032 + 3 x 8 = 296.128 um each way. West of it lie the macro column (16.72 um), its halo and a 36 um strip; south of it a 40 um strip and north a 16 um strip. The larger side, rounded to whole rows, gives a square engine of 352.89 um. A tile of 64.576 um would give 339.12 um.

The two bank macros stand upright and face each other across a 19.28 um channel that holds the bank adders. Turned R270, a bank failed routing in a small trial with ``DRT-0073`` (no access point), while the mirrored bank routed clean.

===========================================================================  =====================
figure                                                                       value
===========================================================================  =====================
synthesized cells                                                            29,038
placed standard cells                                                        27,532
WNS / TNS at SS                                                              +18.0 ps / 0
hold, ideal clocks                                                           +24.8 ps
power-grid check                                                             passes on VDD and VSS
static IR drop, own estimate 0.39% (flow's analyzer, assumed 8 mW per tile)
===========================================================================  =====================

The first clock-tree trial missed every limit. The tile clock pins came at 289 to 346 ps (limit 245, within 20 ps of each other), and the top registers at 603 to 784 ps (limit 595, skew 100) through a tree of depth 8 to 9 over 4,275 sinks. The balancing toward the tile flops worked (registers about 327 ps after the tile pins, against 300 ps modelled), but the register tree is too slow and the flops behind the weight-buffer clock gates arrive about 180 ps early. After that tree setup was -158 ps and hold -71 ps without repair. The clock stage is being redesigned.
