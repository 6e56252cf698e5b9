Engine interface narrowing
==========================

Run 10 stopped in global routing with its overflow in the middle band, where the wires between the
two west engines and the middle units (dispatcher, placement unit, context arbiter) cross. Counted
from the RTL of commit 7162b5b, each engine had 578 signals of its own to those units and shared 408
more with the other engines. The widest groups were the output beat, whose 96-bit descriptor rode on
every beat although it was read only on the last one, the context write path, and the two queue
heads of each engine.

Changes
-------

The RTL changes of this record, each run through the bench on its own:

* The dispatcher gives each engine one queue head and picks the thread in the turn order that the
  engine kept before, so the engine sees one record, a valid and a thread bit.
* The engine sends connection context writes in two 64-bit halves. The high half goes out while the
  engine has no request and the low half with the request, and the arbiter keeps the high half in a
  register of its own, so a write still takes one grant.
* The output descriptor travels in two parts of 42 bits, the head with the first transfer of a
  record and the tail with the last beat. A record without a packet carries its descriptor in the
  data lanes, and a packet of one beat is preceded by a head-only transfer.
* The page links, which the read scheduler never read, the engine number in a read request, and the
  task read data above bit 76, which the engine never used, are gone from the engine ports.

Signal counts
-------------

Counted from the engine's ports and the record widths of the package, without clock, reset and
``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - 7162b5b
     - This record
     - Change
   * - Output beat and handshake
     - 232
     - 178
     - -54
   * - Connection context access, without read data
     - 140
     - 76
     - -64
   * - Queue heads
     - 124
     - 64
     - -60
   * - Read requests, credits, page operations, marker answer
     - 68
     - 50
     - -18
   * - Task context request, without read data
     - 12
     - 12
     - 0
   * - ``task_applied``, ``unframe_event``
     - 2
     - 2
     - 0
   * - Engine's own signals
     - 578
     - 382
     - -196 (34%)
   * - Shared (read bus, context and task read data, ``block``)
     - 408
     - 357
     - -51

Some of the removed signals were never wires in the netlist, because synthesis flattens the block
and drops constant and unread bits: the 15 page-link bits, 3 constant bits of the read request, 11
constant bits of the descriptor length and the 51 unused task bits. Of the wires that did exist, each
engine loses 60 in the queue head, 64 in the context write data and 43 in the descriptor (85 live
bits before, 42 after), about 167 of some 550.

Bench
-----

``make bench SIGNOFF_CORES=3`` passed all twelve runs after each change. The figures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Goal
     - 7162b5b
     - This record
   * - ``ingress_beats_per_kcycle``
     - at least 1000
     - 1000
     - 1000
   * - ``single_connection_beats_per_kcycle``
     - at least 1000
     - 1000
     - 1000
   * - ``header_pdus_per_kcycle``
     - at least 250
     - 287
     - 287
   * - ``context_turnaround_cycles``
     - at most 6
     - 2
     - 3

The turnaround rose by one cycle with the descriptor split. Its worst pair has a one-beat chunk at
the start of the next segment, which now waits for its head-only transfer. The workload, single and
headers runs make no head-only transfer. With a probe outside the bench that printed the time of
every last host beat, they ended their host output in the same cycle as on commit dbdccc0, before
the split, so the split costs these runs no cycle. The split run made 48 head-only transfers and
ended 7 cycles later.

The context write split was checked during its bench run by an assertion in the engine, since
removed, that the high half of the thread's context did not change between the cycle before a
write request and its grant. It never fired in the twelve runs, and it fired in the workload run
when it was made to compare the wrong half.

Mutants and coverage
--------------------

``make mutants SIGNOFF_CORES=3`` passed. Mutants: 26 of 30 caught over all modules (the bar, with
no margin) and 19 of 20 in control logic. The five survivors are the five that the verification
plan explains (section State): next page of table row 19 never reset, ``context_conn`` of engine 2
never reset, the placement unit's task fields reloaded in TASK_REQUEST, an inverted clock into the
gate of a park entry, and ``context_valid`` set in LOAD_WAIT before the read data. Coverage reached
98.2% of lines (2,375 of 2,419) and 96.5% of branches (1,022 of 1,059), and none of the lines
and branches left uncovered is in the new logic.

Synthesis
---------

``make synth NUM_CORES=3`` synthesized the RTL of commit aa4371d, and the same target synthesized
commits 7162b5b and dbdccc0 from clean copies in the build folder. Cells are counted by
``scripts/count_cells.py``, without buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - RTL
     - Logic cells
     - Flip-flops
     - All cells
   * - 7162b5b, before the changes
     - 84,619
     - 18,532
     - 176,996
   * - dbdccc0, queue head, page links, read request, context write
     - 84,586
     - 18,532
     - 176,736
   * - aa4371d, descriptor split
     - 85,696
     - 18,445
     - 179,126

The figures of 7162b5b match run 10's synthesis. The descriptor split adds 1,110 logic cells, about
1.3% of the block. Its multiplexers on the output beat (descriptor part, descriptor in the data
lanes of a record without a packet, head-only transfer) and at the descriptor FIFO input outweigh
the flip-flops that the narrower port stages of the placement unit save. The other changes cost
nothing.

Placement and routing
---------------------

Run 12 (runs/route-third.rst) took this RTL through the flow. Timing-driven placement ran through,
the placement repair reached -0.550 ns (TNS -28.8 ns) against run 10's -0.416 ns, and the repair
after the tree -0.381 ns against -0.443 ns. The nets across the west waist (x = 1,950 um) did not
fall, 3,400 against 3,370, because most of them are engine 1's own and the middle units' nets.
Global routing after ten congestion iterations left 3,098 edges of overflow, against 3,376 for run
10's netlist in run 11. The queue head multiplexer moved from the engine to the dispatcher, and the
output beat gains up to two levels of multiplexing between the output queue's flip-flops and the
placement unit's port register, and the descriptor FIFO input one level. None of these paths is
in the framing loop.
