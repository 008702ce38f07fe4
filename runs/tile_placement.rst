Tile placement timing
=====================

``make tile-place`` with the delay-oriented ABC script, then the tile port budget change and setup repair.

With the plan's first budget (inputs 250 ps, outputs 1000 ps) the worst paths ran from ``psum_north_data`` into adder stage 1: the partial sum feeds that stage with no register between, and the stage needs about 0.95 ns with its input buffer. The budget moved to 200 ps in and 1050 ps out (review item S7). With the new budget and no repair the worst path was an output::

    SDFHx1 QN (77 ps) -> INVx1 -> BUFx2 -> grad_east_data[11]    200 ps against 160

Register-to-register paths had +77 ps and input paths +66 ps. ``repair_timing`` with LVT and RVT only stalled at -12 ps for about 200 iterations, because the synthesis don't-use list also barred the scan flops from being resized. The placement don't-use list now bars only the ``SDFL`` flops, and SLVT cells are offered to repair.

==============================  ===========  ==========  ==========  ======
run                             WNS (ps)     TNS (ps)    Vt swaps    SLVT
==============================  ===========  ==========  ==========  ======
new budget, no repair           -40.3        -376        -           0%
repair, LVT/RVT only            -12 to +3.6  -           -           0%
repair, margin 20 ps            +18.4        0           113         -
repair, margin 40 ps (kept)     +30.7        0           257         0.9%
==============================  ===========  ==========  ==========  ======

Cell area after repair is 2,451 um2 at 59% utilization.
