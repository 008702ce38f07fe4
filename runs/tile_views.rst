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

The check's own figures
-----------------------

The figures above, and those of release 1.0, were tabulated from each pin's ``slack_max`` and ``slack_min`` property. In the views' session that property is not the slack of any path through the pin. At SS on the release 1.0 engine, the hold slack of ``row[3].column[1].tile/drain_south_data[17]`` read 183.87 ps as a property and 123.0 ps by ``report_checks -through``. The load pin outside the tile, ``hold4623/A``, had an early arrival of 492.93 ps and a hold required time of 309.05 ps, which is the capture register's early clock arrival (417.65 ps) plus its uncertainty and hold time. The worst path through the pin is required at the register's late clock arrival (483.87 ps) less 5.3 ps of clock reconvergence pessimism. OpenSTA keeps one required time for each clock tag at the register, and the tile view's output arrival shares its tag with the register's own hold loop, whose common clock path covers its whole 66.2 ps of clock spread. Removing the view's clock-tree arcs changed nothing. With the pessimism removal off, the property and the path both read 117.65 ps.

``checks/model_vs_flat.tcl`` therefore tabulates with the pessimism removal off, in both sessions and at the same pins as before. The credit that this leaves out is the same in both sessions wherever the launch and capture clocks part above the tile's clock pin, and the model session counts the paths that leave a tile and come back into it: there were none in either mode at any corner. After the tables are compared, the worst pin of each corner and mode is timed again in both sessions as the worst path through it, and the check fails when a table entry and that path differ by more than 0.05 ps. It now covers the shift mode too, and prints the median of the signed difference.

On a copy of the SS view with the rising table of ``drain_south_data[17]`` moved 20 ps later (the new views below, func mode), the check failed: 28 slacks over 10 ps, worst 18.4 ps on that pin's hold in ``row[0].column[2]``, and table and path agreeing at 217.45 ps (views) and 199.09 ps (flat).

The release 1.0 views, measured again
-------------------------------------

The mended check on the release 1.0 build (build inputs of commit 3af1c22), 10,464 slacks in each session:

==========  ===========  =================  ==============  ==========================================
session     over 10 ps   median (views      worst           worst at
                         less flat)
==========  ===========  =================  ==============  ==========================================
func SS     6,501        +10.9 ps           53.1 ps         ``row[0].column[2]`` ``act_north_data[3]`` setup
shift SS    6,505        +10.9 ps           53.1 ps         the same pin
func TT     1,332        +5.7 ps            39.0 ps         ``row[0].column[3]`` ``rst_n`` setup
shift TT    1,332        +5.7 ps            39.0 ps         the same pin
func FF     54           +3.7 ps            28.2 ps         ``row[0].column[3]`` ``rst_n`` setup
shift FF    54           +3.7 ps            28.2 ps         the same pin
==========  ===========  =================  ==============  ==========================================

The table and the worst path agreed on every worst pin. The property had given 6,633, 2,473 and 841 slacks over 10 ps, worst 73.6 ps.

The worst differences, term by term
-----------------------------------

At each corner the worst setup and hold difference on a tile input and on a tile output were timed as paths in both sessions, with the pessimism removal off. A positive difference means the views read more slack.

======  ===================================  ===========  =================================================
corner  pin and check                        difference   terms (views less flat, in slack)
======  ===================================  ===========  =================================================
SS      ``row[0].column[2]`` act_north 3,    +53.1        pin slew 264 ps against the views' 15 ps: setup
        setup                                             constraint +53.1, driver 0
SS      ``row[0].column[2]`` act_north 2,    -44.8        pin slew 284 ps: hold constraint -57.0, top driver
        hold                                              into the pin +12.2
SS      ``row[1].column[1]`` psum_south 55,  +14.0        clock to the tile pin -0.9, tile's clock-to-output
        setup                                             +11.3, next tile's constraint and top path +3.7
SS      ``row[0].column[2]`` psum_south 11,  +15.1        clock +1.3, clock-to-output +12.1, rest +1.7
        hold
TT      ``row[0].column[3]`` rst_n, setup    +39.0        pin slew 197 ps: setup constraint +39.0
TT      ``row[0].column[2]`` act_north 2,    -31.0        pin slew 174 ps: hold constraint -31.2, driver +0.2
        hold
TT      ``row[3].column[2]`` scan_out 1,     +8.0         clock -0.6, clock-to-output +5.2, output port
        setup                                             buffer +3.4
TT      ``row[0].column[2]`` psum_south 32,  +11.3        clock +0.7, clock-to-output +8.0, rest +2.6
        hold
FF      ``row[0].column[3]`` rst_n, setup    +28.2        pin slew 182 ps: setup constraint +28.2
FF      ``row[0].column[2]`` act_north 2,    -20.0        pin slew 142 ps: hold constraint -20.1, driver +0.1
        hold
FF      ``row[3].column[2]`` scan_out 1,     +6.4         clock -0.4, clock-to-output +3.7, rest +3.1
        setup
FF      ``row[0].column[2]`` psum_south 32,  +8.9         clock +0.4, clock-to-output +5.9, rest +2.7
        hold
======  ===================================  ===========  =================================================

Two causes account for nearly all of it. Weak top drivers on long nets (an ``INVx1`` driving 16.5 fF into row 0's activation inputs, the reset buffers into ``rst_n``) bring up to 284 ps of slew to a tile pin, and the first cells inside are then up to 60 ps slower, while each view's constraint was a single value taken at 15 ps. On the outputs, one table value sat between the earliest and latest arrival, so the clock-to-output arc was optimistic both ways by about half their spread, and a tile-to-tile path adds the receiving tile's share. The clock to the tile pin differs by at most 1.3 ps, from the clock pin's load.

Fix
---

* Each setup and hold constraint is a table over the pin's transition (5 to 320 ps), taken at each transition from the slack of the pin's own paths.
* Each clock-to-output table carries a value between the latest and the earliest arrival, placed for the late derate of 1.05 and an early derate of 0.88 on the tile's cell, which both engine SDCs now set. The nominal earliest arrival lies 4 to 7% before the latest; at 0.88 every arc's early-to-late ratio (0.881 to 0.918 with the top's 0.95) stays above the derate, so each arc errs on the safe side both ways, and by equal amounts. ``flow/views.tcl`` reads the derate from both SDCs and stops if an arc's ratio falls below it. The largest error left is 4.4 ps, at SS.
* The slacks of the tile alone are read with the pessimism removal off, which changed no constraint on this tile.

Sign-off reads one Liberty per macro and corner, and the derate is in the SDC that it reads, so the fix holds there too. A flat netlist has no tile cell, and the SDC leaves the derate out there.

The new views on the release 1.0 engine (func, model sessions against the flat tables above):

======  ==========  ===========  ==============  ==========================================
corner  over 10 ps  median       worst           worst at
======  ==========  ===========  ==============  ==========================================
SS      0           +1.1 ps      4.7 ps          ``row[3].column[2]`` scan_out 1, hold (views pessimistic)
TT      0           -0.1 ps      4.4 ps          the same
FF      0           -0.7 ps      4.0 ps          the same
======  ==========  ===========  ==============  ==========================================

The views stay optimistic by at most 3.7 ps on hold (``psum_south_data`` at SS) and 1.1 ps at FF.

Sign-off's slack check (``signoff run signoff/bge_engine.toml --only parasitics,slack,sdc``) on the same release 1.0 engine, with the new views and the engine SDCs of commit 590a275, passed its 36 items and its SDC check. Setup stayed +23.4 ps at SS, and hold at FF fell from +5.5 ps through the old views to +0.1 ps, against +0.2 ps in flat timing (+20.1 ps at SS and +11.9 ps at TT, as before). The old views had shown sign-off 5.4 ps of hold margin at FF that the engine does not have. The release 1.1 engine, built with the new views, repairs hold against them.
