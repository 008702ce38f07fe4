First synthesis and array size
==============================

Both levels were synthesized at full size with the flow's Yosys script (``make tile-synth``, ``make engine-synth``) at the slow corner, with LVT and RVT cells and the delay-oriented ABC script of ``flow/synth.tcl``. The engine was synthesized with the tiles as black boxes.

==========  ======  =====================  =====  ==========  ====
level       cells   cells without buffers  flops  area (um2)  SLVT
==========  ======  =====================  =====  ==========  ====
bge_tile    21,330  19,248                 1,381  2,408.6     0%
bge_engine  29,264  25,834                 5,407  3,841.3     0%
==========  ======  =====================  =====  ==========  ====

The total is 16 x 21,330 + 29,264 = 370,544 cells with four tile columns, against about 12 x 21,330 + 26,000 = 282,000 with three (the top's skew, deskew and collector shrink by about a quarter). Four tile columns lie nearest the planned 370,000, so ``TILE_COLUMNS`` stays 4.

Yosys's default ABC script gave a smaller tile (17,192 cells, 1,948 um2) that missed setup by 274 ps after placement, in the first adder stage. The delay-oriented script costs 24% more area and met placement within 12 ps, so it was kept.

The top holds more than the planned 16,000 cells. Most of the difference is the drain collector's staging (1,474 flops), the read-back skid buffer (387 flops) and the four adders at about 1,700 cells each. The engine limit allows 1.5 times its planned 32,000 cells in the synthesized netlist.
