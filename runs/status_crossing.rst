STATUS crossing
===============

The ``STATUS`` snapshot crosses from ``clk`` to ``ring_clk`` by a four-phase handshake. Its data must stay still from the rise of ``status_request`` until ``status_acknowledge`` has fallen, since the ring side loads ``status_copy`` at every ring edge while its synchronized request is high. The status source broke that rule in a compute reset: at the first ``clk`` edge of the reset it dropped the request and wrote the reset value into ``status_data`` whatever the state of the handshake, so a ring edge inside the crossing's 1,250 ps could load a mix of old and new bits. A read in the next ring cycle returned it, since the ring side's own copy of the reset arrives two ring edges later.

Mend and check
--------------

Commit f4a9dc7 loads ``status_data`` only in a cycle in which request and acknowledge are both 0, with the reset value in reset and the fresh snapshot out of it. A reset still drops the request at once, and the reset value follows once the handshake is at rest. An immediate assertion in ``ring_node`` (``status_held``) fails a simulation in which the snapshot changes after an edge at which the request or the acknowledge was up, from the first reset on. Synthesis reads the RTL with assertions ignored, and the two registers that feed the check are removed with it. The engine's other crossings carry no data: the ``CONTROL`` clear is a request and an acknowledge, each into a two-flop synchronizer, and the resets pass synchronizers of their own clock.

The engine testbench (``tests/run_bench``) with the check in place:

==================  ===============================================  ======================
run                 status source of commit 539c9fb                  commit f4a9dc7
==================  ===============================================  ======================
compute_reset       fail: ``status_held``                            pass
bank_reuse          fail: ``status_held``                            pass
the other 10 runs   pass                                             pass
==================  ===============================================  ======================

::

    test=compute_reset: FAIL 0.2 s %Error: ring_node.sv:82: Assertion failed in bge_engine_tb.dut.ring.status_held: ring_node: STATUS snapshot changed while the request or the acknowledge was up

The four-state reset test (``tests/reset_x/run``) passed on both, and the ring node's unit bench (``tests/bank/run.sh``, five clock pairs with 46 to 77 compute resets each) passed on commit f4a9dc7. The old status source was not run in the unit bench.

Mutant 108
----------

Engine control mutant 108 reduces the load condition of ``status_data`` to ``!status_acknowledge``, so the snapshot reloads on every ``clk`` edge from the request's rise until the acknowledge rises. With the check in the RTL it fails all 12 runs of the engine testbench (applied by hand to a copy of the RTL). Sign-off's mutation check, however, runs the benches on a flattened Yosys netlist that carries no assertion and no internal name, so ``status_held`` cannot catch it there: ``signoff run signoff/bge_engine.toml --only lock,design,bench,mutants -j 4`` on commit f4a9dc7 listed it as a survivor::

    note: survivor 108 (control): rtl/ring_node.sv:65: '!status_request' stuck at 1, in the logic of ring.status_data

In zero-delay simulation the mutant shows at the ports only as a fresher ``STATUS`` value. Commit ff6aa13 adds a second bench of the engine testbench, like the clock-gate watch, that fails a ``STATUS`` read matching only a compute-domain state younger than three ring cycles less two ``clk`` cycles (22 cycles at 1.25 ns and 10 ns). A correct copy is taken before the ring edge that first samples the request, and two synchronizer flops and the copy register come after that edge. On the RTL the correct design's reads are 30 cycles old or older. The watch runs on the four cases that read ``STATUS`` (41 reads). With mutant 108 applied by hand, ``dg_ready`` fails::

    BENCH FAIL cycle 623: bge_engine_tb.status_age: STATUS read at cycle 623 gives 00080000, younger than 22 cycles

and the same sign-off run on commit ff6aa13 counts it as caught::

    108,control,caught,bge_engine_tb.test=dg_ready,"rtl/ring_node.sv:65: '!status_request' stuck at 1, in the logic of ring.status_data"

==============  =================  ==================  ===============================  ==========
configuration   main draw          control draw        design's own bench alone         wall time
==============  =================  ==================  ===============================  ==========
f4a9dc7         27 of 30 (90%)     18 of 20 (90%)      86.7% main, 80.0% control        18 min
ff6aa13         27 of 30 (90%)     19 of 20 (95%)      86.7% main, 80.0% control        17 min
==============  =================  ==================  ===============================  ==========

The watch is weak in two ways. It sees a fresher value only where the count or the overrun flag changed 15 to 21 cycles before a read, which happens once in these cases, and a mutant that drops one synchronizer flop would give ages of 22 and up and pass. As an extra bench it does not count at a release, where 108 stays a survivor of the design's bench.

Layout
------

The mend reaches the layout through a new run of the engine from synthesis. ``make signoff`` ran in a clean clone whose ``build/`` was a link to an empty folder on this machine, with the lock folder beside it. The tile had been built to its views in the same build folder from commit 539c9fb, whose tile inputs are those of f4a9dc7 (the tile's RTL does not hold the ring node), and the stamps took it as it stood. The run was stopped and restarted four times from the hold stage as the stage changed; the stamps, which compare content, reran only that stage and those after it.

============  ==========  ======================================================================================
time (UTC)    commit      step
============  ==========  ======================================================================================
02:05         f4a9dc7     ``make signoff``: the tile's sign-off beside the engine's build; synthesis to the tree
                          repair by 02:11, global route to 02:26, detailed route on eight threads to 02:53
02:53         f4a9dc7     extraction and the threshold-voltage stage; setup -10.0 ps at SS and 94 pins over the
                          slew limit left, so the run was stopped in the hold stage at 03:09
03:17         25a7552     the hold stage with buffers on long nets and a setup repair, the final stage by 03:41,
                          then the engine's sign-off: slack and electrical passed, clocks failed on one clock pin
                          (below); stopped at 03:57
03:57         1dfd1ba     the hold stage with a clock-pin step, whose search found no pin; stopped at 04:03
04:08         f407f02     the hold stage stopped on a bracket in the same step
04:15         fa45003     the hold stage to 04:40 and the final stage, then the engine's sign-off (``--record``)
                          beside the own checks from 04:41
============  ==========  ======================================================================================

Every stage up to the threshold-voltage stage ran once, at commit f4a9dc7. The tile's sign-off (``--record``) passed in each of the first, second and last starts with 27 checks, setup +30.2 ps at SS and hold +12.3 ps at FF, as in release 1.1.

The engine, on the flow's own timing of each stage (setup at SS, hold at the worst corner):

====================  ==================================  ==================================================
stage                 release 1.1                         this run
====================  ==================================  ==================================================
global route          +10.5 / +10.0                       +10.1 / +10.0
detailed route        9,758, 1,007, 550, 5, 1, 0          9,874, 919, 557, 16, 0 markers (26 minutes)
                      markers (69 minutes)
routed, extracted     +2.2 / -18.3 (FF), 2 slew pins      -16.0 / -12.8 (FF), 94 slew pins
threshold-voltage     +2.2 / -7.4 (FF)                    -10.0 / -3.3 (FF)
hold stage            26 hold cells                       1 clock pin moved, 17 nets split, 10 drivers
                                                          stronger, 44 cells resized and 2 buffers by the
                                                          setup repair, 24 hold cells; 211 nets routed again
final                 +2.2 / +6.4, 30,380 cells,          +5.6 / +4.7 (FF), 30,600 cells, 4,587.7 um2
                      4,572.5 um2
====================  ==================================  ==================================================

The RTL change moved global placement, and the routed engine came out worse than release 1.1's. The worst path ran from the bank's collector into bank-update adder 3 and spent 131 ps in the 39.5 fF wire from an XOR2x2 at (80, 33) um to its AND gate at (52, 90) um, whose input read 407 ps. Four such adder XOR outputs read 425 to 444 ps of slew and have no stronger master, and a BUFx6f with 58 loads stayed at 373 ps after three upsizes, the 8.3 kOhm of its wire being the cause. Commit 25a7552 lets the hold stage's slew repair split such a net: a BUFx4f halfway to the slow loads, or beside a weak driver, takes them over. Paths under 5 ps of setup slack then go through ``repair_timing`` before the hold buffers.

That run's sign-off failed one check::

    FAIL  clocks       14 of 16 items passed, 497 s
            fail slew/func/TT: 121.67 ps (at most 60), bank.reader.entry_data[0][160]$_SDFFE_PN0P_/CLK; 1 of 5408 pins over

The tree had left that flop on a trunk net, 66 um from its BUFx16f driver, beside six leaf buffers. Commit fa45003 reads each flop's clock pin at its worst corner against 65 ps (the tree's leaf pins read up to 60.5 ps at SS, this one 125.6 ps) and hangs it on the leaf net of the nearest buffer that its own net drives, here 17.9 um away, before the other repairs.

The weak AOI211x1 ``_37984_`` got a chain of four buffers, one a round, since its own pin stayed at 310.4 ps, over the repair's 310 ps target and inside the 320 ps limit. The router's check with the clock rules back on reported 335 markers, 4 of them spacing violations against a net with a rule, all beside nets that the stage did not route again (release 1.1: 371 and none). Sign-off holds such nets to the LEF's spacing.

Results
-------

The tile: SIGNOFF PASS, 27 checks with ``--record``, setup +30.2 ps at SS and hold +12.3 ps at FF; its IR drop reads 0.17% on ``VDD`` (1.16 mV) and 0.16% on ``VSS`` (1.15 mV), and it draws 5.35 mW. The engine: SIGNOFF PASS, 29 checks with ``--record``, in 2,203 s, the mutation check the last. The verdict lines of both are in runs/release_1_2_tile_signoff.txt and runs/release_1_2_engine_signoff.txt, and runs/signoff.csv holds the figures that the record step wrote.

=====================================  =================================  =================================
engine figure                          release 1.1                        this run
=====================================  =================================  =================================
setup at SS                            +2.2 ps                            +5.6 ps
hold at SS, TT and FF                  +31.7, +16.1, +6.4 ps              +32.6, +17.0, +4.7 ps
worst slew (limit 320 ps)              -                                  305.5 ps at SS
clock pin slew at TT (limit 60 ps)     -                                  52.9 ps
static IR drop, ``VDD`` and ``VSS``    -                                  1.10% (7.7 mV), 1.31% (9.2 mV)
power at TT on the workload            129.4 mW                           129.4 mW
cell area (sign-off)                   4,572.5 um2                        4,611.8 um2
wire length                            265,913 um                         283,009 um
mutants, main and control              27 of 30, 18 of 20                 27 of 30, 19 of 20
coverage, lines and branches           -                                  99.3%, 98.5%
=====================================  =================================  =================================

The worst setup path runs from ``bank.collector.word[27]`` into ``bank.update.adders[0].adder.stage_sum[9]``, and the worst hold path at FF from ``bank.update.write_data[35]`` into the data pin of a bank memory, whose view is typical only.

The own checks, beside the engine's sign-off: 14 passed, 0 failed.

=====================================  =====================================================================
check                                  result
=====================================  =====================================================================
flat timing                            setup +5.6 ps at SS; hold +28.8, +17.0 and +4.7 ps at SS, TT and FF
tile views against flat timing         0 of 10,464 slacks over 10 ps at each corner and mode, worst 5.5 ps
                                       (``drain_south_valid[0]`` hold of tile row 3, column 3, the view on
                                       the safe side)
engine clock tree                      any flop at most 507.7 ps at SS, skew 77.6 ps at SS and 56.2 ps at
                                       FF, tile pins 17.0 ps apart at FF
hold buffers                           engine 5.11% (2,312), tile 4.47% (1,612)
threshold-voltage share                engine 31.0% LVT and 69.0% RVT; tile 1.2% SLVT
scan shift                             passed at both levels
=====================================  =====================================================================

No earlier ECO script or metal-change patch exists in the tree, so none stands beside the flow.

Release runs and hand-off
-------------------------

After the ``--record`` runs, in the same clone: ``signoff run signoff/bge_tile.toml --release -j 4`` gave SIGNOFF PASS, 28 checks (runs/release_1_2_tile_signoff_release.txt), and ``signoff run signoff/bge_engine.toml --release -j 8`` gave SIGNOFF PASS, 30 checks, the record check comparing 18 figures (runs/release_1_2_engine_signoff_release.txt). A release counts the design's bench alone, so its mutation check lists 108 among the survivors, with 26 of 30 and 17 of 20 in control caught.

``make handoff`` and ``make handoff-model-check`` ran in a clean clone of commit e92181e whose ``build/`` was a link to this run's build: 47 files, every row of the manifest at e92181e with no ``-dirty`` row (runs/release_1_2_handoff_manifest.txt), and 516 ports compared at each of SS, TT and FF, none over 10 ps and none optimistic. ``make ci`` ran in another clean clone, of commit fa45003, with an empty ``HOME`` beside the engine's ``--release`` run: 12 passed, 0 failed, 857 s.
