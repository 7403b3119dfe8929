Power of the sustained run beside the virus
===========================================

The virus run is the workload of sign-off's power and IR checks. Its chains limit the ingest, so the sustained run's power is taken too, with the same configuration and the workload given on the command line:

::

   signoff run signoff/vdb_partition.toml --only power,ir -D power_workload=test=sustained \
     -D power_from=sustained_start_ns -D power_to=sustained_end_ns

Both figures are estimates, because each SRAM counts only its specified 1.8 mW.

.. list-table::
   :header-rows: 1

   * - partition, routed database of commit 0502c4f
     - virus (vdb_partition)
     - sustained (partition-power-sustained)
   * - window
     - 1,880 ns
     - 9,447 ns
   * - total power
     - 13.25 mW
     - 13.43 mW
   * - of it, SRAM macros
     - 7.27 mW
     - 7.30 mW
   * - of it, clock
     - 1.64 mW
     - 1.68 mW
   * - IR drop, worst rail
     - 0.500%
     - 0.497%

In the partition the two workloads come within 1.4% of each other. The SRAMs are more than half of it at a fixed figure, and the virus's chains move fewer lookups through the compare logic than one edge a cycle does, so the sustained run is the slightly higher one here. Its drop is the same to within 0.003 points, well inside the partition's 0.8%.

At the top the sustained run is the higher one, by 14%:

::

   signoff run signoff/vdb_top.toml --only power,ir -D power_workload=+test=sustained \
     -D power_from=sustained_start_ns -D power_to=sustained_end_ns

.. list-table::
   :header-rows: 1

   * - top
     - virus (top-tl)
     - sustained (top-power-sustained)
   * - total power
     - 64.1 mW
     - 73.0 mW
   * - of it, macros (partitions and register files)
     - 56.6 mW
     - 56.7 mW
   * - of it, the top's own logic
     - 7.5 mW
     - 16.3 mW
   * - IR drop, worst rail, at virus or sustained power
     - 1.23%
     - 1.37%
   * - at 1.25 times
     - 1.54%
     - 1.72%

The top's own logic more than doubles on the sustained run, because the virus's chains hold the ingest well below one edge a cycle and with it the hash, dispatch and retirement logic, as the review's row R8 predicted. Each partition counts with the power of its own run, so the partitions' part is the same in both columns. The sustained run therefore sets the top's IR drop: 1.72% at 1.25 times against the top's 2.0% share, and 2.34% for the block with the partition's 0.62%, against 3%. No spot is above 2.5% (``make ir-map-top IR_TOP_RUN=build/signoff/top-power-sustained``). The sustained run was taken on the layout with the bump pads drawn as M9 stripes (130 source points), the virus run on the layout before that change (52 points), so the two drops are not from one grid; the virus figure on the new grid is in the top's DRC record.

After the retry of overflow entries
-----------------------------------

Both runs were repeated on the layouts of run clean-f27be97 (commit f27be97), with the commands above and their own output folders (partition-power-sustained-f27be97, top-power-sustained-f27be97).

.. list-table::
   :header-rows: 1

   * - level
     - virus
     - sustained
   * - partition, total power
     - 13.09 mW
     - 13.37 mW
   * - partition, IR drop, worst rail
     - 0.710%
     - 0.711%
   * - top, total power
     - 63.8 mW
     - 72.7 mW
   * - top, IR drop on VDD
     - 1.278%
     - 1.395%

The sustained run stays the higher one at the top, and sets the block's drop at 1.25 times its power: 1.744% in the top and 0.889% in a partition, 2.63% against 3%. The partition's drop rose from 0.50% to 0.71% at about the same power. Its worst nodes moved to single cells among the valid-bit flops at (95.7, 91.0) um, between the second and third SRAM, where the partition now holds about 1,060 more hold buffers and the retry logic. No spot reaches 2.5% at 1.25 times, so the cause was not traced further. The maps of the virus runs are ``runs/images/ir_*_retry.png``, beside the first full pass's ``ir_*.png``.

On the layouts of run clean-463c227 (commit 463c227) the same commands gave 13.50 mW and 0.44% in the partition and 73.0 mW and 1.34% in the top, against 13.22 mW and 64.1 mW on the virus run (partition-power-sustained-463c227, top-power-sustained-463c227). The block's drop at 1.25 times is then 2.27%.
