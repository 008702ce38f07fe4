Hornblende-BGE design review
============================

The plan was reviewed against the specification by reading alone, in two rounds, and the layout added a third set of findings from its reports. Each finding below was worked through with a concrete case before the plan was changed. The table gives the failing case, its severity, the fix (or the reason for none) and the test or run that covers it. Bench runs are named by their ``+test`` plusarg.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Two 256-row WG passes back to back: the merge of the first and the second row of the next pass both need adder stage 1 in the same cycle, so one dW is corrupted
     - Two idle array slots after every WG pass; both slots start from +0 by a select; a total register holds the other slot's sum for the merge
     - ``back_to_back``
   * - R2
     - high
     - A 256-row WG pass followed by an 8-row one: the second pass's sums enter the drain chain before the first pass's column has left it, and short passes pile up bank-update backlog
     - A WG pass takes at least 34 slots counted from the end of the previous WG pass; short passes are padded before their launch
     - ``short_wg``
   * - R3
     - high
     - A 1-row pass after a 2-row pass merges the new even sum with the old odd sum (4.0 + 2.0 gives 6.0); after reset a gated slot register is never reset and merges X
     - A slot with no product in the pass merges as +0; every clock-gate enable is forced on during reset
     - ``short_wg``, four-state reset simulation
   * - R4
     - high
     - A block closed in bank 0, then bank 1, then bank 0 again starts from the old sum; from all-ones memories every lane reads NaN
     - One written flag per block and bank; a clear block reads as +0; compute reset clears all flags and a read-back clears its own
     - ``bank_reuse``, gate simulation from all ones
   * - R5
     - medium
     - A single-port buffer at 256 rows per 259 slots gives 0.988 rows per cycle
     - First read within 3 cycles of the last write (one on an idle engine), weight injection overlaps the fill, ``op_ready`` returns right after the last read
     - ``workload`` (``rows_per_cycle``)
   * - R6
     - medium
     - A block update that starts after the whole drain writes its last word at about 337 and shows the first read-back word at about 341
     - The update starts on the first complete word, in drain order, and overlaps the drain
     - ``latency`` (``pass_cycles``)
   * - R7
     - medium
     - A DG pass launched while ``dg_ready`` is 0 loses row 0 to a consumer that answers ``dg_valid`` one cycle late; waiting for ``dg_ready`` instead deadlocks
     - A DG pass launches only after a cycle with ``dg_ready`` = 1; the consumer keeps it up to the end of the pass; a drop inside a pass sets a sticky flag
     - ``dg_ready``
   * - R8
     - medium
     - Tile-to-tile hold at FF: unshared clock branches of two neighbours with 5% derate add about 30 ps to the 20 ps pin skew, so a 20 ps window misses by 9 to 30 ps on 700 bits
     - The tile's input hold window is 50 ps
     - flat hold timing at FF
   * - R9
     - low
     - No product is subnormal and every sum is flushed, so the flush can't be reached from the ports
     - None to the design; the adder keeps the flush
     - ``tests/unit`` adder flush test

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - Two DG passes back to back: a consumer that drops ``dg_ready`` right after the first pass's last row loses the second pass, which was launched 25 cycles earlier
     - ``dg_more`` goes out with ``dg_last``; the consumer may drop ``dg_ready`` only after a last row with ``dg_more`` = 0, and no DG pass launches in that row's cycle or the next
     - ``dg_ready``
   * - S2
     - high
     - ``wg_ready`` held at 0: pass A closes bank 0, pass B closes bank 1, and pass C is added to B's closed result in bank 1
     - A WG pass launches only when the bank it will accumulate into holds no closed result waiting for or in read-back
     - ``wg_backpressure``
   * - S3
     - medium
     - The close flag names one block but swaps the whole bank, so an open block's partial sum is stranded in the old bank and later added to another job
     - A close ends the whole bank: every written block is read back in ascending order, and software must finish every open block of the bank before closing it
     - ``bank_reuse``
   * - S4
     - high
     - A WG pass with an odd row count: the final odd sum leaves stage 2 before the even sum is ready, and recirculating it needs stage 1 in the cycle of the next pass's first row
     - The total register takes the second-to-last row's sum in L+2 whatever its parity, and the merge adds it to the last row's sum in L+3
     - ``short_wg``
   * - S5
     - medium
     - The drain delivers two words every two cycles but the bank update takes one, so about seven words have nowhere to wait
     - The collector keeps up to 8 values per column and the update visits words in a fixed order that each word reaches after it is complete
     - ``latency``, ``back_to_back``
   * - S6
     - high
     - One engine tree balanced at the tile clock pins leaves top registers up to 350 ps ahead of the tile flops, which is 350 ps of skew against a 100 ps limit
     - Top registers and macro clock pins are balanced to the arrival at the tile flops; port budgets count from the mean arrival at the top's registers
     - flat timing, clock latency and skew script
   * - S7
     - medium
     - The partial-sum input of a DG PE feeds adder stage 1 with no register between, and stage 1 needs about 0.95 ns with its input buffer, against 0.96 ns left by a 20% input budget and 40 ps of uncertainty
     - The tile budget is 16% of the period for outputs (200 ps) and 84% for inputs; every tile output comes straight from a register and needs about 120 ps
     - tile timing at SS after placement

From the layout
---------------

These came from the reports of the routed engine, not from reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - The tile's timing views read hold at SS a median 34 ps better than flat timing, because ``write_timing_model`` leaves the derates out of the constraints and takes one register's clock insertion for all, so the top can pass through the views and fail flat
     - Each view constraint comes from the slack of the pin's own paths with derates, at the clock-pin slew that the engine tree delivers; the clock-to-output tables carry nominal delays
     - tile models against flat timing
   * - L2
     - medium
     - Root to tile pin at most 245 ps was derived from the tile's 350 ps budget, but the tree clocks the tile flops with the top registers, and the tiles need only about 211 ps at SS, so the pins arrive near 285 ps and miss a budget that protects nothing
     - The tile-pin latency is derived from the tiles' pin-to-flop latency measured at the same corner (595 ps less 211 ps at SS); the 595 ps, 100 ps and 20 ps targets stay
     - clock latency and skew script, flat hold between neighbouring tiles at FF
   * - L3
     - medium
     - The top's scan chains were stitched by location before the tree, so 2,949 of the 3,836 worst hold endpoints were shift hops between leaves, and the hold buffers took 7.4% of the cell area against 8%
     - The chains are stitched again after the tree, leaf by leaf
     - hold buffer area script, scan shift simulation
   * - L4
     - low
     - Abutted memories in the west column: the wire on the read-data pin nearest the shared edge stood within M4 spacing of the neighbour's blockage, and the router left the marker
     - The memories stand a halo apart
     - sign-off routing check
   * - L5
     - medium
     - The 20 ps spread of the tile clock pins was judged at every corner, but it comes from the tiles' 50 ps input hold window, which is an FF figure: after routing the pins spread 34.6 ps at SS and 22.1 ps at TT (17.7 ps at FF), while flat hold at every tile input stood at least 81 ps at FF, 105 ps at TT and 144 ps at SS (own checks on the engine routed from commit cfdadd7)
     - The spread is judged at FF; at SS and TT it is printed, and flat timing judges hold across the tile boundaries at every corner; the 595 ps, 100 ps and 20 ps targets stay
     - clock latency and skew script at FF, flat hold at tile inputs at SS, TT and FF
   * - L6
     - high
     - Once routed, the tile clock branches ran faster than the tree's estimate (tile row 3 clocked at 131 ps at FF against 159 ps at global route) and the south trunk 7 ps slower, so hold from the tile outputs into the data-gradient and drain-collector registers fell by about 37 ps from global route to extraction and missed by 12.1 ps at FF, although those registers were repaired at global route with 15 ps of extra hold uncertainty
     - A repair stage on the routed database inserts hold buffers to 10 ps with the extracted parasitics and routes only the nets it touched; the extraction runs in a session of its own, since the detailed router that follows an extraction in the same session takes the old wires of whole regions as markers
     - sign-off slack at FF, flat timing

