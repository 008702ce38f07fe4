Tile clock tree and hold repair
===============================

``make tile-cts`` builds the tile's own tree from its ``clk`` pin with the clock wires estimated on M5.

With the slow and fast corners loaded together, the tree builder stopped::

    [ERROR CTS-0118] ... no master for its dummy loads

Without dummy loads the skew was 129 ps. The tree is now built in a session with the slow corner only (``5_tree.odb``) and repaired in a second session with both corners (``5_cts.odb``).

======  ==================  ==========
corner  pin to flop (ps)    skew (ps)
======  ==================  ==========
SS      168 to 230          57 to 60
TT      123 to 166          40 to 42
FF      97 to 132           32 to 34
======  ==================  ==========

The limits are 350 ps pin to flop and 80 ps of skew. The worst clock-pin slew was 31.5 ps at SS on placement estimates; TT slew is measured with the views.

After the tree the SDC is read again with the clock built, so port budgets count from the mean register arrival. Setup and hold repair at SS and FF added 1,612 hold buffers, 4.47% of cell area, most on the partial-sum inputs for the 50 ps input hold window. Setup ended at +7.7 ps and hold at +13.8 ps, at 64% utilization and 1.1% SLVT. Global route on M2 to M6 had no overflow, and repair on routed estimates took setup from -34.2 to +8.0 ps with 13 resizes (hold +13.9 ps).
