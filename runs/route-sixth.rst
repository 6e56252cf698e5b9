Runs 27 to 38: how full the engine regions are
===============================================

Runs 27 to 33 build the RTL of commit 612c65f (91,265 logic cells) with the flow of commit 4899ae2
and one change each to the global placement, and stop after ten congestion iterations of global
routing (``GROUTE_ITERATIONS=10``). All ran at four threads from the floorplan of run 25. Run 27
continues run 25's placement through the tree and global route, as the reference for the others.
Runs 34 to 36 build the RTL with the fixes of design review R36 and the walker's placement decision
from copies (commit c5f4c72, 92,311 logic cells and 20,065 flip-flops at synthesis).

The placer's own count
----------------------

The flow sized each engine's region from its bare cell area at half density. The placer counts
each cell with its padding of one site on either side and adds about 8% for pin density, so the
regions started at 64 to 66% in its count (run 25), above the target density of 60%, and the whole
block at 65% of the free area:

.. code-block:: text

   [INFO GPL-0014] Region name: region_0.
   [INFO GPL-0019] Utilization:                    63.720 %
   [INFO GPL-1004] Minimum Feasible Density        0.6500 (cell_area / free_area)
   [INFO GPL-0110] Timing-driven: new target density: 0.76061285

After its second timing-driven repair (+14% of area) the placer raised the target density to 0.76,
so every bin may fill to about three quarters of its rows before it pays a penalty.

Run 27: the reference
---------------------

After the tree and its repair run 25's placement read -1.609 ns (TNS -504 ns) and hold +0.050 ns,
at 62% of the core. Global routing kept 5,255 edges of overflow after ten iterations (run 17 on the
frozen RTL: 239), and setup estimated from the routes before any repair was -2.186 ns (TNS
-1,104 ns), worst in engine 0's walker as after placement. Summed in 100 um columns from
``reports/congestion.rpt``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Column (x, um)
     - Run 27
     - Run 29
     - Run 30
   * - 500 to 600, west edge of engine 0 (run 27)
     - 210
     - 0
     - 588
   * - 1,500 to 1,600, end of the south-west pair
     - 657
     - 727
     - 270
   * - 2,000 to 2,100, east edge of engine 1
     - 1,461
     - 2,297
     - 121
   * - 3,400 to 3,600, west edge of engine 2, band 711 um high
     - 1,827
     - 13,530
     - 9,125
   * - All
     - 5,255
     - 21,084
     - 11,679

Among the overflowing edges at x = 3,400 to 3,600 um of run 30, the named nets are mostly engine
2's own: 695 from its output queue (``walk.out.entry``, whose 4-to-1 beat mux stands outside the
region because it feeds only the placement unit) and 517 from its context slots.

The stage then started the electrical repair on global-route parasitics, which had not finished its
first pass over 141,140 nets after an hour, and the run was stopped. A first look
(``GROUTE_ITERATIONS`` set) now skips that repair.

Runs 28 to 31: roomier regions
------------------------------

Runs 28 to 30 sized the regions from the padded area at half density, which put them at 54% in the
placer's count. Run 28 did so for all three engines, and global placement stopped on divergence
(GPL-0307), since the rest of the block was left at 57% and grew past its room in the timing-driven
repair. Run 29 kept engine 1's region and widened only engines 0 and 2. Run 30 widened all three
with a smaller Nesterov step (``-max_phi_coef 0.95``), which converged in 1,123 s instead of about
780 s. Run 31 took run 29 and spread the cells to an overflow of 5% instead of 10%.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - Run 27
     - Run 29
     - Run 30
     - Run 31
   * - Setup after the placement repair
     - -1.160 ns, TNS -242 ns (run 25)
     - -1.162 ns, TNS -162 ns
     - -1.255 ns, TNS -353 ns
     - -6.046 ns, TNS -22,328 ns
   * - Setup and hold after the tree and its repair
     - -1.609 ns, +0.050 ns
     - -1.203 ns, +0.050 ns
     - -1.390 ns, +0.051 ns
     - not run
   * - Overflow after ten iterations
     - 5,255
     - 21,084
     - 11,679
     - not run
   * - Setup at global route before repair
     - -2.186 ns, TNS -1,104 ns
     - -1.845 ns, TNS -517 ns
     - -2.064 ns, TNS -991 ns
     - not run

Room in a region did not thin its edges. In run 29 the outer 40 um of engine 2's region filled to
0.81 of the row area (run 25: 0.69), while its east end, now at x = 4,631 um, stayed at 0.40: with
the target density at 0.76 the cells gather at the edge that faces the middle units, and the
longer region only adds wire through the narrow band. Widening engine 1 (run 30) did clear its
east edge (1,461 to 121 edges), but the middle units then pressed engine 2's edge harder. Run 31's
extra spreading came after the placer's last timing-driven repair, so the repaired buffering no
longer fitted the moved cells: the electrical repair read -19.7 ns and 917 slew violations, and
the run was stopped after the placement repair.

Runs 32 and 33: regions at the density that the placer reaches
--------------------------------------------------------------

Run 33 sizes all three regions to about 72% of the padded area in the placer's count, near the
0.76 that the placer reaches after its repair, so that a region has no room left to gather its
cells at one edge, and sizes engine 1's region like the others from the east end of the west
pairs. The regions then run from x = 589 to 1,426 um (engine 0), 1,426 to 2,051 um (engine 1) and
3,402 to 4,319 um (engine 2), and the rest of the block starts at 41%.

Run 32 added to this the engine membership by inputs of runs 21 and 22 (9,552 more cells join an
engine), with the 10,639 buffers that ``repair_design -pre_placement`` puts on nets over the fanout
limit held from the placer's repair by dont_touch, against the RSZ-2008 of runs 21 to 23. The
placer's first timing-driven repair then stopped with RSZ-3006, since it may not put a buffer in
front of a held buffer's input:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'gain1528/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _109822_

Run 33 placed at -1.117 ns (TNS -127 ns), against -1.160 ns (TNS -242 ns) for run 25. Its repair
after the tree had not finished its first round after 25 minutes when run 34 superseded it, and
the run was stopped there, so its global route was not judged on the old RTL.

Run 34: the walker's decision from copies
-----------------------------------------

Run 34 builds commit c5f4c72 with run 33's regions. The walker now takes the placement decision at
a header's end from its own copies of the header fields (run record RTL changes after the freeze,
section Placement decision in the walker), and the worst paths of runs 25 to 33 are gone:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 27 (run 25's placement)
     - Run 34
   * - Setup after the placement repair
     - -1.160 ns, TNS -242 ns
     - -0.181 ns, TNS -0.83 ns
   * - Setup and hold after the tree and its repair
     - -1.609 ns (TNS -504 ns), +0.050 ns
     - -0.250 ns (TNS -0.77 ns), +0.050 ns
   * - Design area after the tree
     - 62%
     - 62%
   * - Overflow after ten iterations
     - 5,255
     - 3,767 (Metal2 113, Metal3 1,961, Metal4 141, Metal5 1,552)
   * - Wire length at global route
     - 19.3 m
     - 18.2 m
   * - Setup and hold at global route, no repair
     - -2.186 ns (TNS -1,104 ns), -0.026 ns
     - -1.242 ns (TNS -203 ns), -0.020 ns
   * - Nets over the antenna ratio at global route, no repair
     - not counted
     - 841

The worst path at global route runs from engine 1's ``framer.state[2]`` through buf_1 cells that
drive eight loads each and an xnor2_1 with 0.04 pF, which the routed-database repair sizes. The
overflow left the edges that face the middle units (engine 1's east edge 84, engine 2's west edge
276) and gathered at engine 0's west edge (2,536 between x = 600 and 700 um, congestion-run34.png).
The nets there are engine 0's context slots (512) and output queue (227), on their way to the
context arbiter, whose cells stand west of x = 580 um (454 of its flip-flops). The context arbiter
serves conn_high (x = 799 to 1,584 um), whose pins lie under the regions of engines 0 and 1, and the
regions keep every other cell out of the band in front of them.

Runs 35 to 37: strips in front of the macro rows, and nets split by fanout
--------------------------------------------------------------------------

Run 35 took run 34's tree database through global routing with all 50 congestion iterations. At
about two minutes an iteration it had reached iteration 33 when run 37 made it moot, and it was
stopped.

Run 36 keeps a strip of 50 um free of the regions in front of each macro row, so that the cells at
the macros' pins, the context arbiter's at conn_high among them, may stand there, and takes each
region's length on the rows that are left (design review R38). Timing-driven placement stopped with
RSZ-2008 again:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin _250786_/Y: wire step options empty

The pin is an o21ai_1 that drives the selects of 73 mux2 cells. The resizer's rebuffering builds a
buffer tree by stepping along the wire and keeps only the buffers that can drive what lies beyond
within the limits, and no buffer can drive 73 loads packed together within the fanout limit of 8.
Run 37 therefore splits every net above the fanout limit before placement (``repair_design
-pre_placement``, 10,730 buffers on 6,521 nets) and holds the nets behind the new buffers from the
placer's repair with dont_touch until the placement ends, so that no net that the placer buffers
has more than eight loads. Holding the buffers themselves instead (run 32) stopped the repair with
RSZ-3006. The new buffers join the engines by the same rules as any logic cell, and the regions
start at 72% in the placer's count (the rest at 49%).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 34
     - Run 37
   * - Setup after the placement repair
     - -0.181 ns, TNS -0.83 ns
     - -0.162 ns, TNS -0.38 ns
   * - Setup and hold after the tree and its repair
     - -0.250 ns (TNS -0.77 ns), +0.050 ns
     - -0.114 ns (TNS -0.23 ns), +0.050 ns
   * - Design area after the tree
     - 62%
     - 62%
   * - Overflow after ten iterations
     - 3,767
     - 2 (one Metal5 edge at x = 1,577 um, the east end of conn_high)
   * - Wire length at global route
     - 18.2 m
     - 16.9 m
   * - Setup and hold at global route, no repair
     - -1.242 ns (TNS -203 ns), -0.020 ns
     - -0.741 ns (TNS -63.5 ns), +0.050 ns
   * - Nets over the antenna ratio at global route, no repair
     - 841
     - 515
   * - Global route
     - 15 minutes
     - 6 minutes

The congestion map (congestion-run37.png) has no column left at the region edges. Which of the two
changes cleared the columns was not separated, since run 36 stopped before global routing. The
worst path at global route runs from engine 0's ``walk.header_slot[0]`` to ``walk.remaining[2]``.

Run 38: detailed route and the routed-database repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 38 takes run 37's placement and tree (commit c5f4c72) through global routing with all
congestion iterations and the antenna repair, and on to detailed routing at twelve threads
(``ROUTE_CORES``). Global routing ended with no overflow, 16.96 m of wire and 46.7% of the edge
capacity used; its three antenna rounds inserted 303, 20 and 1 diodes and left no net over the
ratio. The detailed route took 5,400 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 59237.      (first pass)
   [INFO DRT-0199]   Number of violations = 16269.
   [INFO DRT-0199]   Number of violations = 13924.
   [INFO DRT-0199]   Number of violations = 301.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 76 net violations.       157 diodes, routed again to 0 violations
   [INFO ANT-0002] Found 4 net violations.        9 diodes, routed again to 0 violations
   [INFO ANT-0002] Found 0 net violations.

Extracted, the routed database read -0.534 ns of setup (TNS -27.4 ns, engine 0's
``walk.header_slot[0]`` to ``walk.remaining[2]``) and +0.022 ns of hold, on the typical
parasitics at both corners. On this layout, before any repair, the sign-off's routing, antenna and
LVS checks pass (routing 4,061 s, LVS 2,337 s, each failing only on its stale pending row).

The first routed-database repair stopped in the detailed route with DRT-1010 on 60 nets, as run 14
did:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(39.36, 993.74) end=(40.8, 947.94), layer Metal2 on net net28315

None of those wires has a diagonal step in the routed database, and reading each wire as the
router's reader does (it closes a segment at a turn only when the next point carries no wire
extension) finds none either. After ``extract_parasitics`` in the same session it finds 1,823,
among them all 60, because the extraction reorders each net's wires in the database. The
extraction now runs in a stage of its own (flow/extract.tcl), the ECO reads its parasitics from
files, writes its database ahead of its own closing extraction, and reroutes any net that the
router would still misread (none since).

The repair then ran in two rounds:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Routed
     - Round 1
     - Round 2
   * - Setup, typical parasitics
     - -0.534 ns (TNS -27.4)
     - -0.638 ns (TNS -76.1)
     - -0.042 ns (TNS -0.04, 1 endpoint)
   * - Hold
     - +0.022 ns
     - +0.053 ns
     - +0.041 ns
   * - Buffers, resized cells, hold buffers
     -
     - 69, 101, 7
     - 17, 10, 0
   * - Nets rerouted, router violations after
     -
     - 383, 0
     - 47, 0

Round 1 made things worse because a buffer that its electrical repair adds has no extracted
parasitics until the round ends: ``fanout45380`` (sg13g2_buf_2) took eight loads on 0.322 pF of
routed wire, with 1.02 ns of slew and 0.865 ns of delay, on engine 1's path from ``framer.slot``
to ``walk.remaining[4]``. Round 2, on round 1's parasitics, upsized it. The flow now always runs
two rounds.

The sign-off on round 2's layout (``make signoff SIGNOFF_CORES=6`` in the run's checkout) was
stopped by the machine's memory limit after its timing checks, with an ECO of the next trial
running beside it, so DRC, LVS, the rtl check, gate-level simulation, power and IR drop did not
report on it. What did report:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Result
   * - design, placement, structure, crossings, grid, bench, equiv, coverage, parasitics, corners
     - pass
   * - size
     - fails: 92,311 logic cells against at most 91,500 (1.5 times the 61,000 of the limits)
   * - antenna
     - 16 nets over the ratio (up to 374), on nets that the ECO rerouted without an antenna round
   * - slack
     - setup -0.492 ns at the slow corner in func (389 endpoints, 52.65 ns in all, engine 1's
       ``framer.slot`` to ``ctxarb.conn_held_high[118]``); every hold, recovery and removal item and
       the other corners and modes pass
   * - electrical
     - 12 pins over slew and 42 over capacitance at the slow corner (445 fF against 300 fF on
       ``walk.out.open_head[26]``), and the BIST address pin of conn_high at 0.65 ns against the
       macro's fast-corner limit of 0.38 ns
   * - own checks
     - scan shift (16 chains) and four-state reset pass; the clock report's skew passes (0.259 ns
       slow, 0.157 ns fast) and its port-register item failed on antenna diodes at five bist ports;
       the routed floorplan check failed on the synchronizer's fanout, which its DEF reader took
       from the routing points

The sign-off times the slow corner with the extraction's capacitance times 1.12 and the fast one
with 0.88, where the flow had used the typical values, which explains most of the 0.45 ns between
the flow's -0.042 ns and the sign-off's -0.492 ns. The flow now writes one set of parasitics for
each corner, scaled the same way (``adjust_rc`` scales the extracted values, not the last
adjusted ones), the repair keeps 10% slew and capacitance margins and 0.03 ns of setup margin, and
each ECO round ends with the antenna rounds of the detailed route stage. The diode and DEF reader
faults were in the project's own checks and are fixed: with them, the routed floorplan check and
the clock report pass on this layout, and the routed floorplan check fails as it must on a copy in
which the synchronizer's first stage gets a second load. Run 38 is repeated with these changes
from its routed database as run 38b.

Run 38b ran the new repair from run 38's routed database (the flow of commit 7d2515b on the RTL of
commit c5f4c72). On the scaled parasitics the routed database read -0.963 ns (TNS -252.8 ns), round
1 reached -0.694 ns (TNS -93.0 ns) and round 2 -0.508 ns (TNS -46.0 ns), hold +0.053 ns, with no
router violation and no antenna net after its rounds. The sign-off's slack, electrical and antenna
checks on its layout (``signoff run signoff/pta.toml --only slack,electrical,antenna``, in the
run's checkout):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Run 38
     - Run 38b
   * - Setup, slow corner, func
     - -0.492 ns, 389 endpoints, 52.65 ns in all
     - -0.508 ns, 219 endpoints, 46.04 ns in all
   * - Hold, recovery, removal
     - pass
     - pass
   * - Slew over the limit, slow corner
     - 12 pins
     - 3 pins, all BIST inputs of conn_high (0.84 ns against the macro's 0.595 ns)
   * - Capacitance over the limit, slow corner
     - 42 pins
     - 13 pins (351 fF against 300 fF)
   * - Port buffers
     - not read
     - 326 ports meet logic with no buffer between, such as bist_rdata[0], whose register also
       feeds a scan data pin and a gate
   * - Antenna
     - 16 nets
     - none

The flow's figure now equals the sign-off's (-0.508 ns both), so the parasitics agree. Two rounds
gain about 0.45 ns here, which is not enough. The worst path is engine 1's
``walk.queue_take[0]`` to ``walk.remaining[4]``. The clock report (0.259 ns of skew) and the routed
floorplan check pass on this layout. The ports need a buffer of their own at each pin, which the
flow does not insert. runs/layout.png shows run 38's routing layers after round 2
(``scripts/gds_picture.py``).

Run 39: the fix of R37 placed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 39 placed the RTL with the fix of design review R37 (commit 0b7e67b) on the same flow. The
placement repair ended at -6.058 ns (TNS -7,182 ns), against -0.162 ns for run 37, worst from
``engines[1].framer.walk.remaining[2]`` through the header and digest logic to
``walk.digest_bad``. The fix had made the walker's page free output depend on its pass decision
(``skip_free = pass_go && ...``), and the page free output goes to the dispatcher. A logic cell
joins an engine's region only if it feeds nothing but that engine's registers, so the whole pass
decision cone left engine 1's region, and the path's cells lay between x = 1,488 and 3,192 um. The
run was stopped in the repair after the tree. The walker now registers that free (section Page
free from flip-flops of the RTL run record), so that no output of the engine that leaves it
depends on the pass decision but ``line_pop``, as before the fix. Global placement now prints, for each engine,
the logic cells that feed its registers and another unit as well: 1,309 to 1,346 on run 37's
netlist and 1,398 to 1,433 on run 39's, so the count shows such a change only weakly.

Run 40 placed the current RTL (commit ddadaa3, with the fixes of R37 and R43 and the registered
page free): 94,802 logic cells and 21,007 flip-flops at synthesis, 1,799 to 1,833 logic cells of
each engine that also feed other units, and -0.276 ns (TNS -3.1 ns) after the placement repair,
worst at ``engines[1].framer.walk.digest_bad``, against -6.058 ns for run 39 and -0.162 ns for
run 37. The tree and routing have not run on it.
