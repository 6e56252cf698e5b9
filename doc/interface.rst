Easterly-PTA interface specification
====================================

Easterly-PTA takes TCP payload segments and in-band configuration packets on one ingress stream,
walks the byte stream of each connection to find its iSCSI PDUs, and hands headers and data to the
host DMA engine. Data leave the block as packets on the host data stream, each with exactly one
descriptor on the descriptor channel. Results that carry no data (command completions, placed
Data-In headers, PDU ends, errors) are descriptors without a packet.

All ports are synchronous to the rising edge of ``clk``. The ingress stream, the host data stream and
the descriptor channel follow AXI4-Stream, so a beat is transferred in a cycle in which valid and
ready are both high. The parameter ``ENGINES`` (3, range 3 to 5) sets the number of framing engines.
Each engine runs two threads, so the block has ``THREADS`` = 2 x ``ENGINES`` threads.

The iSCSI terms (BHS, AHS, Data-In, initiator task tag, buffer offset) are those of RFC 7143,
section 11.2 and section 11.7.


Ports
-----

Data inputs and outputs are registered at the port, with no logic between the pin and its flip-flop.
``host_tready`` and ``host_desc_tready`` are the exception. Each drives only register load enables
of its channel (its output and skid registers, and for ``host_tready`` the count of packets sent),
because an AXI4-Stream sender must advance in the cycle of the transfer.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 8 62

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - Clock, ``core_clk`` at 8.695 ns in mode ``func`` and ``scan_clk`` at 20 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - west
     - Reset, active low, asserted asynchronously and released synchronously
   * - ``ing_tdata``
     - in
     - 128
     - north
     - Ingress data. Lane i is bits 8i+7 to 8i, and lane 0 is the first byte in stream order.
   * - ``ing_tkeep``
     - in
     - 16
     - north
     - Valid lanes of a segment beat, contiguous from lane 0
   * - ``ing_tuser``
     - in
     - 42
     - north
     - Packet fields, read on the start beat only (see Ingress packets)
   * - ``ing_tlast``
     - in
     - 1
     - north
     - Last beat of a packet
   * - ``ing_tvalid``
     - in
     - 1
     - north
     - Ingress beat valid
   * - ``ing_tready``
     - out
     - 1
     - north
     - Ingress ready (see Ingress backpressure)
   * - ``host_tdata``
     - out
     - 128
     - south
     - Host packet data, packed from lane 0
   * - ``host_tkeep``
     - out
     - 16
     - south
     - Valid lanes, contiguous from lane 0
   * - ``host_tlast``
     - out
     - 1
     - south
     - Last beat of a host packet
   * - ``host_tvalid``
     - out
     - 1
     - south
     - Host data valid
   * - ``host_tready``
     - in
     - 1
     - south
     - Host data ready
   * - ``host_desc_tdata``
     - out
     - 96
     - south
     - Descriptor (see Descriptors)
   * - ``host_desc_tvalid``
     - out
     - 1
     - south
     - Descriptor valid
   * - ``host_desc_tready``
     - in
     - 1
     - south
     - Descriptor ready
   * - ``scan_en``
     - in
     - 1
     - west
     - Scan enable, also the test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - west
     - Test mode, bypasses the reset synchronizer
   * - ``scan_in``
     - in
     - 16
     - west
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - west
     - Scan chain outputs
   * - ``bist_en``
     - in
     - 1
     - west
     - SRAM BIST enable
   * - ``bist_sel``
     - in
     - 4
     - west
     - Macro select (see BIST)
   * - ``bist_addr``
     - in
     - 9
     - west
     - Word address in the selected macro
   * - ``bist_wdata``
     - in
     - 64
     - west
     - Write data
   * - ``bist_we``
     - in
     - 1
     - west
     - Write strobe
   * - ``bist_re``
     - in
     - 1
     - west
     - Read strobe, ignored while ``bist_we`` is high
   * - ``bist_rdata``
     - out
     - 64
     - west
     - Read data

The scan chains are stitched after placement. Until then ``scan_in`` is unread and ``scan_out`` is
tied low in the RTL.


Ingress
-------

Ingress packets
~~~~~~~~~~~~~~~

A packet starts with a beat on which ``ing_tuser[41]`` (start of packet) is high and ends with the
beat on which ``ing_tlast`` is high. The other fields of ``ing_tuser`` are read on the start beat
only and apply to the whole packet.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``ing_tuser`` bits
     - Field
   * - 7:0
     - Connection (0 to 255)
   * - 39:8
     - TCP sequence number of the first payload byte
   * - 40
     - Configuration packet when high, segment when low
   * - 41
     - Start of packet

Beats that arrive outside a packet, after a ``ing_tlast`` and before the next start beat, are
accepted and discarded. A start beat inside an open packet closes that packet at its last accepted
beat and opens a new one. Only a reset of the sender cuts a packet this way. After a reset of the
block the ingress discards beats until it sees a start beat, so the tail of a packet cut by the
reset is not read as a header or as configuration.

Segments
~~~~~~~~

A segment packet carries 1 to 1,460 payload bytes of one connection. On a segment beat
``ing_tkeep`` is contiguous from lane 0, not zero, and all ones except on the last beat. The
segment length is the number of kept bytes.

A segment of more than 1,460 bytes is over-long. All of its bytes are discarded, the connection
becomes unframed (see Unframed connections), and ``OVERLONG_COUNT`` counts one. An ERROR descriptor
with code 1 and the sequence number of the segment is emitted at the segment's place of arrival in
the order of the connection, ahead of the held and parked bytes that the unframing releases. An
over-long segment is never parked, whatever its sequence number. An over-long segment of a
connection that is unframed already also gives the ERROR descriptor and counts in
``OVERLONG_COUNT``.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Each beat of a configuration packet is one 16-byte command, the command word ``ing_tdata[127:0]``.
``ing_tkeep`` and ``ing_tuser[7:0]`` are ignored on configuration packets. A packet can hold any
number of commands, and the commands are taken in beat order.

Ingress backpressure
~~~~~~~~~~~~~~~~~~~~

``ing_tready`` is low while the block is in reset, during the context sweep that follows a reset,
while ``bist_en`` is high, and while the segment buffer or a thread queue has no room for the next
beat. It is also low while a global command or a rebind waits for room in the completion queue
(behind a stalled descriptor channel), for two cycles while a rebind reads the thread map, for one
cycle while a rebind is decided, and for one cycle to close a packet cut by a new start. A rebind
that arrives while the record of an earlier beat still waits in the dispatcher's first record stage
waits until that record has moved on. A beat that has been accepted is not lost, except by a reset.


Configuration commands
----------------------

Command word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 7:0
     - Opcode
   * - 15:8
     - Tag, returned in the completion
   * - 23:16
     - Connection, for connection and task commands
   * - 127:24
     - Opcode fields (below). Bits that an opcode does not use are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 16 40 36

   * - Opcode
     - Name
     - Fields
     - Completion data
   * - 0x01
     - REG_WRITE
     - [31:24] register, [63:32] value
     - 0
   * - 0x02
     - REG_READ
     - [31:24] register
     - [31:0] register value
   * - 0x10
     - CONN_INIT
     - [63:32] next expected sequence number, [64] header digest enable, [65] data digest enable
     - 0
   * - 0x11
     - CONN_READ
     - none
     - [31:0] next expected sequence number, [32] unframed, [33] header digest enable,
       [34] data digest enable, [35] header bytes held, [38:36] parked segments of the connection
   * - 0x12
     - CONN_REBIND
     - [27:24] new thread
     - 0
   * - 0x20
     - TASK_WRITE
     - [32:24] task index, [33] valid, [47:40] tag check, [95:48] host base address,
       [115:96] buffer length in bytes
     - 0
   * - 0x21
     - TASK_READ
     - [32:24] task index
     - [47:0] host base address, [55:48] tag check, [56] valid
   * - 0x22, 0x23
     - TASK_PI_WRITE, TASK_PI_READ
     - Final revision only (section Protection information). Unknown opcodes in the base revision.
     - 
   * - other
     - 
     - 
     - 0, with status 1

Completion data bits that the table does not name are zero.

Handling and completions
~~~~~~~~~~~~~~~~~~~~~~~~

REG_WRITE, REG_READ and unknown opcodes are global commands. The configuration unit applies them as
it takes them from the stream. Connection and task commands are queued to the thread that owns the
connection named in bits 23:16, in the same queue as the segments of that connection, so they take
effect between the segments that surround them in the ingress stream. The thread applies CONN_INIT
and CONN_READ. It passes TASK_WRITE and TASK_READ, and in the final revision TASK_PI_WRITE and
TASK_PI_READ, in order to the placement unit, which applies them. CONN_REBIND is handled by the
dispatcher (see Rebind).

Each command gets one COMPLETION descriptor. Its bits 11:4 hold bits 23:16 of the command
word, bits 19:12 the tag, bits 31:20 the status and bits 95:32 the completion data (data bit i is
descriptor bit 32 + i).

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - Unknown opcode
   * - 2
     - Refused. A rebind found parked, held or queued data of the connection, or named a thread
       number of ``THREADS`` or more.
   * - 3
     - Busy. Another rebind is pending.
   * - 4
     - Bad register. REG_WRITE to a read-only or unknown register, or REG_READ of an unknown
       register. The completion data are 0.


Registers
---------

The global registers are 32 bits wide and are reached with REG_WRITE and REG_READ.

.. list-table::
   :header-rows: 1
   :widths: 10 22 16 16 36

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``ID``
     - read only
     - 0x50544101
     - Block identifier
   * - 0x01
     - ``ENGINES``
     - read only
     - ``ENGINES``
     - Number of framing engines
   * - 0x02
     - ``SCRATCH``
     - read, write
     - 0
     - No function
   * - 0x03
     - ``OVERLONG_COUNT``
     - read only
     - 0
     - Over-long segments, saturating at 0xFFFFFFFF
   * - 0x04
     - ``UNFRAMED_COUNT``
     - read only
     - 0
     - Changes of a connection from framed to unframed made by the block, saturating
   * - 0x10
     - ``PI_CONTROL``
     - see text
     - 0
     - Protection-information enables of the final revision (section Protection information)
   * - 0x11
     - ``PI_APP_TAG``
     - see text
     - 0
     - Application tag of the final revision (section Protection information)

``UNFRAMED_COUNT`` counts each change of a connection from framed to unframed that the block makes
itself, for one of five causes: park or hold overflow, a held unit that would need a fifth page, a
framing error, a header digest error and an over-long segment. An event on a connection that is unframed already is not
counted, and neither is the context sweep after reset. Events in one cycle from several engines are all counted. A REG_READ returns the value that
includes all events counted before the cycle in which the command is applied, and an event in that
same cycle may or may not be included. In the base revision the two protection-information
registers read as zero, and a write to them completes with status 0 and changes nothing.


Host side
---------

Descriptors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - Kind
   * - 11:4
     - Connection (0 for RESTART)
   * - 19:12
     - Status flags, or the command tag in a COMPLETION
   * - 31:20
     - Packet length in bytes for kinds with a packet. The status code of a COMPLETION, the error
       code of an ERROR, and 0 otherwise.
   * - 95:32
     - Info, by kind

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Kind
     - Name
     - Packet
     - Info
   * - 0
     - RESTART
     - none
     - All zero. RESTART is the first descriptor after each reset.
   * - 1
     - HEADER
     - BHS and AHS, 48 to 64 bytes
     - [95:64] initiator task tag (BHS bytes 16 to 19, big-endian), [63:32] sequence number of the
       first BHS byte
   * - 2
     - DATAIN
     - none
     - A placed Data-In header. [95:64] initiator task tag, [63:32] buffer offset (BHS bytes 40 to
       43, big-endian).
   * - 3
     - PLACED
     - data chunk
     - [79:32] host address of the first byte, [88:80] task index, [95:89] 0. In the final revision
       a PLACED descriptor can have length 0 (section Protection information).
   * - 4
     - DATA
     - data chunk
     - [63:32] offset of the first byte within the PDU's data segment, [95:64] sequence number of
       that byte
   * - 5
     - RAW
     - raw bytes
     - [63:32] sequence number of the first byte, [95:64] 0
   * - 6
     - COMPLETION
     - none
     - Completion data
   * - 7
     - ERROR
     - none
     - Code 1 (over-long segment). [63:32] sequence number of the segment, [95:64] 0.
   * - 8
     - END
     - none
     - All zero. Ends a PDU whose last data chunk was sent in an earlier segment.

Kinds 9 to 15 do not appear on the port.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Flag bit
     - Name
     - Set on
   * - 12
     - Header digest error
     - HEADER or DATAIN whose header digest failed
   * - 13
     - Data digest error
     - The descriptor that ends a PDU whose data digest failed
   * - 14
     - Task error
     - HEADER of a Data-In that was not placed
   * - 15
     - End of PDU
     - The descriptor that ends a PDU (see End of PDU)
   * - 16
     - Final
     - HEADER and DATAIN, a copy of the F bit (BHS byte 1, bit 7)
   * - 17
     - Guard error
     - PLACED in the final revision (section Protection information). Zero in the base revision.
   * - 18
     - Reference-tag error
     - As flag 17
   * - 19
     - Application-tag error
     - As flag 17

Flags that the table does not set for a kind are zero.

Host packets
~~~~~~~~~~~~

A host packet is one header record (HEADER), one data chunk (PLACED or DATA) or one run of raw bytes
(RAW). Its bytes are packed from lane 0, ``host_tkeep`` is all ones except on the last beat, and
``host_tlast`` marks the last beat. The length field of its descriptor equals its number of bytes,
which is at most 1,460.

A packet without bytes is a single beat with ``host_tkeep`` zero and ``host_tlast`` high, and its
``host_tdata`` is undefined. Only the final revision sends one, for a PLACED chunk that holds
protection bytes only. Every other packet holds at least one byte, so ``host_tkeep`` is never zero
on any other beat.

Each packet has exactly one descriptor, and the descriptors of packets appear in the same order as
the packets. The descriptor of a packet is not offered before the cycle in which its last beat is
offered. Descriptors without a packet are interleaved freely with them, within the order rules
below. The two channels stall independently.

Order
~~~~~

The block emits the results of one connection in the order in which the thread of the connection
processes its records. Segments are processed in byte-stream order, a parked segment when the gap
before it fills, and a command at its place in the ingress stream. The order between different
connections is free. The section Requests that meet gives the outcome for the pairs of requests
that can reach one connection, task or resource together.


Framing
-------

PDU layout
~~~~~~~~~~

A framed connection carries a sequence of PDUs. Each PDU is laid out as follows:

#. the BHS, 48 bytes,
#. the AHS, TotalAHSLength (BHS byte 4) x 4 bytes, at most 16 bytes,
#. the header digest, 4 bytes, when header digests are enabled for the connection,
#. the data segment, DataSegmentLength bytes (BHS bytes 5 to 7, big-endian),
#. pad bytes up to a multiple of 4,
#. the data digest, 4 bytes, when data digests are enabled for the connection and DataSegmentLength is
   not zero.

The header is the BHS and the AHS. The trailer is the pad and the data digest.

Digests
~~~~~~~

Both digests are CRC32C (RFC 7143, section 13.1) with the reflected polynomial 0x82F63B78, initial
value 0xFFFFFFFF and final XOR 0xFFFFFFFF. The header digest covers the BHS and the AHS. The data
digest covers the data segment and its pad. The digest is carried least significant byte first.

Headers
~~~~~~~

Each PDU header is delivered whole as one HEADER packet of 48 to 64 bytes, without the header
digest. A placed Data-In is the only exception. A PDU whose DataSegmentLength is zero is ended by
its HEADER or DATAIN descriptor, which then carries flag 15.

A header digest that fails sets flag 12 on the PDU's HEADER or DATAIN descriptor. The kind is chosen
as if the digest had passed. The connection becomes unframed from the byte after the header digest,
so the rest of the segment goes to the host as one RAW packet, followed by the parked segments of
the connection. A PDU whose DataSegmentLength is zero still gets flag 15 when its header digest
fails.

A TotalAHSLength above 4 is a framing error. The connection becomes unframed from the first byte of
that BHS, and no HEADER is emitted for it. The error is acted on once BHS byte 4 has been walked.
Before that the bytes are held at a segment edge like those of any header.

Data-In placement
~~~~~~~~~~~~~~~~~

A PDU is a Data-In when BHS byte 0 AND 0x3F equals 0x25. Its task index is bits 8:0 of the
initiator task tag. The Data-In is placed when all three conditions hold:

* the task context is valid,
* its tag check equals bits 16:9 of the initiator task tag,
* the buffer offset plus DataSegmentLength, computed without overflow, does not exceed the task's
  buffer length.

A placed Data-In gives a DATAIN descriptor and no header packet, and its header bytes, AHS
included, are consumed. Its data chunks are PLACED. The host address of a data byte is the task's
base address plus the buffer offset plus the position of the byte in the data segment, modulo 2^48.

A Data-In that is not placed gives a HEADER packet with flag 14, and its data chunks are DATA. The
placement decision is made once, when the BHS is parsed, and holds for the whole PDU.

Data chunks
~~~~~~~~~~~

The data bytes of one PDU that are walked in one segment form one chunk. Pad and digest bytes are
not part of a chunk. A chunk therefore ends at the end of a segment or at the end of the data
segment, and a segment that carries several PDUs gives several chunks. A PDU whose DataSegmentLength
is zero has no chunk. A PLACED chunk is addressed from the task's base address as it stands when
the chunk is walked. In the final revision with protection on, a PLACED chunk also ends at the end
of each protected block.

End of PDU
~~~~~~~~~~

Flag 15 marks the descriptor that ends a PDU. It is the last data chunk when the whole trailer lies
in the same segment, and the HEADER or DATAIN descriptor when DataSegmentLength is zero. Otherwise
an END descriptor is emitted when the trailer completes in a later segment. Flag 13 is set on the
same descriptor when the data digest failed. A data digest error leaves the connection framed.

Held headers
~~~~~~~~~~~~

A segment that ends inside a header or a header digest leaves those bytes in the segment buffer. The
connection context records where they start and how many there are, and the next walked segment of
the connection starts with them. A header is therefore always parsed, checked and delivered whole,
whatever the segment edges.

A segment that ends inside a trailer holds nothing. The context keeps the running data digest and
the number of trailer bytes left, the walked bytes are freed with their segment, and the next walked
segment of the connection checks the rest of the trailer. Such a trailer does not count against the
cap, and CONN_READ does not report it as held. When the connection becomes unframed before the
trailer completes, the trailer bytes already walked are not delivered, and no END descriptor is
emitted for that PDU.

A held unit is at most 68 bytes (BHS, largest AHS and header digest). Each segment starts on a page
of its own, and the held pages of consecutive segments are chained. The held bytes of one segment
occupy the pages from the page of their first byte to the last page of the segment, counted from the
start of the segment. A held unit is limited to four pages in total. A hold that would need a fifth
page or more makes the connection unframed, and the bytes of that hold go out as the last RAW packet
of the held unit (section Unframed connections). Held pages count against the cap of the section
Capacity from the time given there.

The held bytes of the segment in which the header starts, and those of a partly old segment behind
its skipped bytes, can start at the last byte of a page, so such a segment takes two pages with two
held bytes. Any other segment holds from its first byte and needs 65 bytes for a second page. Because
a held unit has at most 68 bytes, two segments never need more than four pages, but three can. Held
pieces of 2, 2 and 42 bytes, from a segment of 65 bytes in which the header starts at byte 63, a
partly old segment of 65 bytes that skips 63 and a segment of 42 bytes, need five pages. With a
second partly old segment of that kind in place of the third, they need six. Without partly old
segments a fifth page needs four segments.


Out-of-order segments and overlaps
----------------------------------

Let E be the next expected sequence number of a framed connection. For a segment with sequence
number S and length L, d = S - E is computed modulo 2^32 and read as a signed 32-bit number.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Action
   * - d > 0
     - The segment is parked in the lowest free entry of its thread's park table, which has four
       entries.
   * - d <= 0 and d + L <= 0
     - The segment is wholly old and is freed without a descriptor.
   * - d <= 0 and d + L > 0
     - The first -d bytes are skipped and the rest is walked. E becomes S + L.

After each walk the thread looks through its park table, in table order, for an entry of the same
connection with d <= 0 against the new E, and walks it or frees it by the same rules. This repeats
until no entry qualifies. Arriving and parked segments are treated alike, so a retransmission that
overlaps data already walked does not deliver a byte twice.


Capacity and the unframed fallback
----------------------------------

The segment buffer holds 128 pages of 64 bytes. Held and parked pages together are capped at 96
pages, which keeps 32 pages, more than the 23 pages of a 1,460-byte segment, for data that can be
walked. A host stall that fills the buffer with walkable data therefore only holds
``ing_tready`` low and does not trigger the fallback.

A park is counted against the cap when its thread processes the segment. A hold is counted when
the engine of its thread stops walking the connection. The engine stops when it turns to a segment
or command of another connection, of either of its threads, or to a record of the same connection
that does not continue the walk. It also stops when it has walked the segment that leaves the hold
and neither of its threads has a record waiting. A segment of the same connection that the thread
takes before the walk has stopped continues that walk, and bytes held at that edge are counted only
if they are still held when the walk stops. Whether a segment comes in time for that depends on
timing, so whether such bytes are counted is free. A thread counts a hold before it processes any
later record of its own that parks or that delivers, discards or walks held or parked bytes, so
each hold is counted before the later parks of its thread. Two holds of one thread that wait
together belong to different connections and are counted in either order. Pages leave the count
when the thread takes up their bytes to walk, deliver or discard them.

Held bytes outside the count therefore belong to a walk that has not yet finished its segment or
to an engine that still has a record to take. A segment's record is queued only after its last
beat, so while the ingress waits for a page the engines finish their walks and records without it
and count every hold, and a hold that does not fit makes a connection unframed as below. The held
and parked pages then fit in 96 pages, and the segment being received gets its pages once the host
has taken the walkable data.

A park that would exceed the cap or find the park table full, or a hold that would exceed the cap,
makes one connection unframed. The victim is the connection with the most parked pages among the
thread's table entries and the segment being parked or held. A tie goes first to the connection of
that segment and then to the lowest table index. The victim's held bytes are delivered as RAW first,
then its parked segments in table order, and then the new segment when it belongs to the victim.
When the victim was another connection and there is still no room, the new segment's connection
becomes unframed as well. No accepted byte is dropped.

Parks and holds of different threads are counted one at a time, each against the count that
includes every park and hold counted before it. When two of them meet at the cap, the one counted
first keeps its pages if they fit, and the other is refused and makes a connection of its own
thread unframed by the rule above, with the victim chosen among its own thread's table entries.
Which one is counted first is free. A park or hold may also be refused while pages of another
thread are leaving the count.

Unframed connections
~~~~~~~~~~~~~~~~~~~~

A connection becomes unframed through the fallback above, a framing error, a header digest error,
an over-long segment or the context sweep after reset. When the block makes a connection unframed,
its held bytes are delivered as RAW first, one packet for the bytes held from each segment, and
then its parked segments in table order, before anything that follows.

An unframed connection never parks. Each later segment of at most 1,460 bytes is delivered as one
RAW packet, in arrival order, with its own sequence number, old or not. Only CONN_INIT makes the
connection framed again.


Connection commands
-------------------

CONN_INIT discards the parked segments and held bytes of its connection, whose pages are freed
without a descriptor, and writes the connection context as framed, at the start of a header, with
the given next expected sequence number and digest enables. A PDU in progress is abandoned without
an END descriptor.

CONN_READ returns the connection context as it stands after all earlier records of the connection
in its thread have been processed. Bits 38:36 count the entries of the connection in the park
table of its thread. For a connection that is unframed, bits 31:0 are undefined, and bits 33 and 34
keep the values of the last CONN_INIT (zero when there has been none since reset).

Rebind
~~~~~~

The thread map assigns each connection to one thread. After reset connection c belongs to thread
c mod ``THREADS``, and thread t belongs to engine t / 2. CONN_REBIND moves a connection to another
thread as follows.

#. If a rebind is pending for any connection, the command completes at once with status 3.
#. If the new thread number is ``THREADS`` or more, it completes at once with status 2.
#. If the new thread is the current one, it completes at once with status 0 and nothing changes.
#. Otherwise a marker is queued to the old thread, and the rebind is pending. Any segment or command
   of the connection that enters the old thread's queue behind the marker marks the rebind as
   refused.
#. When the old thread reaches the marker, it writes the connection context back and reports
   whether the connection has parked or held data.
#. In one cycle the dispatcher then either refuses the rebind (status 2), when it was marked or the
   connection has parked or held data, or switches the thread map (status 0).

A refused rebind leaves the map unchanged, and the segments and commands that refused it are handled
by the old thread as usual. After a switch all new records of the connection go to the new thread,
and the old thread holds nothing of it.


Task commands
-------------

TASK_WRITE sets the task context of one of 512 tasks: the host base address, the buffer length, the
tag check and the valid bit. Writing valid as 0 invalidates the task. TASK_READ returns the fields
of the completion table. The buffer length is not returned. Both commands travel through the queue
of the thread that owns the connection in bits 23:16 and are applied by the placement unit in that
thread's order.

A TASK_WRITE takes effect in the walk order of its connection. A Data-In BHS that the thread parses
after the command sees the new task context, and one parsed before it sees the old. A segment that
was parked before the command and is walked after it sees the new context. The task contexts are
shared by all connections, so the driver sends a task's commands on the connection that carries the
task.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two commands for one connection
     - Applied in stream order. Their completions come in command order, except that the
       completion of a rebind is not ordered against the completions of other commands.
   * - A command and segments of its connection
     - The command applies between the segments that precede and follow it in the stream. A parked
       segment is processed when the gap before it fills, after all commands that arrived before
       the gap filled.
   * - Commands or segments of different connections
     - Order free, both in effect and in the order of their descriptors.
   * - Two global commands
     - Applied and completed in stream order.
   * - A global command and connection commands
     - Order free. A register command can complete before an earlier connection command.
   * - TASK_WRITE and buffered Data-In of the same task and connection
     - Walk order decides (see Task commands). A placed PDU keeps its placement decision, and its
       later chunks use the base address as it stands when each chunk is walked.
   * - TASK_WRITE and Data-In of the same task on another connection
     - Order free.
   * - Two TASK_WRITE for one task from different connections
     - Order free. The one applied last stays.
   * - TASK_WRITE then TASK_READ for one task on one connection
     - The read returns the written value.
   * - CONN_REBIND with segments or commands of the connection queued behind its marker
     - Refused, status 2. The map is unchanged.
   * - CONN_REBIND of a connection with parked or held data
     - Refused, status 2. It does not wait for the data.
   * - CONN_REBIND while another rebind is pending
     - Busy, status 3, at once.
   * - CONN_INIT and parked or held data of its connection
     - The data are discarded without a descriptor.
   * - A hold and later records of its thread
     - The hold is counted before any later park of the thread and before later records of the
       thread deliver, discard or walk held or parked bytes (see Capacity).
   * - Parks or holds of different threads that together pass the cap
     - Order free. The one counted first keeps its pages if they fit, and the other makes a
       connection of its own thread unframed (see Capacity).
   * - A park or hold and pages that leave the count on another thread
     - Order free. The park or hold may be counted before the pages leave.
   * - Descriptors and packets of different connections, or completions from different units
     - Order free.
   * - Events that change a counter and a REG_READ of it in one cycle
     - The event may or may not be included.
   * - BIST and functional traffic
     - See BIST. Functional results while ``bist_en`` is high are undefined, and a reset must
       follow before traffic.
   * - Reset and traffic
     - See Reset. Everything held in the block is lost.


Reset
-----

The block has one clock domain, and ``rst_n`` resets all of it. Asserting ``rst_n`` clears the
state of the block without waiting for ``clk``, at any point of the clock period. While ``rst_n``
is low, ``ing_tready``, ``host_tvalid`` and ``host_desc_tvalid`` are low and ``bist_rdata`` is
zero, so no port accepts or offers a transfer. The payload outputs of the host channels
(``host_tdata``, ``host_tkeep``, ``host_tlast`` and ``host_desc_tdata``) are not reset. They change
only at rising edges of ``clk`` and are undefined while their valid is low, so a word that is taken
with valid high as the reset is asserted is the whole word on offer. The release passes through a
two-stage synchronizer, which ``test_mode`` bypasses.

After the release the context arbiter sweeps both context memories, one entry per cycle for 512
cycles. It writes every connection context as zero with the unframed bit set, so unframed with
nothing held, and every task context as zero, so invalid. ``ing_tready`` stays low until the sweep
ends. It rises no later than 520 cycles after the first rising edge of ``clk`` that samples
``rst_n`` high. A start beat offered in the first cycle in which ``ing_tready`` is high is accepted.
The sweep pauses while ``bist_en`` is high.

After a reset the thread map is back at its reset value, the registers hold their reset values, all
pages are free, the park tables and queues are empty and no rebind is pending. The first descriptor
is RESTART, and it can be offered before the sweep ends. Until a connection receives CONN_INIT its
segments are delivered as RAW, and until a task receives TASK_WRITE no Data-In is placed for it.

A reset in mid-traffic loses all buffered segments, parked and held bytes, queued commands and
packets in progress. A host packet cut by the reset ends without ``host_tlast``, and the RESTART
descriptor tells the DMA engine to close it. The rest of a cut ingress packet is discarded until the
next start beat.


BIST
----

The BIST port reaches the BIST pins of all eight macros. ``bist_sel`` chooses the macro.

.. list-table::
   :header-rows: 1
   :widths: 12 18 22 48

   * - ``bist_sel``
     - Macro
     - Words
     - Contents
   * - 0 to 3
     - B0 to B3
     - 512 x 32, ``bist_wdata[31:0]``
     - Bits 32k+31 to 32k of the segment buffer lines for ``bist_sel`` = k. The address is the
       line number, page x 4 + line.
   * - 4
     - C0
     - 256 x 64, ``bist_addr[7:0]``
     - Connection context bits 63:0
   * - 5
     - C1
     - 256 x 64, ``bist_addr[7:0]``
     - Connection context bits 127:64
   * - 6
     - T0
     - 512 x 64
     - Task context bits 63:0
   * - 7
     - T1
     - 512 x 64
     - Task context bits 127:64
   * - 8 to 15
     - none
     - 
     - Writes do nothing and reads return zero

Each ``bist_`` input is registered at the port in the first cycle. A second register stage drives
the BIST pins of the selected macro, the macro output is captured at its pins, and ``bist_rdata`` is
registered. A read whose ``bist_re`` is sampled at rising edge n puts its word on ``bist_rdata``
at edge n + 4, and the word stays until the word of the next read replaces it. Reads of the 32-bit
macros return zero in bits 63:32. A read sampled after a write to the same address returns the
written word. ``bist_rdata`` is zero in reset and from the first rising edge after ``bist_en`` is
sampled low. It then stays zero until the word of a read arrives, so the last word does not return
when ``bist_en`` rises again.

While ``bist_en`` is high, ``ing_tready`` is low from the second rising edge after ``bist_en`` is
sampled high, and no functional unit starts a memory access. BIST is meant for a block without
traffic. Functional traffic that is in flight when ``bist_en`` rises stalls, and what it then
delivers is undefined, apart from keeping the AXI4-Stream rules on the host channels. The memories
hold test patterns after BIST, so a reset must separate BIST from traffic, and the sweep that
follows the reset clears the contexts.


Latencies
---------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - From and to
     - Cycles
   * - ``rst_n`` sampled high to ``ing_tready`` high
     - at most 520 (two synchronizer stages and the 512-cycle sweep)
   * - ``bist_re`` sampled to ``bist_rdata``
     - 4
   * - ``bist_en`` sampled high to ``ing_tready`` low
     - 2
   * - Last host beat of the data chunk of segment k to the first host beat of the chunk of
       segment k + 1 of the same connection, when segment k + 1 was accepted before chunk k ended
       and nothing else contends
     - at most 6
   * - Final revision with protection on, when segments k and k + 1 of a connection carry data of
       the same task: last host beat of segment k to the first host beat of segment k + 1, under
       the conditions of the row above
     - at most 6

Other latencies from ingress to host are not fixed. The sustained rates are given in the design
plan, section Throughput.


Protection information (final revision)
---------------------------------------

The final revision ``pta_pi`` keeps every port, pin and format of the base revision and adds T10
protection-information checking to placed Data-In. This section applies to ``pta_pi`` only. While
``PI_CONTROL`` bit 0 is low, ``pta_pi`` behaves exactly as the base revision, apart from the
registers and commands that this section adds.

While bit 0 is high, the data segment of every placed Data-In is taken as a run of 520-byte protected
blocks. Each block is checked, its 8-byte protection field is removed, and only its 512 data bytes
are placed in host memory. The data of a Data-In that is not placed (DATA chunks), raw data and all
other PDUs are delivered as in the base revision, protection fields included, and are not checked.

Protected blocks
~~~~~~~~~~~~~~~~

The buffer offset of a Data-In counts protected bytes, as they travel on the wire. A data byte at
position j of the data segment of a Data-In with buffer offset O has the task position p = O + j.
It belongs to block b = p / 520 (rounded down) of the task and lies at byte r = p mod 520 of that
block. Blocks are therefore counted from buffer offset 0 of the task, whatever the PDU edges.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Block bytes
     - Field
     - Check
   * - 0 to 511
     - Data
     - Placed in host memory
   * - 512, 513
     - Guard
     - CRC16 of bytes 0 to 511
   * - 514, 515
     - Application tag
     - Equal to ``PI_APP_TAG[15:0]``
   * - 516 to 519
     - Reference tag
     - Equal to (seed + b) mod 2^32, where seed is the task's reference-tag seed

Each field is big-endian, so byte 512 holds bits 15:8 of the guard and byte 516 bits 31:24 of the
reference tag. The guard is the CRC16 of T10 DIF, with the polynomial 0x8BB7, an initial value of 0,
no reflection of input or output, and no final XOR. The table gives check values.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Message
     - CRC16
   * - The nine ASCII bytes ``123456789``
     - 0xD0DB
   * - 512 bytes of 0x00
     - 0x0000
   * - 512 bytes of 0xFF
     - 0xE6A1
   * - 512 bytes, byte k holding k mod 256
     - 0x4F10

The escape values of T10 are not supported. An application tag of 0xFFFF and a reference tag of
0xFFFFFFFF are compared like any other value, so a block that carries them is reported unless its
checks are disabled in ``PI_CONTROL``.

Host addresses and the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protection field takes no room in host memory. A data byte at block b and byte r (r < 512) of a
task with base address A is placed at host address A + 512 b + r, modulo 2^48. The host addresses of
a task's data therefore advance by 512 bytes a block, and the buffer length of the task counts wire
bytes, so a task of n blocks needs a buffer length of at least 520 n and fills 512 n bytes of host
memory.

A placed chunk, as defined in section Data chunks, also ends with byte 519 of each block. A chunk
therefore holds at most one block end, and only as its last byte. Each chunk gives one PLACED
descriptor and one packet. The packet holds the data bytes of the chunk (those with r < 512), and
the host address is that of its first data byte.

A chunk without data bytes holds only bytes of a protection field. It starts at r = 512 or later,
so it can only be the first chunk of a PDU's data in a segment. Its PLACED descriptor has length 0, and
its packet is the single beat without bytes of section Host packets, so a DMA engine that pairs
every PLACED descriptor with one packet stays in step. Its host address is the one that its next
data byte would have, A + 512 (b + 1). Each such chunk costs one host beat. Flags 13 and 15 are set
on the descriptor that ends the PDU, as in the base revision, whether or not its packet holds bytes.

Error reports
~~~~~~~~~~~~~

A block is reported on the PLACED descriptor of the chunk that ends with its byte 519. Each flag is
set only when its check fails and its enable in ``PI_CONTROL`` is set for that descriptor (see
Registers and commands).

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Flag bit
     - Name
     - Set when
   * - 17
     - Guard error
     - The CRC16 of bytes 0 to 511 differs from the guard
   * - 18
     - Reference-tag error
     - Any byte of the reference tag differs from the expected one
   * - 19
     - Application-tag error
     - Any byte of the application tag differs from the expected one

The task of a report is bits 88:80 of the descriptor. Its block is b = (H + L - A) / 512 - 1, where H
is the host address, L the length and A the task's base address, because the chunk ends where the
block ends in host memory. Its PDU is the Data-In that carries byte 519, which is the last DATAIN of
the connection before the report. A block that spans PDUs is reported with the PDU that completes
it. Flags 17 to 19 appear only on PLACED descriptors of ``pta_pi``, and a clean block gives none. A
block whose byte 519 never arrives, because its task stops short or its bytes are cut by a reset, is
not reported.

Blocks across chunks
~~~~~~~~~~~~~~~~~~~~

A block can span segments, buffer pages and PDUs, and the PDUs of other tasks of the same connection
can come between its parts. The state of the block in progress is therefore kept in the task's
context, which holds the partial CRC16 and three error flags besides the seed. It changes with each
byte of a placed chunk as follows, by the byte's position r in its block.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Byte
     - Effect on the task's state
   * - r = 0
     - When the byte is the first of its chunk, the partial CRC16 and the flags are cleared first.
       An unfinished block from earlier is dropped without a report.
   * - 0 to 513
     - The byte enters the partial CRC16. After byte 513 it holds the CRC16 of data and guard
       together, which is zero exactly when the guard matches. The guard flag is set after byte
       513 when it is not zero.
   * - 514, 515
     - The application-tag flag is set when the byte differs from its byte of ``PI_APP_TAG``.
   * - 516 to 519
     - The reference-tag flag is set when the byte differs from its byte of (seed + b) mod 2^32.
   * - 519
     - The flags are reported as enabled, and the partial CRC16 and the flags are cleared.

The partial CRC16 keeps its value over bytes 514 to 519. The state is read only by the bytes of
later chunks of the same task, so the PDUs of a task must carry consecutive buffer offsets in
order. A PDU that starts where the previous one of its task ended continues the block. A PDU that
starts at the first byte of a block begins afresh. Any other PDU continues from the state as it
stands, and the block it completes is checked with bytes from two places, which normally fails its
guard. A task's Data-In must travel on one connection, because chunks of different connections are
not ordered against each other.

Registers and commands
~~~~~~~~~~~~~~~~~~~~~~

``PI_CONTROL`` (0x10) and ``PI_APP_TAG`` (0x11) are read and written with REG_WRITE and REG_READ.
Both reset to 0. Bits that the table does not name read as 0 and ignore writes. A REG_READ returns
the value of the last earlier REG_WRITE in stream order, or 0 since reset.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Register
     - Bits
     - Function
   * - ``PI_CONTROL``
     - 0
     - Enable. Placed data are protected blocks, checked and stripped. When low, placed data are
       handled as in the base revision and the state of the tasks is neither read nor changed.
   * - 
     - 1
     - Report guard errors (flag 17)
   * - 
     - 2
     - Report reference-tag errors (flag 18)
   * - 
     - 3
     - Report application-tag errors (flag 19)
   * - ``PI_APP_TAG``
     - 15:0
     - Expected application tag of every block

With bit 0 high and bits 3:1 low, blocks are stripped and placed without a report. The disabled
checks still run and keep their flags in the task's state, but those flags are never reported.

Register writes are global commands, so their order against the traffic of a connection is free.
The placement unit takes a write of ``PI_CONTROL`` or ``PI_APP_TAG`` between two chunks, at the
point where the COMPLETION of the write enters the descriptor order. Every chunk whose descriptor
precedes that COMPLETION on the descriptor channel was handled wholly with the old value, and every
chunk whose descriptor follows it wholly with the new value. A byte of an application tag is
compared with the value in force for the chunk that carries it, and a block's flags are masked with
the enables in force for the chunk that reports it. Bit 0 should be changed only while no placed
PDU is in progress. The same rule then decides which chunks are protected.

The reference-tag seed of a task is written and read with two task commands. In the base revision
their opcodes are unknown and complete with status 1.

.. list-table::
   :header-rows: 1
   :widths: 8 18 36 38

   * - Opcode
     - Name
     - Fields
     - Completion data
   * - 0x22
     - TASK_PI_WRITE
     - [32:24] task index, [95:64] reference-tag seed
     - 0
   * - 0x23
     - TASK_PI_READ
     - [32:24] task index
     - [31:0] seed, [47:32] partial CRC16, [48] guard flag, [49] reference-tag flag, [50]
       application-tag flag

TASK_PI_WRITE writes the seed and clears the partial CRC16 and the flags of the task, and leaves the
rest of its context as it is. TASK_WRITE clears the seed, the partial CRC16 and the flags, so the
seed is written after TASK_WRITE. Both task commands travel through the thread of the connection in
bits 23:16 and are applied by the placement unit in that thread's order, like TASK_WRITE and
TASK_READ. TASK_PI_READ returns the state after every chunk of the connection that precedes it. A
TASK_PI_WRITE inside a block restarts that block at the next byte, so its guard normally fails.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - TASK_PI_WRITE and Data-In of the same task on its connection
     - Walk order decides. Chunks walked after the command use the new seed.
   * - TASK_PI_WRITE or TASK_WRITE between two chunks of one block
     - The block continues from a cleared state and is reported with its byte 519.
   * - REG_WRITE of ``PI_CONTROL`` or ``PI_APP_TAG`` and placed chunks
     - Decided by the position of the write's COMPLETION in the descriptor order, as above.
   * - Two placed Data-In of one task on different connections
     - Order free. The checks of blocks that they share are not defined.

Reset and protection information
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset clears ``PI_CONTROL`` and ``PI_APP_TAG``, and the sweep that follows writes every task
context as zero, seed, partial CRC16 and flags included. A block cut by a reset in mid-block is
therefore never reported, and its partial state is lost. After the sweep, protection is off until
the driver writes ``PI_CONTROL`` again, and each task needs TASK_WRITE and TASK_PI_WRITE. A Data-In
that resumes a task in mid-block after that starts from a cleared state, so the block it completes
normally fails its guard.

Commands in the first beat taken after a reset are applied like any other. A REG_READ of either
register in that beat returns 0, a REG_WRITE in that beat takes effect for every chunk that follows,
and a TASK_PI_READ returns 0.

Throughput with protection information
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sustained ingress rate of the design plan, section Throughput, holds with protection on, for
Data-In of 16 blocks (8,320 wire bytes and 8 KB of host data) in 1,460-byte segments. With protection
off, the latencies of section Latencies hold unchanged. With protection on, the row of that section
for the final revision applies, and a chunk of another task may wait for that task's context.
