Runs 52 and 53: wire capacitance of the estimates, and deep fanout trees
=========================================================================

Run 52 (the RTL of commit 3ae98ad, which carries every mend of the faults at the ports) was routed
at eight threads from its global-route database. Run 53 builds the same RTL with
the estimates' wire capacitance fitted to the extraction, the deep fanout trees of the buffering
before placement rebuilt after it, and the joined nets of the chain removal routed before their
electrical repair, at four threads up to the placement, six for the tree, eight for global route and the repairs,
and twelve for detailed routing.

Wire capacitance of the estimates
---------------------------------

Run 51 lost 1.6 ns between global route and its routed database, with 77 capacitance misses that
no stage before it had seen. ``make rc-fit`` (``flow/rc_fit``) reads every hundredth routed signal
net of run 51's detailed-routed database, its length on each layer from
``report_wire_length -detailed_route``, and its capacitance from the slow SPEF of
``flow/extract.tcl``, and fits the capacitance per micron of each layer by least squares (515
nets of 20 um or more, median error 9%):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Layer
     - Platform (fF/um)
     - Fitted, typical (fF/um)
   * - Metal2
     - 0.169
     - 0.141
   * - Metal3
     - 0.183
     - 0.200
   * - Metal4
     - 0.166
     - 0.182
   * - Metal5
     - 0.086
     - 0.208
   * - All layers, before routing
     - 0.173
     - 0.190

The routed length of the sampled nets is within 2% of the length of the placement estimate, and
the extracted resistance is within 4% of the platform's layer values. So the loss lay in the
capacitance per micron, mainly on Metal5, which the platform gives less than half its extracted
value, and in the slow corner's factor of 1.12 on the extraction, which the estimates did not
carry. A net of 500 um or more read 1.33 times its estimate. Since commit 4ecec2f every stage
takes the fitted values (``set_flow_rc`` in ``flow/libraries.tcl``) scaled by 1.12 for the slow
corner and 0.88 for the fast one, as the extraction is.

Run 52's placement after its repair, read again with the fitted values, gives -1.688 ns (TNS
-1,777.8 ns) where it had read -0.410 ns (TNS -69.6 ns), so the earlier runs' figures before
routing were optimistic by about 1.3 ns.

Run 52 routed
-------------

Run 52's detailed route ended with no violation after 67 minutes at eight threads (61,657
violations after the first pass, 0 after the sixth). Its extraction (``flow/extract.tcl``), read
with ``report_worst_slack`` on the func constraints, gives -3.443 ns (TNS -1,160.7 ns) and hold
+0.015 ns, worst on the context arbiter's ``conn_held_low[124]`` through the o21ai_1 that the
repair at global route had left over its slew limit, and on engine 0's port stage of the placement
unit. Its repair at global route had worked on the platform's values, and it was not taken further.

Deep fanout trees
-----------------

The buffering before placement (``repair_design -pre_placement``) splits a net by required time
before the cells have places, so each buffer drives seven loads and the next buffer. On run 52's
placement 145 such trees reached four levels or more, 76 of them five or more, the deepest 19
(engine 0's ``framer.slot``), and the thread and slot selects, the header and take selects and
``walk.packet_open`` of every engine stood among them. ``remove_gain_trees 4`` in
``flow/resize.tcl`` now takes them out (3,456 buffers) before the placed electrical repair, which
builds them again from where their loads stand:

.. code-block:: text

   fanout trees of 4 levels or more removed: 145, 3456 buffers
   [INFO RSZ-0038] Inserted 9275 buffers in 820 nets.

At global route the nets that a chain removal joins are now routed before the electrical repair
behind it, so that the repair sees their wire.

Run 53
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage, WNS / TNS (ns)
     - Run 52 (platform values)
     - Run 53 (fitted values)
   * - Placement repair
     - -0.410 / -69.6 (-1.688 / -1,777.8 read with the fitted values)
     - -1.614 / -1,982.4
   * - Tree repair
     - -0.394 / -14.0
     - -1.233 / -1,112.3
   * - Global route, before its repair
     - -1.219 / -101.1
     - -2.693 / -2,490.4
   * - Global route, after its repair
     - -0.901 / -5.9
     - -1.802 / -1,101.9
   * - Routed and extracted
     - -3.443 / -1,160.7
     - -1.799 / -823.1
   * - After the first routed repair
     - not repaired
     - -1.707 / -393.0
   * - After the second routed repair
     - not repaired
     - -1.328 / -402.2

Run 53's global route kept no overflow (17.25 m of wire) at 66% of the core. Its repair there
reached -1.267 ns before the chain removal, which took six chains (140 buffers) and left
-1.802 ns:

.. code-block:: text

       final |      12 |    1949 |      901 |      0 |   818 |    +0.5% |   -1.267 |     -150.8 |     -570.5 |   2125 |
   serial rebuffer chains removed: 6, 140 buffers
   [INFO RSZ-0038] Inserted 19 buffers in 20 nets.

The worst path at global route starts at engine 0's output queue entry (``walk.out.entry[2]``),
whose flip-flop drives 0.367 pF at 1.90 ns of slew after the incremental route of the repair, and
reaches ``walk.held_page[2]`` through a nand4_1 at 1.46 ns of slew, 3.0 ns on two cells. The
placed worst path is the walker's CRC family (``walk.remaining`` to ``walk.digest_miss``, about 40
cells).

Run 53 routed
-------------

The detailed route ended with no violation after 3,991 s at twelve threads, with three antenna
rounds (124, 3 and 1 diodes). With the flow's extraction it reads -1.799 ns (TNS -823.1 ns) and
hold -0.030 ns, against -1.802 ns at global route, so the estimate with the fitted values now
gives the routed slack within a few picoseconds, where run 51 lost 1.6 ns and run 52 2.5 ns between
the two. The routed database had 17 pins over the slew limit and 13 over the capacitance limit
before the repair, against 56 and 77 on run 51.

The first round of the routed repair buffered 35 nets over a limit (26 buffers), resized cells for
setup and repaired hold, and routed 2,289 nets again: -1.707 ns (TNS -393.0 ns), hold +0.048 ns.
Its worst path runs from engine 1's ``framer.state[1]`` to the context arbiter's
``conn_held_low[93]`` through two buf_2 cells that its own electrical repair added (``fanout59205``
on 0.441 pF at 1.40 ns of slew), which the round timed as ideal wires.

After the first round, 779 endpoints of the func clock miss at the slow corner (read on the round's
own parasitics with ``report_checks -format end``). All but 38 lie in the engines' walkers:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Endpoints
     - Count
     - Worst (ns)
   * - ``walk.out`` (output queue)
     - 138
     - -0.64
   * - ``walk.store_pending_value``
     - 115
     - -0.94
   * - ``walk.task_base``
     - 96
     - -1.35
   * - ``walk.crc``
     - 67
     - -1.08
   * - ``walk.seq_high``, ``walk.seq_high_next``
     - 55
     - -0.76
   * - ``walk.position``
     - 26
     - -1.16
   * - other walker registers
     - 244
     - -1.33
   * - context arbiter (``conn_held_low``, ``conn_held_high``, ``task_held_address``)
     - 38
     - -1.71

The routed estimate is no longer the gap. What is left is the depth of the walker's logic at the
real wire load, which the placement repair already shows (-1.614 ns), and the paths from the
walker's state to the context arbiter's held registers across the block.

The second round resized cells on the first round's parasitics and routed 252 nets again:
-1.328 ns (TNS -402.2 ns), hold +0.052 ns. The finish stage and the GDS followed (171.5 MB).

Sign-off of run 53
------------------

``signoff run signoff/pta.toml`` (ten jobs, 42 minutes) on run 53's final database and GDS:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          12 of 12 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   OPEN  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -1.3285 ns (at least 0), engines[0].framer.walk.header_select[1]$_DFFE_PN0P_/Q
           to engines[0].framer.walk.list_count[2]$_DFF_PN0_/D; 857 of 44080 endpoints miss, by 402.2 ns in all
   OPEN  electrical   11 of 19 items passed
   FAIL  rtl          5 of 6 items passed
           fail registers: 2811 of 21051 registers' next states differ from the RTL
   SIGNOFF FAIL pta (not signed off): 25 passed; failed: rtl; open: slack, electrical, goals, record

Hold passes at every corner (+0.052 ns), and power reads 133.05 mW. The rtl check's points file
lists 2,528 registers whose inputs could not be matched, 283 with a differing next state and 9
undecided, around 55 registers of the RTL and 43 of the netlist without a partner: the walkers'
``take_select``, ``task_state``, ``walk_state``, ``header_select`` and ``held_page``, the thread
control's ``settle_return`` and a few of the read scheduler's and placement unit's, state and
one-hot select registers. ``take_select`` and ``header_select`` keep their names in the synthesized
netlist, so why the check pairs them with nothing was not found, nor whether any of the differences
is real; the final netlist passes gate simulation on the twelve runs and is proved equal
to the synthesized netlist. A fresh synthesis of the current RTL (``make synth`` into a folder of its
own) gives a netlist byte for byte equal to the one that runs 52 and 53 were built from, so the
layout is that of the current RTL's synthesis, and the open question lies between the RTL and its
synthesis.

The routed checks of the project (``make scan-shift xcheck clock-report check-floorplan-routed``
with the final database, and their twins) pass, and each twin fails as it must. The clock report's
twin could not be built on the routed database at first, because a hold delay cell stands between
``ing_tvalid``'s port buffer and its register, and now walks through delay cells.

``signoff run signoff/pta_pi.toml`` in full on the current RTL with the patch of eco/pi passes
lock, design, size, bench, coverage and mutants, and gate simulation passes its twelve runs on the
synthesized netlist; every check that needs a layout fails for want of one.

Not done
--------

Setup, the electrical limits and the rtl check are not met, so runs/signoff.csv has no row. The
hand-off views were not written from run 53's final database. The chain removal at global route
cost run 53 0.5 ns (-1.267 to -1.802 ns) and was not tried without.
