First synthesis of pta_pi
=========================

The final revision was synthesized with the flow's own settings (``flow/config.mk``, ``ENGINES`` =
3) from the patched copy that ``make pi-rtl`` builds, by ``make pi-synth NUM_CORES=3``, which runs
the rule of ``make synth`` with ``FLOW_DIR=build/pi/flow`` and the files of ``build/pi/rtl``. The
base was synthesized with the same settings by ``make build/engines/3/synth_stat.txt`` into
``build/engines/3``, and gave run 12's count again. Cells are counted by ``scripts/count_cells.py``,
without buffers and ties. The figures below are from RTL commit f0e9192 unless a row names another.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 13 14

   * - Netlist
     - All cells
     - Logic cells
     - Flip-flops
     - Buffers
     - Area (um2)
   * - ``pta``, frozen RTL
     - 179,126
     - 85,696
     - 18,445
     - 93,422
     - 3,430,858
   * - ``pta_pi``, first synthesis, RTL before ed3fc07 (CRC16 as shift loops)
     - 205,966
     - 98,542
     - 19,648
     - 107,416
     - 3,624,197
   * - ``pta_pi``, f0e9192
     - 204,282
     - 97,693
     - 19,659
     - 106,581
     - 3,547,636

The drop adds 11,997 logic cells, 1,214 of them flip-flops, against the 2,500 that the
requirements plan and the 2,850 that the plan's own count gives, so it is 4.8 times its planned
size. The area column is the synthesis area with macros and buffers, and the growth of 0.117 mm2
is an estimate of what placement will see, not a utilization figure. The sign-off size check, run
with ``--only size`` on a configuration in ``build/pi/signoff`` that reads ``signoff/pta_pi.limits.toml``
and this netlist, passes with little room::

   PASS  size         2 of 2 items passed, 41 s
   97693 cells (at most 99000), buffers and ties aside; 66000 planned

Where the cells go
------------------

The flat netlist does not keep modules, so the split below comes from a synthesis of the changed
units alone, each kept as a hierarchy (Yosys ``synth`` and ``abc -D 8695`` with the slow Liberty,
not the flow's script). Its total growth is 10,052 cells against the flow's 11,997.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Module
     - ``pta``
     - ``pta_pi``
     - Growth
   * - ``pta_place_pi`` (new)
     - 
     - 5,639
     - 5,639
   * - ``pta_crc16`` (new)
     - 
     - 1,386
     - 1,386
   * - ``pta_place`` without its submodules
     - 2,010
     - 3,633
     - 1,623
   * - ``pta_place_port``, three engine port stages
     - 1,608
     - 1,869
     - 261
   * - ``pta_framer``, three engines
     - 55,677
     - 56,610
     - 933
   * - ``pta_config``
     - 1,602
     - 1,812
     - 210

Most of the checker is its state. It keeps two whole task contexts (the one in use and the one
fetched for the next record, 2 x 128 bits with their exchange and write-back paths), the previous
beat (128 bits), the descriptor and end-of-record stage and the prediction of the next head, 765
flip-flops in all. The window select that gathers a block-aligned window and the protection field
from two beats is about 1,100 cells, and the CRC16 matrix of a window about 1,400. Outside the
checker, the 29 bits of task position and task index that each PLACED head now carries cost every
engine its open head and descriptor register and two port registers in the placement unit, and the
placement unit gained the head prediction, the second source of the host data port and of the
descriptor FIFO, and the read-modify-write of TASK_PI_WRITE.

The shift loops of the first synthesis
--------------------------------------

The first synthesis wrote each CRC16 step as the bit-serial shift register unrolled over the
window. An unplaced timing report of that netlist (OpenSTA at the slow corner with
``constraints/pta_func.sdc``, ideal clocks, no parasitics and no repair) showed a chain of about
300 gates::

   Startpoint: place.grant[2]$_DFFE_PN0P_
   Endpoint: place.protection.d_crc[9]$_DFFE_PN0P_
          69.02   data arrival time
         -60.77   slack (VIOLATED)

Each step is linear, so ``pta_crc16`` and the checker now form every result bit as the parity of a
constant mask, and each becomes one balanced XOR tree. The next longest path was the 48-bit host
address behind the context select, which the descriptor stage now adds up from registered operands.
The same report on the final netlist, and on the base netlist for comparison, gives these worst
arrivals. They rank the paths before placement and are not timing results.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path group
     - Endpoint
     - Arrival (ns)
   * - ``pta``, whole design
     - ``engines[0].framer.segment_old``
     - 15.14
   * - ``pta_pi``, whole design
     - ``engines[2].framer.skip[10]``
     - 14.63
   * - ``pta_pi``, checker
     - ``place.protection.crc_reg[10]``
     - 14.12

Checks of the drop
------------------

``make pi-lint`` passes. Verilator gives the same 18 warnings on the patched copy as on the frozen
RTL and no other, and Yosys reads the copy with the flow's front-end arguments and finds no problem
in ``check -assert``. The check failed as it must on a patch that added an unread signal to
``pta_config.sv``::

   %Warning-UNUSEDSIGNAL: pta_config.sv: Signal is not driven, nor used: 'idle_probe'
   pi-lint: warnings that the frozen rtl does not give

``make pi-rtl`` stopped on a patch with one context line changed (``Hunk #1 FAILED at 14``,
make exit 2), and left no stamp behind.

``make pi-bench`` runs the base testbench's twelve runs on the patched copy with protection off,
with the config run reading ``tests/cases/pi/config``, and all twelve pass with the base figures
(1000, 1000, 287 and 3). The base config case itself writes ``PI_CONTROL`` and reads both
protection registers, so the final revision fails it by specification. As a smoke test with
protection on, the same testbench read ``tests/cases/pi/workload`` (``make pi-bench-workload``),
``tests/cases/pi/reset`` and, under the name of its order run, ``errors``, ``enables`` and ``live``,
and passed all five. The workload gives ``FIGURE ingress_beats_per_kcycle 999``. A copy of that case
generated with ``PI_CONTROL`` left at 0 also gives 999 on this RTL, and in both the two stall
cycles fall in the first cycles of the window, while the case's 48 configuration commands still
fill the thread queues.

Not checked here: the cases ``good``, ``edges`` and ``interleave``, whose PLACED descriptors of
length 0 the base testbench cannot read, the final revision's own testbench, coverage and mutants,
and every stage after synthesis.

On the RTL after the freeze
---------------------------

The patch applies unchanged to the base RTL with two context slots per thread and one register
for the task grant. ``make pi-synth`` on that combination (commit 79a86c0), counted by
``scripts/count_cells.py`` against the base synthesis of the same RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Netlist
     - Logic cells
     - Flip-flops
     - Chip area (um2)
   * - ``pta``
     - 88,782
     - 19,456
     - 3,537,351
   * - ``pta_pi``
     - 101,167
     - 20,670
     - 3,644,473

The drop adds 12,385 logic cells and 1,214 flip-flops, against the 2,500 cells planned. The size
check's bar (1.5 times the planned cells) was not run on this netlist.

Size cut of the checker
-----------------------

On the current RTL (the walker restructure of run 46) ``make pi-synth NUM_CORES=2`` gave 102,083
logic cells, 11,860 above the base's 90,223 of run 46, and the sign-off size check failed::

   fail cells: 1.0208e+05 cells (at most 99000), buffers and ties aside; 66000 planned

A synthesis of the same RTL with the hierarchy kept (the flow's script with
``SYNTH_HIERARCHICAL=1``) placed 10,643 of a growth of 12,723 cells in ``pta_place_pi`` and
``pta_crc16``. The checker alone, synthesized flat by the flow's script as its own top, gave 10,127
cells, and was synthesized again with one structure at a time taken out. The two task contexts with
their swap, fill and write-back selects came to about 1,730 cells (256 of them flip-flops), the
CRC16 of the window to about 1,800, the funnel to about 1,550, the two 48-bit address adders to
about 540, the six 16 x 16 matrices to about 470, the tag checks to about 450 and the division by
520 to about 300. ABC's mapping moves by a few hundred cells between netlists of equal function, so
these are rough shares.

The changes below keep every output of the placement unit the same in every cycle, and every output
of each engine's output stage but one unused field.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Why the outputs stay the same
   * - The two task contexts stay in two registers, and a swap turns a one-bit pointer. Each
       register loads the read data through three clock gates (the base fields, the seed and the
       end state), in place of two 128-bit exchange paths.
     - A swap exchanged the held and spare contexts together with their pending updates, and the
       registers hold the same values after the same updates made in place.
   * - The placement unit keeps the fields of a task command in the checker's first context
       register, and its own 128-bit field register and the select of the task port's write data
       go.
     - A task command is taken only after both contexts are written back and it drops them, so
       neither register is read as a context before the command has completed.
   * - A waiting descriptor takes its base address, task and connection from the held context and
       the record registers, and both descriptor paths share one adder (65 flip-flops fewer).
     - A protected head needs the descriptor stage free, so no head can swap the contexts or start
       a record while a descriptor waits.
   * - Clock gates in place of the load selects of the register copies, the record state, the flush
       fields, the descriptor stage and the fetched task index (twelve gates in all with the
       context registers).
     - Each register takes the same value in the same cycle.
   * - The host word of a protected or a passing transfer is selected once, in the checker.
     - Same select, one level instead of two.
   * - The bypass of a written end state into a head's context and the flush's selects of the CRC16
       state and first lane go.
     - The tail check holds off a head whose task's end state is being written, and a flush follows
       a beat that completed its first window and is never a head.
   * - The open head register of each engine's output stage leaves out the task position (20
       flip-flops an engine), which the walker's packet register holds.
     - Both load when a packet opens, with the same position. Only when a framing error turns the
       packet raw in that cycle does the head keep another position, which no unit reads from a raw
       head.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Netlist (``make pi-synth NUM_CORES=2``)
     - All cells
     - Logic cells
     - Flip-flops
     - Area (um2)
   * - ``pta_pi``, RTL of commit 0bbd9f8
     - 207,529
     - 102,083
     - 22,213
     - 3,742,243
   * - ``pta_pi``, size cut of the checker, commit 3e77abe
     - 200,740
     - 98,869
     - 21,952
     - 3,681,796

The drop now adds 8,646 logic cells to the base of run 46, whose RTL is unchanged
(``git diff`` of ``rtl/`` and ``tb/`` against the main line is empty). The sign-off size check passes once the row
``pta_pi:size:cells`` leaves ``signoff/pending`` (with the row kept it failed on that row alone)::

   PASS  size         2 of 2 items passed, 25 s
   cells pass 98869 cells (at most 99000), buffers and ties aside; 66000 planned

The margin of 131 cells is smaller than the scatter of the mapping. A variant that also derived the
4-bit window edge from the byte register, with the same outputs, gave 99,444 logic cells, so any
later change to the RTL of ``pta_pi`` can take the count over its limit again. The 98,000 that
would leave room for such changes was not reached.

Every change was checked by simulation, not by a formal tool. The twelve runs of the ``pta_pi``
bench were built a second time with the placement unit and the three engine output stages of
commit 0bbd9f8 beside the new ones, on the same inputs, and every output of both compared in each
cycle (the task port's address and write enable only with a request, its write data only with a
write). No output differed in any run. The comparison reported differences at once on a copy with
an address offset one byte off and on a copy with one bit of the open head's position inverted.
That harness is not kept.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Commit 0bbd9f8
     - Commit 3e77abe
   * - ``make pi-rtl pi-lint``
     - not run
     - patch applies without fuzz, 26 Verilator warnings, all also on the frozen RTL, Yosys check
       passes
   * - ``make bench-pi SIGNOFF_CORES=2``
     - bench 15 of 15 (inside the mutants run below)
     - bench 15 of 15, figures 999, 999, 1000, 995, 287 and 3 as before
   * - ``make pi-bench SIGNOFF_CORES=2``
     - not run
     - bench 15 of 15, figures 1000, 1000, 995, 287 and 3
   * - ``signoff run signoff/pta_pi.toml --only lock,design,bench,coverage,mutants``
     - 98.46% of lines (3,133 of 3,182), 97.38% of branches (1,340 of 1,376), mutants 27 of 30 and
       19 of 20, at one thread in 45 min 36 s
     - 98.46% of lines (3,137 of 3,186), 97.40% of branches (1,348 of 1,384), mutants 27 of 30 and
       19 of 20, at two threads in 23 min 21 s

The four survivors are the base revision's own, as before (the next page of table row 19,
``context_conn`` of engine 2, the inverted clock into a park entry's gate and ``context_valid`` set
before the read data). Three drawn mutants fell in code of the drop (the new task read input of the
checker, the end-state write and a lane compare of ``pta_crc16``), and the bench caught all three.
The lock check reported N/A in both runs, because this checkout has no locked limits beside it.

An unplaced timing report of both netlists (OpenSTA at the slow corner with
``constraints/pta_func.sdc``, ideal clocks, no parasitics and no repair, as in section The shift
loops of the first synthesis) ranks the paths that the change touches. The figures are arrivals
before placement, not timing results.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints
     - Commit 0bbd9f8 (ns)
     - Commit 3e77abe (ns)
   * - Checker flip-flops, data pins
     - 13.69 (``d_crc[2]``)
     - 13.06 (``crc_reg[10]``)
   * - Checker clock gates, enable pins
     - 9.03 (``carry_gate``)
     - 8.69 (``context_slot[1].state_gate``), 8.67 (``capture_gate``)
   * - Descriptor FIFO of the placement unit
     - 11.57
     - 11.09
   * - Host data port
     - 10.97
     - 10.95

Not run: placement and timing of the new netlist. The twelve new clock gates take late enables
(``process_beat``, ``process_head`` and the chunk capture all depend on the take of the engine
select), and the address adder now sits behind a 21-bit select of its offset, so both need a look
at the first placement of ``pta_pi``. The gate-level simulation, the equivalence check, the
four-state simulation after reset and the context spacing assertion were not run on ``pta_pi``.

Second size cut
---------------

The mends of the framing and digest edges, the hold count and the host payload registers in the
base RTL added 781 logic cells to ``pta_pi``, and on the RTL of commit 070c292 ``make pi-synth
NUM_CORES=2`` gave 99,650 logic cells against the limit of 99,000. The checker's share was looked
at again with the placement unit synthesized as its own top by the flow's script (``ENGINES`` = 3,
one structure changed at a time). Two structures stood out. The byte funnel of the windows was a
256-bit shift, which synthesis mapped to a tree of two-way selects, and the flow maps every adder
to a Kogge-Stone prefix network, which at 29 to 48 bits takes several times the cells of a carry
chain. The placement unit alone went from 14,379 logic cells to 13,347 with the funnel change, and
from there to 12,041 with the carry chains. ABC's mapping moves by about 150 cells between netlists
of equal function, so these unit figures are rough shares.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - Why the outputs stay the same
   * - The funnel takes byte k + 1 + edge of the carried and the current beat through two ranks of
       kit four-way multiplexers, by the low and the high half of the edge.
     - Same bytes, with the bytes past the current beat zero as in the shift.
   * - The host address, the reference tag and the product of the division by 520 are carry
       chains written bit by bit.
     - Same sums.
   * - The three context fields that a head reads (seed, CRC16 state and flags) come from the two
       slots and the read data through one four-way multiplexer a bit.
     - Same select, one level instead of two.
   * - The base fields of a task command enter the first context slot without the clear for the
       protection-information commands.
     - Both of those commands load the base fields from their read before the slot is written
       back or reported.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Netlist (``make pi-synth NUM_CORES=2``)
     - All cells
     - Logic cells
     - Flip-flops
     - Area (um2)
   * - ``pta_pi``, RTL of commit 070c292
     - 202,296
     - 99,650
     - 21,958
     - 3,692,705
   * - ``pta_pi``, funnel only, commit 4c3279e
     - 200,388
     - 98,821
     - 21,958
     - 3,688,852
   * - ``pta_pi``, second size cut, commit 1acfe1b
     - 196,885
     - 97,055
     - 21,958
     - 3,665,542
   * - ``pta_pi``, same checker with named generate blocks, commit 9a374e9
     - 196,479
     - 96,859
     - 21,958
     - 3,662,610

The two netlists of equal function at commits 1acfe1b and 9a374e9 differ by 196 cells, which is the
mapping's scatter. The drop now adds 6,582 logic cells to the base's 90,277, whose RTL is unchanged
(``rtl/`` and ``tb/`` are those of commit 070c292). The sign-off size check passes on the new
netlist once the row ``pta_pi:size:cells`` leaves ``signoff/pending`` (with the row kept it failed
on that row alone, because nothing failed under it)::

   PASS  size         2 of 2 items passed, 22 s
   96859 cells (at most 99000), buffers and ties aside; 66000 planned

The changes of commits 4c3279e and 1acfe1b were checked by simulation, not by a formal tool. The
twelve runs of the ``pta_pi`` bench were built with Verilator a second time with the placement unit
of commit 070c292 (checker and CRC16 renamed) bound beside the new one, on the same inputs, and
every output of both was compared in each cycle, the task port's address and write enable only with
a request and its write data only with a write. No output differed in any run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs
     - Cycles compared
     - Protected transfers
     - Task port requests
   * - ``pi_workload``
     - 23,249
     - 18,944
     - 544
   * - ``pi_good``, ``pi_errors``, ``pi_enables``
     - 19,635
     - 7,368
     - 277
   * - ``pi_edges``, ``pi_interleave``, ``pi_live``
     - 17,170
     - 8,565
     - 344
   * - ``reset``, ``pi_reset``, ``pi_cut``
     - 21,971
     - 393
     - 26
   * - the other eight runs (protection off)
     - 299,162
     - 0
     - 95

The comparison reported differences at once on a variant that also selected the peeked head by the
index of the picked engine, where a cycle without a pick shows engine 0's head instead of zero.
There ``host_tdata`` differed in 423 cycles of ``pi_workload``, in one of ``pi_good`` and in 1,114
of ``pi_edges`` (once with ``host_tkeep``), and the bench still passed. Those cycles were not traced
to ``host_tvalid``. The likely path is the host port register, which loads the checker's word
whenever it is free, and that word depends on the prediction registers in a head cycle. That variant
was left out. The harness is not kept. The run ``errors`` with ``backpressure`` fails in its last
case, ``sustained``, in both units alike, as recorded in the pending list.

An unplaced timing report of both netlists (OpenSTA at the slow corner with
``constraints/pta_func.sdc``, ideal clocks, no parasitics and no repair, as in section The shift
loops of the first synthesis) ranks the paths that the changes touch. The figures are arrivals
before placement, not timing results.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoints
     - Commit 070c292 (ns)
     - Commit 1acfe1b (ns)
   * - Checker flip-flops, data pins
     - 13.21 (``crc_reg[14]``)
     - 22.67 (``crc_reg[4]``)
   * - Checker prediction registers
     - 10.68 (``prep_byte[9]``)
     - 11.41 (``prep_byte[9]``)
   * - Checker clock gates, enable pins
     - 9.24 (``capture_gate``)
     - 10.08 (``capture_gate``)
   * - Descriptor FIFO of the placement unit
     - 11.53
     - 12.80
   * - Host data port
     - 10.84
     - 20.10

The window and the host word now arrive about 9 ns later, and the report shows why: each bit of the
edge drives the select of a whole rank of the funnel, and on the worst path one ``sg13g2_buf_1``
drives 249 select pins with a 14.4 ns slew (10.66 ns on that net alone). Synthesis leaves such nets
to the repair at placement, so the funnel's select nets and the carry chains (0.7 ns more at the
prediction registers, 1.3 ns more at the descriptor FIFO) must be looked at in the first placement
of ``pta_pi``.

``make pi-lint`` found two new Verilator warnings in the funnel of commit 4c3279e (an unnamed
generate block and unused select inputs), so commit 9a374e9 names the blocks and declares the inputs
only where a multiplexer reads them. Yosys ``equiv_make`` and ``equiv_simple`` proved the checker of
that commit equal to the one of commit 1acfe1b (10,819 of 10,819 equivalence cells, with plain
models of the four-way multiplexer and clock gate cells), and failed on a copy with the inputs past
the stream tied high (264 unproven). ``make pi-lint`` then passes with 26 Verilator warnings, all of
them also on the frozen RTL. ``make bench-pi SIGNOFF_CORES=2`` passed 14 of 15 items on commit
1acfe1b and again on commit 9a374e9, the miss being the known ``sustained`` case of the run
``errors`` with ``backpressure`` (ERROR cycle 70592), with the figures 989, 989, 995, 995, 287 and 3
both times.

Not run: placement and timing of the new netlist, coverage and mutants, the gate-level
simulation, the equivalence check of the whole design and the context spacing assertion on
``pta_pi``.

A further cut was found but not taken. The sixteen XOR trees of the CRC16 window share pairs of
window bits, and a greedy pair selection that keeps the depth at eight levels needs 425 two-input
XOR in place of 1,016, while ``pta_crc16`` synthesized alone maps to 2,082 logic cells. An ABC
``cec`` of such a network against the present module did not end within ten minutes, and a Yosys
SAT proof was stopped by its time limit too, so the network would need another check than the
lockstep simulation alone.
