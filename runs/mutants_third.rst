Third mutation run
==================

Every PE gates its registers with ``clock_gate`` cells. The second run left one gate held open as a survivor at each level (engine 4, tile 17, tile control 100). Such a gate loads registers that nothing reads, so no port of the engine shows it, and the design's bench judges ports alone. A first trial bound a watch into the ICG cells from the design's bench. It caught tile 17 and control 100, but sign-off refuses a design bench that reaches inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/bge_engine_tb.sv:884 bind ICGx1_ASAP7_75t_R

The watch therefore runs as a second bench of both configurations (``[[extra_bench]]``, the engine bench with the clock-gate watch, latency case), and the design's bench is unchanged. The watch binds into every ``ICGx1_ASAP7_75t_R`` cell and fails the run at the first gated-clock edge in the last 64 cycles of the final segment. The cases end 120 cycles after the model's last event, so that tail carries no operand. On the RTL the 776 gates (768 in the tiles, 8 in the operand buffers) stay closed there in all twelve cases, and the last edge of any gate comes at least 179 cycles before the end of a run.

Checks of the watch
-------------------

Each of the three mutants was applied by hand to a copy of the RTL, in that one tile and PE only, and the latency case failed on each copy. The run on engine 4 printed::

    BENCH FAIL cycle 728: bge_engine_tb.dut.row[2].column[0].tile.pe_row[0].pe_column[0].wgrad.adder_gate.icg.watch: gated clock pulses with no pass in flight
    BENCH FAIL 1 errors

The copies for tile 17 and control 100 named ``row[0].column[0].tile.pe_row[0].pe_column[1].first_activation_gate`` and ``row[0].column[0].tile.pe_row[0].pe_column[0].dgrad.adder_gate``. All twelve cases pass on the RTL with the watch bound.

Draw results
------------

``signoff run signoff/bge_engine.toml --only lock,design,bench,mutants -j 4`` and the same on ``signoff/bge_tile.toml`` gave, for the engine::

    all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    control | 90 % (at least 70), 18 of 20 caught (2 others proved equivalent, 1 set aside)
    note: all: 86.7% by the design's own bench alone, which is what binds at a release

and for the tile::

    all | 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control | 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    note: all: 83.3% by the design's own bench alone, which is what binds at a release

==========  ======  ================  ==============  =========
level       run     main draw         control draw    wall time
==========  ======  ================  ==============  =========
bge_engine  second  26 of 30 (86.7%)  17 of 20 (85%)  31 min
bge_engine  third   27 of 30 (90%)    18 of 20 (90%)  26 min
bge_tile    second  26 of 30 (86.7%)  17 of 20 (85%)  6 min
bge_tile    third   27 of 30 (90%)    18 of 20 (90%)  6 min
==========  ======  ================  ==============  =========

The watch also caught engine control 105, the DG PE whose valid term ignores the valid bit, since its product and adder gates stay open in the idle tail. Three more gate enables held on, which the release run's draws had set aside or proved equivalent, now count as caught by the watch: tile 5 (a second activation gate), tile control 102 (a total gate) and engine control 90 (a first activation gate). Engine control 92, a read-back buffer select, was set aside by rule and redrawn. The figures are unchanged: 0.9922 rows per cycle, 323 pass cycles, 28 cycles to the first data gradient.

Survivors
---------

The reasons below are those of the second run.

* Engine 24: the hidden bit's sticky term at an alignment distance over 25 never changes a rounded sum, since the guard bit stays 0 on an add and the borrow of a subtract is undone by rounding up. The prover did not finish within its minute.
* Engine 6: the bank update's step counter resets to 8. It only moves the bank address while the macro is disabled, and is reloaded with 0 at each update.
* Engine 9: a DG PE ignores the DG bit in its valid term and computes on other rows, and the PE below samples only in its own DG slots.
* Engine control 91: a drain valid that resets to 1 releases one +0 into collector registers that already hold +0. A one-row WG pass launched 0 to 39 cycles after reset never showed it.
* Engine control 108: the ``STATUS`` copy is taken when the acknowledge returns instead of when the request rises, which makes it about two ring cycles fresher. The interface allows both.
* Tile 4: the shadow weight is always reloaded before any swap.
* Tile 11 and control 108: a reset dropped from a register whose own input is reset, so it is 0 one cycle into any reset.
* Tile 25: one extra addition of +0 and +0 right after reset.
* Tile control 96: drain data moves while its valid is held, and the collector never reads it.

Open points
-----------

A release counts the design's bench alone, so engine 4, tile 17 and tile control 100 stay survivors in a release draw. By that count the engine's main draw is 86.7% and the tile's 83.3%, under its bar of 85%, because tile 5 is now caught only by the watch. ``signoff run signoff/bge_tile.toml --release`` on the release 1.0 tile with the watch configured then set tile 5 aside by rule and redrew it, as the release 1.0 draw had, and passed its mutation check (SIGNOFF PASS, 28 checks), with tile 17 and control 100 listed among its survivors. Gate simulation was not run with the watch, and it flattens the cells of a netlist, so a netlist's clock gates would have no instance to watch. The watch judges only the idle tail, so a gate that opens in extra cycles while passes are in flight is not seen.
