First routed run
================

Run 9 took commit 6e39506 (the configuration unit's unframed counter in halves) from synthesis to
the routed layout. It was run twice from the same grid database, at a global placement density of
0.75 (run 9a, the flow of commit 8b9819f) and of 0.60 (run 9b), both at four threads, and run 9b
went on to routing with the flow of commit 98ba76d.

Synthesis and floorplan
-----------------------

Synthesis took 327 s and gave 83,380 logic cells, 18,442 flip-flops and 820 clock gates. The
outline came to 4,804.3 x 1,194.5 um (aspect 4.02), at 50.0% for 1.78 mm2 of cells and 1.09 mm2
of macros, and the floorplan check passed on the placed design with 16 chains of 1,152 and 1,153
flip-flops.

Placement density
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Slow corner, worst of both corners for hold
     - Run 9a, density 0.75
     - Run 9b, density 0.60
   * - Global placement
     - 1,048 s
     - 891 s
   * - Setup after placement repair
     - -0.154 ns, TNS -0.49 ns
     - -0.242 ns, TNS -0.39 ns
   * - Hold after placement repair, ideal clocks
     - -0.546 ns
     - -0.535 ns
   * - Setup right after the tree
     - -3.311 ns
     - -2.428 ns
   * - Setup after the repair stage
     - -1.147 ns, TNS -6.39 ns
     - -0.228 ns, TNS -1.17 ns
   * - Hold after the repair stage
     - 0.046 ns
     - 0.049 ns
   * - Design area after the repair stage
     - 3,516,001 um2, 61%
     - 3,547,348 um2, 62%

Both placements are within the target of -0.43 ns. Run 9a's worst path after the tree was the
dispatcher's ``routed_full``, from a thread map entry through eleven stages of weak gates at
0.5 to 0.85 ns of slew, as in run 8. At 0.60 the framing engines' walk state is worst. The flow
now places at 0.60. A third try that also gave the end engines the corners beyond the macro rows
stopped twice in global placement with the placer's divergence error (GPL-0307), at 0.60 and
0.65, with engine 1's overflow held near 0.45, and was dropped.

In both runs the gating check of a clock gate that placement had cloned was worst right after the
tree (``clone_1_place.engine_port[0].port.skid_gate.gate``, -2.43 ns in run 9b, from the
configuration unit's ``used`` register). The repair stage's electrical repair removed it.

Clock tree
----------

Run 9b's tree puts the mean register arrival at 4.04 ns at the slow corner and 2.26 ns at the
fast corner. The SRAM clock pins arrive at 3.49 to 3.62 ns, 0.42 to 0.55 ns ahead of the
registers.

Global route
------------

The first global route of run 9b, with 50% of Metal2, 30% of Metal3, 15% of Metal4 and 10% of
Metal5 held back, was run with one congestion iteration to read the map::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          605571        318200           52.55%             1 /  3 / 472
   Metal3         1020578        662764           64.94%             9 /  1 / 12749
   Metal4         1039543        234398           22.55%             1 /  4 / 678
   Metal5         1387213        690179           49.75%            12 /  0 / 8471

Of the overflow, 95% was horizontal, and 96% lay between x = 1,600 and 2,200 um, over the full
height of the band. Of that, 4,385 was on edges over the SRAMs beside the column, where the layers
have no tracks for signals. Every wire between engines 0 and 1 and the middle of the band
crosses that column. Ten congestion iterations with that setting did not finish in 35 minutes
and were stopped. With 5% of Metal3 and none of Metal5 held back, the first pass left 886 edges,
and the stage then routed without overflow in 943 s::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          605571        344237           56.85%             0 /  0 /  0
   Metal3         1472159        827798           56.23%             0 /  0 /  0
   Metal4         1039543        204229           19.65%             0 /  0 /  0
   Metal5         1572936        522659           33.23%             0 /  0 /  0

   setup, worst of both corners:
   worst slack max -1.067
   tns max -102.406
   hold, worst of both corners:
   worst slack min -0.131

The stage placed 2,740 antenna diodes at the macro edges before routing. Its antenna repair found
841 violations and mended them in five rounds with 824 jumpers and 264 diodes. The worst setup
paths at global route run through engine 1's walk state into its output buffer
(``walk.seq_high[1]`` to ``walk.out.ob[62]``, -1.07 ns). The map (congestion.png, a reduced copy
of the stage's congestion.png made with ``magick -resize 1000x -colors 64``) still shows the
column at x = 1,850 to 2,000 um near full.

.. image:: congestion.png

Project checks on the placed design and the tree
------------------------------------------------

The scan shift simulation of run 9b's placed netlist passed on all 16 chains of 1,152 and 1,153
flip-flops (3,475 shift cycles at 20 ns, 183 s in Icarus). The four-state run of the synthesized
netlist passed, with no control output unknown or wrong over 11 cycles in reset and 2,380 after
release. The clock report on the repaired tree passes for clocked registers, port registers and
macro clock pins, and fails on skew::

   corner slow: registers 18442, insertion 3.677 to 4.330 ns, mean 4.036 ns
   FAIL register skew: 0.654 ns over all registers, at most 0.4
   PASS macro clocks: 12 clock pins, least lead 0.588 ns on the mean register (about 0.5 planned)
   corner fast: registers 18442, insertion 2.044 to 2.592 ns, mean 2.264 ns
   FAIL register skew: 0.548 ns over all registers, at most 0.4

The registers at the ports spread by 0.07 to 0.23 ns at the slow corner, within 0.09 ns of the
mean arrival that the port budgets count from.

Detailed route
--------------

The first detailed route of run 9b ran at eight threads with the router's default of up to 64
passes. Its first pass took 54 minutes and left 107,169 violations::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  14874      0   3257      0   1102      0    818
   Recheck            164      0  10654      0   8723      0   3633      0   2878
   Short                0    161  20072    225  32557     28   1158     46   6801

Its second pass reached 20% in 11 minutes and was stopped, because at that rate the router would
not have finished within the session. The shorts lie mostly on Metal3 and Metal2, in the column
that the congestion map shows. Counting the nets of the repaired tree database whose pins lie on
both sides of x = 1,950 um gave 3,987 nets across the 856 um between the macro rows there, about
4.7 for each micrometre against 4.8 horizontal tracks for each micrometre on Metal3 and Metal5
together. That column is where the north and south macro rows both cover the band (B0 and
B1 above, C0 and C1 below), so every wire between engines 0 and 1 and the middle of the band
passes through it. The global router's 0% and 5% reserves on the horizontal layers hid the
shortage rather than solving it. The crossing nets come from the engines' walk and output
buffers (932 traced to their drivers through repair buffers), the context arbiter, the segment
buffer, the BIST port and the dispatcher, and about half from unnamed logic.

The stage was then run again at eleven threads with ``DROUTE_ITERATIONS=1``, which skips the
antenna rounds and stops the router after pass 1, its first optimization pass (pass 0 is the first
routing pass), to give a routed database for the full sign-off. Its first pass ended with the same
107,169 violations in 37 minutes.

After the second pass 43,028 violations remained, 68 minutes into the stage::

   Viol/Layer      Metal2   Via2 Metal3 Metal4   Via4 Metal5
   Metal Spacing    10573      0    662    465      0    139
   Off Grid             2      0      0      0      0      0
   Short            15602      2  10284   1366      1   3932

The stage's log of this run was later overwritten by a stopped third start of the stage, so the
figures above are the ones read from it during the run.

Final checks and stream-out
---------------------------

The final checks found both supply nets connected and 326 nets (372 pins) over the antenna ratio,
since the antenna rounds were skipped. The GDS streamed in 41 s to 171 MB, with 422,127 Via1,
470,381 Via2, 71,194 Via3 and 41,472 Via4 cuts in the signal routing. A picture of its
routing layers was committed then; runs/layout.png now shows run 38's.

In the first start of the full sign-off, every check that reads the netlist written from the
routed database failed in Yosys, because the tree stage had given each early branch's buffer and
net the same name (``clock_early_ctxarb_conn_high_macro``), which a Verilog module cannot hold::

   ERROR rtl          0 of 1 items passed, 37 s
           error run: yosys exited with 1: .../layout/final.v:364693: ERROR: Cannot add cell
           `\clock_early_ctxarb_conn_high_macro' because a signal with the same name was already
           created at .../layout/final.v:9127.7-9127.41!

The rtl, structure, crossings, equiv, power and ir checks failed that way. The final checks now
rename a net that shares a cell's name (eight in run 9), and the tree stage names the branch nets
apart (commit of this record), which takes effect at the next run of the tree stage. That start
had passed lock, design, placement, size, bench, grid and coverage, and failed antenna on the 326
nets, when it was stopped to start again on the renamed netlist.

Full sign-off
-------------

The second start of ``make signoff`` ran on the renamed netlist of the same layout, at 14 cores.
Equivalence between the RTL and the routed netlist passed (with ``scan_en`` and ``test_mode`` at
0), as did structure, crossings, the bench, coverage, mutants, the grid, the macros, the corners
and the parasitics. Timing with extracted parasitics of the shorted layout::

   fail setup/func/slow_1p08V_125C: -2.0615 ns (at least 0), engines[1].framer.walk.remaining[2]$_DFF_PN0_/Q
        to engines[1].framer.walk.out.ob[70]$_DFF_P_/D; 1208 of 38690 endpoints miss, by 643.7 ns in all
   fail hold/func/slow_1p08V_125C: -0.16196 ns (at least 0), scan_in[2] to
        engines[0].framer.walk.header_left[6]$_DFF_PN0_/SCD; 38 of 38689 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.088252 ns (at least 0), scan_in[0] to
        bist_port.wdata_port[45]$_DFF_PN0_/SCD; 96 of 38689 endpoints miss

The electrical check failed in every mode and corner: up to 83 pins over their capacitance limit
and 61 over their slew limit at the slow corner, on repair buffers that drive the long nets of the
west half (``place58249/X`` 434.6 fF against 300 fF), and 61 clock buffers with a fanout of 32
against 8 at the root of clock-gate branches (``clkbuf_0_ctxarb.request[1].conn_clk/X``). The
clock tree's own branches below a clock gate therefore break the fanout limit that the tree
stage was set up to keep.

The clock check failed on one register's clock slew at the typical corner (224.8 ps against
150 ps, ``dispatch.routed_select[0]``), and the exceptions, constrained endpoints and power checks
passed. The port budget items of the sdc check stayed open as signoff/pending lists them. The run
was stopped at the end of the session, 23 minutes in, before the rtl, routing, ir, drc, lvs,
levels, goals, faults and record checks had reported, and before the project's scan shift,
four-state, clock and routed floorplan checks that ``make signoff`` runs after it.
