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

Repair with hold buffers
------------------------

On the routed database of the closure run, with the parasitics from a session of their own: 199 endpoints below the 10 ps target, 30 hold buffers inserted and one driver resized for the slew miss, worst hold +10.1 ps on repair's estimate. The detailed route left 278 markers after its first pass (about 45 minutes on a loaded machine) and 142 after its second, each pass sweeping the whole engine again, mostly Metal Spacing markers between gated clock nets and the supply rails. Its third pass stopped on DRT-1231 (``buffers.weight_buffer[1].beat[0].odd_row[2]/SE`` has no access point), on a net that it had not been asked to route. Two sweeps of the router cost about 80 minutes, so a repair of this kind does not fit in a run.

Repair by threshold voltage
---------------------------

The repair stage (``make engine-eco``) now swaps threshold voltages only, which keeps every wire and needs no route. It slows the tile clock branches stage by stage (east, west and every row together, so that the tiles stay balanced), then the launching register and data cells of each path short of 8 ps of hold, from LVT to RVT, and keeps a swap only if it lessens the hold shortfall and setup stays met. A driver over the slew limit goes from RVT to LVT. On the routed database of the closure run:

=====================================  =========  ==========
figure                                 routed     repaired
=====================================  =========  ==========
worst hold at FF                       -12.1 ps   -7.5 ps
worst hold at TT                       +6.4 ps    +8.6 ps
worst setup at SS                      +1.7 ps    +1.7 ps
hold shortfall below 8 ps, in sum      1,094 ps   442 ps
slew misses                            1          0
=====================================  =========  ==========

The last of the shortfall is on the read-back entry registers (``bank.reader.entry_data``), launched from a leaf about 72 ps earlier at FF than their capture leaf: every data cell there is RVT already, and the stage did not keep a swap of the launching register (it either broke setup or did not lessen the shortfall; the stage reports neither case). The release run's figures are in Release 1.0.
