# Hornblende-BGE

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. One pass streams up to 256 rows of FP8 upstream gradients and activations through an 8 x 8 data-gradient array and an 8 x 8 weight-gradient array. The first computes `dX = dY W^T` against stationary weights and sends it out in BF16; the second computes `dW = dY^T X` in FP32 and adds it into on-chip banks that are read back after a close. The engine `bge_engine` holds 16 copies of the hardened tile `bge_tile` and six SRAM macros, in ASAP7 at 800 MHz.

![routed tile](runs/bge_tile_routed.png) ![routed engine](runs/bge_engine_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

**Release 1.0: both levels give SIGNOFF PASS.** The tile passes, also under the release bars; the engine passes with `--record` (29 checks) and under the release bars (30 checks). Two own targets stay open in [signoff/pending](signoff/pending): the tile views against flat timing, and the engine's hand-off Liberty against its own timing. Figures below come from the release run, a build of commit 3af1c22 on a newly set-up machine from an empty build folder (see Release 1.0), unless the row names another run.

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
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release run |
| engine setup | not negative at SS | +23.4 ps | release run |
| engine power | recorded | 129.3 mW at TT on the workload | release run |
| engine hold | not negative at SS, TT and FF | +20.1 ps at SS, +11.9 ps at TT, +5.5 ps at FF, in both modes | release run |
| engine slew, capacitance, fanout | Liberty and SDC limits | pass (the threshold-voltage repair swapped the one driver over the slew limit to LVT) | release run |
| engine clock latency and skew | 595 ps to any flop, 100 ps skew, tile pins within 20 ps at FF, tile pins at most 595 ps less the tiles' pin-to-flop latency | any flop at most 502.5 ps at SS, skew 69.5 ps at SS (71.0 ps at FF); tile pins 267 to 292 ps at SS against 384 ps; tile pins 17.3 ps apart at FF | `checks/clock_tree.tcl`, release run |
| flat timing across the hierarchy | not negative | setup +23.4 ps at SS; hold +20.1 ps at SS, +11.9 ps at TT, +0.2 ps at FF | `checks/flat_timing.tcl`, release run |
| tile views against flat timing | within 10 ps | missed: 6,633 (SS), 2,473 (TT) and 841 (FF) of 10,464 slacks over 10 ps, worst 73.6 ps | `checks/model_vs_flat.tcl`, release run |
| engine hold buffers | under 8% of cell area | 5.37% (2,399 buffers) | `checks/hold_buffers.tcl`, release run |
| SLVT share | at most 28% of cells | tile 1.2%, engine 0% | `checks/vt_share.py`, release run |
| engine static IR drop | at most 2% | 1.32% on VSS, 0.97% on VDD | release run |
| engine routing | no marker | 0 markers | release run |
| die area | tile 4,629 um2, engine 124,532 um2 | 4,628.4 and 124,531 um2 | sign-off goals |

## Status

The RTL is frozen (commit a14861a). The reference model, the engine testbench, coverage and the mutation bars pass at both levels.

- **Tile (`bge_tile`): signed off.** SIGNOFF PASS in the release run, and SIGNOFF PASS under `--release` (runs/release_1_0.rst). Its abstract now leaves the M6 bands free: `write_abstract_lef` had merged shapes across them, so the flow cuts the M6 obstructions back to the rows between the bands, after `flow/band_check.py` has shown the tile's layout clear there.
- **Engine (`bge_engine`): signed off.** SIGNOFF PASS in the release run (29 checks), hold +5.5 ps at FF and setup +23.4 ps at SS. Once routed, the tile clock branches run faster than the tree's estimate and the register tree's regions come apart, so two repair stages work on the extracted routed database (runs/engine_eco.rst). The first swaps threshold voltages only, which keeps every wire: tile branch stages, the root trims, the buffers above the earliest tile clock pin and the tree's regions level by level (routed hold at FF -22.6 to -10.4 ps on its own timing, setup at SS -9.7 to +22.9 ps, tile clock pins 21.7 to 17.4 ps apart at FF). The second (`make engine-hold`) puts hold buffers where delay is needed in the data path (52 cells) and routes their nets. Its detailed route converges (no marker after four passes, 38 minutes) once the nets it does not route again lose the tree's non-default rule: with the rule kept, the router held those nets' old pin stubs beside the supply rails to the rule's spacing and never cleared them, which is why the earlier routed repairs swept the whole engine.
- **Own checks** (`checks/`, `make own-checks`): in the release run 11 passed and 1 failed. SLVT share, hold-buffer area, scan shift and the clock tree pass at both levels and at SS, TT and FF, and flat timing passes at SS, TT and FF in both modes (hold +0.2 ps at FF, 5.3 ps below sign-off's reading through the tile views). The tile views miss the 10 ps target against flat timing at every corner; the miss stands in signoff/pending with its best figure and the four attempts made.
- **Fixed in this release:** the threshold-voltage repair read the SDC before the parasitics, so the port budgets, which count from the registers' clock arrivals when the SDC is read, were set on unloaded clock wires; it read an operand input into a buffer macro at -4.4 ps of hold where sign-off read -11.6 ps. It now reads the parasitics first (-8.3 ps). Earlier in the release, `flow/views.tcl` was made to read the SPEF again after the light output load; the views still miss flat timing, since one table value cannot hold both the early and the late arrival.

`make ci` runs in three lanes side by side (mutants, function sign-off and tests, layout through placement) and parses every reStructuredText file with warnings as errors. On an otherwise idle machine here it passed all 12 steps in 977 s (16.3 minutes) at commit d1fc5aa, the mutation lane setting the time.

`make handoff` writes the hand-off views and their manifest, listed in the integration notes under Deliverables; `make handoff-model-check` times the engine's Liberty views as a black box against the routed engine.

## Release 1.0

Release 1.0 is the commit that completes the table below. Its build inputs are those of commit 3af1c22, which the release run built stage by stage on a newly set-up machine from an empty build folder, each stage once, then signed off with `signoff run` at both levels (`--record`, then `--release`), the own checks and `make handoff`; runs/release_1_0.rst gives the run, its figures and the two earlier release runs (commits 4eb9779 and df0da63).

| level | `signoff run --record` | `signoff run --release` |
|---|---|---|
| tile | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| engine | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (the record check compared 18 figures) |

Open in this release; each miss stands in signoff/pending with its best figure:

- the tile views against flat timing, over 10 ps on 841 to 6,633 of 10,464 slacks, after four attempts on the views
- the engine's hand-off Liberty against its own timing, outputs up to 23.8 ps optimistic at SS, 16.7 ps at TT and 13.0 ps at FF (`make handoff-model-check` on the release run's engine; 265, 14 and 2 of 516 ports over 10 ps); `make handoff` wrote its 44 files from the release run's databases (runs/handoff_manifest.txt)

Not done in this release:

- the engine and tile scripts that repeat each other are not merged, and the two repair stages on the routed engine (`flow/bge_engine/eco.tcl`, `flow/bge_engine/hold.tcl`) repeat their session set-up and reports: merging them changes their content and so reruns them, which did not fit before the release run
- `flow/bge_engine/eco.tcl` still says in a comment that hold buffers could not be routed on this database, which the hold stage now does; it was left as it stands for the same reason
- the hold stage's margin of 6 ps left flat timing at FF +0.2 ps; a larger margin was not tried

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with docutils (the reStructuredText check) and tcllib. The ASAP7 kit is read at run time from the OpenROAD-flow-scripts platform in `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state reset test, the reStructuredText check, `signoff run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench` on the tile, the tile through placement with its floorplan and scan check, and `signoff run --early` at both levels; ends with `N passed, M failed` |
| `make tile-final tile-views` | the tile to GDS, LEF, Liberty at SS, TT and FF, netlist and pin order |
| `make engine-final` | the engine to GDS and netlist, with the tile views; `make engine-eco` repairs on the extracted routed database by threshold-voltage swaps, and `make engine-hold` then inserts hold buffers and routes their nets |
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
