Runs 41 and 42: port buffers, fanout chains and the routed repair
=================================================================

Run 41 builds the RTL of commit e937d4e (the fixes of design review R37 and R43 and the registered
page free, 94,802 logic cells and 21,007 flip-flops) with the flow of commit e8a55fb, from synthesis
to the routed repair, at four threads and twelve for the detailed route and the repair. Run 40 had
placed the same netlist. The flow adds two things to run 38's: a buffer at every port, and a setup
margin of 0.4 ns in the repair after the tree.

Port buffers
------------

Run 38b's sign-off found 326 ports that met logic with no buffer between, because the flow never
inserted port buffers. The placement repair now runs ``buffer_ports`` with sg13g2_buf_2 and marks the
net between each port and its buffer do-not-touch, so that fanout and hold buffers go behind it:

.. code-block:: text

   [INFO RSZ-0027] Inserted 289 sg13g2_buf_2 input buffers.
   [INFO RSZ-0028] Inserted 324 sg13g2_buf_2 output buffers.
   ports with a buffer of their own: 613, without: 1
     without: clk

The clock port drives the root buffer of the tree. Placed timing is the same as run 40's (-0.276 ns,
TNS -3.1 ns), and after the tree's repair the count reads 614 of 614.

Placement, tree and routing
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 37 and 38 (commit c5f4c72)
     - Run 41
   * - Setup after the placement repair
     - -0.162 ns, TNS -0.38 ns
     - -0.276 ns, TNS -3.1 ns
   * - Setup and hold after the tree and its repair
     - -0.114 ns, +0.050 ns
     - -0.106 ns (TNS -0.16 ns), +0.051 ns, 64% of the core
   * - Global route
     - no overflow, 16.96 m
     - no overflow, 17.76 m, 3 minutes
   * - Setup at global route, no repair
     - -0.741 ns (run 37, ten iterations)
     - -0.783 ns, TNS -32.9 ns
   * - Detailed route
     - 0 violations, 5,400 s
     - 0 violations after 17 passes and two antenna rounds (161 and 11 diodes), 3,603 s
   * - Setup extracted with the sign-off's scaling, before repair
     - -0.963 ns, TNS -253 ns (run 38b)
     - -0.961 ns, TNS -74.3 ns

The repair after the tree found 929 endpoints below the margin of 0.4 ns and worked on the worst
tenth of them. Its worst path is logic, about 45 cells from engine 0's ``walk.remaining[2]`` through
the digest residue to ``walk.digest_bad``, and the margin left that path at -0.106 ns, as run 37 had
it without one.

The routed repair
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Routed
     - Round 1
     - Round 2
   * - Setup, slow corner, scaled parasitics
     - -0.961 ns (TNS -74.3)
     - -1.202 ns (TNS -435.5)
     - -1.084 ns (TNS -37.2)
   * - Hold
     - +0.029 ns
     - +0.050 ns
     - +0.049 ns
   * - Nets rerouted
     -
     - 1,136
     - 292

Round 1 made setup worse, as on run 38. Its repair timed its own changes at -0.295 ns, but once they
were routed the worst path read -1.202 ns, from engine 1's ``framer.slot`` through the fanout
buffers ``fanout49102`` and ``fanout49097`` (sg13g2_buf_2 with 0.26 and 0.23 pF, 0.83 and 0.73 ns of
slew) to ``walk.job_entry[0].start[5]``. The stage reads the routed nets' parasitics from SPEF and
never estimated any, so every net that the repair made or changed was timed as ideal.

A trial of the first round (run 41b, from run 41's routed database, not kept) loaded an estimate for
the changed nets. ``estimate_parasitics -placement`` ahead of the SPEF stopped the repair with
EST-0104 (inconsistent parasitics state). ``estimate_parasitics -global_routing`` after
``global_route -start_incremental``, with the SPEF read again over it, let the repair time its
changes on estimated wires: it removed 26 buffers, inserted 162, resized 232 cells and judged its
result at +0.005 ns. The incremental global route then ended with congestion (GRT-0116), and with
``-allow_congestion`` (one edge over) the first detailed route reached 0 violations, but the
antenna round's route stopped on DRT-0352 (congested route guides). The estimate evidently leaves
the incremental router's resources in a state that the plain round does not, and this was not
followed further.

Two causes stand behind the worst paths after routing, and neither is the repair's to fix alone.

* The split before placement (``repair_design -pre_placement`` in flow/global_place.tcl) buffers each
  net above the fanout limit as a chain, every buffer driving seven loads and the next one. Run 41
  has 11,165 such buffers, in chains up to 18 deep (4,249 at depth 1, 37 chains deeper than six). The
  thread and slot selects of each engine (``framer.slot``, ``framer.thread``,
  ``framer.other_thread``), ``walk.packet_open`` and ``walk.queue_take[0]`` go through 9 to 18 of
  them, and engine 1's slot select spends about 4 ns of its routed path in its chain.
* The dispatcher's read of a page table entry: ``dispatch.sched.read_low`` selects one of 128 rows
  for the next page and the entry byte that the fix of R43 added, and after round 2 it is the worst
  path (-1.084 ns, ``read_low[7]`` to ``sched.slot[1].start_entry_held[5]``), through a chain of four
  fanout buffers and two buffers of the repair on 0.41 and 0.26 pF.

Run 42: the chains removed in the placement repair
--------------------------------------------------

Run 42 takes run 41's placement (flow of commit e8a55fb with one change to flow/resize.tcl) and
removes fanout buffers of the split before the placement repair rebuffers the placed nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Run 41
     - Run 42, all removed
     - Run 42b, chains deeper than six
   * - Buffers removed
     - none
     - 11,165
     - 716 (37 chains)
   * - Buffers inserted by the electrical repair
     - 4,575 in 262 nets
     - 16,546 in 2,088 nets
     - 5,478 in 299 nets
   * - Setup after the electrical repair
     - -2.423 ns, TNS -1,139 ns
     - -5.768 ns, TNS -9,083 ns
     - -2.327 ns, TNS -1,014 ns
   * - Setup after the placement repair
     - -0.276 ns, TNS -3.1 ns
     - -2.395 ns, TNS -3,546 ns
     - -0.164 ns, TNS -1.4 ns
   * - Setup and hold after the tree and its repair
     - -0.106 ns (TNS -0.16 ns), +0.051 ns
     - stopped
     - -0.169 ns (TNS -0.19 ns), +0.051 ns
   * - Setup and hold at global route, no repair
     - -0.783 ns (TNS -32.9 ns), -0.038 ns
     - not run
     - -0.688 ns (TNS -50.7 ns), -0.021 ns

Removing every chain buffer was far worse. The electrical repair buffers a placed net by location,
not by the loads' required times, and put four to eight small fanout buffers on the digest path of
each engine, so run 42 was stopped after the tree. Removing only the 37 deep chains gained 0.11 ns
and 1.7 ns of TNS after the placement repair, lost 0.06 ns after the tree, and at global route gained
0.1 ns of worst slack for 18 ns more TNS. That is no clear gain, so the change was not kept. The
chains need a rebuffering that follows the loads' required times once they are placed, or fewer
loads on the selects in the RTL.

Sign-off of run 41
------------------

``signoff run signoff/pta.toml -j 4`` on run 41's final layout (after the routed repair, finish and
stream-out) took 3,210 s and ended with SIGNOFF FAIL. The DRC now runs without the kit's extra
rules, which a release also leaves out above 10,000 cells, and finished in 1,409 s where runs 12 and
38 had not ended after five hours.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Run 41
   * - drc
     - the main rules pass; the check failed only because its pending row had nothing left to
       hold (the row is removed); density not checked
   * - lvs, routing, antenna
     - pass (1,058 s, 1,795 s, 95 s)
   * - rtl
     - pass: 308 of 308 outputs and 21,070 of 21,077 registers proved, no difference in 64 random
       runs of 20,000 cycles
   * - gatesim, equiv, bench, coverage, mutants, crossings, structure, placement, grid, macros
     - pass
   * - power, ir
     - pass: 138.2 mW in the workload, static drop 0.55% (6.6 mV)
   * - clocks, sdc, constrained, exceptions, corners, parasitics
     - pass
   * - slack
     - setup -1.084 ns at the slow corner in func (132 of 44,048 endpoints, 37.22 ns in all);
       every hold, recovery and removal item passes
   * - electrical
     - port buffers and macro pins pass; 9 pins over slew (2.97 ns against 2.507 ns) and 9 over
       capacitance (744.6 fF against 600 fF on the repair's ``fanout49253``) at the slow corner
   * - size
     - 94,802 against 91,500 on this RTL (the size cut of commit cd161cf passes at 88,936)
   * - goals
     - shared thread 995 against 1000; every other goal and the die area pass
   * - record
     - no row, since the run did not pass

The project's own checks on the same layout pass: scan shift through all 16 chains and the
four-state run (``make scan-shift xcheck``), the clock report (0.216 ns of register skew at the
slow corner and 0.156 ns at the fast corner, least macro lead 0.293 ns at the fast corner) and the
routed floorplan check, whose two fault twins fail as they must.

Run 45: the current RTL placed
------------------------------

Run 45 places the RTL of commit cd161cf (the size cut and the fixes of R44 and R45, 88,940 logic
cells and 20,951 flip-flops at synthesis) with the flow of that commit at four threads. The placement
repair ended at -8.509 ns (TNS -12,491 ns), from engine 1's ``framer.thread`` to
``walk.remaining[2]``, and the run was stopped after the tree. The size cut alone had placed at
-0.259 ns at two threads (run 44).

The path runs through buffers that the timing-driven placement added inside engine 1's logic and
then kept outside every engine region, since they join no region's group:

.. code-block:: text

   place28517: input driven by _157388_ at x = 2,073 um, output to _157413_ at x = 2,133 um,
               the buffer itself at x = 2,726 um
   place27624: driven from x = 2,133 um, loads at 2,134 and 3,088 um, the buffer at 3,190 um

Removing the fanout chains deeper than six in the placement repair, as in run 42b, gave -8.053 ns
(run 45b). Moving every such buffer (``place`` followed by a number, 10,140 of them) to the middle of
the pins that it connects before the rows are legalized gave -3.434 ns, TNS -6,971 ns (run 45c),
and the floorplan check and its fault twin behave as before. The move is now part of
flow/detail_place.tcl. The worst path of run 45c is engine 0's ``walk.line_available[2]`` to
``walk.digest_bad``, whose cells lie across most of engine 0's region (x = 386 to 1,181 um, y = 189
to 899 um), so the placement of the walker's logic inside its region is the next thing to find.

Run 46: the walker's setup restructure
--------------------------------------

Run 46 places commit a1d5cd2, which merges the walker's setup restructure (runs/rtl-closure.rst, section Walker
setup paths) into run 45c's RTL and flow, at four threads: 90,223 logic cells and 20,999 flip-flops
at synthesis, and the sign-off's size check passes at 90,217 against 91,500. The placement repair
ends at -0.911 ns (TNS -172 ns), against -3.434 ns for run 45c, with engine 2's
``walk.header_slot[0]`` to ``walk.task_base[14]`` worst. Hold before the tree is -0.595 ns. The tree
and routing were not run.
