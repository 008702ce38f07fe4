Release 1.1
===========

Release 1.1 changes the tile's timing views, the engine's hand-off views and the project's own check of the views, merges the engine's flow scripts into the tile's, keeps the clock nets' non-default rules through the hold stage, and adds a clock-gate watch to the function sign-off. Its first release run, of commit 77657a2, signed off the tile and failed the engine's sign-off on two slew misses of 3.5 ps at SS. Commit 7e22106 added a slew repair to the engine's hold stage, and a second release run of that commit from a clean clone is recorded below. Release 1.1 is commit 4f1e760, which adds to 7e22106 only a fix to the hand-off's constraint writer (see Hand-off), so the second run's build stands for it.

First run
---------

Commit 77657a2 was cloned into a new folder whose ``build/`` was a link to an empty folder, and ``make signoff`` was started there at 07:21 UTC, in one go. The clone had no lock folder beside it when the tile's sign-off started, so that run reported its lock check as not applicable; a link to it was added before the later runs.

============  ======================================================================================
time (UTC)    step
============  ======================================================================================
07:21         ``make signoff``: the tile to GDS, abstract and views at SS, TT and FF by 08:05, beside
              ``make ci`` in another clone (12 passed, 0 failed, 970 s)
08:05         the tile's sign-off (``--record``) beside the engine's build
08:30         ``signoff run signoff/bge_tile.toml --release`` (its own output folder), beside the
              engine's build
08:40         the engine's detailed route on eight threads, 86 minutes (60 in release 1.0, which ran
              alone)
10:06         extraction and the threshold-voltage repair, then the hold stage (47 minutes) and the
              router's check with the clock rules back on
11:08         the engine's sign-off (``--record``) beside the own checks, still running when this
              record was written
============  ======================================================================================

The tile's GDS and its three views came out byte-identical to those of the trial runs before the commit (the GDS to release 1.0's).

First run: results
------------------

Tile: SIGNOFF PASS, 26 checks with ``--record`` (lock not applicable, as above), and SIGNOFF PASS, 28 checks with ``--release``, setup +30.2 ps at SS and hold +12.3 ps at FF, as in release 1.0. The verdict lines are in runs/release_1_1_tile_signoff.txt and runs/release_1_1_tile_signoff_release.txt. Its mutation check, which at a release counts the design's bench alone, passed.

Engine, on the flow's own timing of each stage (SS setup, hold at the worst corner):

====================  ==================  ==================
stage                 release 1.0         release 1.1
====================  ==================  ==================
tree repair           +22.6 / +8.9        +24.5 / +7.7
global route          +4.0 / +6.5         +10.5 / +10.0
detailed route        9,576, 1,008, ...   9,758, 1,007, 550, 5, 1, 0
                      0 markers           markers
routed, extracted     -9.7 / -22.6 (FF)   +2.2 / -18.3 (FF)
threshold-voltage     +22.9 / -10.4 (FF)  +2.2 / -7.4 (FF), 12 misses
repair
hold stage            52 cells, +6.0      26 cells on 52 nets, +6.8 (FF), 0 markers
final                 -                   +2.2 / +6.4, 30,932 cells, 4,572.5 um2
====================  ==================  ==================

The worst setup path after routing runs inside the top, from the bank's collector register through an XOR fanning out to 21 loads into a bank-update adder stage, and the threshold-voltage repair, which only slows cells, could not recover it. Two nets stay over the slew limit: the repair finds no slower driver for ``_46033_/B`` and leaves ``place3560`` as it is. The hold stage's check with the clock nets' rules back on reported 371 markers in the router's own check of the whole engine, none of them a spacing violation against a net with a rule (the same check on the release 1.0 database gives 327, none against rule nets).

The engine's sign-off had, at 11:25, passed its slack check (36 items: setup and hold in both modes at SS, TT and FF) and failed its electrical check:

::

    FAIL  electrical   11 of 13 items passed, 798 s
            fail slew/func/SS: 2 pins over; worst _46033_/B 0.3235 ns (at most 0.32), place3560/A 0.3234 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 802 s

So the release 1.1 engine gives SIGNOFF FAIL in this run. The next step is a slew repair in the threshold-voltage stage (a larger driver where no faster flavour exists) and a new clean run; ``signoff run --release`` on the engine, ``make handoff`` and ``make handoff-model-check`` were not run on this build.

First run: own checks
---------------------

At the time of writing the checks outside the flat lane had passed: SLVT share, hold-buffer area (engine 5.73%, 2,571 buffers; tile 4.47%) and the clock tree at both levels. The tile's clock latency, pin to flop, is 178.6 to 207.3 ps at SS (skew 28.7 ps), 129.3 to 151.0 ps at TT (21.7 ps) and 102.2 to 120.0 ps at FF (17.8 ps). Flat timing and the views against flat timing were still running; their figures on the release 1.0 engine are in the run record Tile timing views.

Slew repair
-----------

Both pins over the limit are loads of one net: the output of the scan flop ``bank.update.adders[3].adder.stage_sum[10]``, an LVT ``SDFHx1``, which drives an AND4 beside it, a buffer and the scan input of a collector register. The threshold-voltage stage took the cell of the reported pin for the driver, so it found no RVT cell at ``_46033_/B`` and swapped the load buffer ``place3560`` to LVT, which left both pins over the limit. The flow's own timing read 323.3 and 323.2 ps there, within 0.2 ps of sign-off.

Commit 7e22106 drops that swap and gives the hold stage a slew repair ahead of its hold buffers: each driver of a pin within 10 ps of the 320 ps limit at any corner takes its LVT twin when it is RVT, else the next drive strength of its family that placement may use, and is placed and routed again with the hold buffers. A trial on a copy of this run's build (threshold-voltage stage, hold stage and final stage again with commit 7e22106):

- the hold stage took the flop from ``SDFHx1`` to ``SDFHx2`` (pins at 323.3 and 323.2 ps) and one inverter that drives a tile input (320.3 ps) from RVT to LVT, left 0 pins over 310 ps, added 26 hold cells and routed 59 nets again with 0 violations; the router's check with the clock rules back on found no spacing violation against a rule net
- the final stage: setup +2.2 ps at SS, hold +6.4 ps, as before
- ``signoff run signoff/bge_engine.toml --only parasitics,electrical,slack`` (its own output folder): electrical 13 of 13 items passed, slack 36 of 36, parasitics 3 of 3

- ``checks/model_vs_flat.tcl`` on the trial's final databases, with the parasitics of that sign-off run: PASS, the first run of the check on an engine built with the release 1.1 views

  ========  =======  ===========  ======  =====  ==============================================
  mode,     slacks   over 10 ps   median  worst  worst pin (views, flat)
  corner
  ========  =======  ===========  ======  =====  ==============================================
  func SS   10,464   0            +1.0    5.8    ``row[3].column[3].tile/drain_south_valid[1]``
                                                 hold (158.55, 164.39)
  func TT   10,464   0            -0.2    6.3    the same pin (95.99, 102.25)
  func FF   10,464   0            -0.7    5.4    the same pin (61.2, 66.58)
  ========  =======  ===========  ======  =====  ==============================================

  The shift mode gave the same figures. At the worst pin the views read hold earlier than flat timing, on the safe side, and each session's table agreed with its own path report within 0.01 ps.

A second clean run of commit 7e22106 was started after the trial's hold stage.

Second run
----------

Commit 7e22106 was cloned into a new folder whose ``build/`` was a link to an empty folder, with the lock folder beside the clone, and ``make signoff`` was started there at 12:02 UTC, in one go.

============  ======================================================================================
time (UTC)    step
============  ======================================================================================
12:02         ``make signoff``: the tile to GDS, abstract and views at SS, TT and FF by 12:45
12:45         the tile's sign-off (``--record``) beside the engine's build
13:08         ``signoff run signoff/bge_tile.toml --release`` (its own output folder), beside the
              engine's build, to 13:29
13:16         the engine's detailed route on eight threads, 69 minutes
14:27         extraction and the threshold-voltage repair, then the hold stage with the slew repair
              (47 minutes) and the router's check with the clock rules back on
15:29         the engine's sign-off (``--record``) beside the own checks
16:00         ``make handoff`` and ``make handoff-model-check`` in a clean clone of commit 4f1e760 whose
              ``build/`` was a link to this run's build (see Hand-off), to 16:17
============  ======================================================================================

``make ci`` ran in a third clone, of commit 9066d8f (the same flow as 7e22106 with the record of the slew trial), from 13:37: 12 passed, 0 failed, 1,125 s.

Every engine stage up to the detailed route gave the same database as the first run's (the routed database byte-identical), the threshold-voltage stage the same report, and the final GDS came out byte-identical to the slew trial's. The tile's GDS is byte-identical to release 1.0's.

Results
~~~~~~~

Tile: SIGNOFF PASS, 27 checks with ``--record`` (the lock check passed), and SIGNOFF PASS, 28 checks with ``--release``; setup +30.2 ps at SS and hold +12.3 ps at FF, as in release 1.0. The verdict lines are in runs/release_1_1_tile_signoff.txt and runs/release_1_1_tile_signoff_release.txt (the first run's lines are replaced by this run's).

Engine, on the flow's own timing:

- detailed route: 9,758, 1,007, 550, 5, 1 and 0 violations after its passes
- routed and extracted: setup +2.2 ps at SS, hold -18.3 ps at FF, two pins over the slew limit
- threshold-voltage repair: hold -7.4 ps at FF with 12 misses left
- hold stage: the slew repair took the scan flop ``bank.update.adders[3].adder.stage_sum[10]`` from ``SDFHx1`` to ``SDFHx2`` and one inverter from RVT to LVT, 0 pins over 310 ps left; 26 hold cells added, 59 nets routed again, 0 violations; the router's check with the clock rules back on: 371 markers in the whole engine, none a spacing violation against a net with a rule
- final: setup +2.2 ps at SS, hold +6.4 ps at FF, 30,380 cells, 4,548.3 um2 of cell area (the final stage's report)

The engine's sign-off (``--record``): SIGNOFF PASS, 29 checks, in 3,391 s (the design-rule check the last); setup +2.2 ps at SS, hold +31.7 ps at SS, +16.1 ps at TT and +6.4 ps at FF in both modes, power 129.4 mW at TT, cell area 4,572.5 um2. Its verdict lines are in runs/release_1_1_engine_signoff.txt, and runs/signoff.csv holds the figures that its record step wrote at both levels. ``make signoff`` exited with 0 after 264 minutes. The stage lines, verdicts and own-check lines of its log, with the start and end times, elapsed time and exit status that the shell around it printed:

::

    Wed Dec 23 12:02:06 UTC 2026
    bge_tile: synth
    bge_tile: floorplan
    bge_tile: scan
    bge_tile: global_place
    bge_tile: place
    bge_tile: cts
    bge_tile: cts_repair
    bge_tile: global_route
    bge_tile: route
    bge_tile: final
    bge_tile: stream
    bge_tile: check_final
    bge_tile: abstract
    bge_tile: bands
    bge_tile: views_ss
    bge_tile: views_tt
    bge_tile: views_ff
    bge_engine: synth
    bge_engine: floorplan
    bge_engine: scan
    bge_engine: global_place
    bge_engine: place
    bge_engine: cts
    bge_engine: scan_reorder
    bge_engine: cts_repair
    bge_engine: global_route
    SIGNOFF PASS bge_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    bge_engine: route
    bge_engine: eco_extract
    bge_engine: eco
    bge_engine: hold
    bge_engine: hold_check
    bge_engine: final
    bge_engine: stream
    pass vt_share.tile
    pass vt_share.engine
    pass hold_buffers.tile
    pass hold_buffers.engine
    pass clock_tree.tile
    pass clock_tree.tile.SS
    pass clock_tree.tile.FF
    pass clock_tree.engine
    pass clock_tree.engine.SS
    pass clock_tree.engine.FF
    pass scan_shift.tile
    pass scan_shift.engine
    pass flat_timing
    pass model_vs_flat
    14 passed, 0 failed
    SIGNOFF PASS bge_engine: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    real	264m16.071s
    make signoff exit 0
    Wed Dec 23 16:26:22 UTC 2026


``signoff run signoff/bge_engine.toml --release`` (its own output folder), from 16:26 to 17:23 after the record run: SIGNOFF PASS, 30 checks, the record check comparing 18 figures with runs/signoff.csv; its verdict lines are in runs/release_1_1_engine_signoff_release.txt.

Own checks
~~~~~~~~~~

``make own-checks`` beside the engine's sign-off: 14 passed, 0 failed. Flat timing across the hierarchy (``checks/flat_timing.tcl``):

========  ===========  ==========
mode,     setup (ps)   hold (ps)
corner
========  ===========  ==========
func SS   +2.2         +29.3
func TT   +184.4       +16.1
func FF   +279.4       +6.4
shift SS  +216.4       +29.3
shift TT  +345.3       +16.1
shift FF  +417.6       +6.4
========  ===========  ==========

Flat hold at FF is +6.4 ps, the same as the hold stage's own timing through the views, whose margin is 6 ps; in release 1.0 the two stood 5.8 ps apart.

The views against flat timing (``checks/model_vs_flat.tcl``) gave the figures of the slew trial above, in both modes: 10,464 slacks at each corner, 0 over 10 ps, median +1.0 ps (SS), -0.2 ps (TT) and -0.7 ps (FF), worst 5.8, 6.3 and 5.4 ps, all on ``row[3].column[3].tile/drain_south_valid[1]`` hold, where the views read earlier than flat timing. Hold buffers: engine 5.73% of the cell area (2,571), tile 4.47%. The tile's clock latency, pin to flop, is as in the first run.

Hand-off
~~~~~~~~

``make handoff`` in this run's clone (commit 7e22106) stopped at the functional constraints: ``write_sdc`` wrote the early derate on the tile's cell once for each corner's library that its session held (``bge_tile_ss/bge_tile``, ``bge_tile_ff/bge_tile``), and the read-back, which loads the SS libraries only, warned that ``bge_tile_ff`` was not found. Commit 4f1e760 writes those derates back in the guarded form of the project's constraints (the tile's cell in whatever library is loaded). ``make handoff`` then ran in a clean clone of that commit with this run's build: 47 files; the constraints of both modes read back clean with the coverage of the project's own (14,529 endpoints; 0 unconstrained in the functional mode, and in shift mode the 1,024 that the integration notes list under Known limits), and every row of the manifest names commit 4f1e760 without ``-dirty`` (runs/release_1_1_handoff_manifest.txt).

``make handoff-model-check`` on that hand-off, each corner's early and late views as a black box against the routed engine:

======  =====  ===========  ==========  ======  ==================================
corner  ports  over 10 ps   optimistic  median  worst
======  =====  ===========  ==========  ======  ==================================
SS      516    0            0           0.0     -0.0 ps, ``ring_in_data[4]`` setup
TT      516    0            0           0.0     -0.0 ps, ``ring_in_data[10]`` setup
FF      516    0            0           0.0     -0.0 ps, ``ring_in_data[31]`` setup
======  =====  ===========  ==========  ======  ==================================

The model check had also passed with the same figures on the hand-off that stopped, whose views were already written.
