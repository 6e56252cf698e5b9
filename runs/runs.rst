Runs
====

Each row is one run of the flow at four threads, from synthesis to the last stage that it
reached. Slack is at the slow corner for setup and at the worse of the two corners for hold. Up to
run 7 it is read after the placement repair of ``flow/resize.tcl`` with ideal clocks, and from
run 8 on after the last stage reached, with propagated clocks once the tree is built. Overflow and
DRC counts exist only for runs that finished global and detailed routing. Area is the standard-cell
area of the scan-inserted netlist that the utilization rule counts, and the core area, up to run 7,
and from run 8 on the design area (cells and macros) as the last stage reports it.

.. list-table::
   :header-rows: 1
   :widths: 10 14 18 9 10 9 8 6 16

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - 0
     - 8a13eb9, four engines
     - detailed placement
     - not judged
     - not judged
     - not judged
     - not run
     - not run
     - 2.93 cells, 8.03 core
   * - 1
     - 7c27e1c
     - electrical repair
     - -28.03
     - not reported
     - -0.26
     - not run
     - not run
     - 1.62 cells, 5.42 core
   * - 2
     - RTL 6906be3, flow b224a9e, repaired without ``set_max_transition``
     - electrical repair
     - -15.30
     - -29,801
     - -0.61
     - not run
     - not run
     - 1.60 cells, 5.37 core

   * - 4
     - 6a021f7
     - electrical repair
     - -12.44
     - -31,692
     - -0.61
     - not run
     - not run
     - 1.62 cells, 5.42 core
   * - 5
     - RTL e06c0d7, flow of the run record
     - bounded timing repair
     - -4.52
     - -11,816
     - -0.62
     - not run
     - not run
     - 1.73 cells, 5.64 core
   * - 6
     - 0f5a459
     - bounded timing repair
     - -4.18
     - -10,606
     - -0.63
     - not run
     - not run
     - 1.75 cells, 5.69 core
   * - 7
     - 3f0c272, timing-driven placement
     - bounded timing repair
     - -0.99
     - -54
     - -0.55
     - not run
     - not run
     - 1.76 cells, 5.70 core
   * - 8
     - RTL 7bc70f7, placement repair f694803, tree stages of 8b9819f
     - repair after the tree; global route stopped by a machine stop
     - -0.958
     - -24.4
     - 0.046
     - not finished
     - not run
     - 3.52 cells and macros after the tree, 61% of the core
   * - 9a
     - RTL 6e39506, flow 8b9819f (placement density 0.75)
     - repair after the tree; global route probe stopped
     - -1.147
     - -6.39
     - 0.046
     - not finished
     - not run
     - 3.52 cells and macros after the tree, 61% of the core
   * - 9b
     - RTL 6e39506, flow 98ba76d (placement density 0.60), routed with e126823
     - detailed route stopped after two passes, GDS, full sign-off stopped after 23 minutes
     - -2.062
     - -643.7
     - -0.162
     - 0
     - 43,028 router violations
     - 3.56 cells and macros, 62% of the core

   * - 10
     - RTL c685141, flow c025e8b
     - see route-second.rst
     - -0.443 after the tree
     - -4.45 after the tree
     - 0.047 after the tree
     - 12,782 after the first pass, not cleared in 18 iterations
     - see route-second.rst
     - 3.60 cells and macros after the tree, 63% of the core
   * - 11
     - 7162b5b (run 10's RTL and stages up to the tree), routed with 517cc6a
     - global route, stopped in its antenna repair
     - not read
     - not read
     - not read
     - 3,376 after ten iterations
     - not run
     - as run 10
   * - 12
     - RTL 97f43a1, flow b1719e0
     - see route-third.rst
     - -0.381 after the tree, -1.395 at global route
     - -8.62 after the tree, -139.1 at global route
     - 0.048 after the tree
     - 3,098 after ten iterations
     - 128,277 router violations after its first pass; sign-off: -2.50 ns, TNS -1,789 ns, hold
       -0.355 ns, kit DRC 3 of 18 items
     - 3.64 cells and macros after the tree, 63% of the core
   * - 13
     - 35b03d2 (run 12's RTL, straps 302.4 um apart)
     - detailed route, first pass (not streamed)
     - -0.381 after the tree, -1.022 at global route
     - -8.62 after the tree, -132.0 at global route
     - 0.048 after the tree, -0.493 at global route
     - 1,753 after ten iterations
     - 124,135 router violations after its first pass
     - as run 12
   * - 14
     - ad8b4fd (run 13's flow, a new machine)
     - detailed route, first pass; the routed-database repair stopped in its detailed route
     - -0.381 after the tree, -1.022 at global route, -1.727 extracted from the first-pass route
     - -8.62 after the tree, -132.0 at global route, -446.6 extracted
     - 0.048 after the tree, -0.493 at global route, -0.208 extracted
     - 1,753 after ten iterations
     - 124,135 router violations after its first pass
     - as run 12
   * - 15
     - 03014be (run 14's flow, a new machine)
     - tree; global route with run 17's reserves on its tree
     - -0.381 after the tree, -1.650 at global route
     - -8.62 after the tree, -148.9 at global route
     - 0.048 after the tree, -0.713 at global route
     - 26,052 after ten iterations
     - not routed
     - 2.555 of cells after the tree, by kind in route-fourth.rst
   * - 16
     - d793d0e (macro pairs at the core's ends)
     - global route
     - -3.591 after the tree, -3.934 at global route
     - -204.4 after the tree, -690.6 at global route
     - 0.033 after the tree, -0.487 at global route
     - 117,410 after ten iterations
     - not routed
     - 63% of the core after the tree
   * - 17
     - 5c2e728 (compact engine regions)
     - global route; 50 iterations stopped the stage with overflow
     - -0.648 after the tree, -2.039 at global route
     - -8.10 after the tree, -59.1 at global route
     - 0.037 after the tree, -0.377 at global route
     - 239 after ten iterations, 126 after fifty
     - not routed
     - 62% of the core after the tree
   * - 18
     - 8cb63e2 placement, tree of ed88a75, global route of c1f42b2
     - global route, 50 iterations; stopped in the repair at global route
     - -0.465 after the tree, -11.454 at global route before repair
     - -3.52 after the tree, -2,129 at global route
     - 0.050 after the tree, -0.924 at global route
     - 8,658 after fifty iterations
     - not routed
     - 61% of the core after the tree
   * - 19
     - c1f42b2 with capture registers moved (fp4)
     - tree
     - -0.439
     - -3.20
     - 0.050
     - not run
     - not run
     - 61% of the core after the tree
   * - 20
     - c1f42b2 with capture registers moved and their buffers removed (fp4)
     - global route, 50 iterations; stopped in the repair at global route
     - -0.355 after the tree, -7.476 at global route before repair
     - -1.50 after the tree, -3,177 at global route
     - 0.050 after the tree, -2.045 at global route
     - 8,472 after fifty iterations
     - not routed
     - 61% of the core after the tree
   * - 21, 22
     - 3e48ead RTL, engine membership by inputs (fp5, fp6)
     - placement repair, stopped
     - -3.719 and -3.010 after the placement repair
     - -6,990 and -6,800
     - -0.597 and -0.596
     - not run
     - not run
     - 62% of the core after the placement repair
   * - 23
     - 3e48ead RTL, flow of main (fp7)
     - global placement, stopped by RSZ-2008
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - 24
     - as run 23, nets above the fanout limit held out of placement's repair (fp7)
     - placement repair
     - -4.366
     - -10,603
     - -0.580
     - not run
     - not run
     - 62% of the core after the placement repair
   * - 25
     - 612c65f (RTL with the fixes of R30 to R32, flow of main)
     - placement repair
     - -1.160
     - -242
     - -0.591
     - not run
     - not run
     - 59% of the core after the placement repair
   * - 27
     - 612c65f, run 25's placement with the flow of 4899ae2
     - global route, ten iterations; stopped in the repair at global route
     - -1.609 after the tree, -2.186 at global route
     - -504 after the tree, -1,104 at global route
     - 0.050 after the tree, -0.026 at global route
     - 5,255 after ten iterations
     - not routed
     - 62% of the core after the tree
   * - 28
     - 612c65f, regions from the padded area at half density (fp9)
     - global placement, stopped by divergence (GPL-0307)
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - 29
     - 612c65f, as run 28 with engine 1's region as before (fp9)
     - global route, ten iterations
     - -1.203 after the tree, -1.845 at global route
     - -74.8 after the tree, -517 at global route
     - 0.050 after the tree, 0.008 at global route
     - 21,084 after ten iterations
     - not routed
     - 63% of the core after the tree
   * - 30
     - 612c65f, as run 28 with max_phi_coef 0.95 (fp10)
     - global route, ten iterations
     - -1.390 after the tree, -2.064 at global route
     - -372 after the tree, -991 at global route
     - 0.051 after the tree, -0.081 at global route
     - 11,679 after ten iterations
     - not routed
     - 62% of the core after the tree
   * - 31
     - 612c65f, as run 29 spread to 5% overflow (fp11)
     - placement repair, stopped
     - -6.046
     - -22,328
     - -0.533
     - not run
     - not run
     - 59% of the core after the placement repair
   * - 32
     - 612c65f, regions at 72% with engine membership by inputs and held fanout buffers (fp12)
     - global placement, stopped by RSZ-3006
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - 33
     - 612c65f, regions at 72% in the placer's count (fp13)
     - repair after the tree, stopped
     - -1.117 after the placement repair
     - -127
     - -0.569
     - not run
     - not run
     - 59% of the core after the placement repair
   * - 34
     - c5f4c72 (R36 fix, walker decision from copies), regions as run 33 (int12)
     - global route, ten iterations
     - -0.181 after the placement repair, -0.250 after the tree, -1.242 at global route
     - -0.83, -0.77 and -203
     - 0.050 after the tree, -0.020 at global route
     - 3,767 after ten iterations
     - not routed
     - 62% of the core after the tree
   * - 35
     - c5f4c72, run 34's tree (int12b)
     - global route with 50 iterations, stopped at iteration 33
     - not reached
     - not reached
     - not reached
     - not judged
     - not routed
     - 62% of the core after the tree
   * - 36
     - c5f4c72, as run 34 with 50 um strips in front of the macro rows (fp14)
     - global placement, stopped by RSZ-2008
     - not reached
     - not reached
     - not reached
     - not run
     - not run
     - not reached
   * - 37
     - c5f4c72, as run 36 with nets over the fanout limit split before placement (fp14)
     - global route, ten iterations
     - -0.162 after the placement repair, -0.114 after the tree, -0.741 at global route
     - -0.38, -0.23 and -63.5
     - 0.050 after the tree and at global route
     - 2 after ten iterations
     - not routed
     - 62% of the core after the tree
   * - 38
     - c5f4c72, run 37's tree routed, ECO in two rounds on typical parasitics (fp14)
     - routed, repaired; sign-off stopped after its timing checks
     - -0.534 routed, -0.042 after the ECO; sign-off -0.492
     - -27.4, -0.04; sign-off -52.65
     - 0.022 routed, 0.041 after the ECO; sign-off passes
     - 0
     - router 0, DRC not reported
     - 3.62 cells and macros, 63% of the core
   * - 38b
     - c5f4c72, run 38's routed database, ECO of commit 7d2515b (r38b)
     - ECO in two rounds on scaled parasitics; sign-off slack, electrical, antenna
     - -0.963 routed, -0.508 after the ECO; sign-off -0.508
     - -252.8, -46.0; sign-off -46.04
     - 0.053; sign-off passes
     - 0
     - router 0, DRC not run
     - 3.62 cells and macros, 63% of the core
   * - 39
     - 0b7e67b (R37 fix), flow of run 37 (main)
     - repair after the tree, stopped
     - -6.058 after the placement repair
     - -7,182
     - -0.593 after the placement repair
     - not run
     - not run
     - 60% of the core after the placement repair
   * - 40
     - ddadaa3 (fixes of R37 and R43, registered page free), flow of run 37 (main)
     - placement repair
     - -0.276 after the placement repair
     - -3.1
     - -0.607 before the tree
     - not run
     - not run
     - 61% of the core after the placement repair
   * - 41
     - e8a55fb (RTL of e937d4e, port buffers, setup margin after the tree)
     - routed repair, two rounds, and GDS
     - -1.084 after the repair (-0.961 routed, -0.106 after the tree)
     - -37.2 (-74.3 routed)
     - +0.049
     - 0
     - 0 router violations
     - 65% of the core after the repair
   * - 42
     - e8a55fb with the fanout chains deeper than six removed in the placement repair (trial, not kept)
     - global route
     - -0.688 at global route (-0.164 placed, -0.169 after the tree)
     - -50.7
     - -0.021 at global route
     - 0
     - not run
     - 64% of the core after the tree
   * - 43
     - 3b92d3e (size cut, table read with one array per level), flow of run 37 (main), two threads
     - placement repair
     - -5.923 after the placement repair
     - -7,956
     - -0.586 before the tree
     - not run
     - not run
     - 61% of the core after the placement repair
   * - 44
     - f1357a1 (size cut, RTL of 31186c7), flow of run 37 (main), two threads
     - placement repair
     - -0.259 after the placement repair
     - -0.84
     - -0.614 before the tree
     - not run
     - not run
     - 61% of the core after the placement repair
   * - 45
     - cd161cf (size cut, fixes of R44 and R45)
     - placement repair, tree stopped
     - -8.509 after the placement repair; -3.434 with the placement buffers moved to their pins (run 45c)
     - -12,491; -6,971 (run 45c)
     - -0.594 before the tree
     - not run
     - not run
     - 62% of the core after the placement repair
   * - 46
     - a1d5cd2 (run 45c's RTL with the walker's setup restructure)
     - placement repair
     - -0.911 after the placement repair
     - -172
     - -0.595 before the tree
     - not run
     - not run
     - 62% of the core after the placement repair
   * - 47
     - a1d5cd2 (RTL), flow of 0bbd9f8, eight threads
     - repair after the tree
     - -0.884 after the tree's repair (-0.911 placed, as run 46); -0.718 with the two serial rebuffer chains removed
     - -83.5
     - +0.050
     - not run
     - not run
     - 64% of the core after the tree
   * - 48
     - a1d5cd2 (RTL), flow of d75ecbd (shared cells cloned, serial chains removed, repair at global route, routed repair by resizing)
     - routed repair, two rounds, GDS, sign-off without drc, lvs, rtl and gatesim
     - -1.003 after the repair (-3.786 routed, -0.371 at global route, -0.510 after the tree, -0.366 placed)
     - -73.0 (-868.7 routed)
     - +0.050
     - 0
     - 0 router violations; sign-off DRC not run
     - 65% of the core after the repair
   * - 49
     - 5d4a0c9 (RTL and flow), four threads
     - global route with its repair
     - -0.316 at global route (-0.366 placed, -0.510 after the tree)
     - -2.7
     - +0.051
     - 0
     - not run
     - 65% of the core at global route
   * - 50
     - 184f080 (RTL with the framing, digest, hold-count and payload-register mends), eight threads
     - global route; stopped in detailed routing
     - -0.511 at global route (-0.540 placed, -0.285 after the tree)
     - -2.5
     - +0.049
     - 0
     - not run
     - 65% of the core at global route
   * - 51
     - 1482cf5 (RTL with the read scheduler's mend, without the walker's edge mask), flow of 184f080, eight threads, route twelve
     - detailed route, first round of the routed repair (second round stopped)
     - -1.805 after the first round (-2.095 routed, -0.472 at global route, -0.630 after the tree, -0.634 placed)
     - -220.7 (-691.2 routed, -27.9 at global route)
     - +0.051
     - 0
     - 0 router violations
     - 65% of the core at global route
   * - 52
     - 3ae98ad (RTL of every port-fault mend), flow of 184f080, four threads to the placement, then two, route eight
     - detailed route, not repaired
     - -3.443 routed and extracted (-0.901 at global route, -0.394 after the tree, -0.410 placed, all on the platform's layer values)
     - -1,160.7 (-5.9 at global route)
     - +0.015
     - 0
     - 0 router violations
     - 65% of the core at global route
   * - 53
     - 3ae98ad (RTL), flow of 4ecec2f (fitted wire capacitance, deep fanout trees rebuilt), four threads to the placement, six for the tree, eight after it, route twelve
     - detailed route, two rounds of the routed repair, GDS
     - -1.328 after the second round (-1.707 after the first, -1.799 routed, -1.802 at global route, -1.233 after the tree, -1.614 placed, all on the fitted values)
     - -402.2 (-393.0 after the first round, -823.1 routed, -1,101.9 at global route)
     - +0.052
     - 0
     - 0 router violations; sign-off DRC, LVS, routing and antenna pass
     - 66% of the core at global route
   * - 54
     - 373a147 (RTL of the read scheduler's mend), flow of 4ecec2f, threads as run 53
     - global route, stopped
     - -3.943 after the tree (-3.698 placed); the chain removal cost 1.6 ns at the placement and 1.7 ns at the tree
     - -2,791.8 after the tree (-3,408.6 placed)
     - +0.050
     -
     -
     - 65% of the core after the tree
   * - 55
     - 373a147 (RTL), flow of a2830c3 (no chain removal), threads as run 53
     - detailed route, two rounds of the routed repair, GDS
     - -3.397 after the second round (-3.401 after the first, -3.340 routed, -3.234 at global route, -2.353 after the tree, -2.264 placed)
     - -1,853.6 (-1,844.8 after the first round, -2,609.4 routed, -2,927.5 at global route)
     - +0.051
     - 0
     - 0 router violations; sign-off DRC, LVS, routing and antenna pass
     - 65% of the core at global route
   * - 56
     - 8810493 (RTL of the host stream's arrival order), flow of a2830c3, threads as run 53
     - global route, stopped
     - -5.262 after the tree (-5.303 placed): weak gates on long wires left by the placement repair
     - -7,337.4 after the tree (-6,537.9 placed)
     - +0.050
     -
     -
     - 63% of the core after the placement
   * - 57
     - 8810493 (RTL), flow of cbe221e (placed electrical repair aims at 0.8 ns of slew), run 56's placement, threads as run 53
     - detailed route, two rounds of the routed repair, GDS
     - -3.343 after the second round (-3.348 after the first, -3.459 routed, -2.934 at global route, -2.420 after the tree, -2.363 placed)
     - -1,950.5 (-1,965.7 after the first round, -2,110.6 routed, -2,241.8 at global route)
     - +0.050
     - 0
     - 0 router violations; sign-off DRC, LVS, routing and antenna in section Sign-off of route-twelfth.rst
     - 69% of the core at global route
   * - 58
     - e4917a7 (RTL with the walker's header copies, the ingress rate mends and the cell savings), flow of cbe221e, threads as run 57
     - global route, stopped
     - -2.686 at global route after its repair and antenna rounds (-1.118 after the setup repair, -1.542 before it, -1.146 after the tree, -1.131 placed)
     - -352.2 (-492.5 placed)
     - +0.051
     - 0
     - not run
     - 69% of the core at global route

Run 0 placed the netlist of the first synthesis, before the framing engine and the dispatcher were
cut down. Its repair was stopped, so its timing is unrepaired and says nothing. Run 1 and its
fixes are described in placement-first.rst, runs 2 and 4 in placement-regions.rst, runs 5 to 7 and
the studies before them in placement-repair.rst, run 8 in tree-first.rst, run 9 in
route-first.rst, run 10 and its placement trials in route-second.rst, runs 11 to 14 and their trials in
route-third.rst, runs 15 to 17 in route-fourth.rst, runs 18 to 25 in route-fifth.rst, runs 27 to 39 in route-sixth.rst, runs 41, 42, 45 and 46 in route-seventh.rst, runs 47 and 48 and the trials 41s and 48a to 48d in route-eighth.rst, runs 49 to 51 in route-ninth.rst, runs 52 and 53 in route-tenth.rst, runs 54 and 55 in route-eleventh.rst, runs 56 and 57 in route-twelfth.rst, run 58 and the placement trials of its walker change in header-copies.rst, runs 43 and 44 in rtl-closure.rst (section Size cut), the engine interface narrowing of run 12's RTL in engine-interface.rst, the
clock tree built by script on run 12's placement in tree-structure.rst, and the engine count in
engines.rst. Run 9b's slack is the sign-off's, with
parasitics extracted from a layout that still has shorts, and its DRC column counts the router's
own violations, since the sign-off DRC did not report. Run 3 was stopped in placement when run 4's RTL landed. The picture
placement.png shows run 58 before its placement repair (``make picture``, drawn by ``scripts/layout_picture.py``).
