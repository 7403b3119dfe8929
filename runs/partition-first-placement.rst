Partition first placement and the stash size
============================================

The first placements of ``vdb_partition`` set ``STASH_ENTRIES`` from the placed count, as the plan asks, and showed that the partition needs a 17th scan chain. Both runs stop after detailed placement, with ideal clocks, scan flops and clock gates in, at the slow corner with the SDC's uncertainty and derates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stash
     - synthesized
     - placed
     - utilization
     - WNS
     - hold
     - SLVT
   * - partition-place-stash8
     - df0a216
     - 8
     - 17,368
     - 19,127
     - 51.8%
     - +92.4 ps
     - +16 ps
     - 1.4%
   * - partition-place-stash16
     - ff2ff34
     - 16
     - 19,148
     - 21,108
     - 51.6%
     - +108.1 ps
     - +15.6 ps
     - 2.2%

With 8 entries the partition lands 4,900 instances under the planned 24,000. The planned size came from an estimate of the compare logic. The storage is only 7,345 flops, and the 28 key compares of a lookup map to far fewer cells than assumed. Each stash entry adds about 250 synthesized cells, so even the largest stash of the allowed range (16) stays under 24,000. We took 16 because it comes nearest. We added no logic to reach the planned size.

The second run first stopped in global placement:

::

   [ERROR FLW-9003] 7345 flops on clk do not fit 16 chains of 450.

The partition's chain count went from 16 to 17 (432 flops a chain), and the top's scan ports from 84 to 98 each way, with the top's own chains raised to 30 for its 12,900 flops. The worst paths of both runs are in the insert engine (``u_insert.carried_bucket`` to ``u_insert.empty``, about 15 levels) and meet timing. The clock tree, hold repair and routing were not run here.
