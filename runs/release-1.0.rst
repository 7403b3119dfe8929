Release 1.0
===========

Release 1.0 is commit 27b670c. It was signed off in run release-27b670c: one ``make signoff`` in a fresh clone of that commit, with an empty build folder and the specification's limits beside the checkout, followed by ``signoff run --release`` at each level in the same clone. The make run rebuilt both levels from the RTL, ran the whole sign-off of the partition and then of the top against runs/signoff.csv (written by run record-41e777c, the same flow, RTL and bench at commit 41e777c), took power and IR on the sustained run beside the virus at both levels, ran the bench with its probes and the project's own checks on the final layouts, and wrote the hand-off views with the IR report and its manifest. It took 76 minutes on the machine's 15 cores. The two release runs took 11 minutes (partition) and 50 minutes (top).

Sign-off
--------

::

   make signoff
   SIGNOFF PASS vdb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS vdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/vdb_partition.toml --release -j 6 --out build/signoff/release-partition
   SIGNOFF PASS vdb_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/vdb_top.toml --release -j 6 --out build/signoff/release-top
   SIGNOFF PASS vdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check found every recorded figure measured and within its band at both levels. No item is pending at either level, and no fault is listed, so ``faults`` has nothing to judge.

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup / hold slack, worst corner
     - +100.2 / +11.2 ps
     - +18.2 / +8.7 ps
   * - placed instances
     - 22,467
     - 45,335 (all levels 115,713 cells)
   * - clock latency at SS (mean), skew
     - 197.6 ps, 26.9 ps
     - 554.7 ps, 34.7 ps
   * - power on the virus run
     - 13.63 mW
     - 67.04 mW, of which 58.12 mW in the partitions and register files
   * - power on the sustained run
     - 13.50 mW
     - 74.64 mW
   * - static IR drop, worst rail, virus / sustained
     - 0.504% / 0.441%
     - 1.161% / 1.343%
   * - mutants caught (control draw)
     - 28 of 30 (18 of 20)
     - 28 of 30 (18 of 20)

The mutant survivors are the same as in run clean-463c227 (partition 2, 9, 91 and 99, top 10, 15, 101 and 102), each listed in runs/function-checks.rst with its clause and test.

Own checks
----------

::

   pass setup func slow: WNS 7.6 ps          pass hold func slow: WNS 25.9 ps
   pass setup func fast: WNS 205.1 ps        pass hold func fast: WNS 8.6 ps
   pass skew clk func slow: 59.9 ps over 42523 registers (limit 100 ps)
   pass skew clk func fast: 61.6 ps over 42523 registers (limit 100 ps)
   pass utilization vdb_partition: 52.7% (10157.6 of 19287.6 um2; held to 54 +- 2 points)
   pass channel u_partition0 u_partition1: 7.344 um (limit 12 um)
   pass slvt block: 2.6% (3545 of 135203 cells; limit 25%)
   pass VDD: 0.630% at 1.25x against the partition share of 1.00%
   pass VDD: 1.452% at 1.25x against the top share of 2.00%
   pass VDD: block 1.679% at 1.25x against 3.00%
   pass VSS: block 1.604% at 1.25x against 3.00%
   pass VDD: bump currents sum to 106.630 mA, P/V is 106.632 mA (-0.0016%, tolerance 0.1%)
   SCAN PASS 17 chains, longest 436, 2180 cycles
   SCAN PASS 98 chains, longest 447, 2235 cycles
   XPROP PASS vdb_top, 841 core cycles after the reset, 300 edges in, 300 dense edges out, 48 vertices out
   outline read-back: 6 passed, 0 failed
   manifest: 27 files, commit 27b670ccbbc8c302c5ce60e4c5d937917f00569a, run 27b670c

The bench passed all twelve runs with its probes. The self-tests of the IR maps, the whole-block map and report, and the hand-off's outline checks and manifest each saw every bad copy fail. The per-level IR maps judge each level on its virus run, and the whole-block map takes each level at its higher run (the partition's virus and the top's sustained run).

Hand-off
--------

``make top-handoff`` wrote 27 files to ``build/top/handoff``, which ``manifest.txt`` lists with their sizes and SHA-256 under commit 27b670c: the merged GDS, the DEF with the L as its die area, the LEF with the L on OVERLAP and the technology LEF addition, functional and shift timing models at three corners, netlists, SPEF, SDC, the pin order, the scan description of both levels and the IR report with its maps and tables. The integration notes list each view.

Not run or not judged
---------------------

- The fault check has no project faults to plant.
- Power and IR are estimates, because each SRAM counts at its specified 1.8 or 0.9 mW.
- Sign-off's gate-level and mutant runs use flattened netlists, where the bench's probes cannot bind, so the probes ran only in ``make bench``.
- The layouts were rebuilt here from the RTL, and their final DEFs are byte for byte those of run clean-463c227, whose picture the README shows.
