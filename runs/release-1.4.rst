Release 1.4
===========

Release 1.4 is commit 34d8e28. It was signed off in run release-34d8e28: one ``make signoff SIGNOFF_RUN_ARGS=--record`` in a fresh clone of that commit with an empty build folder, followed by ``signoff run --release`` at each level in the same clone. The make run built release 1.1's routed layouts again from commit c0cf6a0 and checked their final DEFs against run release-c0cf6a0, synthesized the RTL, patched the partition by the ECO stage of release 1.2 and kept the top as it was routed, checked both final DEFs against release 1.3's, added the spare clusters to both levels, ran the whole sign-off of both levels and renewed runs/signoff.csv from it, took power and IR on the sustained run beside the virus at both levels, ran the bench with its probes and the project's own checks on the final layouts, the spare check and the whole block's IR solved flat among them, and wrote the hand-off views with the IR report, the spare list and the manifest. It took 81 minutes on the machine's 15 cores. The two release runs followed, against the renewed record, and took 11 minutes (partition) and 38 minutes (top). The record check then found all 22 recorded figures in their bands at both levels.

Release 1.4 adds spare-cell clusters to release 1.3's routed layouts (runs/spare-cells.rst) and changes no RTL, constraint or bench. Release 1.0's bench ran unchanged, with its probes. The final DEFs of both levels equal those of the same stage run in the main build folder byte for byte, so the stage repeats exactly at its thread counts.

The record was renewed in this run because cell area, hold slack and wire length moved with the spares, and the top's setup slack moved with the reference register that the sign-off constraints' helper picks (runs/spare-cells.rst). The commit after 34d8e28 holds the renewed runs/signoff.csv, and the manifest names commit 34d8e28 as dirty for that file. An earlier whole run, record-e08a40e, signed off the first form of the stage with SIGNOFF PASS at both levels; its layouts moved one net up to M6 at the top and a tie net beside an ``axil_clk`` leaf, so the stage was changed before this run.

Sign-off
--------

::

   make signoff SIGNOFF_RUN_ARGS=--record
   SIGNOFF PASS vdb_partition: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vdb_top: 30 passed; not applicable: antenna, rebuilt, faults, record

   signoff run signoff/vdb_partition.toml --release -j 6 --out build/signoff/release-partition
   SIGNOFF PASS vdb_partition: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/vdb_top.toml --release -j 8 --out build/signoff/release-top
   SIGNOFF PASS vdb_top: 31 passed; not applicable: antenna, rebuilt, faults

Both levels' ``frozen`` checks passed against release 1.3's final DEFs (11 items at the partition, 17 at the top), with ``cells_added`` 648 and 1,400, nothing removed, resized or moved, and 163 and 330 nets routed. The top's ``frozen`` check now applies, since its start is no longer the final layout itself.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.3
   * - setup / hold slack, worst corner, partition and top
     - +70.5 / +9.7 ps, +18.5 / +9.1 ps
     - +70.5 / +9.3 ps, +23.2 / +8.9 ps
   * - flat setup, flat hold at SS and FF, flat skew
     - +15.7 ps, +13.4 and +9.3 ps, 55.2 ps
     - +14.9 ps, +13.4 and +9.2 ps, 55.2 ps
   * - mutants caught at each level (control draw)
     - 27 of 30 (18 of 20)
     - the same
   * - sign-off IR, partition (virus) and top (virus, sustained)
     - 0.465%, 0.998% and 1.087%
     - the same
   * - whole block solved flat at 1.25 times (the project's own analysis)
     - 2.232% on VDD and 1.921% on VSS, on the envelope
     - the same
   * - longest scan chain, sustained runs
     - 449 flops, 100.000%
     - the same
   * - placed instances, partition and top
     - 21,205 and 39,470
     - 20,557 and 38,070

Own checks
----------

::

   pass setup func slow: WNS 15.7 ps, TNS 0.0 ps     pass hold func slow: WNS 13.4 ps, TNS 0.0 ps
   pass setup func fast: WNS 223.8 ps, TNS 0.0 ps    pass hold func fast: WNS 9.3 ps, TNS 0.0 ps
   pass skew clk func slow: 55.2 ps over 42603 registers (limit 100 ps)
   pass slvt block: 3.2% (3941 of 124290 cells; limit 25%)
   pass VDD: block 1.348% at 1.25x against 3.00%
   pass VSS: block 1.426% at 1.25x against 3.00%
   envelope VDD block: worst 2.232% at (543.83, 272.70), u_partition1/sram_clock_2_buffer
   envelope VSS block: worst 1.921% at (346.84, 272.97), u_partition0/sram_clock_2_buffer
   138 passed, 0 failed
   spare check PASS (partition: 24 clusters, 1.51%, worst distance 26.865 um)
   spare check PASS (top: 50 clusters, 1.96%, worst distance 37.827 um)
   SCAN PASS 98 chains, longest 449, 2245 cycles
   handoff selftest: every bad copy failed as expected

The bench passed all twelve runs with its probes. The flat analysis passed its 138 checks, with the same worst nodes as release 1.3 (64.86 mW on the virus run, 71.52 mW on the sustained run and 78.77 mW on the envelope, each within 0.02 mW of release 1.3's). The self-tests of the flat layout, power, grid and map checks, of the spare check, of the IR maps, the whole-block map and report, and of the hand-off's outline checks and manifest each saw every bad copy fail.

Hand-off
--------

``make top-handoff`` wrote 36 files to ``build/top/handoff``, which ``manifest.txt`` lists with their sizes and SHA-256 under commit 34d8e28. The integration notes compare each view with release 1.3's: 30 of its 35 views changed and ``vdb_spares.csv`` is new. The layout, netlists, parasitics and timing models changed with the spares, the IR tables in their last digits, and the scan descriptions only in the commit they name. ``vdb_top.lef``, ``vdb_overlap.lef``, the two SDC files and the pin order are unchanged.

Not run or not judged
---------------------

- The fault check has no project faults to plant.
- Power and IR are estimates, because each SRAM counts at its specified 1.8 or 0.9 mW.
- The block's models ask 0.9 ps of hold on ``s_axil_wdata[7]`` at FF against release 1.3's 0.8 ps, so the aim that this requirement not grow is not met (runs/spare-cells.rst).
- No fix was made with the spares, so none of them has been used in a metal-only change. Reach is counted in x plus y, and no cluster's flop is checked against the distance to a clock leaf buffer (the design review's rows S2, S3 and S5).
- The comparison tests and the directed retry test (``make unit-tests``) and the spare check's self-test run in ``make ci``, and the self-test also in ``make signoff``.
