# Easterly-PTA

Easterly-PTA is the iSCSI PDU thread array of a 10GbE storage NIC. It takes TCP payload segments
from the TCP receive engine on a 128-bit AXI4-Stream, keeps them in an 8 KB segment buffer, walks
each connection's byte stream in one of six framing threads, checks the iSCSI headers and CRC32C
digests, and hands headers and data to the host DMA engine, with Data-In payload placed at its host
address. It is one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros, in a strip of about
4:1 between the TCP receive engine (north) and the host DMA engine (south). This repository holds
the base revision `pta` with three framing engines. The final revision `pta_pi`, with T10
protection information, is specified and modelled, with its cases in tests/cases/pi. Its RTL is a
patch and two new modules in eco/pi, which `make pi-rtl` applies to a copy of the frozen RTL in
build/pi/rtl, and its first synthesis is recorded in runs/pi-first-synthesis.rst. Its testbench
and sign-off are not started.

![Placement of run 12: segment buffer macros north, context macros south, flip-flops coloured by unit](runs/placement.png)

Flip-flops are coloured by unit (engines 0 to 2 red, orange and olive, dispatcher blue, ingress
cyan, placement unit green, context arbiter purple) and logic is grey. runs/layout.png shows the
routed layers of run 12. The design is not signed off. Run 12 placed it, built the clock tree and
routed it, but global routing keeps about 3,100 edges of overflow, all of it in the west half of
the band, and the detailed route's first pass left 128,277 violations, mostly shorts on Metal2 and
Metal3. Its full sign-off ran to its end with SIGNOFF FAIL: 20 checks pass; rtl, routing, drc, lvs, clocks
and record fail; antenna, slack, electrical and sdc are open (runs/route-third.rst). Run 13, with
the power straps set apart, repeated run 12 up to the tree and cut the overflow to 1,753 edges. Run 14 rebuilt the same flow from an empty build folder on a newly installed
machine and repeated run 13 exactly, and its routed-database repair stopped in the detailed route
(runs/route-third.rst).

The RTL is frozen at commit 97f43a1. The 50% rule gives its netlist a core of 4,808.6 x 1,202.0
um (318 rows of 10,018 sites, 4.00:1) in a die of 4,827.8 x 1,224.7 um, and `flow/floorplan.tcl`
keeps that outline for every later netlist. Since the freeze an RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Figures are from run 12, which built the frozen RTL with the flow of commit b1719e0, unless the
source names another run. The sign-off rows come from run 12's full sign-off (runs/route-third.rst).

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput, 16 connections | at least 1000 beats per 1000 cycles | 1000 | bench |
| One connection | at least 1000 beats per 1000 cycles | 1000 | bench |
| Header-only PDUs, 16 connections | at least 250 per 1000 cycles | 287 | bench |
| Context turnaround | at most 6 cycles | 3 (2 before commit aa4371d) | bench |
| Testbench | every run passes | 12 of 12 runs | bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 (commit aa4371d) | mutants |
| Coverage | 90% of lines and branches | 98.2% lines, 96.5% branches (commit aa4371d) | coverage |
| Size | about 30,500 cells | 85,696 logic cells, 18,445 flip-flops | synthesis, run 12 |
| Outline | 4:1 at 50% utilization | 4,808.6 x 1,202.0 um, 4.00:1, 50.0% (55.1% as placed, 57% after the placement repair, 63% after the tree) | floorplan check and stages, run 12 |
| Macros, pins, halos, chains, layers | as the plan places them | all pass, 16 chains of 1,152 to 1,153 | floorplan check, run 12 |
| Setup at the slow corner, 8.695 ns, after placement | slack no worse than -0.43 ns | -0.550 ns, TNS -28.8 ns (run 10: -0.416 ns) | placement repair, run 12 |
| Setup after the clock tree and its repair | met | -0.381 ns, TNS -8.62 ns | tree repair, run 12 |
| Setup at global route | met | -1.395 ns, TNS -139 ns, estimated from the global routes | global route, run 12 |
| Hold | met at slow and fast | 0.048 ns after the tree, -0.832 ns estimated at global route on a reset removal check | tree repair and global route, run 12 |
| Global route overflow | none | 3,098 after ten congestion iterations (run 11, the RTL before the freeze: 3,376); 1,753 with the power straps of commit 3538d0f (run 13), setup at global route -1.022 ns | global route, runs 12 and 13 |
| Constraints and taps | `signoff run --early` | PARTIAL, port budgets open | early run on run 12's placement |
| Scan shift, four-state reset | pass | pass, 16 chains | `make scan-shift xcheck`, run 12's placement |
| Clock report | skew at most 0.4 ns | 0.739 ns at the slow corner, 0.648 ns at the fast corner | `make clock-report`, run 12's tree |
| Detailed routing | no violations | 128,277 after the router's first pass; 44,245 in the sign-off's routing check (4 of 24 rules hold) | detailed route and sign-off routing check, run 12 |
| DRC and LVS | none | DRC 3 of 18 items pass (Metal2 space 11,662 markers, Metal4 1,562, Metal3 958, Metal5 869, and ten more rules); LVS 5,264 shorts | sign-off drc and lvs, run 12 |
| Antennas | none | 1,189 nets over the ratio, worst 2,230 against 200, with no antenna repair in the first look | sign-off antenna check, run 12 |
| Setup and hold, extracted | met in both modes at every corner | setup -2.50 ns (3,195 endpoints), hold -0.355 ns at the fast corner (601 endpoints), on the shorted layout | sign-off slack, run 12 |
| Slew and capacitance | within the Liberty limits | 171 pins over slew and 118 over capacitance at the slow corner | sign-off electrical check, run 12 |
| Equivalence, gate simulation, crossings, grid, IR drop, power | pass | pass | sign-off, run 12 |
| RTL against the final netlist | every register proved | 2,085 of 18,466 registers not shown equal, all from one register that synthesis shares between `task_granted` and the task read pipe; with it split out in a copy, every register proved. `make merge-proof` and `make merge-netlist` stand in (a tool row in signoff/pending) | sign-off rtl check, run 12, and a probe |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL: 20 pass; rtl (tool row), routing, drc, lvs, clocks (a stale pending row, gone since c638c73) and record fail; antenna, slack, electrical, sdc open. Scan shift and four-state run pass; clock report fails on skew, routed floorplan check on the synchronizer's fanout | `make signoff`, run 12 |

The bench, mutants and coverage figures come from `make mutants` (`signoff run signoff/pta.toml
--only lock,design,bench,mutants,coverage`). The runs are described in runs/ (runs.rst has the
table, route-first.rst run 9, route-second.rst run 10, route-third.rst runs 11 to 14,
engine-interface.rst the last RTL change).

## What is open

- Routing: global routing keeps overflow where an engine's region meets the middle units, and the
  detailed route shorts there. Narrower engine interfaces (97f43a1) cut about 170 wires an engine
  but not the count at the west waist, where engine 1's own nets and the middle units' nets make up
  two thirds of the 3,400 crossings. Holding engine 1 next to engine 2 instead cleared the west
  half and cut the overflow to 2,217, but moved it to engine 1's new edge and left setup at global
  route at -2.1 ns (runs/route-third.rst). A region for the middle units stops timing-driven
  placement with RSZ-2008, an internal error of the resizer's rebuffering, in every form tried.
  The via stacks under the TopMetal1 power straps held a quarter of the overflow; with the straps
  twice as far apart and clear of the waist (commit 3538d0f), the same global route on run 12's
  tree kept 1,753 edges instead of 3,098, and run 13's detailed route's first pass left 124,135
  violations against 128,277. The grid alone does not clear the waist.
- Timing after routing: setup -2.50 ns and hold -0.355 ns in run 12's sign-off of its shorted layout,
  with setup -1.4 ns estimated at global route. The routed-database repair has not run.
- Clock skew: 0.739 ns between gated branches of the tree at the slow corner against 0.4 ns.
- Size: 85,696 logic cells against about 30,500 planned, with three engines, the fewest allowed.
- Port budgets: the locked limits give the scan ports a budget only in `shift` and the functional
  ports only in `func`, while the constraints time every port in both modes, as the plan asks.
- Throughput: two connections of one thread that alternate segments reach about 850 ingress beats
  per 1000 cycles, found outside the bench (doc/verification.rst, known weaknesses).
- Mutants: the bar over all modules is met with no margin, and five survivors remain
  (doc/verification.rst).
- RTL check: the sign-off's rtl check does not follow one register that synthesis shares between
  `ctxarb.task_granted` and the first stage of the task read pipe, and so leaves 2,085 registers
  unproved. Version 1.6d of the command fails in the same way (run 14). The project's merge proof and netlist check stand in for that register, and the row
  is a tool row.
- Not done: a routed layout without shorts, the timing repair on the routed database
  (`flow/eco.tcl` ran its repair in run 14 and then stopped in the detailed route with DRT-1010 on
  68 nets whose first-pass wires have a diagonal step), a record of the sign-off figures (runs/signoff.csv),
  and the final revision.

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
| `make signoff` | the GDS from a clean checkout, `signoff run signoff/pta.toml` in full, then the scan shift, four-state, clock and routed floorplan checks |
| `make check-floorplan` | floorplan and scan targets on the placed design |
| `make flow-early` | `signoff run --early` on the placed design |
| `make scan-shift`, `make xcheck` | scan shift through all chains of the placed netlist, four-state reset run of the synthesized netlist, each with a `-fault` twin that must fail |
| `make merge-proof`, `make merge-netlist` | the induction proof that the first stage of the context arbiter's task read pipe equals `task_granted` in the RTL, and the check that the netlist (`MERGE_ODB`, the placed database unless named) holds the two as one register, each with a `-fault` twin that must fail; they stand in for the sign-off's rtl check on that merge |
| `make clock-report` | skew, insertion delay and port registers on the clock-tree database (`CLOCK_ODB` names another) |
| `make picture` | runs/placement.png from the placed design |
| `make engines` | cell counts for three, four and five engines |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases (base) and tests/cases/pi (`pta_pi`) from the reference model |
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
