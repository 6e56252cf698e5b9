Runs 49 and 50: repeaters behind the chain removal, and the port-fault mends
=============================================================================

Run 49 builds the RTL of commit 5d4a0c9 with the flow of that commit at four threads, up to global
route, to judge the electrical repair behind the removal of serial rebuffer chains. Runs 50 to 52
build the RTL as the mends of the port faults land, with the flow of commit 184f080. Run 50 (commit
184f080) has the mends of the framing and digest errors at segment edges, the count of idle holds,
the half-range sequence compare and the host channels' payload registers. It was stopped in
detailed routing when the read scheduler's mend landed. Run 51 (commit 1482cf5) adds the read
scheduler's mend and the half-range compare beside the subtractor, at eight threads, and is
routed. Run 52 (commit 3ae98ad) adds the walker's edge mask for framing errors over three or more
segments, at four threads up to the placement and two threads after it.

Repeaters behind the chain removal
----------------------------------

Run 48 lost a 38-buffer repeater chain to the chain removal at global route, and nothing buffered
the wire again. In run 49 the electrical repair runs behind the removal, with the stage's margins
of 20% on slew and capacitance (commit 184f080):

.. code-block:: text

   serial rebuffer chains removed: 1, 38 buffers
   [INFO RSZ-0034] Found 11 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 24 buffers in 11 nets.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - Stage, WNS / TNS (ns)
     - Run 48
     - Run 49
     - Run 50
     - Run 51
     - Run 52
   * - Placement repair
     - -0.366 / -29.9
     - -0.366 / -29.9
     - -0.540 / -42.7
     - -0.634 / -76.5
     - -0.410 / -69.6
   * - Tree repair
     - -0.510 / -13.8
     - -0.510 / -13.8
     - -0.285 / -3.6
     - -0.630 / -17.8
     - -0.394 / -14.0
   * - Global route, before its repair
     - -0.799 / -58.0
     - -0.799 / -58.0
     - -0.931 / -78.9
     - -1.029 / -115.0
     - -1.219 / -101.1
   * - Global route, after its repair
     - -0.371 / -3.5
     - -0.316 / -2.7
     - -0.511 / -2.5
     - -0.472 / -27.9
     - -0.901 / -5.9
   * - Rebuffer chains removed there
     - 1 (38 buffers)
     - 1 (38 buffers)
     - 4 (44 buffers)
     - 5 (126 buffers)
     - 2 (16 buffers)
   * - Routed and extracted
     - -3.786 / -868.7
     - not routed
     - stopped in routing
     - -2.095 / -691.2
     - not routed
   * - After the first routed repair
     - -2.765 / -86.0
     - not routed
     - stopped in routing
     - -1.805 / -220.7
     - not routed

Every global route kept no overflow (17.1 to 17.3 m of wire). Hold after the tree was +0.050 ns in
each run.

The walker restructure's RTL gives the same placement and tree in runs 48 and 49, so only the
repair at global route differs.

Run 50's placement
------------------

The worst placed endpoints of run 50 were engine 0's ``segment_ahead``, ``segment_old`` and
``skip`` (-0.54 ns), through the half-range compare, which read the 32-bit difference behind the
subtractor. It now compares the operands beside it (commit c0317d6, after run 50). The next paths
are older: engine 1's ``walk.out.descriptor[57]`` from ``walk.position[0]`` through about 40 gates
(-0.46 ns), and engine 2's ``walk.walk_running`` from ``framer.thread``, whose fanout the split
before placement buffers as a chain of 15 buffers in series (3.8 ns of the path, -0.39 ns).

Run 51 routed
-------------

Run 51's detailed route ended with no violation after 3,100 s at twelve threads. With the
parasitics of the routed database it read -2.095 ns (TNS -691.2 ns, 1,754 endpoints), against
-0.472 ns at global route, with 56 slew, 31 fanout and 77 capacitance misses:

.. code-block:: text

   Pin                                    Limit     Cap   Slack
   segbuf.bist_q[64]$_DFF_PN0_/Q           0.30    0.41   -0.11 (VIOLATED)
   engines[0].framer.walk.out.open_head[38]$_DFFE_PN_/Q    0.30    0.40   -0.10 (VIOLATED)
   Pin                                    Limit    Slew   Slack
   place21939/A                            2.51    3.79   -1.28 (VIOLATED)

So the loss between global route and the routed database is not only the repeaters of run 48.
The wire capacitance of four of these nets was read on the routed database, once with the
placement estimate of the platform's layer values and once from the extracted SPEF:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Net (driver)
     - Estimate (pF)
     - Extracted (pF)
   * - ``segbuf.bist_q[64]``
     - 0.293
     - 0.405
   * - ``walk.out.open_head[38]`` of engine 0
     - 0.147
     - 0.389
   * - ``_240640_/Y``
     - 0.130
     - 0.241
   * - ``_176500_/Y``
     - 0.107
     - 0.192

The extracted wire is 1.4 to 2.6 times the estimate. Whether the difference lies in the routes'
length or in the capacitance per micron of the platform's layer values against the extraction
rules was not separated, and the global-route estimate, which the repair at that stage uses, was
not read on these nets.

Run 52's global route
---------------------

Run 52's worst path after the repair at global route (-0.901 ns) runs from engine 1's
``framer.slot`` through 14 buffers in series that the fanout split before placement strung
(3.7 ns), and ends in an o21ai_1 that drives 0.238 pF with 3.55 ns of slew, over the Liberty limit
of 2.51 ns, so the electrical repair behind the chain removal left a miss there. The thread and slot
selects of each engine still go through such chains (run 50: ``framer.thread`` through 15 buffers,
3.8 ns).

The first round of the routed repair (``flow/eco.tcl``) buffered 163 nets over a limit (130
buffers), resized 1,115 cells for setup and added 42 hold buffers. After the nets were routed again
and extracted, run 51 read -1.805 ns (TNS -220.7 ns) and hold +0.051 ns. The second round was
stopped when the session ended.

Not done
--------

Run 52 was not routed, and run 51's second round of repair did not finish. No sign-off ran on runs
49 to 52.
