Release 1.0
===========

Both levels were built on a newly set-up machine whose checkout came with an empty ``build/`` (a link to an empty folder), and signed off from that build. The build inputs are those of commit 3af1c22; the two commits after it change only the pending list and the run records.

Between the earlier release run (commit 4eb9779, at the end) and this one, the engine gained a hold repair on its routed database (``flow/bge_engine/hold.tcl``, ``make engine-hold``): hold buffers where the threshold-voltage repair leaves a miss, and a detailed route of their nets with the other nets' non-default rules taken off (runs/engine_eco.rst). The threshold-voltage repair before it now reads the parasitics before the SDC as well as after.

Run
---

The build was run stage by stage as the hold repair was written, so it is not one ``make signoff`` from the first stage; each stage ran once, from the content that commit 3af1c22 holds (the makefile's content stamps let ``make signoff`` at that commit start nothing before the engine's final stage).

============  ======================================================================================
time (UTC)    stage
============  ======================================================================================
20:27         ``make tile-final tile-views``: tile to GDS, abstract and views at SS, TT and FF by 21:08
21:08         ``make engine-eco``: engine synthesis, floorplan, scan, placement, clock tree, global route
              (21:35), detailed route on eight threads (60 minutes), extraction and the
              threshold-voltage repair by 22:51
22:51         ``make engine-hold``: hold buffers and their detailed route, 43 minutes
23:36         commit 3af1c22; ``make signoff``: the tile's sign-off beside the engine's final stage and
              stream, then the engine's sign-off beside the own checks
00:06         the engine's sign-off stopped by hand after its slack check, which failed only on the
              pending row ``bge_engine:slack`` (nothing failed under it); the row removed (commit 11117e4)
00:08         ``signoff run signoff/bge_engine.toml --record`` (its own output folder)
00:18         the flat-timing row removed (commit 4692501); ``signoff run signoff/bge_tile.toml --release``
00:40         ``make handoff``, then ``make -k handoff-model-check``
01:11         ``signoff run signoff/bge_engine.toml --release``
============  ======================================================================================

Up to the threshold-voltage repair every figure equals the earlier release run's: the same global-route slacks, the same detailed-route markers pass by pass, the same repair log.

Results
-------

Tile: routed with no marker, sign-off setup +30.2 ps at SS and hold +12.3 ps at FF (its flow did not change).

Engine: global route ended at +4.0 ps of setup and +6.5 ps of hold, with 1,611 hold buffers inserted there. Detailed routing left 9,576 markers after its first pass, 1,008 after the second and none after the seventh. The two repair stages, on their own timing of the extracted routed database (func constraints with ``scan_en`` free, all three corners in one session; build/bge_engine/reports/eco.txt and hold.txt):

========================  ==========  ========================  ==========================
ps                        routed      threshold-voltage repair  hold buffers (estimate)
========================  ==========  ========================  ==========================
setup at SS               -9.7        +22.9                     +22.9
hold at SS                -7.6        +16.7                     +20.1
hold at TT                -16.5       +3.9                      +11.9
hold at FF                -22.6       -10.4 (15 endpoints)      +6.0
tile clock pins at FF     21.7 apart  17.4 apart                -
slew misses               1           0                         0
========================  ==========  ========================  ==========================

The hold stage added 52 delay cells (HB4xp67) on 104 nets and routed them with no marker left.

Sign-off (``signoff run signoff/bge_engine.toml --record``):

================================  ==============================================
figure                            release run
================================  ==============================================
setup                             +23.4 ps at SS (func), +214.3 ps at TT
hold                              +20.1 ps SS, +11.9 ps TT, +5.5 ps FF, in both modes
slew, capacitance, fanout         pass
cells, cell area                  30,787 placed, 4,557.8 um2
wire                              266,362 um, 316,523 vias, no marker
IR drop                           1.32% (9.2 mV)
power                             129.3 mW at TT on the workload
clock at the registers            mean 440.6 ps at SS, skew 58.1 ps
================================  ==============================================

Own checks
----------

``make own-checks``, beside the engine's sign-off in ``make signoff``: 11 passed, 1 failed.

======================  ======  =========================================================================
check                   result  figure
======================  ======  =========================================================================
SLVT share              pass    tile 1.2%, engine 0%
hold-buffer area        pass    tile 4.47%, engine 5.37% (2,399 buffers, 244.7 um2)
tile clock tree         pass    pin to flop 129.3 to 151.0 ps at TT, skew 21.7 ps
engine clock tree, TT   pass    any flop at most 392.1 ps, skew 64.6 ps; tile pins 16.9 ps apart
engine clock tree, SS   pass    any flop at most 502.5 ps, skew 69.5 ps; tile pins 267.2 to 291.7 ps
                                against 384.2 ps (24.5 ps apart, not judged at SS)
engine clock tree, FF   pass    any flop at most 332.6 ps, skew 71.0 ps; tile pins 17.3 ps apart
                                against 20 ps
scan shift              pass    both levels (engine: 11 chains, 27,504 scan flops)
flat timing             pass    setup +23.4 ps at SS; hold +20.1 ps at SS, +11.9 ps at TT and +0.2 ps
                                at FF, in both modes
tile views vs flat      fail    6,633 (SS), 2,473 (TT) and 841 (FF) of 10,464 slacks over 10 ps; worst
                                73.6 ps, 53.2 ps and 40.2 ps, each on ``drain_south_data`` hold
======================  ======  =========================================================================

Flat timing reads hold at FF 5.3 ps worse than sign-off through the tile views; the hold stage's margin of 6 ps left it +0.2 ps.

Clock latency and skew at both levels
-------------------------------------

Mean arrival at the registers from sign-off (clock_arrival figures), and skew from the project's clock-tree check (engine) or sign-off (tile):

=======  ======================  ======================  ================================
corner   tile mean arrival       engine mean arrival     engine skew (own check)
=======  ======================  ======================  ================================
SS       191.7 ps                440.6 ps                69.5 ps
TT       139.7 ps                340.4 ps                64.6 ps
FF       110.5 ps                282.7 ps                71.0 ps
=======  ======================  ======================  ================================

The tile's skew in sign-off is 25.4 ps (its clock_skew figure, at SS); the engine's is 58.1 ps.

Hand-off
--------

``make handoff`` wrote its files from these databases (runs/handoff_manifest.txt; it marks the commit 4692501 as dirty, since the run records were being written in the checkout), and ``make -k handoff-model-check`` timed the engine's Liberty views as a black box against the routed engine. It fails as in the earlier release run, from the one-value limit of a table; every input agrees to 0.0 ps:

======  ==============  ==============  ===================
corner  outputs median  worst output    ports over 10 ps
======  ==============  ==============  ===================
SS      12.7 ps         23.8 ps         265 of 516
TT      9.4 ps          16.7 ps         14 of 516
FF      7.3 ps          13.0 ps         2 of 516
======  ==============  ==============  ===================

Verdicts
--------

=========  ====================  ======================================================================
level      run                   verdict
=========  ====================  ======================================================================
tile       ``--record``          SIGNOFF PASS, 27 checks passed
tile       ``--release``         SIGNOFF PASS, 28 checks passed
engine     ``--record``          SIGNOFF PASS, 29 checks passed
engine     ``--release``         SIGNOFF PASS, 30 checks passed (the record check compared 18 figures)
=========  ====================  ======================================================================

The verdict lines are kept as runs/bge_tile_signoff.txt, runs/bge_tile_signoff_release.txt, runs/bge_engine_signoff.txt and runs/bge_engine_signoff_release.txt.

Earlier release runs
--------------------

The second release run built commit 4eb9779 from a fresh clone in one ``make signoff`` without a restart. Its engine, repaired by threshold-voltage swaps only, missed hold at FF by 11.6 ps on 16 of 13,861 endpoints (``op_data[43]`` into a buffer macro, the scan input of a read-back entry register, tile outputs of row 3 into the data-gradient registers), with setup +22.9 ps at SS; flat timing missed the same hold, and the tile views were over 10 ps on 6,630 (SS), 2,471 (TT) and 837 (FF) of 10,464 slacks. The tile gave SIGNOFF PASS (``--release`` too) and the engine SIGNOFF OPEN (``--release``: SIGNOFF FAIL on slack).

The first release run built the inputs of commit df0da63 in one clone, started three times as the flow changed, each start rebuilding only the stages whose inputs had changed. Its engine ended with setup +5.7 ps at SS and hold -10.7 ps at FF on 30 endpoints, its tile clock pins 21.7 ps apart at FF, and its tile views over 10 ps on 7,193 (SS), 1,909 (TT) and 642 (FF) of 10,464 slacks; the tile gave SIGNOFF PASS and the engine SIGNOFF OPEN (``--release``: SIGNOFF FAIL on slack).
