Release 1.5
===========

Release 1.5 is commit b64fe6c. It was signed off in run release-b64fe6c: one ``make signoff SIGNOFF_RUN_ARGS=--record`` in a fresh clone of that commit with an empty build folder, followed by ``signoff run --release`` at each level in the same clone. The make run built release 1.1's routed layouts again from commit c0cf6a0 and checked their final DEFs against run release-c0cf6a0, synthesized the RTL with release 1.1's constraints, patched the partition by the ECO stage of release 1.2 and kept the top as it was routed, checked both start DEFs against release 1.3's, added the spare clusters to both levels, ran the SLVT swap stage on the partition, ran the whole sign-off of both levels and renewed runs/signoff.csv from it, took power and IR on the sustained run beside the virus at both levels, ran the bench with its probes and the project's own checks on the final layouts, the macro path report, the spare check and the whole block's IR solved flat among them, and wrote the hand-off views with the IR report, the spare list and the manifest. It took 96 minutes on the machine's 15 cores. The two release runs followed, against the renewed record, and took 13 minutes (partition) and 44 minutes (top). The record check then found all 22 recorded figures in their bands at both levels.

Release 1.5 times the SRAMs and register files with the derates of the specification's section Macro derates and gives 28 partition gates their SLVT twins (runs/macro-derates.rst). It changes no RTL or bench. Release 1.0's bench ran unchanged, with its probes. The final DEFs of both levels equal those of the same stages run in the main build folder byte for byte. The top's final DEF is release 1.4's, and the partition's differs from release 1.4's only in the 28 swapped cells.

The record was renewed in this run because the partition's setup slack moved from +70.5 to +17.2 ps with the derates, and both levels' power moved in the last digits with the swapped gates. The commit after b64fe6c holds the renewed runs/signoff.csv, and the manifest names commit b64fe6c as dirty for that file.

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

Both levels' ``frozen`` checks passed against release 1.3's final DEFs (11 items at the partition, 17 at the top). The partition's reads ``cells_added`` 648, ``cells_resized`` 28 and 163 nets routed, and the top's ``cells_added`` 1,400 and 330 nets routed, with nothing removed or moved.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.4
   * - setup / hold slack, worst corner, partition and top
     - +17.2 / +9.7 ps, +18.5 / +9.1 ps
     - +70.5 / +9.7 ps, +18.5 / +9.1 ps
   * - worst SRAM path at SS, partition (estimate)
     - +18.0 ps
     - +113.7 ps with 10% derates, -14.9 ps with the new ones
   * - flat setup, flat hold at SS and FF, flat skew
     - +14.5 ps, +13.4 and +9.3 ps, 55.2 ps
     - +15.7 ps, +13.4 and +9.3 ps, 55.2 ps
   * - SLVT share, partition and block
     - 1.9% (395 cells), 3.3%
     - 1.7%, 3.2%
   * - virus power, partition and top
     - 13.1707 and 64.7335 mW
     - 13.1701 and 64.7312 mW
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
     - the same

Own checks
----------

::

   vdb_partition func slow: 4 instances of fakeram_256x128
   setup from the macros: 276 endpoints, worst slack 18.0 ps
   vdb_partition func fast: 4 instances of fakeram_256x128
   hold to the macros: 520 endpoints, worst slack 19.7 ps
   pass setup func slow: WNS 14.5 ps, TNS 0.0 ps     pass hold func slow: WNS 13.4 ps, TNS 0.0 ps
   pass setup func fast: WNS 223.8 ps, TNS 0.0 ps    pass hold func fast: WNS 9.3 ps, TNS 0.0 ps
   pass skew clk func slow: 55.2 ps over 42603 registers (limit 100 ps)
   pass slvt block: 3.3% (4053 of 124290 cells; limit 25%)
   pass VDD: block 1.348% at 1.25x against 3.00%
   pass VSS: block 1.426% at 1.25x against 3.00%
   envelope VDD block: worst 2.232% at (543.83, 272.70), u_partition1/sram_clock_2_buffer
   envelope VSS block: worst 1.921% at (346.84, 272.97), u_partition0/sram_clock_2_buffer
   138 passed, 0 failed
   spare check PASS (partition: worst distance 26.865 um; top: 37.827 um)
   handoff selftest: every bad copy failed as expected

The bench passed all twelve runs with its probes, and the scan shift and four-state reset simulations passed at both levels. The flat analysis passed its 138 checks with the same worst nodes as release 1.4. The self-tests of the flat layout, power, grid and map checks, of the spare check, of the IR maps, the whole-block map and report, and of the hand-off's outline checks and manifest each saw every bad copy fail. ``make targets-selftest`` ran once in the release clone after the run, since flat timing now reads the partition's derate values from its SDC, and every bad input failed (``FAIL setup func slow: WNS -526.5 ps`` at a 400 ps period, and the skew, clock slew, utilization, channel, SLVT and missing-input cases).

Hand-off
--------

``make top-handoff`` wrote 36 files to ``build/top/handoff``, which ``manifest.txt`` lists with their sizes and SHA-256 under commit b64fe6c. The integration notes compare each view with release 1.4's: 19 of the 36 changed. The partition's netlist and the GDS carry the swapped gates, both SDC files the new derates, the IR tables and maps move in their last digits with the gates' leakage, and the scan descriptions change only in the commit they name. The block's timing models, LEF, DEF, netlist, parasitics and pin order are release 1.4's byte for byte, because the models hold only the paths at the block's ports, and no port path starts or ends at a register file. The partition's own timing model, which the top reads, gives 14.5 ps of setup at SS against 49.8 ps in release 1.4, from its SRAM paths.

Not run or not judged
---------------------

- The fault check has no project faults to plant.
- Power and IR are estimates, because each SRAM counts at its specified 1.8 or 0.9 mW. Slack on paths at the macros and the timing models are estimates, because the macros' views are typical only and their derates are derived from the kit's flops.
- The macro path report covers functional mode. Shift mode is judged by sign-off's slack check only.
- The comparison tests and the directed retry test (``make unit-tests``) and the spare check's self-test run in ``make ci``, and the self-test also in ``make signoff``.
