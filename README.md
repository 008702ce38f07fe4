# Hornblende-BGE

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. One pass streams up to 256 rows of FP8 upstream gradients and activations through an 8 x 8 data-gradient array and an 8 x 8 weight-gradient array. The first computes `dX = dY W^T` against stationary weights and sends it out in BF16; the second computes `dW = dY^T X` in FP32 and adds it into on-chip banks that are read back after a close. The engine `bge_engine` holds 16 copies of the hardened tile `bge_tile` and six SRAM macros, in ASAP7 at 800 MHz.

![routed tile](runs/bge_tile_routed.png) ![routed engine](runs/bge_engine_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

**Not signed off.** No full `signoff run` has given SIGNOFF PASS yet; the open items stand in [signoff/pending](signoff/pending).

| target | limit | measured | run |
|---|---|---|---|
| 256-row pass, last beat to first read-back word | at most 340 cycles | 323 | bench `+test=latency`, commit 8b181e5 |
| first data gradient after the first buffer read | at most 30 cycles | 28 | bench `+test=latency`, commit 8b181e5 |
| sustained input | at least 0.99 rows per cycle | 0.9922 | bench `+test=workload`, commit 8b181e5 |
| bench, coverage | all runs pass, 90% lines and branches | 12 of 12 runs, coverage passes | `signoff run --only ...,coverage`, engine |
| mutants caught | 85% of 30, 70% of 20 in control | 86.7%, 85% at both levels | runs/mutants_second.rst |
| tile setup at SS, all modes | not negative | +30.2 ps | tile sign-off run, runs/tile_route.rst |
| tile hold at SS and FF | not negative | +28.7 ps, +12.3 ps | tile sign-off run |
| tile DRC, LVS, routing | clean | 0 markers, LVS and routing pass | tile sign-off run |
| tile clock latency, pin to flop | at most 350 ps | 161 to 222 ps at SS (mean 192); 129 to 151 ps at TT | tile sign-off run; `checks/clock_tree.tcl` |
| tile skew | at most 80 ps | 61 ps at SS, 22 ps at TT | `make tile-views`; `checks/clock_tree.tcl` |
| tile hold buffers | under 8% of cell area | 4.47% | `checks/hold_buffers.tcl`, runs/tile_clock_tree.rst |
| SLVT share, tile | at most 28% of cells | 1.2% | `checks/vt_share.py` on the tile's final netlist |
| tile static IR drop | at most 1% (the tile's share of 3%) | 0.17% | tile sign-off bench, power and ir checks |
| tile utilization at the start | 58% | 57.8% | `make tile-floorplan` |
| tile scan chains | shift through every chain | 2 chains, 690 and 691 flops, 0 wrong bits | `checks/scan_shift` on the tile's final netlist |
| engine setup and hold | not negative at SS and FF | missed: sign-off (tile views) setup -1.9 ps at SS, hold -17.6 ps at FF; flat timing setup -1.9 ps at SS, hold -21.4 ps at FF (-4.9 ps at TT) | runs/engine_signoff.rst, `checks/flat_timing.tcl` |
| engine clock latency and skew | 245 ps to tile pins (within 20 ps of each other), 595 ps to any flop, 100 ps skew | at TT: tile pins 192 to 208 ps, any flop at most 364 ps, skew 43 ps; at SS: tile pins 249 to 274 ps (25 ps apart, both missed), any flop at most 483 ps, skew 67 ps | `checks/clock_tree.tcl` on the routed engine |
| tile models against flat timing | within 10 ps | missed on the routed engine: 6,503 to 8,572 of 10,464 slacks differ by more than 10 ps; the models are optimistic (median 21 ps setup and 34 ps hold at SS) | `checks/model_vs_flat.tcl`, signoff/pending |
| engine static IR drop | at most 2% | 1.36% | engine sign-off run, runs/engine_signoff.rst |
| engine hold buffers | under 8% of cell area | 7.56% (3,466 buffers) | `checks/hold_buffers.tcl` on the engine's final netlist |
| SLVT share, engine | at most 28% of cells | 0% (LVT 28.5%, RVT 71.5%) | `checks/vt_share.py` on the engine's final netlist |
| engine scan chains | shift through every chain | 11 chains, 27,504 flops, 0 wrong bits at every output | `checks/scan_shift` on the engine's final netlist |
| engine DRC, LVS, routing | clean | DRC 0 judged markers on 260 of 1,296 windows, LVS clean; 3 M4 spacing markers left by the router | runs/engine_signoff.rst |
| cells | tile about 22,000, top about 16,000 | tile 21,330, top 29,038 | runs/first_synthesis.rst |

## Status

The RTL is frozen (commit a14861a). The reference model, the engine testbench and its twelve runs, coverage and the mutation bars pass at both levels.

- **Tile (`bge_tile`): signed off.** A full `signoff run` gave SIGNOFF PASS (runs/tile_signoff.rst): routed clean to GDS, with its LEF, Liberty at SS, TT and FF, netlist, SPEF and pin order.
- **Engine (`bge_engine`): open.** Routed to GDS with the tile's views (runs/engine_route.rst) and run through the full `signoff run` (runs/engine_signoff.rst): SIGNOFF FAIL with 25 checks passed, among them LVS, DRC, IR drop (1.36%), power, clocks, gate-level simulation and the hierarchy check. It misses hold at FF by 17.6 ps on 99 paths from the tiles' drain outputs into the drain collector and setup at SS by 1.9 ps on one path from `wg_ready`; the router left 3 spacing markers beside the memories, and `scan_in[10]` has no input buffer. Each stands in signoff/pending; the hold buffers are for an ECO on the routed database.
- **Own checks** (`checks/`, `make own-checks`): on the routed engine, scan shift, SLVT share and hold-buffer area pass; the clock tree passes at TT and misses the tile-pin budget at SS; flat timing misses hold at FF by 21.4 ps (about 100 endpoints from the tiles' drain outputs into the drain collector) and setup at SS by 1.9 ps; the tile's Liberty views are optimistic against flat timing (median 21 ps in setup and 34 ps in hold at SS). On the routed tile every own check passes. Each miss stands in signoff/pending.

`make ci` runs the engine's function sign-off beside the other steps. On a clean clone of commit c132486 it took 24.8 minutes, while the engine's detailed routing ran on eight threads beside it; its longest step is the engine's mutation check (25 minutes there, about 15 on an idle machine).

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 and tcllib. The ASAP7 kit is read at run time from the OpenROAD-flow-scripts platform in `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state reset test, `signoff run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench` on the tile, the tile through placement with its floorplan and scan check, and `signoff run --early` at both levels; ends with `N passed, M failed` |
| `make tile-final tile-views` | the tile to GDS, LEF, Liberty at SS, TT and FF, netlist and pin order |
| `make engine-final` | the engine to GDS and netlist, with the tile views |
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
