# Hornblende-BGE

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. One pass streams up to 256 rows of FP8 upstream gradients and activations through an 8 x 8 data-gradient array and an 8 x 8 weight-gradient array. The first computes `dX = dY W^T` against stationary weights and sends it out in BF16; the second computes `dW = dY^T X` in FP32 and adds it into on-chip banks that are read back after a close. The engine `bge_engine` holds 16 copies of the hardened tile `bge_tile` and six SRAM macros, in ASAP7 at 800 MHz.

![routed tile](runs/bge_tile_routed.png) ![routed engine](runs/bge_engine_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

**Release 1.0, not signed off.** The tile gives SIGNOFF PASS, also under the release bars. The engine misses hold at FF by 11.6 ps on 16 endpoints (an operand input into a buffer macro, the scan input of a read-back entry register, tile outputs into the data-gradient registers); its open items stand in [signoff/pending](signoff/pending). Figures below come from the release run, a clean-checkout build of commit 4eb9779 (see Release 1.0), unless the row names another run.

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
| engine setup | not negative at SS | +22.9 ps | release run |
| engine power | recorded | 129.3 mW at TT on the workload | release run |
| engine hold | not negative at SS, TT and FF | +25.2 ps at SS, +3.9 ps at TT; missed at FF: -11.6 ps on 16 of 13,861 endpoints, `op_data[43]` into a buffer macro, a read-back entry register's scan input (-10.4 ps) and tile outputs of row 3 into the data-gradient registers (-5.2 ps) | release run |
| engine slew, capacitance, fanout | Liberty and SDC limits | pass (the repair stage swapped the one driver over the slew limit to LVT) | release run |
| engine clock latency and skew | 595 ps to any flop, 100 ps skew, tile pins within 20 ps at FF, tile pins at most 595 ps less the tiles' pin-to-flop latency | any flop at most 508.5 ps at SS, skew 64.6 ps at SS (74.3 ps at FF); tile pins 267 to 292 ps at SS against 384 ps; tile pins 17.4 ps apart at FF | `checks/clock_tree.tcl`, release run |
| flat timing across the hierarchy | not negative | setup +22.9 ps at SS, hold +3.9 ps at TT; missed at FF: -11.6 ps, the same endpoints as sign-off | `checks/flat_timing.tcl`, release run |
| tile views against flat timing | within 10 ps | missed: 6,630 (SS), 2,471 (TT) and 837 (FF) of 10,464 slacks over 10 ps, worst 73.6 ps | `checks/model_vs_flat.tcl`, release run |
| engine hold buffers | under 8% of cell area | 5.26% (2,347 buffers) | `checks/hold_buffers.tcl`, release run |
| SLVT share | at most 28% of cells | tile 1.2%, engine 0% | `checks/vt_share.py`, release run |
| engine static IR drop | at most 2% | 1.32% on VSS, 0.97% on VDD | release run |
| engine routing | no marker | 0 markers | release run |
| die area | tile 4,629 um2, engine 124,532 um2 | 4,628.4 and 124,531 um2 | sign-off goals |

## Status

The RTL is frozen (commit a14861a). The reference model, the engine testbench, coverage and the mutation bars pass at both levels.

- **Tile (`bge_tile`): signed off.** SIGNOFF PASS in the release run, and SIGNOFF PASS under `--release` (runs/release_1_0.rst). Its abstract now leaves the M6 bands free: `write_abstract_lef` had merged shapes across them, so the flow cuts the M6 obstructions back to the rows between the bands, after `flow/band_check.py` has shown the tile's layout clear there.
- **Engine (`bge_engine`): open.** Hold at FF misses by 11.6 ps on 16 endpoints. Once routed, the tile clock branches run faster than the tree's estimate and the register tree's regions come apart (a west leaf clocked the read-back entry registers 79 ps before their south capture leaf at FF). A repair with hold buffers on the routed database could not be routed in the time of a run (two full sweeps of the detailed router, then DRT-1231), so the repair stage swaps threshold voltages only, which keeps every wire (runs/engine_eco.rst): tile branch stages, the root trims, the buffers above the earliest tile clock pin and the tree's regions level by level. In the release run it took routed hold at FF from -22.6 to -10.4 ps on its own timing, setup at SS from -9.7 to +22.9 ps, and the tile clock pins from 21.7 to 17.4 ps apart at FF.
- **Own checks** (`checks/`, `make own-checks`): in the release run 10 passed and 2 failed. SLVT share, hold-buffer area, scan shift and the clock tree pass at both levels and at SS, TT and FF. Flat timing misses hold at FF with the same endpoints as sign-off, and the tile views miss the 10 ps target at every corner. Each miss stands in signoff/pending with its best figure and the attempts made.
- **Fixed in this release:** `flow/views.tcl` set the light output load after reading the parasitics, which OpenSTA takes only once the SPEF is read again, so the tile views' clock-to-output tables had held the arrival at the SDC's 10 fF load (9.9 ps late on one tile output at FF, tile of commit e88e972). The views now read the SPEF again after the load. In the release run the views still miss flat timing (6,630, 2,471 and 837 slacks over 10 ps, against 7,193, 1,909 and 642 before), so the late load was not the main cause: one table value cannot hold both the early and the late arrival.

`make ci` runs in three lanes side by side (mutants, function sign-off and tests, layout through placement) and parses every reStructuredText file with warnings as errors. On an otherwise idle machine here it passed all 12 steps in 977 s (16.3 minutes) at commit d1fc5aa, the mutation lane setting the time.

`make handoff` writes the hand-off views and their manifest, listed in the integration notes under Deliverables; `make handoff-model-check` times the engine's Liberty views as a black box against the routed engine.

## Release 1.0

Release 1.0 is the commit that completes the table below. Its build inputs are those of commit 4eb9779, from which the release run built both levels in a fresh clone with an empty build folder on a newly set-up machine, in one `make signoff` without a restart, then `signoff run --release` at both levels and `make handoff`; runs/release_1_0.rst gives the run and its figures, and an earlier release run of commit df0da63.

| level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| engine | SIGNOFF OPEN, 28 checks, open: slack | SIGNOFF FAIL, 29 checks passed, failed: slack (an open item fails under the release bars) |

Open in this release; each check's miss stands in signoff/pending with its best figure:

- engine hold at FF, -11.6 ps on 16 of 13,861 endpoints, after three attempts (hold uncertainty at global route, a routed repair with hold buffers, threshold-voltage swaps by tile branch, tree region and path)
- flat timing, the same hold miss at FF
- the tile views against flat timing, over 10 ps on 837 to 6,630 of 10,464 slacks, after four attempts on the views
- the engine's hand-off Liberty against its own timing, outputs up to 23.8 ps optimistic at SS, 16.7 ps at TT and 13.0 ps at FF (`make handoff-model-check` on the release run's engine; 265, 14 and 2 of 516 ports over 10 ps); `make handoff` wrote its 44 files from the release run's databases (runs/handoff_manifest.txt)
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
