Easterly-PTA design plan
========================

Design
------

Easterly-PTA is the iSCSI PDU thread array of the storage NIC. It takes TCP payload segments from
the TCP receive engine, stores them in an 8 KB segment buffer, walks the byte stream of each
connection in one of several framing threads, checks the iSCSI headers and digests, and hands
headers and data to the host DMA engine. Data-In payload whose task is known is placed at its host
address. Everything else reaches the host as header records and data chunks with descriptors.

The block is one flat partition in IHP SG13G2 at 115 MHz, with eight SRAM macros, placed in a strip
of about 4:1 between the TCP receive engine to the north and the host DMA engine to the south. The
base revision ``pta`` is about 30,500 cells. The final revision ``pta_pi`` adds T10
protection-information checking on the placement path, about 2,500 cells, in the same outline and
with the same pins.

The parameter ``ENGINES`` sets the number of framing engines. It is 3, the count of the allowed 3 to
5 that comes nearest the planned size at the first synthesis. Each engine runs two threads, so ``THREADS`` = 2 x ``ENGINES``. Header throughput
scales with the engine count. Everything seen at the ports is specified in the interface
specification, and each unit in the unit descriptions.


Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Unit
     - Module
     - Job
   * - Ingress
     - ``pta_ingress``
     - Port registers and skid buffer of the ingress stream, packet tracking, split of
       configuration packets from segments
   * - Dispatcher
     - ``pta_dispatch``
     - Thread map, page allocation, buffer writes, thread queues, read scheduling, rebind
   * - Segment buffer
     - ``pta_segbuf``
     - Four 512 x 32 two-port macros as one 512 x 128 buffer, read capture and broadcast
   * - Framing engine
     - ``pta_framer`` (``ENGINES`` copies)
     - Two threads each, byte-stream walk at 128 bits per beat, PDU boundaries, header parse,
       CRC32C digests, task lookup, data realignment
   * - Tag and placement
     - ``pta_place``
     - Merge of the engine streams, host data stream and descriptor channel, task commands
   * - Context arbiter
     - ``pta_ctxarb``
     - Connection and task context memories, their arbitration and the sweep after reset
   * - Configuration
     - ``pta_config``
     - Global commands, registers, counters, completions of global commands and rebinds
   * - SRAM BIST port
     - ``pta_bist``
     - Pipelined access from the ``bist_`` ports to the BIST pins of all eight macros

A segment is one ingress packet of 1 to 1,460 payload bytes. The ingress registers each beat at the
port and passes it to the dispatcher, which writes it line by line into 64-byte pages of the segment
buffer and queues a segment record to the thread that owns the connection. Configuration commands
for a connection or a task are written into the buffer like one-line segments and queued the same
way, so they keep their place in the order of the connection. Global commands go straight to the
configuration unit.

The read scheduler in the dispatcher issues at most one buffer line per cycle, to a thread whose
engine has room in its input FIFO. The buffer therefore delivers one beat per cycle to all engines
together, which matches the ingress rate. The line passes the capture registers at the macros and
one broadcast register, then runs along the block on a 128-bit trunk to the input registers of all
engines. The engine whose thread owns the line takes it.

A thread keeps the contexts of two connections. When its next segment belongs to the connection it
is walking, the walk goes on with no context access. A segment of another connection finds its
context in the thread's other slot, loaded while the current segment is walked, with the
write-back of the connection that left the slot before it. A single connection therefore streams at
one beat per cycle across segment edges, and so do two connections that alternate, when each
segment ends inside the data of a PDU.

The engine walks the byte stream 128 bits per beat. It finds PDU boundaries across segment edges,
parses the 48-byte BHS, checks the CRC32C header and data digests, and looks up the task context of
each Data-In. A segment that starts beyond the next expected byte is parked until the gap fills. A
segment that ends inside a header leaves those bytes in the buffer, where the walk of the next
segment picks them up. A segment that ends inside a trailer leaves only the running digest and the
count of trailer bytes left in the connection context.

The output stream of each engine reaches the placement unit through one register stage. The placement
unit switches between engines only at packet boundaries, sends one descriptor per packet, merges
the completions of the configuration unit, and applies task commands in the order of the thread
that carried them. A stalled engine returns no read credit, so the read bus then serves the engine
whose record is on the host stream and the engine that follows it there.

The framing loop is the critical path. A beat can hold the tail of one PDU and the start of the next
BHS, so the next boundary is computed from the parsed length in the same cycle and fed back to the
thread. That loop cannot be pipelined. The engine computes a candidate PDU length for each possible
start lane in parallel and selects one by the current offset, so the select follows the adders.


Clocks and modes
----------------

``clk`` enters at the west end and is the only clock of the block.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 60

   * - Mode
     - Clock
     - Period
     - Conditions
   * - ``func``
     - ``core_clk``
     - 8.695 ns
     - Setup uncertainty 260 ps, hold uncertainty 50 ps, 5% derate. Setup and hold are checked at
       the slow and the fast corner.
   * - ``shift``
     - ``scan_clk``
     - 20 ns
     - The tester drives the same port, with ``scan_en`` and ``test_mode`` high. All ports are timed
       with 10 ns at ``scan_clk``.

Register banks that load rarely or in groups (the thread map, page table entries, thread queue
entries, the engines' FIFO lines, contexts, park entries and header bytes, and the placement unit's
skid and descriptor registers) are gated by ``pta_clock_gate``, which wraps the latch-based gate
sg13g2_slgcp_1, in place of a hold multiplexer on each bit. Its test enable is ``scan_en``, so all
gates are open during shift.

``rst_n`` is the only asynchronous input. Its release passes ``pta_reset_sync``, two flip-flops with
asynchronous reset at the west end. All other inputs are synchronous to ``clk``.


Reset
-----

``rst_n`` is asserted asynchronously and clears all control registers. The output and skid
registers of the two host channels have no reset, so that a neighbour that samples a channel while
the assertion spreads through the reset tree never takes valid high with a partly cleared word.
The release of ``rst_n`` is synchronized, and ``test_mode`` bypasses the synchronizer so that scan
controls the reset directly. The synchronized release reaches each unit through one more flip-flop
of its own, placed among the unit's registers, so that the release crosses the band on a few wires
and each unit's reset tree stays local. All units leave reset in the same cycle, one cycle after the
synchronizer.

A reset does not clear the SRAMs. The contexts would otherwise keep stale values from before the
reset, test patterns from BIST, or random contents after power-up, and a thread could walk a
connection with a context that no driver wrote. After each synchronized release the context
arbiter therefore sweeps both memories, one entry per cycle. Each connection context is written
as unframed with nothing held, and each task context as invalid. The task memory has 512 entries,
so the sweep takes 512 cycles, and the 256 connection entries are written in its first half.
``ing_tready`` stays low until the sweep ends, and no functional client is granted a context access
before then.

After the sweep an unconfigured connection is delivered raw and no Data-In is placed, so the driver
must configure all connections and tasks again after a reset. The segment buffer is not
swept, because a line is not read before it is written. The first descriptor after each reset is
a RESTART, which tells the DMA engine to close any packet that the reset cut.


Test
----

The block is full scan. Sixteen chains are stitched by location after placement and balanced
within one flip-flop. No chain ends on the first stage of a synchronizer. In ``shift`` the clock
gates are open through ``scan_en`` and the reset synchronizer is bypassed through ``test_mode``.
The chain length is reported in runs/. The macros are clocked during shift and their enables follow
the chain contents, so their contents are lost, and a reset with its sweep follows each test.

``pta_bist`` gives the tester access to all eight macros through its BIST pins. The ``bist_`` inputs
are registered at the port, a second register stage drives the BIST pins of the selected macro, the
macro output is taken from its capture register, and ``bist_rdata`` is registered, so a read returns
after four cycles. The second stage lets the BIST ports meet their 4.3 ns budget across the block.
While ``bist_en`` is high ``ing_tready`` is low and all functional clients are blocked. The BIST
clock pins share the macro clock.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 36 8 38

   * - Memory
     - Macro
     - Count
     - Use
   * - Segment buffer
     - RM_IHPSG13_2P_512x32_c2_bm_bist, 685.5 x 219.8 um
     - 4
     - B0 to B3, bit slices 31:0 to 127:96 of one 512 x 128 buffer. Port A writes, port B reads.
   * - Connection context
     - RM_IHPSG13_1P_256x64_c2_bm_bist, 784.5 x 118.8 um
     - 2
     - C0 and C1, bits 63:0 and 127:64 of 256 x 128
   * - Task context
     - RM_IHPSG13_1P_512x64_c2_bm_bist, 784.5 x 191.3 um
     - 2
     - T0 and T1, bits 63:0 and 127:64 of 512 x 128

The macros cover 4 x 0.1507 + 2 x 0.0932 + 2 x 0.1501 = 1.09 mm2. Their signal pins are on Metal2
along one long edge, and their supply pins on Metal4. The segment buffer holds 128 pages of four
16-byte lines. A segment or a command starts on a page of its own, and pages are never shared.

Held and parked pages are capped at 96, which leaves 32 pages for data that can be walked, against
the 23 pages of a 1,460-byte segment (interface specification, section Capacity and the unframed
fallback). That reserve must also cover held pages that are not yet counted. A walk that ends inside
a header keeps up to four held pages outside the count while a later segment of its connection can
still continue it, and each engine has one such walk. If an idle engine kept them, three engines
would leave 128 - 96 - 12 = 20 pages, four engines 16 and five engines 12, too few for a 1,460-byte
segment, and the ingress would wait for good, because the records that would count the holds or free
pages are queued behind that segment's last beat. An engine with no record waiting therefore ends
such a walk and counts its hold. Held pages then stay outside the count only while their walk still
runs or its engine still has a record queued, and both finish without the ingress, so the 32 pages
are reached with any number of engines.

At the slow corner the clock to output of the buffer and task macros is 6.5 to 6.8 ns, against a
period of 8.695 ns, and that of the connection-context macros about 5.5 ns. The input setup reaches
1.0 ns (0.97 ns in the Liberty) and the hold 1.4 ns. Each read therefore lands in a capture
flip-flop placed at the macro's pin edge, with no logic between the macro output and the
flip-flop. The macro clocks are taken about 0.5 ns early in the tree, which gives the read path
that margin and reduces the hold that delay cells must add on the macro inputs. The inputs come
from registers, so the 0.5 ns they lose in setup is not critical. A_DLY and B_DLY are tied high.
Each macro sits behind a wrapper (``pta_sram_2p512x32``, ``pta_sram_1p256x64``,
``pta_sram_1p512x64``).


Floorplan
---------

Outline
~~~~~~~

Utilization is the standard-cell area of the placed, scan-inserted netlist before the clock tree
and repair, without fill and taps, plus the macro area, over the core area. The outline is set at
first synthesis so that the base revision starts at 50%, with an aspect ratio of 4:1. The floorplan
script computes it from the netlist, counting each flip-flop at the area of its scan version. With
1.62 mm2 of scan-inserted cells at this revision (commit 6a021f7, run 4 in runs/):

* core area (1.62 + 1.09) / 0.50 = 5.42 mm2,
* height sqrt(5.42 / 4) = 1.164 mm, rounded down to 308 rows of 3.78 um (1,164.2 um),
* width 5.42 / 1.164 = 4.658 mm, rounded up to 9,705 sites of 0.48 um (4,658.4 um).

The plan's first estimate of 0.80 mm2 of cells would have given 3,890 x 970 um. The netlist is
about twice that estimate, so the core is larger.

The south row sets a floor on the width. Its four context macros take 4 x 784.5 = 3,138 um, the host
window 550 um and the two 40 um halos beside the window 80 um, which is 3,768 um. With the two 4.8
um gaps between abutting macros, it needs 3,777.6 um, since the pairs stand flush with the core's
ends (the first outline, with the pairs beside the window and a halo at each end, needed 3,858 um). The
outline from the 50% rule is wider, so it stands. If synthesis gives less than about 0.76 mm2
of cells, the width stays at 3,850 um and the height follows from the 50% rule, which widens the
aspect toward 4.2:1 (0.70 mm2 gives 3,850 x 930 um, 4.14:1). The windows are not narrowed below a 2
um pin pitch to save width.

The final revision adds about 0.075 mm2 of cells (2,850 cells, section Revisions) and measures
(1.80 + 0.075 + 1.09) / 5.780 = 51.3% in the frozen core, within its 55%. Routed figures, after the clock
tree and repair, are reported beside these in runs/ and run about 15% higher on cell area. The
outline is fixed at RTL freeze, and the figure from first synthesis is in runs/. The RTL froze at
commit 97f43a1, whose scan-inserted cells (1.80 mm2) and macros (1.09 mm2) fill 50% of a core of
4,808.6 x 1,202.0 um (318 rows of 10,018 sites, 4.00:1) in a die of 4,827.8 x 1,224.7 um.

Macro rows and windows
~~~~~~~~~~~~~~~~~~~~~~

The macros sit in two rows along the long edges, unrotated, with their pin edges facing the core.

.. list-table::
   :header-rows: 1
   :widths: 12 48 12 28

   * - Row
     - Order, west to east
     - Orientation
     - Length
   * - North
     - B0, B1, ingress window, B2, B3
     - R0
     - two pairs of 2 x 685.5 + 4.8 = 1,375.8 um at the core's ends
   * - South
     - C0, C1, host window, T0, T1
     - MX
     - two pairs of 2 x 784.5 + 4.8 = 1,573.8 um at the core's ends

The west pair of each row stands flush with the west edge of the core and the east pair flush with
the east edge, and adjacent macros abut with a gap of 4.8 um. A 40 um halo faces the core. The
north pairs end at x = 1,385.8 and 3,441.6 um and the south pairs at 1,583.7 and 3,243.8 um in
die coordinates (the core starts at x = 9.6 um), so the
ends of the two rows never meet at one x, and the middle of the band, from 1,623.7 to 3,203.8 um
inside their halos, is free of macros over the full height of the core. Every wire between the
engines and the middle units crosses there. With the pairs beside the windows (runs 9 to 14), the
same wires passed between the inner ends of both rows, where the band is 783 um high, and global
routing overflowed there (runs/route-third.rst). The ingress window is about 600 um wide at the middle of the north edge and holds 189 pins, a pitch of
about 3.2 um. The host window is about 550 um wide at the middle of the south edge and holds 245
pins, a pitch of about 2.2 um. Its width cannot fall below 245 x 2 = 490 um. North and south pins
are on Metal4. The 180 west pins are on Metal3, spread over the west edge between the halos of
B0 and C0 (1,202.0 - 118.8 - 219.8 - 80 = 783 um, a pitch of about 4.3 um), with ``clk`` near the
middle of the band where the clock trunk starts. The pin order inside each window is set by the
floorplan script and frozen with the base revision.

Middle band
~~~~~~~~~~~

The band between the rows holds the logic. Inside the halos it is 1,202.0 - 219.8 - 118.8 - 80 =
783 um high between the west pairs, 1,202.0 - 219.8 - 191.3 - 80 = 711 um high between the east
pairs, and 1,202 um high in the middle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Position
     - Contents
   * - Under the ingress window
     - Ingress port registers, dispatcher, configuration unit beside it, read broadcast register
   * - Between the west pairs, west of the ingress window, between the east pairs
     - Engine 0, engine 1, engine 2
   * - Above the host window
     - Placement unit with the host port registers, context arbiter beside it, and room for the
       2,500 cells of the protection-information checker
   * - Along each macro's pin edge
     - Its capture registers and input registers
   * - West end
     - Clock root, reset synchronizer, BIST port registers, scan pins

While the cells are spread, each engine is held to a region of the band. Each region takes the
length of band that the engine's cells fill to 67% of its rows, counted with the placer's padding
of one site on either side of each cell, which the placer reads as about 72% with its allowance
for pin density. Engine 0 runs from the halo east of B1 westwards, engine 1 from there eastwards,
and engine 2 from the halo west of B2 eastwards, which keeps the framing loop short. A region that leaves its engine room to spare lets the
placer gather the cells at the edge that faces the middle units, where the global route then
overflows (run record Runs 27 to 38, how full the engine regions are). Counted that way, the
block's cells fill 65% of the free area before the placer's own timing repair, and the placer then
raises its target density to 0.76 (run 25). Each region also keeps a strip of 50 um free in front of
each macro row, for the logic at the macros' pins, and takes its length on the rows that are left
(about 1,030, 710 and 1,150 um on the RTL of commit c5f4c72, run 37). Without the strips the context arbiter's cells were kept
out of the band in front of conn_high, which lies under engines 0 and 1, and their nets overflowed
the west edge of engine 0. Nets with more loads than the fanout limit of 8 are split by buffers
before placement, since the placer's rebuffering stops with an internal error (RSZ-2008) on a weak
gate whose many loads lie packed together. The capture and input registers of every macro stand
just beyond its halo in front of its pins, and the west end holds the BIST, reset and clock root. The regions are released before legalization. The placer draws a capture register towards its loads (the broadcast register and the BIST port), so after global placement the buffers between a macro output and its capture register are removed and the register is put just beyond the halo in front of its pin. The read bus leaves the capture registers, passes the broadcast register under the ingress
window, and runs as a 128-bit trunk along the band to the engines' input registers. The output
stream of each engine returns to the placement unit through one register stage.

Power grid
~~~~~~~~~~

The grid uses 0.44 um Metal1 rails along the rows and vertical TopMetal1 straps, 4 um wide at a
pitch of 302.4 um. The TopMetal1 straps are the supply pins of the block (VDD and VSS), and the
rails reach them through via stacks where they cross. Over each macro, horizontal Metal5 straps at
a pitch of 37.8 um cross its Metal4 supply pins and meet the TopMetal1 straps above. Metal5 is the
only horizontal signal layer over the macros, so its straps stay there and sparse, and the band
has none.

The static drop limit is 3% per rail, 36 mV at 1.2 V. At an estimated 60 mW, about 50 mA per rail
drawn mostly in the band, a Metal1 rail (0.31 ohm/um) carries about 0.16 uA/um and drops
j r P^2 / 8 = 0.56 mV between straps P = 302.4 um apart, and each Metal1 to TopMetal1 stack of
about 17 ohm carries the 48 uA of 302.4 um of rail and adds 0.8 mV. The drop inside the block is therefore small, and the pitch is set
instead by routing and by the chip's TopMetal2 connections. The via stacks under each strap block
tracks on Metal2 to Metal5 at every rail, and at a pitch of 151.2 um the strap columns held a
quarter of the global router's overflow (runs/route-third.rst). At 302.4 um every macro still
spans two straps of each supply. A 4 um strap loses under 3 mV along half the height of the block. The workload's power and the extracted
drop are in runs/. Signals use Metal1 to Metal5, and TopMetal2 stays free for the chip.

Clock tree
~~~~~~~~~~

The tree starts at the root at the west end and runs as a buffered trunk along the centre of the
band. Taps along the trunk each drive a local tree. The SRAM clock pins sit on early branches, about
0.5 ns ahead of the flip-flops. The port registers at the two windows are fed from nearby taps so
that their arrival stays close to the mean, which keeps the port budgets. Insertion delay and skew
are reported in runs/.


Budgets
-------

All budgets are at the slow corner unless stated. A flip-flop clock to output of about 0.4 ns and a
setup of about 0.2 ns are assumed, as the slow Liberty gives for typical loads.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Path
     - Budget
     - Derivation
   * - Register to register
     - about 7.0 ns
     - 8.695 - 0.26 uncertainty - 0.4 clock to output - 0.2 setup = 7.8 ns. The 5% derate takes
       about 0.4 ns, and about 0.4 ns is kept for skew between taps.
   * - Macro read to capture
     - about 1.3 ns
     - 8.695 - 0.26 - 6.8 x 1.05 = 1.3 ns for the wire and the capture setup, plus about 0.5 ns
       from the early macro clock
   * - Register to macro input
     - about 6.5 ns
     - 8.695 - 0.26 - 1.0 setup - 0.5 early clock - 0.4 clock to output
   * - Macro input hold
     - about 0.7 ns of delay
     - 1.4 hold + 0.05 uncertainty - 0.5 early clock - 0.3 minimum clock to output
   * - Read trunk
     - 1.5 to 2 ns
     - Broadcast register to the farthest engine, about 1.9 mm of buffered wire, within the
       register-to-register budget
   * - Macro edge to the middle
     - 1.5 to 3 ns
     - Capture registers of the end macros (B0, B3, C0, T1) to the broadcast register and the
       context arbiter, and back to their input registers, up to about 3 mm of buffered wire,
       within the register-to-register budget
   * - BIST to the far macros
     - 3.5 to 5.5 ns
     - BIST port registers at the west end to B3 and T1, about 5.2 mm, within the 6.5 ns
       register-to-macro budget
   * - Input port to first register
     - 4.9 ns
     - 8.695 - 3.5 input delay - 0.26. The register is at the pin.
   * - Input hold
     - insertion delay + 50 ps
     - The minimum input delay is 0, so each input path must be longer than the clock insertion at
       its port register plus the hold uncertainty. Delay cells at the port registers meet it.
   * - Register to output port
     - 4.5 ns
     - 8.695 - 3.9 output delay - 0.26, for the clock insertion, the clock to output and the wire
   * - ``host_tready``, ``host_desc_tready``
     - 4.5 ns
     - 8.695 - 3.9 - 0.26, for the buffer tree to about 150 and 100 load enables and their setup
   * - BIST ports
     - 4.1 ns each side
     - 8.695 - 4.3 - 0.26
   * - Scan ports in ``shift``
     - 9.7 ns each side
     - 20 - 10 - 0.26
   * - Framing loop
     - one cycle
     - Cannot be pipelined. It uses the register-to-register budget.
   * - Static drop
     - 36 mV per rail
     - 3% of 1.2 V at the typical corner. The block is the only level, so it takes the whole budget
       from its TopMetal1 pins.
   * - Utilization
     - 50% base start, 55% final
     - See Outline. The base measures 50% and the final 51.3%.

The horizontal routing of the band carries the trunk, the engine output streams and the context
buses, an estimated 35 to 40% of the Metal3 and Metal5 tracks for through traffic. Congestion is
reported in runs/.


Throughput
----------

Ingress
~~~~~~~

The block sustains one ingress beat per cycle. The dispatcher writes one line per cycle, and the
read scheduler delivers one line per cycle to all engines together. The input FIFO of each engine
holds six lines, which covers the credit round trip: one cycle for a freed credit to reach the
scheduler, one for the read request register, three for the buffer read (``SEGBUF_LATENCY``) and one
for the input register of the engine.

A 1,460-byte segment is 92 beats (91.25 rounded up). An 8 KB data PDU with both digests is
48 + 4 + 8,192 + 4 = 8,248 bytes, which spans 8,248 / 1,460 = 5.65 segments, or about 520 ingress
beats.

Host beats against ingress beats
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A placed 8 KB Data-In sends no header packet and one chunk per segment, each with at most one
partial beat. For a PDU that starts a segment, the chunks are 1,408, four times 1,460, and 944
bytes, or 88 + 4 x 92 + 59 = 515 host beats. A PDU that is not placed adds a three-beat header
record, 518 beats. Both stay below the 520 ingress beats, so the host stream needs about 0.99 of its
cycles when the ingress runs at full rate. A ready input registered at the port would either halve
that rate or lose beats, which is why ``host_tready`` and ``host_desc_tready`` drive the output
register enables directly.

Read bus with the buffer full
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the segment buffer is full, a beat is taken only as pages are freed behind the lines read, so
the ingress runs at the rate of the read bus. Every line written is read once, which leaves the read
bus no spare cycle. A cycle in which no line is granted is lost, and a line can be granted only to
an engine with a credit and a request. An engine whose record is not on the host stream fills its
six-line input FIFO and its output queue and then takes no line until its record reaches the host
stream.

The read scheduler serves the engine on the host stream first until its walk ends its request, and
then the engine that the placement unit names next. That is the engine whose line walk reads the
earliest record in arrival order among those with a beat ready or with lines still to read, so an
engine whose segment comes next in the ingress is filled before its first beat reaches the
placement unit. A packet start on the host stream makes its
engine first again, because the placement unit stays with an engine whose packet is the only one
ready, and that engine's next request then feeds the host stream. A record without bytes keeps the
grant with its engine. An idle engine starts its request beside another engine's line grant, so no
read cycle goes to a start, except where the request must be linked to the engine's previous one.

When the walk of the host engine ends its request, that engine still holds seven to nine lines of
its packet: in flight from the buffer, in its input FIFO, in its output queue and in its port stage.
Until they have left, the read bus can serve only that engine's next request or the other engines,
up to the room in their input FIFOs, output queues and port stages. The engine that the host stream
leaves must therefore find its next segment in the buffer when its walk ends. The placement unit
grants the engines in the arrival order of the records that they walk, so the buffer holds a
stretch of the ingress about five segments long, and an engine whose segments are at most four
apart in the ingress finds the next one there.

An engine whose next segment lies further on has none. Where only one other engine holds work, that
engine must take every line until the host stream reaches it and then for three more cycles, which
its first credit needs to return through its port stage, output queue and input FIFO. It has room
for twelve lines at most, less the lines of its packet that it took in cycles that the host engine
could not use. The cycles lost are the lines held by the host engine, plus three, less the room of
the next engine. That room is often only the six lines of its input FIFO, because the lines that it
took while the host engine paused at a PDU start stay in its output queue and port stage until the
host stream reaches it. Connections 0 to 7 with ``ENGINES`` = 3 show it at the walk end of engine 2, whose
next segment lies six segments on while engine 0 holds the four segments between.

Where the host stream changes engine every few cycles, as with the three-beat header records of
PDUs that are not placed, every engine with work can be full, and a change then costs up to three
cycles. A walk that stops at a PDU start (section Context turnaround) loses cycles in the same way
when no other engine holds work, which is the loss of the sets with several connections on one
thread.

The table gives the rates with the buffer full, 8 KB Data-In with both digests and 1,460-byte
segments of each connection in turn, counted over 20,000 cycles that begin 6,000 cycles after the
host is released. Connections are on the reset thread map. The figures come from ``make rates`` on
the RTL of this revision.

.. list-table::
   :header-rows: 1

   * - Connections
     - Beats per 1,000 cycles, ``ENGINES`` = 3
     - ``ENGINES`` = 5
     - Cause of the loss
   * - 1 to 4
     - 1000.0
     - 1000.0
     -
   * - 0 to 15, 0 to 3, 0 to 4, 0 to 9, 56 209 154 234, 95 120 140 105,
       247 189 251 144 158 167 117, 234 129 125 27 34 106, 127 225 5 12 165 20 119
     - 1000.0
     -
     -
   * - 0 to 4, 0 to 7, 72 221 230 86 128 214, 10 173 15 76 38 199 84 22 136 203, 241 180 137
       63 78 39 56 189 233 65 129 225 22 27 45 170
     -
     - 1000.0
     -
   * - 0 6 1 7 2 8 3 9 4 10 5 11 (``ENGINES`` = 5: 0 10 1 11 to 9 19)
     - 999.9
     - 999.9
     - walk end with work on one other engine
   * - two sets of 16 connections (``tests/cases/rates.txt``)
     - 999.9 and 999.9
     -
     - walk end with work on one other engine
   * - 190 33 24 97 99 130 28 90 160 250 155
     -
     - 999.9
     - walk end with work on one other engine
   * - 0 to 7
     - 999.3
     -
     - walk end with work on one other engine
   * - 156 171 178 129 177 11 161 130 28 90 160 250 155, 139 8 131 118 132 255 23 107 145 96 18
       129 156 13 61 223
     - 998.8 and 998.8
     -
     - walk end with work on one other engine
   * - 97 8 173 46 82 53
     - 996.2
     -
     - walk end with work on one other engine, pauses at PDU starts on shared threads
   * - 0 to 15, not placed
     - 998.8
     - 999.4
     - header records, engine changes with every engine full
   * - 97 8 173 46 82 53, not placed
     - 992.5
     -
     - header records, pauses at PDU starts on shared threads
   * - 3 alone
     - 995.7
     -
     - two passes per PDU
   * - 0 and 6 (0 and 10) alternating
     - 995.3
     - 995.3
     - two passes per PDU, a task lookup at a header cut by a segment edge
   * - 0 and 6 (0 and 10) alternating, not placed
     - 995.1
     - 995.1
     - two passes per PDU, a task lookup at a header cut by a segment edge
   * - ``pta_pi``, ``PI_CONTROL`` = 0xF, 0 to 15, 16-block Data-In
     - 999.6
     -
     - walk end with work on one other engine

The requirement of one beat per cycle is therefore met for sixteen of the twenty-eight sets on more
than one engine, and missed by up to 7.5 beats per 1,000 cycles in the others. Every set that misses
it has two or more connections on one thread or sends header records.

Two connections of one thread, and one connection alone, lose their cycles in the walk, because no
other engine covers them (section Context turnaround).

Header rate
~~~~~~~~~~~

Each engine frames one header-only PDU within 8 cycles. With N connections bound evenly over E
engines, the busiest engine serves ceil(N / E) connections, and each connection gets one PDU through
in 8 x ceil(N / E) cycles, so the summed rate is

   N / (8 x ceil(N / E)) PDUs per cycle.

For E = 4 and 16 connections this is 16 / 32 = 0.5, and for E = 3 it is 16 / 48 = 0.33. It is at
least 0.25 (one PDU every four cycles) for any E from 3 to 5 and any N of two or more, because
ceil(N / E) <= ceil(N / 3) <= N / 2 in that range. One connection alone gets 0.125. The driver
must therefore bind connections evenly over engines. The reset map (connection c on thread
c mod ``THREADS``) does so for consecutive connection numbers.

A placed Data-In of 16 data bytes is also framed within 8 cycles when it names the task of the
Data-In before it on its connection. Its BHS then takes the task context from the read that the
walker made near the end of the previous PDU (unit descriptions, section pta_framer), and that read
still counts when it is in flight as the BHS begins. A Data-In of another task stops at byte 44 for
its lookup.

A 52-byte header-only PDU (BHS and header digest) fills 3.25 ingress beats, so 1,460-byte segments
of them carry 28.1 PDUs in 92 beats, or 0.305 PDUs per cycle. With 16 connections bound evenly the
ingress rather than the engines limits the rate for any E from 3 to 5. Each PDU costs three host
beats, 0.92 of the host stream.

Protection information
~~~~~~~~~~~~~~~~~~~~~~

With protection on in the final revision, a Data-In that carries 8 KB of host data holds 16 blocks,
8,320 wire bytes. The PDU is 48 + 4 + 8,320 + 4 = 8,376 bytes, or 523.5 ingress beats. A block whose
chunk is whole fills exactly 32 host beats, and each of the about 5.7 segment edges in the PDU adds
at most one partial beat, so the PDU needs at most 518 host beats and about 22 descriptors. The host
stream then needs about 0.99 of its cycles, as in the base revision, provided that the checker adds
no cycle at a block end and hides the context access of a new task behind the record before it. The
reference model gives 18,672 host beats for the 19,136 segment beats of the case
``tests/cases/pi/workload`` (0.976).

Context turnaround
~~~~~~~~~~~~~~~~~~

Back-to-back segments of one connection keep the context in the thread, so the first line of the
next segment follows the last line of the previous one without a context access. A segment of
another connection finds its context in the thread's second slot. The context of a third
connection is loaded into the slot that the walk does not use, after that slot's write-back, while
the current segment is walked. The turnaround target is at most 6 cycles without contention, and
the measured figure is in runs/.

Two connections that alternate 1,460-byte segments on one thread cost the walk no cycle at a change
of connection when the segment before ends inside the data of a PDU, because the next segment
starts behind its last line while its context is stored a cycle later. A segment whose connection
holds the start of a BHS begins with that held unit. The thread control queues the held unit and the
segment while the walk of the other connection goes on, so the held unit starts in the cycle in which
that walk stores its context. Only the return of the held pages waits for that store and for the
count of any hold that it leaves.

A Data-In BHS finds the task of the PDU before it read again near the end of that PDU, placed or
not, so it does not wait for its lookup. A BHS cut by a segment edge is the exception, because the
job start of its held unit drops that read, and it stops at byte 44 for a lookup of about four
cycles. The walk then takes 92 cycles per 92-beat segment and 94 where a PDU starts. The two extra
cycles are the passes of the lines that hold the end of one region and the start of the next, the
data digest and the BHS, and the BHS digest and the data, since a pass walks one region. They hold
such a thread just above 995 beats per 1,000 cycles with 8 KB data PDUs, as they do one connection
alone (table in section Read bus with the buffer full).

Revisions
---------

The base revision ``pta`` is frozen at RTL freeze and stays buildable and signed off. The final
revision ``pta_pi`` adds the protection-information checker to the placement unit. Its RTL is a set
of new files and a patch to a copy of the frozen RTL. It reuses the outline, pins, pin positions,
macro placement and grid of the base, and its sign-off limits equal those of the base except for the
planned cell count. Both context layouts are fixed for both revisions before the base is frozen (see
the unit descriptions, section Context layouts).

The checker and the patch are specified in the interface specification (section Protection
information) and the unit descriptions (section Protection-information checker). The drop fits the
frozen layouts. The task context takes the seed, the partial CRC16 and three flags in its bits 127:77,
and the connection context is unchanged, because the task position that it keeps gives the block
and the byte of every chunk.

The requirements plan the drop at about 2,500 cells. Counting its main structures gives a little
more. The figures below are estimates to be replaced by the synthesis of the drop, and the base
revision came out at about 2.8 times its planned count.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Part
     - Basis
     - Cells
   * - CRC16 over a beat
     - 1,150 terms in the matrix from 128 data bits to 16 CRC bits and 118 in the state term,
       counted from the polynomial, with lane masks at the block edges
     - about 1,300
   * - Strip and packing
     - Byte shifter of four levels of 128 multiplexers, 120-bit carry register
     - about 750
   * - Held task context
     - 128 flip-flops with their load multiplexers
     - about 250
   * - Block position
     - Divider of a 20-bit position by 520 in eleven steps, block and byte counters
     - about 150
   * - Tag checks
     - 32-bit adder for the seed plus the block, six byte compares
     - about 150
   * - Control and descriptor
     - Register copies, state machine, 48-bit address adder
     - about 250
   * - Total
     - 
     - about 2,850

At the plan's average of 26.4 um2 a cell, 2,850 cells take about 0.075 mm2, so the final revision
measures (1.80 + 0.075 + 1.09) / 5.780 = 51.3% in the frozen core of 4,808.6 x 1,202.0 um, within
its 55%. The 55% leaves 0.29 mm2 for the drop, about 10,900 cells at that average.

The checker is placed with the placement unit above the host window, in the room that the middle
band keeps for it beside the context arbiter. Its data path runs from the engine select to the host
port stage at the south window, and its task-context port goes through the arbiter to T0 and T1
east of the window, so no new wire crosses the band. Only the 20 register wires from the
configuration unit under the ingress window come across it, and they leave and reach flip-flops.
