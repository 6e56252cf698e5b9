First clock tree and global route
=================================

Run 8 placed commit 7bc70f7 with the placement repair of commit f694803 and took it through the
clock tree and the repair after it, with the stages that commit 8b9819f holds, which were not yet
committed then. Its global route was stopped by a machine stop in the router's congestion
iterations, and every database of the run was lost with it, so the figures below come from the
logs as they were read during the run.

Constant nets
-------------

Run 7's placed design carried about 28,000 slew, capacitance and fanout violations that the
repair could not reach. The single tie cells of synthesis drove every unused reset pin and tied
SRAM input across the block (343 ns of slew on the macros' tied bank-mask pins), and the scan
enable nets had up to 1,130 loads, because both modes hold ``scan_en`` by case analysis and the
repair skips constant nets. Commit f694803 gives each tie load its own tie cell (9,071
``sg13g2_tiehi`` and 579 ``sg13g2_tielo`` in run 8) and lifts the case analysis while the repair
runs. Run 8 then had 19 small violations left, on the SRAM data outputs (0.07 pF against 0.06 pF)
and on the BIST address.

Placement
---------

Synthesis took 317 s and gave 83,648 logic cells with 18,425 flip-flops. Global placement took
1,305 s, detailed placement 155 s and the repair stage 216 s::

   setup, worst of both corners:
   worst slack max -0.624
   tns max -18.9
   hold, worst of both corners:
   worst slack min -0.618

The 32 worst endpoints were the configuration unit's unframed event counter (-0.62 ns, a 32-bit
ripple carry), followed by three framing engine registers (segment state -0.33 ns, digest flag
-0.32 ns). Commit 6e39506 splits the counter into 16-bit halves with a registered successor of
the upper half.

Clock tree
----------

The tree put the mean register arrival at 3.80 ns at the slow corner and the SRAM early branches
at 3.1 to 3.2 ns. Setup right after the tree was -2.39 ns, on the gating check of a clock gate that
placement had cloned, whose enable came from an ``a22oi`` driving 0.36 pF. The repair stage took
13 minutes at four threads. It added 30 buffers in the electrical repair and 2,675 hold buffers
(2,684 endpoints had failed hold, worst -0.43 ns on scan data pins)::

   setup, worst of both corners:
   worst slack max -0.958
   tns max -24.4
   hold, worst of both corners:
   worst slack min 0.046
   Design area 3522580 u^2 61% utilization.

The worst endpoint was the dispatcher's ``routed_full``. The register arrivals, read from the
repaired database at the slow corner, spread from 3.46 to 4.43 ns (3.65 to 4.27 ns between the
first and the 99th percentile, median 3.99 ns), and the clock gates' median was 3.62 ns, so a
gating check loses about 0.4 ns to its gate's early clock, and up to 1.4 ns. The tree builder
treats the 819 clock gates as sinks with an insertion delay of their own and balances them
against the registers with delay buffers on the register branch, which explains most of the 4 ns
of insertion delay.

Global route
------------

With 50% of Metal2, 30% of Metal3, 15% of Metal4 and 10% of Metal5 kept free, the first routing
pass left overflow, and each congestion iteration took about 1.5 minutes. A probe with 30%, 20%,
10% and 5% also overflowed after its first pass. Both were stopped with the machine at iteration 7,
before a congestion map was written. The placement picture showed the reason that is acted on in
run 9: timing-driven placement packs units to 0.92 locally and leaves wide areas of the band
empty, and the tree and hold buffers then go into the packed areas.
