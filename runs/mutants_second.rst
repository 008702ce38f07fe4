Second mutation run
===================

The workload cases gained sums built from the reference model to reach the adder terms that the first run missed, and a pair of one-row passes right after reset. ``signoff run signoff/bge_engine.toml --only lock,design,bench,mutants`` and the same on ``signoff/bge_tile.toml`` then gave:

==========  ================  ==============  =========
level       main draw         control draw    wall time
==========  ================  ==============  =========
bge_engine  26 of 30 (86.7%)  17 of 20 (85%)  31 min
bge_tile    26 of 30 (86.7%)  17 of 20 (85%)  6 min
==========  ================  ==============  =========

The bench runs take 14.4 s together (11.2 s before). The figures are unchanged: 0.9922 rows per cycle, 323 pass cycles, 28 cycles to the first data gradient.

Survivors
---------

Each survivor below was worked through from the RTL, and none changes a port under any input found. They stay listed with their reason.

* Engine 24: the hidden bit's sticky term at an alignment distance over 25 never changes a rounded sum, since the guard bit stays 0 on an add and the borrow of a subtract is undone by rounding up. The prover did not finish within its minute.
* Engine 4, tile 17, control 100: a clock-gate enable held on. The extra register loads are never read, so only power changes.
* Engine 6: the bank update's step counter resets to 8. It only moves the bank address while the macro is disabled, and is reloaded with 0 at each update.
* Engine 9 and control 105: a DG PE ignores a tag bit in its valid term and computes on other rows; the PE below samples only in its own DG slots.
* Engine control 91: a drain valid that resets to 1 releases one +0 into collector registers that already hold +0. A one-row WG pass launched 0 to 39 cycles after reset never showed it.
* Engine control 108: the ``STATUS`` copy is taken when the acknowledge returns instead of when the request rises, which makes it about two ring cycles fresher. The interface allows both.
* Tile 4: the shadow weight is always reloaded before any swap.
* Tile 11 and control 108: a reset dropped from a register whose own input is reset, so it is 0 one cycle into any reset.
* Tile 25: one extra addition of +0 and +0 right after reset.
* Tile control 96: drain data moves while its valid is held, and the collector never reads it.

The post-reset pair of passes that catches the tile's ``stage_last`` reset mutant depends on the exact launch latency; a change there can move the collision, and no check watches for it. The workload now carries 3,926 beats against the bench's table size of 4,096.
