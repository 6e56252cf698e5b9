Runs 47 and 48: shared cells, serial buffer chains and the routed repair
=========================================================================

Run 47 builds the RTL of commit a1d5cd2 (the walker's setup restructure) with the flow of run 46 at
eight threads. Its placement is run 46's to the last digit (-0.911 ns, TNS -171.953 ns), so the
placement does not depend on the thread count. Run 48 builds the same RTL with three changes to
the flow, found from run 47's paths, and is routed. Run 41s repeats the first round of run 41's
routed repair with resizing only.

Shared cells
------------

Run 47's worst placed path runs from engine 2's ``walk.header_slot[0]`` to ``walk.task_base[14]``,
both in the walker, which lies between x = 3,400 and 4,600 um. On the way it passes an inverter at
x = 2,660 um, beside the context arbiter, and comes back:

.. code-block:: text

   _159685_      nor2b_2   4,404.5   279.7   engine 2's task request
   rebuffer42905 buf_16    4,015.7   313.7
   _159687_      inv_8     2,659.7   287.3   feeds place20140 (arbiter) and place20143 (walker)
   place20143    buf_8     2,817.6   291.1
   place20142    buf_16    3,730.1   287.3
   _159689_      nor2_2    4,250.9   294.8

The inverter feeds the arbiter's ``task_held``, ``task_granted`` and the task address clock gate,
and the walker's ``task_state``, ``task_early`` and ``task_base`` logic. The engine regions take
only the logic cells whose fan-out stays inside one engine, and about 1,750 cells for each engine
feed both, so the placer is free to pull them towards the other unit.

Global placement now clones each such cell at its split point: a shared cell whose output feeds
only its engine's own logic on one side and only other units on the other is duplicated, the
original keeps the engine's sinks and joins the engine's region, and the clone takes the others and
stays free. Cells with a sink that is itself shared are left alone, so only the last cell before the
split is cloned.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Placement, after the placement repair
     - Cloned cells
     - WNS (ns)
     - TNS (ns)
   * - Run 47, no cloning
     - 0
     - -0.911
     - -172.0
   * - Run 48, the last cell before each split
     - 664
     - -0.366
     - -29.9
   * - Run 48b, two levels (trial, not kept)
     - 2,118
     - -0.793
     - -356.6
   * - Run 48a, three levels (trial, not kept)
     - 2,980
     - -1.130
     - -751.6

Cloning further up the cone moves more of the shared logic into the engines and lengthens the
paths to the other units again, so one level is kept. Run 48c removed the timing-driven placement's
own buffers (8,187, ``place*``) ahead of the placement repair, on the view that many of them no
longer serve once their cells have moved. The repair then ended at -1.408 ns (TNS -1,493 ns), and
this was not kept.

Serial buffer chains
--------------------

After the tree's repair run 47 read -0.884 ns on engine 1's ``walk.take_select[2]`` to the context
arbiter's ``task_held_address``. The path passes 30 rebuffer cells (sg13g2_buf_2) in series, each
with one load and 0.11 ns, 3.5 ns in all, which the setup repair had strung after the tree and then
failed to mend. A second chain held 15. The flow now removes every chain of five or more rebuffer
cells in series after each setup repair (placement, tree and global route). On run 47's tree this
alone took setup from -0.884 ns (TNS -83.5 ns) to -0.718 ns (TNS -74.2 ns) with hold unchanged. In
run 48 the repair after the tree left ten such chains with 194 buffers, and the repair at global
route one with 38.

Repair at global route
----------------------

Runs up to 41 repaired nothing between the tree and the routed database, because the global
route overflowed in the early runs and a repair there did not end. With no overflow since run 37,
global route now repairs as the stock flow does: estimate_parasitics -global_routing, an electrical
repair with a margin of 20% on slew and capacitance, legalization and an incremental route, then a
setup repair to a margin of 0.2 ns and a hold repair, with a second incremental route. The nets that
the repair changes get a global route of their own, so it does not time them as ideal.

Routed repair
-------------

Run 41's first round of the routed repair judged its result at -0.295 ns in session and read
-1.202 ns once it was routed and extracted. That round had an electrical repair ahead of the setup
repair, which added 195 buffers, and the setup repair resized 313 cells. The session times every net
from the extracted SPEF. A net that a buffer makes or splits has no parasitics then and is timed as
ideal (``report_parasitic_annotation`` counts only the 128 SRAM output pins as unannotated before
and after a round of resizing, so a resized cell keeps its nets' parasitics).

Run 41s repeated the round on run 41's routed database (``7_2_droute.odb``) at four threads, with
the electrical repair left out and the setup repair held to resizing (``-skip_buffering
-skip_gate_cloning -skip_buffer_removal -skip_pin_swap``):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run 41, first round of the routed repair
     - With buffers (run 41)
     - Resizing only (run 41s)
   * - Before the round
     - -0.961 ns, TNS -74.3 ns
     - -0.961 ns, TNS -74.3 ns
   * - Judged in session
     - -0.295 ns
     - -0.295 ns, TNS -1.42 ns
   * - Changes
     - 195 + 0 buffers, 333 cells resized
     - 310 cells resized, 5 hold buffers
   * - Nets routed again
     - 1,136
     - 702
   * - Routed and extracted
     - -1.202 ns, TNS -436 ns
     - -0.279 ns, TNS -2.15 ns
   * - Hold
     - +0.051 ns
     - +0.051 ns

The routed repair's setup repair now resizes only. Run 48 below added buffers on the nets over a
slew or capacitance limit ahead of it.

Run 48
------

Run 48 builds the RTL of commit a1d5cd2 with the flow of commit d75ecbd and the routed repair of
this record's commit (electrical repair of the violating nets ahead of the resizing), at eight
threads and twelve for the detailed route and the repair.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 41
     - Run 48
   * - Setup after the placement repair
     - -0.276 ns, TNS -3.1 ns
     - -0.366 ns, TNS -29.9 ns
   * - Setup after the tree, before its repair
     - not recorded
     - -1.062 ns, TNS -159.0 ns
   * - Setup and hold after the tree's repair
     - -0.106 ns, +0.051 ns
     - -0.510 ns (TNS -13.8 ns), +0.051 ns, 65% of the core
   * - Global route
     - no overflow, 17.76 m
     - no overflow, 17.14 m
   * - Setup at global route, before and after its repair
     - -0.783 ns, no repair
     - -0.799 ns (TNS -58.0 ns), then -0.371 ns (TNS -3.5 ns)
   * - Detailed route
     - 0 violations, 3,603 s
     - 0 violations after 17 passes and three antenna rounds (99, 12 and 3 diodes), 4,895 s
   * - Setup extracted with the sign-off's scaling, before the routed repair
     - -0.961 ns, TNS -74.3 ns
     - -3.786 ns, TNS -868.7 ns
   * - After the first round of the routed repair
     - -1.202 ns, TNS -436 ns
     - -2.765 ns, TNS -86.0 ns
   * - After the second round
     - -1.084 ns, TNS -37.2 ns
     - -1.003 ns, TNS -73.0 ns, hold +0.050 ns, 65% of the core

The repair at global route met its aim there, but the routed database read 3.4 ns worse than the
global route's estimate. The worst paths pass a weak gate that drives a long wire alone:

.. code-block:: text

   max slew (routed, slow corner)
   Pin                   Limit    Slew   Slack
   _219011_/Y             2.51    6.46   -3.96 (VIOLATED)   o21ai_1, 0.437 pF
   _305802_/Y             2.51    4.52   -2.01 (VIOLATED)   nand4_1, BIST read data
   _175636_/Y             2.51    3.96   -1.45 (VIOLATED)

``_219011_`` stands at x = 1,751 um and its load, a buffer of the timing-driven placement, at
1,218 um. At global route the same gate already drove 0.210 pF with 3.1 ns of slew, so the cause
lies before detailed routing. The removal of serial rebuffer chains ran last in the global route's
repair, after its electrical repair, and took out a chain of 38 buffers. The chains that it
removes include the repeaters of long wires, and nothing buffered those wires again. The routed
database had 63 slew, 71 capacitance and 28 fanout violations, among them the segment buffer
macros' BIST address and enable pins (run 41: none there).

The routed repair by resizing alone could not mend a net without its repeaters (round 1 of the
first attempt: -3.488 ns in session, stopped). The repair now first buffers the nets that break a
slew or capacitance limit, with no margin (157 nets, 126 buffers), and then resizes. Its session
still reads the old routed wire on a split net, so it judged -3.005 ns, and the routed and
extracted result was -2.765 ns, with TNS down from -868.7 to -86.0 ns. The second round buffered
58 nets (25 buffers) and resized 156 cells, judged -0.941 ns and read -1.003 ns. Its worst path
is the BIST port's read select to ``bist_rdata[50]``, then the walker's CRC family
(``walk.remaining[2]`` to ``walk.digest_miss``, -0.955 ns) and engine 2's ``walk.packet_open`` to
``walk.out.open_head`` (-0.933 ns).

The chain removal now runs the electrical repair behind it. Repeated on run 48's tree (the repair
after the tree at three threads), that found nothing to buffer and gave the same -0.510 ns, so the
chains that the tree's repair removes are not repeaters at placement's estimate. Repeated on that
tree through global route (run 48d, three threads, not routed), the electrical repair behind the
removal of the 38-buffer chain put 24 buffers on 9 nets, and global route ended at -0.316 ns
(TNS -2.7 ns) with no overflow, hold +0.051 ns, and 3 slew and 16 fanout violations left:

.. code-block:: text

   max slew
   place23604/A                            2.51    2.63   -0.13 (VIOLATED)
   ctxarb.conn_high.macro/A_BIST_ADDR[6]   0.38    0.40   -0.02 (VIOLATED)
   max fanout
   gain1747/X                                 8      13     -5 (VIOLATED)

The stage's repairs left the 16 fanout misses, and where they arise was not traced.
Run 48d has not been routed, so whether the routed database then keeps close to its global route
is open.

Sign-off groups
---------------

``signoff run signoff/pta.toml -j 8`` ran on run 48's final database with the groups lock, design,
size, structure, placement, macros, grid, routing, antenna, parasitics, corners, slack, clocks,
electrical, sdc, constrained, exceptions, power, ir and levels. The bench, coverage and mutants
(run on this RTL, runs/rtl-closure.rst), rtl, equiv, gatesim, crossings, drc, lvs, goals, faults
and record were not run on this layout.

.. code-block:: text

   OPEN  electrical   11 of 19 items passed
     fail slew/func/slow_1p08V_125C: 25 pins over; worst ANTENNA_340/A 3.344 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 34 pins over; worst
       engines[0].framer.walk.out.read_lane[30].read_mux.mux/X 439.4 fF (at most 300)
   OPEN  slack        38 of 39 items passed
     fail setup/func/slow_1p08V_125C: -1.0026 ns (at least 0),
       bist_port.read_select_capture[6]$_DFF_PN0_/Q to bist_port.bist_rdata[50]$_DFFE_PN0P_/D;
       204 of 44058 endpoints miss, by 72.98 ns in all
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   PASS  sdc          20 of 20 items passed
   SIGNOFF PARTIAL pta (not signed off): 17 passed; open: slack, electrical; not applicable: levels

Lock, design, size, placement, structure, antenna, grid, macros, parasitics, corners, exceptions
and constrained pass as well. Power reads 131.91 mW and hold +0.047 ns.

The sign-off's setup figure equals the flow's own (-1.003 ns). Every hold item passes. The
capacitance misses include the output queue's four-way multiplexers of engine 0 (sg13g2_mux4_1,
which has no stronger variant in the library). Why the repairs did not buffer
them was not traced.
