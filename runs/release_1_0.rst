Release 1.0
===========

Both levels were built from a fresh clone with ``build/`` a link to an empty folder, by ``make signoff``: the tile to GDS and its views, the tile's sign-off beside the engine's build, then the engine's sign-off beside the project's own checks. The sign-off runs with ``--release`` followed.

Run
---

The run was started three times in the same clone and build folder, each time after the flow had changed, and each start rebuilt only the stages whose inputs had changed (the stages hang on the content of their inputs):

==========  =======  ==================================================================================
start       commit   what ran
==========  =======  ==================================================================================
01:09       dfdbc97  tile synthesis to clock tree, from the empty build folder
01:22       2620296  tile routing, final stage, abstract with the band check, views; engine synthesis
                     to placement
02:31       982743c  tile sign-off (again from its start), engine clock tree, global and detailed route
04:09       df0da63  checkout brought up to bf27201 and then df0da63 while the engine routed: repair
                     stage, final stage, engine sign-off and own checks
==========  =======  ==================================================================================

Between dfdbc97 and df0da63 no input of a stage that had already run changed, so a run started afresh at df0da63 runs the same stages on the same inputs. Detailed routing need not repeat marker for marker at eight threads. The own checks then showed a fault of their own (see below), fixed in 2c5dedc, which changes no stage.

Results
-------

Tile: routed with no marker, final stage setup +30.2 ps at SS and hold +12.3 ps at FF, the same figures as the tile's earlier sign-off. ``flow/band_check.py`` found its 712 M6 shapes clear of the 40 band rows, and the abstract's M6 obstructions were cut back in 48 places.

Engine: global route ended at +10.3 ps of setup and +10.1 ps of hold with 5.52% of the cell area in hold buffers. Detailed routing (eight threads, 1 hour 37 minutes on a loaded machine) left 9,353 markers after its first pass, 1,020 after the second and none after the seventh. Extracted, hold at FF was -11.1 ps with one slew miss. The repair stage slowed the four stages of the tile clock branches (14 buffers) and two launching cells to RVT, which took the hold shortfall below 8 ps from 1,076 ps to 534 ps in sum, and swapped ``_33808_`` to LVT for its slew; the worst hold stayed at -10.7 ps, on the read-back entry registers, which no swap reached without breaking setup.

================================  ==============================================
figure                            release run
================================  ==============================================
setup                             +5.7 ps at SS
hold                              +22.0 ps SS, +4.7 ps TT, -10.7 ps FF (30 of
                                  13,861 endpoints, -168 ps in all)
slew, capacitance, fanout         pass
cells, cell area                  30,836 placed, 4,562 um2, hold buffers 5.52%
wire                              266,207 um, 317,111 vias, no marker
IR drop                           1.32% (9.2 mV) on VSS, 0.97% on VDD
power                             129.3 mW at TT on the workload
clock at the registers            mean 431 ps at SS, skew 69 ps
================================  ==============================================

Own checks (``make own-checks``, beside the engine's sign-off): SLVT share, hold-buffer area, the tile's clock tree, the engine's clock tree at TT and SS and scan shift at both levels pass. The engine's clock tree at FF fails, its tile pins 21.7 ps apart against 20 ps. The tile views against flat timing fail: 7,193 (SS), 1,909 (TT) and 642 (FF) of 10,464 slacks differ by more than 10 ps. Flat timing stopped in its first session: the two lanes wrote the same Liberty copy at once, and one session found its part file gone. With that fixed (commit 2c5dedc) it was run again alone on the same files and failed on hold at FF, -10.7 ps in both modes (TNS -209.8 ps), the same endpoints as sign-off; hold at TT (+4.7 ps) and SS pass.

Hand-off
--------

``make handoff`` then wrote its 44 files from these databases (runs/handoff_manifest.txt), and ``make handoff-model-check`` timed the engine's Liberty views as a black box against the routed engine. It fails, as expected from the one-value limit of a table:

======  ==============  ==============  ===================
corner  outputs median  worst output    ports over 10 ps
======  ==============  ==============  ===================
SS      12.7 ps         21.7 ps         265 of 516
TT      9.4 ps          15.5 ps         12 of 516
FF      7.3 ps          12.2 ps         1 of 516
======  ==============  ==============  ===================

Verdicts
--------

=========  ====================  ======================================================================
level      run                   verdict
=========  ====================  ======================================================================
tile       ``--record``          SIGNOFF PASS, 27 checks passed
tile       ``--release``         SIGNOFF PASS, 28 checks passed (the record check compared 15 figures)
engine     ``--record``          SIGNOFF OPEN, 28 checks passed, open: slack (hold at FF)
engine     ``--release``         SIGNOFF FAIL, 29 checks passed, failed: slack (open items fail here)
=========  ====================  ======================================================================

The verdict lines are kept as runs/bge_tile_signoff.txt, runs/bge_tile_signoff_release.txt, runs/bge_engine_signoff.txt and runs/bge_engine_signoff_release.txt. A first ``--release`` run of the engine beside the own checks was stopped when the machine ran short of memory, and was started again after them.
