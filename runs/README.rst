Runs
====

Each row is one run that decided something. Slack is the worst over the corners of the run (setup at SS, hold at the corner that binds), in ps. Area is the die area. Placement rows use ideal clocks. Power and IR figures rest on the specified SRAM power (1.8 and 0.9 mW a macro), which are estimates. The SRAM and register file views are typical only, so slack at SS and FF on paths that start or end at a macro is an estimate too. Up to release 1.4 those paths were timed with 10% derates on the macros, and from release 1.5 with the derates that the specification derives from the kit's flops (see macro-derates). The records beside this table give the cause and the fix.

The RTL was frozen at commit c06e998, whose change (the reset of the AXI4-Lite write-response flag) came from a failing four-state simulation. Every run from top-tl to the clean make signoff of commit 06923eb uses that RTL. The first change since, the partition's retry of overflow entries at commit 75954aa, came from a bench run that stopped for good on the frozen RTL (second-review), and every run from partition-trial-retry to clock-a3 uses it. The second change, the retry rules that the retry review asked for (see retry-rules), is in every run from trial-retry2 on. The RTL has not changed since. The virus run of the bench was rebuilt afterwards (see power-virus-units), and every run from partition-virus-new on uses the new one. The area recovery of release 1.1 then rewrote most units without changing what a port shows (see area-recovery). The area-scratch runs took the changes one at a time, and every run from record-8ecd2bd on uses the final RTL, with the bench unchanged. Release 1.2 changes the retry start (see retry-rules and eco-retry-start): runs record-a3bb3ab and release-6160e3a patch the routed layouts of release 1.1 with it and keep the bench unchanged. Run flat-094cd49 analyses those layouts with the whole block solved flat (see flat-ir) and changes nothing in them. Release 1.4 adds spare cells to them (see spare-cells) and keeps the RTL and the bench. Release 1.5 derates the macros from the kit's corner spread and gives 28 of the partition's gates their SLVT twins (see macro-derates), with the RTL and the bench unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - partition-place-stash8
     - df0a216
     - partition
     - detailed placement
     - +92.4
     - 0
     - +16
     - not run
     - not run
     - 18,847
     - partition-first-placement
   * - partition-place-stash16
     - ff2ff34
     - partition
     - detailed placement
     - +108.1
     - 0
     - +15.6
     - not run
     - not run
     - 19,747
     - partition-first-placement
   * - top-place-stub
     - a60bb7e
     - top
     - detailed placement
     - +60.6
     - 0
     - +25.7
     - not run
     - not run
     - 150,276
     - top-first-placement
   * - partition-tl
     - 0502c4f, before the strip change
     - partition
     - sign-off of timing, layout, logic, decks
     - +86.0
     - 0
     - +7.7
     - 0
     - 0
     - 19,747
     - partition-routed
   * - vdb_partition
     - 0502c4f
     - partition
     - whole sign-off
     - +98.5
     - 0
     - +8.2
     - 0
     - 0
     - 20,211
     - partition-routed
   * - top-tl
     - dbb24ac
     - top
     - sign-off of timing, layout, logic, LVS; DRC stopped at 99 of 348 windows
     - +37.3
     - 0
     - +10.2
     - 131 edges over the reserve, none over tracks
     - 0 router, DRC deck open
     - 170,150
     - top-routed
   * - partition-power-sustained
     - 0502c4f
     - partition
     - power and IR on the sustained run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,211
     - power-sustained-virus
   * - topdrc-drc
     - 5e0f996
     - top
     - DRC over all 348 windows, timing and IR
     - +37.4
     - 0
     - +10.2
     - as top-tl
     - 0
     - 170,150
     - top-drc
   * - top-power-sustained
     - 5e0f996
     - top
     - power and IR on the sustained run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 170,150
     - power-sustained-virus
   * - vdb_top
     - 5e0f996
     - top
     - whole sign-off, SIGNOFF PASS, figures recorded
     - +37.4
     - 0
     - +10.2
     - as top-tl
     - 0
     - 170,150
     - top-drc
   * - clean make signoff
     - 06923eb
     - both
     - whole rebuild from a clean checkout, SIGNOFF PASS at both levels
     - +98.5 / +37.4
     - 0
     - +8.2 / +10.2
     - as vdb_partition, top-tl
     - 0
     - 20,211 / 170,150
     - top-drc
   * - partition-trial-retry
     - 75954aa
     - partition
     - GDS and views, in a build folder of its own
     - +56.5
     - 0
     - +2.9
     - not read
     - not run
     - 20,380
     - second-review
   * - partition-trial-repair
     - 6584ea8
     - partition
     - GDS and views, with the repair of the routed layout
     - +56.5
     - 0
     - +11.7
     - not read
     - not run
     - 20,380
     - second-review
   * - top-trial-skew
     - d28ed88
     - top
     - GDS, on the views of partition-trial-repair
     - +8.0
     - 0
     - +11.2
     - not read
     - not run
     - 170,583
     - second-review
   * - clean-f27be97
     - f27be97
     - both
     - one make signoff from a clean checkout: SIGNOFF PASS at both levels, the project's own checks, hand-off views; figures recorded
     - +67.2 / +13.4
     - 0
     - +11.5 / +10.8
     - 7 / 75 edges over the reserve, none over tracks
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - second-review
   * - partition-power-sustained-f27be97
     - f27be97
     - partition
     - power and IR on the sustained run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380
     - power-sustained-virus
   * - top-power-sustained-f27be97
     - f27be97
     - top
     - power and IR on the sustained run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 170,583
     - power-sustained-virus
   * - clean-8c0446b
     - 8c0446b
     - both
     - one make signoff from a clean checkout with the record compared: SIGNOFF PASS at both levels, the project's own checks, hand-off views
     - +67.2 / +13.4
     - 0
     - +11.5 / +10.8
     - as clean-f27be97
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - second-review
   * - clock-a1
     - c434b04 on the RTL of 8c0446b
     - partition
     - routed: LVT tree buffers, scan chains in tree order, SRAMs on their own buffer
     - +82.5
     - 0
     - +8.4
     - not read
     - not run
     - 20,380
     - clock-tree
   * - clock-a2
     - c434b04 on the RTL of 8c0446b
     - both
     - routed: the same at the top, register files on their own buffer; flat hold failed at SS (-4.5 ps)
     - +10.6 (top, flow)
     - 0
     - +4.5 (top FF, flow)
     - not read
     - not run
     - 20,380 / 170,583
     - clock-tree
   * - clock-a3
     - c434b04 on the RTL of 8c0446b
     - both
     - routed: partition clock pins delayed to the views' mean latency; flat skew 47.7 ps, flat hold +29.9 ps at SS
     - +88.5 / +32.1
     - 0
     - +13.4 / +11.0
     - not read
     - not run
     - 20,380 / 170,583
     - clock-tree
   * - trial-e3bafe4
     - e3bafe4
     - both
     - whole make signoff with --record on the retry rules and the clock work: SIGNOFF PASS at both levels (28 and 29 checks), own checks passing, figures recorded
     - +100.2 / +18.2
     - 0
     - +11.2 / +8.7
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - clean-463c227
   * - clean-463c227
     - 463c227
     - both
     - one make signoff from a fresh clone with the lock and the record compared: SIGNOFF PASS at both levels (29 and 30 checks), bench with probes and own checks passing, hand-off views
     - +100.2 / +18.2
     - 0
     - +11.2 / +8.7
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - clean-463c227
   * - partition-power-sustained-463c227
     - 463c227
     - partition
     - power and IR on the sustained run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380
     - power-sustained-virus
   * - top-power-sustained-463c227
     - 463c227
     - top
     - power and IR on the sustained run
     - not run
     - not run
     - not run
     - not run
     - not run
     - 170,583
     - power-sustained-virus
   * - handoff-4a919e8
     - 4a919e8 with the hand-off changes
     - both
     - make top-handoff on the layouts of clean-463c227: the L as OVERLAP polygon and DEF die area, read back by OpenROAD and KLayout, shift models at three corners, manifest
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380 / 170,583
     - the integration notes
   * - partition-virus-new
     - 4a919e8 with the new virus
     - partition
     - power and IR on the new virus: 13.63 mW, 0.504%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380
     - power-virus-units
   * - top-virus-new
     - 4a919e8 with the new virus
     - top
     - power and IR on the new virus, the partitions counted with no power (no whole partition run in its build folder): own logic 12.53 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - 170,583
     - power-virus-units
   * - ir-block-map
     - 463c227 (runs), scripts on 4a919e8
     - both
     - whole-block IR map and report at 1.25 times the larger load of each level: 1.676% on VDD, 1.564% on VSS, no spot above 2.5%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 170,583
     - ir-block-map
   * - record-41e777c
     - 41e777c
     - both
     - whole make signoff with --record on the new virus: SIGNOFF PASS at both levels (28 and 29 checks), sustained runs beside the virus, own checks, IR map and report, hand-off with its self-test passing; 74 minutes
     - +100.2 / +18.2
     - 0
     - +11.2 / +8.7
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - power-virus-units, ir-block-map
   * - release-27b670c
     - 27b670c
     - both
     - release 1.0: one make signoff from a fresh clone with an empty build folder, lock and record compared: SIGNOFF PASS at both levels (29 and 30 checks), sustained runs, own checks, IR map and report, hand-off with its self-test; then signoff run --release passing at each level
     - +100.2 / +18.2
     - 0
     - +11.2 / +8.7
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.0
   * - area-scratch
     - 2ac87e9 to 8ecd2bd, one change at a time
     - both
     - scratch synthesis of each area change, depth trials of the bench and three layouts of the top's spine: partition 19,797 to 17,724 cells, top 36,660 to 29,167
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380 / 170,583
     - area-recovery
   * - record-8ecd2bd
     - 8ecd2bd
     - both
     - first whole make signoff of release 1.1's RTL: SIGNOFF PASS at both levels (20,557 and 37,927 placed, mutants 27 of 30 at both), then the top's sustained run failed IR with 1.747% at two regfile clock buffers in a channel between regfiles
     - +70.5 / +11.9
     - 0
     - +9.3 / +9.2
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - area-recovery, function-checks
   * - record-0aabb63
     - 0aabb63
     - both
     - whole make signoff with --record from a fresh clone, the regfile buffers moved out of the channel: SIGNOFF PASS at both levels, every own check passing, top drop 0.998% on the virus; flat setup +5.1 ps at SS, below release 1.0's +7.6
     - +70.5 / +11.6
     - 0
     - +9.3 / +9.5
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - area-recovery
   * - record-c89325c
     - c89325c
     - both
     - release 1.1 candidate: one make signoff with --record from a fresh clone with an empty build folder, the routed top repaired with 20 ps of setup margin: SIGNOFF PASS at both levels (28 and 29 checks), sustained runs, own checks, IR map and report, hand-off with its self-test; 4 x 20,557 + 38,070 = 120,298 placed; flat setup +14.9 ps; 73 minutes
     - +70.5 / +23.2
     - 0
     - +9.3 / +8.9
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - area-recovery, figures-against-1.0, size-by-unit
   * - release-c0cf6a0
     - c0cf6a0
     - both
     - release 1.1: one make signoff from a fresh clone with an empty build folder, lock and record compared: SIGNOFF PASS at both levels (29 and 30 checks), the final DEFs byte for byte those of record-c89325c, sustained runs, own checks, IR map and report, hand-off with its self-test; then signoff run --release passing at each level; 75 minutes, then 11 and 37 minutes
     - +70.5 / +23.2
     - 0
     - +9.3 / +8.9
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.1, power-by-unit, size-by-unit, figures-against-1.0
   * - record-a3bb3ab
     - a3bb3ab
     - both
     - release 1.2 candidate: one make signoff with --record in the working build, the routed layouts of release-c0cf6a0 rebuilt from that commit and patched by the retry start ECO (one OR3 replaced by an OR5, 6 nets rerouted, the top kept): SIGNOFF PASS at both levels (29 checks each), frozen, equiv and rtl passing, sustained runs, own checks, IR map and report, hand-off with its self-test; 76 minutes
     - +70.5 / +23.2
     - 0
     - +9.3 / +8.9
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - eco-retry-start, retry-rules, function-checks
   * - release-6160e3a
     - 6160e3a
     - both
     - release 1.2: one make signoff from a fresh clone with an empty build folder, lock and record compared: the start rebuilt from c0cf6a0 and checked, the ECO, SIGNOFF PASS at both levels (30 checks each, frozen passing at the partition), the final DEFs byte for byte those of record-a3bb3ab, sustained runs, own checks, IR map and report, hand-off with its self-test; then signoff run --release passing at each level; 77 minutes, then 11 and 39 minutes
     - +70.5 / +23.2
     - 0
     - +9.3 / +8.9
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.2, eco-retry-start
   * - flat-094cd49
     - 094cd49
     - block
     - whole-block static IR solved flat on the layouts of record-a3bb3ab (release 1.2's): flat DEF and its check, netlist simulation of the whole block with each copy's activity, per-instance power, six grid solves (virus, sustained, envelope; both rails), maps and checks with their self-tests: 2.232% on VDD and 1.921% on VSS at 1.25 times on the envelope, no spot above 2.5%, 138 checks passing; 3.5 minutes
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380 / 170,583
     - flat-ir
   * - flat-ececefd
     - ececefd
     - block
     - study: the random-order run solved flat on the same layouts, over a window inside its stream chosen by the project: 79.2 mW, worst 2.125% on VDD and 1.814% on VSS at 1.25 times, the hub and the spine up to 0.12 points above the envelope of flat-094cd49
     - not run
     - not run
     - not run
     - not run
     - not run
     - 20,380 / 170,583
     - flat-ir
   * - release-90bd56d
     - 90bd56d
     - both
     - first release 1.3 attempt: SIGNOFF PASS at both levels, then stopped in the IR report's self-test, which read the flat analysis before the bad level runs and named the wrong fault; fixed in 48bdc0f
     - +70.5 / +23.2
     - 0
     - +9.3 / +8.9
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.3
   * - release-48bdc0f
     - 48bdc0f
     - both
     - release 1.3: one make signoff from a fresh clone with an empty build folder, lock and record compared: the start rebuilt from c0cf6a0 and checked, the ECO of release 1.2, SIGNOFF PASS at both levels (30 checks each), every figure as in release-6160e3a, the final DEFs byte for byte release 1.2's, sustained runs, own checks with the whole block's IR solved flat (the same as flat-094cd49) and its self-tests, hand-off with its self-test; then signoff run --release passing at each level; 89 minutes, then 11 and 41 minutes
     - +70.5 / +23.2
     - 0
     - +9.3 / +8.9
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.3, flat-ir
   * - record-e08a40e
     - e08a40e
     - both
     - first form of the spare-cell stage (23 clusters in the partition, 49 at the top, no clock-wire clearance), whole make signoff with --record: SIGNOFF PASS at both levels, frozen passing against release 1.3, own checks passing after the flat layout self-test's cell counts were made to follow the layout (0059a0f); the block's model then asked 0.9 ps of hold on s_axil_wdata[7] at FF, from a tie net beside an axil_clk leaf, and one net moved up to M6 at the top, so the stage was changed before the release
     - +70.5 / +23.2
     - 0
     - +9.7 / +9.1
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - spare-cells
   * - release-34d8e28
     - 34d8e28
     - both
     - release 1.4: one make signoff with --record from a fresh clone with an empty build folder, lock compared: the start rebuilt from c0cf6a0 and checked, the ECO of release 1.2, both final DEFs checked against release 1.3's, the spare clusters added to both levels, SIGNOFF PASS at both levels (frozen passing at both), sustained runs, own checks with the spare check and the whole block's IR solved flat (2.232% and 1.921%, as in release 1.3), hand-off with the spare list and its self-test; then signoff run --release passing at each level; 81 minutes, then 11 and 38 minutes
     - +70.5 / +18.5
     - 0
     - +9.7 / +9.1
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.4, spare-cells
   * - macro-34d8e28
     - 07fbc69
     - both
     - release 1.4's layouts built again (final DEFs equal to release 1.4's), parasitics from one signoff run --only timing at each level, and make macro-paths with release 1.4's SDCs: the worst paths at the SRAMs and register files with 10% macro derates
     - +70.5 / +18.5
     - 0
     - +9.7 / +9.1
     - not run
     - not run
     - 20,380 / 170,583
     - macro-derates
   * - macro-4091010
     - 4091010
     - both
     - the same layouts and parasitics with the derates derived from the kit's flops: 15 endpoints of the partition's pending table miss setup at SS, worst -14.9 ps behind an SRAM read; every other macro path keeps at least 19 ps, and the top's sign-off timing passes; a first trial of the chain with the new SDCs everywhere stopped at the spare stage's start check, so synthesis and the functional ECO read release 1.1's constraints
     - -14.9 / +18.5
     - -173.5 (15 endpoints)
     - +9.7 / +9.1
     - not run
     - not run
     - 20,380 / 170,583
     - macro-derates
   * - swap-92b8954
     - 92b8954
     - both
     - the SLVT swap stage in the main build folder: 28 gates swapped, the stage's own worst SRAM path from -22.3 to +14.4 ps; signoff run --only timing,frozen at both levels (frozen passing with cells_resized 28), flat timing +14.5 ps at SS, make macro-paths +18.0 ps from the SRAMs at SS
     - +17.2 / +18.5
     - 0
     - +9.7 / +9.1
     - not run
     - not run
     - 20,380 / 170,583
     - macro-derates
   * - release-b64fe6c
     - b64fe6c
     - both
     - release 1.5: one make signoff with --record from a fresh clone with an empty build folder, lock compared: the start rebuilt from c0cf6a0 and checked, the ECO of release 1.2, both start DEFs checked against release 1.3's, the spare clusters and the SLVT swap stage, SIGNOFF PASS at both levels (frozen passing at both), sustained runs, own checks with the macro path report and the whole block's IR solved flat (2.232% and 1.921%), hand-off with its self-test; then signoff run --release at each level; 96 minutes, then 13 and 44 minutes
     - +17.2 / +18.5
     - 0
     - +9.7 / +9.1
     - not read
     - 0 beyond the stock classes
     - 20,380 / 170,583
     - release-1.5, macro-derates
