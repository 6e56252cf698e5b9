Easterly-PTA unit descriptions
==============================

The block is built from eight units, their submodules and a few infrastructure modules, one module
per file. The shared constants and record types are in the package ``pta_pkg``. The interfaces below
use valid and ready (or request and grant) handshakes, and a transfer happens in a cycle in which
both are high. Thread t runs on engine t / 2, and ``THREADS`` = 2 x ``ENGINES``. Clock, reset and
``scan_en`` are left out of the signal tables.

.. list-table::
   :header-rows: 1
   :widths: 45 12 43

   * - Fixed latency or size
     - Value
     - Constant
   * - Buffer read request to line on the read bus
     - 3 cycles
     - ``SEGBUF_LATENCY``
   * - Context grant to read data
     - 3 cycles
     - ``CTX_LATENCY``
   * - ``bist_re`` sampled to ``bist_rdata``
     - 4 cycles
     - ``BIST_LATENCY``
   * - Context sweep after reset
     - 512 cycles
     - ``SWEEP_CYCLES``
   * - Engine input FIFO
     - 6 lines
     - ``ENGINE_FIFO_LINES``
   * - Thread queue
     - 2 records, behind two shared stages
     - 
   * - Connection contexts kept by a thread
     - 2
     - 
   * - Reservation request to answer
     - at least 2 cycles
     - 
   * - Engine output to placement unit
     - 1 register stage
     - 
   * - Reset synchronizer
     - 2 stages
     - 
   * - Header-only PDU in one engine
     - at most 8 cycles
     - 

Other latencies inside a unit are chosen by the unit, within the throughput and turnaround targets of
the design plan.


Record formats
--------------

The records below are packed structures of ``pta_pkg``. Fields are listed from the most significant
end.

.. list-table:: ``in_beat_t``, ingress to dispatcher
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``data``
     - 128
     - Beat data, lane 0 first
   * - ``count``
     - 5
     - Valid bytes from lane 0, 1 to 16
   * - ``sop``, ``eop``
     - 1, 1
     - First and last beat of a packet
   * - ``cfg``
     - 1
     - Configuration packet
   * - ``conn``, ``seq``
     - 8, 32
     - Connection and sequence number of the first byte of the packet, repeated on each beat

.. list-table:: ``seg_rec_t``, thread queue entry
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 2
     - ``REC_SEGMENT``, ``REC_COMMAND`` or ``REC_OVERLONG``
   * - ``conn``, ``seq``
     - 8, 32
     - Connection and sequence number of the first byte
   * - ``bytes``
     - 11
     - Segment length. 16 for a command, which occupies line 0 of its page. For an over-long
       record, the bytes written before the segment passed the limit.
   * - ``head``
     - 7
     - First page

.. list-table:: ``read_req_t``, engine to read scheduler
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``thread``
     - 1
     - Requesting thread of the engine, 0 for thread 2e and 1 for thread 2e + 1
   * - ``discard``
     - 1
     - Free all pages of the range and send no line
   * - ``start``
     - 13
     - Buffer pointer ``buf_ptr_t`` {page 7, line 2, lane 4} of the first byte
   * - ``bytes``
     - 11
     - Bytes to read, following the page chain

.. list-table:: ``line_tag_t``, travels with each line on the read bus
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``thread``
     - 4
     - Owner of the line. Engine e takes lines with ``thread[3:1]`` = e.
   * - ``lo``, ``hi``
     - 4, 5
     - First valid lane, and the lane after the last valid one
   * - ``page``
     - 7
     - Page of the line
   * - ``page_end``
     - 1
     - Last line that the request reads from this page
   * - ``last``
     - 1
     - Last line of the request

.. list-table:: ``page_op_t``, engine to page lists
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``free``, ``free_page``
     - 1, 7
     - Return one page to the free list
   * - ``reserve``, ``give_back``, ``pages``
     - 1, 1, 7
     - Count pages into or out of the held and parked total. Not both in one cycle.
   * - ``relink``, ``relink_page``, ``relink_next``, ``relink_entry``
     - 1, 7, 7, 6
     - Link ``relink_page`` to ``relink_next``, entered at byte ``relink_entry``. Held until
       ``relink_done``.

.. list-table:: ``out_beat_t``, engine to placement unit
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``data``
     - 128
     - Packet data packed from lane 0. In a record without a packet, the ``desc_t`` of the record in
       bits 95:0, or the command word of a task command.
   * - ``count``
     - 5
     - Valid bytes. 0 marks a record without a packet, or, with ``last`` low, the head transfer
       of a packet of one beat.
   * - ``last``
     - 1
     - Last beat of the record
   * - ``desc``
     - 42 (71 in ``pta_pi``)
     - ``desc_head_t`` on the first transfer of a record, ``desc_tail_t`` on the last beat of a
       packet, not read on other beats

``desc_t`` has the layout of the port descriptor (kind, connection, flags, length, info). Kind 15
(``KIND_TASK_COMMAND``) is internal and does not reach the port. On the engine output a packet's
descriptor is split in two parts of 42 bits. The engine knows the head when the packet opens, and
the tail when the packet closes. The length of a packet is counted by the placement unit, and the
length field of a record without a packet holds its status, 0 or 1.

.. list-table:: Descriptor parts on the engine output
   :header-rows: 1
   :widths: 20 20 60

   * - Part
     - Field
     - Bits of ``desc_t``
   * - ``desc_head_t``
     - ``info`` 30, ``conn`` 8, ``kind`` 4
     - info 29:0, connection, kind
   * - ``desc_tail_t``
     - ``info`` 34, ``flags`` 8
     - info 63:30, flags

In ``pta_pi`` the head is 71 bits, with ``position`` (20 bits) and ``task_index`` (9 bits) above
``info``. They hold the task position of the record's first byte, bits 125:106 of the connection
context, and the task index, bits 56:48 of the descriptor info. The descriptor and open registers
of the engine output and the engine port stages of the placement unit grow to match, and the tail
is sent in the low 42 bits of the wider field.

A packet of two or more beats sends the head with its first beat and the tail with its last. A
packet of one beat is preceded by a transfer with ``count`` 0 and ``last`` low that carries only the
head, which costs one cycle of the engine output for such a packet. A record without a packet is
one transfer with the head in ``desc``.

.. list-table:: ``bist_cmd_t``, BIST port to the macro wrappers
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``active``
     - 1
     - BIST has the macros
   * - ``select``
     - 8
     - One-hot macro select, B0 to B3, C0, C1, T0, T1
   * - ``wr``, ``rd``
     - 1, 1
     - Write and read strobes
   * - ``addr``, ``wdata``
     - 9, 64
     - Address and write data


pta_ingress
-----------

The ingress registers every input at the port and drives ``ing_tready`` from a flip-flop. Behind
the port registers it tracks packets, discards beats outside a packet and all beats after a reset
until a start beat, and turns ``ing_tkeep`` into a byte count. It keeps the connection, sequence
number and configuration flag of the start beat and repeats them on each beat it passes on. A
configuration beat has a count of 16.

The dispatcher takes every beat from a head register, which is loaded from the port registers, so a
beat reaches the dispatcher one cycle after its port registers. Two spare registers behind the head
take the beats that are still in flight when the dispatcher stops, because the ready output, the
inputs and the head are all registered. ``ing_tready`` stays high only while the three registers
have room for every beat that can still arrive, and ``block`` holds it low. The dispatcher's
``in_ready`` only enables the loads of these registers, and the data that they load is chosen from
their fill alone.

The count is read from the edge of the run of ones in ``ing_tkeep``, in two levels of logic. It is
correct only for a keep that is contiguous from lane 0, as the interface specification requires on
a segment beat. Other patterns are not detected.

.. list-table::
   :header-rows: 1
   :widths: 26 8 18 48

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``ing_*``
     - 
     - ports
     - Ingress stream
   * - ``block``
     - in
     - arbiter, BIST port
     - ``sweep_busy`` or ``bist_active``
   * - ``in_valid``, ``in_ready``, ``in_beat``
     - out, in, out
     - dispatcher
     - One beat per transfer

A start beat inside an open packet is passed on with ``sop`` set, and the dispatcher closes the open
packet at its last written beat.


pta_dispatch
------------

The dispatcher writes segments and commands into the buffer, queues records to the threads and
schedules the buffer reads. It owns the thread map, the free map and page table of the 128 buffer
pages, the count of held and parked pages against the cap of 96, two record stages with one queue
per thread, and the read scheduler.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Module
     - Function
   * - ``pta_dispatch``
     - Buffer writes, record stages, rebinds, and the modules below
   * - ``pta_dispatch_map``
     - Thread map
   * - ``pta_dispatch_free``
     - Free map and page claims
   * - ``pta_dispatch_table``
     - Page table, with the fill, the next page and its entry byte of each page
   * - ``pta_dispatch_queue``
     - Thread queue, one per thread
   * - ``pta_dispatch_reserve``
     - Count of held and parked pages, and reservations
   * - ``pta_dispatch_sched``
     - Read scheduler
   * - ``pta_dispatch_decode``, ``pta_dispatch_select``
     - Row decoder and read multiplexer of the tables, the latter built from ``pta_mux4``

Segments and commands
~~~~~~~~~~~~~~~~~~~~~

Each segment beat is written as one buffer line, from flip-flops one cycle after the beat is taken.
A segment starts on a page of its own and takes a new page from the free map at its first beat and
after every fourth line. When the packet ends, a segment record goes to the queue of the thread that
owns the connection.

A segment that would pass 1,460 bytes is over-long. The beat that passes the limit and the rest of
the packet are taken and dropped. At the end of the packet an over-long record is queued and
``overlong_event`` pulses. The record carries the first page and the bytes written before the limit,
and the owning thread frees those pages with a discard request.

Global commands go to the configuration unit. Connection and task commands and rebind markers are
written to line 0 of a page of their own and queued as command records of 16 bytes.

Every record passes two stages of one record each. The first reads the thread map for the record's
connection, and the second holds the record with its thread and moves it into its thread queue when
that queue has room. The second stage keeps whether that queue is full in a register of its own,
loaded from the queue's push and pop of the cycle before. A queue holds two records. Each engine
sees one head, taken from its two queues in turn. It is the head of the thread whose turn it is when
that queue holds a record, and otherwise the head of the other thread. ``q_thread`` names the thread, and
the turn passes to the other thread with each pop. The head reaches the engine through one 2:1
multiplexer behind the queue flip-flops. A beat that ends a record needs only room in the first
stage, so the thread map stays off the ingress handshake. While the second stage waits for a full
queue, the first stage and then the next beat that ends a record wait too, whatever their thread.

Each record leaves the second stage with a four-bit arrival number, which counts the records in
ingress order. For each engine the dispatcher keeps the start page and arrival number of the last
four records that the engine took, because the thread control and the walker's job queue take up to
three records beyond the one whose lines are read. When the read scheduler starts a line walk whose
start page is one of them, the arrival number of the newest record with that page becomes the
engine's ``engine_arrival``. A walk that starts on another page, such as the re-read of a held
header, keeps the number before it. The placement unit orders the host stream by these numbers
(section pta_place).

The dispatcher registers ``block`` before it uses it. Beats and grants therefore stop one cycle
after ``block`` rises, in the cycle in which the macros' BIST enable rises, and resume one cycle
after it falls.

``in_ready`` is low in the following cases:

* ``block`` was high in the cycle before, or a rebind is decided in this cycle,
* a packet cut by a start beat is closed, which takes a cycle of its own,
* the beat needs a page and no page is claimed,
* the beat ends a record and the first stage is neither empty nor emptying in this cycle,
* a global command finds ``cfg_ready`` low,
* a rebind waits for ``cfg_ready``, its thread map read, a page or the first stage (see Rebind).

Thread map
~~~~~~~~~~

The thread map has 256 entries of log2(``THREADS``) bits, rounded up, which is three bits for three
or four engines and four bits for five. Entry c stores its thread XOR c mod ``THREADS``, and the
read applies the same XOR again. Every flip-flop of the map therefore resets to zero while
connection c starts on thread c mod ``THREADS``. An entry changes only when a rebind switches it.

The map has one read port. Its address register holds the connection, whose bits select the entry
through a tree of four-way multiplexers (``pta_dispatch_select``), two address bits per level. The
register takes the connection of the waiting beat whenever the first stage has room, because a
record enters the stage only then, and keeps it while a record waits in the stage. A rebind waiting
at the ingress reads the map with it while the stage is empty.

Pages
~~~~~

The free map has one bit per page, set while the page is in use, so it resets to all pages free. Up
to two free pages are claimed ahead of use, the lowest ones found in two levels of eight pages. A
claim therefore depends only on flip-flops and not on the late ingress handshake. Pages return from
``page_op.free`` of each engine and from the discard walks of the read scheduler, up to
``ENGINES`` + 1 pages in one cycle.

The page table holds the fill of each page, the bytes written to it in six bits with 0 standing for
64, its next page, and the entry byte (line and lane, six bits) at which a chained read enters that
next page. It has one fill write port, one next-page write port and one read port. The fill is
written with each line. The next-page port takes the chain entries of segments, the links of held
units that the read scheduler writes, and the relinks of the walkers. A chain entry enters the next
page at byte 0, and a scheduler link at the start byte of the request that it links to. A link goes
first, and a chain entry that meets it waits one cycle. This is safe because the chain entries of a
segment come at least four beats apart and the scheduler starts no request while a chain entry
waits, so its next link cannot meet the entry again. A relink is registered from ``page_op`` and
written only in a cycle that neither a link nor a chain entry takes, so it never delays a chain
entry. One relink is taken per cycle, from the lowest engine, and ``relink_done`` goes to that
engine with the write. The read port serves the start page of a new request and the next page of a
walk. Its row is registered in the read scheduler, and the read is a tree of four-way multiplexers
on pairs of row bits with a two-way select on the last bit.

Read scheduler
~~~~~~~~~~~~~~

The read scheduler keeps one request register and one walk per engine, and ``rq_ready`` is high
while the request register is empty. A line walk issues one line per grant and follows the page
chain, using the fill and the next page of each page as it enters the page.

The page table is not read on the grant path. Each engine holds two fetched rows, the row of its
walk's next page and the row of its waiting request's start page, and is granted only while the
row that it needs is held or arrives in that cycle. A fetch arbiter serves the table's one read
port with a registered address, first the start row of an incoming request, then next-page rows,
then the start rows of waiting requests, in engine order. A table write to the page of a held row
is copied into the row, also in the cycle in which the row arrives. A row is dropped when its walk
moves to another page or a new request is taken. A walk through pages of one line therefore takes
two cycles a page.
A discard walk issues no line and frees one page of its range per grant. A walk that ends starts the
next waiting request of its engine with its last grant, so the requests of one engine follow each
other without a gap.

An idle engine whose start row is held starts its waiting request in the same cycle, beside the
line grant of another engine. The start loads only that engine's walk and clears its request
register. It takes the start row from the engine's own held copy, so it needs no table read, and it
issues no line, frees no page and writes no link. Any number of engines can therefore start in one
cycle beside one granted engine. A start that
must link its request to the end of the previous one is the exception. The link write port takes
one link per cycle and is selected by the grant, so such an engine waits for a grant of its own,
which issues nothing. No start happens while the registered ``block`` is high or while a link waits
for the table, as for a grant.

At most one engine is granted per cycle, and none while the registered ``block`` is high. Every
engine forms the walk, line and link that a grant of its own would produce, so the grant only loads
the walk and selects the line and link. An engine is eligible while its line walk holds a credit,
while its discard walk runs, or while it is idle with a waiting request that links. Each engine
starts with six credits, spends one per line and gets one back with each ``line_pop``. The grant
goes in this order of priority:

#. the engine whose record is on the host stream (``host_engine``), until its walk ends a request,
#. the engine that the placement unit would grant next (``next_engine``),
#. the other engines, round robin.

Once the walk of the host engine has ended a request, the record on the host stream usually needs no
further line, and serving the next engine fills that engine's input FIFO before its record reaches
the host stream. The host engine still takes every cycle that the next engine cannot use. Both hints come from the placement
unit through one register, and the first two priorities do not move the round-robin pointer. The
scheduler reports each engine with a line walk or a waiting request as ``engine_busy``, so that the
placement unit can name an engine as next before any of its beats has arrived. The
line address and its tag leave the scheduler from flip-flops.
The scheduler also registers each start of a line walk on a request, and reports it with the
request's start page in the next cycle, while the request is still held, for the arrival numbers of
the engines.

When the next segment of a connection with held bytes is walked, its engine reads the held bytes and
then the new segment as two consecutive line requests. The chain of a held unit therefore runs from
the last page of one line request to the first page of the next line request of the same engine.
The scheduler writes that link one cycle after the next line request starts. A page freed in an
earlier cycle than that start is not linked, and a discard request is neither linked to nor linked
from.

When the next segment is partly old, its skip ends at some byte of one of its pages, and the held
unit continues there. The walker then relinks its last held page to that page and byte (see
``pta_framer``), which replaces the scheduler's link to the segment's first page. A walk that enters
the next page takes the line, lane and byte count of its first line from the entry byte. The entry
byte comes with the row of the page that the walk is on, which was fetched before the walk entered
it, so the limits of the next page's first line are formed from flip-flops as for a request's start.
A discard walk counts its bytes from the entry byte in the same way.

Reservations
~~~~~~~~~~~~

``page_op.reserve`` asks to count pages into the held and parked total, and the request is kept
until it is answered. Reservations are answered one per cycle, round robin over the engines from the
one after the engine answered last, two or more cycles after the request, each against the total
left by the answers before it. An engine has at most one reservation outstanding, so the two threads
of an engine ask in the order in which their thread control takes their records. When two
reservations meet at the cap, the one answered first is counted if it fits, and the other is
refused and its thread picks a victim among its own park table. ``resv_ack`` carries the answer, and ``resv_ok`` is high with it when
the new total stays within 96 pages, in which case the pages are counted. Pages given back with
``page_op.give_back`` leave the total two cycles later, so a reservation answered in between sees a
total that is too high, never too low.

Rebind
~~~~~~

Every rebind waits for ``cfg_ready``, so that its completion finds room in the configuration unit. A
rebind while another is pending completes at once with status 3, and a rebind to a thread number of
``THREADS`` or more with status 2. Any other rebind also waits for a read of the thread map, a
claimed page and room in the first stage, because ``in_ready`` does not depend on the thread map.
The read takes two cycles, one to load the map's address register while the first stage is empty and
one to read the map, so such a rebind is taken at the earliest two cycles after it reaches the
dispatcher. A rebind to the current thread then completes at once with status 0. Otherwise the
command is queued as a marker to the old thread, and any later record of the connection that enters
the first stage is noted.

When the engine of the old thread answers with ``mk_done``, registered once, the dispatcher decides
in one cycle in which it takes no ingress beat. It refuses with status 2 when a record was noted or
``mk_busy`` reports parked or held data, and otherwise switches the map. The result reaches the
configuration unit one cycle later on ``rb_valid``, ``rb_tag``, ``rb_conn`` and ``rb_status``, as do
the completions given at once.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``in_valid``, ``in_ready``, ``in_beat``
     - in, out, in
     - ingress
     - Ingress beats
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_cmd[127:0]``
     - out, in, out
     - configuration
     - Global commands
   * - ``rb_valid``, ``rb_tag[7:0]``, ``rb_conn[7:0]``, ``rb_status[3:0]``
     - out
     - configuration
     - Rebind completions, always accepted
   * - ``overlong_event``
     - out
     - configuration
     - One pulse per over-long segment
   * - ``buf_wr_en``, ``buf_wr_addr[8:0]``, ``buf_wr_data[127:0]``
     - out
     - segment buffer
     - Line write, driven from flip-flops
   * - ``buf_rd_en``, ``buf_rd_addr[8:0]``, ``buf_rd_tag``
     - out
     - segment buffer
     - Line read, driven from flip-flops
   * - ``q_valid``, ``q_thread``, ``q_rec``, ``q_pop``
     - out, out, out, in
     - engines
     - One queue head per engine, one pop per thread
   * - ``rq_valid``, ``rq_ready``, ``rq``
     - in, out, in
     - engines
     - One read request port per engine
   * - ``line_pop``
     - in
     - engines
     - Credit return, one per line taken from an input FIFO
   * - ``page_op``, ``resv_ack``, ``resv_ok``, ``relink_done``
     - in, out, out, out
     - engines
     - Page frees, reservations, pages given back and relinks
   * - ``mk_done``, ``mk_busy``
     - in
     - engines
     - Marker reached, and whether the connection has parked or held data
   * - ``host_engine``, ``next_engine``
     - in
     - placement
     - One-hot engine granted on the host stream, and the engine that it grants next
   * - ``engine_arrival``
     - out
     - placement
     - Per engine, the arrival number of the record that its line walk reads
   * - ``engine_busy``
     - out
     - placement
     - Per engine, a line walk or a waiting request in the read scheduler
   * - ``block``
     - in
     - arbiter, BIST port
     - No beat taken and no read granted in the cycle after it is high


pta_segbuf
----------

The segment buffer joins the four two-port macros into one 512 x 128 memory. Port A writes and port
B reads. The read address comes from flip-flops in the dispatcher, the macro outputs are captured at
their pins, and one broadcast register drives the read bus, so a line read in cycle t is on the bus
in cycle t + 3. The tag follows the line through the same stages. The dispatcher does not read a
line in the cycle in which it writes it.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``wr_en``, ``wr_addr[8:0]``, ``wr_data[127:0]``
     - in
     - dispatcher
     - Line write
   * - ``rd_en``, ``rd_addr[8:0]``, ``rd_tag``
     - in
     - dispatcher
     - Line read
   * - ``bus_valid``, ``bus_data[127:0]``, ``bus_tag``
     - out
     - engines
     - Read bus, three cycles after ``rd_en``
   * - ``bist``, ``bist_q[127:0]``
     - in, out
     - BIST port
     - BIST command and the captured outputs {B3, B2, B1, B0}


pta_framer
----------

Each engine runs two threads, 2e and 2e + 1, over one datapath. A thread takes records from its
queue in order. For a segment it reads or keeps the connection context, applies the sequence rules
of the interface specification (walk, skip, park or free), requests the buffer lines, and walks the
bytes 128 bits per beat. The walk finds PDU boundaries, collects the header, checks both digests
with the CRC32C unit, looks up the task context of a Data-In, realigns data to lane 0, and sends
header records, chunks, raw runs and descriptors to the placement unit. Pages of walked data are
freed one per cycle. Pages that hold bytes of an unfinished header are kept instead, the read
scheduler chains them to the next segment, and the resume pointer goes into the connection context.
The walker frees its pages in walk order through a list of six entries, where the pages of an
unfinished header stay at the tail until the header ends or the walk stores its hold. A page that a
partly old segment skips while such pages are in the list never enters the list, because it could
not leave the list before the held pages and would fill it. Its number is registered with the pass
over its last line and freed in the next cycle, and the list holds its own free for that cycle.
``page_op.free`` and ``free_page`` therefore come from flip-flops, and the pass decision does not
reach the dispatcher. At the first walked byte after such a skip, the walker asks the dispatcher
through ``page_op.relink`` to link the list's last held page to the page and byte of that walked
byte, so that a re-read of the stored hold reads its two pieces without the skipped bytes between
them. It sends no read request while the relink waits, and a second skip end waits for the first
relink. The list frees no page while the relink waits either, because the header can end in that
time and release the last held page, which must stay in use until the link is written. The wait
ends in a cycle that no link or chain entry of the page table takes. The walker can stall on a full
list meanwhile, but neither the links nor the chain entries wait for it.
When the pass over the last page of a segment ends inside a header and finds four or more held pages
in the list, the held unit needs a fifth page or more. A partly old segment can add two pages, so
that pass can find five. The walker then makes the connection unframed, drops the held pages from
the list and reads the held unit again from its first page, as RAW packets that end at the pages
that ended a segment.
The park table has four entries per thread.

The output queue holds four beats and one descriptor register. The beat at its head is read
through one four-way multiplexer a bit (``pta_mux4``). The walk loads the register when it
closes a packet or queues a record without one, and the register is freed with the record's last
beat, so the walk holds the next close until then. The descriptor head of each packet is also
registered when the packet opens, because the beats of a chunk or raw run are sent while it is still
open. The first transfer of a record takes its head from the descriptor register once the record is
closed and from the open register before. A framing error turns the open header into a raw packet,
and sets the kind of the open register to RAW.

The framing decision is taken in the cycle after the pass that walks BHS byte 4, and the walk
neither passes nor stores the context before it. When that pass ended a segment or a held piece of
one, the raw packet is closed at once, so the bytes of the next piece start a packet of their own
and the packet does not wait for a later record. While the header is collected, the walker marks in
a four-bit mask each piece that ends with one to four header bytes in hand. Once a mark is set,
every later line is decided before it is walked, until byte 4 is in. The output queue writes the
lanes past its fill from the head line in every cycle, so byte 4 can be read there one cycle after a
line is at the head, when that line holds it. A framing error found behind a mark therefore finds at
most four collected bytes, in lanes 0 to 3 of the header's entry. When a mark lies below the last
collected byte, the walker rolls the queue back to that entry and takes the sequence number back to
BHS byte 0. It then appends the collected bytes again from the entry, one piece in each cycle in
which the descriptor register is free, and the queue's rotation brings each piece to lane 0. Each
marked piece end closes a RAW packet, and the bytes after the last mark stay in an open RAW packet,
which the rest of their piece joins. The walk waits until the last piece is appended.

A header digest that fails on the last pass of a walk is known a cycle later, which can be the cycle
in which the context is stored, so the stored unframed flag includes it.

The next header position is computed in the cycle in which the length is parsed. A candidate length
is formed for each start lane in parallel, and the current offset selects one. A header-only PDU
takes at most 8 cycles of its engine.

For a command record the thread applies CONN_INIT and CONN_READ itself and sends their completions.
It answers a rebind marker with ``mk_done`` and ``mk_busy`` after the write-back of the connection
context has been granted, so the new thread's first read sees it. A task command is passed on as a
single record of kind 15, with count 0 and the command word as data. The thread must not read the
task context for any record behind a task command until the placement unit has applied that
command. The engine therefore counts the task commands that it has sent and that the placement unit
has not yet reported on ``task_applied``, and it holds every task context lookup while the count is
not zero. The count is kept for the engine rather than for each thread, so a lookup of the other
thread can wait as well. At most five commands are outstanding, four in the output queue and one in
the placement unit, so the count has three bits. An over-long record gives an ERROR descriptor,
frees the pages written so far with a discard request, and makes the connection unframed. Its held
unit and parked segments then follow as raw walks.

The thread control makes the fallback decisions of both threads. A park reserves the pages of its
segment before the table entry is written. The walker stores a held unit without a reservation when
it stores the context, which it does when it starts a job of another slot or the control asks for
the context. The control asks in PICK when neither thread has a record and the walker reports on
``hold_idle`` a live walk that holds a header and has no job left, and it then lets no later record
continue that walk. A job that continues the walk of the same connection carries the held bytes on,
and their pages stay uncounted unless the run ends with them still held. The control marks each stored
hold as owed and counts its pages against the cap in PICK, before it takes a record, or in FINISH,
before it serves a record of the same thread. Thread 0 and slot 0 are served first when several
holds wait, because they belong to different connections, whose order is free. A record that was already waiting for the
thread starts again after that decision, and a record taken before the store waits for it or defers
its page returns until then (see Context slots). When a reservation is refused, the control adds up the parked pages of each connection in
the thread's park table, one entry per cycle. The connection that asked also counts the pages of its
new segment, or for a hold the held pages of its last segment. The connection with the most pages
becomes unframed, and a tie goes to the connection that asked and then to the lowest table index.
The control loads the victim's context, marks it unframed, and queues its held unit and then its
parked segments as raw walks, in table order. When the victim was another connection, the
reservation is asked once more, and a second refusal makes the asking connection unframed as well.
A held unit that was never counted is not given back when it goes out raw. This covers the settled
connection itself and a victim in the other slot whose hold is still owed, whose owed mark is cleared
when its held unit is queued.

``unframe_event`` pulses once for each change of a connection from framed to unframed. The walker
raises it for a header digest error, a framing error and a held unit that needs a fifth page or more. The
thread control raises it for a fallback victim and for an over-long record of a framed connection.
The control reads that flag from the context in hand, which the walker has stored by then, so an
over-long segment on an unframed connection is not counted. A control pulse that meets a walker
pulse is sent one cycle later.

The engine forms the host address of a PLACED chunk from the base address in the task context,
which it reads when it parses a Data-In BHS and again for each later segment of a placed PDU. A
segment that continues the walk of its connection keeps the address it has.

A Data-In BHS stops the walk at byte 44 until the placement decision can be made, because the
decision needs the buffer offset in bytes 40 to 43 and the task context named by the initiator task
tag in bytes 16 to 19. A lookup made once the tag has been walked takes about six cycles, while
bytes 20 to 43 take two or three passes. Within the last 128 bytes of a PDU the walker therefore
reads the context of that PDU's task again, and the next BHS of the connection takes its valid bit,
tag check and buffer length from that read when its tag names the task that was read. The context of
a PDU that is not placed keeps no task index, so a walk that starts inside such a PDU reads the task
named by the last header with data that the walker ended in the same slot number. The walker keeps
one such index for slot 0 and one for slot 1, shared by its two threads, and a guess that names
another task only misses. The base address of a placed PDU is the one in hand when the read was made
inside a placed PDU. Otherwise it is read after the BHS, as for a later segment of a placed PDU. A
read still in flight when the next BHS begins is completed and kept for it, because behind a short
data segment it often is. Any job start and the end of the BHS drop
the early read, so a task command of the connection, which is a job of its own, is seen by every BHS
walked after it. A BHS that names another task is looked up as before. The decision is taken in the
pass that ends the BHS when the task context is in by then, and otherwise registered once it is.

The walker reads no BHS field through the output queue's entry select. Bytes 0 to 7 (opcode, final
flag, AHS length and data segment length) and bytes 16 to 19 (the initiator task tag) are kept in
registers of the walker that take the lanes of their queue entries as the queue writes them. A BHS
opens in a free entry, which the queue writes whole in the pass that opens it, so the copy of bytes 0
to 7 matches the queue from that pass on. The tag copy follows the next entry and matches from byte
20 on, which is when the lookup request is first decided. The buffer offset is copied in the same way
from the lanes of the third entry, because the pass that ends the BHS can directly follow the pass
that walked bytes 40 to 43, and the DATAIN descriptor and the first position of a placed PDU take
the offset from that copy. The data length and tag bits 0 to 16 are walked at least two passes
before byte 44 and are copied once more for the decision, a cycle later. The offset plus the length
is compared with the buffer lengths of the early read and of the lookup at once, each in carry-save
form with a single carry chain, and the early read's tag match selects the result. Assertions in
the engine check the copies against the queue: bytes 0 to 7 while the BHS has bytes, the tag from
byte 20 on, and the decision's copies in every cycle in which a Data-In BHS has reached byte 44,
which covers every cycle in which the decision can be taken.

Pass timing
~~~~~~~~~~~

A pass starts from flip-flops. ``remaining`` and ``remaining_out``, the byte limits of the next pass,
are registered with the counts they are formed from, and the limits are formed twice, once for a
cycle with a pass and once for a cycle without, so that ``pass_go`` only selects between them. The
late decisions of a cycle enter the limits last in the same way.

* A job start without a pass (``idle_begin``) waits for the task lookup state. The limits of such
  a start are formed apart from the others, and ``idle_begin`` selects between the two limit sets.
* The wide compares of the limits, whether the skip count is zero or over 16 and whether the data
  count is over 16, are formed beside each new count rather than from it. A pass takes fewer than
  32 bytes, so a count of 48 or more stays over 16 after the pass and six bits decide below that.
  In a data region the bytes left after a pass are the registered data and trailer total less the
  bytes taken, because a pass takes output bytes before pad and digest bytes.
* A pass that makes the header length known takes the rest of its line, since the limit is 17
  while the length is unknown. Its header count is formed from ``line_available``, not from the
  pass's own byte count.
* The context slot of the head job is kept decoded in a register (``take_select``), so the context
  fields of a job start are AND-OR selects of flip-flops. The next ``take_select`` is decoded for
  both outcomes of ``take_job``, which selects last. The output queue entry of the BHS in progress
  is kept decoded as well (``header_select``), and it enables the lanes of the BHS copies, so the
  length fields and the framing check start from flip-flops.
* The upper 27 bits of the sequence number keep their successor in a register, which a carry of
  the low five bits selects one cycle after the pass. A job start loads the upper bits into that
  register too, and their successor is formed in the next cycle, before a carry of the first pass
  can select it.

The CRC32C unit takes the lanes of the pass as a mask, which the walker decodes from ``line_lo``,
``remaining`` and ``line_done`` beside ``pass_end``, so the lane select does not wait for the add that
forms ``pass_end``. A pass that does not end its line takes fewer bytes than the line holds, so the
lane count cannot wrap. The residue compare of a digest check ends behind the check's register,
which holds one miss bit for each four bits of the residue (``digest_miss``), and ``digest_bad`` is
their OR. The failed digest therefore reaches the pass decision and the output queue in the same
cycle as before.

Context slots
~~~~~~~~~~~~~

Each thread keeps two connection contexts in slots 0 and 1, each with its connection, a valid flag
and a dirty flag. The thread control takes the next record of either thread while the walker is
still busy with earlier ones, and serves it from a slot.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - The record's connection is
     - Action
   * - in the slot of the last job queued, and the record is a segment that starts at the next
       expected byte, unless PICK has asked that walk to store its held header
     - The job continues that walk, with no context access.
   * - in a slot that no walk or queued job uses
     - The slot is used at once.
   * - in a slot that a walk or queued job uses
     - The control waits until the walk has stored the context. It asks a live walk with nothing
       queued behind it to store. A segment of the last job's connection that does not start at
       the next expected byte waits the same way, because whether it is parked, skipped or
       discarded depends on the framed flag, which the walk may still change.
   * - in neither slot
     - The control takes a slot that no walk, queued job or uncounted hold uses, an empty one
       first and then the one used less recently. It writes the slot back when it is dirty and
       loads the connection into it.

The write-back and the load reach the arbiter while the walk of the other slot goes on, so a
segment of another connection finds its context in a slot when the walk before it ends. Two
connections that alternate on a thread stay in its slots and cause no context access at all. The
control changes the slot in hand only in a cycle without a request, because the arbiter takes the
high half of a write from the cycle before the request rises (see ``pta_ctxarb``). Two assertions
in the engine check that a write request never follows another request and that the high half in
hand stays as it was sent until the grant. A third checks that a job queued as a continuation
begins only while the walk it continues is live. The walker therefore stores a live walk on request
only when no job of its slot is queued, sent or not.

A record that is taken before the walk of the other slot has stored its context would be handled
ahead of any hold that walk leaves. It therefore waits for that walk, and for the count of its
hold, when it parks or when its connection has parked segments, since these reserve pages or give
them back. A command waits the same way when its connection has held bytes. A segment whose
connection has held bytes does not wait. Its held unit and the segment are queued at once, and the
return of the held pages is deferred until the other walk has stored its context and its hold has
been counted, in PICK or FINISH. One return can be deferred at a time, so a second such segment
waits for the walk as before. Every hold of a thread is thus counted before the later parks and
page returns of that thread. The connection of an early record cannot be chosen as the victim of
that hold, because a victim has parked segments or is the connection that asked.

After a segment of a framed connection with parked segments is queued, the look-through of the park
table waits in SCAN_WAIT until the walk has stored its context, and asks a live walk to store. The
walk can make the connection unframed at a header digest or a framing error, and its parked
segments must then go out raw in table order rather than be walked with a skip, freed or left
parked. A hold that the store leaves is counted there, and the next parked segment then starts
with its held unit. The look-through waits again after each parked segment that it walks. A
connection that is unframed already, or has no parked segment left, goes on at once.

A job of another slot starts behind the last line of the walk before it when that walk ends inside
the data of a PDU or raw, since such a walk leaves no work for the output queue or the page list.
The walker keeps the context image after the last pass in a register and stores it in the next
cycle in which the control writes no slot, because both use one write path. The slot counts as
busy until the store. A walk that ends elsewhere, for example inside a header, stores its context
in a cycle of its own, and the next job starts in that cycle. While a walk runs, the walker reads the
base address for the next job when that job continues a placed PDU, once the current walk has no
lookup waiting and no task command is outstanding, and the job starts with the address in hand. A
job of another connection starts only while no task lookup is asked for or in flight, because the
new walk takes the lookup state over and would otherwise take the old lookup's data as its own.

A rebind marker writes back the slot of its connection and empties it. CONN_INIT, CONN_READ and the
fallback work on the slot of their connection.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``q_valid``, ``q_thread``, ``q_rec``, ``q_pop[1:0]``
     - in, in, in, out
     - dispatcher
     - Queue head of one of the two threads, and the pop of each thread. A pop is registered and
       comes one cycle after the record is taken, and the engine takes no other record in that cycle.
   * - ``rq_valid``, ``rq_ready``, ``rq``
     - out, in, out
     - dispatcher
     - Read requests
   * - ``bus_valid``, ``bus_data``, ``bus_tag``
     - in
     - segment buffer
     - Read bus
   * - ``line_pop``
     - out
     - dispatcher
     - A line left the input FIFO
   * - ``page_op``, ``resv_ack``, ``resv_ok``, ``relink_done``
     - out, in, in, in
     - dispatcher
     - Page operations
   * - ``mk_done``, ``mk_busy``
     - out
     - dispatcher
     - Rebind marker answer
   * - ``cc_req``, ``cc_we``, ``cc_addr[7:0]``, ``cc_wdata[63:0]``
     - out
     - arbiter
     - Connection context access. ``cc_wdata`` carries bits 127:64 of the context while ``cc_req`` is
       low and bits 63:0 while it is high.
   * - ``cc_gnt``, ``cc_rvalid``, ``cc_rdata[127:0]``
     - in
     - arbiter
     - Grant and read data
   * - ``tk_req``, ``tk_addr[8:0]``, ``tk_gnt``, ``tk_rvalid``, ``tk_rdata[76:0]``
     - out, out, in, in, in
     - arbiter
     - Task context read. The engine takes only the bits below the protection-information fields.
   * - ``ob_valid``, ``ob_ready``, ``ob``
     - out, in, out
     - placement
     - Output records through one register stage
   * - ``task_applied``
     - in
     - placement
     - One pulse for each task command of this engine that the placement unit has applied
   * - ``unframe_event``
     - out
     - configuration
     - One pulse when the engine makes a framed connection unframed
   * - ``block``
     - in
     - arbiter, BIST port
     - No new access while high

These signals run along the band between each engine and the middle units. Each engine has 382
signals of its own. The read bus, the context read data, the task read data and ``block`` (357
signals) are shared by all engines.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - Group
     - Signals
     - Widest part
   * - Output (``ob_valid``, ``ob_ready``, ``ob``)
     - 178
     - 128 data bits and the 42-bit descriptor part
   * - Connection context access, without read data
     - 76
     - 64 bits of write data
   * - Queue head (``q_*``)
     - 64
     - one 60-bit ``seg_rec_t``
   * - Read requests, credits, page operations, marker answer
     - 50
     - ``rq`` 26, ``page_op`` 17
   * - Task context request, without read data
     - 12
     - 
   * - ``task_applied``, ``unframe_event``
     - 2
     - 
   * - Shared: ``bus_*``, ``cc_rdata``, ``tk_rdata``, ``block``
     - 357
     - 151, 128, 77 and 1


pta_place
---------

The placement unit merges the engine streams and the completions of the configuration unit onto the
two host channels. It grants one engine at a time and moves the grant only at a record boundary,
so a packet is never interleaved with another. At a packet end it grants the engine, among the
others with a record ready, whose line walk reads the earliest record in arrival order
(``engine_arrival``), and engines of equal arrival in turn. The host stream therefore follows the
ingress from one engine to the next, and the segment buffer holds a stretch of the ingress in which
each engine finds its next segment when its walk ends. Arrival numbers are four bits wide and are
compared modulo 16; where three of them compare in a circle, the ready engines are taken in turn. A record whose last beat carries no bytes, such as a descriptor-only record, leaves the
grant with its engine while that engine has another record ready. A beat is taken from the granted
engine when the host data port and the descriptor FIFO both have room, no RESTART or configuration
completion waits, and no task command is in progress. ``ob_ready`` therefore does not depend on the
contents of the beat. Each engine's stream enters the unit through a register stage with a skid
register (``pta_place_port``), so the ``ob_ready`` that an engine sees is a flip-flop and the grant
logic sees only registered beats.

A record with a packet passes beat by beat to the host data port. The unit keeps the descriptor
head of the first transfer of each record in one register, which is enough because the grant moves
only at record boundaries. The descriptor enters the descriptor FIFO with the last beat, joined from
that head and the tail of the last beat, with the length field set to the bytes taken, and leaves
the FIFO only after that last beat has been transferred on the host data channel. A head transfer
of count 0 passes nothing to the host. A record without a packet becomes a descriptor only, taken
from its data lanes. The FIFO holds three descriptors and is filled in this order of
priority: RESTART after each reset, completions of the configuration unit, the completion of a task
command, and engine records. The third entry is needed because a descriptor leaves the FIFO two cycles
after the last beat of its packet is taken at the earliest, and every take needs a free entry. With
two entries, a descriptor-only record that follows a packet end would stop the host stream for a
cycle.

``host_engine`` is the grant. ``next_engine`` is the engine other than the grant, among those with a
record ready or with lines still to read (``engine_busy``), whose line walk reads the earliest record
in arrival order, or the engine after the grant in turn while there is none. The read scheduler can
therefore feed the engine on the host stream and fill the one that follows it before that engine
has a beat ready.

Each host channel leaves through a port stage of an output register and a skid register. The stage
takes a word while its skid register is empty, so the ready seen inside the unit is a flip-flop.
In the port stages of the engine streams each bit of the output register is loaded through one
four-way multiplexer, which holds the bit, takes the pushed word or takes the skid word, with the
load enable on its upper select. The host channels keep a plain load enable, and their output and
skid registers have no reset. ``rst_n`` clears only the valid and skid flags of a host channel, so
its payload pins change only at rising edges of ``clk``.
``host_tready`` and ``host_desc_tready`` drive only register load enables. Each loads the output and
skid registers of its channel, and ``host_tready`` also counts the packets sent, which releases
their descriptors from the FIFO.

Task commands (kind 15) are applied here one at a time, in the order in which they arrive from their
engine, and no engine beat is taken while one is in progress. A TASK_WRITE writes bits 76:0 of the
task context through the ``pl`` port with the upper bits zero, a TASK_READ reads it, and both then
emit the COMPLETION. The cycle after the ``pl`` access of a command is granted, the unit raises the
bit of its source engine on ``task_applied`` for one cycle. The arbiter completes task context
accesses in grant order, so a lookup that the engine requests after the pulse sees the command's
result. In the base revision the placement unit writes the task context for TASK_WRITE only. The
final revision adds the protection-information checker (section Protection-information checker),
which keeps the partial CRC16 and the error flags of each task in its task context.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Module
     - Function
   * - ``pta_place``
     - Engine select, task commands, descriptor order and release
   * - ``pta_place_fifo``
     - Descriptor FIFO
   * - ``pta_place_port``
     - Port stage of one host channel

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``ob_valid``, ``ob_ready``, ``ob``
     - in, out, in
     - engines
     - Engine output records
   * - ``cf_valid``, ``cf_ready``, ``cf_desc``
     - in, out, in
     - configuration
     - Completions of global commands and rebinds
   * - ``pl_req``, ``pl_we``, ``pl_addr[8:0]``, ``pl_wdata[127:0]``
     - out
     - arbiter
     - Task context access
   * - ``pl_gnt``, ``pl_rvalid``, ``pl_rdata[127:0]``
     - in
     - arbiter
     - Grant and read data (the arbiter's ``tk_rdata``)
   * - ``host_engine``, ``next_engine``
     - out
     - dispatcher
     - One-hot grant, and the engine that it grants next
   * - ``engine_arrival``
     - in
     - dispatcher
     - Per engine, the arrival number of the record that its line walk reads
   * - ``engine_busy``
     - in
     - dispatcher
     - Per engine, a line walk or a waiting request in the read scheduler
   * - ``task_applied``
     - out
     - engines
     - One-hot pulse, registered, naming the engine whose task command was applied
   * - ``host_*``, ``host_desc_*``
     - 
     - ports
     - Host data stream and descriptor channel


Protection-information checker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final revision adds ``pta_place_pi`` to the placement unit, between the engine select and the
port stage of the host data channel. It applies the section Protection information of the interface
specification to PLACED records. Other records pass it unchanged, and so do PLACED records while its
copy of ``PI_CONTROL`` bit 0 is low, in which case it makes no context access and the unit keeps the
timing of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Module
     - Function
   * - ``pta_place_pi``
     - Block position, held task context, checks, strip, chunk split at block ends, host address
   * - ``pta_crc16``
     - CRC16 update over the bytes of a beat between two lane limits

For each PLACED record the checker works as follows.

#. The head of the record carries the task position p of its first byte and the task index. The
   checker looks one record ahead at the head that the placement unit will grant next, divides its p
   by 520 into the block b and the byte r in one cycle, and registers the result with the task
   index and p. A protected head is taken only when this registered result names its own task and
   position.
#. The checker holds two task contexts of 128 bits, each with its task index and a changed flag.
   The held context belongs to the record in progress. The spare context is read ahead for the task
   of the next head while the current record drains, so that the host stream keeps the rate of the
   design plan. A head whose task is in the spare context swaps the two, so the context that was
   held becomes the spare one. The contexts stay in two registers, and a swap only turns a pointer
   between them. A changed spare context is written back through the ``pl`` port once
   the end state of its last record has been stored in it, and a read into the spare context waits
   until it is clean. Records of the two tasks can therefore alternate with no context access.
#. For each beat it runs the CRC16 over the bytes at r = 0 to 513 of the block in progress, from
   zero for a block that starts inside the beat, compares the tag bytes, and sets the flags as the
   interface specification lists them.
#. It removes the bytes at r = 512 to 519 and packs the rest from lane 0 into host beats, with a
   carry register of up to 15 bytes. After byte 519 it closes the host packet, puts its descriptor
   into the descriptor FIFO, and opens the next packet with the bytes that follow in the same beat,
   so a block end costs no cycle of the engine stream. A chunk without data bytes pushes one host
   beat with ``host_tkeep`` zero and ``host_tlast`` high in the cycle that closes it. The engine
   beat of that cycle holds no data byte of the record, so the host data port is free for it, and
   the descriptor waits for this packet like that of any other PLACED chunk.
#. It forms the host address A + 512 b + min(r, 512) from the base address of the held context and
   puts it into the descriptor in place of the engine's address.

The division uses 520 = 8 x 65. The quotient b is (p / 8) x 258,112 / 2^24, rounded down, which
equals (p / 8) / 65 for every 20-bit p and is formed from three shifted terms of p / 8. The byte r
is 8 x ((p / 8) - 65 b) + (p mod 8), and the difference needs only its low seven bits because it is
below 65. Both were checked against an exact division for all 2^20 positions.

A record ends with a whole descriptor only when its last beat leaves no bytes in the carry
register. Otherwise the checker takes one more cycle of the host data port to send those bytes with
the descriptor, and the next record waits for that cycle.

The checker uses copies of ``PI_CONTROL`` and ``PI_APP_TAG``. A copy loads in the cycle in which the
COMPLETION of a write to its register enters the descriptor FIFO. Each completion in the
configuration unit's queue therefore carries both register values as they stand after its own write,
and the placement unit loads both copies from the completion at the head of that queue. Its
completion data at the port stay 0. The unit takes such a completion only between two records and
while the checker has no record, flush or descriptor in progress, so that every chunk is handled
with one value and its descriptor stands on the matching side of the completion.

Before any task command both contexts are written back if they changed, the spare one first, and
then dropped, so the command finds the memory up to date and neither copy restores fields that the
command wrote. The placement unit then keeps the fields of the command, and the context that the
command reads, in the first of the two context registers until the command completes.
TASK_PI_WRITE reads the context and writes it again with the new seed in bits 108:77 and zero in
bits 127:109. TASK_PI_READ reads it. Every write of the task memory comes from the
placement unit or the sweep, so the macros need no bit mask and their wrappers stay as they are.
The engines read only bits 76:0, which neither copy changes. A reset clears both contexts and the
register copies, and nothing is written back.

The patch in ``eco/pi/`` changes these units of the base revision.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Change
   * - ``pta_pkg``
     - Opcodes 0x22 and 0x23, flags 17 to 19, task position and task index in the head of a PLACED
       record
   * - ``pta_dispatch``
     - Opcodes 0x22 and 0x23 are queued to the thread of their connection like TASK_WRITE
   * - ``pta_framer``
     - Passes opcodes 0x22 and 0x23 as task commands and counts them with the other task commands.
       Adds the task position (20 bits) and the task index (9 bits) to the head of each record,
       which only the checker reads, and only for PLACED records. Its own host address stays as in
       the base revision.
   * - ``pta_config``
     - Holds ``PI_CONTROL[3:0]`` and ``PI_APP_TAG[15:0]``, marks the completion of a write to
       either, and queues both values with that completion for the placement unit
   * - ``pta_place``
     - Adds ``pta_place_pi``, the task commands 0x22 and 0x23, and the hold of a marked completion
       until a record boundary

The signals between ``pta_config`` and ``pta_place`` grow by ``pi_control[3:0]``,
``pi_app_tag[15:0]`` and ``cf_pi``, which is high with ``cf_valid`` for the completion of a write
to either register. The two values are read only with ``cf_pi`` and are those that the completion
carries. The context arbiter, the segment buffer and the macro wrappers are unchanged.


pta_ctxarb
----------

The context arbiter owns the two context memories, each a pair of single-port macros. A request is
held until its grant. The grant is combinational in the cycle of the request, from registered
arbiter state, and read data return with ``rvalid`` exactly three cycles after the grant: one cycle
into the macro input registers, one for the macro access, and one into the capture registers.
Accesses to one memory complete in grant order, so a read granted after a write sees the write.

The engine write port is 64 bits wide. The arbiter registers each engine's request, address and
``cc_wdata`` in every cycle in which ``cc_req`` is high, and ``cc_wdata`` alone, as the high half, in
every cycle in which it is low. A write therefore takes its high half from the cycle before the
request rose and its low half from the cycle before the grant, and costs no cycle. The engine keeps
the context slot in hand unchanged over that time. It selects the slot of a write-back in a cycle
without a request, and a rebind write follows the rebind command, which leaves the slot as it is.

Engines are served round robin on each memory. The placement unit comes before the engines on the
task memory, so a task command is applied as soon as the placement unit requests it. No grant is
given during the sweep after reset or while BIST is active. The sweep writes one task context and,
in its first 256 cycles, one connection context per cycle, and pauses while BIST is active.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``cc_req``, ``cc_we``, ``cc_addr``, ``cc_wdata``
     - in
     - engines
     - One request per engine
   * - ``cc_gnt``, ``cc_rvalid``, ``cc_rdata[127:0]``
     - out
     - engines
     - Grants, read valid per engine, shared read data
   * - ``tk_req``, ``tk_addr``
     - in
     - engines
     - Task context reads
   * - ``tk_gnt``, ``tk_rvalid``, ``tk_rdata[127:0]``
     - out
     - engines, placement
     - Grants, read valid, shared read data
   * - ``pl_req``, ``pl_we``, ``pl_addr``, ``pl_wdata``, ``pl_gnt``, ``pl_rvalid``
     - 
     - placement
     - Task context access of the placement unit
   * - ``bist``, ``bist_q[255:0]``
     - in, out
     - BIST port
     - BIST command and the captured outputs {T1, T0, C1, C0}
   * - ``sweep_busy``
     - out
     - ingress, dispatcher, engines
     - High from reset to the end of the sweep


pta_config
----------

The configuration unit decodes global commands, holds the registers and the two saturating
counters, and builds the completions of global commands and of rebinds. Rebind completions are
always accepted. The counters add all events of a cycle, from the dispatcher and from each engine.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_cmd[127:0]``
     - in, out, in
     - dispatcher
     - Global commands
   * - ``rb_valid``, ``rb_tag``, ``rb_conn``, ``rb_status``
     - in
     - dispatcher
     - Rebind results
   * - ``overlong_event``, ``unframe_event[ENGINES-1:0]``
     - in
     - dispatcher, engines
     - Counter events
   * - ``cf_valid``, ``cf_ready``, ``cf_desc``
     - out, in, out
     - placement
     - Completion descriptors


pta_bist
--------

The BIST port registers each ``bist_`` input at the port, decodes ``bist_sel`` into a one-hot
select (values 8 to 15 select nothing), and drives the command to the macro wrappers from a second
register stage. A read is returned from the capture registers of the selected macro and registered
onto ``bist_rdata``. ``bist_active``, the registered ``bist_en``, blocks the functional clients.

.. list-table::
   :header-rows: 1
   :widths: 32 8 16 44

   * - Signal
     - Dir
     - Peer
     - Meaning
   * - ``bist_en``, ``bist_sel``, ``bist_addr``, ``bist_wdata``, ``bist_we``, ``bist_re``,
       ``bist_rdata``
     - 
     - ports
     - BIST port
   * - ``bist``
     - out
     - segment buffer, arbiter
     - Command to the macros
   * - ``bist_active``
     - out
     - ingress, dispatcher, engines
     - BIST owns the macros
   * - ``segbuf_q[127:0]``, ``ctx_q[255:0]``
     - in
     - segment buffer, arbiter
     - Captured macro outputs


Infrastructure
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Function
   * - ``pta_reset_sync``
     - Two flip-flops with asynchronous reset at the west end, then one more flip-flop for each unit,
       whose output is that unit's reset. ``test_mode`` passes ``rst_n`` straight through to every unit.
   * - ``pta_clock_gate``
     - Wraps sg13g2_slgcp_1 (GATE from ``enable``, SCE from ``scan_en``).
   * - ``pta_mux4``
     - Wraps sg13g2_mux4_1 (S0 and S1 from ``select``), used by the table reads of the dispatcher, the
       head read of each engine's output queue and the output registers of the engine port stages in
       the placement unit
   * - ``pta_sram_2p512x32``
     - Segment buffer macro, write port A and read port B, BIST pins, A_DLY and B_DLY tied high
   * - ``pta_sram_1p256x64``
     - Connection context macro, one port, BIST pins, A_DLY tied high
   * - ``pta_sram_1p512x64``
     - Task context macro, as above with a 9-bit address
   * - ``pta_crc32c``
     - CRC32C update over a masked 128-bit beat, used by the engines
   * - ``pta_pkg``
     - Constants and record types

Register banks that load rarely are clocked through ``pta_clock_gate``. The enable of each gate is
the load condition of its bank, and its test enable is ``scan_en``, so every gate is open in shift.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Gated banks
   * - Ingress
     - Connection, sequence number and configuration flag of the open packet, the head register and
       each of the two spare registers
   * - Dispatcher
     - Each thread-map entry, the fill and the next page with its entry byte of each page-table row,
       each thread-queue entry, each record stage, the connection and sequence number of the open
       segment, the waiting chain entry and the rebind fields. In the read scheduler, the request,
       walk and end-page registers of each engine, and the line address and tag.
   * - Placement
     - Each descriptor FIFO entry, and the skid register of each port stage


Context layouts
---------------

Both contexts are 128 bits wide. Fields that are not live together share bits, and the layouts
are fixed for both revisions.

Connection context
~~~~~~~~~~~~~~~~~~

The connection context is the same in ``pta`` and ``pta_pi``. Protection-information state is kept
per task, because tasks can interleave on one connection, and the position in a protected block
follows from the buffer position kept here.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 31:0
     - Next expected sequence number
   * - 32
     - Unframed
   * - 33
     - Header digest enable
   * - 34
     - Data digest enable
   * - 36:35
     - Phase: 0 header, 1 data, 2 trailer
   * - 37
     - Held bytes present
   * - 61:38
     - Bytes left in the phase. Data phase: data bytes left. Trailer phase: pad and digest bytes
       left. Header phase: 0 at the start of a PDU.
   * - 93:62
     - Running CRC32C
   * - 127:94
     - Shared by phase (below)

.. list-table:: Shared bits 127:94
   :header-rows: 1
   :widths: 30 14 56

   * - Phase
     - Bits
     - Field
   * - Header or trailer
     - 106:94
     - Resume pointer {page[6:0], line[1:0], lane[3:0]} of the first held byte
   * - 
     - 113:107
     - Held bytes, at most 68
   * - 
     - 116:114
     - Held pages, at most 4
   * - 
     - 119:117
     - Held pages 0 to 2 that end a segment, one bit each. The last held page always ends one.
   * - 
     - 127:120
     - 0
   * - Data
     - 94
     - Placed
   * - 
     - 96:95
     - Pad bytes that follow the data
   * - Data, not placed
     - 120:97
     - Position in the data segment
   * - 
     - 127:121
     - 0
   * - Data, placed
     - 105:97
     - Task index
   * - 
     - 125:106
     - Buffer position (buffer offset plus position in the data segment)
   * - 
     - 127:126
     - 0

The fixed fields take 94 bits. The header and trailer phases use 26 of the 34 shared bits, and the
placed data phase 32, so no phase needs more than the 128 bits.

Task context
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - Bits
     - Field
     - ``pta``
     - ``pta_pi``
   * - 47:0
     - Host base address
     - yes
     - yes
   * - 67:48
     - Buffer length in bytes
     - yes
     - yes
   * - 75:68
     - Tag check, bits 16:9 of the initiator task tag
     - yes
     - yes
   * - 76
     - Valid
     - yes
     - yes
   * - 108:77
     - Reference-tag seed
     - 0
     - yes
   * - 124:109
     - Partial CRC16 of the protected block in progress
     - 0
     - yes
   * - 127:125
     - Protection-information error flags (guard, reference tag, application tag)
     - 0
     - yes

The base revision uses 77 bits and the final revision all 128. The application tag and the enables
of the final revision are global registers.

In ``pta_pi`` the seed is written by TASK_PI_WRITE, and bits 124:109 and 127:125 hold the state of
the block in progress as the interface specification defines it (section Protection information):
the partial CRC16, and the guard (bit 125), reference-tag (bit 126) and application-tag (bit 127)
flags. TASK_WRITE and the sweep after reset write all three fields as zero. The seed stays as it was
written, because the expected reference tag of block b is computed as the seed plus b. No block
counter is kept, because the task position of each chunk in bits 125:106 of the connection context
gives its block and byte.
