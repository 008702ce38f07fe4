First mutation run
==================

``signoff run signoff/bge_engine.toml --only lock,design,bench,coverage,mutants`` on the full RTL took 19 minutes (104 CPU minutes). Lock, design, bench and coverage passed. The mutation check failed::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)

The control draw passed. Five of the eight survivors of the main draw are inside ``fp32_adder`` (the magnitude compare, the alignment sticky bit, the rounding candidates and the exact-zero test): the engine cases never formed sums that reach those terms, since they are random FP8 rows. Two are clock-gate enables held on, whose extra register loads no output uses, and one is the reset value of the bank update's step counter. The cases gain sums built to reach each adder term, and the run is repeated.
