Runs 15 to 17: macro pairs at the core's ends
=============================================

Runs 12 to 14 placed each row's macro pairs beside the ingress and host windows. Every wire between
the west half and the middle units then passed between the inner ends of both rows, where the band
is 783 um high, and global routing kept 1,753 edges of overflow there (runs/route-third.rst). Runs
15 to 17 built the frozen RTL (97f43a1) on a newly installed machine from an empty build folder, at
four threads. Run 15 repeats run 14's flow, run 16 moves the macro pairs to the ends of the core,
and run 17 adds compact engine regions.

Run 15
------

Run 15 built commit 03014be (run 14's flow and the new limits) through the tree. It repeated run
14 exactly: -0.550 ns (TNS -28.8 ns) after the placement repair, and -0.381 ns (TNS -8.62 ns) with
hold +0.048 ns after the tree and its repair. Synthesis took 303 s and global placement 687 s.

The early sign-off run (``make flow-early``) on its placement passed every port budget under the
new limits. Its sdc check failed only because the eight pending rows for the port budgets no longer
covered a failure, so they were removed.

Area by stage
~~~~~~~~~~~~~

``scripts/area_growth.tcl`` sums the standard-cell area of each stage's database by kind of cell,
which it reads from the master and from the prefix that each flow command gives its cells.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Kind
     - Placed netlist (4_pdn)
     - Placement repair (5_3_resized)
     - Tree and repair (6_cts)
   * - Flip-flops (18,445)
     - 1.171 mm2
     - 1.172 mm2
     - 1.172 mm2
   * - Synthesized logic and clock gates
     - 0.629 mm2
     - 0.632 mm2
     - 0.645 mm2
   * - Repair buffers of placement (26,944)
     - 0
     - 0.291 mm2
     - 0.292 mm2
   * - Tie cells (9,785)
     - 0
     - 0.071 mm2
     - 0.071 mm2
   * - Fanout, long-wire and other repair buffers
     - 0
     - 0.044 mm2
     - 0.049 mm2
   * - Clock tree buffers (5,882)
     - 0
     - 0
     - 0.267 mm2
   * - Hold delay cells (3,587)
     - 0
     - 0
     - 0.059 mm2
   * - Total
     - 1.801 mm2
     - 2.209 mm2 (+23%)
     - 2.555 mm2 (+42%)

Of the 42%, the buffers that timing-driven placement builds for fanout, slew and long wires make 16
points (about 14,000 of them in its first repair, on 1,587 nets over the fanout limit of 8), the
clock tree 15 points (5,882 buffers of sg13g2_buf_4 to buf_16 for about 19,300 sinks in leaves of
8), one tie cell for each of the 9,785 tie loads 4 points, and hold delay cells 3 points. A
``-max_fanout 8`` on the tie repair left the count unchanged (579 and 9,206 cells in run 16), so
the tie repair stays as it was. The clock tree's area, second only to the placement buffers, is
the next to cut.

Run 16
------

Run 16 placed the four pairs flush with the core's west and east edges (commit d793d0e, with the
design plan's new floorplan and the review findings R23 to R29 of the design review) and gave
engines 0 and 2 the whole band between their pairs, 1,416 um long. Global routing kept 30% of Metal3
and 10% of Metal5 free instead of 5% and none (flow/global_route.tcl gives the reason).

The placer spread engines 0 and 2 over their long regions, and engine 0's framing loop missed by
3.41 ns after the placement repair:

.. code-block:: text

   engines[0].framer.walk.digest_bad$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)    8.08   11.48   -3.41 (VIOLATED)

After the tree and its repair (1,583 s) setup stood at -3.591 ns, and global routing ended with
117,410 edges of overflow and 24.75 m of wire. Run 16 was not routed further.

Run 17
------

Run 17 (commit 5c2e728) sized the regions of engines 0 and 2 to their cells at half
density, from the inner end of each pair outwards (851 and 936 um), kept repair off the reset
synchronizer's first stage, and left the rest as in run 16. To compare the floorplans with the same
reserves, the global route of run 17 was also run on run 15's tree.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 15 (pairs beside the windows)
     - Run 16 (pairs at the ends)
     - Run 17 (and compact regions)
   * - Setup after the placement repair
     - -0.550 ns, TNS -28.8 ns
     - -3.408 ns, TNS -338 ns
     - -0.743 ns, TNS -14.1 ns
   * - Setup and hold after the tree and its repair
     - -0.381 ns, hold +0.048 ns
     - -3.591 ns, hold +0.033 ns
     - -0.648 ns, hold +0.037 ns
   * - Global route overflow after ten iterations (Metal2, 3, 4, 5)
     - 26,052 (2,449, 11,493, 3,315, 8,795)
     - 117,410 (4,354, 66,210, 6,609, 40,237)
     - 239 (4, 114, 7, 114)
   * - Wire length at global route
     - 20.6 m
     - 24.8 m
     - 16.9 m
   * - Setup and hold estimated at global route
     - -1.650 ns (TNS -149 ns), -0.713 ns
     - -3.934 ns (TNS -691 ns), -0.487 ns
     - -2.039 ns (TNS -59 ns), -0.377 ns
   * - Nets over the antenna ratio at global route
     - 1,015
     - 1,258
     - 814

Run 15's column uses run 17's reserves on run 15's tree database, so it differs from run 14's 1,753
edges, which had 5% of Metal3 and none of Metal5 kept free.

The nets across vertical cuts of run 17's placement (``scripts/band_crossings.tcl``) against the
horizontal tracks that the reserves leave on Metal3 and Metal5 (2.38 tracks a um on each):

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Cut
     - Nets
     - Tracks
     - Where
   * - x = 560 um
     - 2,124
     - 2,983
     - west of engine 0, band 783 um high
   * - x = 2,110 um
     - 3,616
     - 4,577
     - engine 1 to the middle units, full height
   * - x = 3,380 um
     - 2,403
     - 2,709
     - the middle units to engine 2, band 711 um high
   * - x = 4,350 um
     - 652
     - 2,709
     - east of engine 2

The congestion map (congestion-run17.png) shows three columns near capacity: the west edge of
engine 0, the boundary between engine 1 and the middle units, and the west edge of engine 2, where
the 711 um band between B2 and T0 carries 2,403 nets. The worst path at global route is inside
engine 1's framing loop, an sg13g2_xnor2_1 that drives 0.124 pF with a slew of 1.59 ns, which the
routed-database repair sizes.

Trial: a lighter reserve at engine 0's west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 17's full global route (50 congestion iterations) stopped the stage with 126 edges of
overflow, 124 of them horizontal and every one between x = 619 and 641 um, in the column where
the traffic from the west end's capture and BIST registers meets the west edge of engine 0's
cells. A trial on run 17's tree database set ``set_global_routing_region_adjustment`` for a
160 um column around that edge (Metal3 0.15 and Metal5 0.05 in place of 0.3 and 0.1). The router
then reported Metal3 and Metal5 resources about seven times those of the whole block (7,052,701
and 8,416,973 against 1,030,988 and 1,410,263) and ended with 39,161 edges of overflow. The command did not act as a local change of the
reserve, its cause was not examined, and the trial is not in the flow. The cause
has to be removed in placement instead, for example by thinning engine 0's cells at that edge or
by giving the west end's registers their own path along the macro rows. Neither has been tried.
