Header field copies in the walker, and run 58
=============================================

Runs 55 to 57 missed setup in engine 0's walker, from ``walk.header_select`` to
``walk.list_count``, with about 11 ns of logic at global route (runs/route-twelfth.rst). The header
fields that the framing check and the pass limits read came from the output queue through the
entry select that ``header_select`` drives, and the AHS compare of the framing check stood in front
of ``pass_go``::

   fail setup/func/slow_1p08V_125C: -3.3433 ns (at least 0), engines[0].framer.walk.header_select[1]$_DFFE_PN0P_/Q
        to engines[0].framer.walk.list_count[2]$_DFF_PN0_/D

Change
------

The walker keeps BHS bytes 0 to 7 (opcode, final flag, AHS length, data segment length) and bytes
16 to 19 (the initiator task tag) in registers of its own, which take the lanes of their queue
entries as the queue writes them, as the buffer offset copy already did. The framing check, the
length fields, the lookup request and the DATAIN descriptor start from these registers.
``header_offset`` comes from the offset copy. Assertions check each copy against the queue wherever
it is used. On copies of the RTL outside the repository with one fault each (the copy of bytes 0 to
7 without its enable, the tag copy following the wrong entry, the offset copy skipping pass cycles)
each assertion fired in the headers and workload runs of ``make context-spacing``.

Placement trials
----------------

Placements of the walker change alone, on the flow of commit cbe221e at four threads (``make
place``, ``flow/resize.tcl``, slow corner after the placement repair):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Setup
     - TNS
     - Logic cells
   * - commit aa64472 (RTL of run 57)
     - -2.363 ns
     - -1,922.9 ns
     - 91,370
   * - bytes 0 to 7 copied (commit 56cf45a)
     - -1.692 ns
     - -967.5 ns
     - 91,112
   * - bytes 16 to 19 copied as well (commit 4bc4c12)
     - -1.170 ns
     - -709.8 ns
     - 90,356

After commit 4bc4c12 the worst path from ``header_select`` meets setup by 5.961 ns (it feeds only
the copies' lane gates), and the worst endpoints lie together near -1.15 ns: ``task_base`` from the
thread control through the job start, ``digest_miss``, ``crc`` and ``store_pending_value`` from
``remaining`` through the CRC32C, the thread control's ``skip`` and ``segment_old``, and
``list_count`` behind ``pass_go``.

The same placement on commit 34440cd, which adds the mends of the ingress rate (runs/throughput-uneven.rst),
the cell savings in the CRC32C, BIST port and context arbiter and the shared thread's mend, reads
-1.679 ns (TNS -835.7 ns, 90,441 logic cells). Its worst path runs from engine 2's ``framer.slot``
to ``ctxarb.conn_held_high[172]`` through a chain of 30 ``rebuffer`` buffers that the placement
repair strung on a side branch, and the next endpoints read -1.57 to -1.27 ns in the output
queue's ``descriptor`` and ``free_entries``, the thread control's ``skip``, ``store_pending_value``
and the read scheduler's ``read_index``.

Run 58
------

Run 58 builds the RTL of commit e4917a7, which adds the descriptor FIFO of three entries, with the
flow of commit cbe221e from synthesis, at four threads up to the placement, six for the tree and
eight for global route, as run 57. Synthesis gives 90,851 logic cells (run 57: 91,370).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage, setup at the slow corner
     - Run 53 (RTL of 3ae98ad)
     - Run 57 (RTL of 8810493)
     - Run 58 (RTL of e4917a7)
   * - Placement repair
     - -1.614 ns (TNS -1,982.4)
     - -2.363 ns (TNS -1,922.9)
     - -1.131 ns (TNS -492.5)
   * - Tree and its repair
     - -1.233 ns (TNS -1,112.3)
     - -2.420 ns (TNS -1,850.9)
     - -1.146 ns (TNS -138.8), hold +0.050 ns
   * - Global route, before its repair
     - -2.693 ns
     - -3.800 ns
     - -1.542 ns (TNS -363.5)
   * - Global route, after its repair and antenna rounds
     - -1.802 ns (TNS -1,101.9)
     - -2.934 ns (TNS -2,241.8)
     - -2.686 ns (TNS -352.2), hold +0.051 ns

Global route has no overflow in any layer (Metal2 63%, Metal3 66%), with 17.77 m of wire and 69% of
the core in use. The setup repair at global route ended at -1.118 ns (endpoint TNS -169.0)::

    final |       5 |     949 |      514 |      0 |   514 |    +0.3% |   -1.118 |     -142.1 |     -169.0 |   1038 | engines\[0\].framer.walk.list_count\[2\]$_DFF_PN0_/D

and the three antenna rounds behind it (243 diodes, 18 jumpers) left -2.686 ns. The worst path then
runs from engine 0's ``walk.out.fill[0]`` through the output queue's room and the pass decision to
``walk.list_count[2]``, 10.1 ns from its clock pin to the endpoint through 35 cells, and the next
from ``framer.slot`` to ``ctxarb.conn_held_high[2]`` at -2.657 ns. The header decision no longer
appears among the worst paths, but the pass decision behind the output queue's fill does, and only a
register in front of it would take it off the cycle.

Run 58 was stopped after global route. Detailed routing waits for the rest of the mend of the ingress
rate (runs/throughput-uneven.rst), so that the block is routed once for it, and its slack at global
route is not near enough to the clock to start it. Not run on run 58: detailed route, the routed
repair, extraction, the sign-off and the routed checks.
