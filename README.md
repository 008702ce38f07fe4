# Hornblende-BGE

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. One pass streams up to 256 rows of FP8 upstream gradients and activations through an 8 x 8 data-gradient array and an 8 x 8 weight-gradient array. The first computes `dX = dY W^T` against stationary weights and sends it out in BF16; the second computes `dW = dY^T X` in FP32 and adds it into on-chip banks that are read back after a close. The engine `bge_engine` holds 16 copies of the hardened tile `bge_tile` and six SRAM macros, in ASAP7 at 800 MHz.

![routed tile](runs/bge_tile_routed.png) ![routed engine](runs/bge_engine_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

**Release 1.0, not signed off.** The tile gives SIGNOFF PASS, also under the release bars. The engine misses hold at FF by about 11 ps on a few read-back entry registers and tile outputs, and the tile pins' spread at FF by 1.7 ps; its open items stand in [signoff/pending](signoff/pending). Figures below come from the release run (see Release 1.0) unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| 256-row pass, last beat to first read-back word | at most 340 cycles | 323 | bench `+test=latency`, commit 8b181e5 |
| first data gradient after the first buffer read | at most 30 cycles | 28 | bench `+test=latency`, commit 8b181e5 |
| sustained input | at least 0.99 rows per cycle | 0.9922 | bench `+test=workload`; release run |
| bench, coverage | all runs pass, 90% lines and branches | all runs, coverage passes | release run, both levels |
| mutants caught | 85% of 30, 70% of 20 in control | passes at both levels | release run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; with `--release`, 28 | release run |
| tile setup and hold | not negative | +30.2 ps at SS, +12.3 ps at FF | release run |
| tile clock latency, pin to flop | at most 350 ps | 129 to 151 ps at TT, skew 21.7 ps | `checks/clock_tree.tcl`, release run |
| tile hold buffers | under 8% of cell area | 4.47% | `checks/hold_buffers.tcl`, release run |
| engine sign-off | SIGNOFF PASS | SIGNOFF OPEN, 28 checks passed, open: slack (hold at FF) | release run |
| engine setup | not negative at SS | +5.7 ps | release run |
| engine power | recorded | 129.3 mW at TT on the workload | release run |
| engine hold | not negative at SS, TT and FF | +22.0 ps at SS, +4.7 ps at TT; missed at FF: -10.7 ps, read-back entry registers (`bank.reader.entry_data`) and tile outputs into the data-gradient registers | release run |
| engine slew, capacitance, fanout | Liberty and SDC limits | pass (the repair stage swapped the one driver over the slew limit to LVT) | release run |
| engine clock latency and skew | 595 ps to any flop, 100 ps skew, tile pins within 20 ps at FF, tile pins at most 595 ps less the tiles' pin-to-flop latency | any flop at most 503 ps at SS, skew 83 ps at SS; tile pins 267 to 292 ps at SS against 384 ps; tile pins 21.7 ps apart at FF (missed) | `checks/clock_tree.tcl`, release run |
| flat timing across the hierarchy | not negative | setup +5.7 ps at SS, hold +4.7 ps at TT; missed at FF: -10.7 ps, the same endpoints as sign-off | `checks/flat_timing.tcl`, release run (run again alone, see runs/release_1_0.rst) |
| tile views against flat timing | within 10 ps | missed: 7,193 (SS), 1,909 (TT) and 642 (FF) of 10,464 slacks over 10 ps | `checks/model_vs_flat.tcl`, release run |
| engine hold buffers | under 8% of cell area | 5.49% (2,454 buffers) | `checks/hold_buffers.tcl`, release run |
| SLVT share | at most 28% of cells | tile 1.2%, engine 0% | `checks/vt_share.py`, release run |
| engine static IR drop | at most 2% | 1.32% on VSS, 0.97% on VDD | release run |
| engine routing | no marker | 0 markers | release run |
| die area | tile 4,629 um2, engine 124,532 um2 | 4,628.4 and 124,531 um2 | sign-off goals |

## Status

The RTL is frozen (commit a14861a). The reference model, the engine testbench, coverage and the mutation bars pass at both levels.

- **Tile (`bge_tile`): signed off.** SIGNOFF PASS in the release run, and SIGNOFF PASS under `--release` (runs/release_1_0.rst). Its abstract now leaves the M6 bands free: `write_abstract_lef` had merged shapes across them, so the flow cuts the M6 obstructions back to the rows between the bands, after `flow/band_check.py` has shown the tile's layout clear there.
- **Engine (`bge_engine`): open.** Hold at FF misses by about 11 ps after routing. The tile clock branches run about 28 ps faster once routed than the tree's estimate, and two leaves of the read-back logic stand 72 ps apart at FF. A repair with hold buffers on the routed database could not be routed in the time of a run (two full sweeps of the detailed router, then DRT-1231), so the repair stage swaps threshold voltages only, which keeps every wire (runs/engine_eco.rst). It takes the slew miss away and gains about 4.6 ps of hold on the tile outputs.
- **Own checks** (`checks/`, `make own-checks`): in the release run SLVT share, hold-buffer area, scan shift and the clock tree pass at both levels, except the engine's tile pins at FF (21.7 ps apart against 20 ps). Flat timing misses hold at FF with the same endpoints as sign-off, and the tile views miss the 10 ps target at every corner. Each miss stands in signoff/pending with its best figure and the attempts made.
- **Found and not yet fixed:** `flow/views.tcl` sets the light output load after reading the parasitics, and OpenSTA does not take a port load set after a SPEF until the SPEF is read again, so the tile views' clock-to-output tables hold the arrival at the SDC's 10 fF load, placed at 1.44 fF. On one tile output at FF that is 9.9 ps late (1,046.7 ps against 1,056.5 ps of slack, tile of commit e88e972). This makes the views optimistic in hold on every tile output and is a likely part of the miss against flat timing; a fix rebuilds the tile views and the engine, which this release did not do.

`make ci` runs in three lanes side by side (mutants, function sign-off and tests, layout through placement) and parses every reStructuredText file with warnings as errors. Its last landing passed in 1,168 s (19.5 minutes) on the CI machine; it was not timed on an idle machine here.

`make handoff` writes the hand-off views and their manifest, listed in the integration notes under Deliverables; `make handoff-model-check` times the engine's Liberty views as a black box against the routed engine.

## Release 1.0

Release 1.0 is the commit that completes the table below. Its build inputs are those of commit df0da63, from which the release run built both levels in a fresh clone with an empty build folder (`make signoff`, then `signoff run --release` at both levels); runs/release_1_0.rst gives the run, its restarts and its figures.

| level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| engine | SIGNOFF OPEN, 28 checks, open: slack | SIGNOFF FAIL, 29 checks passed, failed: slack (an open item fails under the release bars) |

Open in this release; each check's miss stands in signoff/pending with its best figure:

- engine hold at FF, -10.7 ps on 30 of 13,861 endpoints, after three attempts (hold uncertainty at global route, a routed repair with hold buffers, threshold-voltage swaps)
- the engine's tile clock pins 21.7 ps apart at FF against 20 ps
- flat timing, the same hold miss at FF
- the tile views against flat timing, over 10 ps on 642 to 7,193 of 10,464 slacks; the late output load in `flow/views.tcl` is found and not yet fixed
- the engine's hand-off Liberty against its own timing, outputs up to 21.7 ps optimistic at SS, 15.5 ps at TT and 12.2 ps at FF (`make handoff-model-check` on the release run's engine); `make handoff` wrote its 44 files from the release run's databases (runs/handoff_manifest.txt)
- the engine and tile scripts that repeat each other are not merged

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with docutils (the reStructuredText check) and tcllib. The ASAP7 kit is read at run time from the OpenROAD-flow-scripts platform in `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state reset test, the reStructuredText check, `signoff run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench` on the tile, the tile through placement with its floorplan and scan check, and `signoff run --early` at both levels; ends with `N passed, M failed` |
| `make tile-final tile-views` | the tile to GDS, LEF, Liberty at SS, TT and FF, netlist and pin order |
| `make engine-final` | the engine to GDS and netlist, with the tile views; `make engine-eco` repairs on the extracted routed database by threshold-voltage swaps |
| `make handoff` | the hand-off views, netlists, parasitics, constraints and manifest in `build/handoff` |
| `make handoff-model-check` | times the engine's hand-off Liberty views as a black box against the routed engine; fails when a port is more than 10 ps off |
| `make own-checks` | the project's own checks on the final databases of both levels |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at both levels and the project's own checks (the tile's sign-off beside the engine's build, the own checks beside the engine's sign-off) |
| `tests/run_bench` | the engine testbench alone, all twelve runs |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Every stage saves a database in `build/` and reruns only when the content of its inputs changes. Runs use a fixed thread count; placement and the tree repeat exactly at that count, detailed routing did not always (879 against 924 markers after its second pass in two runs of the engine).

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | engine testbench, simulation models, unit, block and reset tests, generated cases |
| `model/` | bit-exact reference model and case generator |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow: shared stages, and setup, floorplan, pins, clock and grid files per block |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `designs/` | design descriptions read by sign-off |
| `doc/`, `runs/` | documents and run records |
