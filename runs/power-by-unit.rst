.. Written by scripts/unit_power_compare.py from the tables of scripts/unit_power.py for run release-c0cf6a0 (commit c0cf6a0), beside run release-27b670c as read from runs/unit-power-1.0.csv.

Power by unit, run release-c0cf6a0
==================================

These tables set the power of each RTL unit in run release-c0cf6a0 (commit c0cf6a0) beside run release-27b670c, on sign-off's virus and sustained runs at each level. A cell belongs to the unit that scripts/unit_power.py gives it, and a unit that only one run has counts as zero in the other. The rows add up to sign-off's total, whose SRAM and register file power is the specification's fixed estimate, so every total is an estimate.

Partition (vdb_partition)
-------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells
     - virus before mW
     - virus mW
     - change
     - sustained before mW
     - sustained mW
     - change
   * - pending table
     - 7,409
     - 6,905
     - 1.077
     - 1.077
     - +0.000
     - 0.895
     - 0.968
     - +0.073
   * - stash
     - 3,801
     - 3,710
     - 0.433
     - 0.594
     - +0.160
     - 0.320
     - 0.377
     - +0.057
   * - intake FIFO
     - 3,791
     - 3,674
     - 0.298
     - 0.157
     - -0.141
     - 0.763
     - 0.668
     - -0.095
   * - write-back FIFO
     - 405
     - 365
     - 0.078
     - 0.029
     - -0.049
     - 0.066
     - 0.066
     - -0.000
   * - lookup pipeline
     - 618
     - 566
     - 0.382
     - 0.379
     - -0.003
     - 0.472
     - 0.460
     - -0.012
   * - insert engine
     - 605
     - 608
     - 0.385
     - 0.354
     - -0.032
     - 0.225
     - 0.218
     - -0.006
   * - valid store
     - 4,290
     - 3,294
     - 1.453
     - 1.456
     - +0.003
     - 1.345
     - 1.345
     - +0.001
   * - way memories
     - 237
     - 276
     - 0.350
     - 0.231
     - -0.119
     - 0.013
     - 0.012
     - -0.002
   * - SRAM macros, pins
     - 4
     - 4
     - 0.066
     - 0.073
     - +0.007
     - 0.096
     - 0.109
     - +0.013
   * - clock tree
     - 366
     - 355
     - 1.617
     - 1.332
     - -0.286
     - 1.657
     - 1.477
     - -0.180
   * - port registers
     - 934
     - 793
     - 0.282
     - 0.283
     - +0.001
     - 0.444
     - 0.457
     - +0.012
   * - reset tree
     - 11
     - 11
     - 0.006
     - 0.005
     - -0.001
     - 0.006
     - 0.005
     - -0.001
   * - fill and tap cells
     - 46,453
     - 46,293
     - 0.000
     - 0.000
     - +0.000
     - 0.000
     - 0.000
     - +0.000
   * - macros, fixed estimate
     -
     -
     - 7.200
     - 7.200
     - +0.000
     - 7.200
     - 7.200
     - +0.000
   * - total (sign-off report)
     -
     -
     - 13.629
     - 13.169
     - -0.460
     - 13.503
     - 13.362
     - -0.141

Top (vdb_top, its own cells)
----------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - cells before
     - cells
     - virus before mW
     - virus mW
     - change
     - sustained before mW
     - sustained mW
     - change
   * - ingress and hash
     - 2,574
     - 2,634
     - 0.331
     - 0.337
     - +0.006
     - 1.382
     - 1.431
     - +0.049
   * - dispatch queues
     - 10,169
     - 7,207
     - 0.714
     - 0.532
     - -0.182
     - 3.717
     - 2.122
     - -1.595
   * - dispatch credits and room check
     - 78
     - 73
     - 0.031
     - 0.030
     - -0.001
     - 0.052
     - 0.048
     - -0.003
   * - spine stages
     - 2,512
     - 2,586
     - 1.379
     - 1.377
     - -0.002
     - 1.910
     - 1.869
     - -0.041
   * - response buffers
     - 5,888
     - 5,842
     - 0.291
     - 0.343
     - +0.052
     - 0.808
     - 0.870
     - +0.062
   * - reorder unit
     - 5,938
     - 5,781
     - 1.475
     - 0.901
     - -0.574
     - 2.347
     - 1.859
     - -0.487
   * - mirror
     - 8,029
     - 2,622
     - 0.124
     - 0.055
     - -0.069
     - 0.510
     - 0.054
     - -0.456
   * - retire
     - 778
     - 498
     - 0.173
     - 0.041
     - -0.132
     - 0.141
     - 0.147
     - +0.006
   * - write-back queues
     - 2,178
     - 1,241
     - 0.124
     - 0.123
     - -0.001
     - 0.299
     - 0.194
     - -0.105
   * - egress FIFOs
     - 2,371
     - 4,678
     - 0.389
     - 0.430
     - +0.041
     - 0.796
     - 1.229
     - +0.434
   * - AXI4-Lite slave
     - 951
     - 944
     - 0.210
     - 0.204
     - -0.006
     - 0.082
     - 0.084
     - +0.002
   * - counters
     - 1,616
     - 1,574
     - 0.523
     - 0.520
     - -0.003
     - 0.507
     - 0.508
     - +0.000
   * - clock tree
     - 1,004
     - 1,051
     - 3.039
     - 3.404
     - +0.366
     - 3.483
     - 3.932
     - +0.449
   * - register files, pins
     - 4
     - 4
     - 0.007
     - 0.007
     - -0.001
     - 0.036
     - 0.037
     - +0.001
   * - buffers to partition pins
     - 654
     - 770
     - 0.049
     - 0.071
     - +0.021
     - 0.272
     - 0.429
     - +0.156
   * - port registers
     - 556
     - 531
     - 0.054
     - 0.057
     - +0.003
     - 0.172
     - 0.179
     - +0.006
   * - reset tree
     - 39
     - 38
     - 0.013
     - 0.013
     - +0.000
     - 0.013
     - 0.013
     - +0.000
   * - fill and tap cells
     - 203,332
     - 199,502
     - 0.000
     - 0.000
     - +0.000
     - 0.000
     - 0.000
     - +0.000
   * - macros, fixed estimate
     -
     -
     - 3.600
     - 3.600
     - +0.000
     - 3.600
     - 3.600
     - +0.000
   * - partitions, from their own runs
     -
     -
     - 54.515
     - 52.677
     - -1.838
     - 54.515
     - 52.677
     - -1.838
   * - total (sign-off report)
     -
     -
     - 67.042
     - 64.722
     - -2.321
     - 74.642
     - 71.281
     - -3.361
