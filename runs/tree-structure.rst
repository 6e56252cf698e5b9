Clock tree structure
====================

The tree stage of run 12 left 0.739 ns of register skew at the slow corner and 0.648 ns at the fast
corner, against the plan's 0.4 ns. These trials ran the tree stage (``flow/cts.tcl``) and the repair
after it (``flow/cts_repair.tcl``) by hand on the placed and repaired database that the stage reads,
which gives run 12's tree and run 12's figures after repair again. Skew and insertion delay are
from ``scripts/clock_report.tcl`` at each corner, timing from a fresh session on the stage's
database. Nothing was routed, and no sign-off check ran.

Cause
-----

The tree builder split the clock net into a tree for the 845 clock gates and one for the 5,083
free-running registers, built each gate's own branch below it, and then balanced the two trees::

   [INFO CTS-0011]  Clock net "clk" for macros has 845 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 5083 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 1569.0 um.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 278 delay buffers

With its debug output on (``set_debug_level CTS "insertion delay" 2``), the balancer's own arrivals
before balancing ran from 3.39 ns (the register tree) to 4.68 ns (``ingress.first_gate`` and
``ingress.second_gate``), and it padded every branch towards the latest with chains of
sg13g2_buf_16, from none above the ingress gates to 12 above the register tree and 13 above engine
1's output lanes. Its estimates and chain lengths fit about 0.099 ns for each delay buffer.
Measured, one costs 0.122 ns at the slow corner and 0.085 ns at the fast corner, so at the slow
corner the long chains ended late and at the fast corner early. Over the 208 gates whose branch
names matched, the measured arrival less the balancer's estimate fitted -0.575 + 0.122 n ns at the
slow corner (n delay buffers, residual 0.08 ns). The database written straight after
``clock_tree_synthesis`` had the same spread (0.794 and 0.639 ns), so neither the split of the nets
over 8 sinks nor the early macro branches caused it.

The register tree alone spread by 0.45 ns at the slow corner. Its last level reached leaf buffers
up to 1 mm away (82 leaves at 300 to 500 um, 12 beyond), with stage delays from 0.12 to 0.43 ns.
The gate tree clustered gates by four within up to 1,569 um, 29 gates stood more than 300 um from
the buffer that drove them (up to 1,489 um), and gate delays ran from 0.13 to 0.68 ns.

``-balance_levels`` is obsolete in the installed OpenROAD (``utl::warn CTS 132``), which is why it
gave the same tree. Clustering the gates as the registers are did not help either:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Tree
     - Skew, slow (ns)
     - Skew, fast (ns)
     - Mean insertion, slow (ns)
   * - Tree builder, stage as committed (run 12)
     - 0.739
     - 0.648
     - 4.240
   * - Tree builder, gates clustered by 8 within 60 um
     - 0.779
     - 0.488
     - 3.967
   * - Tree builder, gates clustered by 8 within 150 um
     - 0.678
     - 0.478
     - 3.996

Fix
---

The stage now builds the tree by script, so that every register sits 28 cells below the ``clk``
pin with the same kind of cell at each depth: a trunk of sg13g2_buf_16 each 300 um to the middle of
the core, a binary tree to the middles of 16 x 2 tiles, a tap, an upper and a lower twig, the clock
gate or a sg13g2_buf_1 standing in for one, a gate buffer and a leaf of at most eight registers.
Gates are placed among their registers, drive one buffer each, and are copied where their
registers need more than eight leaves or spread over more than 800 um (328 copies of 119 gates).
The copies' enable and scan enable nets are repaired in the stage with the case analysis lifted.
doc/flow.rst describes the levels. Trials on the same database, each the tree stage alone:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Trial
     - Skew, slow (ns)
     - Skew, fast (ns)
     - Gate copies
   * - Leaves within 150 um, gates within 500 um, 16 x 2 tiles
     - 0.264
     - 0.153
     - 473
   * - Leaves within 200 um, gates within 800 um
     - 0.319
     - 0.177
     - 279
   * - Leaves within 150 um, gates within 800 um
     - 0.246
     - 0.150
     - 328
   * - The same on 32 x 2 tiles
     - 0.269
     - 0.159
     - 328
   * - 16 x 2 tiles, lower twigs within 350 um
     - 0.240
     - 0.160
     - 328
   * - 16 x 2 tiles, lower twigs within 200 um (committed)
     - 0.221
     - 0.153
     - 328

In the committed tree the two twig levels carry about 40% of the remaining spread at the slow
corner and the leaves 18%, from the number and the distance of their loads. Resizing every twig,
gate buffer and leaf among sg13g2_buf_4, _8 and _16 towards the 90th percentile of its level's
arrival, on the third trial's tree, made the skew worse (0.416 ns at the slow corner) and was
dropped.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tree builder (run 12)
     - Tree by script
   * - Register insertion, slow corner
     - 3.843 to 4.582 ns, mean 4.240
     - 3.834 to 4.055 ns, mean 3.929
   * - Register insertion, fast corner
     - 2.108 to 2.756 ns, mean 2.374
     - 1.902 to 2.055 ns, mean 1.968
   * - Register skew, slow and fast
     - 0.739, 0.648 ns
     - 0.221, 0.153 ns
   * - Macro clock lead on the mean register, least, slow and fast
     - 0.575, 0.192 ns
     - 0.643, 0.293 ns
   * - Largest clock net fanout
     - 8
     - 8
   * - Clock cells
     - 6,165 sg13g2_buf_16, 124 sg13g2_buf_8, 16 gate copies
     - 1,733 sg13g2_buf_16, 4,189 sg13g2_buf_8, 102 sg13g2_buf_1, 328 gate copies
   * - Setup after the tree, slow corner
     - -2.819 ns, TNS -198.4 ns
     - -1.666 ns, TNS -114.3 ns
   * - Hold after the tree, slow and fast
     - -0.422 ns (TNS -89.1), -0.478 ns (TNS -360.3)
     - -0.260 ns (TNS -28.8), -0.179 ns (TNS -23.4)
   * - Design area after the tree
     - 3.581 mm2
     - 3.490 mm2
   * - Setup after the repair stage, slow corner
     - -0.381 ns, TNS -8.62 ns
     - -0.544 ns, TNS -9.60 ns, 50 endpoints
   * - Hold after the repair stage
     - 0.048 ns
     - 0.051 ns (292 hold buffers)
   * - Design area after the repair stage
     - 3.644 mm2
     - 3.497 mm2
   * - Stage time, tree and repair
     - 4 min 23 s at four threads, repair not rerun
     - 4 min 44 s at four threads, repair 18 min 34 s at three

The repair stage left its worst paths in engine 2's framing loop (``walk.remaining`` into
``walk.crc`` and ``walk.digest_bad``). There the crc registers now get their clock 0.04 ns before
the launch register ``walk.remaining[2]``, while with the tree builder they got it 0.04 to 0.06 ns
after, so these paths lost about 0.1 ns to the new tree. Setup repair also took longer on the
gating checks of the copied gates, whose enables now run further.

Not checked
-----------

Routing, extraction and sign-off did not run on the new tree, so the routed skew, the sign-off's
clock-pin slew at the typical corner, the equivalence of the copied gates and the shift mode are
unchecked. The tree stage prints hold over both corners as -0.311 ns in its own session, against
-0.260 ns in a fresh session on its database. The figures after repair for the tree builder are run
12's, not a rerun.
