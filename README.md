# Hornblende-BGE

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. One pass streams up to 256 rows of FP8 upstream gradients and activations through an 8 x 8 data-gradient array and an 8 x 8 weight-gradient array. The first computes `dX = dY W^T` against stationary weights and sends it out in BF16; the second computes `dW = dY^T X` in FP32 and adds it into on-chip banks that are read back after a close. The engine `bge_engine` holds 16 copies of the hardened tile `bge_tile` and six SRAM macros, in ASAP7 at 800 MHz.

![routed tile](runs/bge_tile_routed.png) ![routed engine](runs/bge_engine_routed.png)

The plan is in [doc/spec.rst](doc/spec.rst), the ports and registers in [doc/interface.rst](doc/interface.rst), the review table in [doc/design_review.rst](doc/design_review.rst) and the integration notes in [doc/integration.rst](doc/integration.rst). Runs are recorded in [runs/](runs/index.rst).

## Targets and results

**Release 1.2 (commit fa45003) gives SIGNOFF PASS at both levels**, from `make signoff` in a clean clone on an engine build begun empty at commit f4a9dc7 and restarted from the hold stage as that stage changed (runs/status_crossing.rst); both levels also pass under `signoff run --release`. Release 1.1 (commit 4f1e760) and release 1.0 (commit af496cf) gave SIGNOFF PASS at both levels too. Figures below come from the release 1.2 run unless the row names another run.

| target | limit | measured | run |
|---|---|---|---|
| 256-row pass, last beat to first read-back word | at most 340 cycles | 323 | bench `+test=latency`, commit 8b181e5 |
| first data gradient after the first buffer read | at most 30 cycles | 28 | bench `+test=latency`, commit 8b181e5 |
| sustained input | at least 0.99 rows per cycle | 0.9922 | bench `+test=workload`; release 1.2 run |
| bench, coverage | all runs pass, 90% lines and branches | all runs; engine 99.3% of lines, 98.5% of branches | release 1.2 run, both levels |
| mutants caught | 85% of 30, 70% of 20 in control | passes at both levels (engine: 27 of 30 and 19 of 20 in control with the watches, 86.7% and 80.0% by the design's own bench) | release 1.2 run |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks; with `--release`, 28 | release 1.2 run |
| tile setup and hold | not negative | +30.2 ps at SS, +12.3 ps at FF | release 1.2 run |
| tile clock latency, pin to flop | at most 350 ps | 178.6 to 207.3 ps at SS (skew 28.7 ps), 129.3 to 151.0 ps at TT (21.7 ps), 102.2 to 120.0 ps at FF (17.8 ps) | `checks/clock_tree.tcl`, release 1.2 run |
| tile hold buffers | under 8% of cell area | 4.47% | `checks/hold_buffers.tcl`, release 1.2 run |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks; with `--release`, 30 | release 1.2 run |
| engine setup | not negative at SS | +5.6 ps (release 1.1: +2.2 ps) | release 1.2 run |
| engine power | recorded | 129.4 mW at TT on the workload | release 1.2 run |
| engine hold | not negative at SS, TT and FF | +32.6 ps at SS, +17.0 ps at TT, +4.7 ps at FF, in both modes | release 1.2 run |
| engine slew, capacitance, fanout | Liberty and SDC limits | pass, worst slew 305.5 ps at SS (the hold stage's slew repair split 17 nets by a buffer and gave 10 drivers a stronger cell) | release 1.2 run |
| engine clock latency and skew | 595 ps to any flop, 100 ps skew, tile pins within 20 ps at FF, tile pins at most 595 ps less the tiles' pin-to-flop latency | any flop at most 507.7 ps at SS, skew 77.6 ps at SS (56.2 ps at FF); tile pins 277.4 to 297.3 ps at SS against 383.8 ps; tile pins 17.0 ps apart at FF; clock pin slew at most 52.9 ps at TT | `checks/clock_tree.tcl`, release 1.2 run |
| flat timing across the hierarchy | not negative | setup +5.6 ps at SS; hold +28.8 ps at SS, +17.0 ps at TT, +4.7 ps at FF, in both modes | `checks/flat_timing.tcl`, release 1.2 run |
| tile views against flat timing | within 10 ps | 0 of 10,464 slacks over 10 ps at SS, TT and FF in both modes, worst 5.5 ps (release 1.0 views on the release 1.0 engine: 6,501, 1,332 and 54 over, worst 53.1 ps) | `checks/model_vs_flat.tcl`, release 1.2 run |
| engine hold buffers | under 8% of cell area | 5.11% (2,312 buffers) | `checks/hold_buffers.tcl`, release 1.2 run |
| engine hand-off views against its own timing | within 10 ps, none optimistic | 0 of 516 ports over 10 ps or optimistic at SS, TT and FF | `make handoff-model-check`, commit e92181e on the release 1.2 build |
| SLVT share | at most 28% of cells | tile 1.2%, engine 0% | `checks/vt_share.py`, release 1.2 run |
| engine static IR drop | at most 2% | 1.31% on VSS (9.2 mV), 1.10% on VDD (7.7 mV) | release 1.2 run |
| engine routing | no marker | 0 markers | release 1.2 run |
| die area | tile 4,629 um2, engine 124,532 um2 | 4,628.4 and 124,531 um2 | sign-off goals |

## Status

The RTL is frozen (commit f4a9dc7). The reference model, the engine testbench, coverage and the mutation bars pass at both levels.

- **Tile (`bge_tile`): signed off** in releases 1.0, 1.1 and 1.2 (`--record` and `--release`).
- **Engine (`bge_engine`): signed off** in releases 1.0, 1.1 and 1.2 (`--record`, 29 checks, and `--release`, 30). Its setup margin at SS is +5.6 ps and its hold margin at FF +4.7 ps.
- **Own checks** (`checks/`, `make own-checks`, 14): all 14 passed in the release 1.2 run, the tile views against flat timing included.
- **Hand-off**: `make handoff` and `make handoff-model-check` pass on the release 1.2 build at commit e92181e, whose clean manifest is runs/release_1_2_handoff_manifest.txt.

`make ci` passed all 12 steps in 857 s at commit fa45003 (a clean clone with an empty `HOME`, beside the engine's `--release` run).

`make handoff` writes the hand-off views and their manifest, listed in the integration notes under Deliverables; `make handoff-model-check` times the engine's early and late Liberty views as a black box against the routed engine.

## Release 1.2

Release 1.2 is commit fa45003; the commits after it add only run records and documents. Against release 1.1 it changes:

- **The `STATUS` crossing** (`rtl/ring_node.sv`). A compute reset wrote the reset value into the snapshot at its first edge while the ring side could still be copying it, so a read could return a torn word. The snapshot now changes only in a cycle in which request and acknowledge are both 0. An assertion in the ring node checks that rule in every simulation, and fails the compute-reset and bank-reuse runs of the engine testbench on the old status source.
- **Function sign-off**: a second bench fails a `STATUS` read younger than the crossing's synchronizers allow. It catches engine control mutant 108 (the snapshot reloaded during the handshake), which sign-off's mutation check runs on a netlist without assertions.
- **The hold stage** (`flow/bge_engine/hold.tcl`). The RTL change moved placement, and the routed engine read -16.0 ps of setup at SS, 94 pins over the slew limit and one flop's clock pin at 121.7 ps at TT. The stage now hangs a flop far from its trunk driver on the nearest leaf buffer, splits a net by a buffer where its wire or a driver with no stronger master makes the loads slow, and repairs paths under 5 ps of setup slack before the hold buffers.

Results against release 1.1, from the release 1.2 run: engine setup +5.6 ps at SS (+2.2 ps), engine hold at FF +4.7 ps in sign-off and in flat timing (+6.4 ps), the tile views within 5.5 ps of flat timing (6.3 ps), and the tile's sign-off figures unchanged.

Open after release 1.2:

- hold at FF keeps +4.7 ps, under the hold stage's margin of 6 ps, since the stage times its new nets without extraction (+6.1 ps there)
- the slew repair chains buffers on a weak driver whose own pin stays between its 310 ps target and the 320 ps limit (four on `_37984_`)
- the hold stage reads flops' clock pins at the slowest corner against 65 ps, so a pin between sign-off's 60 ps at TT and 65 ps at SS would reach sign-off unrepaired (the worst in this run read 52.9 ps at TT)
- the `STATUS` age watch sees a fresher value only where the count changed 15 to 21 cycles before a read, once in the present cases, and as a second bench it does not count at a release, where mutant 108 stays a survivor of the design's own bench

## Release 1.1

Release 1.1 is commit 4f1e760; its `make signoff` run built commit 7e22106, which has the same build inputs. Against release 1.0 it changes:

- **The check of the views** (`checks/model_vs_flat.tcl`). In the views' session a pin's slack property paired a tile output's arrival with the required time of the capture register's own loop, whose clock reconvergence credit no path through the pin gets (183.87 ps as a property, 123.0 ps as the worst path, on `drain_south_data[17]` hold at SS). The check now tabulates with that removal off, times each session's worst pin again as a path and requires the two to agree, covers the shift mode and fails on a view with one arc moved 20 ps. On the release 1.0 build it gives 6,501 (SS), 1,332 (TT) and 54 (FF) slacks over 10 ps, worst 53.1 ps (runs/tile_views.rst).
- **The tile views** (`flow/views.tcl`). The trace found two causes: constraints taken at 15 ps of input slew where weak top drivers bring up to 284 ps (up to 57 ps), and one clock-to-output value for the early and the late arrival (up to 12 ps). Constraints are now tables over the pin's transition, and the output tables are fitted to the late derate and an early derate of 0.88 on the tile's cell, which the engine SDCs set. On the release 1.0 engine the views then agree with flat timing within 4.7 ps at SS, TT and FF, and sign-off reads hold at FF +0.1 ps on it (+5.5 ps through the old views, +0.2 ps flat).
- **The engine's hand-off views**: an early and a late Liberty view per corner, read with `-min` and `-max`. On the release 1.0 engine every one of 516 ports agrees with the engine's own timing at every corner, where the single views had every output optimistic, by up to 23.8 ps. The model check now fails on any optimistic port.
- **The flow**: the engine's placement, tree-repair, route and final stages run the tile's scripts, with shared steps in `flow/stages.tcl` (tile and engine rebuilt byte-identical up to the stages that read the new SDC); the hold stage gives the clock nets their non-default rules back after its route and runs the router's check with them on (no spacing violation against a rule net).
- **Function**: a second bench binds a watch into every clock gate and catches the held-open gates (engine 4, tile 17, control 100; runs/mutants_third.rst).
- **Slew**: the hold stage gives the driver of every net within 10 ps of the 320 ps slew limit a stronger cell (its LVT twin, else the next drive strength) ahead of its hold buffers. The first release 1.1 run, of commit 77657a2, failed the engine's electrical check on two pins of one scan flop's output at 323.5 ps; the old swap in the threshold-voltage stage took the load's cell for the driver.
- **Hand-off constraints**: the early derate on the tile's cell is written in the guarded form of the project's constraints, since `write_sdc` named the cell in each corner's library and the single-corner read-back stopped on it.

Results against release 1.0, each from the release 1.1 run unless named: engine setup +2.2 ps at SS (+23.4 ps), engine hold at FF +6.4 ps in sign-off and in flat timing (+5.5 ps and +0.2 ps), the tile views within 6.3 ps of flat timing (up to 53.1 ps), the engine's hand-off views with no port off or optimistic (every output optimistic, up to 23.8 ps), and the same tile.

Open after release 1.1:

- setup at SS keeps only +2.2 ps in the engine, on a path from the bank's collector register through an XOR with a fanout of 21 into a bank-update adder stage; release 1.0 kept +23.4 ps

`make signoff` exits with an error (status 2) while any sign-off or own check fails, and with 0 when all pass.

## Release 1.0

Release 1.0 is commit af496cf. Its build inputs are those of commit 3af1c22, which the release run built stage by stage on a newly set-up machine from an empty build folder, each stage once, then signed off with `signoff run` at both levels (`--record`, then `--release`), the own checks and `make handoff`; runs/release_1_0.rst gives the run, its figures and the two earlier release runs (commits 4eb9779 and df0da63).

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

The first two were done in release 1.1. The hold margin stays 6 ps there: the 5.8 ps between the hold stage's timing and flat timing at FF came from one tile output whose old view was optimistic by that much, which the new views read within 0.1 ps of flat timing.

## Tools

The project needs, on PATH: the sign-off command `signoff` (the project's sign-off; only SIGNOFF PASS counts), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3.11 with docutils (the reStructuredText check) and tcllib. The ASAP7 kit is read at run time from the OpenROAD-flow-scripts platform in `$FLOW_HOME/platforms/asap7`; no kit file is copied into the repository.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: model and unit tests, the four-state reset test, the reStructuredText check, `signoff run --only lock,design,bench,coverage,mutants` on the engine and `lock,design,bench` on the tile, the tile through placement with its floorplan and scan check, and `signoff run --early` at both levels; ends with `N passed, M failed` |
| `make tile-final tile-views` | the tile to GDS, LEF, Liberty at SS, TT and FF, netlist and pin order |
| `make engine-final` | the engine to GDS and netlist, with the tile views; `make engine-eco` repairs on the extracted routed database by threshold-voltage swaps, and `make engine-hold` then moves flops far from their clock driver to a leaf buffer, gives nets within 10 ps of the slew limit a stronger driver or a buffer, repairs setup under 5 ps, inserts hold buffers and routes the touched nets |
| `make handoff` | the hand-off views, netlists, parasitics, constraints and manifest in `build/handoff` |
| `make handoff-model-check` | times each corner's early and late hand-off Liberty views as a black box against the routed engine; fails when a port is more than 10 ps off or optimistic |
| `make own-checks` | the project's own checks on the final databases of both levels |
| `make signoff` | every level from a clean build to GDS, then `signoff run` at both levels and the project's own checks (the tile's sign-off beside the engine's build, the own checks beside the engine's sign-off); exits with status 2 while any of them fails |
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
