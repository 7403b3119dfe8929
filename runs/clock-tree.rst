Clock tree and hold across the hierarchy
========================================

The runs below start from run clean-8c0446b, on its RTL (commit 8c0446b), with the changes named in each section. Their scripts landed with the commit that adds this record. The RTL with the retry changes of the next commit was not part of them.

The aims were a flat skew of at most 80 ps at SS over all registers of the block and a flat hold
slack of at least +5 ps, with every sign-off check that passed before still passing. The clean run
gave 89.1 ps and +1.9 ps. Run clock-a3 gives 47.7 ps and +29.9 ps at SS, and 51.5 ps and +11.0 ps
at FF.

The partition's tree
--------------------

We read the tree of clean-8c0446b from its clock-tree database with placement parasitics and the
clock wires on M5. Every register sits five cells below the ``clk`` port, and the four SRAMs come
after them:

.. list-table::
   :header-rows: 1

   * - sinks
     - count
     - path from the port
     - late arrival at SS (min / mean / max)
   * - registers behind a clock gate
     - 5,392
     - buffer, buffer, ICGx1, buffer, leaf buffer
     - 264 / 274 / 288 ps
   * - free registers
     - 1,959
     - five buffers
     - 264 / 278 / 300 ps
   * - clock gates (68)
     - 68
     - two or three buffers
     - 115 / 143 / 180 ps
   * - SRAM clock pins
     - 4
     - four buffers and a copy of a leaf buffer
     - 290 / 304 / 316 ps

Each BUFx12f stage costs 44 to 56 ps at SS, and the port with its wire another 17 ps. The depth
comes from the gated branches. The tree builder puts one buffer right behind every clock gate
(its output net is about 1 um long), and the gate's 32 to 104 registers are spread over 30 to
140 um of the partition, so that buffer drives three or four leaf buffers. The gates sit at the
second or third level, and the builder balances the free registers to the same five levels. The
capture clock of a stash register at SS (early derates, from clean-8c0446b's clock-tree report):

::

   clk (in)                                     14.5   14.5
   clkbuf_0_clk/Y            BUFx12f_R          44.3   58.8
   clkbuf_leaf_3_clk/Y       BUFx12f_R          37.1   95.9
   u_stash.g_entry[3].u_gate.u_icg/GCLK         40.1  135.9
   clkbuf_0__07883_/Y        BUFx12f_R          43.4  179.3
   clkbuf_leaf_1__07883_/Y   BUFx12f_R          42.5  221.8

We tried four ways to take a level out at the clock-tree stage, and none did: ICGx3 and ICGx5 in
place of ICGx1 (the builder still puts a buffer behind each gate), copies of each gate for every
32 of its registers, placed among them (148 copies, still depth 4 to 6, 280 ps), the builder's
``-clone_clock_gates`` (no copy made), and ``-sink_clustering_size 64`` or BUFx16f and BUFx24 in
the buffer list (depth 5 to 6, 272 ps). LVT buffers in place of RVT ones took 50 ps out at the same
depth (registers 212 to 238 ps), and we kept them.

Hold buffers by kind
--------------------

A hold buffer is counted by the pins that its output reaches through further buffers and by the
cell that drives its input:

.. list-table::
   :header-rows: 1

   * - level, run
     - scan shift
     - SRAM or regfile inputs
     - ports, other
     - total
   * - partition, clean-8c0446b
     - 4,265
     - 603
     - 0
     - 4,868
   * - partition, clock-a1
     - 85
     - 465
     - 0
     - 550
   * - partition, clock-a3
     - 108
     - 606
     - 0
     - 714
   * - top, clean-8c0446b
     - 5,930
     - 2,834
     - 0
     - 8,764
   * - top, clock-a1
     - 4,739
     - 1,796
     - 0
     - 6,535
   * - top, clock-a3
     - 159
     - 1,288
     - 0
     - 1,447

No hold buffer sat on a port path or between ``clk`` and ``axil_clk``. The scan chains were
stitched by location before the tree existed, so that 5,398 of the partition's 7,334 shift paths
between flops (counted on the tree of clock-a1) ran between different leaf buffers, mostly behind different clock gates. Such a path
carries the derates of two separate branches of about 200 ps each, which a direct QN to SI
connection can't cover. The macros need 50 ps of hold on every input, and their clock came about
30 ps after their registers.

Attempts
--------

clock-a1 (partition only, top flow unchanged) took three fixes into the partition:

- LVT buffers for the tree (``PARTITION_CTS_ARGS``).
- The chains put in tree order after the tree is built and before hold repair
  (``flow/common/scan_reorder.tcl``). Each chain keeps its flops and its two ends. The flops in
  between are grouped branch by branch down to the leaf, with groups in the order of their mean
  place in the old chain. Shift paths between leaf buffers fell from 5,398 to 990.
- Each SRAM clocked by a buffer on the nearest net two levels above the registers, placed at that
  tap and moved toward the SRAM where the tap is more than 40 um away (the first try left the
  buffer at a tap 85 um away, and the pin's slew at global route read 89.9 ps). The SRAMs now
  arrive level with their registers (214 to 234 ps against 212 to 240 ps).

clock-a2 took the same fixes into the top: the scan chains in tree order, and the regfiles clocked
like the SRAMs (``flow/common/macro_clock.tcl``, shared by both levels). The top's hold buffers
fell from 6,535 to 1,447, but flat hold failed at SS:

::

   FAIL hold func slow: WNS -4.5 ps, TNS -4.6 ps
   Startpoint: s_edge_tdata[47] (input port clocked by clk)
   Endpoint: u_ingress.ingress_edge[47]$_DFF_P_
                         474.5  474.5   clock network delay (propagated)
                         583.1  591.1   clock uncertainty

Port delays count from the mean clock arrival. Flat timing takes the mean over the partitions'
29,404 registers too, and these arrived 20 to 40 ps ahead of the top's (clock-a1 at SS: top 562 to
594 ps, partitions 527 to 570 ps). The mean in flat timing is thus earlier than the one the top was
repaired against, and the top's inputs lose that much hold. The top's tree builder balances a
partition by its view's clock tree paths, which span its earliest and latest sinks (155 and
197 ps at SS), not the mean of its registers.

clock-a3 writes the mean register latency of each corner next to the partition's views
(``vdb_partition_slow_latency.txt``: 192.9 ps) and puts BUFx6f cells in front of each partition's
clock pin until the pin lies that far ahead of the mean of the top's registers. A step that would
overshoot further than it falls short is taken back. The log of the top's tree:

::

   u_partition0: 2 delay buffers, clock pin from 376.0 to 422.2 ps against 422.9 ps
   u_partition1: 1 delay buffers, clock pin from 404.5 to 430.2 ps against 422.9 ps
   u_partition2: 1 delay buffers, clock pin from 405.1 to 430.5 ps against 422.9 ps
   u_partition3: 1 delay buffers, clock pin from 396.8 to 421.9 ps against 422.9 ps

We also tried the SRAMs one level earlier still (a tap three levels above the registers) at the
clock-tree stage. All four then hung on one net 38 to 84 um away, arrived level with the
registers all the same, and their wires slowed that net's registers by 30 ps, so we kept two
levels.

Results
-------

Flat figures come from ``make targets`` with sign-off's extracted SPEF of each top (``--only
parasitics``). Partition and top setup and hold are the flows' final reports, which use the flow's
own extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - clean-8c0446b
     - clock-a1
     - clock-a2
     - clock-a3
   * - partition insertion delay at SS, mean of registers (sign-off)
     - 240 ps (clean-f27be97)
     - 199 ps
     - as clock-a3
     - 199 ps
   * - partition latency at SS, early min / late max (flow's final report)
     - 205.0 / 293.2 ps (SRAM)
     - 169.0 / 232.5 ps
     - as clock-a3
     - 168.5 / 236.5 ps
   * - partition setup / hold (sign-off)
     - +67.2 / +11.5 ps
     - +82.5 / +8.4 ps
     - as clock-a3
     - +88.5 / +13.4 ps
   * - partition skew, clock slew (sign-off)
     - not kept
     - 30.3 ps, 34.5 ps
     - as clock-a3
     - 32.6 ps, 32.9 ps
   * - partition placed instances (flow's final report)
     - 27,025
     - 22,489
     - 22,658
     - 22,658
   * - top setup SS / hold SS / hold FF (flow)
     - +8.0 / +28.3 / +11.2 ps
     - +6.3 / +21.1 / +10.3 ps
     - +10.6 / +7.3 / +4.5 ps
     - +12.7 / +30.0 / +11.2 ps
   * - top instances
     - 51,878
     - 49,302
     - 44,392
     - 44,447
   * - top setup / hold (sign-off)
     - +13.4 / +10.8 ps
     - not run
     - not run
     - +32.1 / +11.0 ps
   * - flat skew SS / FF
     - 89.1 / 62.4 ps
     - 66.7 / 47.3 ps
     - not run
     - 47.7 / 51.5 ps
   * - flat hold SS / FF
     - +1.9 / +4.9 ps
     - +16.6 / +10.4 ps
     - -4.5 / +2.1 ps
     - +29.9 / +11.0 ps
   * - flat setup SS
     - +9.1 ps
     - +2.0 ps
     - +0.7 ps
     - +21.4 ps

In clock-a3 the partitions' registers arrive 3 to 12 ps after the top's at SS (top mean 571.8 ps,
partitions 575.4 to 584.0 ps) and 9 to 18 ps after at FF. The view's mean is taken with an ideal
edge at the clock pin, and the top's edge there (28 ps) adds the rest.

Sign-off's timing group (``--only timing``: parasitics, electrical, slack, corners, exceptions,
clocks, constrained, sdc) passes on the partition of clock-a1 and of clock-a3 and on the top of
clock-a3, whose clock figures read 575 ps of latency, 28.0 ps of skew and 35.3 ps of slew. On
clock-a3, structure, equiv and crossings pass at both levels, and so do placement and routing
(antenna is N/A for the kit). A second make of both levels from the final files gave the same
final reports. The scan shift
simulations pass on the routed netlists of clock-a3 (``make check-scan-top`` with
``SCAN_PARTITION_DEF`` and ``SCAN_TOP_DEF`` set to the final DEFs):

::

   chains 17, flops 7351, longest 433, mismatches 0
   SCAN PASS 17 chains, longest 433, 2165 cycles
   chains 98, flops 42473, longest 447, mismatches 0
   SCAN PASS 98 chains, longest 447, 2235 cycles

Next step
---------

What is left of the hold buffers sits at the macros' inputs, whose 50 ps hold wants their clock
about 40 ps ahead of the registers at FF. A branch of two buffers from the root buffer's net, one
at the tap and one at the SRAM, gave that at the clock-tree stage (SRAMs 193 to 202 ps, registers
227 to 257 ps at SS), but the four long taps slowed the whole tree by 15 ps. One shared first
buffer should keep the tree as it is. This was not carried into a run.

Not run or not checked
----------------------

- Sign-off's function group, rtl, gatesim, macros, grid, power, ir, drc and lvs, on either level.
- The partition's SRAM input hold buffers came out at 465 and 606 in two runs whose SRAM clocks
  were the same and whose instance names differed. We did not look further.
- ``runs/signoff.csv`` still holds the figures of clean-8c0446b, so the record check will fail
  until it is written again.
