# Easterly-PTA

Easterly-PTA is the iSCSI PDU thread array of a 10GbE storage NIC. It takes TCP payload segments
from the TCP receive engine on a 128-bit AXI4-Stream, keeps them in an 8 KB segment buffer, walks
each connection's byte stream in one of six framing threads, checks the iSCSI headers and CRC32C
digests, and hands headers and data to the host DMA engine, with Data-In payload placed at its host
address. It is one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros, in a strip of about
4:1 between the TCP receive engine (north) and the host DMA engine (south). This repository holds
the base revision `pta` with three framing engines. The final revision `pta_pi`, with T10
protection information, is specified and modelled, with its cases in tests/cases/pi. Its RTL is a
patch and two new modules in eco/pi, which `make pi-rtl` applies to a copy of the RTL in
build/pi/rtl (6,944 logic cells more than the base on the current RTL, against 2,500 planned,
runs/pi-first-synthesis.rst). A chunk that holds only protection bytes is sent as one
beat without bytes, so that every placed descriptor keeps one packet (design review R34). Its
testbench (eco/pi/tb) passes all twelve runs on that RTL, and `signoff run signoff/pta_pi.toml`
passes design, bench, coverage and mutants (commit 27f7857), while its
ingress figure, counted with the segment buffer full, reads 995 against the goal of 1000, and its
synthesis gives 97,675 logic cells against at most 99,000 (doc/verification.rst, Results of pta_pi).
It is not implemented.

![Placement of run 37: segment buffer macros north, context macros south, both at the core's ends, flip-flops coloured by unit](runs/placement.png)

Flip-flops are coloured by unit (engines 0 to 2 red, orange and olive, dispatcher blue, ingress
cyan, placement unit green, context arbiter purple) and logic is grey. runs/layout.png shows the
routed layers of run 48 after its repair (`make layout-picture`). The design is not signed off. Run 12's full sign-off, on a layout whose
global route kept about 3,100 edges of overflow and whose detailed route's first pass left 128,277
violations, ended with SIGNOFF FAIL (runs/route-third.rst). Since run 16 each row's macro pairs
stand at the two ends of the core, so that the middle of the band, where the engines meet the middle
units, is free of macros over its full height, and since run 17 the outer engines are held to
compact regions. With the router keeping 30% of Metal3 and 10% of Metal5 free, run 17's global
route kept 126 edges of overflow after 50 iterations, all at the west edge of engine 0, where the
old floorplan kept 26,052 after ten (runs/route-fourth.rst). Runs 18 to 24 (runs/route-fifth.rst)
built the RTL after the freeze with a clock tree of equal depth and the capture registers in front
of their macro pins: -0.355 ns after the tree (run 20), but 8,472 edges of overflow after 50
iterations, at the west edges of the regions of engines 0 and 2, where the larger engines now pile
up. The walker change that followed (commits efc7ab2 and d0d87ba) cost about 0.8 ns (run 25: -1.160 ns
after the placement repair), and the walker now takes its placement decision from copies of the
header fields (commit c5f4c72). With the engine regions sized to what the placer fills, a strip of
50 um kept free in front of each macro row, and the nets above the fanout limit split before
placement (runs 27 to 38, runs/route-sixth.rst), run 37 read -0.162 ns after the placement repair
and -0.114 ns after the tree, and its global route kept 2 edges of overflow after ten iterations
(run 27 on the RTL before: 5,255), with -0.741 ns estimated from the routes before any repair.
Run 41 (the RTL of commit e937d4e, with a buffer at every port) routed with no overflow and no
router violation, and its full sign-off passed 23 checks, DRC, LVS, antenna, routing, rtl and
gate simulation among them, but its setup after the routed repair was -1.084 ns, and slew,
capacitance, the shared-thread goal and the record stayed open (runs/route-seventh.rst).
Run 48 routed the current RTL (commit a1d5cd2, size cut and walker restructure) with shared
cells cloned at their split point, serial rebuffer chains removed and a timing repair at global
route: -0.371 ns at global route with no overflow and no router violation, but -3.786 ns once
routed, because the chain removal had taken the repeaters off long wires, and -1.003 ns (TNS -73.0 ns)
after the routed repair (runs/route-eighth.rst). Its sign-off groups without DRC, LVS, rtl and
gate simulation passed 17 checks, with slack and electrical open. The mends of the faults at the
ports (framing and digest errors at segment edges, holds that are not yet counted, a segment exactly
2^31 ahead, the host payload registers in an asynchronous reset, the read scheduler with the
segment buffer full, and the walker assertion after power-up) changed the RTL after run 48. Runs 50
to 52 built it as the mends landed, with the electrical repair behind the chain removal at global
route (runs/route-ninth.rst). Run 51 (all the mends but the walker's edge mask) routed with no
router violation but read -2.095 ns with the routed database's parasitics against -0.472 ns at
global route, and -1.805 ns (TNS -220.7 ns) after one round of routed repair, because the extracted
wire of its worst nets is 1.4 to 2.6 times the estimate. Run 52 (the current RTL) reached global
route at -0.901 ns. The layout does not yet carry the current RTL, and no sign-off has run on it.

The RTL was frozen at commit 97f43a1, and four changes with their reasons followed it, then the fixes of review rows R30 to R33 and R36 (runs/rtl-closure.rst). The 50% rule gives its netlist a core of 4,808.6 x 1,202.0
um (318 rows of 10,018 sites, 4.00:1) in a die of 4,827.8 x 1,224.7 um, and `flow/floorplan.tcl`
keeps that outline for every later netlist. Since the freeze an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Figures are from run 12, which built the frozen RTL with the flow of commit b1719e0, unless the
source names another run. Run 17 built the frozen RTL with the flow of commit 5c2e728. Runs 34
and 37 built the RTL of commit c5f4c72, run 37 with the flow of this commit's parent chain up to
the fanout split before placement. The sign-off rows come from run 12's full sign-off
(runs/route-third.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput, 16 connections | at least 1000 beats per 1000 cycles, counted with the segment buffer full | 998 in the workload run (990 before the read scheduler's mend); the case sustained, connections 0 to 15 with both digests and placed 8 KB Data-In, 1000.0 (987.2 before) | bench, commit ebed823 |
| One connection | at least 1000 beats per 1000 cycles, counted with the segment buffer full | 995 (995.7), two passes at each PDU start | bench, commit ebed823 |
| Two connections alternating on one thread | at least 1000 beats per 1000 cycles | 995 (977 before commit efc7ab2, 806 on the frozen RTL) | bench, commit d0d87ba |
| Header-only PDUs, 16 connections | at least 250 per 1000 cycles | 285 (287 before commit ebed823) | bench, commit ebed823 |
| Context turnaround | at most 6 cycles | 3 (2 before commit aa4371d) | bench |
| Testbench | every run passes | 12 of 12 runs, with the cases of the port faults (framing_edges, digest_edges, window_edge, capacity, sustained, reset_hold, and the power-up run of `make context-spacing`), order_skip (R37), order_extend (R43), order_pages (R44) and skip_release, and the page audit at the end of every run | mutants, commit 3ae98ad |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20 | mutants, commit 3ae98ad |
| Coverage | 90% of lines and branches | 98.1% lines, 97.1% branches | coverage, commit 3ae98ad |
| Size | about 30,500 cells; at most 91,500 in the sign-off limits | 90,731 logic cells with the mends of the port faults (commit fadf063, whose RTL is that of 3ae98ad); 90,378 without the walker's edge mask (run 51); 90,217 before the mends (run 46); 94,802 before the size cut (runs 40 and 41) | sign-off size, commit fadf063 and runs 51 and 46 |
| Outline | 4:1 at 50% utilization | 4,808.6 x 1,202.0 um, 4.00:1, 50.0% (58% after the placement repair, 62% after the tree) | floorplan check and stages, run 17 |
| Macros, pins, halos, chains, layers | as the plan places them | all pass, macro pairs at the core's ends, 16 chains of 1,152 to 1,153 | floorplan check, run 17 |
| Setup at the slow corner, 8.695 ns, after placement | slack no worse than -0.43 ns | -0.410 ns, TNS -69.6 ns on the current RTL (run 52); -0.366 ns, TNS -29.9 ns on the RTL before the port-fault mends, with shared cells cloned (run 48); -0.162 ns, TNS -0.38 ns on the RTL of c5f4c72 (run 37) | placement repair, runs 52, 48 and 37 |
| Setup after the clock tree and its repair | met | -0.106 ns, TNS -0.16 ns, hold +0.051 ns (run 41); -0.394 ns, TNS -14.0 ns on the current RTL (run 52); -0.510 ns, TNS -13.8 ns before the port-fault mends (run 48) | tree repair, runs 41, 52 and 48 |
| Setup at global route | met | -0.371 ns, TNS -3.5 ns after the repair at global route (run 48, current RTL); run 41 -0.783 ns without repair | global route, runs 48 and 41 |
| Hold | met at slow and fast | +0.051 ns after the tree; every hold item of the sign-off passes after the routed repair | tree repair and sign-off slack, run 41 |
| Global route overflow | none | none, 17.76 m of wire | global route, run 41 |
| Constraints and taps | `signoff run --early` | sdc passes with the port budgets of both modes; the early run failed only on its eight stale pending rows, since removed | early run on run 15's placement |
| Scan shift, four-state reset | pass | pass, 16 chains | `make scan-shift xcheck`, run 12's placement |
| Clock report | skew at most 0.4 ns | 0.216 ns at the slow corner, 0.156 ns at the fast corner, every check passing, on run 41's routed and repaired layout | `make clock-report`, run 41 |
| Detailed routing | no violations | 0 after the router's passes and two antenna rounds (3,603 s at twelve threads); the sign-off's routing check passes on the repaired layout | detailed route and sign-off routing check, run 41 |
| DRC and LVS | none | both pass on run 41's repaired layout (the kit's main rules; its extra rules are left out above 10,000 cells as at a release, and density is not checked) | sign-off drc and lvs, run 41 |
| Antennas | none | none | sign-off antenna check, run 41 |
| Setup and hold, extracted | met in both modes at every corner | current RTL: setup -1.003 ns at the slow corner in func (204 endpoints, 72.98 ns in all), -3.786 ns before the routed repair; every hold, recovery and removal item passes (run 48). Run 41: -1.084 ns | sign-off slack, runs 48 and 41 |
| Slew and capacitance | within the Liberty limits, a buffer at each port | every port has its own buffer; 25 pins over slew and 34 over capacitance at the slow corner on the current RTL (run 48); 9 and 9 on run 41 | sign-off electrical check, runs 48 and 41 |
| Equivalence, gate simulation, crossings, grid, IR drop, power | pass | pass; 138.2 mW in the workload, static drop 0.55% (6.6 mV) | sign-off, run 41 |
| RTL against the final netlist | every register proved | run 41's routed netlist: 21,070 of 21,077 registers' next states and all 308 outputs proved, the rest with no difference in 64 random runs of 20,000 cycles | sign-off rtl check, run 41 |
| Full sign-off | SIGNOFF PASS | run 41 (flow of commit e8a55fb, RTL of e937d4e): SIGNOFF FAIL with 23 checks passing, among them rtl, equiv, gatesim, routing, antenna, drc, lvs, power and ir; drc failed only on its stale pending row (since removed); size, slack, electrical, goals and record open; scan shift, four-state run, clock report and routed floorplan check pass | `signoff run` and the routed checks, run 41 |

The bench, mutants and coverage figures come from `make mutants` (`signoff run signoff/pta.toml
--only lock,design,bench,mutants,coverage`). The runs are described in runs/ (runs.rst has the
table, route-first.rst run 9, route-second.rst run 10, route-third.rst runs 11 to 14,
engine-interface.rst the last RTL change).

## What is open

- Routing: since run 37 the floorplan routes with no overflow, and runs 38 and 41 routed with no
  router violation. The earlier overflow at the engines' region edges and its causes are described
  in runs/route-third.rst to runs/route-sixth.rst.
- Timing after routing (the main open item): run 41 reads -0.961 ns on the routed layout with the
  sign-off's parasitics and -1.084 ns after the routed repair, which made its own worst paths worse
  because the nets that it changes are timed as ideal wires inside the stage. Two structures stand
  behind the worst paths. The split before placement buffers each net above the fanout limit as a
  chain of up to 18 buffers (the thread and slot selects of each engine go through 9 to 18 of them),
  and the dispatcher reads its page table through a 128-way select. Removing the deep chains in the
  placement repair gained 0.1 ns at global route and cost TNS (run 42), and an estimate for the
  changed nets in the routed repair left the incremental router congested (run 41b), so neither
  was kept (runs/route-seventh.rst). The walker's deepest logic (``walk.remaining`` to
  ``walk.digest_bad``, about 45 cells) leaves -0.106 ns after the tree even with a repair margin of
  0.4 ns. The size cut reads the page table and the thread map through four-way multiplexers, which
  gave those paths about 1 ns more slack at placement (runs 43 and 44), and has not been routed.
- Slew and capacitance: 9 pins over each at the slow corner on run 41, all on buffers that the
  routed repair added. Every port now has a buffer of its own, and the macro BIST pins meet their
  limits.
- DRC: the kit's main rules pass on run 41; its extra rules are not run (as at a release of a
  design of over 10,000 cells), and density is not checked, since the block has no fill of its own.
- Design review R36 is fixed in the thread control, and the order run's case order_parked covers it.
  The random cases run for the fix found another fault: a segment that ends inside a header,
  followed by a partly old segment that skips about 300 bytes or more, stopped the engine (design
  review R37). The walker now frees the skipped pages at once, and the cases outside the testbench
  pass (runs/rtl-closure.rst); the order run's case order_skip covers it. Those cases also show that a
  partly old segment that extends a held header without completing it gives a wrong header when the
  hold is stored and re-read (design review R43). Each next-page entry of the page table now also
  keeps the byte at which a chained read enters the next page, and the walker relinks the last held
  page to the first walked byte behind the skip. The failing cases outside the testbench pass, and
  the order run's case order_extend covers it (runs/rtl-closure.rst, section Review row R43).
- Design review R44 and R45 are fixed. A held header that partly old segments take to five or six
  pages now unframes the connection as the interface specification requires (it was delivered
  framed, and a third such segment stopped the engines), and the page list holds its release while
  a relink waits. The order run's case order_pages covers R44 and fails on the RTL before the fix;
  its relink rounds cannot show the R45 fault from the ports (verification plan, Known weaknesses).
- Size: the sign-off's size check passes with 90,731 logic cells on the current RTL (commit
  fadf063) against at most 91,500, and about 30,500 planned, with three engines, the fewest allowed
  (90,217 before the port-fault mends, 85,696 on the frozen RTL, 94,802 before the cut). The page
  table, the thread map, the engine port stages of the placement unit and the head of each engine's
  output queue are read through the kit's four-way multiplexer, which synthesis never chooses
  itself (runs/rtl-closure.rst, section Size cut). The final revision's synthesis gives 97,675
  logic cells against at most 99,000 in its limits, after a second size cut of its checker
  (99,650 before it, runs/pi-first-synthesis.rst). That cut has not been placed, and an unplaced
  timing report shows one select net of its byte funnel on 249 pins.
- Placement of the current RTL (commit cd161cf, size cut and fixes of R44 and R45): -8.509 ns after
  the placement repair at four threads (run 45), because buffers that the timing-driven placement
  adds inside an engine's logic join no region and were kept up to 1 mm away. With those buffers
  moved to their pins before legalization (now in the flow) it reads -3.434 ns (run 45c), worst in
  engine 0's walker, whose logic spreads over most of its region (runs/route-seventh.rst). With the
  walker's setup restructure merged (one-hot slot selects, limit compares beside each count, the
  CRC lane mask from registers and a registered residue compare) the current RTL places at
  -0.911 ns (run 46), worst in engine 2's ``walk.header_slot`` to ``walk.task_base``, through an
  inverter of the engine's task request that the placer had drawn to the context arbiter. With such
  shared cells cloned at their split point it places at -0.366 ns (run 48), and run 48 was routed
  (runs/route-eighth.rst).
- The RTL after the size cut alone places at -0.259 ns after the placement repair (run 44), against
  -0.276 ns before it (run 40), and has not been routed. A version of the cut with the same function
  and 18 more cells placed at -5.923 ns (run 43) and was reverted, so the placed slack can move by
  several nanoseconds with any change of the netlist. Run 39 placed the R37 fix
  before the page free was registered and lost 6 ns (runs/route-sixth.rst).
- Throughput, counted with the segment buffer full (host ready held low until a segment beat has
  waited 64 cycles, then both ready inputs high): the workload run reads 998 ingress beats per 1000
  cycles against the locked goal of 1000 (commit ebed823). The case sustained (connections 0 to 15,
  both digests, placed 8 KB Data-In) takes a beat in every cycle since the read scheduler serves
  the engine on the host stream from its packet's first beat and starts idle engines beside another
  engine's line grant (987.2 before). In the workload's set engine 0 carries six connections
  against five on the others, and in about 2 of 1,000 cycles no line is read, because engine 0 has
  no read credit and the other engines have no waiting request. One connection, and two
  connections of one thread alternating, reach 995: each PDU start costs two passes, for the lines
  that hold the end of one region and the start of the next, and no other engine has work in those
  cycles (design plan, Throughput). The final revision's protected workload reads 995.
- RTL after the freeze: the two context slots, the connection change and early task read, the
  fixes of review rows R30 to R32 and R36, and the walker's placement decision from copies bring the
  netlist to 92,311 logic cells and 20,065 flip-flops (commit c5f4c72, runs/rtl-closure.rst). Run 34
  built it through the tree and a first look at global route.
- Mutants: the bar over all modules is met with one mutant to spare (27 of 30), and four survivors remain
  (doc/verification.rst).
- RTL check: the sign-off's rtl check passes on run 41's routed netlist (RTL of commit e937d4e),
  with 7 of 21,077 registers resting on 64 random runs of 20,000 cycles rather than a proof. It has
  not run on the RTL with the size cut and the fix of R44.
- Hand-off views: `make views` has run on a copy of a detailed-routed database of the current
  flow, with the finish stage's renaming applied, but not on a final database after the routed
  repair, so no view has been handed over.
- Routed timing of the current RTL: run 48 reads -1.003 ns (TNS -73.0 ns) after the routed repair, worst on the BIST port's
  read data, the walker's CRC family and engine 2's output queue head. The removal of
  serial rebuffer chains at global route took out the repeaters of long wires (6.5 ns of slew on
  the routed database), and the flow now repairs slew and capacitance again behind each removal,
  which has not been routed yet. The routed repair buffers only nets over a limit and otherwise
  resizes, since a resizing round on run 41 kept its gain once routed (-0.961 to -0.279 ns) where
  the round with buffers lost it (-1.202 ns).
- Not done: a sign-off of the current RTL's layout, a record of the sign-off figures
  (runs/signoff.csv), and the final revision's implementation.
Each open check stands in signoff/pending with its figure.

## Tools

The project needs `signoff`, the installed sign-off command, which judges every check; only its
SIGNOFF PASS counts as signed off. It also needs OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`)
with the ihp-sg13g2 platform, the IHP SG13G2 kit (`$PDK_ROOT`), Yosys with read_slang, Verilator,
KLayout with its Python module (`$PYTHON_EXE`), Python 3, and rumur for `make model`.

## Use

| Command | What it does |
|---|---|
| `make bench` | lock, design and the testbench's twelve runs through `signoff` |
| `make mutants` | the same, with mutants and coverage |
| `make place` | synthesis, floorplan, scan replacement, grid, placement and electrical repair in build/flow |
| `make cts` | clock tree with the SRAM early branches, and timing repair after it |
| `make route`, `make gds` | global and detailed routing, fill and final checks, then the GDS streamed out with KLayout (`GROUTE_ITERATIONS=N` and `DROUTE_ITERATIONS=N` stop the routers early for a first look) |
| `make eco` | timing repair on the routed database with extracted parasitics, and the changed nets routed again |
| `make views` | the hand-off views in build/flow/views from the final database: LEF abstract, netlist, SPEF and Liberty model at the slow and fast corners, and the SDC of each mode (integration notes, section Timing views) |
| `make signoff` | the GDS from a clean checkout, `signoff run signoff/pta.toml` in full, then the scan shift, four-state, clock and routed floorplan checks |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make flow-early` | `signoff run --early` on the placed design |
| `make scan-shift`, `make xcheck` | scan shift through all chains of the placed netlist, four-state reset run of the synthesized netlist, each with a `-fault` twin that must fail |
| `make clock-report` | skew, insertion delay and port registers on the clock-tree database (`CLOCK_ODB` names another) |
| `make picture` | runs/placement.png from the placed design |
| `make engines` | cell counts for three, four and five engines |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases (base) and tests/cases/pi (`pta_pi`) from the reference model |
| `make context-spacing` | the bench runs with the context write spacing assertion bound into the context arbiter |
| `make bench-pi` | the `pta_pi` bench (the base bench with eco/pi/tb/pta_tb.patch applied) through `signoff run signoff/pta_pi.toml`, on the patched RTL in build/pi/rtl |
| `make ci` | what CI runs: mutants, the flow through placement, the floorplan check and its fault case, and the early run |

CI runs `.ci/run`, which installs what it needs and calls `make -j2 ci`, so that the mutants and
the flow run side by side. The test command is `make ci`. `.ci/run` passed here from an empty
build/ with HOME unset on commit fbe491f (the frozen RTL), in 37 minutes while run 12's sign-off
shared the machine: design, bench, coverage and mutants pass, the floorplan check passes and
catches its rotated macro, and the early run's port budgets are open as signoff/pending lists
them. Its placement repeated run 12's figures exactly (-0.550 ns, TNS -28.844 ns, hold -0.553 ns
before the tree). It passed again on commit e1a24c6, which synthesized without the state machine
pass, in 30 minutes, and that setting was then taken out for its placed slack (runs/route-third.rst),
and the flow that CI ran was again that of fbe491f. It passed on commit eb7e6d1 (32 minutes), with
the merge proof, the merge netlist check and both their twins, and on commit 3538d0f, the new strap
pitch (about 35 minutes, exit status 0); later commits change only records and signoff/pending.
The checkouts stood beside the locked limits, so the lock check compared them and passed. The 20-minute aim is missed, mostly by synthesis and timing-driven global placement.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench |
| model/ | the Python reference model, the case generator and the Murphi models |
| tests/cases/ | stimulus and expected output, generated by model/gen_cases.py |
| constraints/ | SDC for `func` and `shift` |
| flow/ | synthesis settings and the Tcl stages |
| scripts/ | floorplan check, scan and four-state check support, clock report, band crossing count, cell count and placement picture |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | plan, interface specification, units, integration notes, review, verification plan, models |
| runs/ | run table, run records and the placement picture |
