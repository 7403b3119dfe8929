Top first placement
===================

The top was placed with a stub abstract of the partition (the first-cut outline 166.32 x 105.3 um and a Liberty view with 70 ps clock-to-output and 35 ps setup), because the partition's own views did not exist yet. Figures are at the slow corner with ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - own instances
     - WNS
     - TNS
     - hold
     - SLVT
   * - top-place-stub, first try
     - a60bb7e (before the scan_en budget)
     - 42,136
     - -22 ps
     - not recorded
     - not recorded
     - not recorded
   * - top-place-stub
     - a60bb7e
     - 42,136
     - +60.6 ps
     - 0
     - +25.7 ps
     - 5.2%

The first try missed by 22 ps on ``scan_en``, whose functional input delay of 40% of the period had to reach 13,000 scan pins through a buffer tree. The 40% budget is the shift mode's. In the functional SDC ``scan_en`` now has an input delay of 0 and stays free during layout, and sign-off holds it low in that mode. The worst path is then the 64-bit kick counter carry chain in ``u_counters``, which arrives at 811 ps.

Global placement left 21 port and rebuffer cells in the notch, whose blockage it does not honour. The flow now runs on through detailed placement, which moves them out.

The top's own logic is 36,979 cells in synthesis and 42,136 placed, against the plan's 16,000. The storage that the plan fixes is already about 10,000 flops: four dispatch queues of 8 x 104 bits, the 64 x 32 mirror with two read ports, two response FIFOs per partition and the per-slot flags. The dispatch queues also read through one-hot pointers, which cost about 500 cells each. The count stays under the locked ceiling of 32,000 synthesized logic cells times 1.5. Routing, the clock tree and the real partition views were not part of this run.
