Engine clock tree
=================

The first engine tree (runs/engine_placement.rst) was built by the stock tree builder over the whole die. It balanced the tiles against the registers by putting 12 delay buffers (about 215 ps) at the register root, and ran long wires to leaf groups out in the strips, where one wire buffer cost 111 ps.

The tree in ``flow/bge_engine/clock.tcl`` is now built from the floorplan. A trunk runs down the channel between each pair of tile columns, with one buffer per tile row in the channel above it. The registers fall into seven regions (the north strip, the west strip in two parts and the south strip in four), each fed by a buffered trunk from the clock pin, and the tree builder makes one tree per region with clusters of 30 within 50 um. Each memory gets a buffer beside its clock pin, one level above the nearest register leaf, since on the leaf itself its wire pushed the clock slew to 178 ps. Clock gates move two levels up so their branches don't arrive late. Small delay buffers then even out tile rows, regions and gates, and balance the tile flops (pin arrival plus the tile's 170.5 ps insertion from its SS view) against the registers.

=========================  ===============  ==========================
SS arrival (ps)            first tree       designed tree
=========================  ===============  ==========================
tile clock pins            289 to 346       276 to 290
tile flops (pin + model)   -                447 to 461
top registers              603 to 784       421 to 481
clock-gated registers      about 180 early  443 to 451
memories                   639 to 738       425 to 462
setup / hold after repair  -158 / -71       +4.6 / +11.0
hold buffers               -                4,438 (7.59% of cell area)
=========================  ===============  ==========================

The tile clock pins miss the 245 ps budget by 31 to 45 ps. Balancing the registers to the tile flops puts the tile pins at the register mean less 170 ps, so meeting 245 needs a register mean of about 415 ps. The far registers lie 450 to 550 um of wire from the clock pin on the north edge, and a repeated M5 trunk costs about 0.45 ps per um here, with a local tree of four or five levels on top. Root to any flop (481 ps) and the skew across the engine's registers (60 ps) are within their limits. The worst register clock-pin slew is 66 ps at SS; TT slew was not measured.

Global route had no overflow (5.7% usage). Detailed routing on the first tree covered 10% of its first pass in 12 minutes and was stopped. The tile abstract has 16,588 obstruction rectangles per tile against 798 in the stand-in view, and the router reached 11 GB; an abstract with each occupied layer covered whole is the likely cure, not yet tried.
