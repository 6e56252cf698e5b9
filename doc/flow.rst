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
     - Extraction, setup and hold repair, changed nets routed again
   * - Finish
     - ``flow/finish.tcl``
     - ``route/pta_final.odb``, ``route/pta_final.def``
     - Supply connections, routing and antenna checks
   * - Stream-out
     - ``flow/gds.py``
     - ``route/pta_final.gds``
     - Layout of every cell and macro merged under the routed DEF

``make cts``, ``make route``, ``make eco`` and ``make gds`` build up to each of these points, and ``make signoff``
builds the GDS and runs every check of ``signoff run signoff/pta.toml`` into build/signoff/full.


Constant nets
-------------

Synthesis leaves one tie cell for each constant level, and the scan enable is driven by its port
alone, because both modes hold it by case analysis, so a plain repair passes over them. The
placement repair (``flow/resize.tcl``) therefore gives every load of a tie net a tie cell of its
own nearby, and builds a buffer tree for the scan enable and the test mode with their case analysis
lifted, before it reads the constraints again. Left alone, the three nets have about 17,000, 9,300 and 1,200 pins and cross the
whole block.


Clock tree
----------

The tree is built by the OpenROAD tree builder from the root at the ``clk`` pin on the west edge.
A buffered trunk runs from the pin to the middle of the band and branches along the band's centre,
and its last branch points drive local trees of at most eight sinks each, because the Liberty fanout
limit of 8 also binds clock nets. The tree builder gives a gated branch of 9 to 32 registers a
single root buffer with no leaves, so the stage then cuts the sinks of every clock net over 8 into
groups of at most 8 by position, each behind a sg13g2_buf_8 of its own (136 buffers on run 9's
tree). Trunk buffers stand 300 um apart. Along the 4.6 mm strip the trunk
delay is mostly buffer delay, so a shorter spacing of 200 um added about 0.5 ns of insertion delay,
and a longer one of 500 um widened the spread of the arrivals. The tree balances the branches behind
the clock gates against the ungated registers.

The SRAM clock pins are taken off the clock net before the tree is built and hung on early branches
afterwards. Each macro gets a buffer of its own, which stands beside the driver of the tree net that
arrives closest to 0.5 ns ahead of the mean register arrival at the slow corner and drives the wire
to the macro's clock pins. Only nets of the free-running tree, reached from the ``clk`` pin through
buffers alone, serve as taps, because the tree builder names the buffers behind a clock gate alike. The early clock gives the read path into the capture registers and the
hold window of the macro inputs that margin, as the design plan's budgets assume.

Once the tree is built, the constraints are read again with ``clock_tree_built`` set, so that the
clocks are propagated and the port delays count from the mean register arrival. Setup is repaired
on the worst tenth of the failing endpoints, and hold at both corners with a margin of 50 ps. The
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
The tree builder gives its nets a double-spacing rule. While overflow remains, the router takes the
rule off one net at a time and runs all its congestion iterations again, so the stage takes the
rules off every net before it routes. The stage fails when overflow remains after the router's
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

``make eco`` repairs timing on the routed database as an engineering change. The routed nets are
extracted with the kit's rules and both corners read the same parasitics, since the rules are
typical. Fill is removed, the global routes are reopened incrementally, and the design is repaired
for slew and capacitance, for setup on every failing endpoint, and for hold with
a margin of 50 ps, without pin swaps, which would leave the wires of an unchanged cell on the wrong
pins. Every cell that was neither added nor resized is locked while the rows are legalized, so
only the new and resized cells move. The wires of every net with a changed, moved or removed pin
are then deleted, those nets are routed globally and in detail again, the fill goes back, and the
nets are extracted again for the report. The stage reads ``7_2_droute.odb`` and writes
``7_3_eco.odb``, which the final checks do not read yet.


Stream-out
----------

``flow/gds.py`` reads the final DEF in KLayout with the LEF views that the flow used, given by
absolute path, and the kit's layer map. The abstracts are then replaced by the layouts of the
standard cells and of the SRAMs from the kit. The script writes no GDS when a cell has no layout,
apart from the empty cells inside the SRAM layouts, or when the signal routing has no cuts on one of
Via1 to Via4. The router's vias are defined in the technology LEF, so a LEF view that the reader
did not find shows in the stream as missing cuts.
