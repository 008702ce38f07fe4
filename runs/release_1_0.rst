Release 1.0
===========

Both levels were built from a fresh clone at commit 4eb9779 with ``build/`` a link to an empty folder on a newly set-up machine, by one ``make signoff`` started at 14:15 and not restarted: the tile to GDS and its views, the tile's sign-off beside the engine's build, then the engine's sign-off beside the project's own checks. ``signoff run --release`` at both levels and ``make handoff`` followed on the same databases; the hand-off manifest (runs/handoff_manifest.txt) marks its commit 4eb9779 as dirty because sign-off's record had written runs/signoff.csv in the clone, which no stage reads.

An earlier release run (build inputs of commit df0da63, three starts in one clone) is summarised at the end; this run replaces its figures. Between the two, the tile views take their light output load (``flow/views.tcl`` reads the parasitics again after ``set_load``), and the repair stage slows the register tree's regions, the tile branches' root trims and the buffers above the earliest tile clock pin (runs/engine_eco.rst).

Run
---

============  ======================================================================================
time (UTC)    stage
============  ======================================================================================
14:15         tile synthesis; tile to GDS, abstract and views at SS, TT and FF by 14:56
14:56         engine synthesis, floorplan and scan; placement 15:03; clock tree 15:08; global route
              15:20; tile sign-off beside it (SIGNOFF PASS)
15:20         engine detailed route, eight threads, 58 minutes
16:18         repair stage on the extracted routed database; final stage and stream by 16:29
16:29         engine sign-off and the own checks side by side
============  ======================================================================================

Results
-------

Tile: routed with no marker, sign-off setup +30.2 ps at SS and hold +12.3 ps at FF, the same figures as the tile's earlier sign-offs (its flow did not change).

Engine: global route ended at +4.0 ps of setup and +6.5 ps of hold with 5.29% of the cell area in hold buffers (1,611 inserted there). Detailed routing left 9,576 markers after its first pass, 1,008 after the second and none after the seventh. The repair stage's own timing of the extracted routed database, func constraints with ``scan_en`` free, all three corners in one session (build/bge_engine/reports/eco.txt):

========================  ==========================  ==========================
ps                        routed                      after the repair stage
========================  ==========================  ==========================
setup at SS               -9.7                        +22.9
hold at SS                -7.6                        +25.2
hold at TT                -16.5                       +3.9
hold at FF                -22.6                       -10.4 (15 endpoints)
tile clock pins at FF     21.7 apart                  17.4 apart
slew misses               1                           0
========================  ==========================  ==========================

Sign-off (``signoff run signoff/bge_engine.toml --record``):

================================  ==============================================
figure                            release run
================================  ==============================================
setup                             +22.9 ps at SS (func), +211.6 ps at TT
hold                              +25.2 ps SS, +3.9 ps TT, -11.6 ps FF in both
                                  modes (16 of 13,861 endpoints, 53.7 ps in all)
slew, capacitance, fanout         pass
cells, cell area                  30,735 placed, 4,552 um2
wire                              266,286 um, 316,248 vias, no marker
IR drop                           1.32% (9.2 mV)
power                             129.3 mW at TT on the workload
clock at the registers            mean 442 ps at SS, skew 60.4 ps
================================  ==============================================

The hold misses at FF, from build/signoff/bge_engine/timing/func/FF/hold.rpt:

=========  ============================================================  ==========================================
slack ps   endpoint                                                      start
=========  ============================================================  ==========================================
-11.6      ``buffers.buffer[1].gradient_macro.macro`` ``wd_in[43]``      input port ``op_data[43]``
-10.4      ``bank.reader.entry_data[0][337]`` scan input                 ``skew.grad_tag_chain[14][3]``
-5.2       ``dgrad.column[3].stage[0][5]``                               tile ``row[3].column[1]``
-4.8       ``dgrad.column[3].stage[0][4]``                               tile ``row[3].column[1]``
-4.1       ``dgrad.column[3].stage[0][1]``                               tile ``row[3].column[1]``
=========  ============================================================  ==========================================

In the earlier run the worst misses were on the read-back entry registers; here tile outputs of row 3 into the data-gradient registers join them. The corrected views took about 10 ps off the tiles' clock-to-output tables at FF, which is the likely reason; the two runs' paths were not compared term by term. The repair stage's own timing put the macro input at -4.4 ps, where sign-off put it at -11.6 ps; that difference was not traced.

Own checks
----------

``make own-checks``, beside the engine's sign-off: 10 passed, 2 failed.

======================  ======  =========================================================================
check                   result  figure
======================  ======  =========================================================================
SLVT share              pass    both levels
hold-buffer area        pass    tile 4.47%, engine 5.26% (2,347 buffers, 239.4 um2)
tile clock tree         pass    pin to flop 129.3 to 151.0 ps at TT, skew 21.7 ps
engine clock tree, TT   pass    any flop at most 397.6 ps, skew 66.1 ps; tile pins 16.9 ps apart
engine clock tree, SS   pass    any flop at most 508.5 ps, skew 64.6 ps; tile pins 267.2 to 291.7 ps
                                against 384.2 ps (24.5 ps apart, not judged at SS)
engine clock tree, FF   pass    any flop at most 335.9 ps, skew 74.3 ps; tile pins 17.4 ps apart
                                against 20 ps
scan shift              pass    both levels
flat timing             fail    hold -11.6 ps at FF in both modes (TNS -163.0 ps); setup +22.9 ps at SS,
                                hold +25.2 ps at SS and +3.9 ps at TT
tile views vs flat      fail    6,630 (SS), 2,471 (TT) and 837 (FF) of 10,464 slacks over 10 ps; worst
                                73.6 ps, 53.2 ps and 40.2 ps, each on ``drain_south_data`` hold
======================  ======  =========================================================================

Clock latency and skew at both levels
-------------------------------------

Mean arrival at the registers from sign-off (clock_arrival figures), and skew from the project's clock-tree check (engine) or sign-off (tile):

=======  ======================  ======================  ================================
corner   tile mean arrival       engine mean arrival     engine skew (own check)
=======  ======================  ======================  ================================
SS       191.7 ps                442.1 ps                64.6 ps
TT       139.7 ps                341.2 ps                66.1 ps
FF       110.5 ps                283.2 ps                74.3 ps
=======  ======================  ======================  ================================

The tile's skew in sign-off is 25.4 ps (its clock_skew figure, at SS).

Hand-off
--------

``make handoff`` wrote its 44 files from these databases (runs/handoff_manifest.txt), and ``make -k handoff-model-check`` timed the engine's Liberty views as a black box against the routed engine. It fails, as expected from the one-value limit of a table; every input agrees to 0.0 ps:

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
tile       ``--release``         SIGNOFF PASS, 28 checks passed (the record check compared 15 figures)
engine     ``--record``          SIGNOFF OPEN, 28 checks passed, open: slack (hold at FF)
engine     ``--release``         SIGNOFF FAIL, 29 checks passed, failed: slack (an open item fails under the release bars)
=========  ====================  ======================================================================

The verdict lines are kept as runs/bge_tile_signoff.txt, runs/bge_tile_signoff_release.txt, runs/bge_engine_signoff.txt and runs/bge_engine_signoff_release.txt.

Earlier release run
-------------------

The earlier run built the inputs of commit df0da63 in one clone, started three times as the flow changed, each start rebuilding only the stages whose inputs had changed. Its engine ended with setup +5.7 ps at SS and hold -10.7 ps at FF on 30 endpoints, its tile clock pins 21.7 ps apart at FF, and its tile views over 10 ps on 7,193 (SS), 1,909 (TT) and 642 (FF) of 10,464 slacks; the tile gave SIGNOFF PASS and the engine SIGNOFF OPEN (``--release``: SIGNOFF FAIL on slack).
