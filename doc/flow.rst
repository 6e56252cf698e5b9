Easterly-PTA implementation flow after placement
================================================

The placed database of ``flow/resize.tcl`` is taken through the clock tree, timing repair, global
and detailed routing, fill and stream-out by five OpenROAD stages and one KLayout script. Each stage reads the
database of the stage before, finds the objects it works on by query, and writes a database of its
own in build/flow. Make reruns a stage only when the content of its inputs changes, and keeps its
log in build/flow/logs.

.. list-table::
   :header-rows: 1
   :widths: 20 22 24 34

   * - Stage
     - Script
     - Output
     - Work
   * - Clock tree
     - ``flow/cts.tcl``
     - ``6_1_cts.odb``
     - Tree, early macro branches, tree reports
   * - Repair after the tree
     - ``flow/cts_repair.tcl``
     - ``6_cts.odb``
     - Electrical, setup and hold repair with propagated clocks
   * - Global route
     - ``flow/global_route.tcl``
     - ``7_1_groute.odb``
     - Antenna cells at the macros, routing guides, antenna repair, congestion map
   * - Detailed route
     - ``flow/detail_route.tcl``
     - ``7_2_droute.odb``
     - Fill, detailed routing, antenna rounds
   * - Routed repair
     - ``flow/eco.tcl``
     - ``7_3_eco.odb``
     - Extraction in its own stage, two rounds of electrical, setup and hold repair, changed nets
       routed again, antenna rounds
   * - Finish
     - ``flow/finish.tcl``
     - ``route/pta_final.odb``, ``route/pta_final.def``
     - Supply connections, routing and antenna checks
   * - Stream-out
     - ``flow/gds.py``
     - ``route/pta_final.gds``
     - Layout of every cell and macro merged under the routed DEF
   * - Hand-off views
     - ``flow/abstract.tcl``, ``flow/netlist.tcl``, ``flow/extract.tcl``, ``flow/mode_sdc.tcl``,
       ``flow/timing_model.tcl``
     - ``views/``
     - LEF abstract, netlist, SPEF and SDC, timing models at the slow and fast corners

``make cts``, ``make route``, ``make eco``, ``make gds`` and ``make views`` build up to each of these points, and ``make signoff``
builds the GDS and runs every check of ``signoff run signoff/pta.toml`` into build/signoff/full.
The sign-off's DRC runs the kit's main rules only, as a release of a design of over 10,000 cells
does. With the extra rules it had not ended after five hours (runs 12 and 38), and without them it
took 1,409 s on run 41.


Constant nets
-------------

Synthesis leaves one tie cell for each constant level, and the scan enable is driven by its port
alone, because both modes hold it by case analysis, so a plain repair passes over them. The
placement repair (``flow/resize.tcl``) therefore gives every load of a tie net a tie cell of its
own nearby, and builds a buffer tree for the scan enable and the test mode with their case analysis
lifted, before it reads the constraints again. Left alone, the three nets have about 17,000, 9,300 and 1,200 pins and cross the
whole block.

Port buffers
------------

The placement repair puts a sg13g2_buf_2 at the pin of every port that switches, so that no port
meets logic directly (613 ports on run 41, all but the clock, which drives the root of the
tree). The net between a port and its buffer is marked
do-not-touch, so that fanout and hold buffers go behind the port buffer. Each later repair stage
prints how many ports have a buffer of their own. Without them, run 38b's sign-off found 326 ports
that met logic with no buffer between, and run 41's electrical check passes every port.


Clock tree
----------

The stage builds the clock tree by script, so that every register lies the same number of cells
below the ``clk`` pin (28 on the current floorplan), with the same kind of cell at each depth. A
trunk runs from the pin to the middle of the core, and a binary tree divides the core into 16 x 2
tiles of about 300 x 600 um. Every segment of the trunk and the tree carries a buffer each 300 um,
so every tile's tap lies at the same wire length and the same number of stages from the pin. Below
the tap the tree follows the registers, and each group is cut by position along its longer side, so
that no clock net drives more than eight pins, the Liberty fanout limit that also binds clock nets.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Level
     - Cell
     - Loads and placement, count for the current placement
   * - Trunk and branches
     - sg13g2_buf_16
     - One buffer each 300 um from the pin to the middle of the core, then two branches at each
       branch point down to the taps (80 buffers)
   * - Tap
     - sg13g2_buf_16
     - At the middle of its tile, drives up to eight upper twigs (32 taps)
   * - Upper twig
     - sg13g2_buf_16
     - At the centre of up to eight lower twigs of its tile (53)
   * - Lower twig
     - sg13g2_buf_16
     - At the centre of up to eight clock gates and stand-ins within a half perimeter of 200 um
       (312)
   * - Clock gate or stand-in
     - sg13g2_slgcp_1 or sg13g2_buf_1
     - Among its registers, drives its gate buffer only (1,154 gates, 102 stand-ins)
   * - Gate buffer
     - sg13g2_buf_16
     - Beside the gate, drives up to eight leaves (1,256)
   * - Leaf
     - sg13g2_buf_8
     - At the centre of up to eight registers within a half perimeter of 150 um (4,181)

A clock gate keeps the registers of up to eight leaves within a half perimeter of 800 um. A gate
whose registers need more leaves or spread further is copied for each further group, with the copy's
enable and scan enable pins on the gate's own nets (328 copies of 119 gates). Because every gate
drives one buffer input, its delay does not follow its fanout. The free-running registers get a
sg13g2_buf_1 in the gate's place, since it changes delay with load as the gate does. It is about 40
ps faster at the slow corner. The copies load the enable and scan enable nets further, so the stage
repairs slew, capacitance and fanout once the tree is placed, with the case analysis of ``scan_en``
and ``test_mode`` lifted as in the placement repair, and a second pass takes the long nets that the
first leaves behind its new buffers.

The OpenROAD tree builder is not used. It put the clock gates on a tree of their own and balanced it
against the registers with chains of up to 13 delay buffers, whose delay it misjudged at both
corners, and its register tree ran leaf wires of up to 1 mm. Its skew was 0.739 ns at the slow
corner and 0.648 ns at the fast corner, against 0.221 and 0.153 ns for the tree of this stage
(runs/tree-structure.rst).

The SRAM clock pins are taken off the clock net before the tree is built and hung on early branches
afterwards. Each macro gets a buffer of its own, which stands beside the driver of the tree net that
arrives closest to 0.5 ns ahead of the mean register arrival at the slow corner and drives the wire
to the macro's clock pins. Only the nets of the trunk, the branches, the taps and the twigs can feed
an early branch, since they are reached from the ``clk`` pin through buffers alone and still drive
fewer than eight pins. The early clock gives the read path into the capture registers and the hold
window of the macro inputs that margin, as the design plan's budgets assume.

Once the tree is built, the constraints are read again with ``clock_tree_built`` set, so that the
clocks are propagated and the port delays count from the mean register arrival. Setup is repaired
on the worst tenth of the failing endpoints to a margin of 0.4 ns, and hold at both corners with a
margin of 50 ps. The setup margin covers what run 38 lost from the tree to the routed database on
the sign-off's parasitics (0.85 ns), less what the two rounds of routed repair gained (0.45 ns). The
stage reports skew, insertion delay and the arrival at each macro in build/flow/reports.


Routing
-------

Signals are routed on Metal2 to Metal5, with Metal1 used only inside and at the cell pins, and
TopMetal1 and TopMetal2 are left to the grid and the chip. The global router keeps 50% of Metal2,
30% of Metal3, 15% of Metal4 and 10% of Metal5 free. With 5% of Metal3 and none of Metal5 kept free
(runs 12 to 14), global routing reported 1,753 edges of overflow while the detailed router's first
pass left 124,135 violations, mostly shorts on Metal2 and Metal3, so those reserves overstated what
the detailed router can use. With the macro pairs at the core's ends and compact engine regions,
the same reserves left 239 edges after ten congestion iterations (run 17, runs/route-fourth.rst).
The stage does not repair timing on the global routes. On 141,140 nets the electrical repair with
global-route parasitics had not finished one pass after an hour (run 27), so slew, capacitance,
setup and hold are repaired on the routed database, with extracted parasitics. The script of the
clock tree gives its nets no non-default rule, and any rule left from the OpenROAD tree builder is
taken off before routing, since the router otherwise takes one rule off at a time and runs all its
congestion iterations again. The stage fails when overflow remains after the router's
congestion iterations. It writes the
overflow report, the congestion map of every routing cell (``congestion_map.csv``) and a picture
of it (``congestion.png``). The map exists only in a session with the GUI, so make runs this stage
with an offscreen one.

The router's antenna check ends at a macro pin, while the kit's deck also follows the wire inside
the macro. An antenna diode (sg13g2_antennanp) is therefore placed beside each macro input, just
beyond the halo that faces the core, and beside each gate that a macro output drives, before the
nets are routed. After global routing, ``repair_antennas`` adds diodes where the router's check
finds a ratio within 30% of the limit.

Fill cells without decap (sg13g2_fill_8 down to sg13g2_fill_1) are placed before detailed routing,
because the kit's decap cells break Metal1 spacing. When antenna violations remain after detailed
routing, the fill is removed, diodes are added and the changed nets are routed again, for at most
three rounds.

``make route GROUTE_ITERATIONS=N`` ends global routing after N congestion iterations and keeps the
overflow instead of failing the stage, and skips the antenna repair, which would route the
changed nets again against that overflow. ``make route DROUTE_ITERATIONS=N`` stops the detailed router after its pass N (0 is the first
routing pass, 1 the first optimization pass) and skips the antenna rounds. It serves a design that
does not route clean yet, so that its violations, its layout and the other checks can be read. Both
settings are part of their stage's checksum, so every make command of a run must name them alike.


Repair on the routed database
-----------------------------

``make eco`` repairs timing on the routed database as an engineering change, in two rounds. The
routed nets are first extracted with the kit's rules in a session of their own
(``flow/extract.tcl``), because an extraction reorders each net's wires in the database, and the
detailed router then reads some of them as diagonal segments and stops with DRT-1010. The rules are
typical, so the parasitics of the slow corner are written with the capacitance scaled by 1.12 and
those of the fast corner by 0.88, as the sign-off times them (``flow/parasitics.tcl``).

Each round reads a routed database and its parasitics. Fill is removed, the global routes are
reopened incrementally, and the design is repaired for slew and capacitance with 10% margins, for
setup with a margin of 30 ps on every failing endpoint, and for hold with a margin of 50 ps,
without pin swaps, which would leave the wires of an unchanged cell on the wrong pins. Every cell
that was neither added nor resized is locked while the rows are legalized, so only the new and
resized cells move. The wires of every net with a changed, moved or removed pin are then deleted,
as are those of any net that the router's reader would take for a diagonal, those nets are routed
globally and in detail again, and the antenna rounds of the detailed route stage follow. The round
writes its database before it extracts the nets again, for its report and the next round. A
buffer that a round adds has no extracted parasitics until the round ends, so the second round
repairs what the first one left on its own new wires. The first round reads ``7_2_droute.odb`` and
writes ``7_3_eco1.odb``, the second writes ``7_3_eco.odb``, from which the final checks and the
stream-out continue.


Stream-out
----------

``flow/gds.py`` reads the final DEF in KLayout with the LEF views that the flow used, given by
absolute path, and the kit's layer map. The abstracts are then replaced by the layouts of the
standard cells and of the SRAMs from the kit. The script writes no GDS when a cell has no layout,
apart from the empty cells inside the SRAM layouts, or when the signal routing has no cuts on one of
Via1 to Via4. The router's vias are defined in the technology LEF, so a LEF view that the reader
did not find shows in the stream as missing cuts.


Hand-off views
--------------

``make views`` writes the views that chip integration receives into build/flow/views, each in a
stage with its own log (``9_1_lef`` to ``9_5_lib_fast``), from ``route/pta_final.odb``. The
integration notes (section Timing views) say what each file contains.

The abstract is written by ``write_abstract_lef -bloat_occupied_layers`` and the netlist by
``write_verilog`` with every master without a signal pin (the fill and decap cells) removed.
The parasitics are extracted by ``flow/extract.tcl``, the script that also serves the routed
repair, so the views carry the scaled capacitances that the sign-off uses. The extractor only warns
(RCX-0107) when a database has no routed wires and then writes no SPEF, so the stage deletes the
old files first and fails when either file is missing afterwards. Each mode's SDC is
read on the routed database with these parasitics and written out again, and the stage prints
the worst slack and TNS of both checks at both corners. The timing model of each corner is made
in a session of its own with that corner's libraries and SPEF. It reads a copy of
``constraints/pta_func.sdc`` that make writes into build/flow/timing_model, in which the driving
cell applies to every input except ``clk``, and the copy fails when the source has no single
``set_driving_cell`` on ``[all_inputs]`` to change.
