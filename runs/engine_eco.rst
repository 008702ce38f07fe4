Engine repair on the routed database
====================================

The routed engine of the closure run missed hold at FF by 12.1 ps, on the tile partial-sum and drain outputs into the data-gradient and drain-collector registers and on a few read-back entry registers, and one pin missed the slew limit at SS by 7.5 ps. Its repair stage had inserted the hold buffers but could not route them.

Cause of the hold miss
----------------------

The worst path (``row[3].column[2].tile/psum_south_data[19]`` into ``dgrad.column[4].stage[0][4]``) was timed at FF on the global-route database with its estimated parasitics and on the routed database with the extracted ones:

==========================================  ============  =========
ps at FF                                    global route  extracted
==========================================  ============  =========
clock at the tile pin (launch)              159.2         131.1
clock at the register (capture)             310.3         317.5
hold slack                                  +25.3         -12.1
==========================================  ============  =========

Once routed, the tile clock branches run faster than the tree's estimate and the south trunk a little slower, so these paths lose about 37 ps between global route and extraction. Global route had repaired them with 15 ps of extra hold uncertainty, which was not enough. The read-back entry registers lose about 17 ps the same way, between two leaves 72 ps apart at FF.

Why the repair's route failed
-----------------------------

Four detailed routes on copies of the routed database, eight threads each, stopped a fifth of the way into the first pass:

========================================================================  =======================
route                                                                     markers at 20%
========================================================================  =======================
repair stage: 37 buffers, every net guided, after extraction              282,729 (495,729 later)
repair stage: 29 buffers, only the touched nets guided, after extraction  282,246
40 nets' wires removed, only they guided, no extraction                   33
the same, after ``extract_parasitics`` in the session                     282,574
========================================================================  =======================

The detailed router that follows an extraction in the same session finds markers all over the old wires of whole regions, whatever the guides. The repair stage now reads parasitics that ``flow/bge_engine/eco_extract.tcl`` extracts in a session of its own, and only the nets at new, resized or moved cells keep their guides, so that the router leaves the other wires as they are.

A repair by threshold voltage alone was tried as well, since it keeps every wire: the buffers of the tile clock branches went from LVT to RVT stage by stage. Two stages (four buffers) took the worst hold from -12.1 to -7.5 ps, and no further stage moved it, because the worst path was then a read-back entry register, which the tile clocks do not reach. It was not kept.

Repair stage
------------

On the routed database of the closure run (``flow/bge_engine/eco.tcl``, eight threads): hold at FF -12.1 ps before repair on 199 endpoints below the 10 ps target, 30 hold buffers inserted and one driver resized for the slew miss, worst hold +10.1 ps on repair's estimate. The detailed route left 278 markers after its first pass (about 45 minutes on a loaded machine), and each further pass sweeps the whole engine again, so the stage takes well over an hour however small the change.
