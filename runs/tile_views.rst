Tile timing views
=================

The engine is timed through the tile's Liberty views, at sign-off too, so a view that is optimistic hides misses at the top. The project's check of the views against flat timing (``checks/model_vs_flat.tcl``) found them optimistic on the routed engine of commit 21c433d: at SS the setup slack through a tile pin was a median 21 ps better in the views than in flat timing and the hold slack 34 ps better, and 8,572 of 10,464 slacks differed by more than 10 ps.

One hold path, traced both ways
-------------------------------

The path through ``row[3].column[0].tile/drain_north_data[5]`` at SS starts at a drain register of the tile above and ends at ``pe_row[0].pe_column[0].wgrad.upper_data[5]``. Its slack was 252.9 ps through the views and 218.6 ps flat. Term by term:

====================================================  =========  =========  ==========
term                                                  views      flat       difference
====================================================  =========  =========  ==========
top clock to the launching tile's pin, early          204.1      204.1      0
launching tile, clock pin to output pin, early        251.7      about 242  about 10
capture clock at the receiving tile's pin, late       255.9      255.9      0
clock reconvergence pessimism                         -25.9      -25.9      0
hold requirement at the input pin                     -25.4      -0.6       24.8
====================================================  =========  =========  ==========

The hold requirement is the receiving tile's own late clock insertion to the register (198.3 ps flat) less its early data delay from the pin (188.6 ps) and the register's hold time (-10.3 ps). ``write_timing_model`` gave -25.4 ps whether the tile's 5% derates were set or not, so it leaves the derates out and takes the clock insertion of an earlier register than the path's own. The launch arc is one table for the early and the late analysis.

Fix
---

``flow/views.tcl`` still writes each corner in a session of its own without the input driver, and now replaces what ``write_timing_model`` gives:

* Each setup and hold constraint comes from the slack of the pin's own paths, with the derates on, the input delay counted from the clock pin's edge and no uncertainty, since the top adds its own.
* The clock pin gets the slew that the engine tree delivers there (41.5 ps at FF and 44 ps at TT in the sign-off run of commit 21c433d; 50 ps at SS), and the data pins 15 ps. The tile-alone sessions had an ideal clock edge, which made the first clock buffer 10 ps faster than in the engine.
* The clock-to-output tables carry nominal delays, since the top derates them. Even with the derates off the earliest arrival on a path is about 6% before the latest, because the kit's Liberty gives each input a capacitance range and the timer takes the low end for early paths. One table holds one value, so each table is set where the top's derates make the early and the late error equal. At SS that error is up to 10.3 ps (``build/bge_tile/reports/views_ss.txt`` lists 372 output transitions over 5 ps); at FF none is over 5 ps.

Result
------

The model sessions of the check were run with the new views on the same routed engine and compared with that run's flat tables (func mode, 5,232 tile-pin slacks of each kind):

======  =======  ===================  ===================  ===================  ===================
corner  check    median, old views    over 10 ps, old      median, new views    over 10 ps, new
======  =======  ===================  ===================  ===================  ===================
SS      setup    +20.8                4,309                +6.8                 1,134
SS      hold     +34.2                4,263                +12.8                4,616
TT      setup    +13.3                3,074                +1.6                 968
TT      hold     +23.1                3,749                +10.3                3,451
FF      setup    +9.9                 2,554                -0.4                 574
FF      hold     +17.2                3,949                +8.7                 416
======  =======  ===================  ===================  ===================  ===================

A positive median means the views read more slack than flat timing. The hold requirement on the traced path is now -3.2 ps against -0.6 ps flat. What is left at SS and TT is mostly the launch arc's single table, about half the early-to-late spread of the tile's inner paths, which a Liberty view can't carry. The 10 ps target is therefore not met at SS and TT; the figures on the rebuilt engine are in the engine's routing record.
