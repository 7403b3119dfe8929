Release 1.2
===========

Release 1.2 is commit 6160e3a. It was signed off in run release-6160e3a: one ``make signoff`` in a fresh clone of that commit with an empty build folder, followed by ``signoff run --release`` at each level in the same clone. The make run built release 1.1's routed layouts again from commit c0cf6a0 and checked their final DEFs against run release-c0cf6a0, synthesized the RTL of release 1.2, patched the partition by the ECO stage and kept the top as it was routed, then ran the whole sign-off of the partition and of the top against runs/signoff.csv (written by run record-a3bb3ab, the same RTL, flow and bench at commit a3bb3ab), took power and IR on the sustained run beside the virus at both levels, ran the bench with its probes and the project's own checks on the final layouts, and wrote the hand-off views with the IR report and its manifest. It took 77 minutes on the machine's 15 cores, of which the start took 4. The two release runs took 11 minutes (partition) and 39 minutes (top).

Release 1.2 holds a retry of overflow entries back in a cycle in which a write-back enters the write-back FIFO (the specification's retry rules 1 and 5, runs/retry-rules.rst), made as a functional ECO on release 1.1's routed layouts (runs/eco-retry-start.rst). Release 1.0's bench ran unchanged, with its probes.

Sign-off
--------

::

   make signoff
   SIGNOFF PASS vdb_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS vdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/vdb_partition.toml --release -j 6 --out build/signoff/release-partition
   SIGNOFF PASS vdb_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vdb_top.toml --release -j 8 --out build/signoff/release-top
   SIGNOFF PASS vdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found all 22 recorded figures measured and within their bands at both levels. No item is pending at either level, and no fault is listed, so ``faults`` has nothing to judge. The partition's ``frozen`` check passed all six items against release 1.1's routed layout. The final DEFs of both levels and both synthesized netlists are byte for byte those of run record-a3bb3ab, and the top's final DEF is release 1.1's.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold slack, worst corner
     - +70.5 / +9.3 ps
     - +23.2 / +8.9 ps
   * - placed instances
     - 20,557
     - 38,070 (all levels 100,000 cells, counted on the synthesized netlists)
   * - ECO against release 1.1 (``frozen``)
     - 1 cell added, 1 removed (listed under ``except``), 0 resized, 0 moved, 6 nets rerouted
     - no ``[frozen]`` section: the final DEF is release 1.1's, byte for byte
   * - clock latency at SS (mean), skew
     - 199.0 ps, 32.7 ps
     - 571.9 ps, 47.0 ps
   * - power on the virus run
     - 13.17 mW
     - 64.72 mW, of which 56.28 mW in the partitions and register files
   * - power on the sustained run
     - 13.36 mW
     - 71.28 mW
   * - static IR drop, worst rail, virus / sustained
     - 0.465% / 0.434%
     - 0.998% / 1.087%
   * - mutants caught (control draw)
     - 27 of 30 (18 of 20)
     - 27 of 30 (18 of 20)

The mutant survivors are those of run record-a3bb3ab (partition 2, 10, 28, 91 and 98, top 10, 16, 22, 100 and 101), the same faults as in release 1.1, each listed in runs/function-checks.rst with its clause and, where one exists, the test that catches it.

Own checks
----------

::

   pass setup func slow: WNS 14.9 ps         pass hold func slow: WNS 13.4 ps
   pass setup func fast: WNS 224.1 ps        pass hold func fast: WNS 9.2 ps
   pass skew clk func slow: 55.2 ps over 42603 registers (limit 100 ps)
   pass skew clk func fast: 55.3 ps over 42603 registers (limit 100 ps)
   pass utilization vdb_partition: 52.2% (10065.5 of 19287.6 um2; held to 54 +- 2 points)
   pass channel u_partition0 u_partition1: 7.344 um (limit 12 um)
   pass slvt block: 3.2% (3891 of 120298 cells; limit 25%)
   pass VSS: 0.581% at 1.25x against the partition share of 1.00%
   pass VSS: 1.248% at 1.25x against the top share of 2.00%
   pass VDD: block 1.348% at 1.25x against 3.00%
   pass VSS: block 1.426% at 1.25x against 3.00%
   SCAN PASS 17 chains, longest 436, 2180 cycles
   SCAN PASS 98 chains, longest 449, 2245 cycles
   XPROP PASS vdb_top, 841 core cycles after the reset, 300 edges in, 300 dense edges out, 48 vertices out
   manifest: 27 files, commit 6160e3afda2b15a88c83895289e6fcb86b391245, run 6160e3a

The bench passed all twelve runs with its probes. The self-tests of the IR maps, the whole-block map and report, and the hand-off's outline checks and manifest each saw every bad copy fail.

Hand-off
--------

``make top-handoff`` wrote 27 files to ``build/top/handoff``, which ``manifest.txt`` lists with their sizes and SHA-256 under commit 6160e3a. The integration notes give the ECO notice, with each view's SHA-256 in releases 1.1 and 1.2. 14 of the 27 views are unchanged, among them the DEF, the LEF, the pin order and the top's netlist and SPEF. The timing models changed in the last digits of some arcs and kept their worst slacks, and the block's functional model still asks for up to 18.1 ps of hold at SS on ``s_axil_wdata`` bits.

Not run or not judged
---------------------

- The fault check has no project faults to plant.
- Power and IR are estimates, because each SRAM counts at its specified 1.8 or 0.9 mW.
- Sign-off's gate-level and mutant runs use flattened netlists, where the bench's probes cannot bind, so the probes ran only in ``make bench``.
- The comparison tests and the directed retry test (``make unit-tests``) run in ``make ci``, not in ``make signoff``.
- The top has no ``[frozen]`` section, because sign-off refuses one whose start is the final layout itself. The make rule compares the top's final DEF with release 1.1's instead.
