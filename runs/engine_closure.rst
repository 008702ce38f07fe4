Engine closure
==============

The engine was rebuilt from synthesis, because the tile's timing views changed (Tile timing views). The run carried one fix for each class of miss in the sign-off run of commit 21c433d. Its stages are ``make engine-global-route``, then ``make engine-final``, which routes, repairs on the extracted routed database and streams.

Scan order and hold buffers
---------------------------

The top's chains were stitched by location at placement. Of the 3,836 worst hold endpoints before repair, 2,949 were shift hops between flops on different clock leaves. ``flow/bge_engine/scan_reorder.tcl`` now stitches the top's three chains again after the tree: leaf by leaf, sibling leaves in a short order, flops within a leaf in a short path, the chains' ports, lengths and end rules unchanged. On copies of the earlier tree database, with the same repair and its 15 ps margin:

=============================================  =====================  ================
figure                                         location               clock leaf
=============================================  =====================  ================
hops on one leaf / one parent / further apart  3,095 / 1,106 / 1,203  5,106 / 247 / 52
shift endpoints below 0 ps of hold at FF       839                    14
hold buffers after the tree stage              3,384                  2,588
hold buffer area after the tree stage          7.43%                  5.79%
=============================================  =====================  ================

Most of what is left are hops on one leaf, where clock to output at FF leaves 12 to 17 ps against the 15 ps margin, whatever the order. Since the global-route stage repairs hold again on routed estimates, the tree stage now repairs to 10 ps: 114 hold buffers there (1.74% of the cell area), where the rebuilt engine with a 15 ps margin had 6.09%.

Hold behind the tile outputs
----------------------------

In the earlier run hold at FF was +6.1 ps at global route and -17.6 ps once extracted, on tile outputs into the drain collector and the data-gradient registers, whose clock comes down the long south trunk. A 25 ps margin for every endpoint at global route took the hold buffers to 13.1% of the cell area, so only the 1,378 registers and memories that the tile outputs reach (found with ``get_fanout`` from the tile output pins) are repaired with 25 ps of hold uncertainty, in place of the constraints' 10 ps. A first try set only the hold side: a pin's own uncertainty replaces the clock's on both sides, so repair saw those registers 40 ps better in setup than they were, and the stage ended at -8.1 ps. With the setup side set back to the constraints' 40 ps, global route ended at +10.6 ps of setup and +10.1 ps of hold, with 1,644 hold buffers added (5.53% of the cell area).

A repair stage on the routed database (``flow/bge_engine/eco.tcl``, ``make engine-eco``) then extracts the routed wires, times them at SS and FF, and, only where setup or hold is negative, repairs with the delay cells, holds every other cell in place, removes the wires of the nets at new or changed cells and routes them again. On the routed database of the earlier run, read with the new tile views, it found 185 hold endpoints (worst -16.7 ps) and 4 setup endpoints (worst -3.7 ps), and inserted 67 hold buffers and swapped one cell's threshold voltage; that trial was stopped in detailed routing, which took the first tenth of its first pass in 8 minutes on four threads and 17 GB.

``wg_ready``
------------

``wg_ready`` missed setup at SS by 1.9 ps on its way into the read-back entry registers. Its pin stood east of the banks at x = 55 um, and its input buffer at x = 28 um, under the read-back logic in the channel between the banks: about 27 um of wire before the first gate. The read-back handshake pins (``wg_ready``, ``wg_valid``, ``wg_last``) now sit on the south edge in that channel, under the logic.

Port buffers
------------

``scan_in[8]`` to ``[10]`` have no load in the RTL, so ``buffer_ports`` gave them no input buffer, and the stitching joined them straight to their first flops. The stitching now places a buffer at each scan input that has no load. In the first try the check looked for a missing net, but synthesis had kept the nets, unloaded, so no buffer was placed; placement was run again with the load test.

Memory edges
------------

The three markers left by the router stood exactly on the shared edges of the abutted west-column memories (y = 225.792, 267.792 and 309.792 um), each on the read-data pin nearest that edge. The memories now stand a halo (2.016 um, a whole number of M4 pitches) apart.

Routing and the repair stage
----------------------------

Detailed routing (``make engine-route``, eight threads, 20 passes at most) left 9,610 markers after its first pass (28 minutes) and 927 after the second, and ended with none. The three memory-edge markers did not come back.

The repair stage then read the routed wires with the kit's extraction rules and found hold at FF at -12.1 ps on 106 endpoints, the tile partial-sum and drain outputs into the data-gradient (``dgrad.column[*].stage[0]``) and drain-collector registers, despite the 25 ps of hold uncertainty that global route had given them. It inserted 37 hold buffers (worst hold +5.2 ps after repair, on its estimate), and its detailed route of their nets did not converge: the markers rose to 495,729 half way through the first pass, against 9,610 at the end of the first pass of the full route. It was stopped, the routed database was copied by hand as the stage's result, and the final stage and sign-off ran on it unrepaired. The cause of the router's behaviour was not found; a clean rebuild runs the stage again and meets the same route.

Final stage: setup +1.7 ps at SS, hold -12.1 ps at FF, 30,844 cells of 4,563 um2.

Sign-off
--------

``signoff run signoff/bge_engine.toml --record`` on this database (52 minutes, most of it DRC): SIGNOFF FAIL, 27 checks passed, among them routing (no marker), LVS, DRC on 260 of 1,296 windows, IR drop 1.32% (9.2 mV), power 129.4 mW, clocks, crossings, gate-level simulation, mutants and the die-area goal. Open: slack, hold at FF -12.1 ps on 72 of 13,861 endpoints in both modes, with setup +1.7 ps at SS. Failed: electrical, one pin over the slew limit at SS (``_33809_/Y``, an INVx1 driving ``act_data[35]``, 327.5 ps against 320 ps), which the pending list did not hold when the run started. The port-buffer item of the earlier run passes.

=====================  ========================  ========================
figure                 sign-off, commit 21c433d  this run
=====================  ========================  ========================
setup at SS            -1.9 ps                   +1.7 ps
hold at FF             -17.6 ps, 99 endpoints    -12.1 ps, 72 endpoints
routing markers        3                         0
port buffers           scan_in[10] unbuffered    pass
slew                   pass                      1 pin, 7.5 ps over
hold buffer area       7.56%                     5.50%
IR drop                1.36%                     1.32%
=====================  ========================  ========================

Own checks
----------

``make own-checks`` on this database, with sign-off's parasitics, run beside and after the sign-off run:

==============  ==================================================================================  =======
check           result                                                                              verdict
==============  ==================================================================================  =======
SLVT share      0% of the engine's cells, 1.2% of the tile's                                        pass
hold buffers    2,460 buffers, 5.50% of the cell area                                               pass
scan shift      11 chains, 27,504 flops, 0 wrong bits                                               pass
clock tree, TT  tile pins 182 to 204 ps, 22.1 ps apart; any flop 387 ps; skew 73 ps                 fail
clock tree, SS  tile pins 237 to 272 ps (limit 385 ps), 34.6 ps apart; any flop 490 ps; skew 72 ps  fail
clock tree, FF  tile pins 149 to 167 ps, 17.7 ps apart                                              pass
flat timing     setup +1.7 ps at SS; hold -17.7 ps at FF and -1.4 ps at TT in both modes            fail
==============  ==================================================================================  =======

The tile pins' spread was 14 ps in the tree stage's estimate after placement and grew in routing. The tile-pin latency now counts against 595 ps less the tiles' measured pin-to-flop latency (about 210 ps at SS), and meets it.

The tile views against flat timing on this engine (``checks/model_vs_flat.tcl``, func, 10,464 tile-pin slacks of each corner):

======  ==================  ==================  =============  =============
corner  over 10 ps, before  over 10 ps, now     median setup   median hold
======  ==================  ==================  =============  =============
SS      8,572               6,539               +8.6 ps        +11.4 ps
TT      6,823               1,242               +4.0 ps        +8.7 ps
FF      6,503               593                 +1.6 ps        +7.2 ps
======  ==================  ==================  =============  =============

In the flat tables of the same run, the hold slack at every tile input fed by a neighbouring tile or by the top is at least 84.5 ps at FF and 194.2 ps at SS, with the tile pins 17.7 ps and 34.6 ps apart.
