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
build/pi/rtl (6,541 logic cells more than the base on the RTL of commit e4917a7, against 2,500 planned,
runs/pi-first-synthesis.rst). A chunk that holds only protection bytes is sent as one
beat without bytes, so that every placed descriptor keeps one packet (design review R34). Its
testbench (eco/pi/tb) passes all twelve runs on that RTL. `signoff run signoff/pta_pi.toml` in
full on the current RTL passes lock, design, size, bench, coverage and mutants, and gate
simulation passes its twelve runs on the synthesized netlist (RTL of commit 373a147). On the RTL of
commit e4917a7 its testbench passes all twelve runs (`make bench-pi`), its ingress figure, counted
with the segment buffer full, reads 999 against the goal of 1000, and its synthesis gives 97,392
logic cells against at most 99,000 (`make pi-synth`). It is not implemented, so every check that
needs a layout stands open in signoff/pending.

![Placement of run 58: segment buffer macros north, context macros south, both at the core's ends, flip-flops coloured by unit](runs/placement.png)

Flip-flops are coloured by unit (engines 0 to 2 red, orange and olive, dispatcher blue, ingress
cyan, placement unit green, context arbiter purple) and logic is grey (`make picture` on run 58). runs/layout.png shows the
routed layers of run 57 after its routed repair (`make layout-picture`).

The design is not signed off. The last routed layout, run 57, carries the RTL of commit 8810493
with the flow of commit cbe221e. Its full sign-off ended with 25 checks passed before landing,
among them equiv, gatesim (24 of 24), routing, antenna, drc, lvs, grid, power, ir, mutants and
coverage, every hold item is met, and slack (-3.343 ns) and electrical (one pin over the
capacitance limit) stand open in signoff/pending. The rtl, goals, record and other closing checks
had not finished, so their results on run 57 are not known here (runs/route-twelfth.rst).

The current RTL (commit e4917a7) is not routed yet. It keeps the walker's header fields in
registers of their own, so that the header decision no longer reads the output queue through its
entry select (runs/header-copies.rst). It mends part of the ingress rate with the buffer full: the
arrival number of an engine's walk is found among its last four records, the next engine is named
among the engines with lines still to read, the descriptor FIFO holds three entries, and a segment
with held bytes no longer waits for the other slot's walk (runs/throughput-uneven.rst). Cells were
saved in the CRC32C, the BIST port and the context arbiter. Run 58 builds it with the flow of run
57 and reads -1.131 ns after the placement and -2.686 ns after global route and its antenna
rounds, against -2.363 and -2.934 ns for run 57, with no overflow. Its detailed route waits for the rest of the rate mend, so that the
block is laid out once for it. No ECO or metal-change script of an earlier layout is kept, because
every layout so far is a new run of the flow. The run records are in runs/ (runs.rst has the table
of every run).

The estimates before routing now take wire capacitance fitted to the kit's extraction rules on a
routed database (`make rc-fit`). The platform's layer values put Metal5 at less than half of its
extracted capacitance and the estimates carried no corner factor, so every figure before routing
up to run 52 was optimistic by about 1.3 ns (run 52's placement reads -0.410 ns with the old values
and -1.688 ns with the fitted ones). Run 51, the last routed run before, read -2.095 ns once
extracted against -0.472 ns at global route.

The RTL was frozen at commit 97f43a1, and the changes since have each a reason from a report, a
review or a failing test (runs/rtl-closure.rst). The 50% rule gives its netlist a core of 4,808.6 x
1,202.0 um (318 rows of 10,018 sites, 4.00:1) in a die of 4,827.8 x 1,224.7 um, and
`flow/floorplan.tcl` keeps that outline for every later netlist.

## Targets and results

Layout figures after global route are from run 57, which built the RTL of commit 8810493 with
the flow of commit cbe221e (runs/route-twelfth.rst), and the sign-off rows from its full sign-off,
unless the source names another run. Figures up to global route are given for run 58 on the
current RTL as well. Bench, rate, mutant, coverage and size figures are from commit e4917a7.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Ingress throughput, 16 connections | at least 1000 beats per 1000 cycles, counted with the segment buffer full | 1000 in the workload run; the case sustained, connections 0 to 15 with both digests and placed 8 KB Data-In, 1000.0 | bench, commit e4917a7 |
| Ingress throughput, other connection sets | at least 1000 beats per 1000 cycles, with connections on more than one engine | 16 of the 28 sets of `make rates` on more than one engine take a beat in every cycle, among them connections 1 to 4 (case uneven) and 95 120 140 105; the others read 992.5 (a random set with no Data-In placed) to 999.9, among them connections 0 to 7 at 999.3 and 0 to 15 not placed at 998.8, so the cases eight_placed and sixteen_unplaced fail; every set below 1000 has two or more connections on one thread or sends header records | `make rates` and bench, commit e4917a7; runs/throughput-uneven.rst |
| One connection | at least 1000 beats per 1000 cycles, counted with the segment buffer full | 995 (995.7 over 20,000 cycles), two passes at each PDU start | bench and `make rates`, commit e4917a7 |
| Two connections alternating on one thread | at least 1000 beats per 1000 cycles; at least 995 as the design plan allows | 995 in the single run; over 20,000 cycles 995.3 with every Data-In placed and 995.1 with none placed, so the cases shared_placed and shared_unplaced pass in the backpressure run | bench and `make rates`, commit e4917a7 |
| Header-only PDUs, 16 connections | at least 250 per 1000 cycles | 286 | bench, commit e4917a7 |
| Placed Data-In of 16 data bytes, one connection and task | at least 125 per 1000 cycles (one in 8 cycles, design plan) | 140 | bench (case short_placed), commit e4917a7 |
| Context turnaround | at most 6 cycles | 3 | bench |
| Testbench | every run passes | 12 of 12 runs, with the page audit at the end of every run, the case shared_mixed in the split run and shared_placed and shared_unplaced in the backpressure run; the rate cases eight_placed (999.3) and sixteen_unplaced (998.8), run alone, fail; the runs take 44 to 55 s in all beside other jobs, above the 40 s that the sign-off advises | `make bench` and `make mutants`, commit e4917a7 |
| Mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 19 of 20; the survivors are of the kinds that the verification plan describes | `make mutants`, commit e4917a7 |
| Coverage | 90% of lines and branches | 98.3% lines, 97.4% branches | `make mutants`, commit e4917a7 |
| Size | about 30,500 cells; at most 91,500 in the sign-off limits | 90,851 (synthesis count) logic cells; 91,370 on the RTL of run 57 | synthesis of run 58, commit e4917a7 |
| Outline | 4:1 at 50% utilization | 4,808.6 x 1,202.0 um, 4.00:1, 50.0% (65% after the placement repair, 69% at global route) | floorplan check, run 17; stages, run 57 |
| Macros, pins, halos, chains, layers | as the plan places them | all pass on the routed layout: macro pairs at the core's ends, no cell within 40 um of a macro, 16 chains of 1,323 to 1,324 flip-flops; its twin (a turned macro, a second load on the synchronizer) fails as it must | routed floorplan check, run 57 |
| Setup at the slow corner, 8.695 ns, after placement | slack no worse than -0.43 ns | -2.363 ns, TNS -1,922.9 ns; run 58 -1.131 ns, TNS -492.5 ns | placement repair, runs 57 and 58 |
| Setup after the clock tree and its repair | met | -2.420 ns, TNS -1,850.9 ns, hold +0.050 ns; run 58 -1.146 ns, TNS -138.8 ns, hold +0.050 ns | tree repair, runs 57 and 58 |
| Setup at global route | met | -2.934 ns, TNS -2,241.8 ns after its repair (-3.800 ns before); run 58 -2.686 ns, TNS -352.2 ns after its repair and antenna rounds (-1.542 ns before, -1.118 ns after the setup repair alone) | global route, runs 57 and 58 |
| Global route overflow | none | none, 17.83 m of wire; run 58 none, 17.77 m | global route, runs 57 and 58 |
| Detailed routing | no violations | 0 after the router's passes and its antenna rounds (2,887 s at twelve threads); the sign-off routing check passes | detailed route and sign-off routing check, run 57 |
| Setup and hold, extracted | met in both modes at every corner | setup -3.343 ns at the slow corner in func (1,911 of 44,379 endpoints, 1,950 ns in all; -3.459 ns routed before the repair); every hold item passes (+0.050 ns in the flow) | sign-off slack, run 57 |
| Slew and capacitance | within the Liberty limits, a buffer at each port | every port has its own buffer; no pin over slew, 1 over capacitance (engine 0's `walk.out.read_lane[18]` multiplexer, 346.8 fF against 300 at the slow corner) | sign-off electrical check, run 57 |
| DRC and LVS | none | both pass (the kit's main rules; its extra rules are left out above 10,000 cells as at a release, and density is not checked) | sign-off drc and lvs, run 57 |
| Antennas | none | none | sign-off antenna check, run 57 |
| Equivalence, gate simulation, crossings, grid, IR drop, power | pass | pass | sign-off, run 57 |
| RTL against the final netlist | every register proved | not finished on run 57 when this revision landed; on run 55 open: 2,789 of 21,050 registers not shown equal | sign-off rtl, run 55 |
| Constraints and taps | `signoff run --early` | sdc passes with the port budgets of both modes | `make flow-early`, commit d54a052 (placement of that commit's CI build) |
| Scan shift, four-state reset | pass | pass on the routed netlist: 16 chains of 1,323 to 1,324 flip-flops shifted (3,988 cycles), and a reset in traffic with 0 unknown or wrong outputs over 2,372 cycles; each twin fails as it must | `make scan-shift xcheck`, run 57 |
| Clock report | skew at most 0.4 ns | 0.264 ns at the slow corner, 0.150 ns at the fast corner, every check passing on the routed layout; its twin fails as it must | `make clock-report`, run 57 |
| Full sign-off | SIGNOFF PASS | not finished at landing: 25 checks pass, slack and electrical open, rtl, goals and record not yet reported | `signoff run signoff/pta.toml`, run 57 |

## What is open

- Timing after routing. Run 57 (RTL of 8810493) reads -3.343 ns at the slow corner in func after
  two rounds of routed repair (1,911 of 44,379 endpoints, 1,950 ns in all), worst in engine 0's
  walker (``walk.header_select`` to ``walk.list_count``). The current RTL keeps the BHS fields in
  registers of their own, and run 58 places it at -1.131 ns (run 57: -2.363 ns, run 53: -1.614
  ns), with the worst endpoints in the walker's CRC32C and store registers and the thread
  control's skip count, each about -1.1 ns. At global route the setup repair reaches -1.118 ns and
  the antenna rounds behind it leave -2.686 ns, worst from the output queue's fill through the
  pass decision to ``walk.list_count``, 10.1 ns through 35 cells, which only a register in front
  of the pass decision would shorten (runs/header-copies.rst). Run 58 is not routed.
- Slew and capacitance: run 57 has no pin over the slew limit and 1 over the capacitance limit,
  engine 0's ``walk.out.read_lane[18]`` multiplexer (346.8 fF against 300 at the slow corner). Every
  port has its own buffer.
- RTL check: its run on run 57 had not finished when this revision landed. On run 55's final
  netlist 2,789 of 21,050 registers were not shown equal to the RTL, first ``dispatch.link_block``
  and ``dispatch.relink_entry``, with 54 registers of the RTL and 42 of the netlist without a
  partner, chiefly the walkers' ``take_select``, ``header_select``, ``task_state``, ``walk_state``
  and ``held_page`` and the thread control's ``settle_return``. Why the check pairs them with
  nothing was not found, nor whether any difference is real. Run 57's final netlist passes all
  twelve runs of gate simulation at both corners and equiv. The check last passed on run 41.
- Throughput, counted with the segment buffer full (host ready held low until a segment beat has
  waited 64 cycles, then both ready inputs high). The workload run, the cases sustained and uneven
  and 16 of the 28 sets of `make rates` with connections on more than one engine take a beat in
  every cycle. The others lose cycles at the walk end of the engine on the host stream, where only
  one other engine holds work and that engine has room for fewer lines than are in flight, because
  it filled its output queue while the host engine paused at a PDU start, or where header records
  make the host stream change engine every few beats. Connections 0 to 7 read 999.3 and 0 to 15 with
  no Data-In placed 998.8, so the cases eight_placed and sixteen_unplaced fail and run alone, and the
  lowest set reads 992.5 (runs/throughput-uneven.rst). About three more lines of room per engine or
  a shorter pause of the walk at a PDU start would cover it; a seventh input FIFO line costs about
  1,800 logic cells against 649 left under the limit. One connection reads 995 and two connections of
  one thread 995.3 and 995.1 over 20,000 cycles, at the 995 that the design plan allows them and
  below the requirement, because each PDU start costs the walk two passes. The final revision reads
  999 in its protected workload and 999.6 for connections 0 to 15 with protection on.
- Size: the synthesis of commit e4917a7 gives 90,851 logic cells against at most 91,500 (about
  30,500 planned), with three engines, the fewest allowed. The final revision's synthesis gives
  97,392 logic cells against at most 99,000 (`make pi-synth`).
- The final revision is not implemented. `signoff run signoff/pta_pi.toml` in full on the RTL of
  commit 373a147 passed lock, design, size, bench, coverage and mutants, and gate simulation passes its twelve
  runs on the synthesized netlist; every check that needs a layout stands in signoff/pending.
- DRC: density is not checked, since the block has no fill of its own, and the kit's extra rules
  are left out above 10,000 cells as at a release.
- Hand-off views: `make views` has run on a copy of a detailed-routed database, not on a final one.
- Mutants: 27 of 30 over all modules and 19 of 20 in control logic on commit e4917a7, with the
  survivors described in the verification plan, whose Known weaknesses section lists what no run
  covers.
- Record: runs/signoff.csv has no row, since no layout has passed the sign-off.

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
| `make rc-fit` | the capacitance per micron of each routing layer, fitted against the extraction of a detailed-routed database, which the estimates of every stage take (`set_flow_rc`) |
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
the flow run side by side. The test command is `make ci`. It passed on commit aa64472 in 2,110 s,
and `make -j2 ci NUM_CORES=2 SIGNOFF_CORES=2` passed here from an empty build/ with HOME unset on
commit e4917a7 in 2,286 s beside a flow run: design, bench, coverage and mutants, the context
spacing runs, the floorplan check and its rotated-macro twin, and the early run's constraints. The flow beyond placement is outside
CI, since a routed run takes about four hours on this machine (run 55).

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
