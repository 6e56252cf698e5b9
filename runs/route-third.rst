Third routed run
================

Runs 11 and 12 were started by ``make signoff GROUTE_ITERATIONS=10 DROUTE_ITERATIONS=0
SIGNOFF_CORES=12`` in a clean checkout, so that the first full sign-off of a routed ``pta``
would run to its end however much overflow the routers left. The placement and tree stages of
both were taken from build folders whose inputs had the same content, as the flow's checksums
decide: run 11 from run 10's (RTL c685141), run 12 from a build of the narrowed engine interfaces
(runs/engine-interface.rst) in which ``make place`` and ``make cts`` had run in full.

Run 11
------

Run 11 built commit 7162b5b, whose RTL and stages up to the tree are run 10's. Its first global
route took more than an hour and did not end. After each ten congestion iterations the router
took the tree builder's spacing rule off one clock net and ran all ten again, about 12 minutes a
round::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_0_ctxarb.request\[0\].conn_clk

The tree had given 1,689 nets such a rule, so the stage was stopped after four rounds, and since
commit 517cc6a the global route stage takes the rules off before it routes. Started again, the
stage ended its ten iterations in 13 minutes with 3,376 edges of overflow (12,782 after the first
pass in run 10)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          608739        391554           64.32%             1 /  5 / 553
   Metal3         1478921        933415           63.11%             8 /  1 / 1029
   Metal4         1041126        303081           29.11%             1 /  8 / 781
   Metal5         1582614        576065           36.40%            14 /  0 / 1013

The antenna repair then put in 488 diodes and routed 3,245 nets again against that congestion on
one thread, and its first round had not ended after 65 minutes. Run 11 was stopped there, and
since commit b1719e0 a first look (``GROUTE_ITERATIONS`` set) skips the repair at global route,
as the detailed route's first look skips its antenna rounds.

Run 12
------

Run 12 built commit 97f43a1, the narrowed engine interfaces, with the flow of commit b1719e0.
Timing-driven global placement ran through with run 10's engine regions (no RSZ-2008), and the
stages ended at:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Run 10
     - Run 12
     - Note
   * - Setup after the placement repair
     - -0.416 ns, TNS -9.3 ns
     - -0.550 ns, TNS -28.8 ns
     - limit -0.43 ns
   * - Setup and hold after the tree and its repair
     - -0.443 ns, +0.047 ns
     - -0.381 ns, +0.048 ns
     - 
   * - Area after the tree
     - 3,603,495 um2, 63%
     - 3,644,250 um2, 63%
     - 
   * - Clock skew, slow and fast corner
     - 0.758 ns, 0.473 ns
     - 0.739 ns, 0.648 ns
     - limit 0.4 ns
   * - Nets across x = 1,950 um after the placement repair
     - 3,370
     - 3,400
     - 
   * - Overflow after ten congestion iterations
     - 3,376 (run 11)
     - 3,098
     - 

The scan shift passed on all 16 chains of 1,152 and 1,153 flip-flops, the four-state run and the
floorplan check passed and the check caught its rotated macro, and the early run was open only on
the port budgets that signoff/pending lists.

The interface narrowing took about 170 wires from each engine, but the count at the west waist
did not fall. Engine 1's region spans the waist, so a third of the nets there are engine 1's own,
and a third belong to the middle units, which spread into the waist. The congestion map of run
12's global route puts all of the overflow west of x = 2,400 um, most of it between 2,000 and
2,400 um, where engine 1's region ends and the middle units begin, and the rest at the west end
(x = 0 to 800 um). The east half, which holds engine 2 and the placement unit, has none.

Run 12's detailed route, stopped after the router's first pass (``DROUTE_ITERATIONS=0``), took
47 minutes at twelve threads and left 128,277 violations, against 107,169 after run 9's first
pass. Shorts on Metal3 (40,191) and Metal2 (25,085) lead::

   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5
   Metal Spacing        0      0  13297      0   1066      0   1891      0   1182
   Recheck            143      0  11398      0   9410      0   4760      0   3945
   Short                0    148  25085    253  40191     81   5045    134  10198

Its global route estimated setup at -1.395 ns (TNS -139 ns) at the slow corner and hold at
-0.832 ns, the latter on the removal check of a reset path from the reset synchronizer's unit
stage into the dispatcher, whose registers sit on a later branch of the tree. The final checks
and the stream-out (193.4 MB of GDS) followed, and the full sign-off began on that layout.

Engine 1 in the east
--------------------

Since the east half of run 12's band had no overflow, a trial held engine 1 to the 1,150 um west
of engine 2 instead of the 1,150 um east of engine 0, so that the dispatcher and the placement unit
take the middle and the west waist carries only engine 0's interface. It ran run 12's RTL through
global placement, the tree (with the tap selection of that time) and ten congestion iterations.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 12
     - Engine 1 in the east
   * - Nets across x = 1,950 um after the placement repair
     - 3,400
     - 1,864
   * - Peak of the crossing count
     - 3,400 at 1,950 um
     - 2,801 at 3,000 um, inside engine 1
   * - Setup after the placement repair
     - -0.550 ns, TNS -28.8 ns
     - -0.533 ns, TNS -3.06 ns
   * - Setup and hold after the tree and its repair
     - -0.381 ns, +0.048 ns
     - -0.582 ns, +0.044 ns
   * - Overflow after ten congestion iterations
     - 3,098
     - 2,217
   * - Routing cells over capacity, by x
     - 880 at 2,000 to 2,400 um, 772 at 0 to 800 um
     - 1,001 at 2,400 to 2,800 um, none west of 2,400 um
   * - Setup estimated at global route
     - -1.395 ns, TNS -139 ns
     - -2.107 ns, TNS -470 ns

The overflow moved with the engine. It gathers where an engine's region meets the middle units,
because the engine's interface registers stand at the region's edge and the middle units' cells
spread up to it. The trial's tree hung two macros on gated branches, which showed that the tree
stage took its taps from any buffer named clkbuf_*; commit 9a0de3e restricts the taps to the
free-running tree and makes the clock report check it. The flow keeps run 12's regions for now.

Placement trials
----------------

Each trial ran global placement at three or four threads from a grid database, with the
dispatcher, placement unit and configuration unit held to a region between engine 1 and engine 2
unless the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Trial (RTL)
     - Result
   * - Timing-driven, its net reweighting at 35% and 20% overflow (c685141)
     - RSZ-2008 at 34% overflow, on the 4,274-load reset net of the free list
   * - Timing-driven, reweighting at 20% only (c685141)
     - RSZ-2008 at 20% overflow, same net
   * - ``repair_design -pre_placement`` before timing-driven placement (c685141)
     - 9,679 buffers in 7,482 nets, then RSZ-2008 on another pin
   * - The reset pins of nets of more than 200 loads taken off their nets during placement
       (c685141)
     - RSZ-2008 on an inverter of 206 loads
   * - Not timing-driven, started from run 10's timing-driven placement (c685141)
     - 2,893 nets across x = 1,950 um against run 10's 3,220, but 1,631 engine interface nets
       there against 1,008, and 2,348 across x = 1,200 um against 1,431. A first try without
       ``-max_phi_coef 1.02`` stopped with GPL-0307 (divergence).
   * - Timing-driven (97f43a1)
     - RSZ-2008 on another pin
   * - Run 12's engine regions, no middle region, timing- and routability-driven (97f43a1)
     - placed, with cells inflated by 10.4% and a weighted congestion of 1.83 at the end; the
       placement repair reached only -4.316 ns (TNS -133 ns), so the trial was stopped before
       the tree

The error comes from the resizer's full rebuffering pass, which timing-driven placement runs
after its electrical repair at each reweighting (its log table counts removed and inserted
buffers and the pins left). The source's own comment calls an empty option list there an internal
error, and none of the trials avoided it while a middle region was set. The middle region by
itself takes a tenth off the waist at most, so it was not pursued.

Clock skew
----------

The tree builder's ``-balance_levels`` option gave the same tree as before to the picosecond
(mean arrival 4.174 ns, skew 0.758 ns). The skew lies between gated branches: the earliest
registers are the placement unit's skid registers behind their gate (3.74 to 3.93 ns at the slow
corner) and the latest are engine 1's context registers behind theirs (4.44 to 4.50 ns). Meeting
0.4 ns by delay cells would take about 1,400 leaf nets, so the tree's structure under the clock
gates has to change instead.

Sign-off of run 12
------------------

``make signoff`` began the full ``signoff run signoff/pta.toml -j 12`` on run 12's layout at
about 01:47 UTC. When this record was written, about an hour later, these checks had
reported:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Check
     - Result
     - Figure
   * - lock, design, size, bench, placement, structure, equiv, coverage, grid, crossings,
       parasitics, corners, macros, gatesim, mutants, exceptions, constrained, power, ir
     - PASS
     - bench figures 1000, 1000, 287 and 3; mutants with the five known survivors
   * - antenna
     - OPEN
     - 1,189 nets over the ratio, cumulative area ratio up to 2,230 against 200
   * - electrical
     - OPEN
     - 171 pins over slew (worst 4.78 ns against 2.51 ns), 118 over capacitance (worst 862 fF)
       at the slow corner
   * - slack
     - OPEN
     - setup -2.50 ns in func at the slow corner (3,195 endpoints), hold -0.355 ns at the fast
       corner (601 endpoints), recovery -0.571 ns from rst_n in shift
   * - sdc
     - OPEN
     - the four port-budget rows of signoff/pending
   * - clocks
     - FAIL
     - only because the pending row ``pta:clocks:*`` no longer covers a failure; the row is gone
       since commit c638c73
   * - routing
     - FAIL
     - 4 of 24 rules hold: 12,543 Metal2 spacing faults and the router's shorts
   * - lvs
     - FAIL
     - 5,264 shorts, and three wires that touch the inner Metal3 of a 2-port macro, in 2,853 s
   * - rtl
     - FAIL
     - 2,085 of 18,466 registers not shown equal to the RTL: 2,084 without a partner, 11
       undecided, and ``ctxarb.task_read_pipe`` reported as differing. The engines' 2-bit
       ``walk_state`` and ``task_state`` registers appear in the final netlist as 3 and 4
       one-hot bits.
   * - frozen, rebuilt
     - N/A
     - nothing listed

The kit's DRC decks were still running, and the levels, goals, faults and record checks had not
reported. Gate simulation of the final netlist and its equivalence to the synthesized netlist
pass, so the rtl failure points at the state machines' re-encoding. Commit dcda909 synthesized
without Yosys's state machine pass (``SYNTH_ARGS = -nofsm``). The state registers then kept two
bits (85,066 logic cells, 18,427 flip-flops), but the placement repair of that netlist, in the CI
run of commit e1a24c6, ended at -7.442 ns (TNS -5,221 ns) on a 15.4 ns path from
``engines[0].framer.walk.header_slot`` into ``placed_decision``, against -0.550 ns with the pass.
The setting was taken out again, so the rtl check still fails, and the one register reported as
differing has not been examined. The run was left to go on after this record, so its full result is not part of it.
