Release 1.1
===========

Release 1.1 changes the tile's timing views, the engine's hand-off views and the project's own check of the views, merges the engine's flow scripts into the tile's, keeps the clock nets' non-default rules through the hold stage, and adds a clock-gate watch to the function sign-off. The release run had not ended when this record was written, and its engine does not sign off: two nets miss the slew limit at SS by 3.5 ps.

Run
---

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

Results
-------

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

Own checks
----------

At the time of writing the checks outside the flat lane had passed: SLVT share, hold-buffer area (engine 5.73%, 2,571 buffers; tile 4.47%) and the clock tree at both levels. The tile's clock latency, pin to flop, is 178.6 to 207.3 ps at SS (skew 28.7 ps), 129.3 to 151.0 ps at TT (21.7 ps) and 102.2 to 120.0 ps at FF (17.8 ps). Flat timing and the views against flat timing were still running; their figures on the release 1.0 engine are in the run record Tile timing views.
