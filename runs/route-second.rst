Second routed run
=================

Run 10 took the RTL of commit c685141 (run 9's RTL with the framer's registered sequence successor
and the reset synchronizer's unit stages kept apart) through the flow of commit 2d59681. Its aim
was to lower the wire count through the west waist that stopped run 9's detailed route, and to
run the full sign-off to its end.

The west waist
--------------

``scripts/band_crossings.tcl`` counts the signal nets whose pins lie on both sides of a vertical
cut, and sorts them by the units that the net joins. On run 9's placement repair the count peaks
at x = 1,950 um, under the east ends of B1 and C1, where 856 um of band lie between the macro
rows::

   x =  1500 um:  2643 nets, inside engine0 123, inside engine1 808, engine interface 701, other units 1010
   x =  1950 um:  3746 nets, inside engine0 19, inside engine1 993, engine interface 1443, other units 1290
   x =  2050 um:  3100 nets, inside engine0 16, inside engine1 174, engine interface 1579, other units 1330
   x =  3100 um:  2054 nets, inside engine1 13, inside engine2 238, engine interface 273, other units 1530

A third of the nets at x = 1,950 um join the dispatcher, the placement unit, the context arbiter
and the segment buffer's west slices, whose cells had spread into the waist, and a quarter are
engine 1's own nets, because its region ended at 2,010 um and its interface registers piled up at
that edge.

Placement trials
----------------

Each trial ran global placement at four threads from a grid database of run 9's RTL with the
sequence successor (commit 39e7516), or, where the table says so, of commit c685141.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Regions
     - Timing-driven
     - Result
   * - Engines 0 and 1 of 1,000 um, a region for the dispatcher, placement unit and configuration
       unit from 2,010 um to engine 2
     - yes
     - stopped with ``[CRITICAL RSZ-2008] buffering pin _153409_/Y: wire step options empty``
   * - Engine 0 of 1,100 um, engine 1 to 2,260 um, middle region from there to engine 2
     - yes
     - RSZ-2008 on the driver of the merged reset net (10,232 loads), and with c685141's netlist
       on other pins, also with the 34 nets of more than 200 loads or the 11 reset nets kept out of
       the placer's repair, and with ``set_opt_config -disable_buffer_pruning true``. With the 34 nets
       held the placer did not converge (overflow 0.24 to 0.29 after 4,200 iterations).
   * - The same, both netlists
     - no
     - placed; with c685141's netlist -3.54 ns, TNS -8,510 ns after the placement repair, against
       -0.24 ns for run 9
   * - Engine 0 of 1,100 um, engine 1 to 2,260 um, no middle region (run 10, the flow now),
       c685141
     - yes
     - placed; the exclusive region type gave the same database
   * - Engine 1 to 2,510 um, middle region
     - no
     - placed; no fewer crossings than with 2,260 um

The RSZ-2008 messages first named the merged reset net. Synthesis had merged the ten equal unit
stages of the reset synchronizer into one flip-flop, so one net of 10,232 loads crossed the whole
block instead of one local reset tree a unit. Commit c685141 keeps the stages apart with a keep
attribute. With a middle region the error then came on other nets, and without it the placer ran
through, so the middle region was dropped.

The crossing counts of the placed trials:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Trial, stage
     - x = 1,950 um
     - x = 2,050 um
     - x = 2,150 um (full height)
   * - Run 9, global placement
     - 3,625
     - 3,041
     - 2,297
   * - Middle region, not timing-driven, global placement (39e7516)
     - 2,860
     - 2,915
     - 3,086
   * - Middle region, not timing-driven, after the placement repair (c685141)
     - 3,270
     - 3,425
     - 3,571
   * - Run 9, after the placement repair
     - 3,746
     - 3,100
     - 2,431
   * - Run 10 (no middle region), global placement
     - 3,220
     - 3,567
     - 4,179

The middle region took about a fifth off the peak at global placement, but the placement repair
then buffered the longer nets between the engines and the middle and gave back half of it. Without
it, the peak moves east with engine 1's edge and grows. After the placement repair
none of these floorplans brings the waist below about 3.8 nets per micrometre, against the 4.8
horizontal tracks per micrometre of Metal3 and Metal5. The count follows from the two engines west of the waist and
their interfaces, so the remedy lies in the engines' size and their interface width, not in the
placer's settings.

Tree and global route of run 10
-------------------------------

The placement picture (placement.png, ``make picture``) shows run 10 before its placement repair.
With the band between the macro rows held for the engines from 0 to 2,260 um and from 3,720 um
on, part of the dispatcher's registers went to the corners beyond the macro rows at both ends of
the block, beyond B0 and beyond B3 and T1, so their wires to the rest of the dispatcher cross a
waist as well. A region for the dispatcher would keep them in the middle, but stops the placer
(above), and regions that also take in the corners stopped global placement with GPL-0307 in
run 9's trials.


Run 10 placed with engine 0 in the west 1,100 um and engine 1 from there to 2,260 um, and no
middle region. Global placement took 16 minutes, and the placement repair reached -0.416 ns
(TNS -9.3 ns), against -0.242 ns for run 9. The tree stage split 114 clock nets that the tree
builder had left above a fanout of 8 (gated branches of 16 and 32 registers behind one root
buffer). The repair stage after the tree added 3,347 hold buffers and ended at::

   setup, worst of both corners:
   worst slack max -0.443
   tns max -4.447
   hold, worst of both corners:
   worst slack min 0.047
   Design area 3603495 um^2 63% utilization.

The clock report on that tree still fails on skew, now 0.758 ns at the slow corner (insertion
3.739 to 4.497 ns) and 0.473 ns at the fast corner, against 0.4 ns. The split gives the gated
branches one more buffer than the tree builder balanced them for.

Global routing with run 9's layer adjustments (50% of Metal2, 5% of Metal3, 15% of Metal4 and
none of Metal5 held back) left 12,782 of overflow after its first pass, where run 9 had 886::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          608739        372281           61.16%             1 /  7 / 2990
   Metal3         1478921        908995           61.46%            11 /  1 / 3478
   Metal4         1041126        298917           28.71%             1 / 12 / 2666
   Metal5         1582614        576476           36.43%            15 /  0 / 3648

Of the horizontal overflow, 68% lay between x = 2,000 and 2,400 um, where engine 1's region now
ended and its interface registers stood, and the vertical overflow lay mostly at the west end
(x = 400 to 800 um), which run 9 did not have. The stage's congestion iterations had not cleared it
after 18 of 50 iterations (37 minutes), and a first look that kept the overflow was still
repairing antennas on the congested routes 20 minutes later. Both were stopped. Run 10's routing stages did not finish, so it has no detailed route and no
full sign-off.

The flow was then put back to run 9's engine regions (commit ea5d8c7), but with run 10's netlist
timing-driven placement stopped there too::

   [CRITICAL RSZ-2008] buffering pin _272955_/X: wire step options empty

The error comes from the placer's internal repair and depends on the netlist and the regions
together. It came again with ``-keep_resize_below_overflow 0``, which keeps none of the placer's
repair, so it could not be worked around in the script. The flow therefore keeps the regions of
run 10, which place run 10's netlist, and the next routing run must start from them.

Project checks on run 10
------------------------

The scan shift simulation of run 10's placed netlist passed on all 16 chains of 1,158 and 1,159
flip-flops (3,493 shift cycles at 20 ns), and the four-state run of its synthesized netlist passed
with no control output unknown or wrong over 11 cycles in reset and 2,380 after release. The
floorplan check passed (utilization 50.0% before placement, 54.6% as placed).

Engine interface widths
-----------------------

Counted from the framing engine's ports (``rtl/pta_framer.sv``) and the record types of
``rtl/pta_pkg.sv``, each engine has about 580 signals of its own to the middle of the band, and
the three engines share about 410 broadcast signals:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Port group
     - Bits
     - Carries
   * - Output beat (``ob``, valid, ready)
     - 232
     - 128 data bits, count, last and a 96-bit descriptor on every beat
   * - Context write (``cc_*`` out, grant, valid)
     - 140
     - 128-bit connection context, address, request, write enable
   * - Segment records (``q_*``)
     - 124
     - two 60-bit records and their handshakes
   * - Read request, page operations, reservations
     - 68
     - 
   * - Task context request
     - 12
     - 
   * - Shared: read bus, context and task read data
     - about 410
     - 128-bit trunk with its tag, 128-bit context and 128-bit task read data

Two engines west of the waist therefore need about 1,570 wires through it before any wire of the
units themselves, which matches the 1,400 to 1,800 engine interface nets counted above. The
descriptor that rides on every output beat and the second segment record port are the widest
parts that the RTL could narrow without a change to the throughput targets, which still has to be
shown by the bench.

Sign-off run time
-----------------

No full sign-off has run to its end yet, so the DRC and LVS checks were run alone on run 9's
routed layout (``signoff run --only drc,lvs`` at three cores, with the layout files of run 9), to
learn how long they take on this block. LVS took 4,259 s and failed on the router's shorts::

   FAIL  lvs          11 of 12 items passed, 4259 s
         fail shorts: 4426 shorts: VDD [FILLER_83_9779/VDD (4703.76, 326.97)] with VSS [...] with net56508 [...]

The sign-off runs the kit's DRC as several decks, each on one thread in flat mode. The deck of LU.a took
1,626 s and that of LU.d 4,523 s, both clean, and two other decks were still running after about
2 hours 15 minutes, when the probe was stopped. A full sign-off of this block therefore needs well
over three hours of wall time, most of it DRC.
