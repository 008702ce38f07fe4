Engine sign-off
===============

``signoff run signoff/bge_engine.toml --record`` on the routed engine (runs/engine_route.rst), with the tile's views and its signed-off GDS, gave::

    SIGNOFF FAIL bge_engine (not signed off): 25 passed; failed: crossings, slack, electrical; open: routing; not applicable: frozen, antenna, rebuilt, faults, record

The check lines are in ``bge_engine_signoff.txt`` beside this record, and the main figures in ``signoff.csv``. The run took 42 minutes; the deck ran on 260 of the die's 1,296 windows of 10 um.

===============================  ==============================================================  =======
figure                           value                                                           verdict
===============================  ==============================================================  =======
setup slack, SS (func)           -1.9 ps, 1 endpoint (``wg_ready`` into the read-back entries)   fail
hold slack, FF (func and shift)  -17.6 ps, 99 endpoints (tile drain outputs into the collector)  fail
hold slack, TT                   +0.8 ps                                                         -
router violations                3 M4 spacing markers at the memories' east edge                 open
DRC markers                      0 judged (167,478 in 18 rules that stock blocks break too)      pass
LVS                              7 of 7 items                                                    pass
static IR drop                   1.36% (9.5 mV) against 2%                                       pass
power, workload                  129.5 mW (114.4 mW of it the tiles and memories)                pass
clock latency, SS                415 ps (mean register arrival); skew 53 ps                      pass
port buffers                     ``scan_in[10]`` has none                                        fail
crossings                        7 entries pass; the pending row for them was stale              fail
die                              352.89 um square, 68.5% utilization                             -
===============================  ==============================================================  =======

The crossings check passed its seven entries. It failed on its pending row alone: the configuration had no ``[[crossing]]`` entries in a first full run, which flagged 25 crossings; the entries and a pending row were written while that run went on, and the row was taken out again after this run had read it. That first run was killed by the kernel for lack of memory after 17 minutes, while the project's own checks (flat timing among them) ran beside it.

The slack and port-buffer misses were not on the pending list when this run read it; both are there now. The hold misses need an ECO on the routed database (hold buffers on the 99 endpoints), and the port buffer a change in the scan stitching; neither was done in this run.
