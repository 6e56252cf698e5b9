Easterly-PTA verification plan
==============================

The interface specification and a reference model come before the RTL. The model turns stimulus
into the host output that the specification requires, and writes both into case files. A
self-checking SystemVerilog testbench, written from the specification by someone other than the
RTL's author, drives the stimulus into the block and compares what leaves it. Two Murphi models
check the segment ordering protocol and the context pipeline before the dispatcher and the arbiter
are written. Sign-off is the installed ``signoff`` command, with a few scripts of the project for
what it does not measure.

This plan states what each check covers. Results are recorded in runs/.


Reference model
---------------

The reference model (``model/pta_model.py``, Python) follows the interface specification at the
level of packets and descriptors. It knows the thread map, the park tables, the page count against
the cap, the fallback rules and the reset, and keeps only the coarse timing that decides which
records meet. It reports a decision that a small shift in timing could change, so that a case file
never depends on one cycle. A case may accept either outcome of a rebind instead, and then the
status is not compared. The one exception is a record of the connection whose last beat comes
within three cycles of the rebind. It is always counted as queued behind the marker, because the
marker passes the second record stage and the thread queue and the engine's answer is registered
before the decision (the unit descriptions, section Rebind of pta_dispatch), so no decision comes
sooner than four cycles. ``model/gen_cases.py`` builds the stimulus of each run for ``ENGINES`` = 3,
and for each run it writes one case folder ``tests/cases/NAME/`` with two files. The single run
reads a second case folder, ``shared``, after its own. The rates of section Rates of connection sets
run the same model with ten threads for ``ENGINES`` = 5.
``model/test_model.py`` checks the model itself.

Random host stalls stretch the time a thread takes by hundreds of cycles, so a margin in cycles does
not order decisions of different threads in a run that has them. A case orders such decisions with a
barrier instead. The beat behind a barrier is offered only when every command sent before it has its
completion, and a read of one unused connection on each thread (250 to 255) in front of the barrier
makes every thread finish its earlier records first. At a barrier the model processes every record
that is queued ahead of a command. Where a case leaves decisions of different threads free on purpose, it names their segments as
a race. The model is then run once for every order of those segments, and every distinct outcome goes
into the case file. The outputs of a connection that differ between the outcomes are written as one
block for each different output, from the first output that differs up to the first completion that
all outcomes share after it.

``ingress.memh`` starts with the number of beat lines N in hex, followed by N lines of 50 hex digits
(200 bits).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 127:0
     - ``ing_tdata``
   * - 143:128
     - ``ing_tkeep``
   * - 185:144
     - ``ing_tuser``
   * - 186
     - ``ing_tlast``
   * - 188:187
     - Host ready control: 1 drives ``host_tready`` low, 2 drives both ready inputs low, 3 drives both
       high, 0 leaves them
   * - 189
     - Reset. The testbench waits until all expected output has arrived and pulses ``rst_n``.
   * - 190
     - Delayed host ready control. The control of bits 188:187 acts 200 cycles after the beat is
       first offered, whether or not the beat has been taken by then.
   * - 191
     - Barrier. The testbench offers the beat only when every command accepted before it has its
       completion.
   * - 199:192
     - Idle cycles before the beat is offered

The controls act when the beat is first offered, after its idle cycles. A host stall that must end
without a beat of its own ends on a REG_READ of ``ID``, or on a delayed control when the beat that
carries it must wait at the ingress while the host is still stalled. The REG_READ commands of ``ID``
that carry a control or fill a pause longer than 255 cycles all use tag 255, since every one of them
expects the same completion.

``expect.memh`` starts with the number of lines M in hex, followed by M lines of 64 hex digits
(256 bits). Bits 255:252 give the record type.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Type
     - Fields
   * - 1
     - Descriptor in bits 95:0, compared in the order of its connection. Bits 191:96 mark the
       descriptor bits that are not compared. Bits 223:192 are zero, or give the outcomes of the
       case's race (bit k for outcome k) whose output holds the record.
   * - 2
     - Host data beat: ``host_tdata`` in 127:0, ``host_tkeep`` in 143:128, ``host_tlast`` in 144
   * - 3
     - Completion in bits 95:0, matched by its tag in any order, with bits 191:96 as in type 1

A descriptor with a packet is followed by the beats of the packet. The file order is one legal
order, and each RESTART starts the output that follows a reset. The testbench follows the order
rules of the interface specification. It expects RESTART first and compares the descriptors and
packets of each connection in order, together with the completions of the connection and task
commands of that connection. It matches the completions of global commands and of rebinds by tag,
because their order is free. A case asks for a rebind completion in the order of its connection
only where a directed case requires that order. The testbench also checks that a descriptor with a
packet is not offered before the last beat of its packet is offered, and it accepts such a
descriptor while that beat still waits for ``host_tready``.

For a record of a race block, the candidates are the first record left in each block of that
connection whose outcomes are still possible. The outcomes of every candidate that matches the
descriptor and its packet stay possible, the others are dropped with all their records, and the
descriptor fails when no candidate matches. The output is complete when the outcome with the lowest
number that is still possible has no record left. Each run with a race prints the outcomes that it
kept.


Testbench runs
--------------

The testbench ``tb/pta_tb.sv`` selects a run with the plusarg ``+test=NAME``. Each run prints
``BENCH PASS`` or ``BENCH FAIL`` as its last line. Eleven runs read their case files from
tests/cases/. The backpressure run adds a reordering and random host stalls to its case, the
overflow and config runs stall both host channels at random under their cases, the single, reset,
overflow and backpressure runs follow their cases with more cases or directed sequences, and the
bist run is a directed sequence. The split run reads four more cases, each after a reset
(``split_resume``, ``split_continue``, ``digest_edges`` and ``shared_mixed``), the order run reads
six (``order_unframed``, ``order_parked``, ``order_skip``, ``order_extend``, ``order_pages`` and
``window_edge``), the errors run reads ``skip_release`` and ``framing_edges``, the headers run reads
``short_placed``, and the overflow run ends with the case ``overflow_hold`` after a reset, without
random stalls, and then ``capacity``. The backpressure run ends with the rate cases ``sustained``,
``uneven``, ``shared_placed`` and ``shared_unplaced``, and the reset run with ``reset_hold``, each
after a reset. The rate cases stand in a
run that prints no figure, because a run that fails gives the sign-off report none of its figures.
The backpressure run takes them from the list ``backpressure_rate_cases`` of the testbench.
``+test=NAME`` runs the rate case NAME alone, for uneven, shared_placed, shared_unplaced,
eight_placed and sixteen_unplaced. eight_placed and sixteen_unplaced fail on the current RTL and run
only alone, and as connection sets in ``make rates``, because a failing run leaves the sign-off's
coverage and mutants without a result. A rate case joins the list once it passes. Each later case prints its name when it
starts. Every run ends with the page audit (section Page audit). The random stalls are laid over the
case's own ready controls, so a host stall of the case still holds while they run. Each run takes
its seed from the plusarg ``+seed``, which is 1 in the sign-off runs. Directed sequences form their
expected output from the interface specification itself, and the release check and the reservation
sweep also from the unit descriptions (sections Reset release and Reservations at the cap). Unless a
run or a case says otherwise, ``host_tready`` and ``host_desc_tready`` are held high, and
connections are bound evenly (16 connections give 3, 3, 3, 2, 3 and 2 connections on threads 0 to 5,
so 6, 5 and 5 on the engines).

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus
     - Checks
   * - workload
     - 16 connections, 1,460-byte segments carrying 8 KB Data-In PDUs, placed and not placed, both
       digests, with ``host_tready`` held low until the segment buffer is full (section Rate with
       the segment buffer full)
     - Packets against their descriptors, ``FIGURE ingress_beats_per_kcycle``, activity for
       the power check
   * - single
     - The workload traffic on one connection, with ``host_tready`` held low until the segment
       buffer is full. After a reset, the same traffic on connections 0 and 6, which share thread 0,
       in 14 segments each sent alternately. ``host_tready`` is held low from the start of that
       part until the ingress has stalled for 100 cycles, so that the segment buffer is full when
       the rate is counted.
     - ``FIGURE single_connection_beats_per_kcycle``, then packets against their descriptors and
       ``FIGURE shared_thread_beats_per_kcycle``
   * - headers
     - 52-byte header-only PDUs on 16 connections bound evenly, header digests on. Then
       short_placed (below).
     - ``FIGURE header_pdus_per_kcycle``
   * - turnaround
     - Back-to-back segments of one connection, and alternating connections
     - ``FIGURE context_turnaround_cycles``
   * - split
     - A header split at each offset from 1 to 51 with digests on, split trailers, a BHS in parts of
       10, 20 and 18 bytes, a BHS that starts 40 bytes before the end of a 1,420-byte segment, a
       68-byte header unit held on four pages and one that needs a fifth. Each of the last three
       is sent once with the parts back to back or apart and once with a segment of another
       connection of the same thread after each part. Then split_resume, split_continue,
       digest_edges and shared_mixed (below).
     - Headers delivered whole, held pages chained and freed, unframed fallback at five pages with
       one RAW packet per segment. A segment queued to continue a live walk starts on that walk
       and its held header, on every engine. In shared_mixed, the placement decision and host
       address of every Data-In of two connections of one thread.
   * - order
     - Out-of-order segments, gap fills, partial and whole overlaps of walked and parked data, a
       retransmission of 1000 to 2459 over a parked 2000 to 3459 when 1000 is expected, sequence
       numbers that wrap at 2^32, second segments 0 to 8 cycles behind the first. On each engine
       the two threads alternate 1,000-byte segments through PDUs with 1 and 3 pad bytes. Then
       order_unframed, order_parked, order_skip, order_extend, order_pages and window_edge (below).
     - Parking, walk order, skipped bytes, wholly old segments freed, no byte delivered twice,
       framing state carried across a write-back and reload, pad and trailer kept in a context
       written back in the data phase. A segment that follows a header digest error at once goes
       out raw in arrival order, whether it lies ahead or is wholly old. Segments parked when a
       gap filler fails its header digest go out raw and whole in table order. A held header is
       finished behind the skipped part of a partly old segment, for skips of 40 to 1,000 bytes,
       also when that segment adds to the held header without finishing it and the hold is then
       stored and read back. A held unit that partly old segments take past four pages makes its
       connection unframed, and its pieces and the rest of the stream go out as RAW. The buffer
       still takes 96 parked and 32 walkable pages at the end.
   * - overflow
     - Park tables filled and the 96-page cap exceeded on several connections, with both host
       channels stalled at random throughout the case (one stall in eight of 250 to 400 cycles).
       Connections 1 to 5 each park 23 pages on threads 1 to 5 behind raw 1,460-byte segments of
       connections 199 to 202 on threads 1 to 4, as a race. Three rounds, one
       per engine, in which the threads of the other two engines park exactly 96 pages in segments
       of 3, 5, 11 and 5 pages, the two threads of the engine then park one page and hold one page,
       and raw segments of odd lengths take the pages above the parked ones while ``host_tready``
       is low. Last, connections 50 and 51 park 48 pages each on threads 2 and 3, and connection
       56 then holds one page on thread 2. Every other decision at the cap is ordered by barriers.
       After a reset, without random stalls, 24 rounds of two one-page parks that meet at the cap
       (section Reservations at the cap). Then overflow_hold (below) and capacity.
     - Victim choice and ties, RAW order (held, parked, new), all accepted bytes delivered, no
       fallback at exactly 96 pages, the fallback on every engine one page later, every park table
       entry walked, and a hold past the cap that unframes the connection with the most parked
       pages (50) while the holding connection stays framed. In the race, exactly one of
       connections 1 to 5 unframed, any of the five. One park refused in each round, and the round
       robin of the reservations. The page count after two holds of one thread meet at the cap.
       In capacity, holds that no later record counts take the fallback, and the ingress does not
       stall (section Holds at the cap).
   * - config
     - Both host channels stalled at random throughout the case (one stall in eight of 250 to 400
       cycles), with a barrier ahead of every rebind whose status must not depend on a rebind before
       it, or on a record that follows it, and the threads settled before the counter reads and
       before each stall of the case's own. All commands and registers. Rebinds mid-segment, with
       parked or held data, with a record behind the marker, behind the connection's own queued
       segments, while another is pending, to an out-of-range thread, and 0 to 27 cycles before a
       segment. A write then a read while the thread is busy. CONN_INIT of a connection with a
       parked segment and of one without, while another connection of the same thread has a segment
       parked in table entry 0. Task writes between segments of a Data-In, between the two parts of
       a BHS and behind a placed chunk that ``host_tready`` stalls. Last, a task write and a Data-In
       behind it on connection 20, while both host channels stall and eight CONN_INIT completions of
       the other engines fill the descriptor path. Then the rebinds of the record stages (below).
       After them, a task write between two segments of a placed Data-In on connection 52 while both
       host channels stall. The first segment carries the BHS and 32 data bytes, a chunk that fits
       the engine's output queue, so the walk reaches the second segment while the write still
       waits behind that chunk in the placement unit.
     - Completions and status codes, command order per connection, rebind outcomes, parked
       segments of other connections kept by CONN_INIT, task write order, base address of each
       chunk, a task lookup that waits for the task write ahead of it, the thread that owns each
       connection after a rebind, and the chunk of connection 52 behind the write placed from the
       new base address
   * - errors
     - Header and data digest errors, an AHS above 16 bytes, Data-In with an invalid task, a wrong
       tag and a range beyond the buffer, bad opcodes and registers, three over-long segments back
       to back on the two threads of each engine followed by raw and framed traffic. Last, an
       over-long segment on each of three connections that are unframed already, by a framing
       error, by an over-long segment and by the sweep. Header and data digests whose residue
       differs from the good one in one group of four bits (section Residue groups). Then
       skip_release and framing_edges (below).
     - ERROR and flags, unframed fallback, counters, pages of over-long segments freed, and
       ``UNFRAMED_COUNT`` left unchanged by an over-long segment on an unframed connection.
       Flags 12 and 13 for a residue that misses in any one group.
       Headers behind a skip delivered whole on every engine while the walker frees skipped pages
       directly.
   * - backpressure
     - The workload traffic with 5 segments per connection, three segments moved behind their
       successors, both host channels stalled at random (stalls of 250 to 400 cycles among them).
       Then the rate cases behind a full segment buffer: sustained, connections 0 to 15, and uneven,
       connections 1 to 4, both with all Data-In placed.
     - No fallback, ingress stalls without loss, descriptor not offered ahead of the last beat of
       its packet. In the rate cases, packets against their descriptors and the rate of section Rate
       with the segment buffer full: one accepted beat in every cycle of the window.
   * - reset
     - A connection reset while its BHS is held, then other connections, a Data-In for a task
       written before the reset and the held connection's next segment. Reset in mid-segment and
       mid host packet, a start beat offered in the first cycle ``ing_tready`` is high. Two
       connections rebound, then a reset with ``test_mode`` high while every thread has a segment
       in hand and both host channels stall, traffic on every thread, and a rebind of each of the
       256 connections to its reset thread. Then reset_hold, a reset mid-period under an offered
       PLACED descriptor.
     - Outputs idle in reset, ``ing_tready`` low through the synchronizer, the unit stage and the
       sweep and high within 520 cycles, RESTART first, sweep results, RAW before
       CONN_INIT, no Data-In placed before TASK_WRITE, the thread map back at its reset value. In
       reset_hold, valid falls and the payload of both host channels holds (section Reset under an
       offered descriptor).
   * - bist
     - All macros written and read through the BIST port, selects 8 to 15, traffic offered
       during BIST, then a reset and traffic
     - Read data and their 4-cycle latency, ``ing_tready`` low, sweep after the reset

Context slots
~~~~~~~~~~~~~

Each thread keeps two connection contexts, and while the walker finishes the live walk of one slot
the thread control already takes the next records. Five later cases put records against that
overlap. split_resume, order_unframed and overflow_hold cover rows R30 to R32 of the design review,
split_continue covers R31 on every engine, and order_parked covers R36. Their expected output comes
from the reference model. The interface specification leaves free which of two holds of one thread
is counted first, and the model gives the same output in either order, because connection 50 is the
victim either way.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Case
     - Run
     - Sequence and expected outcome
   * - split_resume
     - split
     - Connection 6 walks header-only PDUs of 68 bytes (BHS, a 16-byte AHS and the header digest),
       and its walk is left live 4 bytes into a header. Each of four rounds sends the next 60 bytes
       of that header, a 10-byte retransmission of bytes already walked, the last 4 bytes of the
       header with the first 4 of the next one, and a TASK_WRITE of connection 6 after 0 to 3 idle
       cycles. The third segment is queued to continue the walk behind the discard of the
       retransmission while the TASK_WRITE waits for the slot. All ten headers are delivered whole,
       each TASK_WRITE completion in its place.
   * - split_continue
     - split
     - Connections 0, 3 and 4, one on each engine, walk header-only PDUs of 68 bytes and are left
       live 4 bytes into a header. In each of four rounds each connection in turn sends three short
       segments of that header (10 bytes each in the first two rounds, 4 and 20 in the last two),
       the rest of the header with the first 4 bytes of the next one, and a TASK_WRITE of the
       connection after 0 to 3 idle cycles. The header is then held on four pages, so the read
       request of the last segment waits until the walk of the third has ended, and in that gap
       the thread control, in FINISH for the TASK_WRITE, asks for the store of the walk. The last
       segment must still continue the live walk. All headers are delivered whole, each TASK_WRITE
       completion in its place.
   * - order_unframed
     - order
     - A 1,460-byte segment of connection 12 whose first PDU fails its header digest is followed at
       once by a 100-byte segment that starts 1,460 bytes past its end, and 300 cycles later by the
       1,460 bytes between them. After CONN_INIT the same first segment is followed at once by a
       retransmission of its bytes 100 to 599. The first walk unframes the connection, so the
       100-byte segment goes out as RAW before the segment that fills the gap, and the
       retransmission goes out as RAW instead of being discarded.
   * - order_parked
     - order
     - Connection 12 parks bytes 1000 to 1699, 300 to 899, 1700 to 2199 and 2600 to 2999 in table
       entries 0 to 3, and the 1,460-byte segment that fills the gap then fails its header digest,
       at its start and, after CONN_INIT, behind about 800 bytes of good PDUs. Against the next
       byte that the gap filler leaves, the entries are partly old, wholly old, next in line behind
       entry 0, and ahead. The walk unframes the connection, so the rest of the gap filler and then
       all four entries go out as RAW, whole and in table order, and bytes 2200 to 2599, sent 300
       cycles later, follow as RAW. In a third part bytes 700 to 1459, which hold the failing
       header, are parked first and become walkable when bytes 0 to 699 arrive, and the three
       entries behind them (1200 to 1799, 850 to 1149 and 2600 to 2999) go out the same way.
   * - overflow_hold
     - overflow
     - Connections 50 and 51 park 48 pages each on threads 2 and 3, and thread 2 keeps connection 56
       in slot 0 and 50 in slot 1. A 1,460-byte segment of 50 ends 4 bytes into a BHS, a 62-byte
       segment of 56 ends 10 bytes into one, and a CONN_READ of 57 on thread 3 follows 30 idle
       cycles later, so that the thread control waits for the command while the walk stores both
       holds. Connection 50 becomes unframed, and its 4 held bytes and its four parked segments go
       out as RAW, while 56 stays framed. After the gaps are filled, connections 62 and 63 park 48
       and 49 pages, so the last park of 63 passes the cap by one page. Connection 63 becomes
       unframed, and its parked segments, the refused one and the segment that fills its gap go out
       as RAW.

Waits stand in for settles in overflow_hold, because a settle read of connection 254 would load a
slot of thread 2. The 30 idle cycles ahead of the CONN_READ are needed because the thread control
takes the two threads of an engine in turn, so a read that arrives with the segment of 56 is taken
before it. The cases reach the faults through timing that the interface specification does not fix.
On the RTL of commit 3e48ead this was confirmed with a trace of the framing engine, bound into
``pta_framer`` in the build folder and not committed. In the first round of split_resume the walk
is stored in the cycle after the discard job is taken, and the continuation starts with ``live``
low. In overflow_hold the hold of 56 is settled first and the held page of 50 is given back. A
change of these latencies can make a case miss its fault and still pass.

The window of split_continue was confirmed on the current RTL with a monitor of the walker, put into
a copy of ``pta_framer_walk`` in the build folder and not committed. In each of the twelve rounds,
four on each engine, it found a cycle in which the walk is live with no job active or sent, the
last segment queued and a store asked for its slot, which the term ``!job_slots[live_index]`` of
``idle_finish`` refuses. The same monitor found no such cycle in split_resume, whose retransmission
now waits in FINISH for the store (R32), so that case no longer reaches the window of R31 on the
current RTL. In the split case itself it found one, on connection 11 of engine 2.

Held headers behind a skip
~~~~~~~~~~~~~~~~~~~~~~~~~~

The case order_skip, the last of the order run, covers row R37 of the design review. A segment ends
inside a header, and the next segment of the same connection starts a given number of bytes (the
skip) before the next expected byte. Its walk must take up the held bytes, pass over the skipped
old bytes and finish the header from the rest of the segment.

Connections 12, 14 and 16 (one on each engine) run six rounds, with skips of 40, 296, 304, 336, 400
and 1,000 bytes. In each round every connection is set up with CONN_INIT and sends NOP-In PDUs of
100 to 300 data bytes with both digests in order, up to a segment that ends inside a header. The
header is 52 bytes with its digest. The segment that holds it starts 4 or 36 bytes ahead of the
header, so that the held bytes take the pages given below. After 100 idle cycles a 1,460-byte segment starts
the skip before the next expected byte, and the rest of the stream follows. Every header must be
delivered whole and every PDU once, as the reference model gives them, and no RAW packet may
appear.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Connection
     - Held bytes
     - Placement of the held bytes
   * - 12
     - 48
     - bytes 36 to 83 of their segment, two pages
   * - 14
     - 12
     - bytes 4 to 15, one page
   * - 16
     - 32
     - bytes 4 to 35, one page

Each round starts with a settle (a read of one unused connection on each thread and a barrier). An
engine that stops therefore ends the run at the next barrier, once nothing has moved on the host
side for 6,000 cycles. The testbench then prints the barrier and the descriptors that never
arrived, including those of the rounds that were not yet sent, and fails. Nothing further is sent
to the stopped engine, so the run does not wait for the ingress stall limit of 20,000 cycles.

Held headers extended by a partly old segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case order_extend follows order_skip in the order run and covers row R43 of the design review.
A segment ends inside a header, and the next segment of the same connection starts the skip before
the next expected byte and ends inside the same header again, after adding a few bytes to it. The
held unit then consists of two pieces with the skipped bytes between them. The rest of the stream
follows in one segment, and the header must be delivered whole and framed.

Connections 12, 14 and 16 (one on each engine) run ten rounds, two for each skip of 40, 60, 127,
300 and 1,000 bytes. Skips of 127 bytes and more pass over whole pages of the partly old segment.
The PDUs and the 52-byte header are those of order_skip. The three connections send the segments
that hold their headers, and after 100 idle cycles their partly old segments and the rest of their
streams. In the first round of each skip the rest follows the partly old segment at once, so the
walk goes on. In the second round a segment of one whole PDU of another connection of the same
thread (18, 20 or 22) comes between them. The walk must then store the grown hold, and the next walk
of the connection must read both pieces back.

.. list-table::
   :header-rows: 1
   :widths: 12 26 14 48

   * - Connection
     - Held bytes
     - Bytes added
     - Pages of the held unit
   * - 12
     - 48, bytes 36 to 83 of their segment, two pages
     - 2
     - four at the skip of 127 bytes, where the added bytes straddle a page edge, three otherwise
   * - 14
     - 12, bytes 4 to 15, one page
     - 20
     - three at skips of 60 and 127 bytes, two otherwise. At 300 bytes the added bytes end on the
       last byte of a page.
   * - 16
     - 4, bytes 60 to 63, one page
     - 40
     - three at every skip

Every header must be delivered as the reference model gives it, framed and once, no RAW packet may
appear, and ``UNFRAMED_COUNT`` must read 0 at the end of the case. Each round starts with a settle,
so a stopped engine ends the run at the next barrier as in order_skip.

The case ends with a check that the rounds left no page in use. With the threads settled,
connections 13 and 15 (threads 1 and 3) park exactly 96 pages in segments of whole PDUs, 13 in three
segments of 1,460 bytes and 15 in one of 1,460 and one of 256 bytes. ``host_tready`` is then held low, and connection
17 (thread 5) sends two segments of 1,024 bytes (16 pages each) that end inside the data of one
PDU. The interface specification (section Capacity and the unframed fallback) keeps 32 pages beside
96 held and parked ones for data that can be walked, so both segments must be taken. The host is
released by the ID read behind them, the gaps are filled and the parked PDUs must be delivered. A
page left in use keeps the second segment out, and the run ends after the ingress stall limit of
20,000 cycles with ``ingress stalled`` and the descriptors that never arrived.

No port reads the free pages, so this check is indirect and has these limits.

* With the host data stalled, engine 2 walks ahead into its output queue and frees pages. Scratch
  copies of the case with only the first round of skip 40 and more walkable bytes, run alone on the
  current RTL, took 34 walkable pages and stalled at 35. A leak of one or two pages is therefore
  not seen by this check, and a leak of three or more is. The page audit that follows the case
  (section Page audit) sees a leak of one page.
* A second free of a page that is already free changes nothing at the ports, because the free map
  keeps one bit per page (unit descriptions, section Pages of ``pta_dispatch``). A page freed while
  still in use shows only when it is taken again before its data are read, and then as wrong data
  in a later packet.

Residue groups
~~~~~~~~~~~~~~

The walker registers its CRC32C residue compare as eight groups of four bits (``digest_miss``), and
a digest fails when any group misses (``digest_bad``). The errors case ends with sixteen digests whose
residue differs from the good residue in bit 4g + 1 only, one header digest and one data digest for
each group g from 0 to 7 (design review R48). The case generator alters each digest by an XOR mask.
The residue change is linear in the mask and one to one, so the mask is solved over GF(2) for the
chosen bit. The walker compares the residue moved on by zero bytes to the end of the 16-byte line,
and the mask is solved for the lane at which the digest ends. Each kind of digest ends twice after
each of lanes 4, 8, 12 and 16.

A failed header digest unframes its connection, so each header digest belongs to a header-only
NOP-In on a connection of its own (30 to 37), behind a NOP-In with data and ahead of bytes that go
out raw. The data digests belong to eight NOP-In PDUs on connection 40, each in its own segment with
a header-only NOP-In behind it. A digest that ends a segment is compared at lane 16 on this RTL, so
a mask solved for its lane spreads over several groups there. In a first version of the case, whose
data digests ended their segments, a probe in the walker showed two to eight groups missing at those
checks, and a copy without the top group still flagged every data digest.

The case was run as the errors run of a bench built with the command line of ``make
context-spacing``, without the spacing assertion, on the RTL and on a copy in the build folder, not
committed, whose ``digest_bad`` is formed from ``digest_miss[6:0]`` only.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - errors run
   * - As committed, with a probe printing ``residue_miss`` at each digest check
     - Passes. Exactly one group misses at each of the sixteen checks, every group once for header
       digests and once for data digests, at the intended lanes.
   * - ``digest_bad`` without the top group, assertions off
     - Fails with four errors. The header of connection 37 comes without flag 12 (flags 18 where 19
       is expected, cycle 5,715), so the connection stays framed and two more descriptors differ, and
       the chunk of connection 40 whose residue misses in group 7 comes without flag 13 (flags 08
       where 0a is expected, cycle 5,877).
   * - ``digest_bad`` without the top group, assertions on
     - The assertion that compares ``digest_bad`` with the whole residue compare fires at 49,296 ns.
   * - ``digest_bad`` without group 0 (``digest_miss[7:1]``), assertions off
     - Fails with four errors, the header of connection 30 without flag 12 (cycle 5,544) and the
       first chunk of connection 40 without flag 13 (cycle 5,655).

Groups 1 to 6 were not left out in a copy. The probe shows each of them as the only miss of one
header and one data digest check. The other eleven runs were not run on the copies.

Direct page frees behind a list release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case skip_release follows the errors case in the errors run, after a reset. The walker frees a
page that a skip passes over directly, one cycle after the pass, while header pages are held, and its
page list releases the held pages of a header when the header ends (unit descriptions, section
``pta_framer``). An engine returns one page per cycle, so the list holds its release for the cycle
of a direct free. The case puts direct frees close behind list releases on every engine.

Each of seven rounds runs once on each engine, 21 rounds in all, and starts with a settle. Two
connections of the two threads of the engine are set up with CONN_INIT and send NOP-In PDUs with
both digests. The first (C) sends a segment that ends 3 to 40 bytes into a header, so its walk
holds those bytes. After 50 idle cycles the second (X) sends a segment that ends 1 to 4 bytes into
a header (52 bytes with its digest, or 68 with a 16-byte AHS), in one round a segment of one byte
behind it, and a last segment that finishes the header and ends 0 to 52 bytes past it. C's next
segment follows at once and starts 64 to 184 bytes before C's next
expected byte, so its first page is skipped whole. The rest of both streams follows. Every header
must be delivered whole and every PDU once, as the reference model gives them, and
``UNFRAMED_COUNT`` must read 0 at the end.

The engine walks X to the end of the header, which releases X's held pages, then reads C's stored
hold back and skips C's first page. On the current RTL the first direct free came 6 to 9 cycles after
the list's last release in every round, measured with a probe bound into ``pta_framer_walk`` in a
scratch build and not committed. The order run's cases reach no closer than 118 cycles. No round
makes the list release a page in the cycle that follows a direct free, which is the only cycle in
which the hold acts (see Known weaknesses).

Unframing at segment edges
~~~~~~~~~~~~~~~~~~~~~~~~~~

Three later cases put the unframing events and the sequence window against a segment edge.
Digests are off unless stated, and each round starts with CONN_INIT.

framing_edges, behind skip_release in the errors run, sends a BHS with TotalAHSLength 5 after an
88-byte PDU (96 bytes with digests). In its first thirteen rounds, on connection 41 (thread 5), BHS
bytes 0 to 4 lie in three to five segments. Each segment ahead of the one that holds byte 4 carries
1 to 3 BHS bytes, and all but the first lie inside BHS bytes 1 to 3. The segment that holds byte 4
carries the rest of the BHS and 60 more bytes. The first piece is a segment of its own or ends the
segment of the PDU ahead, and every segment of the round is followed by the same number of idle
cycles. In five rounds a segment of connection 46 (thread 4) or 47 (thread 5), one PDU on the same
engine, comes in after one of the pieces. The expected output is one RAW packet for the bytes held
from each segment and one for the segment that holds byte 4, each with its own sequence number.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 24 24

   * - Pieces ahead of byte 4
     - Digests
     - Idle cycles
     - First piece
     - Segment in between
   * - 1, 1
     - none
     - 0
     - own segment
     - none
   * - 2, 1
     - both
     - 0
     - ends the PDU
     - none
   * - 1, 3
     - none
     - 200
     - own segment
     - none
   * - 2, 2
     - both
     - 0
     - own segment
     - 46 after the first piece
   * - 3, 1
     - none
     - 40
     - ends the PDU
     - 47 after the first piece
   * - 1, 1, 1
     - none
     - 0
     - own segment
     - none
   * - 2, 1, 1
     - both
     - 200
     - own segment
     - none
   * - 1, 2, 1
     - none
     - 0
     - ends the PDU
     - 46 after the second piece
   * - 1, 1, 2
     - both
     - 0
     - own segment
     - 47 after the first piece
   * - 1, 1, 1, 1
     - none
     - 0
     - own segment
     - none
   * - 1, 1, 1, 1
     - both
     - 200
     - ends the PDU
     - none
   * - 1, 1, 1, 1
     - both
     - 0
     - own segment
     - 47 after the third piece
   * - 1, 1, 1, 1
     - none
     - 40
     - own segment
     - 46 after the second piece

Then, without digests, the first 5 or 3 bytes of the BHS form a segment of their own on connection
41, and a 100-byte segment follows, back to back or 300 cycles later. The expected output is 5 bytes
at 88 and 100 bytes at 93 (or 3 and 100).

In the sixteen rounds that follow, 1 to 4 BHS bytes of connection 41 are held and a partly old
segment continues them. That segment starts 13, 14, 15 or 30 bytes before the next expected byte, so
its new bytes start in lane 13, 14 or 15 of its first line or in lane 14 of its second. It carries
the rest of BHS bytes 0 to 7 and either 100 more bytes or none. The held piece ends the segment of
the PDU ahead or is a segment of its own, and every segment of the round is followed by the same
number of idle cycles. In eight rounds a segment of connection 46 or 47 (one PDU on the same engine)
comes in between. The expected output is a RAW packet of the held bytes at the first byte of the
BHS, then a RAW packet of the new bytes of the partly old segment at the next expected sequence
number.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 12 18 16 18

   * - Held bytes
     - Old bytes
     - Digests
     - Idle cycles
     - Held piece
     - Segment in between
     - Bytes after BHS byte 7
   * - 2
     - 13
     - none
     - 0
     - ends the PDU
     - none
     - 100
   * - 2
     - 14
     - both
     - 0
     - own segment
     - none
     - 100
   * - 2
     - 15
     - none
     - 200
     - ends the PDU
     - none
     - 100
   * - 2
     - 30
     - both
     - 40
     - own segment
     - none
     - 100
   * - 2
     - 13
     - both
     - 0
     - ends the PDU
     - 46
     - 100
   * - 2
     - 14
     - none
     - 0
     - own segment
     - 47
     - 100
   * - 2
     - 15
     - both
     - 200
     - own segment
     - 46
     - 100
   * - 2
     - 30
     - none
     - 0
     - ends the PDU
     - 47
     - 100
   * - 2
     - 14
     - none
     - 0
     - ends the PDU
     - none
     - 0
   * - 2
     - 30
     - both
     - 0
     - own segment
     - 46
     - 0
   * - 1
     - 15
     - both
     - 0
     - ends the PDU
     - none
     - 100
   * - 1
     - 13
     - none
     - 40
     - own segment
     - 46
     - 100
   * - 3
     - 13
     - none
     - 0
     - own segment
     - 47
     - 100
   * - 3
     - 15
     - both
     - 0
     - ends the PDU
     - none
     - 0
   * - 4
     - 14
     - both
     - 40
     - ends the PDU
     - none
     - 100
   * - 4
     - 30
     - none
     - 0
     - own segment
     - 46
     - 0

On connection 2 the BHS starts in lane 8 of the last line
of a 96-byte segment, and an 88-byte segment of connection 3, on the same engine, comes next. With
100 more bytes of connection 2 the output is RAW packets of 8 bytes at 88 and 100 bytes at 96. In
the last round connection 2 sends nothing more and no record of that engine follows, so the 8-byte
packet must come without a later record. The model acts on a framing error as soon as BHS bytes 0
to 7 are in, which is where the interface specification (section Headers) places it.

digest_edges, behind split_continue in the split run, uses connection 7 (thread 1) with header
digests. A 120-byte segment of connection 7 ends with the header digest of a PDU that fails it, and
a 68-byte segment of connection 1 (thread 1) or 6 (thread 0) follows, so the engine turns to
another connection in the cycle after the digest is checked. The failing PDU has no data, or 40 or
600 data bytes that open the next segment of connection 7. Each CONN_READ of connection 7 around that segment must show bit
32 set (its E is not compared), the segment must go out as one RAW packet at 120, and so must the
segment behind it, which carries a second failed header digest. ``UNFRAMED_COUNT`` is read with the
threads settled before and after the six rounds and must rise by exactly six.

window_edge, behind order_pages in the order run, sends a 20-byte segment at E + 2^31 - 1,
E + 2^31 and E + 2^31 + 1 on connections 18, 20 and 22, one on each engine, with E below 2^31 and
above it, so that S wraps in the second case. CONN_READ must then give bits 38:36 of 1 for the first
(d = 2^31 - 1, parked) and 0 for the others (d = -2^31 and -2^31 + 1, wholly old), with E
unchanged. A PDU at E then goes out framed, and CONN_INIT discards the parked segment.

Held units past four pages
~~~~~~~~~~~~~~~~~~~~~~~~~~

The case order_pages follows order_extend in the order run and covers rows R44 and R45 of the design
review. The interface specification (section Held headers) counts the held bytes of each segment on
the pages from the page of their first byte to the last page of the segment, and a hold that would
need a fifth page makes the connection unframed. The held bytes then go out as RAW, one packet for
the bytes held from each segment, and every later segment of the connection as one RAW packet with
its own sequence number, old or not.

Connections 12, 14 and 16 (one on each engine) run each round from CONN_INIT, with NOP-In PDUs of
100 to 300 data bytes and both digests. The segment that holds the header starts 63 bytes before a
BHS and ends after its second byte, so 2 bytes are held on two pages. After 100 idle cycles the
steps of the round follow. Each step is a segment that starts a given number of bytes (the skip)
before the next expected byte and adds 2 header bytes. With a skip of 63 the added bytes straddle a
page edge and take two pages. With a skip of 62 or 0 they lie on the last page of their segment
alone. The rest of the stream follows in segments of up to 1,460 bytes.

.. list-table::
   :header-rows: 1
   :widths: 16 28 56

   * - Skips
     - Held pages
     - Expected outcome
   * - 63
     - four
     - The header is delivered framed, whole and once.
   * - 63, 62
     - five, the fifth with the last page of the second step
     - Unframed at the second step. RAW packets of 2, 2 and 2 bytes, then the rest of the stream.
   * - 63, 0
     - five, as above, from a 2-byte segment in order
     - As above.
   * - 63, 63
     - six, the fifth in mid-segment
     - As above.
   * - 63, 63, 63
     - six, then a third segment
     - As above, with the third segment as one RAW packet of 65 bytes between the held pieces and
       the rest of the stream.

Each sequence is sent three times. In the second round a segment of one whole PDU of another
connection of the same thread (18, 20 or 22) follows every segment of the held unit, so the walk
stores the hold and reads it back at each step. The thread keeps both contexts in its two slots. In
the third round segments of two such connections (18 and 24, 20 and 26, or 22 and 28) come there,
so the context of the held unit is written back and loaded again at each step. The context
spacing bench counted 2 connection context writes in the second-round sequence of six pages run
alone, and 31 in the third-round one.

Six relink rounds come between the sequences that stay within five pages and those that reach six.
Connections 12, 14 and 16 each hold the first 48 bytes of a BHS at bytes 36 to 83 of their segment.
After 100 idle cycles each gets a 56-byte segment that starts 40 bytes before its next expected
byte, so its first walked bytes finish the header, and the held pages can be freed while the
walker's relink waits. The three segments are sent 0 to 5 idle cycles apart, one gap for each
round, and 1,460-byte segments of connections 13, 15 and 17 follow at once, so that their chain
entries can meet the relinks and they can claim the pages that the finished headers free. Every
header must be delivered framed.

The case ends with the page check of order_extend and a read of ``UNFRAMED_COUNT``, which must count
one unframing for each connection and round whose held unit passes four pages (36). Each round
starts with a settle, so a stopped engine ends the run at the next barrier as in order_skip. The
sequences that reach six pages come last, because a third segment stopped every engine on the RTL
of review R44. The case has these limits.

* The relink rounds cannot make a relink wait long from the ports. A probe bound into the
  dispatcher outside the testbench, and not kept, counted 18 relinks in these rounds on the RTL of
  review R44, each written after the free of its page, after requests of 1 cycle (11), 2 cycles (6)
  and 3 cycles (1). No freed page was written again before its relink was written. Row R45 needs
  a wait of about seven cycles, so the case does not show that fault, and it passes with it. On the
  RTL of commit e006b2d the same probe found none of the 18 written after the free.
* Every piece of the held unit is 2 bytes, and the skips are 62, 63 and 0. No round sends a segment
  ahead of the next expected byte between the unframing and the write-back of the context.

Rebinds and the record stages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last part of the config run puts rebinds against the two record stages and the registered
thread map read of the dispatcher. Each rebind's status is compared exactly, and the segments around
it are compared packet by packet against the model. Segments are cut from NOP-In PDUs of 4,000
data bytes with both digests, so every cut that precedes a rebind falls inside the data and leaves
nothing held, and a switched connection continues its PDU and data digest on the new thread.

The thread that owns a connection is not seen at the ports, so it is read back with an ownership
probe. A rebind to the thread that owns the connection completes at once with status 0 and changes
nothing. Were the connection on another thread, the probe's marker would go there, and the one-beat
segment of the connection that follows the probe would queue behind it and refuse it with status 2.
Every probe expects status 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Connections
     - Sequence and expected outcome
   * - 110
     - A 1,460-byte segment, then a rebind 0, 1, 2 and 3 idle cycles behind its last beat, to
       another engine for even gaps and to the other thread of the same engine for odd ones, and a
       two-beat segment right behind the rebind. The old thread walks the long segment before it
       reaches the marker, so the short one queues behind the marker. Status 2, and the probe
       finds the old thread.
   * - 111
     - The same with the two-beat segment behind a barrier. Status 0, the new thread continues the
       PDU, and the probe finds the new thread.
   * - 112
     - A rebind with nothing in flight, followed by a one-beat segment 0 and 2 idle cycles later.
       Status 2 and the old thread. Then, with every thread settled, a rebind followed at once by a
       1,460-byte segment, whose record is formed about 90 cycles later. Status 0 and the new
       thread.
   * - 113
     - With ``host_tready`` low, a 1,460-byte segment stops the thread's walk and seven one-beat
       segments fill the record path, so that the last record waits in the first record stage.
       A rebind 0 to 3 idle cycles behind its last beat waits for that record to move on. It
       releases the host 200 cycles after it is offered and is taken about 80 cycles after the
       release. A two-beat segment right behind the rebind refuses it (status 2, old thread). A
       fifth round sends that segment behind a barrier and switches (status 0, new thread). Every
       thread is settled before each round.
   * - 114 and 117, 115 and 121, 118 and 119, 120 and 123
     - Connection B fills the record path as above, and the rebind of connection A comes 0 idle
       cycles (2 for 120) behind B's last beat, with B's next segment right behind it. A sits on
       another engine than B (and is moved to B's thread), on B's thread, or on the other thread
       of B's engine. Status 0. The probes find A on the new thread and B on its own.

The interface specification leaves it to timing whether a record that follows a rebind is queued
before the decision. The checks take a record as queued behind the marker when its last beat comes
within three cycles of the rebind (see Reference model) or while the old thread still has a
1,460-byte walk ahead of the marker. They take the decision as made when the record follows a
barrier, because the barrier waits for the rebind's completion. The one exception is the switch of
connection 112, which rests on the old thread, idle after a settle, answering the marker within the
90 cycles that the next record takes. The completion of a rebind is
matched by its tag, because its order against other completions is free, and the order of the
connections against each other is not checked. How long a rebind waits at the ingress is not
checked either. It was measured with a trace of the dispatcher while the case was written.

Each counterexample of the Murphi models (see the protocol models, section Counterexamples) is a
case of the config or order run.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Counterexample
     - Run
     - Case
   * - Rebind completion overtaken
     - config
     - Connection 41, with its thread kept busy so that the CONN_INIT is certain to queue behind
       the marker. The refusal (status 2) is checked ahead of the CONN_INIT completion.
   * - Completion left in the old engine
     - config
     - Connection 45 with both host channels low for 200 cycles from the TASK_READ. The TASK_READ
       completion is checked ahead of the rebind completion (status 0). The second segment follows
       the decision.
   * - Task lookup before the task write lands
     - config
     - Connection 46, task 131 invalid until the TASK_WRITE between the two parts of the BHS, with
       ``host_tready`` low. DATAIN and PLACED from the new context.
   * - Entry queued behind the marker
     - config
     - Connection 43, with its thread kept busy. Status 2, and the segment framed in order.
   * - Entry in the decision cycle
     - config
     - Connections 60 to 87, a one-beat segment 0 to 27 idle cycles after the rebind. Status 0 or
       2, and the segment framed in order with the context written back.
   * - Reload behind a write-back
     - order
     - Connection 5, second segments 0 to 8 cycles behind the first, alone and behind a segment of
       connection 11 on the same thread, while engine 0 alternates between connections 12 and 18.


Reset release
~~~~~~~~~~~~~

Every run checks each release of ``rst_n``. Edges are counted from the first rising edge of
``clk`` that samples ``rst_n`` high, which is edge 1. The unit descriptions place two synchronizer
stages and one stage for each unit between ``rst_n`` and the units, so the units leave reset at
edge 3, and the 512 writes of the sweep follow. ``ing_tready`` must therefore be low at every edge
up to 515, and it must have been high by edge 522, which is the limit of 520 cycles of the
interface specification as the testbench samples it. With ``test_mode`` high at the release,
``rst_n`` reaches the units directly and the first limit is edge 512. On this RTL ``ing_tready`` is
first seen high at edge 517, or at edge 514 with ``test_mode`` high, and each run prints that edge.

Reservations at the cap
~~~~~~~~~~~~~~~~~~~~~~~

The interface specification leaves free which of two parks on different threads gets the last page
under the cap. The unit descriptions (section Reservations of ``pta_dispatch``) answer reservations
that meet in one cycle round robin over the engines, and the overflow run checks that rule at the
ports. After its case the block is reset, and connections 4 and 5 on engine 2 park 95 pages. Each
round then sets up connections 0 (engine 0) and 2 (engine 1) with CONN_INIT and leaves thread 0
holding the context of connection 6, and sends one 48-byte segment of connection 0 and one of
connection 2, the second 0 to 11 idle cycles behind the first. Both lie 48 bytes ahead of their
connection's next byte, so each asks to park one page. One park is refused, and its connection
becomes unframed and its segment goes out as RAW. The gap of the other connection is then filled,
and both of its PDUs are compared. Engine 0 writes back and loads a context before it asks, so at
one gap both reservations arrive in the same cycle.

The refused engine is always answered after the other one, so round robin then favours the winner
of that round. With the gaps falling from 11, engine 0 wins the large gaps and also the gap at which
the two requests meet. With the gaps rising from 0, engine 1 wins the small gaps and that gap as
well. The run checks that the winner changes once in each sweep, and that engine 0 starts to win one
gap later in the rising sweep than in the falling one. On this RTL the requests meet at gap 5. A
fixed order of the engines puts both changes at the same gap. The check also fails when the
meeting gap falls outside 1 to 10, so a change in the thread control's latency shows up as a failure
and does not leave the rule unchecked.

Page audit
~~~~~~~~~~

No port or register reports the free pages, so every run counts them through the ingress. The
interface specification requires every page to be free after a reset (section Reset) and makes the
ingress wait only while the buffer has no page for a beat. A fill of the buffer with both host
channels stalled therefore takes fewer beats when a page is still in use.

A fill holds ``host_tready`` and ``host_desc_tready`` low and offers eight raw segments of 1,460
bytes on connection 240 (thread 0, engine 0). No run frames or rebinds that connection, so after the
sweep it delivers each segment as one RAW packet. Engine 0 walks the first segment until its output
path is full and then stops, and the later segments wait in the buffer. The fill ends when a beat has been
offered for 200 cycles without being taken, and the count of beats taken since the fill began is
kept. The fill is not delivered. The reset that follows drops it, and its output is not compared.

A fill is made ahead of every reset that starts a later case and at the end of every run. The
testbench then resets the block and makes one more fill, whose count is the reference. Every count
must equal the reference, and a lower count fails the run with ``page audit: the buffer took N beats
after case NAME and M after a reset, so pages were left in use``. On the current RTL every fill takes
523 beats. The audit and the case skip_release add about 16% to the runs' simulated time (2,522 us
against 2,178 us for the twelve runs, counted on a scratch build).

The audit was seen to fail on a copy of ``pta_framer_walk`` in the build folder, not committed, in
which engine 1 drops its first direct page free after each reset. The order run failed after
order_skip and after order_extend, and the errors run after skip_release, each with 519 beats
against 523. The page check of order_extend passed on the same copy. The other nine runs passed,
because none of them frees a page directly on engine 1.


Rate with the segment buffer full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The segment buffer takes about six 1,460-byte segments at the ingress rate whatever the threads
do, so a rate counted from the first segment beat hides a thread that is slower than the ingress.
The workload run, the first part of the single run, the rate cases of the backpressure run, the sets
of ``make rates`` and the protected workload of ``pta_pi`` therefore count behind a full buffer.
``host_tready`` is held low from the start of the case until a segment beat has been offered for 64
cycles without being taken. Both host ready inputs are then held high, and after a settling time
the accepted beats are counted over a fixed window. A beat must be offered in every cycle of the window, and the run fails
when the case ends inside it. Each run prints the count, the rate to one decimal place and the
lowest count of the 1,000-cycle spans of the window.

Both checks of the measurement were seen to fail on copies of the workload case in the build
folder, not committed, run as ``+test=workload +cases=DIR``. A copy cut to 12,000 beats failed with
``rate window: no beat offered in 5464 of 16000 cycles`` and printed no figure, and one cut to 300
beats failed with ``the case ended before the segment buffer filled``.

.. list-table::
   :header-rows: 1
   :widths: 32 16 16 36

   * - Run or case (segment beats)
     - Settling (cycles)
     - Window (cycles)
     - Result
   * - workload (19,136)
     - 1,000
     - 16,000
     - ``FIGURE ingress_beats_per_kcycle``
   * - single, first part (5,888)
     - 1,000
     - 4,000
     - ``FIGURE single_connection_beats_per_kcycle``
   * - sustained (29,440)
     - 6,000
     - 20,000
     - Fails below 20,000 beats
   * - uneven (29,440)
     - 6,000
     - 20,000
     - ``FIGURE uneven_beats_per_kcycle``, fails below 20,000 beats
   * - shared_placed and shared_unplaced (29,440 each)
     - 6,000
     - 20,000
     - ``FIGURE shared_placed_beats_per_kcycle`` and ``FIGURE shared_unplaced_beats_per_kcycle``,
       each fails below 19,900 beats
   * - eight_placed and sixteen_unplaced (29,440 each)
     - 6,000
     - 20,000
     - ``FIGURE eight_placed_beats_per_kcycle`` and ``FIGURE sixteen_unplaced_beats_per_kcycle``,
       each fails below 20,000 beats
   * - rate, each set of ``make rates``
     - 6,000
     - 20,000
     - ``FIGURE rate_beats_per_kcycle``, fails below the set's minimum
   * - pi/workload of ``pta_pi`` (19,136)
     - 1,000
     - 16,000
     - ``FIGURE ingress_beats_per_kcycle`` and ``FIGURE pi_ingress_beats_per_kcycle``

The case sustained sends the traffic of the requirement on connections 0 to 15, which the reset
map binds 3, 3, 3, 3, 2 and 2 to threads 0 to 5. Every connection has both digests and a valid task
of 1 MB, and all its 8 KB Data-In PDUs are placed. Each sends 20 segments of 1,460 bytes, one
segment of each connection in turn. The requirement of one beat per cycle allows no lost cycle in
the window, so the case fails unless all 20,000 cycles take a beat.

The cases uneven, shared_placed, shared_unplaced, eight_placed and sixteen_unplaced and the sets of
``make rates`` send the traffic of the requirement in the same way, from the model's
``rate_traffic``. Each connection gets CONN_INIT with both digests and, if its Data-In is placed, a
TASK_WRITE of a task of its own (task 64 + c, valid, tag check 0x42, buffer length 0xFFFFF). Its
8 KB Data-In PDUs have consecutive buffer offsets and are sent in 1,460-byte segments, one segment of
each connection in turn in the order of the set. A set of N connections sends 320 / N segments per
connection, rounded up, so that a beat is on offer throughout the window. A Data-In that is not
placed has no TASK_WRITE, so its task is invalid after the sweep and each PDU goes to the host as a
HEADER packet and DATA chunks.

The case uneven uses connections 1 to 4, of which the reset map puts one on engine 0, two on engine
1 and one on engine 2. With the buffer full the engine with the larger share holds back the segments
of the others, so the read bus often has work on two engines only (design plan, section Read bus
with the buffer full). The requirement of one beat per cycle holds for every set with connections on
more than one engine, so uneven, like sustained, fails unless all 20,000 cycles take a beat.

The case eight_placed uses connections 0 to 7, of which the reset map puts four on engine 0 and two
on each of engines 1 and 2, with every Data-In placed. The case sixteen_unplaced sends connections 0
to 15 as sustained does, but without TASK_WRITE, so every Data-In goes to the host as a HEADER
packet and DATA chunks. Both have connections on every engine and fail unless all 20,000 cycles take
a beat. Each rate case takes about 31,000 cycles, which the sign-off build simulates in about 3.7 s.

The cases shared_placed and shared_unplaced alternate connections 0 and 6, 160 segments each, on
thread 0, with every Data-In placed and with none placed. The design plan, section Context
turnaround, allows such a thread about 995 beats per 1,000 cycles, because each PDU start costs the
walk two passes. Both cases therefore fail below 995 per 1,000 cycles. They count over the window
of uneven, 20,000 cycles after a settling time of 6,000, where the shared thread part of the single
run counts only over its 14 segments per connection.

Rates of connection sets
~~~~~~~~~~~~~~~~~~~~~~~~

``make rates`` runs the connection sets of ``tests/cases/rates.txt`` through the testbench, outside
CI. Each line gives the design, the connections in the order of their segments, whether their
Data-In is placed, and the minimum in accepted beats per 1,000 cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Sets
     - Minimum (beats per 1,000 cycles)
   * - Connections on more than one engine, placed or not, with ``ENGINES`` = 3 and 5
     - 1000
   * - ``pta_pi``, ``PI_CONTROL`` = 0xF, connections 0 to 15, Data-In of 16 blocks (8,320 bytes)
     - 1000
   * - Two connections of one thread alternating (c and c + ``THREADS``), placed or not
     - 995
   * - Connection 3 alone
     - 995, a floor and not a requirement

The target builds three copies of the testbench with Verilator in ``build/rates``, one after
another with at most four compile jobs: the base RTL with ``ENGINES`` = 3, the base RTL with
``ENGINES`` = 5, and the RTL and testbench of ``pta_pi`` as ``make pi-rtl`` and ``make bench-pi``
patch them (section Final revision). The define ``BENCH_ENGINES`` sets ``ENGINES`` in the testbench
and, with a defparam, in the design. The sign-off build leaves it undefined, so the sign-off
testbench overrides no parameter of the design and rtl/ stays as it is.

``scripts/rates.py`` generates a case for each set with the reference model, for the thread count
of its design, into ``build/rates/setNN/rate`` (not committed), and runs ``+test=rate`` on the copy
of its design with ``+cases=build/rates/setNN`` and ``+rate_min`` set to its minimum, four runs at
a time. The run loads the case rate and counts as uneven does. It fails below its minimum and on
any output that differs from the case. The protected set writes ``PI_APP_TAG`` and ``PI_CONTROL``
300 cycles ahead of its traffic, and each task gets a TASK_PI_WRITE of its seed after its
TASK_WRITE. The script prints one row per set with the rate to one decimal place, the lowest
1,000-cycle span of the window, the minimum and PASS or FAIL, and ends with ``RATES PASS`` or
``RATES FAIL``. It exits with an error when any set is below its minimum or its run fails for
another reason.

Holds at the cap
~~~~~~~~~~~~~~~~

The case capacity (``ENGINES`` = 3) fills the cap with parks and then makes holds on every engine
that no later record of their engines counts. Connection 7 parks four 1,460-byte segments on thread
1 (92 pages) and connection 9 one of 256 bytes on thread 3 (4 pages), each ahead of its next
expected byte and without digests. Connections 12, 14 and 16 (threads 0, 2 and 4, one on each
engine) send PDUs with a 4-byte AHS, a header digest and 300 data bytes. Each sends a segment that
ends 63 bytes before its second BHS, a 65-byte segment whose last two bytes begin that BHS and two
segments of one byte, so that the BHS is held on four pages. After 300 idle cycles the next
segments (1,460 bytes for 12, 1,000 for 14 and 16) need 23 and 16 of the 32 pages above the cap.

Every hold passes the cap, and the holding thread's park table is empty, so each holding connection
is its own victim. The expected output comes from the reference model, which counts a hold when the
walk of its segment ends. It has the first PDU of each connection framed, the held bytes as RAW
packets of 2, 1 and 1 bytes, the next segment as one RAW packet and ``UNFRAMED_COUNT`` at 3. The
parked segments stay parked until CONN_INIT of 7 and 9 frees them at the end, so that the page audit
starts from an empty buffer. The driver gives up after 3,000 cycles with a beat offered and not
taken, so a hang ends the run early.

Reset under an offered descriptor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A transfer on a host channel takes the payload that the block holds with valid at a rising edge of
the clock (AXI4-Stream). When the block is reset alone, the clears of a payload register reach its
flip-flops with the skew of the reset tree, and a DMA engine that samples inside that spread would
take a mixed word with valid still high. The payload of both host channels must therefore keep its
value when ``rst_n`` falls, and only valid may fall.

The case reset_hold sends 8 KB Data-In of connection 5 with both digests to a valid task, with both
host ready inputs high. At the first falling edge of ``clk`` at which a PLACED descriptor and a data
beat are both on offer, the testbench pulls ``rst_n`` low a quarter period later and reads the
ports an eighth of a period after that. ``host_desc_tvalid`` and ``host_tvalid`` must be low, and
``host_desc_tdata``, ``host_tdata``, ``host_tkeep`` and ``host_tlast`` must still hold the offered
values. The simulation clears all flip-flops in one instant, so a payload bit that a reset clears
changes together with valid and fails the case. After the release the testbench expects RESTART,
the completion of an ID read and a RAW segment of connection 5, which the sweep left unframed.

Task reads of the walker
~~~~~~~~~~~~~~~~~~~~~~~~

Two cases show the walker's task context reads at the ports. In short_placed, connection 3 sends
400 placed Data-In of 16 data bytes, all of task 67, in 1,460-byte segments with both digests. Each
BHS must find its task in the read made near the end of the PDU before it, which is often still in
flight when the BHS begins (design plan, section Header rate). A walk that drops that read stops
every BHS at byte 44 for a lookup, and the rate falls below the case's minimum of 125 PDUs per
1,000 cycles.

The last part of the config case sends the BHS and the first 32 data bytes of a placed Data-In of
connection 52, a TASK_WRITE of its task with a new base address, and the rest of the PDU, while both
host channels stall. The first chunk fits the engine's output queue, so the walk takes the second
segment while the task command still waits behind that chunk in the placement unit. The base
address read for the second segment must wait until the command is applied (unit descriptions,
section pta_framer), and its chunk must start at the new base plus 32.

Each case was seen to fail with the testbench and cases of commit 5f9772e on a copy of the RTL with
one line of ``pta_framer_walk`` changed, built as the sign-off builds the testbench. The other ten
runs passed on both copies, and with the testbench and cases of commit 27c5066 all twelve did.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result with these cases
   * - The first pass of a BHS sets ``task_state`` to TASK_IDLE unless it is TASK_DONE, instead
       of only from TASK_DONE
     - An early read in flight at the BHS is dropped. The headers run fails in short_placed with
       92 PDUs per 1,000 cycles (400 in 4,321 cycles), against 140 without the change.
   * - ``need_base_lookup`` with ``||`` in place of the ``&&`` after ``!unframed``
     - A base read is asked for whenever the lookup is idle, without waiting for task commands,
       and it holds off the early read. The headers run fails in short_placed with 86 PDUs per
       1,000 cycles, and the config run fails at connection 52 with a PLACED descriptor whose
       address is the old base plus 32 (info ``008cdb7ff5c54020`` where ``008c45f710b60020`` is
       expected).

With these cases, ``make mutants`` on commit 5f9772e passed all twelve runs and read 98.27% of lines
and 97.33% of branches, with 26 of 30 mutants and 19 of 20 in control logic caught. Gate simulation
(``signoff run signoff/pta.toml --only gatesim``) passed the twelve runs on the synthesized netlist
of that commit from all four starts. No final netlist was simulated, because no routed database of
that RTL was at hand. ``make context-spacing`` passed its twelve runs and the power-up run.

Placed and not placed Data-In on one thread
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case shared_mixed, the last of the split run, sends Data-In on connections 0 and 6, which share
thread 0, one segment of each in turn, so that the thread changes connection at every segment edge
and the Data-In whose BHS it parses next is often of the other kind. Both connections have header
and data digests. Task 72 is written valid on connection 0 with a buffer length of 16,384 bytes and
tag check 0x42, task 73 is written invalid on connection 6, and task 74 is never written, so it is
invalid after the sweep. A barrier lets both completions arrive before the first segment.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 16 28

   * - Connection
     - Task, tag check
     - Buffer offset
     - Data bytes
     - Result
   * - 0
     - 72, 0x42
     - 0
     - 8,192
     - placed
   * - 0
     - 73, 0x42
     - 0
     - 300
     - not placed, task invalid
   * - 0
     - 72, 0x42
     - 16,384
     - 8,192
     - not placed, past the buffer
   * - 0
     - 74, 0x42
     - 0
     - 500
     - not placed, task never written
   * - 0
     - 72, 0x42
     - 8,192
     - 8,192
     - placed, up to the last byte
   * - 0
     - 72, 0x42
     - 16,184
     - 200
     - placed, up to the last byte
   * - 6
     - 74, 0x42
     - 0
     - 300
     - not placed, task never written
   * - 6
     - 72, 0x42
     - 8,192
     - 8,192
     - placed
   * - 6
     - 72, 0x42
     - 16,185
     - 200
     - not placed, one byte past the buffer
   * - 6
     - 72, 0x43
     - 0
     - 8,192
     - not placed, tag check
   * - 6
     - 73, 0x42
     - 4,096
     - 8,192
     - not placed, task invalid
   * - 6
     - 72, 0x42
     - 100
     - 300
     - placed

A segment edge cuts each PDU inside its BHS or header digest, at bytes 30, 18, 42, 1, 47 and 50 of
the PDUs of connection 0 and bytes 17, 44, 6, 40, 49 and 20 of those of connection 6, and the bytes
between two such edges are sent in segments of 1,460 bytes and a shorter last one. Both host
channels are stalled from the first segment until 200 cycles after the first beat of the eighth
segment is offered. The seven segments before it take 117 of the 128 pages, so that beat is always
offered, and thread 0 has segments of both connections queued when the host is released. The
expected output comes from the reference model, whose own check asks for three DATAIN descriptors
and three HEADER descriptors with flag 14 on connection 0 and two and four on connection 6. The
testbench compares every descriptor and packet, so a wrong placement decision or host address fails
the run.

The case passes on the current RTL in ``make bench`` and ``make bench-pi``. It was seen to fail on
two copies of the case files in the build folder, not committed, each with one expected descriptor
changed and run as ``+test=split +cases=DIR``. With bit 4 of the host address of connection 0's
first PLACED chunk at buffer offset 8,192 inverted, the run failed with ``descriptor out of order or
wrong`` at that chunk, and with flag 14 cleared on connection 6's first HEADER, at that header.


Figures
-------

The testbench prints each figure as ``FIGURE NAME VALUE``, and the sign-off goals read them with
the prefix ``bench_``.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Definition
     - Target
   * - ``ingress_beats_per_kcycle``
     - Accepted ingress beats x 1000 / 16,000 cycles, counted behind a full segment buffer (section
       Rate with the segment buffer full), in the workload run
     - at least 1000
   * - ``single_connection_beats_per_kcycle``
     - Accepted ingress beats x 1000 / 4,000 cycles, counted the same way, in the first part of the
       single run
     - at least 1000
   * - ``shared_thread_beats_per_kcycle``
     - Accepted ingress beats x 1000 / cycles from the start beat of the second segment that
       begins after ``host_tready`` is released to the last accepted segment beat, in the second
       part of the single run. The segment buffer is full when the window opens, so a thread that
       is slower than the ingress shows its own rate and not the rate at which the buffer fills.
     - at least 1000
   * - ``uneven_beats_per_kcycle``
     - Accepted ingress beats x 1000 / 20,000 cycles, counted behind a full segment buffer, in the
       case uneven of the backpressure run
     - at least 1000, checked by the run
   * - ``shared_placed_beats_per_kcycle``, ``shared_unplaced_beats_per_kcycle``
     - The same, in the cases shared_placed and shared_unplaced of the backpressure run
     - at least 995, checked by the case
   * - ``eight_placed_beats_per_kcycle``, ``sixteen_unplaced_beats_per_kcycle``
     - The same, in the cases eight_placed and sixteen_unplaced, each run alone
     - at least 1000, checked by the case
   * - ``header_pdus_per_kcycle``
     - HEADER descriptors x 1000 / cycles from the first accepted beat to the last HEADER
       descriptor, in the headers run
     - at least 250
   * - ``short_placed_pdus_per_kcycle``
     - DATAIN descriptors x 1000 / cycles from the first accepted beat to the last DATAIN
       descriptor, in the case short_placed of the headers run
     - at least 125 (one PDU in 8 cycles, design plan section Header rate), checked by the case
   * - ``context_turnaround_cycles``
     - Largest gap in cycles between the last host beat of the chunk of segment k and the first
       host beat of the chunk of segment k + 1 of the same connection, where segment k + 1 was
       completely accepted before chunk k ended
     - at most 6


Final revision
--------------

The testbench of ``pta_pi`` is written from the interface specification, section Protection
information, by someone other than the author of the revision's RTL. It is the base testbench with
the patch ``eco/pi/tb/pta_tb.patch`` and the file ``eco/pi/tb/pta_pi_bench.svh``. ``make bench-pi``
copies ``tb/pta_tb.sv`` and that file to ``build/pi/tb``, applies the patch there and runs the
design and bench checks of ``signoff/pta_pi.toml`` on the patched RTL in ``build/pi/rtl``. The patch
must apply without fuzz, so a change of the base testbench stops the target until the patch is made
again. The phases take the run selection, the single run with its shared thread part and the reset
between cases from the base testbench, so a change there reaches the final revision's runs once the
patch applies again. The page audit therefore fills the buffer ahead of each reset between phases
and at the end of each run, and each phase names its fills. The testbench reads the same case format. A PLACED descriptor of length 0 is
followed by its single beat without bytes, and flags 17 to 19 are compared like the other descriptor
bits. The testbench accepts ``host_tkeep`` zero only on a beat that is both the first and the last
of its packet, where the base testbench rejects it on every beat.

With protection off the final revision must answer as the base revision. Its testbench therefore
runs the base cases from ``tests/cases`` with protection off, takes config from
``tests/cases/pi/config`` and leaves out the base workload. The config case is the base config
stimulus with its write of ``PI_CONTROL`` moved to the reserved bits, so protection stays off, and
its expected output comes from the model of the final revision, which answers opcode 0x22 as
TASK_PI_WRITE and returns the value written to ``PI_APP_TAG``. The model itself shows that it
answers the errors, split and reset cases of the base with the same expected output in both
revisions. The base workload is left out to keep the twelve runs within their time. The
backpressure case sends the same traffic, with protection off and the host channels stalled, and
the protected workload gives the ingress rate.

``python3 model/gen_cases.py --revision pta_pi`` writes the cases below to ``tests/cases/pi``, and
``make cases`` writes them after the base cases. Each case checks its own expected output while it
is generated: the blocks reported for each task against the errors put into its blocks and the
enables in force, the host memory of each task rebuilt from its PLACED chunks against its data with
the protection fields removed, and the register and TASK_PI_READ values.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Stimulus
     - Checks
   * - good
     - Six connections, one per thread, with all checks on. PDUs of 8,320 bytes (16 whole blocks),
       of 8,192 bytes, of lengths drawn from 1, 519, 520, 521, 1,037, 2,999 and 4,000 bytes, and of
       3 blocks and 5 bytes or 2 blocks less 3 bytes with pad and no header digest, in 1,460-byte
       segments or random segments of 20 to 1,460 bytes. A seed that wraps at 2^32, a base address
       that is not aligned, an unplaced Data-In that carries blocks.
     - No flags, host memory of every task complete and stripped, unplaced data delivered with
       their fields, TASK_PI_READ of each task at the end (seed, zero state)
   * - errors
     - Guard errors in a data byte, in byte 0, 511, 512 and 513, reference-tag and application-tag
       errors in one or two bytes, all three in one block, errors in the first and last
       block of a PDU. Blocks with all ones in both tags. A data digest error on a reported chunk.
       A spoiled Data-In that is not placed.
     - Each flag on its block and no other. Both tag flags for the escape values. Flags 13, 15 and
       18 together. No flags on DATA chunks.
   * - enables
     - ``PI_CONTROL`` set in turn to 0xF, 0xD, 0xB, 0x7, 0x1, 0x0 and 0xF, each time with ones in
       the reserved bits, then a Data-In of one good block and one block with each error
     - The value read back, each disabled check silent, strip only at 0x1, the base behaviour at
       0x0 (fields delivered, addresses at the buffer offset), ``PI_APP_TAG`` reading 16 bits
   * - edges
     - Segment edges at each byte from 510 of a block to byte 1 of the next, with an error in the
       field byte behind each edge. PDU edges at the same bytes, with pad and digests. A 3-byte
       segment inside a field and a PDU of one field only. A header held in the buffer between two
       PDUs of a task.
     - Flags carried across each edge, PLACED descriptors of length 0 with their beats without
       bytes (three in the last part, 20 in the case), addresses and host memory
   * - interleave
     - Three tasks on one connection taking turns with PDUs that end inside blocks, in random
       segments. Two connections of one thread, each with two tasks, in alternate segments. 8,192
       bytes of task A, a Data-In of task B, then the last 128 bytes of A's sixteenth block, once
       clean and once with a spoiled byte in that block. A PDU that leaves a block unfinished and a
       PDU that starts the next block.
     - Each task's state kept across the other tasks. No report for the clean pair, a guard error
       for A alone in the spoiled one. The unfinished block dropped without a report.
   * - live
     - Four connections with two tasks each run while the reference-tag check is turned off and on,
       the application-tag check is turned off, ``PI_APP_TAG`` changes, and the check is turned on
       again. The second task's TASK_WRITE and TASK_PI_WRITE arrive while the first task's data
       are in flight. A fifth connection has a guard error in every other block while the
       reference-tag and application-tag checks are switched. Last, a
       TASK_PI_READ and a TASK_PI_WRITE between two PDUs of one block.
     - No report on the background tasks under either tag, every guard error reported, the
       partial CRC16 read back, the restarted block reported as a guard error
   * - reset
     - A reset while a block is half walked, with the TASK_PI_READ of the partial state before it.
       The first beat after the reset reads both registers and the task. The task is configured
       again and resumed in the middle of the cut block.
     - Both registers and the task read 0, the rest of the cut segment delivered raw, a guard
       error on the resumed block and none after it
   * - workload
     - The workload traffic of the base with 16 blocks (8 KB of host data) in each Data-In,
       16 connections, 13 segments each, all checks on
     - ``FIGURE ingress_beats_per_kcycle`` and ``FIGURE pi_ingress_beats_per_kcycle``, each of
       at least 1000 with protection on, counted behind a full segment buffer
   * - config
     - The base config run with protection off (above)
     - As in the base

Register writes are global commands, so the point where one takes effect against the data depends
on timing. The model marks a case as fragile when a write of ``PI_CONTROL`` or ``PI_APP_TAG`` lands
within 128 cycles (twice the margin of the base cases, because the write takes effect behind the
engines' output queues) of a chunk whose result it would change. That is a chunk that reports a block
whose masked flags differ between the old and the new value, an application-tag byte whose compare
differs and whose block is reported with that check on, or any placed chunk when bit 0 changes. The
generator refuses a fragile case, so no case file depends on where the write lands. The testbench
may also check the exact rule of the interface specification against the position of the write's
COMPLETION.

The model's part for the final revision is ``model/crc16.py``, the block builder ``protect`` in
``model/iscsi.py`` and ``Model(pi=True)`` in ``model/pta_model.py``. ``make model-check`` checks the
CRC16 against the check values of the interface specification and against a bitwise copy, the zero
left by a matching guard, the block layout, and the model's strip, addresses, each flag, the
enables, protection off against the base, the opcodes and registers in both revisions, edges inside
a field, a PDU that ends inside a block, two interleaved tasks, TASK_PI_READ of a block in progress,
TASK_WRITE clearing the seed and a register write near a reported error. It also builds every case
of the final revision. Three faults put into a copy of the model were each seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Fault
     - Result
   * - Polynomial 0x8BB5 in place of 0x8BB7
     - 3 of 36 tests fail (the check values). The cases still build, because the blocks are made
       with the same CRC, which is why the check values are needed.
   * - Protection fields not removed from host data
     - 11 tests fail, and the generator refuses six of the nine cases
   * - Task state cleared at every chunk instead of only at a block start
     - 9 tests fail, and the generator refuses seven cases


Runs of the final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

A run of ``pta_pi`` can hold several phases. The plusarg ``+test=NAME`` names the first, and
``+then=A,B`` runs further phases after it, each after a reset of the block, with its case loaded and
its figures counted afresh. A phase named ``pi_NAME`` reads ``tests/cases/pi/NAME``, and the other
names are the base runs. Every release is checked as in section Reset release. ``designs/pta_pi.json``
lists these twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Run
     - Phases
     - Figures and what the phases add
   * - ``+test=pi_workload``
     - pi/workload
     - ``ingress_beats_per_kcycle`` and ``pi_ingress_beats_per_kcycle``, counted behind a full
       segment buffer, activity for the power check
   * - ``+test=single``
     - single, with the shared thread part of the base run
     - ``single_connection_beats_per_kcycle`` and ``shared_thread_beats_per_kcycle`` with
       protection off
   * - ``+test=headers``
     - headers
     - ``header_pdus_per_kcycle``
   * - ``+test=turnaround``
     - turnaround
     - ``context_turnaround_cycles``
   * - ``+test=split +then=order``
     - split, then order
     - 
   * - ``+test=overflow``
     - overflow, with overflow_hold and capacity
     - 
   * - ``+test=pi_config``
     - pi/config
     - Opcodes 0x22 and 0x23 and the two registers with protection off
   * - ``+test=errors +then=backpressure``
     - errors, then backpressure with the rate cases
     - The workload traffic with protection off, the rates of sustained and uneven with protection
       off, and their figures
   * - ``+test=reset +then=pi_reset,pi_cut``
     - reset with reset_hold, then pi/reset, then pi_cut
     - A reset in mid-block, and one that cuts a protected chunk on the host port, each followed
       by an access in the first cycle after it
   * - ``+test=bist``
     - bist
     - 
   * - ``+test=pi_good +then=pi_errors,pi_enables``
     - pi/good, pi/errors, pi/enables
     - Good blocks, each kind of error, each check disabled in turn
   * - ``+test=pi_edges +then=pi_interleave,pi_live``
     - pi/edges, pi/interleave, pi/live
     - Blocks across segment, page and PDU edges, tasks interleaved on one connection (the two-task
       case of row R19 of the design review), enables and seeds written while traffic runs

The second part of the single run is the base testbench's own (section Figures), with the case
``tests/cases/shared`` and the host held off until the ingress has stalled for 100 cycles. The
split, order, errors and overflow phases read their later cases as in the base runs (sections
Context slots and Unframing at segment edges). The
figure ``ingress_beats_per_kcycle`` of the locked limits comes from the protected workload, because
the final revision's workload is the protected one. The configuration's own goal reads the same
measurement as ``pi_ingress_beats_per_kcycle``, so that it stays with the protected traffic if a
workload phase with protection off is added again.

Protection checks in descriptor order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the comparison with the case files, the testbench judges every descriptor by the rules of the
interface specification that hold whatever the timing. It takes ``PI_CONTROL`` as in force from the
COMPLETION of its last REG_WRITE, and a task's base address from the COMPLETION of its last
TASK_WRITE, each at its place in the descriptor order. Because register writes take effect at the
place of their COMPLETION, these rules also check the exact rule that the cases avoid with their
margins.

* Flags 17 to 19 stand on PLACED descriptors only.
* A PLACED descriptor carries no flag whose check is disabled in ``PI_CONTROL``, and none while bit 0
  is low.
* While bit 0 is high, the data of a PLACED chunk lie within the 512 host bytes of one block, a chunk
  of length 0 stands at the first host address of a block, and a chunk with a flag ends its block.
* Each case of ``tests/cases/pi`` other than config must place at least one chunk that these rules
  judge, so that a run in which they never apply fails.

Reset in a protected chunk
~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase pi_cut is a directed sequence whose expected output the testbench forms itself, with a
CRC16 of its own that it first checks against the four check values of the interface specification.
Its flags come from the block bytes, byte by byte as the task state of the specification changes,
and not from the positions that were spoiled. Connection 40 and task 300 are set up with
``PI_CONTROL`` 0xF, and a Data-In of six good blocks is sent. The block is reset while the first
PLACED packet is on the host port, after 8 of its 32 beats. A packet of four commands is offered
from the first cycle after the release: a REG_WRITE of ``PI_CONTROL`` with 0xF, REG_READ of both
registers (0xF and 0) and TASK_PI_READ of task 300 (0). The task is then written again with base
address 0xFFFF_FFFF_FC00, so that the host addresses wrap at 2^48 after two blocks, and seed
0xFFFF_FFFE, so that the reference tags wrap as well. A Data-In of five blocks follows, with a guard
error in block 1, an application-tag error in block 2 and a reference-tag error in block 3, and with
segment edges between bytes 512 and 513, 514 and 515, and 516 and 517 of those blocks. The three
reports therefore stand on PLACED descriptors of length 0, each with its packet of one beat without
bytes. TASK_PI_READ then returns the seed with a cleared state.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each check that the final revision's testbench adds was seen to fail on a bad input. For the
protection checks, a copy of one case had one record of its expected output changed, and a stand-in
for ``pta`` that replays the expected output of the case files in their order was built with the
patched testbench. The stand-in replayed the changed copy, so the comparison with the case file
passed and only the new check could fail. Neither the stand-in nor the changed copies are kept.

.. list-table::
   :header-rows: 1
   :widths: 34 34 32

   * - Check
     - Bad input
     - Result
   * - Flags only on PLACED
     - pi/errors, bit 17 set on the first DATAIN
     - Fails, protection flags on a descriptor that is not PLACED
   * - Enables in force
     - pi/enables, guard flag on the block of task 91 while ``PI_CONTROL`` is 0xD
     - Fails, flags 20 outside the enables in force
   * - Data of one block in a chunk
     - pi/good, a chunk of 512 bytes 16 bytes above its block
     - Fails, the chunk runs past the end of a block's data
   * - Chunk of length 0 at a block's first address
     - pi/edges, 4 added to the first such address
     - Fails
   * - Report only on a block's last chunk
     - pi/good, guard flag on a chunk of 287 bytes that ends inside its block
     - Fails
   * - At least one judged chunk
     - pi/good, the REG_WRITE of ``PI_CONTROL`` completed with status 4
     - Fails, no chunk that the checks could judge
   * - Beat without bytes for each PLACED of length 0
     - The RTL drop that sent no beat for such a chunk, with the current cases
     - Fails in pi/good, pi/edges and pi_cut, each at its first PLACED of length 0, offered before
       the last beat of its packet
   * - ``host_tkeep`` zero only on the single beat of a packet
     - A copy of the patched RTL that sends the beat without bytes with ``host_tlast`` low
     - Fails in pi/good, pi/edges and pi_cut, ``host_tkeep`` 0000 not packed from lane 0
   * - The testbench's CRC16
     - Polynomial 0x8BB5
     - Fails before pi_cut sends anything, CRC16 3F29 for the nine digits
   * - Expected output of pi_cut
     - The base RTL
     - Fails, TASK_PI_WRITE completes with status 1, ``PI_CONTROL`` reads 0 after the first-beat
       write, and a PLACED chunk of 1,033 bytes runs past its block
   * - Shared phase, now the second part of the base single run
     - The stand-in, which never stalls the ingress
     - Fails, the case ended before the segment buffer filled
   * - Phase list
     - ``+then=pi_errors,,pi_enables`` and ``+test=pi_nothing``
     - Fails, an empty phase and an unknown test

Each changed case passed before the change, and the nine cases and pi_cut pass against the stand-in.
For pi_cut the stand-in replayed the output that ``Model(pi=True)`` gives for the stimulus that the
testbench drives, with the reset at its place, so the testbench's own expectations of that phase
equal the model's. The phases judged 784 chunks in pi/workload, 286 in pi/good, 30 in pi/errors, 30
in pi/enables, 67 in pi/edges, 157 in pi/interleave, 203 in pi/live and 8 in pi/reset, with 16, 12,
23, 12, 7 and 1 blocks reported in errors, enables, edges, interleave, live and reset.

Results of pta_pi
~~~~~~~~~~~~~~~~~

The results below come from the RTL drop of ``eco/pi`` as ``make pi-rtl`` applies it, the
testbench patch of ``eco/pi/tb`` and ``ENGINES`` = 3, on a shared machine. On commit 27f7857, which
has the walker's edge mask and the checker of the second size cut (run record First synthesis of
pta_pi, section Second size cut), ``signoff run signoff/pta_pi.toml --only
lock,design,bench,coverage,mutants`` passed the design check and all twelve runs with the figures
and counts of the table below, and coverage came to 98.50% of lines (3,217 of 3,266) and 97.62% of
branches (1,392 of 1,426). The lock check has nothing to compare in a checkout without the lock and reports
N/A. The netlist runs, the goals and every check after synthesis were not run.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Run
     - Result
     - Figure or note
   * - ``+test=pi_workload``
     - pass
     - ``ingress_beats_per_kcycle`` 995 and ``pi_ingress_beats_per_kcycle`` 995 (15,927 beats in
       16,000 cycles, lowest 1,000-cycle span 985). 784 protected chunks judged, no block reported.
   * - ``+test=single``
     - pass
     - ``single_connection_beats_per_kcycle`` 995 and ``shared_thread_beats_per_kcycle`` 995
   * - ``+test=headers``
     - pass
     - ``header_pdus_per_kcycle`` 285
   * - ``+test=turnaround``
     - pass
     - ``context_turnaround_cycles`` 3
   * - ``+test=split +then=order``, ``+test=overflow``, ``+test=bist``
     - pass
     - 
   * - ``+test=errors +then=backpressure``
     - pass
     - sustained takes 20,000 beats in 20,000 cycles
   * - ``+test=pi_config``
     - pass
     - No protected chunk, as the case keeps protection off
   * - ``+test=reset +then=pi_reset,pi_cut``
     - pass
     - pi/reset 8 chunks and 1 block reported, pi_cut its three reports on PLACED descriptors of
       length 0, each with its beat without bytes
   * - ``+test=pi_good +then=pi_errors,pi_enables``
     - pass
     - 286, 30 and 30 chunks, with 0, 16 and 12 blocks reported
   * - ``+test=pi_edges +then=pi_interleave,pi_live``
     - pass
     - 67, 157 and 203 chunks, with 23, 12 and 7 blocks reported. 20 beats without bytes in
       pi/edges, 5 in pi/good and 2 in pi/interleave.

The chunk and report counts equal those that the stand-in gave (section Checks seen to fail).

On commit 27f7857, 28 of the 30 mutants drawn over all modules were caught, against 26 needed,
and 19 of the 20 in control logic, against 14 needed. The survivors were mutants 8 and 21 and
control mutant 96, the same kinds as the base revision's survivors 6 and 20 and control mutant 96.

Because so few mutants fall in the checker, four faults were put by hand into copies of the
patched RTL, one for each internal change that the unit descriptions describe, and the bench was
built on each copy and run with all twelve runs. No copy is kept. These four were run on the drop
before the beat without bytes was added and were not run again.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - Runs that fail, first error
   * - Byte in the block formed without the 64 b term of the division by 520
     - pi_workload, the reset run, pi_good and pi_edges, each at a PLACED descriptor that differs
       from the case
   * - Changed flag of the spare context lost when the contexts swap
     - pi_workload, pi_good and pi_edges, at a PLACED descriptor that differs from the case
   * - Completion of a ``PI_APP_TAG`` write carrying ``PI_CONTROL`` as 0
     - The reset run, in pi_cut, where a chunk of 1,033 bytes runs past its block, and pi_edges
       (in pi/live)
   * - Task position of the open head register not loaded
     - pi_workload, the reset run, pi_good and pi_edges

Known misses of pta_pi:

* ``ingress_beats_per_kcycle`` and ``pi_ingress_beats_per_kcycle`` read 999 against goals of
  1000, in the locked limits and in the configuration, counted behind a full segment buffer in
  the protected workload (RTL of commit 8810493; 995 before). The base workload reads 1000 the
  same way. Connections 0 to 15 with protection on read 999.9 over 20,000 cycles in ``make rates``,
  and the loss is the base revision's at engine changes (section Known misses of the base
  revision). The window opens 1,000 cycles after the host is released, long after the last command.
* ``single_connection_beats_per_kcycle`` and ``shared_thread_beats_per_kcycle`` read 995 against
  their goals of 1000, for the cause given in section Known misses of the base revision.
* The latency row of the final revision with protection on (interface specification, section
  Latencies) is not measured. The turnaround run keeps protection off, and the testbench finds the
  segment of a PLACED chunk from its host address as if host and wire bytes were one to one, which
  the strip breaks.

Murphi models
-------------

``make model`` runs two Murphi models with rumur, outside CI. Their C is compiled with ``-O2
-mcx16``, and fields that are idle in a state are undefined so that equivalent states merge. Each
model is sized at the smallest configuration in which requests collide: two connections, two threads,
a park table of two entries, a cap of two pages and sequence numbers modulo 8, so that the streams
wrap. A model that runs past five minutes is cut down, and what it then
leaves out is recorded here.

The segment-order model is a model of messages. It covers segment arrival, parking, holding on
chained pages, gap filling, overlap skipping, the unframed fallback, CONN_INIT and the rebind
marker with its refusal. A message that a state does not expect is an error. It checks that one
thread owns a connection at any time, that each accepted byte is delivered exactly once in
sequence order or as RAW, and that the array does not deadlock.

The context-pipeline model follows one thread and the arbiter cycle by cycle, with the context
read, the kept and preloaded context, the write-back, queued connection and task commands, the
placement unit's task writes and the grant order of the arbiter, with only the stalls and
bypasses that the unit descriptions state. It checks that no read returns a value older than the
last write in command order and that no write is lost.


Sign-off
--------

``signoff run signoff/pta.toml`` and ``signoff run signoff/pta_pi.toml`` are the sign-off of the two
revisions, against the locked limits ``signoff/pta.limits.toml`` and ``signoff/pta_pi.limits.toml``.
The command checks the testbench on the RTL and on the netlists, coverage and mutants, equivalence,
clock-domain crossings, setup and hold in both modes at the slow and fast corners with extracted
parasitics and 5% OCV, port budgets, slew, capacitance and fanout, placement, routing, antennas,
the power grid, static drop, DRC and LVS, and the four figure goals. The final revision's
configuration adds a ``[frozen]`` table against the base's routed database for the pins, their
order and the outline.

CI runs ``signoff run --only lock,design,bench`` with mutants, and ``signoff run --early`` on the
placed database, and builds the flow through global placement. ``make signoff`` rebuilds both
revisions from a clean checkout to GDS and runs the command and the project's scripts. The
design is signed off when one such run gives SIGNOFF PASS for both revisions and the scripts pass.
Until then each miss stands in ``signoff/pending`` with its figure.


Project scripts
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Script
     - Checks
     - Runs in
   * - Floorplan check
     - Utilization as the plan defines it (50% base, at most 55% final), aspect ratio, macro
       positions, orientations and halos, pin edges and windows, scan chain count and balance,
       signal layers Metal1 to Metal5 and TopMetal2 free
     - CI, both revisions
   * - Scan shift simulation
     - A pattern shifted through each chain of the placed netlist in ``shift`` arrives intact at
       its ``scan_out`` (``make scan-shift``, twin ``make scan-shift-fault``)
     - ``make signoff``
   * - Four-state reset simulation
     - Icarus on the synthesized netlist from an unknown state. After reset no control output is
       unknown (``make xcheck``, twin ``make xcheck-fault``)
     - ``make signoff``
   * - Clock report
     - Every register clocked, port registers, skew and the macro clocks' lead on the clock-tree
       database (``make clock-report``, twin ``make clock-report-fault``)
     - ``make signoff``
   * - Context write spacing
     - No engine requests a connection context write in the cycle after another request of its own,
       unless that cycle held the same write still waiting for its grant, in all twelve runs on the
       RTL (``make context-spacing``, which also checks the assertions of the RTL)
     - CI
   * - Rates of connection sets
     - The rate with the segment buffer full of each set of ``tests/cases/rates.txt`` against its
       minimum, with ``ENGINES`` = 3 and 5 and on ``pta_pi`` (``make rates``, section Rates of
       connection sets)
     - outside CI

The block is flat, so timing across a hierarchy needs no separate script.

Context write spacing
~~~~~~~~~~~~~~~~~~~~~

The context arbiter registers the high half of an engine's connection context write in every cycle
in which that engine has no request, and the low half with the request. A write that follows another
request of the engine without a free cycle would therefore store a stale high half. The interface
specification does not see this, so it is checked by an assertion in ``tb/pta_context_spacing.sv``,
which is bound into ``pta_ctxarb`` and watches ``cc_req``, ``cc_we`` and ``cc_gnt`` of each
engine. The binding reaches inside the design and would not elaborate on a netlist, so the
assertion stays out of the sign-off bench. ``make context-spacing`` builds the bench with it,
runs the twelve runs of the sign-off bench and the power-up run below, and fails on a failed
assertion, on a run that does not pass, or when no run makes a connection context write. Each run
prints the number of writes that were granted.

The same build is started once more with ``+test=power_up``, which holds ``rst_n`` low for four
cycles from time zero and then leaves the block idle for 2,000 cycles before the page audit.
The build takes ``--x-initial unique`` and the run ``+verilator+rand+reset+2 +verilator+seed+1``,
so every register without a reset, and every one before its reset, starts from a random value,
while the other runs start from zero as before. The run expects RESTART and nothing else, and it
fails on any assertion of the design, such as the walker's bound on ``line_available``.

The assertion was seen to fire on a copy of ``pta_framer`` (in the build folder, not committed) in
which a thread that must write back a dirty context loads the next one first and raises the write in
the cycle after the load's grant. The workload run then stopped at 5,247 ns with the assertion
failed for engine 0, and so did the order run at 61,130 ns.

Walker timing registers
~~~~~~~~~~~~~~~~~~~~~~~

Some registers of the walker hold a value that follows from its other state. They exist only to
shorten the setup paths of the walk (unit descriptions, section Pass timing), and each must equal the
plain expression that it replaces. Assertions at the end of ``pta_framer_walk`` check this. They are
left out of synthesis, so the netlist is the same with or without them. The sign-off bench is built
without assertions, so they run only in ``make context-spacing``, where a failed one fails the target.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Register
     - Must equal
     - Checked
   * - ``skipping``, ``remaining``, ``remaining_out``
     - The line limits of the registered counts, with the skip count, the data count and the data
       and trailer total compared whole
     - In every cycle
   * - ``line_available``
     - At most 16
     - While the input queue has a head line
   * - ``pass_lanes``, the CRC32C lane mask
     - The lanes from the first digest lane up to ``pass_end``
     - In a pass with a digest
   * - ``take_select``
     - One-hot
     - In every cycle
   * - ``take_select``
     - The decoded slot of the head job
     - While a job can be taken
   * - ``header_select``
     - The decoded ``header_slot``
     - In every cycle
   * - ``digest_bad``, from ``digest_miss``
     - The whole residue compare of the last digest check
     - In every cycle
   * - ``seq_high_next``
     - ``seq_high`` + 1, and ``seq_high`` in the cycle after a load (``seq_next_due``)
     - In every cycle
   * - ``seq_next_due``
     - Never set with ``seq_pending``
     - In every cycle
   * - Copy of BHS bytes 0 to 7
     - The first eight bytes of the header entry of the output queue
     - While the BHS has bytes
   * - Copy of BHS bytes 16 to 19 (initiator task tag)
     - The tag bytes of the entry after the header entry
     - From byte 20 of the BHS on
   * - ``placement_offset``, copy of bytes 40 to 43
     - The buffer offset in the third entry
     - From byte 44 of a Data-In BHS on

Each assertion was seen to fire on a copy of the RTL in the build folder, not committed, whose bench
was built as ``make context-spacing`` builds it. A plusarg of the copy selects one fault, and all
twelve runs were made with each fault. The RTL itself passes all twelve runs with no assertion
failed.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Fault
     - Assertion that fired
     - Runs
   * - A skipping pass keeps the zero flag of the skip count
     - ``skipping``, ``remaining``, ``remaining_out``
     - errors at 58,617 ns, order at 9,143 ns. Both runs pass. Read from the RTL, the fault adds
       one pass of no bytes after the skip.
   * - A skipping pass keeps the flag of a skip count over 16
     - ``remaining``
     - errors at 58,609 ns, order at 9,134 ns
   * - A data pass keeps the flag of a data count over 16
     - ``remaining``, ``remaining_out``
     - all but headers and backpressure, first in reset at 5,117 ns. The workload run passes.
   * - A data pass keeps the data and trailer total
     - ``remaining``
     - all but headers and backpressure, first in reset at 5,117 ns
   * - A switch to another slot keeps the flag of the old data count
     - ``remaining``, ``remaining_out``
     - split at 13,195 ns only
   * - A job start without a pass takes the flags of the limits without the start
     - ``skipping``, ``remaining``, ``remaining_out``
     - config, errors, order and split, first in split at 6,960 ns. Config and errors pass.
   * - A full line loads ``line_available`` as 17
     - ``line_available``
     - all twelve, at 4,778 ns in most
   * - The lane mask takes one lane more in a pass that ends inside its line
     - lane mask
     - all twelve, first in reset at 5,056 ns
   * - A take ORs both candidates of ``take_select``
     - ``take_select`` one-hot
     - all twelve, first in reset and single at 4,726 ns
   * - The next ``take_select`` is decoded from the old head entry
     - ``take_select`` against the head job
     - seven runs, first in split at 12,403 ns. Config, errors, order and overflow pass.
   * - ``header_select`` is never loaded
     - ``header_select``
     - all twelve, first in reset at 5,039 ns
   * - ``digest_miss`` loads in every cycle, not only at a check
     - ``digest_bad``
     - all twelve, at 126 ns
   * - The copy of bytes 0 to 7 loads without the enable of an open header
     - copy of bytes 0 to 7
     - headers and workload (the other runs were not read)
   * - The tag copy follows the wrong entry
     - tag copy
     - headers and workload (the other runs were not read)
   * - The offset copy skips pass cycles
     - ``placement_offset``
     - headers and workload (the other runs were not read)

The context arbiter asserts that every sweep write finds its task write data register at zero with
no placement grant beside it, since that register loads only on placement grants and the sweep
writes whatever it holds. On a copy of ``pta_ctxarb`` whose register resets to all ones, built as
``make context-spacing`` builds the bench, the reset run stopped at 12,673 ns with the assertion
failed.
   * - The CRC32C unit reads its residue table one entry off
     - ``digest_bad``
     - all but bist, first in reset at 5,065 ns
   * - A load leaves out the sequence successor
     - ``seq_high_next``
     - all twelve, at 4,734 ns in most
   * - ``seq_next_due`` is never cleared
     - ``seq_high_next``, then ``seq_next_due`` with ``seq_pending``
     - all twelve, at 4,734 ns and 5,047 ns in reset


Scan, four-state and clock-tree checks
--------------------------------------

The ``signoff`` command neither traces the scan chains nor simulates from an unknown state, and it
does not report the clock tree at the port registers before routing. The make targets below cover
these. Each has a twin that runs the same check on a copy of its input with one fault and passes
only when the check fails on that fault.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Target
     - Input
     - Passes when
   * - ``scan-shift``
     - Netlist written from ``SCAN_ODB`` (default ``5_3_resized.odb``)
     - Every chain has the length that ``scan_chains.txt`` gives and returns every bit shifted into it
   * - ``xcheck``
     - Synthesized netlist ``1_synth.v``
     - No control output is unknown in any cycle after a reset
   * - ``clock-report``
     - Clock-tree database ``CLOCK_ODB`` (default ``6_cts.odb``)
     - Every register is clocked, every port is registered at its pin, the register skew is at most
       0.4 ns and every macro clock arrives ahead of the mean register, at the slow and fast corners
   * - ``check-floorplan-routed``
     - Routed DEF with the placed DEF
     - The floorplan check passes on the routed design, with utilization taken from the placed DEF

Both simulations use Icarus with the kit's cell models and the SRAM models in their functional form.
Icarus changes a primitive's output in the time step of the clock edge, so a flip-flop behind a
clock gate could take its neighbour's new value. A copy of the cell models made in the build folder
therefore gives every flip-flop and latch an output delay of 0.1 ns.

The scan shift runs at the 20 ns scan clock with ``test_mode`` and ``scan_en`` high and ``rst_n``
held released, as the tester does. Each chain gets a sparse pseudo-random sequence of its own,
eight bits longer than the longest chain, followed by its complement in reverse order. No capture
cycle is taken. Every flip-flop starts unknown, so the edge at which a ``scan_out`` first
becomes known is the length of its chain, and from then on each bit is compared with the bit
shifted in that many edges earlier. The twin feeds the middle flip-flop of chain 7 from the scan
input of the flip-flop before it, so that chain is one flip-flop short.

The four-state run starts with ``rst_n`` low for eight cycles, waits for the sweep, sends the
configuration packet and the first three segments of the workload case, and resets the block 20
cycles later while the placement unit is still sending. After the second sweep it sends the
configuration packet and two segments and idles for 600 cycles. While ``rst_n`` is low,
``ing_tready``, ``host_tvalid`` and ``host_desc_tvalid`` must be low. From the first rising edge
after each release they must be known in every cycle, and ``host_tlast``, ``host_tkeep``, the kept
lanes of ``host_tdata`` and the whole descriptor must be known whenever their valid is high.
``bist_rdata`` must be zero throughout. The twin leaves out the reset of the sweep flag in the
context arbiter.

The clock report reads the database in OpenSTA, one session for each corner, with parasitics
estimated from placement and without the on-chip variation derates. A port register is the
flip-flop that a data port of ``ing_``, ``host_`` or ``bist_`` reaches through buffers alone.
``host_tready`` and ``host_desc_tready`` drive load enables by design and are left out. The skew
limit is the allowance for skew between taps in the plan, section Budgets. The report also gives
the insertion delay of each group of port registers, its spread and its distance from the mean
register, and the lead of each macro clock pin against the planned 0.5 ns. The spread of the port
registers is judged by the ``signoff`` timing check on the routed layout, so the report only prints
it. Every macro clock pin must reach the ``clk`` pin through buffers alone, never through a clock
gate. The twin disconnects the clock pin of the ``ing_tvalid`` register. The twin does not touch the
macro clocks; that check was seen to fail on the tree of a placement trial whose tree stage hung
three macro clock pins behind clock gates (runs/route-third.rst).

The merge proof and the merge netlist check, which stood in for the sign-off's rtl check while
synthesis merged ``task_granted`` with the first stage of the task read pipe, were removed after
commit 854edff kept one register for both in the RTL. On the placed netlist of that RTL (run 18),
the rtl check passes, with the ``open_head[3]`` register of each engine's output stage among five
compare points that rest on 20,000 random cycles instead of a proof.

The routed floorplan check follows the scan chains and the scan enable through the buffers that
repair adds. Utilization stays defined on the placed design, and the routed figure is printed
beside it. The twin turns B0 by 180 degrees, as for the placed check.

These results come from the synthesized netlist and the placed database of commit 6a021f7, with a
clock tree built by a plain ``clock_tree_synthesis`` run in place of the flow's, which did not exist
yet. No routed design existed either, so the routed check read that clock-tree database as a DEF.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Check
     - Result
     - Figures
   * - ``scan-shift``
     - fail
     - Chains 1 to 15 pass, with 1,009 or 1,010 flip-flops and 2,036 bits each, in 160 s. Chain 0
       fails because ``scan_out[0]`` is also driven by the constant-low net, which kept the port's
       name after stitching. It reads unknown wherever a 1 is expected (1,018 bits).
   * - ``scan-shift-fault``
     - fails as required
     - Chain 7 known after 1,008 edges, 102 bits wrong
   * - ``xcheck``
     - pass
     - 2,365 cycles after the two releases and 11 in reset, 524 beats in, 336 host beats and 73
       descriptors out, in 56 s. The netlist written from the placed database passes as well.
   * - ``xcheck-fault``
     - fails as required
     - ``ing_tready`` unknown in every cycle from the third after the release
   * - ``clock-report``
     - fail
     - Slow corner insertion 4.22 to 5.28 ns, register skew 1.06 ns, macro clocks 0.35 ns behind the
       mean register. Fast corner 2.17 to 2.99 ns, skew 0.83 ns. Port registers within 0.28 ns of
       each other in every group. This was the plain tree, so the figures say nothing of the flow's.
   * - ``clock-report-fault``
     - fails as required
     - One register without a clock
   * - ``check-floorplan-routed``
     - pass
     - 50.0% at placement, 57.2% with the tree and repair (14% higher). No signal wiring was read.
   * - ``check-floorplan-routed-fault``
     - fails as required
     - North row orientation S N N N

State
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - State at this revision
   * - Reference model and case generator
     - Written for ``ENGINES`` = 3. Case files exist for the thirty-two cases that the runs read and
       the two rate cases that run alone, and the model's own tests pass.
   * - Final revision: specification, model and cases
     - Written. ``make model-check`` passes its 41 tests, and ``tests/cases/pi`` holds nine case
       folders.
   * - Final revision: testbench and sign-off configuration
     - Written, with twelve runs (section Runs of the final revision), all of which pass. Coverage
       and mutants pass on commit 27f7857 (section Results of pta_pi). The ingress, single
       connection and shared thread figures miss their goals (section Known misses of pta_pi).
   * - Testbench
     - Written, with all twelve runs, which pass. The ingress, single connection and shared thread
       figures miss their goals (section Known misses of the base revision).
   * - Segment-order Murphi model
     - Written, and run by ``make model`` without error
   * - Context-pipeline Murphi model
     - Written, and run by ``make model`` without error (both models together in 2 min 20 s at four
       threads)
   * - Sign-off configurations
     - Base revision written, and run for lock, design, bench, coverage and mutants
   * - Floorplan check
     - Written, passing on the placed designs of runs 2 and 4, and seen to fail on a copy with one macro
       turned by 180 degrees (``make check-floorplan-fault``)
   * - Scan shift, four-state reset and clock report
     - Written, each with a twin that fails on a planted fault (section above). The scan shift
       found the constant-low net named after ``scan_out[0]``, which the chain stitching now
       renames. On run 7 (commit 3f0c272) the scan shift passes on all 16 chains of 1,130 and
       1,131 flip-flops and the four-state run over 2,380 cycles, and both twins fail as they
       must. The clock report has not run on a clock tree of the flow. Coverage runs with the
       mutants.

The coverage and mutant results below come from ``make mutants SIGNOFF_CORES=3`` on commit
3ae98ad, with ``ENGINES`` = 3 on a shared machine. That commit has the read scheduler of the unit
descriptions (section Read scheduler), the walker's edge mask and every round of framing_edges.
``make mutants`` passed all twelve runs there, with the figures of the table below. Coverage came
to 98.10% of lines (2,732 of 2,785) and 97.12% of branches (1,182 of 1,217), and the mutants took
1,000 s. The netlist runs were not run. The notes of the overflow, backpressure and reset rows come
from ``make bench SIGNOFF_CORES=2`` on commit 5f32e01, which has the same RTL. ``make
context-spacing SIGNOFF_CORES=2`` on that commit passed the twelve runs and the power-up run, with
1,070 connection context writes granted.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Run
     - Result
     - Figure or note
   * - workload
     - pass
     - ``ingress_beats_per_kcycle`` 998 (15,980 beats in 16,000 cycles, lowest 1,000-cycle span
       992)
   * - single
     - pass
     - ``single_connection_beats_per_kcycle`` 995 (3,983 beats in 4,000 cycles) and
       ``shared_thread_beats_per_kcycle`` 995. Both miss their goal of 1000 and are judged by the
       sign-off goals, not by the run.
   * - headers
     - pass
     - ``header_pdus_per_kcycle`` 285 (16 connections on three engines give 333 at 8 cycles a
       header)
   * - turnaround
     - pass
     - ``context_turnaround_cycles`` 3, where a one-beat packet waits a cycle for its descriptor
       head (run record Engine interface narrowing)
   * - split
     - pass
     - 
   * - order
     - pass
     - 
   * - overflow
     - pass
     - Connection 5 is the one unframed in the race (outcome 0 of 0 to 4). Engine 0 keeps its park
       from gap 5 in the falling sweep and from gap 6 in the rising one.
   * - config
     - pass
     - The rebinds sent 0 to 27 idle cycles before their segment are each refused or switched, as
       the case allows (the split between the two is not measured). The Data-In behind a
       TASK_WRITE with the host stalled is placed from the new task context.
   * - errors
     - pass
     - 
   * - backpressure
     - pass
     - sustained takes 20,000 beats in 20,000 cycles, with no 1,000-cycle span below 1000
   * - reset
     - pass
     - ``ing_tready`` first high at edge 517 after each release, and at edge 514 with
       ``test_mode`` high
   * - bist
     - pass
     - 

Before the barriers, the config case failed under the random stalls on every seed, first with
status 3 for the rebind of connection 44 where 2 is expected. A trace of the dispatcher on seed 2
showed the rebind of connection 43 taken at cycle 13,847 and still pending when that of
connection 44 was taken at cycle 14,860, because its old thread 1 was still walking the 56
header-only PDUs of connection 49 behind the stalled host. It was refused at cycle 14,876. The
interface specification (section Rebind, step 1) requires status 3 for a rebind taken while another
is pending, so the RTL was right and the case, which took 800 idle cycles as enough for the earlier
rebind to retire, was wrong. The same cause gave status 3 in the runs of connections 60 to 87 and
a refusal of connection 2's rebind, whose next segments came before the marker. Under the same
stalls the overflow case as it was before its race and barriers failed on seed 6 with connection 1
unframed where connection 5 is expected, and on seeds 1 and 2 the bench itself stopped, because the
raw segments of a round no longer fitted behind data of the part before and the ID read that
releases the host was never offered. Seeds 3 to 5 passed.

The rebind checks of the record stages (section Rebinds and the record stages) were first run on
the RTL of commit 4749ff2 with ``signoff run signoff/pta.toml --only lock,design,bench``, in which
all twelve runs passed. The config run takes about 5 s of the runs' time. In a copy of the
dispatcher a rebind took its map read while a record still waited in the first stage, and so read
the entry of that record's connection. The copy passed all twelve runs with the case files from
before these checks and failed the config run at the ownership probe of connection 114.

On commit 3ae98ad, 27 of the 30 mutants drawn over all modules were caught, against 26 needed,
and 19 of the 20 in control logic, against 14 needed. The draw follows the netlist. On commit
6a021f7 a stuck ``line_over_room`` in the walk's output slot check survived in place of the reset
synchronizer's mutant. It costs cycles only after a host stall timed so that the engine's output
queue fills as the walk reaches the last line of a segment, where the interface specification
fixes no latency.

Two mutants that survived on commit 6e39506 (25 of 30 and 18 of 20) are now caught.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Mutant
     - Check that catches it
   * - ``pta_reset_sync``, ``test_mode`` inverted in front of the unit stages
     - In ``func`` the unit stages then take ``rst_n`` around the synchronizer, so the units leave
       reset at edge 1 and ``ing_tready`` is high at edge 515. The release check (section Reset
       release) fails in every run.
   * - ``pta_dispatch_reserve``, round-robin pointer never moved
     - Engine 1 is then answered before engine 0 in every meeting, so engine 0 keeps its park from
       the same gap in both sweeps, and the overflow run fails.

Each was seen to fail on the command's mutated netlist of the run on commit 6e39506, built with the
new testbench. With the first mutant ``ing_tready`` was high at edge 515 after every release with
``test_mode`` low, four in the reset run, two in the overflow run and one in the turnaround run,
and each of these runs failed. The release with ``test_mode`` high still passed. With the second
mutant the overflow run failed with engine 0 keeping its park from gap 5 falling and rising. The
same build with no mutant passed the overflow run. The run on commit 250ac29 then caught the two mutants in the turnaround and
overflow runs.

On commit 5f44ca9 the draw held a sixth survivor, mutant 31, which inverts ``live_thread`` in the
term ``!job_slots[live_index]`` of ``idle_finish`` in engine 2, so that the term looks at the slot of
the other thread. The checks then read 25 of 30, because no run reached the window of design review
R31 on engine 2. The case split_continue reaches it on every engine (section Context slots).
``make mutants SIGNOFF_CORES=2`` on commit bc4aba6 caught mutant 31 in the split run, whose first
error was ``ERROR cycle 10027: host_tkeep 003f is not packed from lane 0 (tlast 0)``.

On commit fc2ab58 the mutants caught the three that fell in the read multiplexers and port stages
that the size cut changed (run record RTL changes after the freeze, section Size cut). A
configuration written by ``eco/pi/bench_config.py`` for a scratch copy of the RTL without the
list's hold passed the design and bench checks, and one for the walker copy that drops a direct
free failed the order and errors runs at the page audit.

The survivors on commit 3ae98ad were mutants 6, 18 and 20 and control mutant 96, as on commit
1482cf5 before the edge mask. ``make mutants SIGNOFF_CORES=4`` on commit e4917a7 caught 27 of 30 and
19 of 20 in control logic, with 98.29% of lines and 97.36% of branches covered. Its survivors were
mutants 7, 19 and 20 and control mutant 96, of the same kinds as 6, 18, 20 and 96 below. The
survivor of commit 8810493 in the arrival numbers (``taken_arrival`` bit 2 stuck at 0) is no longer
drawn, because the record history that holds it was rewritten for the ingress rate. Each is of a
kind in the table below, and none changes anything at the ports within what the interface
specification defines.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Survivor
     - Why no port shows it
   * - ``pta_dispatch_table``, next page of row 19 never reset (mutant 6)
     - After a reset the row keeps the page that it pointed to before. A walk follows a next page
       only where a line request runs past the end of the page, and that entry is written before
       the request is taken, as a chain entry while the segment is written or as the link of a held
       unit when the engine's next line request starts. The stale page is never followed. The reset
       run resets the block in mid-traffic and sends traffic again, and the mutant passes it.
   * - ``pta_framer``, ``context_conn`` of engine 2 never reset
     - It is compared only while ``context_valid`` is set, and that flag resets. It addresses the
       context memory only in the write-back states, which follow a load, and it names the
       connection of a held unit only after the walker has stored a context, which also follows a
       load. Every load writes it.
   * - ``pta_place``, task fields reloaded in TASK_REQUEST as in TASK_IDLE (mutant 18,
       ``task_state`` stuck at 0 in TASK_IDLE)
     - The placement unit's task request is granted in its first cycle unless the context arbiter
       grants nothing, which happens only during the sweep and while ``bist_en`` is high. A reset
       clears every task command and the sweep keeps ``ing_tready`` low, so no task command waits
       during the sweep. What traffic in flight at BIST delivers is undefined, and a reset must
       follow BIST.
   * - ``pta_clock_gate``, inverted clock into the gate of park entry 2 of thread 0 of engine 1
       (mutant 20)
     - The entry then loads at the falling edge inside its write cycle instead of the rising edge
       that ends it. Its data come from the record register, which changes only at rising edges, so
       it takes the same value. Every reader of the entry is qualified by its valid bit, which is set
       at that rising edge, or runs in a later state. The gate stays glitch-free, because the
       inverted clock holds the gated clock low while the latch is open.
   * - ``pta_framer``, ``context_valid`` set in LOAD_WAIT before the read data (control mutant
       96, ``cc_rvalid`` inverted in LOAD_WAIT)
     - LOAD_WAIT is left only on ``cc_rvalid``, which always comes three cycles after the grant, and
       the flag is read only in FINISH, so setting it two cycles early changes nothing.


Known misses of the base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run passes with all its cases on the RTL of commit e4917a7, the cases shared_placed and
shared_unplaced of the backpressure run included (995 and 995). The rate cases eight_placed and
sixteen_unplaced, run alone, are below their minimum (999.3 and 998.8, section Rate with the segment
buffer full). On the RTL of commit 8810493 all four failed, and added to
``backpressure_rate_cases`` on a scratch copy of the testbench they made the backpressure run fail
in exactly these four cases while the other eleven runs passed. With the two shared cases in, the
twelve runs take 44 to 55 s in all in ``make bench`` and ``make mutants`` beside other jobs, above
the 40 s that the sign-off advises, and eight_placed and sixteen_unplaced would add about 7 s. The
case uneven failed on commit 373a147 and passes since commit 8810493. The cases below test
faults that the RTL no longer has. On commit 5f32e01 each passes in ``make bench`` and ``make
bench-pi``, and the power-up run in ``make context-spacing``.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Case
     - Run
     - What it tests
   * - order_parked
     - order
     - Park table entries that become walkable behind a gap filler whose header digest fails go
       out raw, whole and in table order (design review R36, section Context slots)
   * - order_skip
     - order
     - A held header is finished behind the skipped part of a partly old segment (R37, section
       Held headers behind a skip)
   * - order_extend
     - order
     - A partly old segment adds to a held header, and the hold is stored and read back (R43,
       section Held headers extended by a partly old segment)
   * - order_pages
     - order
     - A held unit that partly old segments take past four pages unframes its connection (R44 and
       R45, section Held units past four pages)
   * - framing_edges
     - errors
     - A framing error whose BHS bytes 0 to 4 lie in one to five segments gives one RAW packet for
       the bytes of each segment (section Unframing at segment edges)
   * - digest_edges
     - split
     - A header digest that fails at the end of a segment, with the engine turning to another
       connection in the next cycle, leaves the connection unframed and counted once
   * - window_edge
     - order
     - A segment exactly 2^31 bytes ahead of the expected byte is wholly old, and one a byte nearer
       is parked
   * - capacity
     - overflow
     - Holds at the cap that no later record counts take the fallback, and the ingress does not
       stall (section Holds at the cap)
   * - sustained
     - backpressure
     - One accepted beat in every cycle behind a full segment buffer (section Rate with the segment
       buffer full)
   * - reset_hold
     - reset
     - The payload of both host channels holds when ``rst_n`` falls under an offered descriptor
       (section Reset under an offered descriptor)
   * - power_up
     - power_up
     - No assertion of the design fires after a power-up from random register contents (section
       Context write spacing)

Four throughput figures of the runs miss the requirement of 1000 beats per 1000 cycles, and so do
the two rate cases that run alone and twelve sets of ``make rates`` with connections on more than
one engine. Each is counted with the segment buffer full (section Rate with the segment buffer full),
on the RTL of commit e4917a7. The workload run reads 1000 since commit 8810493 (998 before).

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Figure
     - Value
     - Cause
   * - ``single_connection_beats_per_kcycle``, first part of the single run
     - 995
     - Each PDU start costs the walk two passes, as in the row below, and with one connection no
       other engine takes those read cycles (520 lines in 522 cycles).
   * - ``shared_thread_beats_per_kcycle``, second part of the single run
     - 995
     - Connections 0 and 6 alternate segments on thread 0. No context access and no store cycle
       remain between segments that end inside data, and a Data-In of the task in hand does not
       wait for its lookup. A pass walks one region, so the line that holds the data digest and the
       first BHS bytes and the line that holds the BHS digest and the first data bytes each take two
       passes. A 92-beat segment therefore takes 92 cycles, and one with a PDU start 94. A pass
       across a region end would need a second CRC32C unit in each engine and an output queue that
       closes one packet and opens the next in the same cycle (run record RTL changes after the
       freeze).
   * - ``shared_placed_beats_per_kcycle`` and ``shared_unplaced_beats_per_kcycle``, backpressure run
     - 995 and 995
     - The same thread over 20,000 cycles (995.3 and 995.1 in ``make rates``). They pass their
       minimum of 995 and miss the requirement by the two passes at each PDU start.
   * - ``eight_placed_beats_per_kcycle`` and ``sixteen_unplaced_beats_per_kcycle``, cases run alone
     - 999 and 998
     - 19,987 and 19,977 beats in 20,000 cycles, lowest 1,000-cycle spans 993 and 991, so both cases
       fail. The sets 0 to 7 placed and 0 to 15 not placed of ``make rates`` read the same, with the
       causes of the row below.
   * - ``rate_beats_per_kcycle``, twelve sets of ``make rates`` on more than one engine
     - 992.5 to 999.9
     - Every such set has two or more connections on one thread or sends header records. At the walk
       end of the engine on the host stream only one other engine holds work, and it has room for
       fewer lines than are in flight, because it took lines into its output queue while the host
       engine paused at a PDU start. With header records the host stream changes engine every few
       beats while every engine with work is full (design plan, section Read bus with the buffer
       full).

Known weaknesses
----------------

These were found by reasoning, by probes outside the twelve runs, or while the runs were written.
None is covered by a run yet, except where the item says so.

* The arrival numbers of the host stream's order change only performance. A mutant that holds bit 2
  of one engine's stored arrival number at 0 survives the runs, because no case checks the order
  of the host stream or a rate that it changes within the sign-off's runs.
* A change of the walk's early task read, tried on a copy of the RTL and not kept, gave wrong PLACED
  addresses on connections 0 and 6 with Data-In at buffer offsets 0, 8,192 and 16,384 of one 16 KB
  task, and every run of the testbench passed it (runs/throughput-uneven.rst). The case shared_mixed
  of the split run now mixes placed and not placed Data-In on thread 0 in that way (section Placed
  and not placed Data-In on one thread). That copy of the RTL was not kept, so whether the case
  catches the change is not known. The case runs with one timing, set by its host stall, and on
  thread 0 only.

* The power-up run draws its register contents from one seed. A unit's reset stage that starts at
  0 gives the simulator no falling edge of the unit's reset, and one that starts at 1 falls only at
  the first clock edge. A register behind a clock gate that stays closed in reset then keeps its
  random value, which a level-sensitive reset in silicon would clear, and an assertion can fire in
  the first cycle or long after the release. On commit 5f32e01 seed 1 passes, and so do seeds 4, 5
  and 8. Seeds 2, 3 and 6 fire the free list's assertion that no page is released while free at
  about 4.5 us, after the sweep, and seed 7 fires it in the first cycle. With seed 2 a probe showed
  the pages coming from the read scheduler's walk free. A scratch copy of the testbench that holds
  ``test_mode`` high while ``rst_n`` falls at 1 ns, so that every unit sees a falling reset edge,
  passed seeds 1 to 8.
* After the walk makes a connection unframed in mid-walk (digest error or fifth held page), the
  thread control treats the connection as framed until the context is written back, so an
  out-of-order segment in that window would be parked instead of delivered RAW. The case
  order_unframed covers this for a header digest error, with a segment ahead and a wholly old
  retransmission (design review R32). The case order_parked covers the park table entries that the
  gap filler makes walkable when its own walk fails a header digest, for an arriving gap filler and
  for one that is itself a park table entry (R36). For a fifth held page, the case order_pages
  sends a partly old segment right behind the one that unframes the connection, but no segment
  ahead.
* A segment that ends inside a header, followed by a partly old segment of the same connection
  that skips about 300 bytes or more, stopped the engine (design review R37). It was found by random
  cases outside the testbench (7 of 240). The walker now frees such pages directly, in the cycle
  after their last line, without the page list. The order run's
  case order_skip covers it with held headers on one and two pages, on every engine; it failed on
  the RTL before the fix. The partly old segment always follows the segment that holds the header
  after 100 idle cycles, so no run varies the time at which it meets the walk of that segment.
  Copies sent with no idle cycles between the two, run alone from the build folder on the RTL
  before the fix, stopped at the same skips, 304 bytes with 48 held and 336 with 12, and passed
  skips of 296 and 320. The assertion on the walker's page list, and the one that an engine frees at
  most one page per cycle, are checked in every run of ``make context-spacing``.
* The page list holds its own release for the cycle in which a skipped page is freed directly, and no
  run reaches that cycle. A mutant that drops the hold (``&& !skip_free_pending`` taken out of
  ``list_pop`` in ``pta_framer_walk``) would free two pages in one cycle and lose one, yet it passes
  all twelve runs on a scratch copy of the RTL. The case skip_release brings the first direct free
  to 6 cycles behind the list's last release and no closer. In a trace of one of its closest rounds
  the last page released by the finished walk left the list in the cycle in which the walker changed
  jobs, and the walker then took two cycles for the held lines of the next connection and four for
  its first skipped page. The list releases one page per cycle, so a release in the cycle after that
  free would have needed eight released pages in the list at the change of jobs, and the list holds
  six. No traffic was found that reaches the hold: 15 sets of random and directed cases outside the
  testbench, run on a scratch build with a probe in the walker, gave 3,348 direct frees, none of
  them with a released page still in the list in the cycle after. Were the hold reached and broken,
  the page audit would see the lost page.
* A partly old segment that extends a held header without completing it, when the walk then
  stores the hold and re-reads it, gave a wrong header, and the connection went unframed. The
  re-read followed the page chain through the skipped bytes (design review R43). The walker now
  relinks the last held page to the first walked byte. The order run's case order_extend covers it;
  it failed on the RTL before the fix. Its page check sees a leak of three pages or more, and the
  page audit that follows it one page, but neither sees a page freed twice while it is free.
  Whether the other connection's segment comes before the rest of the stream is the only timing
  that the case varies. The case order_pages makes two and three partly
  old segments add to one held unit (R44), with pieces of 2 bytes only.
* The page audit sees only pages that stay in use. A page freed twice, or freed while its data are
  still to be read, leaves the count unchanged. Its fills are counted and not delivered, so the audit
  checks no output of its own. It assumes that a fill takes the same number of beats from any settled
  state, which holds on this RTL (523 beats in every fill of the twelve runs) but which the interface
  specification does not promise, since how far engine 0 walks into its output path before it stops
  is not specified. A case that left held or parked data would fail it. Resets that a case file or
  a directed sequence makes itself (in the reset and bist runs, and the one behind the overflow case)
  do not go through the audit, so pages lost ahead of them are not seen.
* Held bytes that a later segment of the same connection takes up before the walk stops are never
  counted against the cap, and whether that segment comes in time is free (interface
  specification, section Capacity and the unframed fallback). In the case capacity every hold is
  the last record of its engine, so it is counted once its segment is walked and takes the
  fallback. The expected output comes from the reference model, which counts a hold when the walk
  of its segment ends. The two rules agree because the next segments follow 300 idle cycles later,
  and the case does not vary that time.
* The read scheduler copies table writes into the rows that it has fetched ahead. No run makes
  such a write change a row that is used afterwards.
* The specification says when a hold is counted and what happens when parks or holds of two
  threads meet at the cap (section Capacity, and three rows of Requests that meet). The order of
  two threads at the cap is free. Only the overflow run's reservation sweep makes two parks meet.
  In the case capacity the holds come after the parks of the other threads have settled, so no run
  makes a hold and a park of another thread meet in one decision.
* The workload and single figures and the rate cases count their windows behind a full buffer,
  each from one fill and one settling time. The windows of the workload and single runs, 16,000 and
  4,000 cycles, are set by the length of their cases and are shorter than the 20,000 cycles of the
  rate cases, and the figures are printed as whole beats per 1000 cycles, so a loss below one beat
  per 1000 cycles reads as 1000 in the figure. Of the sign-off runs only sustained and uneven fail
  on a lost cycle, and shared_placed and shared_unplaced below 995 per 1,000 cycles. Of the cases run
  alone, eight_placed and sixteen_unplaced fail on a lost cycle.
* The other connection sets, ``ENGINES`` = 5 and the protected traffic are measured only by ``make
  rates``, outside CI, so a change that lowers their rate is seen only when that target is run.
  Every set uses the reset thread map.
* The case reset_hold resets the block once, a quarter period after one falling edge, and reads the
  ports in zero-delay simulation. It sees a payload register that the reset clears, but not the skew
  of the reset tree, the ingress side (``ing_tready`` falling into the TCP receive engine), or a
  payload that changes later in reset.
* The barriers make the overflow and config cases settle between their parts, so no run has a
  decision at the cap meet the walk of an earlier part, as it did before the barriers, when engine
  0 was still walking the RAW output of connection 0 from the part before. Such an overlap is
  legal, and its outcomes are not listed by the model.
* In the race of the overflow case, seed 1 unframes connection 5. Over 24 seeds of an earlier RTL
  only connections 5 (14 seeds) and 3 (10 seeds) were seen as the victim. The outcomes with 1, 2
  or 4 are accepted but no run produces them, and the outcome matching was seen to fail only on a
  copy of the case with the block of outcome 2 altered.
* The switch of connection 112 in the config run rests on the old thread answering the marker
  within the 90 cycles that the next record takes. The threads are settled before it, and it held
  on 24 seeds of random stalls.
* The context write spacing assertion runs only in ``make context-spacing``, not in the sign-off
  bench, so the mutants and netlist runs do not see it.
* The assertions on the walker's timing registers (section Walker timing registers) also run only
  in ``make context-spacing``. They compare each register with the expression that it replaces over
  the traffic of the twelve runs, which is evidence and not a proof. No formal check of the walker's
  restructure has been run.
* A job written into the queue entry that becomes the head must send its read request before it can
  be taken, so it is never available in the cycle after the write. The job port bypass in the next
  ``take_select`` therefore sets a value that nothing reads. Copies of the RTL with either bypass
  taken out passed all twelve runs and every assertion, and the bypasses appear to be redundant.
* The digests of the residue groups all end inside their segment. A digest that ends a segment is
  compared at lane 16, and no run sends one whose residue differs in one group only.
* The stalled rebinds of connections 113 to 123 fill the record path with seven one-beat segments
  behind a 1,460-byte one, which matches what the engine takes ahead on this RTL. With another
  depth a different beat waits, the outcomes stay the same, and the checks pass although the
  rebind no longer waits in the first stage. The wait was confirmed only with a trace.
* The final revision's turnaround and shared thread figures come from base cases with protection
  off. No run measures the turnaround between chunks of one task with protection on, which the
  interface specification (section Throughput with protection information) also bounds, or the
  cycle that the checker spends on a record whose last beat leaves bytes in its carry register.
* The mutants of ``pta_pi`` are drawn over the whole design, so few fall in the code that the drop
  adds (three of 50 in the draw on the first drop). The four faults put by hand into the checker
  and its neighbours were each caught, but no draw of the checker alone has been run.

The checks made against the mutants have these limits.

* On commit 3ae98ad the mutants check passed with one mutant to spare (27 of 30 against 26), so two
  more survivors in another draw fail it. None of its four survivors can be caught at the ports.
* The release check and the reservation sweep rest on the unit descriptions. The interface
  specification alone gives only the 520-cycle limit for the release and leaves the order of two
  parks at the cap free, so a design with another synchronizer depth or another reservation order
  would keep to it and still fail these checks.
* The reservation sweep needs the two parks to meet at exactly one gap from 1 to 10. When a change
  in the thread control moves that gap out of range, the run fails rather than passing unchecked,
  and the gap range must then be moved. Since each thread keeps two contexts (runs/rtl-closure.rst),
  thread 0 keeps connections 0 and 6 both, engine 0 asks first at every gap, and the overflow run
  fails. Setting up a third connection of thread 0 (12) after 6 in each round restores the
  write-back ahead of the park, and a copy of the testbench with that change passed on the RTL
  before and after the change (meeting at gaps 4 and 5).
