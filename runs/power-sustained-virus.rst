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
