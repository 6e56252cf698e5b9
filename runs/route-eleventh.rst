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
