# Easterly-PTA

Easterly-PTA is the iSCSI PDU thread array of a 10GbE storage NIC. It takes TCP payload segments
from the TCP receive engine on a 128-bit AXI4-Stream, keeps them in an 8 KB segment buffer, walks
each connection's byte stream in one of six framing threads, checks the iSCSI headers and CRC32C
digests, and hands headers and data to the host DMA engine, with Data-In payload placed at its host
address. It is one flat block in IHP SG13G2 at 115 MHz with eight SRAM macros, in a strip of about
4:1 between the TCP receive engine (north) and the host DMA engine (south). This repository holds
the base revision `pta` with three framing engines. The final revision `pta_pi`, with T10
protection information, is not started.

![Placement of run 10: segment buffer macros north, context macros south, flip-flops coloured by unit](runs/placement.png)

Flip-flops are coloured by unit (engines 0 to 2 red, orange and olive, dispatcher blue, ingress
cyan, placement unit green, context arbiter purple) and logic is grey. runs/layout.png shows the
routed layers of run 9. The design is not signed off. Run 9 placed it within the placement
target and routed it globally without overflow, but its detailed route does not close: after two
router passes 43,028 violations remain, mostly shorts on Metal2 and Metal3 where every wire
between engines 0 and 1 and the middle of the band passes between the macro rows. Run 10 tried
other engine regions and a region for the middle units to thin that traffic, and none of them
took the count below about 3.8 nets per micrometre of band (runs/route-second.rst).

## Targets and results

Figures are from run 9, which built commit 6e39506's RTL with the flow of commit 98ba76d, unless
the source names run 10 (RTL c685141, flow c025e8b with the engine regions of commit 2d59681),
which stopped in global routing.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput, 16 connections | at least 1000 beats per 1000 cycles | 1000 | bench |
| One connection | at least 1000 beats per 1000 cycles | 1000 | bench |
| Header-only PDUs, 16 connections | at least 250 per 1000 cycles | 287 | bench |
| Context turnaround | at most 6 cycles | 3 (commit aa4371d, 2 before it) | bench |
| Testbench | every run passes | 12 of 12 runs | bench |
| Mutants | 26 of 30, and 14 of 20 in control logic | 26 of 30, 19 of 20 (commit aa4371d) | mutants |
| Coverage | 90% of lines and branches | 98.2% lines, 96.5% branches (commit aa4371d) | coverage |
| Size | about 30,500 cells | 85,696 logic cells, 18,445 flip-flops (commit aa4371d; run 10: 84,619 and 18,532) | synthesis |
| Outline | 4:1 at 50% utilization | 4,811.5 x 1,198.3 um, 4.02:1, 50.0% (54.6% as placed, 63% after the tree) | floorplan check and stages, run 10 |
| Macros, pins, halos, chains, layers | as the plan places them | all pass, 16 chains of 1,158 to 1,159 | floorplan check, run 10 |
| Setup at the slow corner, 8.695 ns, after placement | slack no worse than -0.43 ns | -0.242 ns, TNS -0.39 ns (run 10: -0.416 ns, TNS -9.3 ns) | placement repair, runs 9 and 10 |
| Setup after the clock tree and its repair | met | -0.228 ns, TNS -1.17 ns (run 10: -0.443 ns, TNS -4.45 ns) | tree repair, runs 9 and 10 |
| Setup at global route | met | -1.067 ns, TNS -102 ns, estimated from the global routes | global route, run 9 |
| Hold | met at slow and fast | 0.049 ns after the tree (run 10: 0.047 ns), -0.131 ns estimated at global route | tree repair and global route, runs 9 and 10 |
| Global route overflow | none | 0 (run 10: 12,782 after the first pass, not cleared in 18 iterations) | global route, runs 9 and 10 |
| Constraints and taps | `signoff run --early` | PARTIAL, port budgets open | early run, run 10 in CI |
| Scan shift, four-state reset, clock report | pass | scan shift (16 chains) and four-state pass in runs 9 and 10; clock skew 0.654 ns (run 10: 0.758 ns) against 0.4 ns | `make scan-shift xcheck clock-report`, runs 9 and 10 |
| Detailed routing | no violations | 43,028 after two router passes (107,169 after the first) | detailed route, run 9 |
| Antennas | none | 326 nets over the ratio, worst 513 against 200 | sign-off antenna check, run 9 |
| Setup and hold, extracted | met in both modes at every corner | setup -2.06 ns (1,208 endpoints), hold -0.162 ns from scan_in, on the shorted layout | sign-off slack, run 9 |
| Equivalence, gate simulation, crossings | pass | pass on the routed netlist | sign-off, run 9 |
| Full sign-off | SIGNOFF PASS | stopped after 23 minutes: 17 checks passed; antenna, electrical, slack and clocks failed; sdc open; rtl, routing, ir, drc, lvs and the rest not reached | `make signoff`, run 9 |

The bench, mutants and coverage figures come from `make mutants` (`signoff run signoff/pta.toml
--only lock,design,bench,mutants,coverage`). The runs are described in runs/ (runs.rst has the
table, route-first.rst run 9, route-second.rst run 10).

## What is open

- Routing: the west half of the band carries 3,700 to 4,000 nets through the 856 um between the
  north and south macro rows, where Metal3 and Metal5 have about 4,100 tracks, so the detailed
  route shorts (runs/route-first.rst). Run 10 moved engine 1 and tried a region for the
  dispatcher, placement unit and configuration unit (runs/route-second.rst). The middle region
  stops timing-driven placement with RSZ-2008 (a tool error, kept out of the flow), and without
  timing-driven placement the repaired slack is -3.54 ns. Moving engine 1 into the ingress window
  made global routing worse (12,782 of overflow after the first pass, against 886 for run 9),
  but run 9's regions now stop timing-driven placement of the current netlist with the same
  RSZ-2008, so the flow keeps run 10's. The engines' size and the
  width of their interfaces decide the count, so the next step lies in the RTL.
- Timing after routing: setup misses by 1.07 ns at global route in run 9, on the framing engines'
  walk state into their output buffers. The registered sequence successor (commit 86a719c) is in
  run 10's netlist, which has not been routed.
- Clock skew: 0.758 ns over all registers at the slow corner against 0.4 ns in run 10, from the
  clock gates' branches, which now get leaf buffers to meet the fanout limit of 8.
- Size: 85,696 logic cells against about 30,500 planned, with three engines, the fewest allowed.
- Port budgets: the locked limits give the scan ports a budget only in `shift` and the functional
  ports only in `func`, while the constraints time every port in both modes, as the plan asks.
- Throughput: two connections of one thread that alternate segments reach about 850 ingress beats
  per 1000 cycles, found outside the bench (doc/verification.rst, known weaknesses).
- Mutants: the bar over all modules is met with no margin, and five survivors remain
  (doc/verification.rst).
- Not done: a complete full sign-off of a routed design, the timing repair on the routed
  database (`flow/eco.tcl`, written and not yet run), RTL freeze, and the final revision.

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
| `make clock-report` | skew, insertion delay and port registers on the clock-tree database (`CLOCK_ODB` names another) |
| `make picture` | runs/placement.png from the placed design |
| `make engines` | cell counts for three, four and five engines |
| `make model` | the two Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make ci` | what CI runs: mutants, the flow through placement, the floorplan check and its fault case, and the early run |

CI runs `.ci/run`, which installs what it needs and calls `make -j2 ci`, so that the mutants and
the flow run side by side. The test command is `make ci`. `.ci/run` passed here from an empty
build/ with HOME unset on commit 7608463, in 62 minutes while other placement and routing runs
shared the machine: design, bench, coverage and mutants pass, the floorplan check passes and
catches its rotated macro, and the early run's port budgets are open as signoff/pending lists
them. Its placement repeated run 10's figures exactly (-0.416 ns, TNS -9.324 ns, hold -0.591 ns,
3,262,380 um2). The 20-minute aim is missed, mostly by synthesis and timing-driven global
placement.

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
