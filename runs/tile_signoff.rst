Tile sign-off
=============

``signoff run signoff/bge_tile.toml --record`` on the routed tile (commit 8b181e5 for the RTL, the tile flow as of the routing record) gave::

    SIGNOFF PASS bge_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The check lines are in ``bge_tile_signoff.txt`` beside this record, and the main figures in ``signoff.csv``.

======================  ==============================
figure                  value
======================  ==============================
setup slack, SS         +30.2 ps
hold slack, FF          +12.3 ps
die                     68.032 um square
utilization             63.6%
power, workload         5.35 mW
static IR drop          0.17%
clock latency, SS       192 ps (mean register arrival)
router violations, DRC  0, 0
======================  ==============================

The run took 22 minutes. Its mutation check used the workload cases of the time; they have since gained the adder corner sums, which can only catch more.
