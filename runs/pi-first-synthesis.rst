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
