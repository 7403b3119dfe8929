.. Written by scripts/size_by_unit.py from the results of run release-c0cf6a0 (commit c0cf6a0), beside run release-27b670c (commit 27b670c) as read from runs/size-by-unit-1.0.csv.

Size by unit, run release-c0cf6a0
=================================

These tables count the cells of run release-c0cf6a0 (commit c0cf6a0) by the RTL unit they belong to. The synthesized netlists and final DEFs read are the files whose sha256 sign-off recorded in its reports. Flops, clock gates and macros keep their RTL instance names, so their unit is read from the name. Combinational cells lose their names, so each is counted with the unit that owns the most named cells in its fan-in and fan-out cones. Flops that reach more than 8 named cells (reset, selects and common operands) are left out of the fan-in. Logic between two units (a read port, a write multiplexer) can therefore land on either side of the RTL border, and the lookup pipeline includes the four way compares.

Placed instances are the cells sign-off counts, without fillers, decaps, tap cells and macros. Cells that layout added are counted by kind in the rows marked (added). The hold and repair cells are also listed with the unit of the nearest cell they drive, and repair cells include the logic that timing repair restructured.

The second table of each level sets the flops, synthesized cells and placed instances of run release-27b670c (commit 27b670c) beside this run's, counted the same way. A unit or kind found in one run only counts 0 in the other.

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
     - 1
     - 10
     - 212
     - 212
     - 346
     - 21
     - 6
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
     - 167
     - 1,371
     - 3,325
     - 3,289
     - 17
     - 15
     - 365
     - 0
   * - write-back FIFO
     - 191
     - 46
     - 106
     - 343
     - 343
     - 1
     - 0
     - 21
     - 0
   * - lookup pipeline
     - 293
     - 55
     - 175
     - 523
     - 523
     - 15
     - 11
     - 26
     - 0
   * - pending table
     - 2,149
     - 414
     - 3,816
     - 6,379
     - 6,346
     - 13
     - 13
     - 543
     - 0
   * - stash
     - 1,573
     - 142
     - 1,619
     - 3,334
     - 3,292
     - 23
     - 18
     - 394
     - 0
   * - insert engine
     - 174
     - 127
     - 286
     - 587
     - 547
     - 5
     - 5
     - 56
     - 0
   * - valid store
     - 1,024
     - 63
     - 1,890
     - 2,977
     - 2,957
     - 6
     - 1
     - 331
     - 0
   * - way memories
     - 0
     - 1
     - 14
     - 15
     - 15
     - 67
     - 0
     - 164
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
     - 1,019
     - 9,305
     - 17,720
     - 17,532
     - 495
     - 84
     - 1,906
     - 4
   * - clock tree (added)
     -
     -
     -
     -
     - 355
     -
     -
     -
     -
   * - hold buffers (added)
     -
     -
     -
     -
     - 495
     -
     -
     -
     -
   * - repair buffers (added)
     -
     -
     -
     -
     - 1,817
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
     - 89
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
     - **20,557**
     -
     -
     -
     -

Synthesis wrote 17,720 standard cells, which is sign-off's ``synth_cells`` (17,720). Layout removed 188 of them and added 3,025, which gives 20,557 placed instances, the ``placed_cells`` figure of sign-off's report build/signoff/vdb_partition/report.json.
Every flop was swapped to its scan twin in place, which adds no instance and takes the flops' area from 2,157.0 to 2,698.3 um2 (a factor of 1.25).
Of the 495 hold buffers, 84 sit on scan paths alone, so every load they reach is a scan input.

Against run release-27b670c
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flops before
     - flops now
     - synthesized before
     - synthesized now
     - placed before
     - placed now
     - change of placed
   * - port registers
     - 201
     - 201
     - 269
     - 212
     - 269
     - 212
     - -57
   * - reset tree
     - 4
     - 4
     - 8
     - 8
     - 8
     - 8
     - 0
   * - intake FIFO
     - 1,787
     - 1,787
     - 3,474
     - 3,325
     - 3,468
     - 3,289
     - -179
   * - write-back FIFO
     - 191
     - 191
     - 385
     - 343
     - 384
     - 343
     - -41
   * - lookup pipeline
     - 293
     - 293
     - 587
     - 523
     - 582
     - 523
     - -59
   * - pending table
     - 2,149
     - 2,149
     - 6,863
     - 6,379
     - 6,832
     - 6,346
     - -486
   * - stash
     - 1,573
     - 1,573
     - 3,525
     - 3,334
     - 3,482
     - 3,292
     - -190
   * - insert engine
     - 174
     - 174
     - 572
     - 587
     - 563
     - 547
     - -16
   * - valid store
     - 1,024
     - 1,024
     - 4,077
     - 2,977
     - 4,063
     - 2,957
     - -1,106
   * - way memories
     - 0
     - 0
     - 16
     - 15
     - 15
     - 15
     - 0
   * - output ports
     - 0
     - 0
     - 17
     - 17
     - 0
     - 0
     - 0
   * - all units
     - 7,396
     - 7,396
     - 19,793
     - 17,720
     - 19,666
     - 17,532
     - -2,134
   * - clock tree (added)
     -
     -
     -
     -
     - 366
     - 355
     - -11
   * - hold buffers (added)
     -
     -
     -
     -
     - 576
     - 495
     - -81
   * - repair buffers (added)
     -
     -
     -
     -
     - 1,567
     - 1,817
     - +250
   * - port buffers (added)
     -
     -
     -
     -
     - 239
     - 239
     - 0
   * - restructured logic (added)
     -
     -
     -
     -
     - 23
     - 89
     - +66
   * - tie cells (added)
     -
     -
     -
     -
     - 30
     - 30
     - 0
   * - others (added)
     -
     -
     -
     -
     - 0
     - 0
     - 0
   * - placed instances
     -
     -
     -
     -
     - 22,467
     - 20,557
     - -1,910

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
     - 6
     - 0
     - 7
     - 0
   * - ingress and hash
     - 461
     - 303
     - 1,158
     - 1,922
     - 1,922
     - 379
     - 10
     - 309
     - 0
   * - dispatch queues
     - 3,388
     - 366
     - 2,752
     - 6,506
     - 6,496
     - 83
     - 52
     - 628
     - 0
   * - dispatch credits and room check
     - 20
     - 9
     - 40
     - 69
     - 69
     - 1
     - 1
     - 3
     - 0
   * - spine stages
     - 1,015
     - 51
     - 478
     - 1,544
     - 1,544
     - 782
     - 96
     - 258
     - 0
   * - response buffers
     - 2,934
     - 330
     - 1,945
     - 5,209
     - 5,205
     - 200
     - 62
     - 437
     - 0
   * - reorder unit
     - 1,308
     - 601
     - 1,876
     - 3,785
     - 3,783
     - 1,135
     - 16
     - 553
     - 4
   * - mirror
     - 2,112
     - 47
     - 229
     - 2,388
     - 2,388
     - 43
     - 43
     - 191
     - 0
   * - write-back queues
     - 640
     - 76
     - 344
     - 1,060
     - 1,060
     - 6
     - 6
     - 175
     - 0
   * - retire
     - 97
     - 13
     - 95
     - 205
     - 205
     - 285
     - 1
     - 8
     - 0
   * - egress FIFOs
     - 656
     - 615
     - 3,027
     - 4,298
     - 4,293
     - 65
     - 5
     - 320
     - 0
   * - counters
     - 380
     - 184
     - 906
     - 1,470
     - 1,470
     - 41
     - 7
     - 59
     - 0
   * - AXI4-Lite slave
     - 126
     - 193
     - 327
     - 646
     - 646
     - 171
     - 6
     - 73
     - 0
   * - partitions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 17
     - 0
     - 708
     - 4
   * - output ports
     - 0
     - 0
     - 33
     - 33
     - 3
     - 3
     - 0
     - 288
     - 0
   * - all units
     - 13,149
     - 2,798
     - 13,212
     - 29,159
     - 29,108
     - 3,217
     - 305
     - 4,017
     - 8
   * - clock tree (added)
     -
     -
     -
     -
     - 1,051
     -
     -
     -
     -
   * - hold buffers (added)
     -
     -
     -
     -
     - 3,217
     -
     -
     -
     -
   * - repair buffers (added)
     -
     -
     -
     -
     - 3,984
     -
     -
     -
     -
   * - port buffers (added)
     -
     -
     -
     -
     - 367
     -
     -
     -
     -
   * - restructured logic (added)
     -
     -
     -
     -
     - 33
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
     - **38,070**
     -
     -
     -
     -

Synthesis wrote 29,159 standard cells, which is sign-off's ``synth_cells`` (29,159). Layout removed 51 of them and added 8,962, which gives 38,070 placed instances, the ``placed_cells`` figure of sign-off's report build/signoff/vdb_top/report.json.
Every flop was swapped to its scan twin in place, which adds no instance and takes the flops' area from 3,836.0 to 4,820.0 um2 (a factor of 1.26).
Of the 3,217 hold buffers, 305 sit on scan paths alone, so every load they reach is a scan input.

Against run release-27b670c
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flops before
     - flops now
     - synthesized before
     - synthesized now
     - placed before
     - placed now
     - change of placed
   * - reset tree
     - 12
     - 12
     - 24
     - 24
     - 24
     - 24
     - 0
   * - ingress and hash
     - 461
     - 461
     - 1,940
     - 1,922
     - 1,938
     - 1,922
     - -16
   * - dispatch queues
     - 3,388
     - 3,388
     - 9,160
     - 6,506
     - 9,113
     - 6,496
     - -2,617
   * - dispatch credits and room check
     - 20
     - 20
     - 73
     - 69
     - 73
     - 69
     - -4
   * - spine stages
     - 1,015
     - 1,015
     - 1,886
     - 1,544
     - 1,885
     - 1,544
     - -341
   * - response buffers
     - 2,934
     - 2,934
     - 5,397
     - 5,209
     - 5,390
     - 5,205
     - -185
   * - reorder unit
     - 1,308
     - 1,308
     - 4,897
     - 3,785
     - 4,873
     - 3,783
     - -1,090
   * - mirror
     - 2,048
     - 2,112
     - 7,104
     - 2,388
     - 6,511
     - 2,388
     - -4,123
   * - write-back queues
     - 624
     - 640
     - 2,021
     - 1,060
     - 1,998
     - 1,060
     - -938
   * - retire
     - 97
     - 97
     - 357
     - 205
     - 357
     - 205
     - -152
   * - egress FIFOs
     - 656
     - 656
     - 1,633
     - 4,298
     - 1,627
     - 4,293
     - +2,666
   * - counters
     - 380
     - 380
     - 1,492
     - 1,470
     - 1,438
     - 1,470
     - +32
   * - AXI4-Lite slave
     - 126
     - 126
     - 635
     - 646
     - 635
     - 646
     - +11
   * - partitions
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - output ports
     - 0
     - 0
     - 33
     - 33
     - 3
     - 3
     - 0
   * - all units
     - 13,069
     - 13,149
     - 36,652
     - 29,159
     - 35,865
     - 29,108
     - -6,757
   * - clock tree (added)
     -
     -
     -
     -
     - 1,004
     - 1,051
     - +47
   * - hold buffers (added)
     -
     -
     -
     -
     - 2,322
     - 3,217
     - +895
   * - repair buffers (added)
     -
     -
     -
     -
     - 4,405
     - 3,984
     - -421
   * - port buffers (added)
     -
     -
     -
     -
     - 366
     - 367
     - +1
   * - restructured logic (added)
     -
     -
     -
     -
     - 1,063
     - 33
     - -1,030
   * - tie cells (added)
     -
     -
     -
     -
     - 310
     - 310
     - 0
   * - others (added)
     -
     -
     -
     -
     - 0
     - 0
     - 0
   * - placed instances
     -
     -
     -
     -
     - 45,335
     - 38,070
     - -7,265

Both levels
-----------

The block places 4 x 20,557 + 38,070 = 120,298 instances. Sign-off's ``all_levels_cells`` (99,928) is a different figure, the synthesized cells without buffers and ties, 4 x 17,701 + 29,124.
