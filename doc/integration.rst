Hornblende-BGE integration notes
================================

The engine is delivered as one hardened block, ``bge_engine``, with the tile ``bge_tile`` hardened inside it. This page gives what chip integration needs beyond the ports and registers of the Hornblende-BGE interface.

Deliverables
------------

``make`` builds every view from the repository and the installed tools. The views land in ``build/``, which is not part of the repository.

==================  ==================================================  =====================
view                file                                                target
==================  ==================================================  =====================
tile layout         ``build/bge_tile/final.gds``                        ``make tile-final``
tile abstract       ``build/bge_tile/views/bge_tile.lef``               ``make tile-views``
tile timing models  ``build/bge_tile/views/bge_tile_{ss,tt,ff}.lib``    ``make tile-views``
tile pin order      ``build/bge_tile/views/bge_tile.pins``              ``make tile-views``
tile netlist        ``build/bge_tile/final.v``                          ``make tile-final``
engine layout       ``build/bge_engine/final.gds``                      ``make engine-final``
engine netlist      ``build/bge_engine/final.v``                        ``make engine-final``
constraints         ``constraints/bge_{tile,engine}_{func,shift}.sdc``  in the repository
parasitics          ``build/signoff/NAME/parasitics/CORNER.spef``       ``signoff run``
==================  ==================================================  =====================

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are unrelated. Both must run while their reset is asserted, and each reset must be held for at least four cycles of its clock. Reset pins are synchronized inside, so they may be driven from any clock or none. Port budgets count from the mean clock arrival at the engine's registers, which the engine's tree balances to the arrival at the tile flops; the insertion delay from the ``clk`` pin is given with each timing view.

Placement in the chip
---------------------

The engine is square and routes signals on M1 to M7. M8 and M9 carry the power mesh, fed from bumps on a 50 um grid for each net; the bump positions used for sign-off are listed in ``signoff/bge_engine.toml``. The chip's gradient-reduction buses pass over the engine on M6 in horizontal bands: one third of the M6 tracks, in bands 0.576 um tall every 1.728 um, counted from the bottom edge of the tile array, are kept free of engine wires and power across the full width of the engine.

The operand input is on the west edge, the data-gradient output and weight-gradient read-back on the south edge, and the ring, clocks, resets and scan inputs on the north edge. Scan outputs are on the south edge. Neighbouring engines on the ring connect ``ring_out_*`` of one to ``ring_in_*`` of the next; each engine adds one ``ring_clk`` cycle.

Tile abutment
-------------

All 16 tiles are one layout in R0. Each output pin of a tile sits exactly opposite its input on the facing edge, so the tile pitch of 76.032 um (44 band periods) leaves straight 8 um channels between neighbours. Gradient pins are on M4 and all north and south pins on M5. The tile's supply pins are on M6 between the bands, and the engine joins them from M7. The tile's abstract covers M1 to M5 whole, so nothing of the engine is routed across a tile below M6; on M6 it keeps the tile's own shapes, and the bands are free.
