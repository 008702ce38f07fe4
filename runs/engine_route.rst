Engine routing
==============

Tile abstract
-------------

The engine's first detailed route (runs/engine_clock_tree.rst) covered a tenth of its first pass in 12 minutes. The tile abstract from ``write_abstract_lef`` had 17,381 obstruction rectangles per tile: about 14,100 on the implant layers, 2,094 on M2 to M5 and 126 on M6. The small ones on M2 to M5 leave gaps over the tile that the router has to search and keep clear of.

``flow/abstract.tcl`` now covers each layer below the M6 bands with one rectangle the size of the tile and keeps the M6 shapes, where the tile's supply pins lie. The engine routes nothing across a tile below M6 in any case. In a trial on the earlier engine database, read with the new abstract (``pin_access`` alone, four threads, 5 minutes 25 seconds), all 1,832 access points of the tile pins were found on their edges (``macroNoAp = 0``), although the pins lie under the covering rectangles.

Repair at global route
----------------------

With the new abstract, the engine's stages were run again from synthesis. Repair at global route reached +11.3 ps of setup, but legalizing the repaired cells and routing their nets again lost 40 ps: the stage ended at -28.6 ps on a path from ``wg_ready`` through a net of 67 loads in the read-back logic, and detailed routing was not started. The stage now repeats setup and hold repair on the new routes until both meet or three rounds have run; one round was enough (setup +0.7 ps, hold +6.1 ps, no overflow, 324,025 um of wire).

Hold repair
-----------

Before repair, 3,853 endpoints missed hold at FF by the 15 ps margin of the tree stage. Of the 3,836 worst ones, 2,949 were scan inputs: shift paths from one flop to the next in a chain, with no logic between them, where the neighbours hang on different leaves of the tree. Repair with ``BUFx2`` alone inserted 4,903 buffers (7.68% of the cell area by the flow's count). With the kit's ``HB1xp67`` to ``HB4xp67`` delay cells freed for hold repair only, it inserted 3,384 (7.43%); it chose ``HB4xp67`` throughout, whose area per buffer is larger, so the area fell less than the count. A scan order that follows the clock leaves was not tried.

Detailed routing
----------------

Eight threads. The first route on the new abstract ran its first pass in 41 minutes and left 9,827 markers, then 879, 442, 10 and 4 after the next passes; from the fifth pass to the sixteenth three markers stood, each an M4 spacing marker at the east edge of a memory in the west column (x = 16.70 um) on a read-data net of the memory next to it. That run was stopped at the sixteenth pass, since the stage ended with an error on any marker left and so would have kept nothing.

Routing the nets of such markers again after removing their wires costs a full first pass: in a trial on the routed tile, five nets' wires removed and an incremental global route gave a detailed route that took every net afresh (52 markers, half its first pass in 8 minutes on four threads). The stage therefore stops after 20 passes and keeps what is left for sign-off's routing check.

The kept run (``make engine-route``, eight threads, 1 hour 26 minutes including pin access) left 9,827 markers after its first pass, then 924, 450, 28 and 9, and the same three markers from then to the twentieth pass: 267,509 um of wire and 319,919 vias. The first route had ended its second pass at 879 markers on the same database, so the router does not repeat exactly from run to run at eight threads here. The committed stage keeps the database after the twentieth pass; in this run the stage was stopped at that point, since it still held the rerouting step described above, and its database was taken as the stage's result (the committed script stops there and keeps the same database).

Final stage
-----------

Fill for each Vt flavour, then extraction with the kit's rules and the SPEF read for each corner (``make engine-final``):

===========  ========  =========================================================================================================
figure       value     where
===========  ========  =========================================================================================================
setup, SS    -3.7 ps   ``wg_ready`` into ``bank.reader.entry_data``, as at global route
hold, FF     -17.6 ps  tile ``drain_south_data`` into ``bank.collector`` stage 0 (80 endpoints) and data-gradient registers (19)
design area  84,491    um2 with the tiles and memories, 68% of the core
===========  ========  =========================================================================================================

Global route had left hold at +6.1 ps. The capture clock of the drain collector comes from the south trunk (``clock_south_1_*``), whose extracted wire delay is larger than the estimate, so the collector flops are clocked later than the tile outputs' estimate allowed for. The fix is hold buffers on these 99 endpoints by ECO on the routed database, not yet written.

The project's own checks on the routed engine, with sign-off's parasitics (the tile models against flat timing after the second sign-off run, the others beside the first):

===================  ====================================================================  =======
check                result                                                                verdict
===================  ====================================================================  =======
scan shift           11 chains, 27,504 flops, 0 wrong bits at every output                 pass
SLVT share           0% (LVT 28.5%, RVT 71.5% of 31,897 cells)                             pass
hold buffers         3,466 buffers, 7.56% of the cell area                                 pass
clock tree, TT       tile pins 192 to 208 ps (15.9 ps apart), any flop 364 ps, skew 43 ps  pass
clock tree, SS       tile pins 249 to 274 ps (25.3 ps apart), any flop 483 ps, skew 67 ps  fail
flat timing          setup -1.9 ps at SS; hold -4.9 ps at TT, -21.4 ps at FF               fail
tile models vs flat  6,503 to 8,572 of 10,464 slacks over 10 ps; models optimistic         fail
===================  ====================================================================  =======

.. image:: bge_engine_routed.png
