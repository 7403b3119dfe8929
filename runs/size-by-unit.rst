.. Written by scripts/size_by_unit.py from the results of run clean-8c0446b (commit 8c0446b).

Size by unit, run clean-8c0446b
===============================

These tables count the cells of run clean-8c0446b (commit 8c0446b) by the RTL unit they belong to. The synthesized netlists and final DEFs read are the files whose sha256 sign-off recorded in its reports. Flops, clock gates and macros keep their RTL instance names, so their unit is read from the name. Combinational cells lose their names, so each is counted with the unit that owns the most named cells in its fan-in and fan-out cones. Flops that reach more than 8 named cells (reset, selects and common operands) are left out of the fan-in. Logic between two units (a read port, a write multiplexer) can therefore land on either side of the RTL border, and the lookup pipeline includes the four way compares.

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
     - 10
     - 270
     - 270
     - 559
     - 127
     - 3
     - 0
   * - reset tree
     - 4
     - 3
     - 1
     - 8
     - 8
     - 3
     - 0
     - 0
     - 0
   * - intake FIFO
     - 1,787
     - 186
     - 1,525
     - 3,498
     - 3,498
     - 1,548
     - 1,540
     - 343
     - 0
   * - write-back FIFO
     - 191
     - 82
     - 141
     - 414
     - 414
     - 96
     - 96
     - 24
     - 0
   * - lookup pipeline
     - 293
     - 116
     - 175
     - 584
     - 583
     - 91
     - 87
     - 27
     - 0
   * - pending table
     - 2,117
     - 860
     - 3,886
     - 6,863
     - 6,860
     - 1,266
     - 1,258
     - 665
     - 0
   * - stash
     - 1,573
     - 418
     - 1,570
     - 3,561
     - 3,534
     - 1,085
     - 1,082
     - 303
     - 0
   * - insert engine
     - 161
     - 95
     - 213
     - 469
     - 460
     - 38
     - 37
     - 28
     - 0
   * - valid store
     - 1,024
     - 1,097
     - 1,959
     - 4,080
     - 4,072
     - 44
     - 38
     - 253
     - 0
   * - way memories
     - 0
     - 1
     - 14
     - 15
     - 15
     - 138
     - 0
     - 147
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
     - 7,351
     - 2,917
     - 9,511
     - 19,779
     - 19,714
     - 4,868
     - 4,265
     - 1,793
     - 4
   * - clock tree (added)
     -
     -
     -
     -
     - 377
     -
     -
     -
     -
   * - hold buffers (added)
     -
     -
     -
     -
     - 4,868
     -
     -
     -
     -
   * - repair buffers (added)
     -
     -
     -
     -
     - 1,793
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
     - 0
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
     - **27,021**
     -
     -
     -
     -

Synthesis wrote 19,779 standard cells, which is sign-off's ``synth_cells`` (19,779). Layout removed 65 of them and added 7,307, which gives 27,021 placed instances, the ``placed_cells`` figure of sign-off's report build/signoff/vdb_partition/report.json.
Every flop was swapped to its scan twin in place, which adds no instance and takes the flops' area from 2,143.6 to 2,682.0 um2 (a factor of 1.25).
Of the 4,868 hold buffers, 4,265 sit on scan paths alone, so every load they reach is a scan input.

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
     - 12
     - 4
     - 5
     - 0
   * - ingress and hash
     - 461
     - 334
     - 1,156
     - 1,951
     - 1,951
     - 494
     - 6
     - 193
     - 0
   * - dispatch queues
     - 3,388
     - 314
     - 5,462
     - 9,164
     - 9,099
     - 2,782
     - 2,782
     - 960
     - 0
   * - dispatch credits and room check
     - 20
     - 11
     - 40
     - 71
     - 71
     - 9
     - 9
     - 4
     - 0
   * - spine stages
     - 1,015
     - 816
     - 36
     - 1,867
     - 1,867
     - 991
     - 146
     - 213
     - 0
   * - response buffers
     - 2,934
     - 447
     - 1,993
     - 5,374
     - 5,361
     - 1,423
     - 1,423
     - 430
     - 0
   * - reorder unit
     - 1,308
     - 1,423
     - 2,280
     - 5,011
     - 4,992
     - 301
     - 149
     - 604
     - 4
   * - mirror
     - 2,048
     - 210
     - 4,858
     - 7,116
     - 6,600
     - 753
     - 753
     - 1,479
     - 0
   * - write-back queues
     - 624
     - 225
     - 1,175
     - 2,024
     - 1,964
     - 166
     - 166
     - 206
     - 0
   * - retire
     - 97
     - 88
     - 169
     - 354
     - 354
     - 477
     - 25
     - 20
     - 0
   * - egress FIFOs
     - 656
     - 347
     - 618
     - 1,621
     - 1,613
     - 1,019
     - 421
     - 164
     - 0
   * - counters
     - 380
     - 236
     - 882
     - 1,498
     - 1,493
     - 48
     - 40
     - 73
     - 0
   * - AXI4-Lite slave
     - 126
     - 190
     - 323
     - 639
     - 639
     - 283
     - 6
     - 70
     - 0
   * - partitions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 607
     - 4
   * - output ports
     - 0
     - 0
     - 33
     - 33
     - 3
     - 6
     - 0
     - 273
     - 0
   * - all units
     - 13,069
     - 4,651
     - 19,027
     - 36,747
     - 36,031
     - 8,764
     - 5,930
     - 5,301
     - 8
   * - clock tree (added)
     -
     -
     -
     -
     - 1,085
     -
     -
     -
     -
   * - hold buffers (added)
     -
     -
     -
     -
     - 8,764
     -
     -
     -
     -
   * - repair buffers (added)
     -
     -
     -
     -
     - 4,255
     -
     -
     -
     -
   * - port buffers (added)
     -
     -
     -
     -
     - 387
     -
     -
     -
     -
   * - restructured logic (added)
     -
     -
     -
     -
     - 1,046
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
     - **51,878**
     -
     -
     -
     -

Synthesis wrote 36,747 standard cells, which is sign-off's ``synth_cells`` (36,747). Layout removed 716 of them and added 15,847, which gives 51,878 placed instances, the ``placed_cells`` figure of sign-off's report build/signoff/vdb_top/report.json.
Every flop was swapped to its scan twin in place, which adds no instance and takes the flops' area from 3,812.8 to 4,776.3 um2 (a factor of 1.25).
Of the 8,764 hold buffers, 5,930 sit on scan paths alone, so every load they reach is a scan input.

Both levels
-----------

The block places 4 x 27,021 + 51,878 = 159,962 instances. Sign-off's ``all_levels_cells`` (115,752) is a different figure, the synthesized cells without buffers and ties, 4 x 19,760 + 36,712.
