Ingress rate with the buffer full and unevenly bound connections
================================================================

The case ``sustained`` (connections 0 to 15) takes a beat in every cycle once the segment buffer is
full, but most other connection sets did not. Connections 1 to 4 with ``ENGINES`` = 3, where engine 0
carries one connection, engine 1 two and engine 2 one, took 977.6 beats per 1,000 cycles.

How the rates were measured
---------------------------

Every figure below comes from the testbench's window of the case ``sustained`` (``measure_full_rate``
in ``tb/pta_tb.sv``: the host held off until the ingress has stalled for 64 cycles, released, 6,000
cycles of settling, then 20,000 cycles counted) on cases built with the generator's own ``Flow`` and
``interleave`` (``model/gen_cases.py``): both digests, a TASK_WRITE per connection, 8 KB Data-In
with consecutive offsets, 1,460-byte segments of each connection in turn. The sets other than
connections 1 to 4 were run with a copy of the testbench outside the repository, and the column
``ENGINES`` = 5 with the parameter changed in copies of ``rtl/pta.sv`` and the testbench. The
testbench's run for connections 1 to 4 is in the repository (doc/verification.rst). Each run also
compared every output with the reference model and passed.

Cause
-----

A trace of the read scheduler and the placement unit over the window (grant, hints, credits, walks,
requests and packet edges, printed each cycle) showed two patterns in the cycles without a line.

The larger one: engine 1 keeps the host stream for two packets in a row (connections 2 and 3),
because no other engine has a packet ready when the first ends. Its walk ended the first request,
so the scheduler marked it ``spent`` and served the engine named next. ``spent`` was cleared only by
a change of host engine, so engine 1's second request was served only after the engine named next,
which had just received a request and took every line until its credits ran out. Engine 1's input
FIFO ran dry and the host stream stood for 12 cycles (cycles 584 to 595 of the window)::

   cycle  grant  favour  spent  walks   credits e2 e1 e0  host   engines with a beat ready
   576    e2     e1      e1     e1 e2      6  1  6       beat   e1
   581    e2     e1      e1     e1 e2      1  6  6       beat   e1
   583    e2     e1      e1     e1 e2      1  6  6       beat   e2
   584    e2     e1      e1     e1 e2      1  6  6       idle   e2
   588    e1     e1      e1     e1 e2      0  6  6       idle   e2
   596    e1     e1      e1     e1 e2      0  1  6       beat   e1 e2

The smaller one remains after the mend: with work on only two engines at a time, the engine that
the host stream leaves holds about eleven lines of its packet (in flight, in its input FIFO, output
queue and port stages), and the engine turned to next has room for only some of them, because it
holds part of its own packet already. Example (cycles 2,292 to 2,305 after the mend): engine 0's
walk ends, engine 1 takes 4 lines, then 8 cycles pass without a line, 6 until engine 0's packet has
left and 2 more until engine 1's first credits return. Engine 2 has no request, since its next
segment lies behind those of engine 1 in the ingress.

Mend
----

Commit 373a147: the placement unit registers a packet start on the host stream (``host_start``), and
a packet start clears ``spent``, so the engine on the host stream is served first again for the
packet it has just started.

Attempts that were not kept
---------------------------

1. The hint ``next_engine`` taken as the next engine in rotation with a beat ready at the
   placement unit, in place of the granted engine rotated by one, on top of the mend. Connections 1
   to 4 rose from 995.9 to 996.4 (989.4 to 991.9 with ``ENGINES`` = 5), but connections 0, 6, 1, 7,
   2, 8, 3, 9, 4, 10, 5, 11 fell from 1000.0 to 999.8 and 0 to 9 from 1000.0 to 999.9.
2. A seventh line in each input FIFO (``ENGINE_FIFO_LINES`` = 7), on top of the mend: 995.9 to
   996.9 for connections 1 to 4, within 0.5 for the others. The engine on the host stream fills the
   extra line as well, so the engine turned to next gains no room against it.
3. The seventh line with the engine on the host stream served first only while it has two credits
   left, so that the line stays free for the engine turned to next: 995.3 for connections 1 to 4,
   994.6 for 0 to 7.

None of them reaches one beat per cycle for the sets below, so the loss with work on two engines
at a time stands as a miss of the requirement, with its figures in the design plan, section Read
bus with the buffer full.

Results
-------

Beats per 1,000 cycles, before the mend (RTL of commit c7148ee) and after it (commit 373a147).

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Connections
     - ``ENGINES`` = 3, before
     - after
     - ``ENGINES`` = 5, before
     - after
   * - 0 to 15
     - 1000.0
     - 1000.0
     - 999.9
     - 999.9
   * - 0 to 3
     - 999.9
     - 1000.0
     -
     -
   * - 0 to 4, 0 to 9, 0 2 4, two per thread
     - 1000.0
     - 1000.0
     -
     -
   * - 1 to 4
     - 977.6
     - 995.9
     - 976.1
     - 989.4
   * - 0 to 7
     - 988.3
     - 993.7
     - 999.7
     - 999.7
   * - 0, 2, 4, 6
     - 982.3
     - 996.6
     -
     -
   * - 95, 120, 140, 105
     - 982.3
     - 996.4
     -
     -
   * - 127, 225, 5, 12, 165, 20, 119
     - 988.9
     - 996.9
     -
     -
   * - 72, 221, 230, 86, 128, 214
     -
     -
     - 993.9
     - 993.9
   * - 0 to 15, not placed
     - 999.0
     - 999.0
     - 997.6
     - 997.6
   * - 3 alone
     - 995.7
     - 995.7
     -
     -
   * - 0 and 6 (0 and 10) alternating
     - 993.6
     - 993.6
     - 993.6
     - 993.6
   * - 0 and 6 (0 and 10) alternating, not placed
     - 986.7
     - 986.7
     - 986.7
     - 986.7
   * - ``pta_pi``, ``PI_CONTROL`` = 0xF, 0 to 15, 16-block Data-In
     -
     - 997.0
     -
     -

The bench figures of make bench after the mend are unchanged: workload 998, single 995, shared
thread 995, header PDUs 285, context turnaround 3 cycles; make bench-pi gives 995 for the protected
workload.

Host stream in arrival order
----------------------------

After the mend of commit 373a147, the trace of connections 1 to 4 showed the remaining lost cycles
at the walk end of engine 0 or 2 with only engine 1 holding work::

   cycle  walks  waiting  credits e2 e1 e0  pages used  thread queues 5..0   ingress
   2297   e1     e1          6  0  6        128         00 00 01 01 00 00    connection 4
   2302   e1     e1          6  0  6        128         00 00 01 01 00 00    connection 4

Engine 1 held its walk, a waiting request and a record in each of its two thread queues, four
segments that filled the buffer, while the ingress waited with the segment of connection 4. The host
stream went round robin over the engines with a record ready, so engine 1, with half of the
connections, got a third of it whenever all three had a record, and its backlog grew until the other
engines found no next segment at their walk ends.

Commit 8810493 numbers the records in arrival order (four bits), gives each engine the number of
the record that its line walk reads, and lets the placement unit grant, at a packet end, the ready
engine with the earliest number, and name it as ``next_engine`` for the read scheduler.

Variants measured on the way (connections 1 to 4 and 0 to 15, ``ENGINES`` = 3, unless stated):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Rule
     - 1 to 4
     - 0 to 15
   * - Round robin (commit 373a147)
     - 995.9
     - 1000.0
   * - Engine with more records in its thread queues first
     - 995.1
     - 1000.0
   * - The same, staying with the engine while it has the most
     - 988.9
     - 1000.0
   * - Number of the last record that the engine took, staying allowed
     - 994.7
     - 991.2
   * - Number of the record that the line walk reads, staying allowed
     - 999.0
     - 993.8
   * - The same, no staying, ``next_engine`` still the next in turn
     - 1000.0
     - 998.2
   * - The same with ``next_engine`` from the same choice (kept)
     - 1000.0
     - 1000.0
   * - Kept rule with a seventh input FIFO line
     - 1000.0
     - 1000.0 (0 to 7: 995.9)
   * - Kept rule with a descriptor FIFO of three
     - 1000.0
     - 1000.0 (0 to 7: 995.2)

The seventh line and the deeper descriptor FIFO were not kept: neither brings connections 0 to 7 near
one beat per cycle, and the line costs about 1,800 cells. A first version with four-bit numbers and no
fallback stalled the host stream for good on connections 247, 189, 251, 144, 158, 167, 117 and on 0
to 15 not placed: three engines' numbers compared in a circle, so no engine was chosen. The kept
rule takes the engines in turn then.

Synthesis of the kept RTL (run 56) gives 91,370 logic cells against 90,751 for run 55, within the
limit of 91,500.

Rates after the change
~~~~~~~~~~~~~~~~~~~~~~

``make rates`` on commit 8810493 (beats per 1,000 cycles, lowest 1,000-cycle span in brackets),
against the RTL of commit 373a147 measured the same way before:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Set (``tests/cases/rates.txt``)
     - 373a147
     - 8810493
   * - E3 1 to 4
     - 995.9 (986)
     - 1000.0
   * - E5 1 to 4
     - 989.4 (980)
     - 1000.0
   * - E3 0 to 7
     - 993.7 (988)
     - 994.7 (983)
   * - E5 0 to 7
     - 999.7 (998)
     - 999.9 (999)
   * - E3 56 209 154 234
     - 994.8 (986)
     - 1000.0
   * - E3 95 120 140 105
     - 996.4 (993)
     - 997.6 (995)
   * - E3 23 212 ... 109 (16)
     - 997.4 (990)
     - 999.7 (997)
   * - E3 231 251 ... 115 (16)
     - 998.6 (993)
     - 999.8 (997)
   * - E3 247 189 251 144 158 167 117
     - 994.3 (990)
     - 999.8 (997)
   * - E5 72 221 230 86 128 214
     - 993.9 (990)
     - 1000.0
   * - E5 10 173 ... 203 (10)
     - 991.4 (985)
     - 1000.0
   * - E3 0 to 15 not placed
     - 999.0 (994)
     - 998.6 (987)
   * - E5 0 to 15 not placed
     - 997.6 (989)
     - 999.6 (997)
   * - E3 0 to 15, 0 to 3, 0 to 9
     - 1000.0
     - 1000.0
   * - E3 0 6 1 7 2 8 3 9 4 10 5 11
     - 1000.0
     - 999.8 (997)
   * - E3 0 to 4
     - 1000.0
     - 999.9 (999)
   * - E3 0 and 6, placed and not placed
     - 993.6 (969), 986.7 (955)
     - unchanged
   * - E5 0 and 10, placed and not placed
     - 993.6 (969), 986.7 (955)
     - unchanged
   * - E3 3 alone
     - 995.7 (993)
     - 995.7 (993)
   * - ``pta_pi``, 0 to 15 protected
     - 997.0 (985)
     - 999.9 (998)

Three sets that took a beat in every cycle lose up to 0.4 beats per 1,000 cycles now. make bench:
the case uneven reads 1000 and passes, the workload run 1000 (998 before), single and shared thread
995; make bench-pi: 999 for both protected figures (995 before).

Where the loss remains
~~~~~~~~~~~~~~~~~~~~~~

A trace of connections 0 to 7 (engine 0 holds four of the eight connections) shows the lost cycles
at the walk end of engine 2, whose next segment lies six segments on in the ingress. Only engine 0
holds work then; it takes six to nine lines and runs out of credits until the host stream reaches it,
and where its first record is a descriptor-only Data-In record the host stream stands for two more
cycles. The lines that the engine turned to next can take at an engine change are fewer than those
in flight, which only more line storage per engine would cover. Not mended.

Two connections of one thread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trace of the walk of engine 0 (connections 0 and 6) found two causes:

* A BHS cut by a segment edge: the record of the other connection, which holds that header, waits
  in the thread control until the walk before it has stored its context and its hold is counted, and
  only then are its held lines queued and read. The walk is idle for about 19 cycles, and the BHS
  then stops at byte 44 for a task lookup, because the early read went with the walk before.
* A Data-In that is not placed: the early task read is made only for placed PDUs, so every BHS stops
  at byte 44 for a lookup of four cycles.

A change of the thread control and the walk was tried on a copy: the held unit and the segment are
queued at once and only the return of the held pages waits, and the early read is also made for PDUs
that are not placed, with a task index kept per context slot. Connections 0 and 6 then read 995.3
(985) placed and 995.1 (982) not placed, one connection 995.7, and the bench passed. Synthesized
together with the host-order change it gives 91,998 logic cells, above the limit of 91,500 (1.5
times the 61,000 planned cells); its first part alone gives 995.3 placed, 988.3 not placed and
91,750 cells. It was not taken, and the two cases shared_placed and shared_unplaced fail.

A first version of the early read gave wrong PLACED addresses on a mix of placed and not placed
Data-In of connections 0 and 6 against one 16 KB task, and the project testbench passed it. The
testbench has no case that mixes placed and not placed Data-In on one thread (doc/verification.rst,
known weaknesses).

Not done
--------

* Connections 0 to 7, 95 120 140 105, three sets that lose less than a beat per 1,000 cycles, and 0
  to 15 not placed stay below one beat per cycle.
* Two connections of one thread stay below 995 (see above).
* Neither the traces nor the copies used for the variants are in the repository.


Walk arrival, busy engines, descriptor FIFO and the shared thread
=================================================================

The sets of ``tests/cases/rates.txt`` were extended by the connection sets that had been measured
only outside ``make rates`` (six random sets with ``ENGINES`` = 3, two with 5, 0 to 4 and ten pairs
with 5) and one random set with no Data-In placed, 34 sets in all. On the RTL of commit aa64472
(that of 8810493) 9 of them reached their minimum.

Causes traced
-------------

A probe bound into a copy of the testbench, outside the repository, printed the grant, the hints,
the credits and the fill of every engine's input FIFO, output queue and return port in each cycle.
The cycles without a line granted matched the lost beats (106 in 0 to 7 with ``ENGINES`` = 3).

* The arrival number of engine 0 in 0 to 7 stayed at 8 from cycle 1 to cycle 14,781, because the
  start page of its walk was seldom among the last two records that it took. The thread control
  and the walker's job queue hold up to three records beyond the one whose lines are read.
* At cycle 531 the walk of engine 1 ended and ``next_engine`` named engine 2, which had no work,
  because only engines with a beat ready at the placement unit could be named. Engine 0, whose
  segment came next, got every other line and reached the host stream with about four lines.
* A descriptor-only record after a packet end filled the two-entry descriptor FIFO, because a
  packet's descriptor stays there until its last beat has left the host data port, and the host
  stream stood for a cycle (cycles 1,948 to 1,950 of 95 120 140 105). The lines that the read bus
  granted meanwhile were lost again at the next walk end.
* Two connections of one thread: a segment whose connection had held bytes waited in the thread
  control until the walk of the other slot had stored its context (runs of 19 and 14 idle cycles
  in shared_placed), and a Data-In that is not placed stopped at byte 44 for its task lookup.

Mends
-----

* Commit cfc7342: the dispatcher keeps the last four records that each engine took, and the newest
  one with the walk's start page gives the arrival number. The read scheduler reports each engine
  with a line walk or a waiting request (``engine_busy``), and the placement unit names as
  ``next_engine`` the earliest engine in arrival order among those with a beat ready or busy.
* Commit dbb8bec: the descriptor FIFO of the placement unit holds three entries.
* Commit b289185: a segment whose connection has held bytes is queued at once with its held unit,
  and only the return of the held pages waits for the other slot's walk. The early task read is
  also made for Data-In that are not placed, with the task index of the last header with data of
  each slot number as its guess. When such a read leads to a placed decision, the base address is
  read again after the BHS. An earlier form of this read, which used the base in hand, gave wrong
  PLACED addresses on a mix of placed and not placed Data-In. The case shared_mixed, in the split
  run since commit 5db7c2c, sends such a mix, and with the reread removed two of six scratch cases
  of that mix failed with ``descriptor out of order or wrong``.

Variants measured and not kept: a history of four records without a clock gate (91,960 logic
cells), a history of three (below the depth of the queues), the oldest match instead of the newest
(1 to 4 998.0), and for the shared thread one task index for both slots (E5 0 to 15 not placed
999.5 against 999.6, for 303 cells less).

Rates
-----

``make rates`` (beats per 1,000 cycles, lowest 1,000-cycle span in brackets), before on commit
aa64472 and after on commit e4917a7, which holds the three mends, the walker's header copies
(runs/header-copies.rst) and the cell savings of that revision:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Set
     - aa64472
     - e4917a7
   * - E3 1 to 4, 0 to 3, 0 to 9, 0 to 15, 56 209 154 234; E5 1 to 4, 72 221 ..., 10 173 ...
     - 1000.0
     - 1000.0
   * - E3 0 to 7
     - 994.7 (983)
     - 999.3 (993)
   * - E5 0 to 7
     - 999.9 (999)
     - 1000.0
   * - E3 95 120 140 105
     - 997.6 (995)
     - 1000.0
   * - E3 23 212 ... (16), 231 251 ... (16)
     - 999.7 (997), 999.8 (997)
     - 999.9 (999), 999.9 (999)
   * - E3 247 189 251 144 158 167 117
     - 999.8 (997)
     - 1000.0
   * - E3 97 8 173 46 82 53
     - 995.5 (989)
     - 996.2 (986)
   * - E3 234 129 125 27 34 106
     - 995.7 (992)
     - 1000.0
   * - E3 156 171 ... (13)
     - 996.4 (988)
     - 998.8 (994)
   * - E3 139 8 ... (16)
     - 997.1 (989)
     - 998.8 (992)
   * - E3 127 225 5 12 165 20 119
     - 999.5 (995)
     - 1000.0
   * - E5 190 33 ... (11)
     - 997.6 (989)
     - 999.9 (999)
   * - E5 241 180 ... (16), E5 0 to 4
     - 999.9 (999), 999.9 (999)
     - 1000.0, 1000.0
   * - E5 0 10 1 11 ... 9 19
     - 999.8 (997)
     - 999.9 (999)
   * - E3 97 8 173 46 82 53, not placed
     - 988.9 (972)
     - 992.5 (979)
   * - E3 0 to 15, not placed
     - 998.6 (987)
     - 998.8 (991)
   * - E5 0 to 15, not placed
     - 999.6 (997)
     - 999.4 (996)
   * - E3 0 6 1 7 ... 5 11
     - 999.8 (997)
     - 999.9 (998)
   * - E3 0 to 4
     - 999.9 (999)
     - 1000.0
   * - E3 0 and 6, E5 0 and 10, placed
     - 993.6 (969)
     - 995.3 (985)
   * - E3 0 and 6, E5 0 and 10, not placed
     - 986.7 (955)
     - 995.1 (982)
   * - E3 3 alone
     - 995.7 (993)
     - 995.7 (993)
   * - ``pta_pi`` 0 to 15, protection on
     - 999.9 (998)
     - 999.6 (997)

21 of the 34 sets reach their minimum, against 9. Of the 28 sets with connections on more than one
engine, 16 take a beat in every counted cycle, against 8. E5 0 to 15 not placed and the protected
set of ``pta_pi`` lose 0.2 and 0.3 beats per 1,000 cycles; which of the mends moves them was not
measured. The bench cases shared_placed and shared_unplaced read 995 and 995 and now stand in the
backpressure run. eight_placed (0 to 7) and sixteen_unplaced (0 to 15 not placed) still fail and
run alone.

What is left
------------

Every set below 1000 has two or more connections on one thread, or sends header records. The trace
shows the same walk end as before: the engine on the host stream holds eight or nine lines, only one
other engine holds work, and that engine has taken six lines into its output queue and return port
while the host engine paused at a PDU start, so it has room only for the six lines of its input FIFO
and waits three cycles for its first credit once the host stream reaches it. The cycles lost are the
lines held by the host engine, plus three, less the room of the next engine. A shorter pause of the
walk at a PDU start or about three more lines of room per engine would cover it. A seventh input
FIFO line costs about 1,800 logic cells for three engines and a third return port entry about 1,000,
against the 650 left under the limit of 91,500 after this change. With header records (0 to 15 not
placed) the host stream changes engine every few beats while every engine with work is full, and a
change then loses up to three cycles.

Not done: E3 0 to 7 (eight_placed), 0 to 15 not placed (sixteen_unplaced), the two 16-sets, 97 8
173 46 82 53 placed and not placed, 156 171 ..., 139 8 ..., E5 190 33 ..., E5 0 to 15 not placed,
the pairs of E3 and E5, and the protected set stay below one beat per cycle. The probe, the traces
and the scratch cases are not in the repository.
