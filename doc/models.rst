Protocol models
===============

Segment ordering and the connection-context pipeline are checked with two Murphi
models before the dispatcher, framer and context arbiter RTL is written. The models
are in ``model/murphi`` and are checked with Rumur. They run outside CI with
``make model``, which generates each verifier into ``build/murphi``, compiles it with
``cc -O2 -mcx16`` and runs it on four threads with a limit of 300 seconds. A run
passes only when the verifier prints ``No error found``. An error, a missing line or
the time limit fails the target.

Both models are set at the smallest size at which requests collide. Two threads on
two engines share every queue, the context arbiter and the page cap. The ordering
model has two connections. The context model has three, two of them on one thread,
because a thread keeps two contexts and only a third connection makes it give one
back. Fields that hold no value in a state are undefined, so that idle contents do
not multiply the states.

Results
-------

======================  ==============================  ===========  =======  =========
Model                   Size                            States       Time     Result
======================  ==============================  ===========  =======  =========
``ordering.m``          3 segments, 2 commands          7,936,858    87 s     no error
``context.m``           3 segments, 2 commands          1,466,533    135 s    no error
======================  ==============================  ===========  =======  =========

Times were measured with ``make model MODEL_THREADS=4``, on four threads of a shared
machine under load. Each model was also run once
with a rule removed, to show that its checks fail. Those runs are listed under
Counterexamples.

Segment ordering model
----------------------

``ordering.m`` follows every message between the dispatcher, the thread queues, the
threads, the connection context memory and the placement unit. One rule is one step
of one unit. A message that the receiving state does not expect stops the run with an
error.

Each connection carries a stream of four bytes. Positions 1 and 2 hold one header,
so a segment that ends at position 2 cuts the header. Position 0 has sequence number
6 and the modulus is 8, so every stream wraps and the thread must compare sequence
numbers as signed differences. Segments have four shapes: bytes 0 and 1, bytes 1 and
2, bytes 2 and 3, and byte 3 alone. A segment takes one page per byte and held bytes
take one page. The park table has two entries per thread and the cap is two pages.
The ingress sends any three segments and any two commands in any order. The
commands are CONN_INIT, CONN_READ, CONN_REBIND, TASK_WRITE and TASK_READ. Both
connections start framed at position 0 with the thread map at its reset value.

The model covers:

* dispatch into the thread queues through the thread map,
* parking of segments beyond the next expected byte, and the walk of parked
  segments after each walk of their connection,
* the cut header, held in the buffer and delivered whole with the next walk,
* overlapping retransmissions, with old bytes skipped and wholly old segments freed,
* the unframed fallback when the park table or the cap is full, with the victim rule,
* CONN_REBIND as a marker through the old thread, and every refuse rule,
* CONN_INIT, CONN_READ and the task commands in the thread queues,
* the keep of a context in its thread and its write-back on a change of connection,
* the engine output queues and their merge in the placement unit.

The checks are listed in the table below.

==========  =========================================================================
Check       Rule
==========  =========================================================================
Ownership   At most one thread holds the context of a connection. Queue entries, park
            table entries and held contexts of a connection are all in the thread
            that the map names.
Data        Every accepted byte is delivered exactly once, framed or raw, or discarded
            by a CONN_INIT. Framed bytes reach the host in sequence order, and a header
            is never split between two packets. The page count equals the held and
            parked pages. No parked segment stays walkable after a walk.
Order       Packets of one connection reach the host in the order the threads produce
            them. Completions of one connection arrive in command order. CONN_READ
            returns the context of the latest earlier CONN_INIT. A task lookup and a
            TASK_READ see every earlier TASK_WRITE of the connection.
Deadlock    Every rule but one makes progress, so the state graph has no cycle. The
            remaining rule is enabled only when every queue is empty. A state in which
            no rule is enabled is therefore a deadlock, and the verifier reports it.
==========  =========================================================================

Context pipeline model
----------------------

``context.m`` is cycle accurate. One rule is one clock cycle, and every unit computes
its next state from the registers at the start of the cycle. The model holds the
thread queues, the thread map, the two context slots of each thread with their valid
and dirty flags, the walk in progress and one job queued behind it, the engine port,
the round-robin grant and the three-stage access pipeline of the connection context
memory. These are the tables of the thread control in the unit descriptions (section
Context slots of ``pta_framer``).

The control takes the head of its queue while a walk goes on. A connection found in
a slot is used once no walk or queued job needs that slot, and a segment of the
connection of the last queued job continues it without a context access. Otherwise
the control picks a slot that no walk needs, an empty one first and then the one
used less recently, writes it back when it is dirty and loads the connection into it.
The walk stores its context into its slot at its last beat, and the queued job starts
in the next cycle. A walk may instead end plain when a job of the other slot is queued.
It then keeps its image for a store in the next cycle in which no load data arrives for
the thread, the slot stays in use until that store, and the queued job starts at once.
Which walks end plain is chosen freely, since it depends on the bytes walked.
CONN_INIT and CONN_READ take effect once the walk, the queued job and a waiting store
are done. A CONN_REBIND is a marker through the old thread, which writes the slot back
and empties it before the map switches. A grant in cycle t reads or writes the memory
in cycle t+1 and returns read data in cycle t+3, and accesses complete in grant order.
No other bypass is modelled. A context is reduced to a version number that grows by
one at every segment end and every CONN_INIT.

Connections 0 and 1 start on thread 0 and connection 2 on thread 1. The ingress sends
up to three segments of one or two beats and two commands, one entry per cycle at
most. Any beat of a segment may stall. A rebind of connection 2 to thread 0 followed by
segments of all three connections makes thread 0 give a slot back, which the model
reaches in 14 cycles.

The checks are that every use of a slot sees the latest write-back or CONN_INIT, that
no write-back overwrites a newer value, that memory holds the latest value of every
connection that no slot holds dirty, that one thread at a time holds or loads a
context, that a thread holds a connection in one slot at most, that each entry is
served by the thread that the map names, and that no thread waits ten cycles without
progress.

Rules the models fix
--------------------

The models were written with the rules below, which the dispatcher, the framer and
the placement unit follow. Rules 1, 2, 3, 5 and 6 are needed, because a model fails
without any one of them, as shown under Counterexamples. Rules 4 and 7 settle
choices that the plan leaves open.

#. Every rebind completion goes through the thread queue of its connection. When an
   entry of the connection is queued behind a pending marker, the dispatcher refuses
   the rebind at once and queues its completion, with status 2, ahead of that entry.
   A CONN_REBIND that finds another rebind pending is queued the same way and
   completes with status 3 in its turn. Otherwise the dispatcher queues the
   completion to the thread that owns the connection after its decision.
#. The old thread retires the marker only when its output queue to the placement
   unit is empty. The placement unit must keep the order in which it takes records
   from the engines.
#. A thread does not start the walk of a segment while a task command that it sent
   toward the placement unit has not been applied.
#. A held header that would exceed the cap uses the rule of a park. The holding
   connection counts its parked pages and the one page of the header. When it is
   chosen, the cut header goes to the host raw ahead of its parked segments.
#. An entry of the pending connection that arrives in the cycle of the rebind
   decision counts as queued behind the marker.
#. An engine port presents its write-back ahead of a load, and a slot is given back
   only when no walk or queued job needs it.
#. The marker retires once its write-back is granted. At two engines a marker that
   retires at the write-back request also passes, because the map switch and the new
   load take at least three cycles, but that margin is not shown for five engines.

A task lookup sees every task write queued before its segment. A segment parked
behind a TASK_WRITE can see that later write, and the model does not forbid it.

Counterexamples
---------------

Each counterexample below defines a directed test case.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Case
     - Sequence
     - Expected
   * - Rebind completion overtaken
     - CONN_REBIND of connection 1 and then CONN_INIT of connection 1, in
       consecutive command beats. The old thread retires the marker and applies
       CONN_INIT before the rebind completion reaches the host.
     - The rebind completion, with status 2, before the CONN_INIT completion.
   * - Completion left in the old engine
     - A segment of connection 1, TASK_READ of connection 1, CONN_REBIND of
       connection 1 to a thread of another engine and a second segment of
       connection 1, with ``host_tready`` and ``host_desc_tready`` low for 200
       cycles from the first command.
     - The TASK_READ completion before the rebind completion, with status 0, and
       the packets of the two segments in sequence order.
   * - Task lookup before the task write lands
     - A segment of connection 1 that ends inside a Data-In BHS, then TASK_WRITE of
       that task, then the segment with the rest of the BHS and its data, with
       ``host_tready`` low while the BHS completes.
     - DATAIN and PLACED descriptors from the new task context.
   * - Entry queued behind the marker
     - CONN_REBIND of connection 1, then a segment of connection 1 in the next beat.
     - Rebind status 2, and the segment framed by the old thread.
   * - Entry in the decision cycle
     - CONN_REBIND of connection 1 to a thread of another engine, then a segment of
       connection 1, with gaps of 0 to 20 idle cycles before the segment.
     - Each run either switches (status 0) or refuses (status 2), and the segment
       is framed in order with the context of the latest write.
   * - Reload behind a write-back
     - A segment of one connection, and a second segment of the same connection
       that arrives in the cycle after the first one's last beat, too late for the
       keep, while another engine loads a context. Gaps of 0 to 8 cycles.
     - The second segment continues the first one's framing state.

The first three cases are faults of the plan that the ordering model found. With the
rebind completion sent through the configuration unit, the first sequence delivers
the CONN_INIT completion first, in 6 steps. Without the output drain of rule 2 the
second sequence fails after 14 steps, and without the lookup stall of rule 3 the
third fails after 8 steps.

The other cases come from rules removed on purpose. Without the refuse rule for
entries behind the marker, the ordering model finds a segment of connection 1 in
the old thread's queue after the map switched, in 7 steps. Without rule 5 the
context model finds a segment served by a thread that no longer
owns its connection, in 9 cycles. When a load overtakes the port's own write-back,
the context model finds a load of version 0 where 1 was written, in 13 cycles. When
writes reach the memory in the last pipeline stage while reads sample it in the first,
the reload of a connection misses its own write-back, also in 13 cycles. These two runs
were made on the model with one context per thread. On the model with two slots, a
dirty slot loaded over without its write-back, and a slot given back while its walk
still runs, each lose a write-back in 16 cycles. A copy in which a slot with a waiting
store does not count as in use serves a segment from that slot before the store, and
fails on a load that misses the latest context write in 12 cycles.

What the models leave out
-------------------------

The ordering model has one fixed header per stream and no AHS, digests, PDU lengths
or placement decisions, apart from the task lookup at the end of the header. Pages
are counted but not linked, so the limit of four pages for a held unit is not
checked. Over-long segments, global register commands, rebinds to the same or to a
missing thread, reset, the context sweep and BIST are left out. The placement unit
takes one record in one step, and its own pipeline is assumed to keep that order.
Runs with four segments, or with three commands, did not finish within 300 seconds,
so a sequence such as CONN_INIT, CONN_REBIND and CONN_READ of one connection is
checked only in the context model.

The context model has one thread per engine, so two threads sharing an engine port
are not modelled. The task context memory, the placement unit's port, parked and
held data, busy rebinds, reset and BIST are left out, and segments have one or two
beats. The walker holds one queued job, not two. A walk that does not end plain stores
its context at its last beat rather than in the cycle after it, and a command waits
for the walk instead of passing through it. Control writes other than load data, which
also hold a waiting store in the engine, are not modelled. The run with four segments and three commands
did not finish within 300 seconds (5.6 million states after 266 s), so the model runs
with three segments and two commands. The rule that a record taken early does not
reserve or give back pages rests on the page cap and is not in either model.

Neither model covers the protection-information checker of the final revision, which reads the
partial CRC16 and flags of a task from its context, holds them, and writes them back between task
commands.
