# Hornblende-BGE

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. One pass streams up to 256 rows of FP8 upstream gradients and activations through an 8 x 8 data-gradient array and an 8 x 8 weight-gradient array. The first computes `dX = dY W^T` against stationary weights and sends it out in BF16; the second computes `dW = dY^T X` in FP32 and adds it into on-chip banks that are read back after a close. The engine `bge_engine` holds 16 copies of the hardened tile `bge_tile` and six SRAM macros, in ASAP7 at 800 MHz.

![routed tile](runs/bge_tile_routed.png) ![routed engine](runs/bge_engine_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

**Not signed off.** The tile gives SIGNOFF PASS; the engine does not yet, and its open items stand in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| 256-row pass, last beat to first read-back word | at most 340 cycles | 323 | bench `+test=latency`, commit 8b181e5 |
| first data gradient after the first buffer read | at most 30 cycles | 28 | bench `+test=latency`, commit 8b181e5 |
| sustained input | at least 0.99 rows per cycle | 0.9922 | bench `+test=workload`, commit 8b181e5 |
| bench, coverage | all runs pass, 90% lines and branches | all runs, coverage passes | engine sign-off run, runs/engine_closure.rst |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% at both levels | runs/mutants_second.rst |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks, under the current lock | runs/bge_tile_signoff.txt, commit e88e972 |
| tile setup and hold | not negative | +30.2 ps at SS, +12.3 ps at FF | tile sign-off run |
| tile clock latency, pin to flop | at most 350 ps | 161 to 222 ps at SS (mean 192); 129 to 151 ps at TT | tile sign-off run; `checks/clock_tree.tcl` |
| tile hold buffers | under 8% of cell area | 4.47% | `checks/hold_buffers.tcl` |
| tile static IR drop | at most 1% (the tile's share of 3%) | 0.17% | tile sign-off run |
| engine setup | not negative at SS | +1.7 ps (sign-off and flat timing) | runs/engine_closure.rst |
| engine hold | not negative at SS, TT and FF | missed: -12.1 ps at FF on 72 endpoints in sign-off (through the tile views); flat timing -17.7 ps at FF and -1.4 ps at TT; tile partial-sum and drain outputs into the data-gradient and drain-collector registers | runs/engine_closure.rst |
| engine clock latency and skew | 595 ps to any flop, 100 ps skew, tile pins within 20 ps, tile pins at most 595 ps less the tiles' pin-to-flop latency | any flop at most 490 ps at SS, skew 72 ps; tile pins 237 to 272 ps at SS against 385 ps; tile pins 34.6 ps apart at SS and 22.1 ps at TT (missed) | `checks/clock_tree.tcl` on the routed engine |
| tile views against flat timing | within 10 ps | missed: 6,539 (SS), 1,242 (TT) and 593 (FF) of 10,464 slacks over 10 ps, median hold +11.4 ps at SS (from 8,572, 6,823, 6,503 and +34.2 ps with the earlier views) | runs/tile_views.rst, runs/engine_closure.rst |
| engine hold buffers | under 8% of cell area | 5.50% (2,460 buffers; 7.56% before the scan reorder) | `checks/hold_buffers.tcl` on the engine's final netlist |
| SLVT share | at most 28% of cells | tile 1.2%, engine 0% | `checks/vt_share.py` |
| engine static IR drop | at most 2% | 1.32% | engine sign-off run, runs/engine_closure.rst |
| engine routing | no marker | 0 markers after 20 passes | runs/engine_closure.rst |
| die area | tile 4,629 um2, engine 124,532 um2 | 4,628.4 and 124,531 um2 | sign-off goals |

## Status

The RTL is frozen (commit a14861a). The reference model, the engine testbench, coverage and the mutation bars pass at both levels.

- **Tile (`bge_tile`): signed off.** A full `signoff run` under the current lock gave SIGNOFF PASS (runs/bge_tile_signoff.txt). Its Liberty views were rewritten: `write_timing_model` left the derates out of the setup and hold constraints, so the views were optimistic by a median 34 ps in hold at SS; the constraints now come from each pin's own slacks (runs/tile_views.rst).
- **Engine (`bge_engine`): open.** Rebuilt with the new views, the top's scan chains stitched again after the tree, the memories a halo apart and the read-back handshake under its logic; it routed with no marker and its hold buffers fell to 5.5% of the cell area (runs/engine_closure.rst). It misses hold at FF by 12.1 ps on tile outputs into the data-gradient and drain-collector registers; the repair stage on the routed database found them, but its detailed route did not converge and was stopped. See the engine's sign-off verdict in runs/bge_engine_signoff.txt.
- **Own checks** (`checks/`, `make own-checks`): on the rebuilt engine, scan shift, SLVT share and hold-buffer area pass; flat timing misses hold at FF and TT, the tile pins' spread misses 20 ps at SS and TT, and the tile views miss the 10 ps target at every corner. On the tile every own check passes. Each miss stands in signoff/pending.

`make ci` runs in three lanes side by side (mutants, function sign-off and tests, layout through placement) and parses every reStructuredText file with warnings as errors. It took 17.1 minutes on a loaded machine; the mutation check is the long pole.

`make handoff` writes the hand-off views and their manifest, listed in the integration notes under Deliverables.

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with docutils (the reStructuredText check) and tcllib. The ASAP7 kit is read at run time from the OpenROAD-flow-scripts platform in `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state reset test, the reStructuredText check, `signoff run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench` on the tile, the tile through placement with its floorplan and scan check, and `signoff run --early` at both levels; ends with `N passed, M failed` |
| `make tile-final tile-views` | the tile to GDS, LEF, Liberty at SS, TT and FF, netlist and pin order |
| `make engine-final` | the engine to GDS and netlist, with the tile views; `make engine-eco` repairs on the extracted routed database |
| `make handoff` | the hand-off views, netlists, parasitics, constraints and manifest in `build/handoff` |
| `make own-checks` | the project's own checks on the final databases of both levels |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at both levels and the project's own checks |
| `tests/run_bench` | the engine testbench alone, all twelve runs |
| `python3 model/make_cases.py` | regenerates the test cases in `tests/cases/` from the reference model |

Every stage saves a database in `build/` and reruns only when the content of its inputs changes. Runs use a fixed thread count, so they repeat exactly.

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
