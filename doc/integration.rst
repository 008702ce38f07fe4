Hornblende-BGE integration notes
================================

The engine ``bge_engine`` is delivered as one hardened block of 352.89 um square, with 16 copies of the hardened tile ``bge_tile`` and six SRAM macros inside it. The chip places 96 engines. This page gives what chip integration needs beyond the ports and registers of the Hornblende-BGE interface. The engine is signed off: its sign-off ends in SIGNOFF PASS in the run records Release 1.0, Release 1.1 (second run) and STATUS crossing (release 1.2). The views described here are those of release 1.2. What stays open is listed under Known limits.

Deliverables
------------

``make handoff`` writes every view into ``build/handoff`` from the final databases of both levels as they stand, and fails when one of them is missing. ``make tile-final tile-views engine-final handoff`` builds everything from the repository. The RTL and the views that the flow writes itself (the streams, the tile's abstract and timing views) are copied. The others are written from the databases, each corner and mode in a session of its own.

=====================  ========================================  ==============  ======================================
view                   file in ``build/handoff``                 corner or mode  contents
=====================  ========================================  ==============  ======================================
RTL                    ``rtl/*.sv``                                              the sources of both netlists
tile layout            ``tile/bge_tile.gds``                                     as merged into the engine
tile abstract          ``tile/bge_tile.lef``                                     M1 to M5 covered, M6 bands free
tile timing            ``tile/bge_tile_{ss,tt,ff}.lib``          SS, TT, FF      functional mode, see Timing models
tile netlist           ``tile/bge_tile.v``                                       logic only
tile layout netlist    ``tile/bge_tile_lvs.v``                                   supply pins, fill, taps and decaps
tile pin order         ``tile/bge_tile_pin_order.txt``                           see Tile abutment and pin order
tile scan chains       ``tile/bge_tile_scan_chains.txt``                         see Test
engine layout          ``engine/bge_engine.gds``                                 tiles merged, fill in, memories empty
engine abstract        ``engine/bge_engine.lef``                                 see Placement in the chip
engine timing          ``engine/bge_engine_*_{early,late}.lib``  SS, TT, FF      see Timing models
engine parasitics      ``engine/bge_engine_{ss,tt,ff}.spef``     SS, TT, FF      top level, tiles as macros
engine netlist         ``engine/bge_engine.v``                                   logic only, instantiates ``bge_tile``
engine layout netlist  ``engine/bge_engine_lvs.v``                               supply pins, fill, taps and decaps
engine constraints     ``engine/bge_engine_{func,shift}.sdc``    func, shift     see Timing
M6 bands               ``engine/bge_engine_bands.txt``                           one row per band, in um
engine scan chains     ``engine/bge_engine_scan_chains.txt``                     see Test
=====================  ========================================  ==============  ======================================

``build/handoff/MANIFEST`` lists every file with its size, SHA-256, corner or mode, the commit of the work tree that wrote it (marked ``-dirty`` when the tree held changes) and the step and log that made it. A copy is kept with the run records as the hand-off manifest. The logs of every step are in ``build/handoff/logs``.

Clocks and resets
-----------------

=======  ============  ==================  ===============================  ==========================
clock    port          period              uncertainty                      relation
=======  ============  ==================  ===============================  ==========================
compute  ``clk``       1.25 ns (shift 10)  40 ps setup, 10 ps hold
ring     ``ring_clk``  10 ns               40 ps setup, 10 ps hold          asynchronous to ``clk``
=======  ============  ==================  ===============================  ==========================

Both clock pins are on the north edge. Both clocks must run while their reset is asserted, and each reset must be held for at least four cycles of its clock. ``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer of their own clock, so they may be driven from any clock or none. Each is bounded by a maximum delay of 1.25 ns from the pin with the hold check removed, and so are the crossings between the two clocks.

The engine's tree balances its registers and memories to the arrival at the tile flops. The mean clock arrival at the engine's registers is 436 ps at SS, with 66 ps of skew, in the release 1.2 run (run record STATUS crossing). The tile's own mean was 192 ps at SS in the run record Tile sign-off.

Timing
------

Port budgets are the share of the period outside the engine, counted from the clock edge at the engine's registers, not at the ``clk`` pin. The project's constraints take that point as the register nearest the mean arrival at the slow and the fast corner. The hand-off SDC names that register's clock pin in each delay (``-reference_pin``), with the clocks propagated, so that it reads into any timer without the project's scripts. Its units are ps and fF. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output is loaded with 10 fF. Minimum delays are 0 throughout.

=====================================================  ========  =========  ========  ========
ports                                                  clock     direction  func      shift
=====================================================  ========  =========  ========  ========
``op_valid``, ``op_data``                              clk       in         500 ps    4,000 ps
``op_ready``                                           clk       out        500 ps    4,000 ps
``dg_ready``                                           clk       in         560 ps    4,000 ps
``dg_valid``, ``dg_data``, ``dg_last``, ``dg_more``    clk       out        560 ps    4,000 ps
``wg_ready``                                           clk       in         625 ps    4,000 ps
``wg_valid``, ``wg_data``, ``wg_last``                 clk       out        625 ps    4,000 ps
``ring_in_valid``, ``ring_in_data``                    ring_clk  in         4,000 ps  4,000 ps
``ring_out_valid``, ``ring_out_data``                  ring_clk  out        4,000 ps  4,000 ps
``rst_n``                                              clk       in         500 ps    500 ps
``scan_en``, ``scan_in[0]`` to ``scan_in[9]``          clk       in         500 ps    4,000 ps
``scan_out[0]`` to ``scan_out[9]``                     clk       out        500 ps    4,000 ps
``ring_rst_n``                                         ring_clk  in         500 ps    500 ps
``scan_in[10]``                                        ring_clk  in         500 ps    4,000 ps
``scan_out[10]``                                       ring_clk  out        500 ps    4,000 ps
=====================================================  ========  =========  ========  ========

The shift budgets are 40% of the 10 ns period, and the reset pins keep their functional budget. On-chip variation is a derate of 5% on cells and nets, and of 10% on the memories. The tiles' cell takes an early derate of 0.88, to which their views are fitted (see Timing models). In functional mode ``scan_en`` is held at 0, and in shift mode at 1.

Timing models
~~~~~~~~~~~~~

The tile's Liberty views start from ``write_timing_model`` on the routed tile, one corner in each session, and ``flow/views.tcl`` replaces what that command gets wrong. Each input's setup and hold constraint is a table over the pin's transition, from 5 to 320 ps, taken from the slack of the pin's own paths with the derates on and no uncertainty. Each clock-to-output table carries nominal delays, placed between the latest and the earliest arrival so that the late derate of 1.05 and the early derate of 0.88 on the tile's cell leave equal errors on the safe side. The engine's SDC sets that early derate, so a timer that reads the tile views must read that SDC or set the same derate on ``*/bge_tile``. The hand-off SDC carries it in the same guarded form, on the tile's cell in whatever library is loaded. The clock pin's views assume the slew of the engine's tree (50 ps at SS, 44 ps at TT, 42 ps at FF).

The engine's views start from ``write_timing_model`` on the routed engine, one corner in each session, with the tile's view of that corner, the memories' views and the extracted parasitics, and ``flow/handoff/model.tcl`` then replaces what that command gets wrong. Each corner has an early and a late view, to be read with ``read_liberty -min`` and ``-max`` (or the equivalent of another timer). Each input's setup and hold constraint comes from the port's worst path against the clock that captures it, with the derates on and no uncertainty, and is the same in both views. Each clock-to-output table of the late view is the latest arrival at the port's 10 fF load over the chip's late derate of 1.05, and each table of the early view the earliest arrival over the early derate of 0.95, so that the chip's 5% derates give back the engine's own arrivals. The clock-tree arcs carry the nominal insertion of each clock, the tiles' own insertion included. The inputs have no driving cell in these views, and every arc counts from the ``clk`` or ``ring_clk`` pin. They are timed in functional mode, so ``scan_en`` has no setup arc, and ``rst_n`` and ``ring_rst_n`` have no hold arc.

``make handoff-model-check`` times each corner's pair as a black box under the engine's own constraints, with their budgets moved to the clock pins, and compares every port's worst-path slack with the detailed timing of the routed engine. It fails when a port differs by more than 10 ps, or reads more than 0.1 ps of slack more than the engine. The agreement shows that the values were written and moved correctly, since they come from the same paths; it does not test the engine's own timing.

On the engine of the run record Release 1.0, with the model step and check of commit dcb6aa8 run on its database and its own constraints, the pairs agreed with the engine's own timing at every port:

======  ===============  ==============  ==============  ===============
corner  ports compared   over 10 ps      optimistic      worst (ps)
======  ===============  ==============  ==============  ===============
SS      516              0               0               0.0
TT      516              0               0               0.0
FF      516              0               0               0.0
======  ===============  ==============  ==============  ===============

On the engine of the run record Release 1.1 (second run), the first built with the release 1.1 tile views, ``make handoff-model-check`` of commit 4f1e760 gave the same: 516 ports compared at each corner, none over 10 ps and none optimistic, the worst within 0.05 ps. On the release 1.2 engine (run record STATUS crossing), ``make handoff-model-check`` of commit e92181e gave the same again, the worst within 0.05 ps.

The single view of each corner that Release 1.0 handed off was optimistic at every one of the 322 outputs, by up to 23.8 ps at SS (265 ports over 10 ps), 16.7 ps at TT (14) and 13.0 ps at FF (2), since one table value cannot carry both arrivals.

The kit's extraction rules hold a single RC model, so the three parasitic files hold the same values under each corner's name, as in the final stage and in sign-off.

Placement in the chip
---------------------

The engine routes signals on M1 to M7, and M8 and M9 carry its power mesh. Its abstract gives the mesh straps on M8 and M9 as the ``VDD`` and ``VSS`` pins, covers every layer up to M7 whole, and leaves only the M6 bands open. The signal pins lie on three edges:

=====  =====  ========================================================================
edge   layer  ports
=====  =====  ========================================================================
west   M4     operand input
south  M5     data-gradient output, weight-gradient read-back, ``scan_out``
north  M5     ring, ``clk``, ``ring_clk``, resets, ``scan_en``, ``scan_in``
=====  =====  ========================================================================

Neighbouring engines on the ring connect ``ring_out_*`` of one to ``ring_in_*`` of the next, and each engine adds one ``ring_clk`` cycle.

M6 bands
~~~~~~~~

The chip's gradient-reduction buses pass over the engine on M6 in horizontal bands, 0.576 um tall every 1.728 um, which hold one third of the M6 tracks. They are counted from the bottom edge of the tile array at y = 40.32 um and run across the full width of the engine. The bands file lists all 172 of them. No shape of the engine or its tiles lies in a band on M6, which the hand-off checks on the engine's stream. The M6 power straps of the engine and the tiles lie between the bands.

Power
~~~~~

The engine is fed from bumps on a 50 um grid for each net, the ``VSS`` grid offset by half a pitch in both directions, with 16 um pads. Each bump feeds the M9 straps of its net under its pad at three points, which gives 231 points for ``VDD`` and 210 for ``VSS`` in the run record Engine sign-off. Below the mesh, M7 straps at a 10.8 um pitch meet the tiles' M6 supply pins and the engine's own M6 straps, M5 straps at a 5.4 um pitch join them to the M1 and M2 rails, and the memories' M4 pins connect to the M5 straps.

The static IR drop target is 3% of the supply, shared as 1% inside the tile and 2% at the engine.

==========  ==================  ==================  ==================
rail        tile                engine              sum against 3%
==========  ==================  ==================  ==================
``VDD``     0.17%, 1.2 mV       1.10%, 7.7 mV       1.27%
``VSS``     0.16%, 1.2 mV       1.31%, 9.2 mV       1.47%
==========  ==================  ==================  ==================

The figures are those of the release 1.2 run, in the run record STATUS crossing. The sum adds the worst point of each level and so bounds the drop at any tile cell. Both analyses take the bump points as ideal supplies, and the package and the chip's own grid are not included. In the same run the engine drew 129.4 mW in the workload, 114.4 mW of it in the tiles and memories, and the tile drew 5.35 mW.

Tile abutment and pin order
---------------------------

All 16 tiles are one layout in R0 at a pitch of 76.032 um (44 band periods), with straight 8 um channels between them. Each output pin of a tile sits exactly opposite its input on the facing edge. Gradient pins are on M4 on the west and east edges, and activation, partial-sum, drain and scan pins on M5 on the north and south edges. The clock, reset, tile row and ``scan_en`` inputs sit in the middle of the north edge and face no output. The tile's supply pins are M6 straps between the bands, joined from M7. The tile's abstract covers M1 to M5 whole, so nothing of the engine is routed across a tile below M6. On M6 it gives the tile's own shapes as obstructions, cut back to the rows between the bands, and leaves the band rows free; the flow's band check shows the tile's layout clear there.

The pin order file is written from the tile's database. It is a table with one header line and one row for each pin shape, in columns separated by spaces:

=============  ===================================================================================================
column         content
=============  ===================================================================================================
``pin``        port name, one bit
``edge``       ``north``, ``east``, ``south`` or ``west``, or ``strap`` for a supply strap
``layer``      metal layer of the shape
``offset_um``  centre of the shape from the tile's south-west corner: x on the north and south edges, y on the
               west and east edges and for straps
``direction``  ``input`` or ``output``, or ``power`` or ``ground`` for a strap
``opposite``   the pin on the facing edge at the same offset and on the same layer, or ``-``
=============  ===================================================================================================

Rows run along the north, east, south and west edges in turn, each by rising offset, and the straps come last. The file is written only when every output faces an input, which is what abutment across the channels needs.

Test
----

The engine has 11 scan chains, each of which shifts one bit per rising edge from ``scan_in[i]`` to ``scan_out[i]``:

=======  ==========  ===============================================================================
chains   clock       path
=======  ==========  ===============================================================================
0 to 7   clk         two per tile column, each through the column's four tiles from row 0 to row 3
8, 9     clk         the top's compute-domain registers
10       ring_clk    the ring-domain registers
=======  ==========  ===============================================================================

The chain files of the hand-off are traced from the final databases and give each chain's length, whether it inverts, and the tiles it passes. On the databases of the run records Tile sign-off and Engine routing they list 690 and 691 flops in a tile's two chains, the second inverting, and so 2,760 and 2,764 in chains 0 to 7, then 2,649, 2,650 and 109 in chains 8 to 10. That makes 27,504 flops in all, which the project's scan-shift check shifted without a wrong bit (Engine routing).

``scan_en`` is held constant in both hand-off constraint sets, so its changes are timed in neither. The tiles need it about 500 ps ahead of their clock edge. The flow repairs its hold at the functional clock and leaves its setup to the shift period, so a change of ``scan_en`` must come at least one shift period (10 ns) before the clock edge that depends on it. The engine's timing views carry only its hold arcs.

Memories
--------

The four 256 x 64 operand buffers and the two 256 x 128 banks are the kit's fakeram macros. Their timing views exist at the typical corner only and serve every corner, so the constraints give them twice the derate of the logic (0.90 early, 1.10 late). They have no layout. The engine's stream holds them as empty cells, and sign-off traced their nets to their LEF pins only. Because their views state no power, power and IR drop count them at 2 mW for each 256 x 64 and 3.5 mW for each 256 x 128 macro, the budget of the Hornblende-BGE implementation plan, Budgets.

Known limits
------------

=========================  ======================================================================  =====================
item                       figure                                                                  source
=========================  ======================================================================  =====================
engine hold at FF          the release 1.2 engine reads +4.7 ps in flat timing across the tiles,   STATUS crossing
                           as through the views, at a bank-update write into a memory
engine setup at SS         the release 1.2 engine keeps +5.6 ps (flat timing), on a bank-update    STATUS crossing
                           adder path inside the top
tile views against flat    within 5.5 ps at SS, TT and FF in both modes on the release 1.2         STATUS crossing
                           engine, the views on the safe side at the worst pin
hand-off SDC on a black    the budgets name internal register pins, so a timer that reads the      hand-off model check
box                        engine as a black box must move them by the insertion (about 330 ps
                           at TT)
shift-mode timing          1,024 scan inputs after weight-buffer flops are unconstrained in        hand-off read-back
                           OpenSTA, which drops the clock arc of their clock gates with scan_en
                           held at 1; sign-off times them
parasitics                 one RC model serves every corner                                        kit
memories                   typical views only, no layout                                           kit
=========================  ======================================================================  =====================

The hand-off read-back and layout check are steps of ``make handoff``, and their logs are named in the hand-off manifest.
