Release 1.3
===========

Release 1.3 is commit 48bdc0f. It was signed off in run release-48bdc0f: one ``make signoff`` in a fresh clone of that commit with an empty build folder, followed by ``signoff run --release`` at each level in the same clone. The make run built release 1.1's routed layouts again from commit c0cf6a0 and checked their final DEFs against run release-c0cf6a0, synthesized the RTL, patched the partition by the ECO stage of release 1.2 and kept the top as it was routed, ran the whole sign-off of both levels against runs/signoff.csv (written by run record-a3bb3ab), took power and IR on the sustained run beside the virus at both levels, ran the bench with its probes and the project's own checks on the final layouts, now with the whole block's static IR solved flat and the self-tests of its checks, and wrote the hand-off views with the IR report and its manifest. It took 89 minutes on the machine's 15 cores. The two release runs took 11 minutes (partition) and 41 minutes (top).

Release 1.3 changes no RTL, constraint, flow setting or layout of release 1.2. It adds the flat IR analysis of the whole block (runs/flat-ir.rst), which found no node above 3% and no spot above 2.5%, so no fix was made, and the final DEFs of both levels are release 1.2's byte for byte. Release 1.0's bench ran unchanged, with its probes.

Two earlier attempts did not finish. The first, a ``make signoff`` of commit 90bd56d, passed both sign-offs and stopped in the IR report's self-test, which expected the report to name a fault of a bad level run while the flat analysis had not yet run. Commit 48bdc0f reads the flat analysis after the levels' runs. The second stopped when the disk filled during the partition's sign-off, and was started again in a fresh clone once old build folders had been removed.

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

The record check found all 22 recorded figures measured and within their bands at both levels, and every figure of both sign-off reports equals run release-6160e3a's, apart from the simulators' run times, so the record was not renewed. The partition's ``frozen`` check passed all six items against release 1.1's routed layout, as in release 1.2. The final DEFs of both levels are byte for byte those of run release-6160e3a. The partition's release run overlapped the make run's sustained power runs and own checks, and the top's release run followed it, so that no two whole sign-off runs ran at once.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - setup / hold slack, worst corner, partition and top
     - +70.5 / +9.3 ps, +23.2 / +8.9 ps
     - the same
   * - flat setup, flat hold at SS and FF, flat skew
     - +14.9 ps, +13.4 and +9.2 ps, 55.2 ps
     - the same
   * - mutants caught at each level (control draw)
     - 27 of 30 (18 of 20)
     - the same
   * - sign-off IR, partition (virus) and top (virus, sustained)
     - 0.465%, 0.998% and 1.087%
     - the same
   * - whole block solved flat at 1.25 times (the project's own analysis)
     - 2.232% on VDD and 1.921% on VSS, on the envelope
     - not run
   * - longest scan chain, sustained runs
     - 449 flops, 100.000%
     - the same

Own checks
----------

::

   pass setup func slow: WNS 14.9 ps, TNS 0.0 ps     pass hold func slow: WNS 13.4 ps, TNS 0.0 ps
   pass setup func fast: WNS 224.1 ps, TNS 0.0 ps    pass hold func fast: WNS 9.2 ps, TNS 0.0 ps
   pass skew clk func slow: 55.2 ps over 42603 registers (limit 100 ps)
   pass VDD: block 1.348% at 1.25x against 3.00%
   pass VSS: block 1.426% at 1.25x against 3.00%
   pass virus VDD: block worst 2.196% at 1.25x at (543.83, 272.70) u_partition1/sram_clock_2_buffer, limit 3.00%
   pass sustained VDD: block worst 2.088% at 1.25x at (543.83, 272.70) u_partition1/sram_clock_2_buffer, limit 3.00%
   pass envelope VDD: block worst 2.232% at 1.25x at (543.83, 272.70) u_partition1/sram_clock_2_buffer, limit 3.00%
   pass envelope VSS: block worst 1.921% at 1.25x at (346.84, 272.97) u_partition0/sram_clock_2_buffer, limit 3.00%
   138 passed, 0 failed
   SCAN PASS 98 chains, longest 449, 2245 cycles
   XPROP PASS vdb_top, 841 core cycles after the reset, 300 edges in, 300 dense edges out, 48 vertices out
   grid selftest: every bad input failed as expected
   flat map selftest: every bad copy failed as expected

The bench passed all twelve runs with its probes. The flat analysis passed its 138 checks, and its tables and maps equal those of run flat-094cd49 byte for byte. The self-tests of the flat layout, power, grid and map checks, of the IR maps, the whole-block map and report, and of the hand-off's outline checks and manifest each saw every bad copy fail.

Hand-off
--------

``make top-handoff`` wrote 35 files to ``build/top/handoff``, which ``manifest.txt`` lists with their sizes and SHA-256 under commit 48bdc0f. The integration notes compare each view with release 1.2's: 23 of its 27 views are unchanged, ``vdb_top.gds`` differs only in the time stamps of its records (KLayout finds the two layouts equal), the two scan descriptions only in the commit they name, and the IR report now begins with the flat analysis. The other eight views are new: the flat analysis's two tables and its six maps.

Not run or not judged
---------------------

- The fault check has no project faults to plant.
- Power and IR are estimates, because each SRAM counts at its specified 1.8 or 0.9 mW.
- The flat analysis leaves out glitch power, the fill phases, temperature, scan shift and the bumps' own resistance (the design review's rows W1 to W8), and OpenROAD's drop analysis, which disagreed with it, was not used (runs/flat-ir.rst).
- The study of the random-order run (``make flat-ir-random``) and the stretches (``make flat-power-stretches``) are not part of ``make signoff``.
- The comparison tests and the directed retry test (``make unit-tests``) run in ``make ci``, not in ``make signoff``.
- The top has no ``[frozen]`` section, because sign-off refuses one whose start is the final layout itself.
