Runs 54 and 55: the layout of the read scheduler's mend
========================================================

Runs 54 and 55 build the RTL of commit 373a147, whose read scheduler serves the engine on the host
stream first again at each packet start (runs/throughput-uneven.rst). The change adds one register
in the placement unit and a gate per engine in the scheduler. Both runs start from synthesis at
four threads up to the placement, six for the tree, eight for global route and the repairs, and
twelve for detailed routing, as run 53 did.

Removal of buffer chains
------------------------

Run 54 used the flow of run 53. Its placement repair reached -2.073 ns, and the removal of the
timing repair's serial rebuffer chains behind it (2 chains, 48 buffers, then the electrical repair
again) left -3.698 ns. The tree repair reached -2.229 ns and its removal (2 chains, 17 buffers) left
-3.943 ns. The worst path after the placement runs from engine 0's ``walk.header_select[3]`` to
``walk.list_count[2]`` through a ``nor2_2`` on 0.162 pF (1.05 ns of slew) and a ``nand3_1`` on
0.148 pF (2.0 ns), whose repeaters the removal had taken out; neither net was over a limit, so the
electrical repair left them. Run 53 shows the same at every stage that removed anything: the tree
repair reached -1.013 ns and the removal left -1.233 ns, and the repair at global route reached
-1.267 ns and the removal left -1.802 ns. Run 54 was stopped at global route, and since commit
a2830c3 no stage removes chains.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, setup at the slow corner
     - Run 53 (RTL of 3ae98ad)
     - Run 54 (chains removed)
     - Run 55 (no removal)
   * - Placement repair
     - -1.614 ns (TNS -1,982.4)
     - -3.698 ns (TNS -3,408.6)
     - -2.264 ns (TNS -3,041.7)
   * - Tree and its repair
     - -1.233 ns (TNS -1,112.3)
     - -3.943 ns (TNS -2,791.8)
     - -2.353 ns (TNS -1,999.9)

Run 55's placement repair ends at the same -2.073 ns as run 54's before its removal, 0.46 ns short
of run 53's repair on the RTL before the mend. The repair follows the worst endpoint only and stops
after 400 moves (``flow/resize.tcl``), and the worst paths of both runs lie in engine 0's walker
(``list_count``, ``remaining``), whose depth the setup figures of runs 51 to 53 already showed. After
run 55's tree the mend's paths have room: ``place.host_start`` meets setup by 2.02 ns and the
three ``dispatch.sched.spent`` registers, which it clears, by 1.53 to 1.91 ns (``report_checks`` on
``6_cts.odb`` with the stage's estimates).

Run 55 routed
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Stage
     - Run 53
     - Run 55
   * - Global route, before its repair
     - -2.693 ns
     - -4.409 ns
   * - Global route, after its repair
     - -1.802 ns (TNS -1,101.9)
     - -3.234 ns (TNS -2,927.5)
   * - Overflow, wire
     - none, 17.25 m
     - none, 17.29 m
   * - Detailed route
     - 0 violations, 3,991 s
     - 0 violations, 3,180 s
   * - Routed and extracted
     - -1.799 ns (TNS -823.1), hold -0.030 ns
     - -3.340 ns (TNS -2,609.4), hold +0.007 ns
   * - Routed repair, first round
     - -1.707 ns (TNS -393.0)
     - -3.401 ns (TNS -1,844.8), 3,850 nets routed again
   * - Routed repair, second round
     - -1.328 ns (TNS -402.2), hold +0.052 ns
     - -3.397 ns (TNS -1,853.6), hold +0.051 ns

The worst path at global route is the one of the placement, engine 0's ``header_select[3]`` to
``list_count[1]``: a ``nor2_2`` drives 0.164 pF at 1.07 ns of slew, an ``o21ai_1`` 0.091 pF at
1.38 ns and a ``nand4_1`` 0.078 pF at 1.42 ns, each followed by a large buffer that the timing
repair placed behind it rather than sizing the gate up.

The routed repair only resizes cells and buffers nets over a limit (``flow/eco.tcl``), so it took
1.9 ns of TNS off run 55 but could not move its worst path, whose gates stand at placed sizes
behind long wires. Run 55 ends 2.07 ns worse than run 53, while the mend's own registers have
room. The cause lies in the placement of engine 0's walker and in the walker's depth, not in the
mend, and it is not mended here. The GDS is 171.5 MB.

Sign-off of run 55
------------------

``signoff run signoff/pta.toml -j 10`` on run 55 (2,394 s for its longest check, rtl) ended with
SIGNOFF OPEN: 25 checks pass, and rtl, slack, electrical, goals and record are open, each under its
row of signoff/pending. From its log::

   OPEN  electrical   13 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst engines[0].framer.walk.out.open_head[38]$_DFFE_PN_/Q 385.9 fF (at most 300), place31976/X 373.5 fF (at most 300)
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -3.3966 ns (at least 0), engines[0].framer.walk.header_select[3]$_DFFE_PN0P_/Q to engines[0].framer.walk.list_count[1]$_DFF_PN0_/D; 1635 of 44129 endpoints miss, by 1854 ns in all
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   OPEN  rtl          5 of 6 items passed
           fail registers: 2789 of 21050 registers' next states differ from the RTL: dispatch.link_block, dispatch.relink_entry[0], ...
   figures: ... bench_uneven_beats_per_kcycle=995 ... power_mw=132.86 ... setup_slack_ns=-3.3966 hold_slack_ns=0.050719

Static IR drop reads 12.1 mV at worst (1.01%). The project's own checks on the final database pass
(``make scan-shift xcheck clock-report check-floorplan-routed`` with ``SCAN_ODB`` and ``CLOCK_ODB``
on it): 16 chains shifted in 3,961 cycles, a reset in traffic with 0 unknown or wrong outputs over
2,372 cycles, register skew 0.261 ns at the slow corner and 0.152 ns at the fast one, and the
routed floorplan check. Each twin fails as it must.

The final revision's ``signoff run signoff/pta_pi.toml`` on the same RTL with the patch of eco/pi
ended with SIGNOFF OPEN: lock, design, size (97,461 logic cells), bench, coverage (98.50% lines,
97.62% branches) and mutants (28 of 30, 19 of 20 in control logic) pass, gate simulation passes its
twelve runs on the synthesized netlist, and every check that needs a layout is open, since that
revision is not implemented.

Not done
--------

* The walker's paths were not restructured, so run 55's setup stays 2.07 ns behind run 53's.
* The rtl check's unpartnered registers were not traced.
* Hand-off views were not written from run 55's final database.
