Hornblende-BGE implementation plan
==================================

Hornblende-BGE is the backward-pass GEMM engine of a training accelerator. In one pass it streams up to 256 rows of upstream gradients ``dY`` (FP8 E5M2) and activations ``X`` (FP8 E4M3) through two 8-row arrays of processing elements (PEs). The data-gradient (DG) array computes ``dX = dY W^T`` against stationary transposed weights and sends ``dX`` out row by row in BF16. The weight-gradient (WG) array computes the outer-product sum ``dW = dY^T X`` in FP32 and adds it into a block of an on-chip weight-gradient bank, from which closed results are read back. The engine is hardened in ASAP7 at 800 MHz (1.25 ns at SS, 0.63 V, 100 C). The chip carries 96 engines.

The ports, beat formats and ring registers are defined in the Hornblende-BGE interface.

Structure
---------

The engine ``bge_engine`` contains 4 x ``TILE_COLUMNS`` instances of the hardened tile ``bge_tile`` and the top logic. ``TILE_COLUMNS`` is a parameter of the package ``bge_pkg``, planned 4 and accepted 3; the array has 8 PE rows and ``PE_COLUMNS`` = 2 x ``TILE_COLUMNS`` PE columns. The value in force and the cell counts that chose it are in the run records.

A tile holds a 2 x 2 group of PE positions. Each position has one DG PE and one WG PE, which share the gradient register. Tile (i, k) holds PE rows 2i and 2i+1 and PE columns 2k and 2k+1. All tiles are one layout. A tile learns its row i from the static input ``tile_row``, which the top ties to a constant.

===================  =====  =========================================================================================
unit                 level  contents
===================  =====  =========================================================================================
``fp8_multiplier``   tile   E5M2 x E4M3, exact product in FP32 encoding, combinational
``fp32_adder``       both   two register stages, round to nearest even, subnormal results flushed to zero
``dgrad_pe``         tile   weight and shadow weight registers, product register, adder, clock gates
``wgrad_pe``         tile   product register, adder in a two-cycle loop, total register, drain registers, clock gates
``bge_tile``         tile   four PE positions, gradient and activation lane registers, reset register
``pass_sequencer``   top    stream parser, buffer ping-pong, launch rules, weight injection, lane tags
``operand_buffers``  top    four ``sram_256x64`` and two sets of weight flops
``gradient_skew``    top    row r of the gradient delayed 2r cycles, activation column c delayed c cycles
``dgrad_output``     top    BF16 rounding per column, deskew, output register, valid, last and more tags
``drain_collector``  top    drain capture, staging for 8 values per column, word assembly
``bank_update``      top    two ``sram_256x128``, four ``fp32_adder``, written flags, read-modify-write, swap
``readback``         top    bank reads behind a skid buffer on ``wg_valid``/``wg_ready``
``ring_node``        top    ring registers on ``ring_clk``, status handshake, control handshake
===================  =====  =========================================================================================

Kit cells and macros are used only through wrappers: ``sram_256x64`` and ``sram_256x128`` (fakeram macros), ``clock_gate`` (an ICG cell whose test enable is ``scan_en``) and ``synchronizer`` (two flops).

Arithmetic
----------

E5M2 has 1 sign bit, 5 exponent bits with bias 15 and 2 fraction bits. Exponent 0 encodes subnormals (0.f x 2^-14), and exponent 31 encodes infinity (fraction 0) and NaN (fraction not 0). E4M3 is the OCP FN variant: 1 sign bit, 4 exponent bits with bias 7 and 3 fraction bits, subnormals at exponent 0 (0.f x 2^-6), no infinities, and NaN only at S.1111.111. Its largest value is 448.

A product ``dY x X`` or ``dY x WT`` is exact in FP32. Every finite nonzero product lies between 2^-25 and about 2.6e7, so it is a normal FP32 number. A zero product has the XOR of the signs. Infinity times a nonzero finite value is an infinity with the XOR sign. A NaN operand, or infinity times zero, gives the canonical NaN 0x7FC00000.

Every FP32 addition in the engine is done by ``fp32_adder`` with these rules:

* Round to nearest, ties to even.
* Subnormal inputs are taken as zero of the same sign.
* A result whose magnitude after rounding, with an unbounded exponent, is below 2^-126 is flushed to zero with the sign of the exact sum.
* An exact zero sum of operands with opposite signs is +0, and (-0) + (-0) is -0.
* Overflow gives infinity with the sign of the sum. Infinities of opposite signs give NaN.
* A NaN input gives 0x7FC00000, which is the only NaN the engine produces. The addition is commutative bit for bit.

Since no product is subnormal and every sum is flushed, no subnormal value ever reaches an adder from the ports. The flush is still built and is tested at unit level.

Data gradients leave in BF16: the upper 16 bits of the FP32 sum rounded to nearest even on bit 16, so an overflow becomes infinity through the carry. A NaN leaves as 0x7FC0.

Order of additions
~~~~~~~~~~~~~~~~~~

The results are bit-exact only with this order, which the reference model follows.

* ``dX[b][c]``: ``s = +0``, then ``s = s + dY[b][r] x WT[r][c]`` for r = 0 to 7, then BF16 rounding.
* ``dW[r][c]`` of one pass with rows 0 to n-1: two partial sums, one per slot. Each slot starts with ``+0 + p`` for its first row and adds its later rows in order, where ``p_b = dY[b][r] x X[b][c]``. Slot A holds the rows of the same parity as the last row n-1, slot B the others. The merged sum is ``B + A``, where B is +0 when n is 1.
* Bank: ``word = old + dW``, where ``old`` is +0 for a block that is not written.

Array schedule
--------------

Time is counted in array slots. A row that is read from its buffer in cycle R + b (b = 0 to n-1) occupies slot T0 + b with T0 = R + 3. The gradient register of PE (r, c) holds row b of the pass in cycle T0 + b + 2r + c. Gradients move east one PE column per cycle. Activations, weights, partial sums and drain data move south two cycles per PE. A tile is crossed in exactly 2 cycles west to east and 4 cycles north to south, and every tile output comes straight from a register.

Lane tags
~~~~~~~~~

The gradient lane carries, with each byte, the tag ``{swap, last, first, wg, dg, valid}`` (bit 5 to bit 0). ``first`` and ``last`` mark rows 0 and n-1, ``dg`` and ``wg`` copy the descriptor, and ``swap`` marks row 0 of a pass that loaded weights. The activation lane carries ``{row[2:0], weight, valid}``: a valid item is either an activation (``weight`` = 0) or the weight ``WT[row][c]``. The drain lane carries a valid bit with each FP32 value. No control signal is broadcast across the array. Every control path between PEs is a register-to-register path timed in one cycle.

DG PE
~~~~~

With T the cycle in which the gradient register of PE (r, c) holds row b:

=====  =============================================================================
cycle  DG PE (r, c)
=====  =============================================================================
T      gradient register holds ``dY[b][r]``; the active weight is ``WT[r][c]``
T+1    product register holds ``dY[b][r] x WT[r][c]``
T+2    adder stage 1, from the product register and the partial sum from PE (r-1, c)
T+3    adder stage 2 holds the partial sum, which is the input of PE (r+1, c)
=====  =============================================================================

The top drives the partial-sum input of PE row 0 with +0. The bottom tiles' stage-2 registers hold ``dX[b][c]`` (before rounding) in cycle R + 20 + c + b.

The shadow weight register of PE (r, c) loads every activation-lane item with ``weight`` = 1 and ``row`` = r that passes its first activation register. A row with ``swap`` multiplies with the shadow weight, and the shadow weight becomes the active weight from then on.

WG PE
~~~~~

The WG PE multiplies the gradient register by the activation register that holds ``X[b][c]`` in the same cycle T. The product enters adder stage 1 in T+1, and the stage-2 output returns to stage 1 two cycles later, so the even and odd rows of a pass accumulate in the two pipeline slots. The first two rows of a pass (``first``, and the row after it) are added to +0 chosen in place of the loop value, so nothing is carried over from the previous pass or from reset.

With L the cycle in which the gradient register holds the last row n-1:

=====  =============================================================================================
cycle  WG PE (r, c)
=====  =============================================================================================
L+2    stage 2 holds the final sum of slot B (row n-2), which the total register takes; +0 for n = 1
L+3    stage 2 holds the final sum of slot A (row n-1); stage 1 adds the total register to it
L+5    stage 2 holds the merged sum ``dW[r][c]``
L+6    the upper drain register holds ``dW[r][c]``
=====  =============================================================================================

The merge uses stage 1 in L+3 and stage 2 in L+4, while row 0 of a following pass uses stage 1 no earlier than L+4. That is why the sequencer leaves two idle slots after every pass with ``wg``. The scheme does not depend on the parity of n.

Drain
~~~~~

Each WG PE has two drain registers, upper and lower, which form a chain down the PE column: upper (r), lower (r), upper (r+1), and so on to the top. The merged sum enters the upper register of its PE in L+6. The chain shifts south one register per cycle except in a PE that holds: PE (r, c) holds for 2 x (7 - r) cycles after its own merge, so every PE of the column starts shifting in the same cycle, once PE (7, c) has merged. The chain then delivers one value every two cycles, row 7 first. With E = T0 + n the slot after the last row, the drain output of the bottom tile of column c holds ``dW[r][c]`` in cycle E + 34 + c - 2r. A pass keeps the chain busy for 22 cycles after its merge.

Top schedule
------------

Pass launch
~~~~~~~~~~~

A pass is launched in the cycle R of its first buffer read. Passes launch in the order of the stream, alternately from buffer 0 and buffer 1. Pass Q (n' rows, first slot T0') may launch after pass P (last slot E - 1) only when all of these hold:

1. All beats of Q are in its buffer: R' is at least one cycle after the transfer of Q's last data beat.
2. T0' >= E, and T0' >= E + 2 when P has ``wg`` (two merge slots).
3. When Q loads weights, T0' >= E + 8 and R' is at least 8 cycles after the transfer of Q's last weight beat. The eight weight slots before T0' carry ``WT[k][c]`` with ``row`` = k, k = 0 to 7.
4. When Q has ``wg``, T0' + n' >= Ew + 34, where Ew is E of the latest earlier pass with ``wg``. A short pass is padded with idle slots before its launch, so the drain and bank update of two passes never overlap.
5. When Q has ``wg``, the bank it will accumulate into holds no closed result whose read-back is waiting or running.
6. When Q has ``dg``, ``dg_ready`` was 1 in cycle R' - 1, and no row with ``dg_last`` = 1 and ``dg_more`` = 0 is presented in cycle R' - 1 or R'.

On an idle engine R = A + 1, or W + 8 for a pass that loads weights when that is later, where A is the cycle in which the last data beat is transferred and W the cycle of its last weight beat. ``pass_count`` counts launches.

Operand buffers
~~~~~~~~~~~~~~~

Each buffer has one ``sram_256x64`` for gradient rows and one for activation rows (data beat b at address b), a descriptor register and a set of 8 x ``PE_COLUMNS`` weight flops. The macros are single-port, so a buffer is either written from the operand port or read by its pass, never both. A buffer is free again in the cycle after the last read of its pass.

Skew and deskew
~~~~~~~~~~~~~~~

The buffer macros deliver row b in cycle R + 1 + b. A first register stage (stage 0) holds it in R + 2 + b. Gradient row r then passes 2r more registers and activation column c passes c more, so the tile inputs hold slot s one cycle before the first lane register of the PE row or column that they feed. Weights enter the activation lane at stage 0 in place of buffer data.

The DG output rounds column c to BF16 into a register in R + 21 + c + b, delays it by ``PE_COLUMNS`` - 1 - c registers, and presents row b on ``dg_data`` in cycle R + 20 + ``PE_COLUMNS`` + b (R + 28 + b for 8 columns). ``dg_valid``, ``dg_last`` and ``dg_more`` come from a tag pipeline that runs beside the array.

Drain collector and bank update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The collector registers each column's drain output and keeps up to 8 values per column, because the drain delivers two words every two cycles and the bank takes one word every two cycles. The bank update visits the 16 words of the block in the order (r, h) = (7, 0), (6, 0) ... (0, 0), (7, 1) ... (0, 1), where word w = 2r + h. Word i of that order is read in cycle U + 2i and written in cycle U + 2i + 5, with U = E + 25: the read data is registered, passes the two adder stages with the staged values, and is registered again before the write. Reads fall on even and writes on odd cycles after U, so the single port is never asked twice. The last write is in E + 60. A block whose written flag is clear reads as +0, and its flag is set by the update.

Bank roles and read-back
~~~~~~~~~~~~~~~~~~~~~~~~

Bank 0 accumulates after a compute reset. A pass with ``wg`` takes the accumulating bank at its launch, and a closing pass hands the role to the other bank for every pass launched after it. Rule 5 of the pass launch keeps a pass with ``wg`` waiting until that bank's own read-back has ended, so a bank accumulates only while all its written flags are clear or set by the current job. The two banks are separate macros, so the last writes of a closing pass and the first reads of the next pass's update may overlap in time.

When the update of a closing pass has written its last word and no read-back is running, the read-back of the closed bank starts in the next cycle (E + 61 at the earliest). A read-back ends in the cycle after its last bank read, though up to three of its words may still wait in the skid buffer for ``wg_ready``; a pass with ``wg`` that waits for it then launches, and a read-back that waits for it makes its first read, in the next cycle. The read-back reads one word per cycle while the skid buffer has room, and the first word is on ``wg_data`` two cycles after its read (E + 63 at the earliest). Each block's flag is cleared as it is read. A 256-row pass with weight load and close on an idle engine therefore shows its first read-back word 323 cycles after the transfer of its last data beat.

Clocks and resets
-----------------

=======  ============  ==================  =======================
clock    port          period              relation
=======  ============  ==================  =======================
compute  ``clk``       1.25 ns (shift 10)
ring     ``ring_clk``  10 ns               asynchronous to ``clk``
=======  ============  ==================  =======================

Uncertainty is 40 ps for setup and 10 ps for hold on both clocks in both modes. The modes are ``func`` and ``shift``; in ``shift``, ``scan_en`` is 1 and both clocks run at 100 MHz.

``rst_n`` and ``ring_rst_n`` each pass a two-flop synchronizer of their own clock. All registers reset synchronously, since ASAP7 has no scan flop with an asynchronous reset, and every clock-gate enable is forced on during reset so that gated registers see it. The top's synchronized compute reset reaches each tile through one register placed beside the tile and one more inside it, so the tiles leave reset two cycles after the top, before any slot can reach them. The ring and the compute domain exchange only the ``STATUS`` snapshot (a four-phase handshake whose data changes only while request and acknowledge are both 0, and so is held while the ring side may copy it, in reset too) and the ``CONTROL`` clear (a four-phase handshake). A reset of one domain leaves the other running; the interface lists what each side shows.

Crossings between ``clk`` and ``ring_clk``, and the reset pins, are bounded by ``set_max_delay`` of one compute period with the hold check removed. Pass-start and mode controls change during a job and reach every PE, so they travel as lane tags and are timed single-cycle. No path inside one clock is false or multicycle.

Floorplan
---------

The tile is square, starts at 58% utilization and routes on M1 to M6. Gradient pins sit on the west and east edges on M4 at the height of their PE row. Activation, partial-sum and drain pins sit on the north and south edges on M5 above and below their PE column. Each output pin is exactly opposite its input, so abutted tiles connect straight across the channel. One third of the M6 tracks over the tile are kept free in horizontal bands at fixed heights, for the chip's gradient-reduction buses. The power grid uses M1 and M2 rails, M5 straps and M6 straps outside the bands, with the supply pins on M6.

The engine is square and routes on M1 to M7, with M8 and M9 for power. The tiles sit in the north-east in a 4 x ``TILE_COLUMNS`` grid, all in R0, with 8 um channels. A west column holds the two activation macros above the two gradient macros with their pins facing east. The two bank macros sit in the south-west corner with their pins facing the bank adders. The strip between the west column and the array holds the operand input, the sequencer and the gradient skew registers. A north strip carries the activation skew registers and the ring node, and a south strip carries the DG output, the drain collector, the bank adders and the read-back logic. The M6 bands stay free across the full width of the engine. M7 straps meet the tiles' M6 supply pins, and M8 and M9 form the mesh fed from the bump positions.

Clock distribution
~~~~~~~~~~~~~~~~~~

The engine clock enters at the north edge. Each tile builds its own tree from its clock pin. The engine tree drives the tile clock pins early enough that the tile flops are clocked together with the top registers: the top registers and macro clock pins are balanced to the arrival at the tile flops, using the tile's modelled insertion delay, not to the tile clock pins. Port budgets count from the mean clock arrival at the top's registers.

Budgets
-------

====================  ================================================================================================================================================================================================================================================================================
item                  derivation
====================  ================================================================================================================================================================================================================================================================================
first data gradient   R to R + 20 + ``PE_COLUMNS``: 3 to PE (0, 0), ``PE_COLUMNS`` - 1 across, 3 in the top PE, 14 down, 1 to round and present. 28 cycles for 8 columns; limit 30
256-row pass          A to A + 323: 1 to the first read, 3 to slot T0, 256 rows, 60 to the last bank write, 3 to the first read-back word. Limit 340
sustained input       256 rows every 258 slots with reused weights (two merge slots), 0.992 rows per cycle; each buffer is refilled in 257 cycles between its last read and its next first read, which leaves 3 cycles; limit 0.99
tile clock latency    pin to flop at most 350 ps, skew within the tile 80 ps
engine clock latency  root to any flop at most 595 ps, skew across the engine 100 ps, tile clock pins within 20 ps at FF, where the tiles' input hold window binds (at SS and TT the window is longer than the pins' spread by the tiles' slower output paths, and flat hold at every tile input is the measure); root to tile pin at most 595 ps less the tiles' pin-to-flop latency measured in the engine at the same corner (211 ps at SS, so 384 ps), since the tree clocks the tile flops with the top registers and the tile pins follow from that
tile ports            outputs leave by 16% of the period (output delay 1050 ps); inputs may use 84% (input delay 200 ps), because the partial-sum input feeds adder stage 1 directly; input hold window 50 ps for 20 ps of tile pin skew and 5% derate on the unshared branches of two neighbors at FF
engine ports          operand 500 ps, data-gradient output 560 ps, read-back 625 ps, ring 4 ns on ``ring_clk``, scan 40% of the 10 ns shift period
static IR drop        3% of the supply, shared as 1% inside the tile and 2% at the engine, with 2 mW per 256x64 and 3.5 mW per 256x128 macro
SLVT                  at most 28% of cells in the tile and at the top
hold buffers          under 8% of cell area
====================  ================================================================================================================================================================================================================================================================================

Verification
------------

The reference model (``model/``) is bit-exact and follows the order of additions above. It writes the test cases in ``tests/cases/`` with the expected outputs and, for an idle engine, the cycle of each port event. The engine testbench is self-checking, tests every tile where it stands, and prints ``FIGURE pass_cycles``, ``FIGURE first_dgrad_cycles`` and ``FIGURE rows_per_cycle``. Its runs cover the sustained workload, back-to-back 256-row WG passes, short WG passes after a long one, bank reuse across closes, special values, DG-only and WG-only passes, ``dg_ready`` held low at launch and dropped inside a pass, read-back back-pressure with a close waiting, each reset alone in mid-traffic followed by an access on every port in the first cycle after it, and ring access across the crossing. The adder's flush is tested at unit level. An assertion in the ring node fails any simulation in which the ``STATUS`` data changes after an edge at which its request or acknowledge was up.

RTL freeze
----------

The RTL is frozen as of commit f4a9dc7, whose ``STATUS`` source keeps its data still while the ring side may copy it. ``rtl/`` is the golden source, and the frozen scripts stay as they are so that ``make`` rebuilds the frozen database. A later change to the design's function is made in ``rtl/`` with its reason in the commit, the layout takes it as a scripted ECO on the routed database or in a new run of the flow, and the sign-off equivalence check compares the result with ``rtl/``. The hand-off carries the RTL beside the netlist, so the netlist never differs from its RTL source. The die outlines at the specified utilization are 68.032 um square for the tile and 352.89 um square for the engine.

