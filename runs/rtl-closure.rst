RTL changes after the freeze
============================

The RTL of the base revision froze at commit 97f43a1. This record covers the changes made to it
since, each for a reason that a run or a review gave, and the specification of the page cap that
went with them. No placement or routing was run on the changed RTL after the first three. Their
figures come from the bench, the reference model's checks, the Murphi models and the mutants run
listed in What was run. The sections on the connection change and the early task read and on
review rows R30 to R33 have their own results.

Thread control preload
----------------------

Cause
~~~~~

Two connections bound to one thread that alternate 1,460-byte segments of the workload traffic
reached 806 ingress beats per 1000 cycles in the second part of the single run, where the segment
buffer is full when the rate is counted. Each thread held one connection context. Before it took a
segment of the other connection, the thread control waited for the walk of the segment before to
end, wrote that context back and loaded the other one, and only then queued the job, whose lines
and task base address followed. A segment took 113 cycles, 120 where a PDU started. The design plan
(section Context turnaround) says that such a segment finds its context preloaded.

Change
~~~~~~

Each thread now keeps two context slots (``pta_framer``). The control looks a record's connection up
in both, and on a miss writes back and reloads a slot that no walk, queued job or uncounted hold
needs, while the walk of the other slot goes on. Two connections that alternate stay in the slots
and make no context access. The walker starts a job of another slot in the cycle in which it stores
the last one, one cycle after the last pass, where it took three before. While a walk runs it reads
the base address of the next job's placed PDU, so that job starts without the lookup that cost
about four cycles per segment.

A record taken before the other slot's walk has stored its context would be handled ahead of a hold
that walk may leave. Such a record therefore waits when it parks or when its connection has held or
parked bytes, so the page count of a thread keeps its record order and the model's expected output
stays valid. A job of another connection starts only while no task lookup is asked for or in
flight, because the new walk takes the lookup state over.

The rule that the arbiter takes the high half of a write from the cycle before the request rises is
kept. The control changes its slot only in a cycle without a request, and waits a cycle in FINISH
when a write-back needs another slot. Two assertions in ``pta_framer`` check the rule, one that a
write request follows no other request but its own ungranted cycles, and one that the high half of
the slot in hand stays unchanged while a write request is up. They stand without an ``ifdef``. The
flow reads the RTL with ``--ignore-assertions``, and a read of the whole design with the flow's
slang options (``-D SYNTHESIS --ignore-assertions --compat=vcs``) and ``proc`` passed. They are kept
out of ``pta_ctxarb.sv``, which ``make merge-proof`` reads without that option.

Each assertion was seen to fire on a copy of the RTL outside the repository with one fault, built
with the repository's testbench. With REBIND_WRITE followed by a second write-back instead of PICK,
the first assertion failed in the config run (engine 1, 16,238 ns) and in the reset run, and the
other ten runs passed. With FINISH entering WRITE_BACK in the cycle in which it changes the slot,
the second assertion failed in the workload, headers, order, config and backpressure runs (first in
engine 0 of the workload run, 11,360 ns). Neither copy was committed.

The context-pipeline Murphi model was rewritten for the slots (``doc/models.rst``) and found no
error. A copy that loads over a dirty slot without its write-back, and one that gives back a slot
while its walk runs, each lost a write-back in 16 cycles.

Results
~~~~~~~

The rate and the cycles per segment come from the single run's second part, in the bench of commit
939e7a1 merged with the RTL before and after the change.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - 97f43a1
     - c775a79
   * - ``shared_thread_beats_per_kcycle``
     - 806
     - 977
   * - Cycles per 92-beat segment, no PDU start
     - 113
     - 93
   * - Cycles per segment with a PDU start
     - 120
     - 100 to 101
   * - ``ingress_beats_per_kcycle``
     - 1000
     - 1000
   * - ``single_connection_beats_per_kcycle``
     - 1000
     - 1000
   * - ``header_pdus_per_kcycle``
     - 287
     - 287
   * - ``context_turnaround_cycles``
     - 3
     - 3

The goal of 1000 is still missed. The remaining cycles are the store at each change of connection
and about six cycles at each PDU start, in which the walk ends the data in mid-line, stops the
Data-In header at byte 44 and waits about four cycles for the task lookup that decides placement.
One connection loses the same six cycles. Connection 0 alone, sent as the second part with the same
traffic in a case folder outside the repository, reached 988. The single run's 1000 therefore rests
on a buffer that is not full, and no change of the context handling reaches 1000 in this
measurement. The miss stands in ``signoff/pending``.

The reservation sweep of the overflow run fails on this RTL::

    ERROR cycle 48189: parks at the cap: no gap at which engine 1 asks first and one at which engine 0 does: 11 11 11 11 11 11 11 11 11 11 11 11

The sweep sets up connections 0 and 6 on thread 0 so that engine 0 must write one context back and
load the other before it asks. Thread 0 now keeps both, so engine 0 asks first at every gap. A copy
of the testbench outside the repository that also sets up connection 12 on thread 0 after 6 in each
round, so that connection 0 leaves its slot, passed the overflow run on this RTL, with the parks
meeting at gap 5, and on the frozen RTL at gap 4. The testbench was not changed here. The failure
stands in ``signoff/pending`` until the sweep is adapted.

One register for the task read return
-------------------------------------

Synthesis merged ``ctxarb.task_granted`` with the first stage of ``ctxarb.task_read_pipe``, which take
the same next state from ``tk_gnt``, and the sign-off rtl check then left 2,085 of 18,466 registers
unproved (run 12, version 1.6d). The arbiter now takes ``task_granted`` as the first stage of the
task read return, ``task_read_pipe`` has two stages, and ``tk_rvalid`` still comes three cycles after
the grant. The bench figures did not change. The rtl check has not run on this RTL.

``make merge-proof`` proves ``task_granted == task_read_pipe[2:0]``, which no longer holds, and now
fails. ``make merge-netlist`` expects no register for ``task_read_pipe[0]`` to ``[2]`` in the final
netlist and will fail the same way. If a sign-off run then proves every register, these go:

* ``scripts/merge_proof.tcl``, ``scripts/merge_fault.tcl`` and ``scripts/merge_netlist.tcl``,
* the targets ``merge-proof``, ``merge-proof-fault``, ``merge-netlist`` and ``merge-netlist-fault`` in
  ``flow/checks.mk``, and their entries in the ``ci`` target of the Makefile,
* the row Task read pipe merge and the merge rows of the check table in ``doc/verification.rst``,
  with the paragraph on the merge twins,
* the row ``pta:rtl:registers`` of ``signoff/pending``.

Two later edits of the slot change came from its mutants run (below). A term of the walker's
finish on request that could never act was removed, and the register that kept two waiting holds
of one thread in store order was dropped. Such holds belong to different connections, whose order
the interface specification leaves free, and no run makes two of them wait together. Waiting holds
are now counted slot 0 first, and the specification says that their order is free.

Page cap
--------

The interface specification did not say when a hold counts against the cap, nor what happens when
parks of two threads meet there. Both are now stated from the RTL (interface specification,
section Capacity, and three rows of Requests that meet). A park counts when its thread processes
the segment, and a hold when the engine stops walking its connection. Bytes held inside a run of
back-to-back segments count only if they are still held at its end, which the specification leaves
free. A thread counts a hold before any later record of its own that parks or moves held or parked
bytes. Reservations of different threads are answered one at a time against the count left by
those before. When two meet at the cap the first keeps its pages if they fit, and the other unframes
a connection of its own thread. Which comes first is free. The RTL answers them round robin over the
engines, and the two threads of an engine in the order in which their thread control takes their
records.

What was run
------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``make bench SIGNOFF_CORES=3``, commit 03014be (frozen RTL)
     - 15 of 15, twelve runs pass, figures 1000, 1000, 287, 3 (before the shared part existed)
   * - ``make bench SIGNOFF_CORES=3``, commit c775a79 with the pending row of the overflow run
     - OPEN, 14 of 15, the overflow run fails as above, figures 1000, 1000, 977, 287, 3, no
       assertion fired
   * - ``make mutants SIGNOFF_CORES=3``, commit 00db66f
     - FAIL. Coverage and mutants stop with an error, because the overflow run fails with no mutant
       on, so neither gives a figure.
   * - ``make mutants SIGNOFF_CORES=3`` with the adapted sweep in the working tree, not committed
     - On commit 00db66f, 24 of 30 (survivors in ``owed_first`` and in the walker's finish on
       request, besides the four below) and 19 of 20. On commit edd8e49, 25 of 30. On commit
       c775a79, 26 of 30 and 19 of 20, coverage 97.9% of lines (2,427 of 2,480) and 96.2% of
       branches (1,037 of 1,078), and all twelve runs pass.
   * - ``make model-check``
     - 20 tests pass
   * - ``make model MODEL_THREADS=3``
     - no error in either model, context 1,430,985 states in 73 s, ordering 7,936,858 states in
       111 s
   * - Random cases outside the repository
     - 300 cases of 3 to 7 connections on engines 0 and 1, random PDUs, cuts of 1 to 1,460 bytes,
       swapped neighbours and CONN_READ, built with ``model/gen_cases.py`` and run as the single
       run's first part, on commit 00db66f: all pass, and the first 60 again on c775a79. The
       overflow and backpressure runs with seeds 1 to 6 and the adapted sweep: all pass.

The survivors of the last mutants run are the four that the verification plan lists as invisible
at the ports (a page table row's next page, ``context_conn`` of engine 2, the placement unit's task
fields and an inverted clock into a park entry's gate) over all modules, and ``context_valid`` set
in LOAD_WAIT before the read data in control logic. The bar of 26 is met with no margin, as before.

Not run: synthesis, placement, routing, timing and the rtl check on the changed RTL, so its cell
count, utilization and slack are not known. About 340 flip-flops per engine are added (two context
slots, their flags, the job slot bits and the 48-bit base address read ahead), about 1,000 in all
against 18,466 registers in run 12. The new logic on the engine's ``tk_req``, which crosses the band
to the arbiter's combinational task grant, now includes a 4:1 select of the next job's context, and
the control's context select grows from 2:1 to 4:1. Neither path has been timed. No review of the
slot change by someone who did not write it has been made.

After the merge
---------------

Commit 580049a adapts the reservation sweep as described above: each round also sets up connection
12 on thread 0 after connection 6, so that thread 0 must write one context back before it asks.
On that commit ``make mutants SIGNOFF_CORES=10`` passed lock, design, bench (fifteen items, twelve
runs), coverage (97.9% of lines, 2,427 of 2,480, and 96.2% of branches, 1,037 of 1,078) and mutants
(26 of 30, 19 of 20 in control logic), with ``FIGURE shared_thread_beats_per_kcycle 977``. The merge
proof and the merge netlist check were removed, because the RTL no longer has the merged pair.

Synthesis of commit 580049a, from the placement started to check CI's flow part, gave 88,782 logic
cells and 19,456 flip-flops (frozen RTL: 85,696 and 18,445, about 1,000 flip-flops more, as
estimated) and 1.889 mm2 of scan-inserted cells, 51.5% of the frozen core (frozen RTL: 1.801 mm2,
50.0%).

That placement (the flow of commit 5c2e728 on the RTL after the freeze, at four threads) read
-0.773 ns (TNS -5.99 ns) and hold -0.540 ns after the placement repair, against -0.743 ns (TNS
-14.1 ns) for run 17 on the frozen RTL. The floorplan check passed (51.5%), its fault twin failed
as it must, the early run passed exceptions, constrained and sdc (20 of 20), and
``make context-spacing`` passed all twelve runs. The tree and routing were not run on it.

Connection change and early task read
-------------------------------------

Cause
~~~~~

After the slot change, two connections alternating on thread 0 still reached only 977 ingress
beats per 1000 cycles in the single run's second part::

    FIGURE shared_thread_beats_per_kcycle 977

A monitor of engine 0's walker, printed each cycle from a copy of the RTL outside the repository,
showed where the cycles went. A 92-beat segment took 93 cycles, the extra one being the store
cycle in which the walker wrote one slot and started the other. A segment with a PDU start took
100 cycles. The BHS started at lane 4, so one pass walked the data digest at lanes 0 to 3 and a
second the first BHS bytes of the same line. The walk then stopped at byte 44 for five cycles,
because the task lookup went out once bytes 16 to 19 had been walked: one cycle for the request,
one for the grant, three for the read and one for the registered decision, less the pass that
overlapped. A last pass walked the BHS digest, and the data began in a pass of its own.

Change
~~~~~~

Two changes in ``pta_framer_walk`` remove the store cycle and the lookup wait.

A walk that ends inside the data of a PDU with more than a line left, or raw, needs no output queue
or page list work after its last line. When a segment job of the other slot is queued and no
lookup is asked for or in flight, that job starts with the last pass, and the context image after
the pass waits in a register for the next cycle in which the control writes no slot. The slot
stays busy until the store. Any other walk keeps the store cycle.

Within the last 128 bytes of a placed PDU the walker reads that PDU's task context again. A
Data-In BHS whose tag names the same task takes its valid bit, tag check and buffer length from
that read and keeps the base address in hand. Any job start and the end of the BHS drop the read,
so a task command of the connection, which is a job of its own, is always seen first. The
placement decision is also formed in the pass that ends the BHS when the task context is in, where
it waited a cycle for its register. No context layout, port or write spacing rule changed, and the
output at the ports is the same, so the reference model and the cases were not changed.

The context-pipeline Murphi model lets a walk end plain, with its store in a later cycle without
load data, and found no error. A copy in which a slot with a waiting store is not in use served a
segment from that slot before the store and failed in 12 cycles.

Results
~~~~~~~

Figures come from the bench of commit e066e0d. The cycles per segment and the one connection
figure come from the monitor copy, and the last row from a case folder outside the repository
that sends connection 0 alone as the second part, 28 segments long.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure
     - e066e0d
     - efc7ab2
     - d0d87ba
   * - ``shared_thread_beats_per_kcycle``
     - 977
     - 988
     - 995
   * - Cycles per 92-beat segment, no PDU start
     - 93
     - 92
     - 92
   * - Cycles per segment with a PDU start
     - 100
     - 99
     - 94
   * - ``ingress_beats_per_kcycle``
     - 1000
     - 1000
     - 1000
   * - ``single_connection_beats_per_kcycle``
     - 1000
     - 1000
     - 1000
   * - ``header_pdus_per_kcycle``
     - 287
     - 287
     - 287
   * - ``context_turnaround_cycles``
     - 3
     - 3
     - 3
   * - One connection alone, buffer full
     - 988
     - 988
     - 995
   * - Logic cells, flip-flops at synthesis
     - 88,782, 19,456
     - 
     - 91,589, 19,840

The goal of 1000 is still missed. The two cycles left at each PDU start are the passes of the lines
that hold the end of one region and the start of the next, the data digest with the first BHS bytes
and the BHS digest with the first data bytes, since a pass walks one region. With the BHS at lane
8 or 12 the stop at byte 44 also splits a line. Walking across a region end in one pass would need
a second CRC32C unit in each engine, because the digest check of the region that ends and the
checksum of the region that starts cover different bytes of the line, and an output queue that
takes a close or a record and the opening of the next packet in one cycle. That change was not
made. The read of the next job's base address can still hold a switch back by up to four cycles
when it is in flight at the segment end, and an early read in flight does the same. No run
measures how often that happens.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``make bench SIGNOFF_CORES=4``, commit e066e0d
     - PARTIAL, bench 15 of 15, figures 1000, 1000, 977, 287, 3
   * - twelve bench runs of a Verilator build of commit efc7ab2, outside signoff
     - all pass, shared figure 988
   * - ``make mutants SIGNOFF_CORES=4``, commit d0d87ba
     - PARTIAL, design, bench (15 of 15), coverage and mutants pass. Coverage 97.9% of lines (2,476
       of 2,529) and 96.3% of branches (1,066 of 1,107). Mutants 26 of 30 and 19 of 20, with the
       same five survivors as before. Figures 1000, 1000, 995, 287, 3.
   * - ``make context-spacing SIGNOFF_CORES=4``, commit d0d87ba
     - all twelve runs pass, 557 connection context writes
   * - ``make model-check``
     - 39 tests pass
   * - ``make model MODEL_THREADS=4``
     - no error in either model, context 1,466,533 states in 135 s, ordering 7,936,858 states in
       87 s
   * - ``make synth FLOW_DIR=build/flow NUM_CORES=4``, commit d0d87ba
     - 91,589 logic cells and 19,840 flip-flops (``scripts/count_cells.py``)
   * - the same on the RTL of e066e0d in a second build folder
     - 88,782 logic cells and 19,456 flip-flops, as recorded above for 580049a

The change adds 384 flip-flops (the waiting image of 96 bits with its slot, and the early read's
29 bits with two flags, in each engine) and 2,807 logic cells. Placement, routing and timing were
not run. The new paths end in the stored image, the pass limits at a job start and the placement
decision in the pass that ends a BHS, and ``job_begin`` now depends on ``pass_go``. None of them
has been timed. No review of the change by someone who did not write it has been made.

Review rows R30 to R33
----------------------

The review of the two context slots (design review, rows R30 to R35) showed four faults in the base
revision, each with a failing case. Three were fixed in ``pta_framer`` and ``pta_framer_walk``. The
fourth was a difference between the specification and the RTL, and the specification and the
reference model were brought to the RTL. Each fix was shown with a case built outside the
repository with ``model/gen_cases.py`` and run as the order run of a Verilator build of the
testbench with assertions on (as ``make context-spacing`` builds it), once on the RTL of commit
3e48ead and once on the changed RTL. No testbench case was added here. The cases are described
below so that they can be added to the testbench.

Cause and change
~~~~~~~~~~~~~~~~

R31. ``idle_finish`` stored a live walk on a FINISH request when the walker had no job in hand and
none whose read request had gone out. A continuation of the same slot that was queued but had not
sent its request was not seen, so the walk was stored and the continuation then began on the
stored walk with ``live`` low. The term ``!job_slots[live_index]`` now keeps the walk live while any
job of its slot is queued. A new assertion in ``pta_framer`` checks that a job queued as a
continuation begins only while ``live`` is high. It stands without an ``ifdef`` beside the two
spacing assertions and names the walker's signals through the instance ``walk``.

R30. When a settle was refused and the victim was the connection in the other slot of the thread,
``PUSH_HELD`` gave back the victim's held pages although its own hold was still owed and had never
been counted. ``PUSH_HELD`` now gives back held pages only when the owed bit of the slot is clear,
and clears that bit when the held unit is queued. This is the review's fix moved from
``VICTIM_APPLY`` into ``PUSH_HELD``. It also covers any other path into ``PUSH_HELD`` with an owed
slot, and the settle of that slot, which found a hold of zero pages before, no longer runs.

R32. A segment of the connection of the last job queued was decided on the framed flag in its slot
(the continuation path), which the live walk had not stored. The review proposed taking that path
only while the live walk is framed. That still decides on a flag the walk can change later in the
same walk, for example at a header digest that is checked after the record is taken. Instead, the
control now lets any such segment that does not start exactly at the expected byte go to FINISH and
wait for the store. A segment that starts at the expected byte is pushed with no skip either way,
so the walker's own framed state decides it correctly. In-order traffic keeps the continuation.

R33. The RTL keeps only the running data digest and the count of trailer bytes in the context when
a segment ends inside a trailer. The interface specification (section Held headers, formerly Held
headers and trailers) now says that a split trailer is not held, not counted and not reported in
CONN_READ bit 35, and that trailer bytes walked before the connection becomes unframed are not
delivered. The reference model walks a split trailer without a held unit. ``make cases`` changed
only ``tests/cases/split/expect.memh``, where descriptors of different connections now come in
another order, because the model's timing no longer counts a re-read of a held trailer.

Scratch cases
~~~~~~~~~~~~~

The case for R30 inits 56 before 50, so that 56 takes slot 0 and 50 slot 1 of thread 2. Connections
50 and 51 then park 48 pages each behind a gap (96 pages, at the cap), a 1,460-byte segment of 50
ends 4 bytes into a BHS, a 62-byte segment of 56 ends 10 bytes into one, and a CONN_READ of 57
(thread 3) follows 20 cycles later. Later, 62 parks 46 pages and 63 parks 2 pages. The model unframes
50 at the first event and 51 as the victim of the park of 63, which brings the count to 97 pages.
A trace of engine 1 on the old RTL showed ``PUSH_HELD`` giving back one page with ``owed`` set for
slot 1 and a later settle of 50 with zero pages. The park of 63 was then accepted::

    ERROR cycle 2776: connection 51: descriptor out of order or wrong (expect line 535)
      expected kind 6 COMPLETION conn 51 flags 09 len/code 0 info 00000007583ee7b6
      actual   kind 1 HEADER conn 51 flags 10 len/code 48 info e8422841583eed6a

For R31, 200 random cases send connection 6 (thread 0) in segments that end inside headers, each
followed by a pause, a short segment, a wholly old retransmission, the next segment and a
TASK_WRITE of 6, with random gaps of 0 to 120 cycles and segments of connection 7 between them. On
the old RTL the new assertion fired in 43 of them, first at 5,569 ns, and the same 43 fail without
the assertion, most with descriptors of 6 and 7 that never arrive and the ingress stalled::

    %Error: pta_framer.sv:504: Assertion failed in pta_tb.dut.engines[0].framer: 'assert' failed.
    ERROR cycle 21576: ingress stalled: ing_tready low for 20000 cycles with a beat offered

The change for R32 sends the wholly old retransmission of these cases through FINISH, so on the
changed RTL they no longer reach the fault even without the R31 term (all 200 pass on a copy
without it). A second sweep of 200 cases
therefore has no retransmission. Connection 4 (engine 2) is continued behind held headers by one to
three short segments with a TASK_WRITE of 4 right behind them, while connections 0 to 3 and 5 load
the read bus. On a copy of the changed RTL without the R31 term, case 170 of that sweep fires the
new assertion in engine 2 at 8,395 ns, and it passes with the term.

For R32, the two cases of the review on connection 12: a segment whose first header digest fails,
followed at once by the segment 1,460 bytes ahead of its end (a) or by its bytes 100 to 599 (b).
On the old RTL, (a) delivered the segment ahead after the gap filler and (b) discarded the
retransmission. A sweep of 200 random cases of connection 12 with one failed header digest, swapped
neighbours, partial retransmissions and random gaps was run as well.

For R33, a segment of 56 ends two bytes into a data digest while 50 and 51 hold 96 parked pages,
with a CONN_READ of 56 and of 50 behind it. With cases from the old model both RTLs fail, since the
model unframes 50 and the RTL does not. With cases from the new model both pass.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Case
     - 3e48ead
     - changed RTL
   * - R30 case
     - fail (51 stays framed)
     - pass
   * - R31 sweep, 200 cases
     - 43 fail, the assertion fires in each
     - 200 pass (also with the R31 change alone)
   * - R31 sweep without retransmissions, 200 cases
     - case 170 fails (assertion)
     - 200 pass (without the R31 term, case 170 fails)
   * - R32 cases (a) and (b)
     - both fail
     - both pass
   * - R32 sweep, 200 cases
     - 142 fail
     - 19 fail, all among the 142
   * - R33 case, old model
     - fail
     - fail
   * - R33 case, new model
     - pass
     - pass
   * - ``FIGURE`` lines of ``make bench``
     - 1000, 1000, 995, 287, 3
     - 1000, 1000, 995, 287, 3
   * - Logic cells, flip-flops at synthesis
     - 91,589, 19,840
     - 91,265, 19,840

The 19 cases of the R32 sweep that still fail show a fault of the same kind that the row does not
name. After the segment that fills a gap is queued, the control looks through the park table at
once and queues or discards the entries that became walkable, using the framed flag from before
that segment's walk. When the walk then unframes the connection at a failed header digest, an
entry that was partly old is walked with its overlap skipped and a wholly old one is discarded,
where the specification delivers both raw in table order. In each of the 19 cases the model
unframes connection 12 while entries of it are still parked, and the three that were traced
(cases 0, 50 and 82) lost or reordered exactly such an entry::

    ERROR cycle 794: connection 12: descriptor out of order or wrong (expect line 119)
      expected kind 5 RAW conn 12 flags 00 len/code 46 info 00000000250c6e56
      actual   kind 5 RAW conn 12 flags 00 len/code 15 info 00000000250c68c1

All 19 fail on the RTL of 3e48ead as well. A fix would let the look-through wait for the walk's
store. Waiting in FINISH is not enough, because a hold stored by that walk is settled there and the
record would then be decided a second time, so the fix needs its own wait and was not made here.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``make bench SIGNOFF_CORES=4``
     - PARTIAL, design 14 of 14, bench 15 of 15 (the twelve runs pass), figures 1000, 1000, 995,
       287, 3
   * - ``make mutants SIGNOFF_CORES=4``, commit 9a67507
     - FAIL. Design, bench and coverage pass, coverage 97.9% of lines (2,479 of 2,532) and 96.3% of
       branches (1,067 of 1,108). Mutants 25 of 30 against 26, and 19 of 20 in control logic.
   * - the same, commit 0f38b4f with the row in ``signoff/pending``
     - PARTIAL, mutants OPEN with the same 25 of 30 and 19 of 20, the rest as above. The bench
       noted that its runs took 40 s in all, the limit that keeps gatesim and mutants fast, where
       the first run gave no such note.
   * - ``make context-spacing SIGNOFF_CORES=4``
     - all twelve runs pass, 557 connection context writes, no assertion fired
   * - ``make model-check``
     - 39 tests pass
   * - ``make cases``
     - only ``tests/cases/split/expect.memh`` changed, the same lines in another order
   * - ``make model MODEL_THREADS=4``
     - no error in either model, context 1,466,533 states in 121 s, ordering 7,936,858 states in
       75 s
   * - ``make pi-rtl``
     - the patch of the final revision applies to the changed RTL
   * - ``make synth FLOW_DIR=build/flow NUM_CORES=4``
     - 91,265 logic cells and 19,840 flip-flops (``scripts/count_cells.py``), 324 logic cells fewer
       than commit d0d87ba and no flip-flop added. The changes add no register, and the difference in
       logic cells was not traced to a module.

The new survivor of the mutants run, number 31, inverts ``live_thread`` in the new term of
``idle_finish`` in engine 2, so the term looks at the slot of the other thread. No run of the
testbench reaches the case of R31. A copy of the RTL with that change in every engine fails case
170 of the second R31 sweep and passes all 200 of the first, where the change for R32 hides the
fault. The other four survivors are those listed above since commit 580049a. The miss stands in
``signoff/pending`` until a case like case 170 is in the testbench.

Neither Murphi model was changed. The context model has no page count, and the ordering model
counts each hold when it is made, without a waiting hold, so neither can show R30. The changes for
R31 and R32 concern when the walker stores a slot and when the control waits for it, and the
context model, whose walker holds one queued job, does not model a queued job whose read request
has not gone out, nor the framed flag.

Not run: placement, routing, timing and the rtl check on the changed RTL. The new terms are a
comparison of the live slot against the queued jobs in ``idle_finish``, the owed bit of the slot in
hand in the give-back, and three registered flags and ``skip`` in DECIDE. None of them lies on the
framing loop, and none has been timed. No testbench case for R30 to R32 was added here, and no
review of these changes by someone who did not make them has been made.

Placement decision in the walker
--------------------------------

Cause
~~~~~

Run 25 placed the RTL of commit 612c65f at -1.160 ns after the placement repair. The twenty worst
endpoints are ``out.entry_count``, ``out.commit_pointer`` and ``out.free_entries`` in engine 0's
walker, all from ``walk.header_slot``. The worst path, condensed from the placed report::

    engines[0].framer.walk.header_slot[1]$_DFFE_PN0P_/Q      0.39
    (buffered to a large fanout: buf_16 x2)                  0.95
    nor2 / inv_8 / o21ai / nor2 (slot select)                1.77
    buf_16 driving 0.285 pF, a22oi_1, nand4, nor2            3.40
    about 22 levels of nand2/nand3 in a chain                7.11
    engines[0].framer.walk.out.entry_count[2]$_DFFE_PN0P_/D  required 8.07, slack -1.160

``header_slot`` holds the output queue entry in which the open header began. It selects the entry of
BHS bytes 0 to 15 for the data length, the next for the tag and the third for the buffer offset in
bytes 40 to 43. In the pass that ends a Data-In BHS, ``placement_fits`` added the offset and the
length in a 21-bit adder and compared the sum with the buffer length, which the early read's tag
match selected first. That chain is the adder and the comparator in series. ``decision_now`` then
gave ``placed_now``, which chose between a rollback with a record and a close, and whether the last
bytes were appended. The output queue took its pointer after the record from that choice, and the
entry counts, the commit pointer and the free count from that pointer. The early task read made the
decision in the same pass as the end of the BHS, where it had waited a cycle for its register, and
this put the whole chain in one cycle.

Change
~~~~~~

The walker keeps its own copies of the three fields for the decision (``pta_framer_walk``,
placement operands). The offset is copied from the lanes as the output queue writes them, which the
queue now gives out as ``lane_write`` and ``lane_data``, because the pass that ends the BHS can
directly follow the pass that walked bytes 40 to 43. The length and tag bits 0 to 16 are walked at
least two passes before byte 44 and are copied from the queue a cycle late. The copies follow a new
``header_slot`` one cycle late as well, and byte 44 comes at least three passes after the BHS
opens. They therefore match the queue in every cycle in which a Data-In BHS has reached byte 44
(``data_in`` and ``offset_ready``), which covers every use of ``decision_now`` and ``lookup_done``. An assertion in ``pta_framer`` checks this.
The lookup request (``need_header_lookup``) is decided from byte 20 on, before the tag copy is
valid, so it compares the tag in the queue as before.

The comparison adds the offset, the length and the inverted buffer length in carry-save form, so a
single carry chain decides it, and it is formed for the early read's length and for the lookup's at
once. The early read's tag match, now from flip-flops, selects the result. The ports see the same
cycles, so the specification, the reference model and the cases are unchanged.

The assertion was seen to fire on a copy of the RTL in the build folder, not committed, that copies
the offset from the queue a cycle late like the other two fields. Built as ``make context-spacing``
builds the testbench, its workload run stopped at 6,752 ns::

    [6752000] %Error: pta_framer.sv:512: Assertion failed in pta_tb.dut.engines[0].framer: 'assert' failed.

The headers run passed on that copy, and no other run was made on it.

Results
~~~~~~~

Both netlists come from ``make synth FLOW_DIR=build/flow NUM_CORES=2`` in the same build folder,
main's from commit 4899ae2 before the change. They were timed unplaced in OpenSTA with the slow Liberty
files of the cells and macros, ``read_verilog build/flow/1_synth.v``, ``link_design pta`` and
``read_sdc constraints/pta_func.sdc``, with ideal clocks and no wire load::

    report_checks -path_delay max -group_count 20 -endpoint_count 1 -format end \
      -to [get_pins {engines\[0\].framer.walk.out.*/D}]
    report_checks -path_delay max -group_count 20 -endpoint_count 1 -format end

The floorplan removes every buffer that ABC leaves (``flow/floorplan.tcl``), so the same netlists
were also timed in OpenROAD after ``remove_buffers`` and ``repair_design``, still unplaced and with
``sg13g2_buf_1`` kept out as in the placement repair.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 4899ae2 (main)
     - 8d90164
   * - Netlist as synthesized, worst endpoint in engine 0's ``walk.out``
     - -2.32 ns, ``free_entries[2]`` from ``header_slot[1]``
     - -4.67 ns, ``commit_pointer[2]`` from ``framer.thread``
   * - Netlist as synthesized, from ``header_slot`` into ``walk.out``, engines 0, 1 and 2
     - -2.32, -3.68, -2.15 ns
     - +1.94, +2.32, +2.05 ns
   * - Netlist as synthesized, from the copies into engine 0's ``walk.out``
     - 
     - +0.95 ns, arrival 7.30 ns against 10.56 ns
   * - Netlist as synthesized, worst ``core_clk`` endpoint
     - -10.48 ns, ``engines[1].framer.skip[10]``
     - -7.79 ns, ``engines[0].framer.skip[8]``
   * - Netlist as synthesized, worst of all groups (recovery from the reset net of 4,277 loads)
     - -104.98 ns
     - -105.60 ns
   * - Buffers removed and repaired, worst endpoint in engine 0's ``walk.out``
     - -3.79 ns, a lane register from ``packet_open``
     - -3.46 ns, the same path
   * - Buffers removed and repaired, from ``header_slot`` into ``walk.out``, engines 0, 1 and 2
     - -2.92, -4.00, -1.94 ns
     - +4.22, +4.42, +4.09 ns
   * - Buffers removed and repaired, from the copies into ``walk.out``, engines 0, 1 and 2
     - 
     - +1.36, +2.26, +1.03 ns
   * - Buffers removed and repaired, worst ``core_clk`` endpoint
     - -4.00 ns, ``engines[1].framer.walk.out.open_head[36]`` from ``header_slot``
     - -3.87 ns, ``engines[2].framer.walk.placement_offset[24]`` from ``packet_open``
   * - Logic cells, flip-flops at synthesis (``scripts/count_cells.py``)
     - 91,265, 19,840
     - 91,508, 20,059
   * - Buffers left by ABC, of them larger than buf_1
     - 99,594, 17,633
     - 100,053, 8

ABC sized the two netlists very differently. In main it upsized 17,633 buffers (buf_2 to buf_16),
while in the change it left all but eight at buf_1 and built chains of up to about 100 of them on
nets of large fanout. Three earlier versions of the change, not committed, came out the same way,
among them one that registered the sum behind the lanes and one without the carry-save form, so
the sizing does not follow the changed path. The netlists as synthesized are therefore dominated by
such chains and by flip-flop outputs of up to 351 loads that synthesis does not buffer, for example
``framer.slot`` into ``framer.skip`` (main, -10.48 ns) and ``framer.thread`` into
``out.commit_pointer`` (change, -4.67 ns, behind 60 buf_1 in a row). The floorplan removes the
buffers and the placement repair buffers the nets again, so the paths from ``header_slot`` and from
the copies are listed apart. The path of run 25 ends 3.26 ns earlier as synthesized and 4.28 ns
earlier with the buffers removed and repaired.

The carry-save comparison was proved equal to the sum and compare it replaces for all 20-bit
operands with ``sat -prove`` in Yosys, on a small module in the build folder, and the same proof
with ``<`` in place of ``<=`` failed. The copies rest on the assertion, which the twelve runs
exercise but which is not proved.

What was run
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Command
     - Result
   * - ``make synth FLOW_DIR=build/flow NUM_CORES=2``, commits 4899ae2 and 8d90164
     - 369 s and 341 s, cell counts as above
   * - ``make bench SIGNOFF_CORES=1``
     - PARTIAL, design 14 of 14, bench 15 of 15 (the twelve runs pass), figures 1000, 1000, 995,
       287, 3, as on main
   * - ``make mutants SIGNOFF_CORES=2``
     - PARTIAL, mutants OPEN with 25 of 30 and 19 of 20 in control logic, the survivors of main (6, 8,
       19, 21 and 31, and 97 in control logic) and no new one. Coverage 97.9% of lines (2,496 of
       2,549) and 96.4% of branches (1,070 of 1,110), against 2,479 of 2,532 and 1,067 of 1,108 in
       the run on commit 9a67507 above. The new lines and branches are all covered.
   * - ``make context-spacing SIGNOFF_CORES=2``
     - all twelve runs pass, no assertion fired, 558 connection context writes, run for run the
       same counts as commit 4899ae2 built the same way in the build folder
   * - ``make model-check``
     - 39 tests pass
   * - ``make model MODEL_THREADS=2``
     - no error in either model, context 1,466,533 states in 285 s, ordering 7,936,858 states in
       150 s. At two threads the context model comes within 15 s of the five-minute limit.

Not run: floorplan, placement and the placement repair, so the placed slack of the change is not
known. With the buffers removed, the worst unplaced paths of both netlists start at ``packet_open``
and cross the output queue's lane rotation, whose select (an xnor2 with 256 loads) repair_design
leaves unbuffered without placement. They end in the lane registers and, with the change, in the
offset copy, which has a mux2 (0.28 ns) more and is 0.41 ns later than the lane registers of the
same netlist. Whether that path limits the placed design once the select is buffered was not
checked. The change adds 219 flip-flops, 73 in each engine (32 for the offset, 24 for the length
and 17 for the tag), about 0.011 mm2 at 49 um2 each, and 243 logic cells. No review of the change
by someone who did not make it has been made.
