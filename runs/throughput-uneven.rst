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

Not done
--------

* The sets of one thread (two connections alternating, placed or not) lose their cycles in the walk
  at a PDU start and at a header cut by a segment edge (a 16-cycle gap before a 20-byte re-read of
  the held header), not in the read scheduler. Their figures stay below the 995 of the design plan,
  section Context turnaround, when counted over 20,000 cycles. Not traced further.
* The protected workload of ``pta_pi`` (connections 0 to 15) loses its cycles with engine 2 idle
  and engines 0 and 1 without credit, the second pattern above. Not traced further.
* Neither the trace nor the copies used for the sets other than connections 1 to 4 are in the
  repository.
