Hornblende-BGE interface
========================

The engine ``bge_engine`` has three compute-clock interfaces (operand input, data-gradient output and weight-gradient read-back), a register ring on its own clock, and scan. This page defines what is seen at each port and in each ring register, fully enough to verify from. Cycle numbers count rising edges of ``clk`` unless ``ring_clk`` is named. Number formats, the array schedule and the derivations are in the Hornblende-BGE implementation plan.

Ports
-----

``PE_COLUMNS`` is 2 x ``TILE_COLUMNS`` (the package parameter, see the plan). ``SCAN_CHAINS`` is ``PE_COLUMNS`` + 3.

======================  ===  ===========  ============================================  =====================================================
port                    dir  width        clock                                         use
======================  ===  ===========  ============================================  =====================================================
``clk``                 in   1            compute clock, 800 MHz
``rst_n``               in   1            async                                         compute-domain reset, active low
``ring_clk``            in   1            ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``          in   1            async                                         ring-domain reset, active low
``op_valid``            in   1            clk                                           operand beat offered
``op_ready``            out  1            clk                                           operand beat accepted when both are 1
``op_data``             in   128          clk                                           operand beat
``dg_valid``            out  1            clk                                           data-gradient row presented
``dg_ready``            in   1            clk                                           consumer takes the row
``dg_data``             out  128          clk                                           data-gradient row, BF16
``dg_last``             out  1            clk                                           last row of a pass
``dg_more``             out  1            clk                                           with ``dg_last``: another DG pass is already launched
``wg_valid``            out  1            clk                                           read-back word offered
``wg_ready``            in   1            clk                                           consumer takes the word
``wg_data``             out  128          clk                                           read-back word, four FP32 values
``wg_last``             out  1            clk                                           last word of a read-back
``ring_in_valid``       in   1            ring_clk                                      ring packet arriving
``ring_in_data``        in   48           ring_clk                                      ring packet
``ring_out_valid``      out  1            ring_clk                                      ring packet leaving
``ring_out_data``       out  48           ring_clk                                      ring packet
``scan_en``             in   1            scan shift enable, 0 in functional mode
``scan_in``             in   SCAN_CHAINS  scan chain inputs
``scan_out``            out  SCAN_CHAINS  scan chain outputs
======================  ===  ===========  ============================================  =====================================================

Every output is driven straight from a register. Inputs are sampled at the rising edge of their clock. While ``dg_valid`` is 0, ``dg_data``, ``dg_last`` and ``dg_more`` are 0; while ``wg_valid`` is 0, ``wg_data`` and ``wg_last`` are 0; while ``ring_out_valid`` is 0, ``ring_out_data`` is 0.

Operand input
-------------

A beat is transferred in each cycle in which ``op_valid`` and ``op_ready`` are both 1. ``op_ready`` never depends on ``op_valid``. ``op_valid`` may be 1 while ``op_ready`` is 0, and the source may change ``op_data`` or drop ``op_valid`` at any time before the transfer.

The beats form passes. A pass is one descriptor beat, then four weight beats if the descriptor sets ``load_weights``, then ``rows`` data beats. There is no gap rule between beats or passes.

Descriptor beat:

======  ==================  =============================================================
bits    field               meaning
======  ==================  =============================================================
7:0     ``rows_minus_one``  the pass has ``rows_minus_one`` + 1 data beats (1 to 256)
8       ``load_weights``    four weight beats follow, and the pass uses the new weights
9       ``dg``              the pass computes data gradients
10      ``wg``              the pass accumulates weight gradients
14:11   ``block``           weight-gradient block, 0 to 15 (used only with ``wg``)
15      ``close``           the pass closes the accumulating bank (used only with ``wg``)
127:16  reserved            ignored
======  ==================  =============================================================

A pass with neither ``dg`` nor ``wg`` is accepted and read out of its buffer like any other, and produces nothing.

Weight beat k (k = 0 to 3) holds two rows of the transposed weight block ``WT`` (8 rows by ``PE_COLUMNS`` columns, E4M3): bits 63:0 hold row 2k and bits 127:64 hold row 2k+1. Within a row, element ``WT[r][c]`` is byte c (bits 8c+7:8c of the half). Bytes above ``PE_COLUMNS`` are ignored. ``WT[r][c]`` is the weight of data-gradient PE (r, c). A pass without ``load_weights`` uses the weights of the latest pass that loaded them, or +0 everywhere when no pass has loaded weights since the compute reset.

Data beat b (b = 0 to ``rows`` - 1) holds gradient row ``dY[b]`` and activation row ``X[b]``:

======  ========================================================================================================
bits    content
======  ========================================================================================================
63:0    ``dY[b][r]`` for r = 0 to 7, E5M2, byte r
127:64  ``X[b][c]`` for c = 0 to 7, E4M3, byte c of the upper half; bytes at or above ``PE_COLUMNS`` are ignored
======  ========================================================================================================

The engine holds two pass buffers. ``op_ready`` is 1 while the buffer being filled is free, and falls after the last data beat of a pass when the other buffer is still in use. A buffer becomes free in the cycle after the last read of its pass, and ``op_ready`` returns in that cycle. After the compute reset ends, ``op_ready`` is 1 within three cycles of ``rst_n`` being sampled high.

Data-gradient output
--------------------

For every pass with ``dg`` the engine presents ``rows`` rows on ``dg_data``, one per cycle with no gaps, in row order. Row b holds ``dX[b][c]`` for c = 0 to ``PE_COLUMNS`` - 1 as BF16 in bits 16c+15:16c; the upper bits are 0 when ``PE_COLUMNS`` is below 8. The last row of the pass has ``dg_last`` = 1. On that row ``dg_more`` is 1 when another pass with ``dg`` was launched in an earlier cycle, and 0 otherwise. ``dg_more`` is 0 on every other row.

The array cannot stall, so the output does not wait for ``dg_ready``. The consumer must follow these rules:

* ``dg_ready`` must not depend on ``dg_valid``.
* A pass with ``dg`` is launched only in a cycle after one in which ``dg_ready`` was 1. Once ``dg_ready`` is 1, the consumer must keep it at 1 until it takes a row with ``dg_last`` = 1 and ``dg_more`` = 0.
* After taking that row, the consumer may drop ``dg_ready``. No pass with ``dg`` is launched in the cycle in which that row is presented, nor in the cycle after it, so no row of a later pass can reach a consumer that has dropped ``dg_ready`` without warning.

A row presented while ``dg_ready`` is 0 is lost, and the sticky ``dg_overrun`` flag in ``STATUS`` is set. Later rows are presented as scheduled. The first row of a pass appears ``16 + PE_COLUMNS + 4`` cycles after the first buffer read of the pass (28 for 8 columns). The first buffer read is 1 cycle after the transfer of the last data beat when nothing else holds the pass back (see the plan, Pass launch).

Weight-gradient read-back
-------------------------

The engine keeps two weight-gradient banks. Each bank holds 16 blocks of 16 words; a word is four FP32 values. One bank accumulates while the other is read back.

A pass with ``wg`` adds its 8 x ``PE_COLUMNS`` weight gradients ``dW[r][c]`` (the sum over its rows of ``dY[b][r]`` x ``X[b][c]``) into block ``block`` of the accumulating bank. Word w = 2r + h of a block holds ``dW[r][4h+j]`` in bits 32j+31:32j for j = 0 to 3; lanes for columns at or above ``PE_COLUMNS`` hold +0. A block that has not been written since it was last read back, or since the compute reset, counts as +0.

A pass with ``close`` ends the accumulating bank: passes with ``wg`` launched after it accumulate into the other bank, and wait until that bank's read-back has ended. The read-back of the closed bank starts once the closing pass's update has been written and no other read-back is running. The read-back sends every written block of that bank in ascending block order, 16 words each in ascending word order, on ``wg_data`` with ``wg_valid`` = 1, and sets ``wg_last`` on the final word. Software must finish every open block of the bank before it sets ``close``; a block that was written and not closed by its owner is read back with the others. Reading a block back clears it.

``wg_valid`` and ``wg_ready`` form an ordinary valid/ready handshake: a word is taken in a cycle in which both are 1, and ``wg_data`` and ``wg_last`` stay unchanged while ``wg_valid`` is 1 and ``wg_ready`` is 0. ``wg_ready`` may do anything, and the engine does not lose or repeat a word.

Resources that requests share
-----------------------------

======================================================  ===============================================================================================================================================================================
case                                                    outcome
======================================================  ===============================================================================================================================================================================
the same block in consecutive passes                    each pass adds to the sum left by the previous one, in pass order
a close while the read-back of the other bank runs      the close pass runs and writes its update; its read-back waits for the running read-back to end; a later pass with ``wg`` is not launched until the running read-back has ended
two closes with ``wg_ready`` held at 0                  the second close waits as above, and the passes behind it with ``wg`` wait for it
``dg_ready`` dropped inside a pass                      rows presented while it is 0 are lost, the rest are presented on time, ``dg_overrun`` is set
``dg_ready`` at 0 when a pass with ``dg`` could launch  the pass and every pass behind it wait
ring writes during a pass                               no effect on the pass; a ``CONTROL`` clear that meets a new overrun in the same cycle leaves the flag set
a ring read of ``STATUS`` during a pass                 returns a snapshot at most 8 ``ring_clk`` cycles old
======================================================  ===============================================================================================================================================================================

Register ring
-------------

The ring joins the engines of the chip in a daisy chain on ``ring_clk``. Each engine's ring node registers every packet once, so a packet leaves one ``ring_clk`` cycle after it arrives. A packet is transferred in each cycle with ``ring_in_valid`` = 1; there is no back-pressure.

Packet:

=====  ============  ============================================
bits   field         meaning
=====  ============  ============================================
31:0   ``data``      write data, or read data in a response
35:32  ``address``   register address
42:36  ``hop``       nodes still to pass before the addressed one
43     ``write``     1 for a write, 0 for a read
44     ``response``  0 for a request, 1 for a response
47:45  reserved      forwarded unchanged
=====  ============  ============================================

A node handles each arriving packet as follows:

* A response is forwarded unchanged.
* A request with ``hop`` other than 0 is forwarded with ``hop`` reduced by 1.
* A request with ``hop`` = 0 is addressed to this node. The node performs the access and forwards the packet as a response with ``hop`` = 0: a read returns the register value in ``data``, a write returns the data written.

Registers:

=======  ===========  ==================================  ==========================================================================================================
address  name         access                              content
=======  ===========  ==================================  ==========================================================================================================
0        ``ID``       read                                0x42474531; writes are ignored
1        ``SCRATCH``  r/w                                 32 bits, 0 after a ring reset
2        ``STATUS``   read                                bit 0 ``dg_overrun``, bit 1 ``compute_reset``, bits 31:16 ``pass_count``, other bits 0; writes are ignored
3        ``CONTROL``  write                               bit 0: writing 1 clears ``dg_overrun``; reads return 0
4-15     none         reads return 0, writes are ignored
=======  ===========  ==================================  ==========================================================================================================

``dg_overrun`` is set when a data-gradient row is lost and cleared by ``CONTROL`` or a compute reset. ``pass_count`` counts passes launched since the compute reset, modulo 65,536. ``STATUS`` is a copy that the ring node refreshes from the compute domain through a handshake; a read returns a copy taken at most 8 ``ring_clk`` cycles earlier. A ``CONTROL`` clear takes effect in the compute domain within 8 ``ring_clk`` cycles of the write.

Resets
------

Each reset pin passes a two-flop synchronizer of its own clock, and all registers behind it reset synchronously. The clock must run while reset is asserted. ``ring_clk`` may stop while ``ring_rst_n`` is high; the compute domain does not depend on it. Either reset must be held low for at least four cycles of its clock.

=========================  =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
reset                      what is seen
=========================  =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================
compute (``rst_n`` low)    ``op_ready``, ``dg_valid`` and ``wg_valid`` are 0 from the second ``clk`` edge after ``rst_n`` is sampled low; every pass in the buffers or the array is dropped; the weight-gradient banks count as +0 everywhere; weights read as +0; ``dg_overrun`` and ``pass_count`` are cleared. The ring keeps running, and ``STATUS`` reads 0x00000002 while the reset lasts (within 8 ``ring_clk`` cycles of its start and end); a ``CONTROL`` clear in flight is either done once or not at all
ring (``ring_rst_n`` low)  from the second ``ring_clk`` edge after ``ring_rst_n`` is sampled low, ``ring_out_valid`` is 0 and arriving packets are dropped; ``SCRATCH`` is cleared. The compute domain keeps running; a ``CONTROL`` clear in flight is either done once or not at all
=========================  =========================================================================================================================================================================================================================================================================================================================================================================================================================================================================================

After a compute reset ends, the first pass may be offered at once: ``op_valid`` may be 1 during the reset, and the beat is taken in the first cycle in which ``op_ready`` is 1. After a ring reset ends, a packet arriving in the first ``ring_clk`` cycle with the synchronized reset released is handled.

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Each chain shifts one bit per rising edge from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to ``PE_COLUMNS`` - 1 run through the tiles: two per tile column, from the tile in row 0 down to the tile in row 3. Chains ``PE_COLUMNS`` and ``PE_COLUMNS`` + 1 run through the top's compute-domain registers and chain ``PE_COLUMNS`` + 2 through the ring-domain registers. The scan flops have an inverting output, so a bit may leave a chain inverted; the chain lengths and inversions are listed with each netlist by the flow.
