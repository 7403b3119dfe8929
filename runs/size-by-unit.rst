.. Written by scripts/size_by_unit.py from the results of run clean-463c227 (commit 463c227).

Size by unit, run clean-463c227
===============================

These tables count the cells of run clean-463c227 (commit 463c227) by the RTL unit they belong to. The synthesized netlists and final DEFs read are the files whose sha256 sign-off recorded in its reports. Flops, clock gates and macros keep their RTL instance names, so their unit is read from the name. Combinational cells lose their names, so each is counted with the unit that owns the most named cells in its fan-in and fan-out cones. Flops that reach more than 8 named cells (reset, selects and common operands) are left out of the fan-in. Logic between two units (a read port, a write multiplexer) can therefore land on either side of the RTL border, and the lookup pipeline includes the four way compares.

Placed instances are the cells sign-off counts, without fillers, decaps, tap cells and macros. Cells that layout added are counted by kind in the rows marked (added). The hold and repair cells are also listed with the unit of the nearest cell they drive, and repair cells include the logic that timing repair restructured.

Partition (vdb_partition)
-------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - inverters
     - other cells
     - synthesized
     - placed
     - hold buffers
     - of them on scan paths
     - repair cells
     - macros
   * - port registers
     - 201
     - 59
     - 9
     - 269
     - 269
     - 429
     - 36
     - 4
     - 0
   * - reset tree
     - 4
     - 3
     - 1
     - 8
     - 8
     - 2
     - 0
     - 0
     - 0
   * - intake FIFO
     - 1,787
     - 171
     - 1,516
     - 3,474
     - 3,468
     - 10
     - 6
     - 312
     - 0
   * - write-back FIFO
     - 191
     - 53
     - 141
     - 385
     - 384
     - 2
     - 2
     - 19
     - 0
   * - lookup pipeline
     - 293
     - 116
     - 178
     - 587
     - 582
     - 13
     - 10
     - 20
     - 0
   * - pending table
     - 2,149
     - 897
     - 3,817
     - 6,863
     - 6,832
     - 25
     - 14
     - 551
     - 0
   * - stash
     - 1,573
     - 394
     - 1,558
     - 3,525
     - 3,482
     - 27
     - 26
     - 292
     - 0
   * - insert engine
     - 174
     - 95
     - 303
     - 572
     - 563
     - 7
     - 3
     - 34
     - 0
   * - valid store
     - 1,024
     - 1,097
     - 1,956
     - 4,077
     - 4,063
     - 5
     - 4
     - 222
     - 0
   * - way memories
     - 0
     - 2
     - 14
     - 16
     - 15
     - 56
     - 0
     - 136
     - 4
   * - output ports
     - 0
     - 0
     - 17
     - 17
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all units
     - 7,396
     - 2,887
     - 9,510
     - 19,793
     - 19,666
     - 576
     - 101
     - 1,590
     - 4
   * - clock tree (added)
     -
     -
     -
     -
     - 366
     -
     -
     -
     -
   * - hold buffers (added)
     -
     -
     -
     -
     - 576
     -
     -
     -
     -
   * - repair buffers (added)
     -
     -
     -
     -
     - 1,567
     -
     -
     -
     -
   * - port buffers (added)
     -
     -
     -
     -
     - 239
     -
     -
     -
     -
   * - restructured logic (added)
     -
     -
     -
     -
     - 23
     -
     -
     -
     -
   * - tie cells (added)
     -
     -
     -
     -
     - 30
     -
     -
     -
     -
   * - others (added)
     -
     -
     -
     -
     - 0
     -
     -
     -
     -
   * - placed instances
     -
     -
     -
     -
     - **22,467**
     -
     -
     -
     -

Synthesis wrote 19,793 standard cells, which is sign-off's ``synth_cells`` (19,793). Layout removed 127 of them and added 2,801, which gives 22,467 placed instances, the ``placed_cells`` figure of sign-off's report build/signoff/vdb_partition/report.json.
Every flop was swapped to its scan twin in place, which adds no instance and takes the flops' area from 2,156.7 to 2,709.3 um2 (a factor of 1.26).
Of the 576 hold buffers, 101 sit on scan paths alone, so every load they reach is a scan input.

Top (vdb_top)
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - inverters
     - other cells
     - synthesized
     - placed
     - hold buffers
     - of them on scan paths
     - repair cells
     - macros
   * - reset tree
     - 12
     - 10
     - 2
     - 24
     - 24
     - 7
     - 1
     - 7
     - 0
   * - ingress and hash
     - 461
     - 336
     - 1,143
     - 1,940
     - 1,938
     - 390
     - 7
     - 215
     - 0
   * - dispatch queues
     - 3,388
     - 314
     - 5,458
     - 9,160
     - 9,113
     - 74
     - 72
     - 982
     - 0
   * - dispatch credits and room check
     - 20
     - 13
     - 40
     - 73
     - 73
     - 0
     - 0
     - 5
     - 0
   * - spine stages
     - 1,015
     - 835
     - 36
     - 1,886
     - 1,885
     - 362
     - 34
     - 263
     - 0
   * - response buffers
     - 2,934
     - 457
     - 2,006
     - 5,397
     - 5,390
     - 77
     - 77
     - 417
     - 0
   * - reorder unit
     - 1,308
     - 1,053
     - 2,536
     - 4,897
     - 4,873
     - 147
     - 11
     - 608
     - 4
   * - mirror
     - 2,048
     - 194
     - 4,862
     - 7,104
     - 6,511
     - 48
     - 47
     - 1,470
     - 0
   * - write-back queues
     - 624
     - 223
     - 1,174
     - 2,021
     - 1,998
     - 18
     - 16
     - 162
     - 0
   * - retire
     - 97
     - 87
     - 173
     - 357
     - 357
     - 405
     - 2
     - 16
     - 0
   * - egress FIFOs
     - 656
     - 349
     - 628
     - 1,633
     - 1,627
     - 559
     - 8
     - 185
     - 0
   * - counters
     - 380
     - 189
     - 923
     - 1,492
     - 1,438
     - 21
     - 1
     - 153
     - 0
   * - AXI4-Lite slave
     - 126
     - 182
     - 327
     - 635
     - 635
     - 185
     - 3
     - 78
     - 0
   * - partitions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 22
     - 0
     - 592
     - 4
   * - output ports
     - 0
     - 0
     - 33
     - 33
     - 3
     - 7
     - 0
     - 315
     - 0
   * - all units
     - 13,069
     - 4,242
     - 19,341
     - 36,652
     - 35,865
     - 2,322
     - 279
     - 5,468
     - 8
   * - clock tree (added)
     -
     -
     -
     -
     - 1,004
     -
     -
     -
     -
   * - hold buffers (added)
     -
     -
     -
     -
     - 2,322
     -
     -
     -
     -
   * - repair buffers (added)
     -
     -
     -
     -
     - 4,405
     -
     -
     -
     -
   * - port buffers (added)
     -
     -
     -
     -
     - 366
     -
     -
     -
     -
   * - restructured logic (added)
     -
     -
     -
     -
     - 1,063
     -
     -
     -
     -
   * - tie cells (added)
     -
     -
     -
     -
     - 310
     -
     -
     -
     -
   * - others (added)
     -
     -
     -
     -
     - 0
     -
     -
     -
     -
   * - placed instances
     -
     -
     -
     -
     - **45,335**
     -
     -
     -
     -

Synthesis wrote 36,652 standard cells, which is sign-off's ``synth_cells`` (36,652). Layout removed 787 of them and added 9,470, which gives 45,335 placed instances, the ``placed_cells`` figure of sign-off's report build/signoff/vdb_top/report.json.
Every flop was swapped to its scan twin in place, which adds no instance and takes the flops' area from 3,812.7 to 4,790.9 um2 (a factor of 1.26).
Of the 2,322 hold buffers, 279 sit on scan paths alone, so every load they reach is a scan input.

Both levels
-----------

The block places 4 x 22,467 + 45,335 = 135,203 instances. Sign-off's ``all_levels_cells`` (115,713) is a different figure, the synthesized cells without buffers and ties, 4 x 19,774 + 36,617.
