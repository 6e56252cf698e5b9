Easterly-PTA design review
==========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the
customer's requirements and the plan. Each row gives a failing case that the review showed, the
change made to the plan, and the testbench run or check that covers it. Rows R1 to R16 come from the
first review. Rows R17 to R22 come from a second reading of the plan against the requirements.
Rows R23 to R29 come from the review of the floorplan change that moved the macro pairs to the
ends of the core, made on the requirements and the changed plan alone. Rows R30 to R35 come from the
review of the two context slots per thread in the base revision and of the host packet rule of the
final revision, made on the requirements, the specification and the RTL. Each of R30 to R33 was shown
with a bench case built outside the repository on the current RTL, and R32 and R33 fail the same way
on the frozen RTL, so they predate the slots. Row R36 came from the random cases run for the fixes
of R30 to R33, row R37 from those run for the fix of R36, and row R43 from those run for the fix of R37. Rows R38 to R42 come from a review of
the engine region sizing of runs 33 to 37, made on the requirements and the plan alone after runs 33
and 34 had run. Rows R44 to R47 come from a review of the fix of R43 and of the registered page free
of R37, made on the requirements, the specification and the RTL by reading and with short runs of
cases built outside the repository. Rows R48 to R50 come from a review of the size cut, which reads
the wide selects through ``pta_mux4``, and of the walker's setup restructure, made on the
requirements, the specification and the RTL by reading, with formal equivalence checks of the changed
selects and with short runs of cases built outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 33 18

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 52-byte header-only PDUs in 1,460-byte segments split a header at 11 of 12 segment edges. Up to
       51 partial header bytes with their state do not fit a 128-bit connection context.
     - serious
     - Split header bytes stay in the buffer on held pages, and the context keeps a 13-bit resume
       pointer. The next walk re-reads them and checks the header whole.
     - headers, split (split offsets 1 to 51, digests included)
   * - R2
     - One connection streaming 8 KB PDUs loses a write-back, reload and stall round trip at each
       segment edge, 939 to 989 beats per 1,000 cycles.
     - serious
     - Credit-based read scheduling into a six-line engine FIFO. The context is kept across
       segments of one connection and preloaded otherwise.
     - single (at least 1,000)
   * - R3
     - Lines of two threads interleaved on one host stream cannot carry one descriptor per packet,
       and three host beats per BHS push host beats above ingress beats.
     - serious
     - A host packet is one header record or one chunk ending at a segment or PDU edge. Engines are
       switched only between packets. Placed Data-In headers become descriptors.
     - workload (packets checked against their descriptors)
   * - R4
     - With three engines 16 connections split 6, 5 and 5, and 12 cycles per header give 222
       header-only PDUs per 1,000 cycles.
     - serious
     - 8 cycles per header-only PDU per engine, even binding by the driver, and the rate
       N / (8 x ceil(N / E)) in the plan.
     - headers (at least 250, 16 connections bound evenly)
   * - R5
     - A 2 us host stall fills the buffer with walkable data and the drop rule discards parked
       segments that the TCP receive engine never resends.
     - serious
     - The 96-page cap counts held and parked pages only. On overflow the connection with the most
       parked pages is delivered raw with sequence numbers. No accepted byte is dropped.
     - backpressure (300 stalled cycles, no fallback), overflow (all bytes accounted for)
   * - R6
     - Dropping the oldest parked segment removes the one next to the gap and turns one loss into
       nine.
     - serious
     - Removed with R5. A connection that overflows goes unframed as a whole.
     - overflow
   * - R7
     - A rebind of a connection with a parked segment waits while the gap filler sits behind it, and
       deadlocks. A rebind taken mid-segment lets the new thread read a stale context.
     - serious
     - The rebind is a marker through the old thread, and the map switches when it retires. Parked
       or held data refuse the rebind when the marker retires, so it does not wait for them.
     - config (rebind mid-segment and with a parked segment)
   * - R8
     - A context read that goes straight to memory returns the value from before a queued write.
     - serious
     - Connection reads are queued through the owning thread like writes.
     - config (write then read while the thread is busy), make model
   * - R9
     - A reset at beat 40 of 92 makes beat 41 a first beat, and a set bit 40 of ``ing_tuser`` turns
       payload into configuration. A reset mid host packet leaves the DMA engine with an open
       packet.
     - serious
     - ``ing_tuser[41]`` marks a packet start, and beats are discarded until one arrives. RESTART is
       the first descriptor after reset. The north edge has 189 pins.
     - reset (mid segment, mid host packet, access in the first cycle after reset)
   * - R10
     - A ``host_tready`` registered at the port makes the sender repeat or lose beats, or run at half
       rate, against 0.99 of the host stream needed.
     - serious
     - Both ready inputs drive only their output-register load enables, within the 3.9 ns budget.
     - workload, sign-off timing in ``func``
   * - R11
     - The final revision needs protection-information state per task and the frozen 128-bit
       contexts had no room for it.
     - serious
     - Both layouts are fixed bit by bit for both revisions before the base freezes.
     - context layout tables, final revision testbench
   * - R12
     - An 8,948-byte segment needs 140 pages, more than the buffer, and hangs the dispatcher.
     - minor
     - Segments over 1,460 bytes are discarded with an ERROR, and their connection goes unframed.
     - errors (1,461-byte segment)
   * - R13
     - During BIST the port still accepts segments, and a thread would send test patterns to the
       host.
     - minor
     - ``bist_en`` holds ``ing_tready`` low and blocks all memory clients. A reset separates BIST
       from traffic.
     - bist (traffic offered)
   * - R14
     - On the routed layout the final revision reaches 55.2 to 56.3% in the base outline, because
       the tree and repair add 15 to 20% of cell area.
     - serious
     - Utilization is taken on the placed, scan-inserted netlist before the tree and repair, where
       the final revision is about 52%. Routed figures are reported beside it.
     - floorplan check, both revisions
   * - R15
     - The south row floor of 3,800 um left out the halos, and the middle band was given as 570 um.
     - minor
     - Floor 3,850 um with halos, band 480 to 550 um, aspect widened toward 4.2:1 when the area
       rule gives less.
     - floorplan check (macro legality, pin windows)
   * - R16
     - The macro input setup was given as 1.3 ns, and the Liberty maximum is 0.97 ns.
     - minor
     - Corrected to 1.0 ns.
     - none needed
   * - R17
     - One resume pointer cannot describe a header held on more than one page.
     - serious
     - Held pages are chained through the page table, the whole chain is re-read, each page counts
       against the cap, and a held unit over four pages makes the connection unframed.
     - split (a header held over three segments and over two pages, a 68-byte held unit on four
       and on five pages), make model
   * - R18
     - A rebind leaves segments queued behind the marker, so two threads own one connection.
     - serious
     - Any record of the connection queued behind the marker refuses the rebind, decided in the
       same cycle as the map switch.
     - config (segments queued behind the marker, the decision cycle swept over 0 to 27 idle
       cycles), make model
   * - R19
     - A protection CRC kept per connection is lost when tasks interleave on one connection.
     - serious
     - Partial CRC16 and flags move to the task context, the placement position stays in the
       connection context, and both layouts were recounted.
     - context layout tables, final revision testbench
   * - R20
     - After reset the SRAMs hold stale, test or random contexts that threads would use.
     - serious
     - A sweep after each reset writes all contexts, with ``ing_tready`` low, and the driver
       configures again.
     - reset (a connection held inside a BHS across a reset, then another connection on its
       page), bist
   * - R21
     - A task write overtakes buffered data of its task, or a placement write-back undoes it.
     - serious
     - Task commands travel through the thread of the task's connection and are applied by the
       placement unit in order. The base placement unit never writes the task context back, and an
       engine holds its task lookups until the placement unit has applied its task commands.
     - config (TASK_WRITE behind a Data-In chunk stalled by the host, then TASK_READ, and a
       Data-In behind a TASK_WRITE while the host stalls and the descriptor path is full), make
       model
   * - R22
     - Overlapping retransmissions deliver bytes twice or move the expected sequence number back.
     - serious
     - Modulo 2^32 compare, skip bytes before the next expected byte, walk the rest, free wholly old
       segments, for arriving and parked segments alike.
     - order (a parked segment overlapped by a retransmission with other edges, a wholly old
       segment), make model
   * - R23
     - A thread that walks A, then one beat of B, then A again waits 8 cycles for A's context if the
       longer hops to C0 add an input register and a return register, against the 6 allowed.
     - none
     - No change. The cycle counts are set by the frozen RTL, and the floorplan adds no register.
       The move lengthens the existing hops to C0 and C1 by at most 0.5 um per um moved, about
       0.6 mm, and placement and routing judge whether each still fits its cycle.
     - turnaround run (3 cycles); setup at placement and global route, run 17
   * - R24
     - The read-credit loop gains the hop to the input registers of B0 and grows from 6 to 7
       cycles against a six-line FIFO, so one connection streams 6 of 7 beats.
     - none
     - No change, as in R23. The loop's registers are fixed in the RTL and the single-connection
       rate stays 1000.
     - single (at least 1,000); setup at placement and global route, run 17
   * - R25
     - The narrowest cut is now the 711 um band between the east pairs, and scaled to the 3,990
       nets seen before it would run at 69% of its horizontal tracks.
     - medium
     - Nets across the east cut were counted on run 17's placement (engine 2's own interface, the
       task context and the east segment buffer pair, 2,403 nets for 2,709 tracks), and the
       global router's congestion map shows each cut.
     - band crossings and congestion map, run 17
   * - R26
     - The pair ends were given in neither core nor die coordinates exactly.
     - low
     - The plan gives die coordinates from the placed macros.
     - floorplan check
   * - R27
     - The row table kept the old row lengths and the width floor counted halos at the core ends.
     - low
     - Row lengths and the south row's floor of 3,777.6 um corrected.
     - plan
   * - R28
     - The final revision's utilization was quoted on the first outline (52%), not the frozen one.
     - low
     - (1.80 + 0.066 + 1.09) / 5.780 = 51.1%, given once.
     - floorplan check of the final revision
   * - R29
     - The budget named only B0 and C0 as far macros, and the BIST path of about 5.2 mm to B3 and
       T1 had no row.
     - low
     - Rows name B0, B3, C0 and T1 at up to about 3 mm, and a BIST row gives 5.2 mm within the
       6.5 ns register-to-macro budget.
     - setup at placement and global route, run 17
   * - R30
     - Thread 2 holds connection 56 in slot 0 and connection 50 in slot 1. Connection 50 has 48 pages
       parked on thread 2 and connection 51 has 48 on thread 3, so the cap is full. A 1,460-byte
       segment of 50 ends 4 bytes into a BHS, a 62-byte segment of 56 ends 10 bytes into one, and a
       CONN_READ of 57 on thread 3 keeps the control in COMMAND_WAIT while the walker stores both
       holds. PICK settles slot 0 first. The hold of 56 is refused, 50 has the most parked pages and
       is the victim, and PUSH_HELD gives back the page of the held unit of 50, which was never
       counted. After the drain the reservation unit has 97 pages of room under a cap of 96, and a
       later park that brings connections 62 and 63 to 97 pages is accepted where the specification
       makes 63 unframed. Nothing restores the count before a reset, and each such event can lose up
       to four pages, so parked and held pages can pass the 105 that leave room for a 1,460-byte
       segment and keep the gap filler out of the buffer.
     - high
     - Give back the held pages of a victim only when its hold was counted. PUSH_HELD gives them
       back only when the owed bit of the slot is clear, and clears the bit as it queues the held
       unit, as for the connection being settled. Add this case to the overflow run. The context
       model counts no pages, so two waiting holds with a victim among them are not modelled.
     - overflow (case overflow_hold); context model not yet; a case outside the testbench (run record RTL changes after the freeze, section Review rows R30
       to R33)
   * - R31
     - Thread 0 walks connection 6, and its segments end inside a header. A held-unit job and a
       segment of 6 that continues it, a wholly old retransmission of 6 (a discard job) and the next
       segment of 6, queued as a continuation, follow, and then a TASK_WRITE of 6. The discard job has
       been taken and the read request of the last segment is not yet accepted when the control, in
       FINISH for the TASK_WRITE, asks the walk to store. ``idle_finish`` counts only jobs whose request
       was sent, so the walk is stored with its held header, and the continuation then starts on it
       with ``live`` low. Its header bytes are left in an open packet, the task command record (kind 15,
       connection 255) reaches the descriptor channel, ``host_tkeep`` 0x0007 is not packed from lane 0,
       and the run stops about 20,000 cycles later with 14 descriptors of connection 0 and 12 of
       connection 6 never delivered. The frozen RTL kept this case out with
       ``!job_threads[live_thread]`` in ``idle_finish``, which the slot change dropped.
     - high
     - Add ``!job_slots[live_index]`` to ``idle_finish``, and assert that a job queued as a
       continuation never begins while ``live`` is low. With that term added, the two failing cases
       of 120 random ones with six connections on two threads of one engine pass, and so do the other
       118 and the config, overflow, order and split runs.
     - split (cases split_resume, and split_continue on one connection of each engine); assertion in
       ``pta_framer`` in every run of ``make context-spacing``, two sweeps of 200 random cases outside
       the testbench (same run record)
   * - R32
     - A segment of connection 12 whose first header digest fails is followed at once by a segment
       1,460 bytes ahead of it, or by a retransmission of its bytes 100 to 599. The second record
       takes the continuation path while the walk runs and is decided on the framed flag of the slot,
       which the walk has not stored yet. The segment ahead is parked and goes out raw only after the
       segment that fills the gap, and the retransmission is discarded as wholly old. The
       specification sends every later segment of an unframed connection raw in arrival order and
       never parks one.
     - medium
     - A segment on the continuation path that does not start exactly at the expected byte waits in
       FINISH for the store like any other record of a busy slot, because the walk can still change
       the framed flag after the record is taken. Add both cases to the order run.
     - order (case order_unframed, both parts); the two cases of the row outside the testbench (same run record)
   * - R33
     - With 96 pages parked on threads 2 and 3, a segment of connection 56 ends two bytes into a data
       digest. The specification (Held headers and trailers) and the reference model hold the trailer,
       count its page against the cap and make connection 50, with the most parked pages, unframed.
       The RTL keeps only the running CRC and the bytes left in the context, holds no page, and 50
       stays framed. A CONN_READ in that state returns bit 35 (bytes held) as 0 where the model
       expects 1.
     - medium
     - Bring the specification and the model to the RTL, which needs no page because the digest is
       checked from the running CRC. A split trailer is then not held and not counted, and bit 35
       reports held header bytes only.
     - split (cases regenerated from the changed model), a case outside the testbench (same run
       record)
   * - R34
     - The 62nd Data-In of 8,192 bytes of a task starts at buffer offset 499,712, which is byte 512 of
       block 960. Its first chunk holds only the eight protection bytes and gives a PLACED descriptor
       of length 0 without a packet. A DMA engine built to the base revision, whose descriptor table
       gives PLACED a data chunk, takes the next packet (the 512 bytes of block 961) for it, and every
       later packet of the block is paired with the wrong descriptor. The requirements put the
       protection errors into reserved bits of the existing descriptor and ship the base first, and
       the base testbench cannot read these descriptors either (run record First synthesis of
       pta_pi).
     - medium
     - Keep exactly one packet for every PLACED descriptor. A chunk without data bytes sends one beat
       with ``host_tkeep`` zero and ``host_tlast`` high. The words of the base rule and AXI4-Stream
       allow such a last beat, and section Host packets now states it and limits it to this chunk.
       It costs one host beat per such chunk, which can only be the first chunk of a PDU in a
       segment.
     - model test of the written beat, and pi/good, pi/edges, pi/interleave (27 such chunks) and
       pi_cut (3), which the drop without the beat fails
   * - R35
     - The latency row runs from the last host beat of the data chunk of segment k to the first host
       beat of the chunk of segment k + 1. With protection on a segment can give four chunks, and when
       segment k ends at byte 515 of a block, the first chunk of segment k + 1 holds bytes 516 to 519
       and has no host beat, so the row names no end point.
     - low
     - State the row for the final revision from the last host beat of segment k to the first host
       beat of segment k + 1 of the same task. With R34 that beat always exists.
     - specification only. No run measures the row with protection on (verification plan, Known
       misses of pta_pi).
   * - R36
     - Connection 12 has segments parked when a segment fills its gap, and that segment's walk fails a
       header digest. The control looks through the park table as soon as the gap filler is queued and
       queues or discards the entries that became walkable with the framed flag from before the walk.
       A partly old entry is then walked with its overlap skipped and a wholly old one is discarded,
       where the specification delivers both raw in table order. 19 of 200 random cases with a failed
       header digest fail so, on the RTL before and after the fixes of R30 to R32.
     - medium
     - The look-through waits in a state of its own (SCAN_WAIT) for the store of the walk of the
       segment that filled the gap, and again after each parked segment that it walks, and decides
       on the stored framed flag. A hold left by that store is counted in SCAN_WAIT, which the
       look-through then resumes, so the record is not decided twice, and the next walked entry
       starts with the held unit.
     - order (case order_parked, written from the specification, fails on the RTL before the fix);
       two sweeps of random cases outside the testbench: of 240, 73 fail on the old RTL and 7 on the
       changed one, those 7 by R37, and of 119 at the cap, 18 fail on the old RTL and none on the
       changed one (run record RTL changes after the freeze, section Review row R36)
   * - R37
     - A segment ends inside a header, and a partly old segment of the same connection follows that
       skips about 300 bytes or more. The engine stops. With 48 held bytes a skip of 296 passes and
       304 stops, with 12 held bytes 304 passes and 336 stops. The likely cause, not confirmed by a
       trace, is the walker's six-entry page list: the held pages stay at its head until the header
       ends, the skipped pages fill it behind them, and the pass over the last line of a page stalls.
       7 of the 240 random cases of R36 fail so, on the RTL before and after the fix of R36.
     - high
     - Confirmed by a trace: the held pages stay at the head of the list and the skipped pages fill
       it behind them. A page skipped while held pages are in the list is now freed at once and never
       enters it. An assertion in ``pta_framer`` checks that the held pages are the list's last
       entries and its only unreleased ones. Freed in its pass, such a page tied the walker's pass
       decision to the dispatcher, and run 39 lost about 6 ns of setup. It is now freed from a
       register in the next cycle, the list holds its own free for that cycle, and an assertion
       checks that an engine frees at most one page per cycle.
     - order (case order_skip, written from the specification, fails on the RTL before the fix);
       cases outside the testbench, on the RTL before and after the change: the
       240 random cases of R36 (7 stop before, all pass after), a sweep of 156 directed cases with 4
       to 51 held bytes and skips of 232 to 432 bytes (84 stop before, all pass after), and 16 whose
       partly old segment ends inside the header again (the 8 whose hold is then stored and re-read
       fail on both RTLs by another fault, not fixed); the assertion in every run of ``make
       context-spacing`` (run record RTL changes after the freeze, sections Review row R37 and Page
       free from flip-flops); the page audit after order_skip; errors (case skip_release, direct
       frees on every engine 6 to 9 cycles behind a list release), though no run reaches the cycle
       in which the list holds its free
   * - R38
     - With a strip of 50 um kept free in front of each macro row, region lengths taken on the full
       band height (840, 630 and 930 um) leave the engines at 77%, 70 to 74% and 78% of their rows,
       about 83% in the placer's count, above its target of 0.76.
     - medium
     - The flow takes each region's length on the rows that are left after the strips (run 37:
       1,030, 708 and 1,150 um), and the plan says so.
     - run 37 (run record Runs 27 to 38, how full the engine regions are)
   * - R39
     - The plan had the outer ends of the band hold the capture and input registers of B0, C0, B3
       and T1, but the west end covers only 576 um of C0's pin edge of 784.5 um.
     - low
     - The plan now puts every macro's capture and input registers just beyond its halo in front of
       its pins, as the flow places them.
     - plan only
   * - R40
     - The figure that the block's padded cells fill 65% of the free area could not be rebuilt from
       the plan, whose numbers give about 47% (1.80 mm2 of cells of the frozen netlist).
     - low
     - The plan gives the measured figure with its run (run 25, on the netlist after the freeze) and
       the target density of 0.76 that the placer reaches.
     - plan only
   * - R41
     - The final revision's utilization stood in the plan as 51%, 51.1% and 51.3%.
     - low
     - One figure, 51.3%, from the 2,850 cells of section Revisions. The measured drop is larger
       (8,646 logic cells after the size cut of the checker in commit 3e77abe, 11,860 before it, run
       record first synthesis of pta_pi).
     - plan only
   * - R42
     - Each strap's via stack feeds 302.4 um of rail, 48 uA, which drops 0.8 mV in 17 ohm, not
       0.4 mV.
     - low
     - Corrected to 0.8 mV. The drop inside the block stays under 5 mV against 36 mV.
     - plan only
   * - R43
     - A partly old segment extends a held header without completing it, and the walk then stores
       the hold and re-reads it. The held unit is made of bytes from two segments with the skipped
       bytes between them, but the context keeps one resume pointer and a count, and the read
       scheduler links the last held page to the first page of the partly old segment. The re-read
       takes the skipped bytes as header bytes, the header digest fails and the connection goes
       unframed, where the specification delivers the header framed. Some of these runs end with
       pages in use or freed twice. 8 of the 16 directed cases of R37 fail so, on the RTL before and
       after the fix of R37.
     - high
     - A trace confirms the cause. With a skip of 64 bytes or more the re-read followed the link
       into a page that the skip freed, and with a shorter one it started the right page at line 0.
       Each next-page entry of the page table now also keeps the byte at which a chained read
       enters the next page. At the first walked byte after a skip, the walker relinks its last
       held page to that byte's page and byte, and the read scheduler starts the page there. The
       context layout and the specification are unchanged. An assertion in ``pta_dispatch_free``
       checks that no page is freed twice.
     - order (case order_extend, written from the specification, fails on the RTL before the fix);
       outside the testbench, on the RTL before and after the change:
       the 16 cases of the third set of R37 (the 8 that store and re-read the hold fail before, all
       16 pass after, 2 pages in use at each end, none freed twice), the 240 random cases of R36 and
       the sweep of 156 of R37 (all pass on both); the assertion fired in 7 of the 8 failing cases
       on the old RTL and holds in every run of ``make context-spacing`` (run record RTL changes
       after the freeze, section Review row R43)
   * - R44
     - Connection 12 holds the first 2 bytes of a BHS on two pages, because the BHS starts at byte
       63 of a segment that ends after byte 64. A partly old segment that starts 63 bytes before the
       next expected byte adds 2 header bytes across a page edge, so four pages are held, and a
       second segment like it brings the held unit to six pages. The interface specification
       (section Held headers) makes the connection unframed at the second one and delivers the three
       held pieces of 2 bytes and the rest of the stream as RAW. The walker looks for a fifth page
       only in the pass over the last page of a segment and only when exactly four pages are held
       (``overflow_end``). The second segment pushes the fifth page in mid-segment, so its last page
       finds five held pages and is held as the sixth, and the header is delivered framed. When a
       third such segment follows, its first walked page finds all six entries of the page list
       taken by held pages, its pass stalls for good and engine 0 stops. Five descriptors of
       connection 12 and the completions of both threads of the engine never arrive, and 19 pages
       stay in use. A hold that is stored and re-read between the segments is delivered framed in
       the same way. The same section derives that a fifth page needs four segments ending inside
       the held unit, one of them shorter than 22 bytes. That does not hold for partly old segments,
       because three segments of 65, 65 and 42 bytes reach it.
     - high
     - The walker now unframes the connection when the pass over the last page of a segment ends
       inside a header and finds four or more held pages in its list (``overflow_end``), not exactly
       four. A segment adds at most two pages to a held unit of four, so that pass finds four or
       five, the list never holds more than six, and a third such segment is never walked framed.
       The reference model already applied the specified rule and was not changed. Section Held
       headers now derives the limit with partly old segments (three segments can need a fifth or a
       sixth page).
     - order (case order_pages, written from the specification, fails on the RTL of this review).
       Six pages are delivered framed when the walk goes on, when the hold is stored between the
       segments and when the context is written back between them, and a third such segment stops
       all three engines. Four pages from one such segment, and a fifth page that comes with the
       last page of a partly old or of a 2-byte segment, pass. All pass on the RTL of commit
       e006b2d (verification plan, section Known misses of the base revision). The same sequences
       were first run outside the testbench as the errors run. On the RTL before the fix of R43 the
       four-page case passes and the others fail in other ways, so these runs do not show whether
       the fault is older. The fix of R43 did not change ``overflow_end``.
   * - R45
     - The walker registers its relink at the first walked byte after the skip, but its page list
       goes on freeing pages while the relink waits. When the partly old segment or the segment
       after it finishes the held header within a few cycles, the list frees the last held page in
       or before the cycle in which the dispatcher writes the relink, which then sets the next page
       and entry byte of a free page. This happens to 12 of the 48 relinks of the order run, after
       waits of 1 or 2 cycles, and does no harm there because the page is not claimed again before
       the write. A free page can be claimed in the next cycle, and a segment written to it enters
       its chain entry with its fifth beat. The relink gives way to every scheduler link, chain
       entry and relink of a lower engine, and nothing bounds that wait. A relink that waits about
       seven cycles would replace the chain entry of the new segment with a link into a page of the
       partly old segment, and the walk of the new segment would read the wrong lines.
     - low
     - The page list frees nothing while a relink waits (``list_pop`` is low while
       ``relink_pending`` is high), so the last held page is freed at the earliest in the cycle after
       the dispatcher writes the link. Both terms are flip-flops, so ``page_op.free`` stays off the
       pass decision. The wait is still not bounded, but it can only stall the walker. An assertion
       in ``pta_dispatch`` checks that a relink is written into a page that has been written since
       its claim and is not freed in that cycle. The unit description now states the order.
     - order (case order_pages, relink rounds), which does not show the fault. Three engines relink
       0 to 5 cycles apart while the headers end, and 1,460-byte segments behind them claim free
       pages. A probe bound into the dispatcher outside the testbench counted the relinks written
       after their page was freed: 18 of 18 in these rounds, 12 of 48 in the order run before the
       case and 13 of 161 in the cases of R44 and R47, with a longest wait of 3 cycles and no freed
       page written again before its relink. On the RTL of commit e006b2d it counted none of the 18.
   * - R46
     - The checks added with the fixes of R37 and R43 cannot see the double frees that they are
       meant to catch. The assertion in ``pta_dispatch_free`` fires only for a page that is returned
       while the free map has it free. The map counts a page as used from the cycle in which it is
       claimed ahead, and a freed page can be claimed again in the next cycle, so a second free that
       comes after that claim passes, and so does one page returned by two sources in the same
       cycle, whose decodes are ORed. The assertion in ``pta_framer`` that ``list_pop`` and
       ``skip_free_pending`` are never high together restates the term of ``list_pop`` that holds
       the list's free, and fails only if that term is removed.
     - low
     - Two checks were added. In ``pta_dispatch_free`` no two sources may return the same page in
       one cycle. In ``pta_dispatch`` a map kept only in simulation marks each page that has been
       written since its claim, and every freed page must be marked, which catches a second free
       after the page was claimed again unless the page was written again in between. Each fired on
       a copy, not kept, with a free added for that case. The assertion on ``list_pop`` and
       ``skip_free_pending`` in ``pta_framer`` is unchanged.
     - every run of the testbench and of ``make context-spacing``, where neither fires (run record
       RTL changes after the freeze, section Review rows R44 to R46)
   * - R47
     - Cases worked against the fix of R43 and the registered page free in which no fault was found.
       A CONN_INIT of a stored hold in two pieces, whose discard walk follows the relink from the
       entry byte, with skips of 40, 60, 127 and 300 bytes, returns every page. An over-long segment
       that unframes a stored hold in two pieces delivers them as RAW packets of 48 and 2 bytes.
       Skips that end at bytes 0, 1, 15, 16, 17 and 63 of a page, on the first and on the last page
       of the partly old segment, with held pieces of 4 to 48 bytes and one piece that ends at the
       end of its page, both walked on and stored and re-read, give the specified headers (72
       relinks). A partly old segment that finishes the held header with its first walked bytes
       needs no relink, and the one it makes does no harm (see R45). A hold stored before the partly
       old segment arrives, and held units of three pieces, walked on or stored between the pieces,
       give the specified headers too (60 relinks), and where the second partly old segment brings
       the fifth page with its last page, the connection is unframed as specified. The following
       were read only. Two engines that relink in one cycle are written one after the other, and an
       engine's request is masked in the cycle of its ``relink_done``. A relink when the page list
       is full waits until a released entry leaves, because at most four of the six entries are held
       pages (except in R44). The list cannot be empty, since a relink needs a held page. Pages that
       two engines and the read scheduler free in one cycle belong to different records, so they are
       distinct, and the free map takes them together. A rebind of a connection with held data is
       refused, and a relink is written before the engine sends its next read. A reset clears the
       walker's pending relink, the dispatcher's relink registers and the entry bytes.
     - none
     - No change.
     - the twelve testbench runs, and cases outside the testbench (CONN_INIT and over-long segment
       after a stored hold in two pieces, the case order_extend rebuilt with skips of 1 to 255
       bytes, held units of three pieces, held headers finished behind the skip)
   * - R48
     - No run of the testbench fails a digest whose residue differs from the expected residue in one
       group of four bits only, so a walker whose ``digest_bad`` leaves out the top group of
       ``digest_miss`` passes all twelve runs. A case built outside the repository sends a header-only
       PDU with a bad header digest on each of connections 20 to 27, and eight NOP-In PDUs with bad
       data digests on connection 40. Each digest is altered by a mask, solved over GF(2), that makes
       the residue differ in bit 4g + 1 only, for groups g = 0 to 7, and the digests end after lanes
       4, 8, 12 and 16. With the top group left out, the header of connection 27 comes without flag 12
       and the connection stays framed, and the chunk of connection 40 whose error lies in group 7
       comes without flag 13.
     - low
     - None in the RTL, which flags every group. On the RTL of this review the case passes, and a
       probe in the walker showed exactly one miss group at each check, every group once for header
       digests and once for data digests. The case generator now alters a digest by an XOR mask solved
       for one residue group, and the errors case ends with this case on connections 30 to 37 and 40.
       The data digests each have a PDU behind them in their segment, because a digest that ends a
       segment is compared at lane 16.
     - errors run (verification plan, section Residue groups). It passes on the RTL and fails with
       four errors at the ports on a copy without the top group (headers of connection 37 and a chunk
       of connection 40 without their digest flags).
   * - R49
     - Cases worked against the size cut in which no fault was found. The old decoded selects read
       zero after reset, and the page table's also in every cycle without a fetch, where the trees
       read an entry. The page table's row is used only while ``fetch_valid`` is set, which also
       marked a valid decode. The map's address and its decode were loaded together, so the map reads
       the same entry in every cycle, and after reset that is entry 0, which resets to zero as the
       empty decode read. All 128 pages and 256 connections are valid indices, so no index is out of
       range or was treated specially. The output queue's head beat is selected by the two low bits
       of ``read_pointer`` as before, and a beat written into the head entry is read from its
       flip-flops in both versions. The run record says that the multiplexers
       are used only where their selects come from flip-flops. In the engine port stages the upper
       select is the load enable, which passes through a few gates of the placement unit
       (``take_allowed`` and the grant), as the enable did before.
     - none
     - No change. Formal checks outside the repository (Yosys SAT) proved each tree equal to the old
       AND-OR select fed by the old decode, for 128 entries of 6 and 7 bits and 256 entries of 3 and
       4 bits. They also proved the port stage with ``FOUR_WAY_LOAD`` equal to the plain one by
       induction, at 8 bits and at the 176 bits of an engine beat. There the skid register's clock
       gate was replaced by the clock in both copies, and sg13g2_mux4_1 was modelled from its Liberty
       function. Each check failed on a copy with a fault put in (the last two-way select swapped,
       the skid and pushed words swapped).
     - the twelve testbench runs and ``make context-spacing``, which pass
   * - R50
     - Cases worked against the walker's setup restructure in which no fault was found. A job written
       into the queue entry that becomes the head cannot be taken in the next cycle, because
       ``queue_send`` passes it in that cycle at the earliest, so the job port bypass of
       ``take_select`` is never read. ``take_select`` still equals the decoded slot of the head entry
       in every cycle once both entries have been written, also while no job can be taken, so the
       task address of a waiting ahead lookup is the same as before. ``header_select`` loads only with
       ``header_slot`` and resets with it. A load sets ``seq_next_due`` and clears ``seq_pending``,
       and in the one cycle in which ``seq_high_next`` is stale ``seq_pending`` is low, so
       ``seq_now`` never reads it. The pass flags were followed through every branch of the pass
       limits (skip, header, data, continuation, switch and fifth page). They equal the compares of
       the new counts because ``take`` and ``out_count`` never exceed the counts left. The lane mask
       equals the old span from the first digest lane to ``pass_end`` in all 77,824 combinations of
       first lane, ``line_lo``, ``remaining`` (0 to 31) and ``line_available`` in which ``line_lo``
       plus ``line_available`` is at most 16. ``digest_miss`` resets and loads as ``digest_bad`` did.
     - none
     - No change. The CRC32C unit with the old span as its lane mask was proved equal to the old
       unit, result and residue compare together (Yosys SAT), and the check failed with the top
       residue group left out. A bounded equivalence check of the old and new walker from reset, with
       ``line_available`` assumed at most 16, did not finish six cycles within 20 minutes, so the
       restructure as a whole is not proven.
     - the twelve testbench runs with assertions compiled in that compare each timing register of the
       walker with the expression it replaces (all pass), and ``make context-spacing``
