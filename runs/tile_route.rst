Tile routing
============

The first detailed route of the tile (``make tile-route``, 8 threads) left 6,838 violations after its first pass, mostly M2 end-of-line keep-outs (2,640) and rechecks (1,341), and reached only 3,719 halfway through the second pass at 10 to 16 minutes a pass. With one adjustment of 0.25 on every layer, global routing had put most wire on M2 and M3, where every M1 pin is reached and the rails run, and left M4 and M5 under 10% used.

Five adjustment sets were judged at global route alone, by demand per layer and overflow, before another detailed route was started:

=================  ======  ======  ======  ======  =====  ========
M2 / M3 / M4-M6    M2      M3      M4      M5      M6     overflow
=================  ======  ======  ======  ======  =====  ========
0.25 flat (first)  54,909  69,690  10,583  8,368   0      0
0.55 / 0.4 / 0.15  39,914  62,891  24,579  16,289  87     0
0.65 / 0.5 / 0.15  33,845  58,984  30,240  20,657  264    0
0.75 / 0.6 / 0.1   26,486  49,850  37,434  30,035  787    0
0.8 / 0.65 / 0.1   19,248  44,965  44,366  35,167  1,134  0
=================  ======  ======  ======  ======  =====  ========

The fourth set was kept; it costs 1.5% of wirelength (118,669 to 120,509 um). After the second pass the remaining markers were spread evenly over the tile, so no cell padding was added.

==========  ===============  ============
after pass  first route      second route
==========  ===============  ============
1           6,838            4,893
2           3,719 (stopped)  411
3           -                283
4           -                0
==========  ===============  ============

The final stage then failed in fill with ``DPL-0050`` (no fillers for the LVT implant), because the placer fills each gap with fillers of its neighbours' flavour; it now offers the fillers of every flavour in the database. Its first timing report showed hold at -30.7 ps because ``extract_parasitics`` alone gave the timer no wire load (the ``clk`` net read 0 fF of wire against 4.49 fF through a SPEF). The stage now writes the SPEF and reads it for each corner, and reports setup +30.1 ps and hold +12.5 ps, against sign-off's +30.2 and +12.3 ps.

The full sign-off of the tile then passed placement, grid, structure, crossings, equivalence, slack, LVS, routing, DRC, clocks, electrical, sdc and exceptions. The bench-based checks failed because the tile's configuration did not name the memories of the engine bench, which was fixed; ``record`` needs the run with ``--record``.
