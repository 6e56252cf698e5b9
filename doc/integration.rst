Easterly-PTA integration notes
==============================

Easterly-PTA is one flat hard block of the NIC, placed in the strip between the TCP receive engine
to the north and the host DMA engine to the south. It is delivered in two revisions with the same
outline, pins and pin positions. The base revision ``pta`` is handed over first, and the final
revision ``pta_pi`` replaces it once it signs off. The outline dimensions are those of the base's
first synthesis and are given in runs/.


Pins and edges
--------------

.. list-table::
   :header-rows: 1
   :widths: 12 68 20

   * - Edge
     - Pins
     - Count
   * - North
     - ``ing_tdata[127:0]``, ``ing_tkeep[15:0]``, ``ing_tuser[41:0]``, ``ing_tlast``,
       ``ing_tvalid``, ``ing_tready``
     - 189
   * - South
     - ``host_tdata[127:0]``, ``host_tkeep[15:0]``, ``host_tlast``, ``host_tvalid``,
       ``host_tready``, ``host_desc_tdata[95:0]``, ``host_desc_tvalid``, ``host_desc_tready``
     - 245
   * - West
     - ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``,
       ``bist_en``, ``bist_sel[3:0]``, ``bist_addr[8:0]``, ``bist_wdata[63:0]``, ``bist_we``,
       ``bist_re``, ``bist_rdata[63:0]``
     - 180

The ingress pins lie in a window of about 600 um at the middle of the north edge, and the host pins
in a window of about 550 um at the middle of the south edge. North and south pins are on Metal4. The
west pins are on Metal3, between the halos of the two macro rows, with ``clk`` near the middle. The
rest of the long edges is taken by the macro rows, so the chip must route to these windows only. The
pin order is frozen with the base revision and kept by the final revision.

Every pin except ``clk`` has a buffer of its own at the pin (sg13g2_buf_2 at placement, which
repair may resize), and the net between the two carries nothing else. Behind the buffer, data
inputs go to a flip-flop, and outputs come from one. ``host_tready`` and ``host_desc_tready`` are
the exceptions. Each drives a buffer tree to the load enables of the output registers of its
channel.


Supplies and layers
-------------------

The supply pins are the vertical TopMetal1 straps of the block grid, VDD and VSS, across the full
height of the block. The chip connects them from above. Signals use Metal1 to Metal5 only, and
TopMetal2 is free for the chip over the whole block. The static drop limit of 3% per rail (36 mV at
1.2 V) is taken by the block from its TopMetal1 pins, so the drop in the chip's grid comes on top of
it and must be budgeted by the chip.


Timing views
------------

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Corner
     - RC
     - Use
   * - slow_1p08V_125C
     - maximum
     - Setup and hold in both modes
   * - typ_1p20V_25C
     - nominal
     - Power and static drop
   * - fast_1p32V_m40C
     - minimum
     - Setup and hold in both modes

The SRAM Liberty files of the kit give their fast corner at -55 C. They are used with the
standard-cell fast corner at -40 C.

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 48

   * - Ports
     - Mode
     - Budget
     - Reference
   * - ``ing_*``
     - ``func``
     - 3.5 ns
     - Input and output delay at ``core_clk``, 8.695 ns
   * - ``host_*``
     - ``func``
     - 3.9 ns
     - Input and output delay at ``core_clk``
   * - ``bist_*``
     - ``func``
     - 4.3 ns
     - Input and output delay at ``core_clk``
   * - all ports
     - ``shift``
     - 10 ns
     - Input and output delay at ``scan_clk``, 20 ns

Inputs are driven by sg13g2_buf_4 and outputs see 10 fF in the block constraints. The minimum
input delay is 0 ns.

The hand-off of each revision contains the GDS (``make gds``) and the views below, which ``make
views`` builds from the final routed database into build/flow/views. None of them is kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents
   * - ``pta.lef``
     - Abstract of macro ``pta`` (class BLOCK): the outline, the 614 signal pins on Metal3 (west)
       and Metal4 (north and south), and the VDD and VSS straps on TopMetal1 as supply pins. Every
       layer that carries a shape of the block, Metal1 to TopMetal1, is obstructed over the extent
       of those shapes, which ends at the east edge of the core, so the 9.6 um between the core and
       the east edge of the outline are left open. TopMetal2 is not obstructed.
   * - ``pta_slow.lib``, ``pta_fast.lib``
     - Timing models of cell ``pta`` in ``func`` at slow_1p08V_125C and fast_1p32V_m40C, made
       from the routed database with its extracted parasitics and the clock propagated
   * - ``pta.v``
     - Flat gate-level netlist of the routed database, with the standard cells, the antenna
       diodes and the eight SRAM macros, and without fill cells and supply connections
   * - ``pta_slow.spef``, ``pta_fast.spef``
     - Parasitics of every routed net, extracted with the kit's rules, with the capacitances
       scaled as for sign-off (1.12 at the slow corner, 0.88 at the fast corner). Net and
       instance names match ``pta.v``. The A_DOUT outputs of the four segment buffer macros
       are unconnected, so their 128 pins have no net and no parasitics.
   * - ``pta_func.sdc``, ``pta_shift.sdc``
     - The constraints of each mode as OpenSTA reads them on the routed database, written out
       with ``write_sdc``

The SDC files of the repository take the reference of their port delays from a script of the
sign-off tools, which picks the register whose clock arrival is nearest the mean. That script is
not part of the hand-off, so the views carry the constraints as written by ``write_sdc`` instead of
copies. They name the chosen register as ``-reference_pin``, so the port budgets keep their
meaning on this layout, and they also contain the propagated clock, the case analysis of
``scan_en`` and ``test_mode``, the derates, the port environment and the reset bound. The
reference register belongs to one layout, so the files are written again with every new database.
Each mode must be timed in an OpenSTA session of its own. Reading ``pta_shift.sdc`` after
``pta_func.sdc`` in one session ended OpenSTA with a segmentation fault.

Each timing model is made in an OpenROAD session that holds its own corner only, because with both
corners loaded the fast model took its clock-to-output times from the slow corner. An input that
reaches a register has a setup and a hold arc to the rising edge of ``clk``, and every output has a
clock-to-output arc from it, tabled against the load. The clock-to-output times include the
block's clock tree from the ``clk`` pin. The models are made from a copy of the ``func``
constraints in which ``clk`` has no driving cell, because the model counts that cell into every
arc, and the chip's own clock driver would then be counted twice. Port delays, port loads and the
5% derates are left out of the models, so the chip applies its own. ``scan_en`` and ``test_mode``
are held low in ``func``, so they have no arcs, and ``rst_n`` has a setup arc only, because its
hold check is removed in the constraints. The
``shift`` mode has no model and is timed with the netlist, the SPEF and ``pta_shift.sdc``. The
models list VDD and VSS as plain input pins without arcs.


Neighbours
----------

TCP receive engine
~~~~~~~~~~~~~~~~~~

The TCP receive engine sends segments of at most 1,460 bytes, each as one packet whose first beat
carries the start-of-packet flag ``ing_tuser[41]``. On every segment beat ``ing_tkeep`` must be
contiguous from lane 0, and all ones except on the last beat. The block reads the byte count from
the edge of the kept lanes and does not check the pattern. The engine may resend data that overlap
data already sent, and the block removes the overlap. It must not cut a packet except by its own reset. The
driver's configuration packets reach the block through the same stream, with ``ing_tuser[40]`` high,
in the order in which the driver wants them applied against the segments.

Host DMA engine
~~~~~~~~~~~~~~~

The descriptor of a packet is offered no earlier than the last beat of the packet. The DMA engine must
therefore accept a whole packet (up to 1,460 bytes, 92 beats) on the data channel without waiting
for its descriptor. If ``host_tready`` waited for ``host_desc_tvalid``, the two would deadlock.
Either channel may be held off independently.

The first descriptor after each reset of the block is RESTART. On RESTART the DMA engine must close
any packet that was open on the data channel when the reset came, which the block ended without
``host_tlast``, and discard its bytes. It must also stop waiting for completions of commands sent
before the reset, and tell the driver that the block has restarted.

The final revision adds two things that the DMA engine must handle while protection information is
on. A chunk of protection bytes only gives a PLACED descriptor of length 0, whose packet is one beat
with ``host_tkeep`` zero and ``host_tlast`` high. The DMA engine takes that beat as the packet of
the descriptor and writes nothing to host memory. Every PLACED descriptor still has exactly one
packet, so an engine that pairs descriptors with packets as for the base revision stays in step,
provided that it accepts a last beat without bytes. AXI4-Stream allows such a beat, but some
receivers expect at least one byte at the end of a packet, so this must be checked for the DMA
engine before the final revision is integrated. Flags 17 to 19 of a PLACED descriptor report a
failed block, which the DMA engine passes to the driver with the task index, the host address and
the length of the descriptor. The base revision never sets these flags and never sends a packet
without bytes, so a DMA engine built for the final revision also serves the base.


Driver duties
-------------

After a reset of the block the contexts are swept, so all connections are unframed and all tasks
invalid. The driver must send CONN_INIT for each connection and TASK_WRITE for each task in use
before the block frames their traffic. Until then their segments reach the host as RAW.

Header throughput scales with the number of engines only when connections are bound evenly. The
driver must keep the connections bound evenly over the engines. The reset map, connection c on
thread c mod ``THREADS`` and thread t on engine t / 2, is even for consecutive connection numbers.
CONN_REBIND succeeds only for a connection without parked, held or queued data, so it is sent while
the connection is idle, and the driver retries it after a refusal.

The commands of a task must be sent on the connection that carries the task, because they are ordered
against the traffic of that connection only.

Protection information
~~~~~~~~~~~~~~~~~~~~~~

In the final revision the driver turns protection on with ``PI_CONTROL`` and sets the expected
application tag in ``PI_APP_TAG``. For each task it sends TASK_WRITE and then TASK_PI_WRITE with the
reference tag of the task's first block (normally the low 32 bits of its first logical block address),
on the task's connection and before the task's first Data-In. The buffer length of the task counts
520 bytes a block, and the host buffer receives 512 bytes a block. The checks are built for targets
that send each task's Data-In in order of buffer offset on one connection (DataPDUInOrder and
DataSequenceInOrder set to Yes).

The block does not honour the escape values of T10. A target that writes an application tag of
0xFFFF for blocks it never wrote will have those blocks reported, and the driver must then either
treat such reports as expected or turn the application-tag check off.

Register writes are ordered against the data only through the descriptor channel (interface
specification, section Protection information). To change the application tag while traffic runs,
the driver turns the application-tag check off, writes ``PI_APP_TAG``, and turns the check on again
once the COMPLETION of the tag write has arrived and no block with the old tag is still in flight.
Protection itself (``PI_CONTROL`` bit 0) is changed only while no placed PDU is in progress. After a
reset the registers and all task contexts are cleared, and the driver writes them again with the
rest of the configuration. A connection that the block made unframed stays unframed
until the driver sends CONN_INIT, and its data reach the host as RAW with sequence numbers until
then.


Reset and BIST sequencing
-------------------------

``rst_n`` is asynchronous on assertion and synchronized on release. ``clk`` must run for the release
to take effect. After the release the block sweeps its contexts for 512 cycles and raises
``ing_tready`` no later than 520 cycles after ``rst_n`` is first sampled high.

The block can be reset while the TCP receive engine and the DMA engine keep running. The assertion
clears ``ing_tready``, ``host_tvalid`` and ``host_desc_tvalid`` through the reset tree of the block,
at any point of the clock period. A flip-flop of a neighbour that samples one of them as it falls
can go metastable, and two flip-flops that sample the same signal can disagree on whether a transfer
took place. The payload outputs (``host_tdata``, ``host_tkeep``, ``host_tlast`` and
``host_desc_tdata``) have no reset and change only at rising edges of ``clk``, so a word that is
taken with valid high is never partly cleared. A reset of the block alone is sequenced as follows.

#. The TCP receive engine must take ``ing_tready`` as low, and the DMA engine must take
   ``host_tvalid`` and ``host_desc_tvalid`` as low, through a gate at its own inputs that is driven
   from its own registers. The gates close at least one rising edge of ``clk`` before ``rst_n``
   falls.
#. ``rst_n`` is asserted and released.
#. The gates open once ``rst_n`` is high again. The three signals are then low, and they rise only
   at rising edges of ``clk``.

While its gate is closed, the TCP receive engine keeps its beat on offer and goes on with the packet
after the reset. The block discards the rest of that packet up to the next start beat. The DMA
engine takes no beat and no descriptor during the reset and closes the cut packet on RESTART
(section Neighbours). A neighbour that is reset together with the block needs no gate.

The SRAM BIST is run as follows.

#. Release ``rst_n`` with ``test_mode`` low.
#. Raise ``bist_en``. ``ing_tready`` falls within two cycles, and no functional client touches the
   macros.
#. Write and read the macros through the ``bist_`` ports. Read data appear four cycles after
   ``bist_re`` is sampled.
#. Lower ``bist_en``.
#. Assert and release ``rst_n``, so that the sweep clears the contexts.
#. Wait for ``ing_tready``, then configure the connections and tasks.

BIST is meant for a block without traffic. If ``bist_en`` rises during traffic, the traffic in
flight is lost and the reset of step 5 is still required.


Scan
----

The block has sixteen scan chains, balanced within one flip-flop, with ``scan_in[15:0]`` and
``scan_out[15:0]`` on the west edge. In ``shift`` the tester drives ``clk`` as ``scan_clk`` at 20 ns
and holds ``scan_en`` and ``test_mode`` high. ``scan_en`` opens all clock gates, and ``test_mode``
passes ``rst_n`` straight to the registers. In functional operation both must be low. The chain
lengths are given in runs/. The macros lose their contents during scan, so a reset follows each test.
