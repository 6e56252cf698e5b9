Runs 56 and 57: the layout of the host stream's arrival order
=============================================================

Runs 56 and 57 build the RTL of commit 8810493, in which the placement unit grants the engines in the
arrival order of their records (runs/throughput-uneven.rst). Synthesis gives 91,370 logic cells (run
55: 90,751). Both runs use four threads up to the placement, six for the tree, eight for global
route and the repairs, and twelve for detailed routing.

Run 56: weak gates on long wires after the placement
----------------------------------------------------

Run 56 used the flow of run 55. The placed electrical repair left -8.227 ns, and the setup repair,
which follows the worst endpoint and stops after 400 moves, reached -5.303 ns (TNS -6,537.9), 3.0 ns
worse than run 55. The worst path runs from engine 0's ``walk.header_select[2]`` to
``walk.list_count[2]``, as in run 55, through cells that the kit has in one drive strength only::

   Fanout  Cap    Slew   Delay   Time
        1  0.124  1.846  1.444   3.955 ^ _167095_/Y (sg13g2_o21ai_1)
        1  0.116  2.116  1.747   6.277 v _167119_/Y (sg13g2_nand4_1)
        1  0.156  1.009  0.781   1.893 ^ _167059_/Y (sg13g2_nor2_2)

Their slews lie inside the Liberty limit of 2.5 ns, so the electrical repair left them, and the
setup repair inserted 6 buffers in all, since upsizing is not possible. The tree repair reached
-5.262 ns. Run 56 was stopped at global route.

Commit cbe221e lets the placed electrical repair aim at 0.8 ns of slew and puts the Liberty's
limit back behind it. On run 56's placed database:

.. list-table::
   :header-rows: 1
   :widths: 30 23 23 24

   * - Slew aim of the placed electrical repair
     - 2.5 ns (run 56)
     - 0.8 ns (kept)
     - 0.5 ns
   * - Setup after the electrical repair
     - -8.227 ns
     - -5.239 ns
     - -5.546 ns
   * - Setup after the placement repair
     - -5.303 ns (TNS -6,537.9)
     - -2.363 ns (TNS -1,922.9)
     - -3.042 ns (TNS -2,590.6)
   * - Buffers of the electrical repair
     - 9,138 in 826 nets
     - 13,800 in 4,335 nets
     - 22,136 in 9,204 nets
   * - Design area after the placement
     - 63%
     - 65%
     - 68%

Run 57
------

Run 57 reuses run 56's synthesis, floorplan and placement, which the checksums of their inputs show
unchanged, and starts at the placement repair with the flow of commit cbe221e.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, setup at the slow corner
     - Run 53 (RTL of 3ae98ad)
     - Run 55 (RTL of 373a147)
     - Run 57 (RTL of 8810493)
   * - Placement repair
     - -1.614 ns (TNS -1,982.4)
     - -2.264 ns (TNS -3,041.7)
     - -2.363 ns (TNS -1,922.9)
   * - Tree and its repair
     - -1.233 ns (TNS -1,112.3)
     - -2.353 ns (TNS -1,999.9)
     - -2.420 ns (TNS -1,850.9)
   * - Global route and its repair
     - -1.802 ns (TNS -1,101.9)
     - -3.234 ns (TNS -2,927.5)
     - -2.934 ns (TNS -2,241.8; -3.800 before), no overflow, 17.83 m
   * - Routed and extracted
     - -1.799 ns (TNS -823.1)
     - -3.340 ns (TNS -2,609.4)
     - -3.459 ns (TNS -2,110.6), 0 router violations (2,887 s at twelve threads)
   * - Routed repair, first round
     - -1.707 ns (TNS -393.0)
     - -3.401 ns (TNS -1,844.8)
     - -3.348 ns (TNS -1,965.7)
   * - Routed repair, second round
     - -1.328 ns (TNS -402.2)
     - -3.397 ns (TNS -1,853.6)
     - -3.343 ns (TNS -1,950.5), hold +0.050 ns, GDS 176.2 MB

At global route the worst path is the same walker path, now 10.9 ns of logic in many stages none of
which is slow on its own: the depth of the walk's header decision, which only a pipeline stage in
the RTL removes. The placement of that cone moves by more than a nanosecond between runs whose RTL
differs elsewhere (runs 53, 55, 56).

Sign-off
--------

``signoff run signoff/pta.toml -j 10`` on run 57's final database, started when the GDS was written:
when this revision landed, 25 checks had passed (lock, design, size, placement, structure, antenna,
bench, crossings, equiv, grid, parasitics, corners, coverage, exceptions, constrained, clocks, sdc,
power, macros, ir, lvs, gatesim 24 of 24, routing, drc, mutants), and two were open::

   fail setup/func/slow_1p08V_125C: -3.3433 ns (at least 0), engines[0].framer.walk.header_select[1]$_DFFE_PN0P_/Q
        to engines[0].framer.walk.list_count[2]$_DFF_PN0_/D; 1911 of 44379 endpoints miss, by 1950 ns in all
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst engines[0].framer.walk.out.read_lane[18].read_mux.mux/X
        346.8 fF (at most 300)

The rtl, goals, record, frozen, rebuilt, levels and faults checks had not reported; their results
on run 57 are not known. The mutants check names one survivor in the new logic: bit 2 of
``dispatch.engine_head[1].taken_arrival`` stuck at 0, which changes only the order of the host
stream. The project's own routed checks on run 57 pass (scan shift of 16 chains in 3,988 cycles,
four-state reset with 0 unknown outputs over 2,372 cycles, skew 0.264 and 0.150 ns, routed
floorplan), and each twin fails as it must.
