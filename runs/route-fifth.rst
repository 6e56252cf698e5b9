Runs 18 to 25: a tree of equal depth, capture registers and engine edges
=========================================================================

Runs 18 to 22 take the placement of run 17's floorplan further, on the RTL after the freeze (two
context slots per thread, runs 18 to 20), on the RTL with the walker's store register and early
task read (runs 21 to 24), and on that RTL with the fixes of review rows R30 to R32 (run 25). All
ran at four threads. No run reached detailed routing.

Run 18: the tree stage on the new floorplan
-------------------------------------------

Run 18 continues the placement that the CI check built last (flow of commit 5c2e728 on the RTL of
commit 8cb63e2, -0.773 ns and TNS -5.99 ns after the placement repair) with the tree stage of commit
ed88a75, which builds every register branch to the same depth. After the tree and its repair the
worst setup slack was -0.465 ns (TNS -3.52 ns) and hold +0.050 ns, against -0.648 ns and +0.037 ns
for run 17's stock tree.

Global routing with 50 congestion iterations (2 h 12 min) ended with 8,658 edges of overflow and
19.4 m of wire, against 126 edges and 16.9 m for run 17:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          628632        406153           64.61%             2 /  4 / 999
   Metal3         1030988        721838           70.01%            15 /  1 / 2797
   Metal4         1079746        354144           32.80%             1 / 17 / 1564
   Metal5         1410263        683921           48.50%            15 /  1 / 3298

Setup estimated from the global routes was -11.454 ns (TNS -2,129 ns) and hold -0.924 ns before
any repair. The paths behind these figures were not written, because the stage reports them only
after its repair, and the run was stopped in that repair after 10 minutes. The stage now writes
the path report before the repair and bounds the repair to 400 moves.

The overflow sits in two columns. Summed over the report's cells, 2,122 edges lie between x = 500
and 600 um, most at x = 550 to 575 um, and 3,417 between x = 3,400 and 3,600 um, most at x = 3,450
to 3,475 um. These are the west edges of the regions of engine 0 (x = 509 um in this run, since the
slots made the engine larger) and engine 2 (x = 3,402 um, where B2 starts at 3,442 um and the band
narrows to 711 um). In the placement the cells pile up against both edges: 0.72 to 0.81 of the row
area in the outer 40 um, against 0.60 to 0.66 inside, with an empty strip of 40 to 60 um outside.

The nets that cross those edges were counted from the placed DEF (all nets whose pins lie on both
sides of the cut):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Nets across the cut
     - x = 545 um
     - x = 3,380 um
   * - All
     - 3,104
     - 2,681
   * - From the engine's context slot registers
     - 508
     - 512
   * - From the engine's walk registers
     - 225
     - 839
   * - Between logic cells only
     - 1,816
     - 847

Each engine's slot and walk registers reach the context arbiter and the placement unit through
muxes whose first levels stood outside the engine's region, because a cell joined a region only
when it fed that engine alone.

Run 19 and 20: capture registers at their macros
------------------------------------------------

Run 18's worst path after the tree is a read of B3 into its capture register (-0.465 ns), which
four buf_16 carried across 1.7 mm. The capture registers of every macro were spread along the band
(those of B0 from x = 227 to 2,468 um, those of T1 from 1,818 to 4,775 um), drawn by the
broadcast register and the BIST port. Run 19 moved every register fed directly by a macro output to
the front of its pin after global placement (317 registers), and run 20 also removed the buffers
that timing-driven placement had put between a macro and its capture registers (100 buffers, 384
registers). Both built the RTL of run 18.

A first form of run 19 also put a partial placement blockage (50%) on the outer 60 um of the two
region edges. Timing-driven placement then stopped with RSZ-2008 (buffering pin _265668_/Y: wire
step options empty), and the blockages were dropped.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 18
     - Run 19
     - Run 20
   * - Setup after the placement repair
     - -0.773 ns, TNS -5.99
     - -0.773 ns, TNS -6.10
     - -0.389 ns, TNS -1.71
   * - Setup after the tree and its repair
     - -0.465 ns, TNS -3.52
     - -0.439 ns, TNS -3.20
     - -0.355 ns, TNS -1.50
   * - Hold after the tree and its repair
     - +0.050 ns
     - +0.050 ns
     - +0.050 ns

The move of run 20 is in the flow (``flow/global_place.tcl``).

Run 20 reached global routing with 50 congestion iterations (2 h 15 min) and ended with 8,472
edges of overflow (Metal2 1,269, Metal3 2,757, Metal4 1,542, Metal5 2,904) and 19.5 m of wire,
against run 18's 8,658. Setup before the repair at global route read -7.476 ns (TNS -3,177 ns) and
hold -2.045 ns, and the run was stopped in that repair. Its overflow lies in the same two columns
(1,299 and 3,802 horizontal edges in the 200 um bins from x = 400 and 3,400 um). Moving the
capture registers therefore helped timing but not the columns.

Runs 18 and 20 differ from run 17 (126 edges after 50 iterations) in two ways, the RTL with its
larger engines (region 0 starts at x = 509 um instead of 575 um) and the tree stage of equal depth.
Which of the two raised the overflow sixtyfold was not separated.

Runs 21 and 22: engine membership by inputs
-------------------------------------------

Runs 21 and 22 built the RTL with the walker's store register (commit 3e48ead, 91,589 logic
cells). A logic cell whose inputs all come from one engine's flip-flops, and that feeds no other
engine, joined that engine's region (8,487 cells). Run 22 also spread the cells to 55% in each bin
instead of 60%.

In both, timing-driven placement stopped with RSZ-2008 in its first timing-driven iteration, on an
inv_1 that drives 135 pins (run 21) and a nor3_1 that drives 16 (run 22), nets that the
floorplan's buffer removal leaves above the fanout limit of 8. Buffering them before placement
(``repair_design -pre_placement``, 10,654 buffers) did not help, because timing-driven placement
removes the buffers that it finds before it buffers again, and it stopped on the same pins. With the
1,817 nets of more than 8 loads marked dont_touch during global placement, both runs placed. On run
21's placement the nets across x = 545 um fell from 3,104 to 2,369 and across x = 3,380 um from
2,681 to 1,791, and the context slot nets no longer lead either list. Region 0 then starts at
x = 411 um, and the outer 20 um of region 2 still fills to 0.97 of its row area.

The placement repair then failed: -10.37 ns after the electrical repair and -3.719 ns (TNS -6,990
ns) after the timing repair in run 21, -3.010 ns (TNS -6,800 ns) in run 22, against -0.389 ns in
run 20. The worst path, in engine 1's walk, crosses more than 60 sg13g2_buf_2 cells named rebuffer
in a row, each with 4 to 8 fF of load. Removing every rebuffer cell at the start of the repair
stage found none, so the chain is built inside the stage's own repair. Its cause was not found,
the runs were stopped, and neither change is in the flow (branches fp5 and fp6 keep them).

Runs 23 and 24: the flow on the RTL with the walker change
----------------------------------------------------------

Run 23 built the same RTL (commit 3e48ead) with the flow of main (capture registers moved, the
engine membership of run 20). Timing-driven placement stopped with RSZ-2008 as in runs 21 and 22,
on the pin _252927_/Y, so the flow cannot place that RTL as it stands.

Run 24 added only the dont_touch hold of the 1,817 nets above the fanout limit during global
placement. It placed, but the placement repair read -11.258 ns (TNS -18,194 ns) after the
electrical repair and -4.366 ns (TNS -10,603 ns) with hold -0.580 ns after the timing repair. The
worst path runs from engine 2's ``walk.queue_take[0]`` through about 45 stages, among them the
fanout trees of buf_2 and buf_4 that the electrical repair built, three and four levels deep, on
nets that placement had left unbuffered. Whether the held nets or the walker's longer logic
(commits efc7ab2 and d0d87ba) cost the most was not separated: run 20 built the RTL before the
walker change with the flow's own buffering and read -0.389 ns.

Run 25: the flow on the merged RTL
----------------------------------

Run 25 built main at commit 612c65f, whose RTL adds the fixes of review rows R30 to R32 to the
walker change (91,265 logic cells), with the flow as it is. Timing-driven placement finished, so the
RSZ-2008 of runs 21 to 23 depends on the netlist and the placement, not on the flow alone. After
the placement repair the worst setup slack was -1.160 ns (TNS -242 ns) and hold -0.591 ns, against
-0.389 ns for run 20 on the RTL before the walker change. The worst paths run inside engine 0's
walker, from ``walk.header_slot[1]`` to the output queue's ``out.entry_count``, the logic that the
walker change made decide placement in the pass that ends a header. No tree or routing ran on this
placement.
