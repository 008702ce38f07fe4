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

Regions of the register tree, root trims and the tile pin spread
----------------------------------------------------------------

On the earlier release run's routed engine the read-back entry registers were launched by leaves of the west region (``clock_west_0``) that clocked them about 79 ps before the south leaves that capture them at FF: the regions had been balanced at SS on estimated wires. The stage now also slows, threshold voltage only and each change kept under the same rule (the shortfall falls, setup stays met, no hold miss gets worse):

- the delay trims at the root ahead of both tile branches, together;
- the buffers above the earliest tile clock pin that the latest pin does not share, one at a time from the pin upwards, while the 16 pins stand more than 19 ps apart at FF (late arrivals, the specification's 20 ps less 1 ps for the difference of extraction);
- each region of the register tree below its trunk, level by level, then the trunk's stages from the last to the first;
- the launching cells of each path still short, and drivers over the slew limit back to LVT.

It lists the hold misses left. In the release run at commit 4eb9779 (build/bge_engine/reports/eco.txt, excerpt):

.. code-block:: text

   routed: slow setup -9.7 hold -7.6, typical setup 195.2 hold -16.5, fast setup 281.4 hold -22.6, 1 slew misses
   tile clock stage clock_tile_1: 2 to RVT, shortfall 1516.7 to 1154.3 ps, worst setup -9.7 ps, hold -22.6 ps
   tile clock pins at FF: 21.7 ps apart
   tile clock pins: clock_trim_20 to RVT, spread 21.7 to 19.3 ps, worst setup -9.7 ps, hold -22.6 ps
   tile clock pins: clock_trim_13 to RVT, spread 19.3 to 17.4 ps, worst setup -9.7 ps, hold -22.6 ps
   region west_0, level 0: 1 to RVT, shortfall 660.9 to 596.4 ps, worst setup -3.5 ps, hold -20.5 ps
   region west_0, level 1: 2 to RVT, shortfall 596.4 to 499.0 ps, worst setup 6.0 ps, hold -17.5 ps
   region west_0, level 2: 27 to RVT, shortfall 499.0 to 395.9 ps, worst setup 16.0 ps, hold -13.5 ps
   region west_0, level 4: 1 to RVT, shortfall 395.9 to 382.2 ps, worst setup 22.9 ps, hold -10.4 ps
   after: slow setup 22.9 hold 25.2, typical setup 201.9 hold 3.9, fast setup 285.6 hold -10.4, 0 slew misses
   15 hold misses left (at most 50 listed):
     -10.4 ps bank.reader.entry_data[0][337]$_SDFFE_PN0N_/SI, from skew.grad_tag_chain[14][3]$_SDFF_PN0_/QN
     -5.2 ps dgrad.column[3].stage[0][5]$_SDFF_PP0_/D, from row[3].column[1].tile/psum_south_data[53]
     -4.4 ps buffers.buffer[1].gradient_macro.macro/wd_in[43], from op_data[43]

Slowing the west region's launching leaves also took setup at SS from -9.7 to +22.9 ps. The tile clock pins closed at FF (17.4 ps apart against 20 ps). Hold at FF stayed at -10.4 ps on the stage's timing and -11.6 ps in sign-off, on 16 endpoints: the scan input of one read-back entry register, tile outputs of row 3 into the data-gradient registers and one operand input into a buffer macro. Each needs delay in its data path, which a threshold-voltage swap no longer gives with setup met; hold buffers need a detailed route on the routed database, which did not fit in a run (above).

Hold buffers on the routed database
-----------------------------------

The misses that the threshold-voltage repair leaves need delay in their data paths. A stage of its own (``flow/bge_engine/hold.tcl``, ``make engine-hold``, database ``6_hold.odb``) now puts hold buffers on the routed engine and routes their nets, at eight threads.

Why the earlier route swept the whole engine. A trial on this machine's routed tile (outside the flow, four threads) put 14 delay cells in front of flop data pins, legalised them with every other cell locked, removed the wires of the 28 nets at them and ran the detailed router with every net's guides kept:

==========================================================  ===============  ===============  ==========
route                                                       after pass 0     after pass 1     time
==========================================================  ===============  ===============  ==========
every net keeps its non-default rule                        158 markers      135 markers      stopped
nets that are not routed again lose their non-default rule  19 markers       0 markers        15 min
==========================================================  ===============  ===============  ==========

Every marker of the first route was a Metal Spacing marker on M1 or M2 between a clock net that carries the tree's non-default rule and a supply rail: the router held the old pin stubs of those nets to the rule's wider spacing, which the first route had not asked of them, and did not clear them pass after pass. Sign-off's routing check holds such nets to the LEF's spacing. The stage therefore takes the rule off the nets that it does not route again; it still catches a stop on DRT-1231, removes the wires of that pin's net as well and routes again (three attempts at most), which this run did not need.

The stage reads the same extracted parasitics as the threshold-voltage repair (it changed no wire), repairs hold at SS, TT and FF to a margin of 6 ps with buffers and delay cells only, legalises the new cells with every other cell locked, removes the wires of the nets at them and routes. The repair stage before it now reads the parasitics before the SDC as well as after, since the port budgets count from the registers' clock arrivals when the SDC is read: without them it had read the operand input into the buffer macro at -4.4 ps where sign-off read -11.6 ps; with them it reads -8.3 ps.

On this machine's clean build of commit 3af1c22 (build/bge_engine/reports/hold.txt, excerpt):

.. code-block:: text

   before: slow setup 22.9 hold 16.7, typical setup 212.9 hold 3.9, fast setup 297.9 hold -10.4, 0 slew misses
   15 hold misses (at most 50 listed):
     -10.4 ps bank.reader.entry_data[0][337]$_SDFFE_PN0N_/SI, from skew.grad_tag_chain[14][3]$_SDFF_PN0_/QN
     -9.0 ps buffers.buffer[1].gradient_macro.macro/wd_in[43], from op_data[43]
     -5.2 ps dgrad.column[3].stage[0][5]$_SDFF_PP0_/D, from row[3].column[1].tile/psum_south_data[53]
   52 cells added, 0 resized or moved, 104 nets routed again
   repaired, new nets unextracted: slow setup 22.9 hold 20.1, typical setup 212.9 hold 11.9, fast setup 297.9 hold 6.0, 0 slew misses
   36 nets not routed again lose their non-default rule
   detailed routing violations left: 0

The 52 cells are all HB4xp67 (RVT). The detailed route found pin access in 2 minutes and left 75 markers after its first pass (19 minutes), 7 after the second (18 minutes), 1 after the third and none after the fourth: 38 minutes in all. Sign-off's timing of the result (the run at commit 3af1c22, stopped after its slack check, which failed only on the pending row that no longer had a miss under it): hold +20.1 ps at SS, +11.9 ps at TT and +5.5 ps at FF in both modes; the worst hold path at FF in func mode now runs between two data-gradient registers (``dgrad.column[5].stage[0][44]`` to ``[31]``). The full sign-off of the next commit is in Release 1.0.
