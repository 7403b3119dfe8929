Area recovery
=============

Release 1.0 places 4 x 22,467 + 45,335 = 135,203 instances, of which 15,790 are inverters, 12,248 of them at a flop's output. Release 1.1 aims at 121,700 at most, with the top's own logic at 40,000 at most, without changing what any port shows. The specification's section Area recovery in release 1.1 describes each change. This record gives the scratch runs that chose them, the trials that were dropped and the first layouts. The sign-off figures are in the record of the release 1.1 run and in the run record Size by unit.

Polarity
--------

Synthesis under our register policy stores no register inverted, and sign-off's register checks would not follow one that it did (run record Inverted register). Every polarity change is therefore written in the RTL. An inverter at a flop's output goes where the reader can take the flop's inverted output: the register holds the complement (spine stages, FIFO entries, output registers, write words), or its next state maps to one inverting gate (the valid store's OAI22), or the hold path that needed the register's own value is replaced by a clock gate (FIFO and egress heads, slot references, the ID counter).

Scratch synthesis
-----------------

Each change was measured by a synthesis of its level with the flow's script (4 threads, the layout estimate of the 941 ps clock from the same run). The runs are named by their output folders. The top's runs read the partition's timing view of release 1.0.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - registers
     - inverters at flop outputs
     - clock estimate
   * - base-partition
     - release 1.0
     - 19,797
     - 7,396
     - 2,305
     - met with 1 ps
   * - part-final
     - the partition's changes
     - 17,724
     - 7,396
     - 610
     - met with 1 ps
   * - base-top
     - release 1.0
     - 36,660
     - 13,069
     - 3,028
     - missed by 6 ps
   * - q2-top
     - the queue's write side alone
     - 34,157
     - 13,069
     -
     - missed by 7 ps
   * - top2-12
     - the reorder and retire changes alone
     - 32,932
     - 13,149
     - 2,761
     - missed by 6 ps
   * - top1-final
     - the datapath changes alone, with the queue
     - 32,663
     - 13,069
     - 2,046
     - missed by 8 ps

The top's estimate misses on the same path in every run, a wire from a partition's ``scan_out[1]`` to the top's ``scan_out`` port with no cell of the top on it. Its slack moved between -4.8 and -9.0 ps over these runs as the estimated clock at the partition's pin moved, while the worst path through the top's own logic went from -6.0 ps to +16.0 ps (top2-12) and -3.7 ps (top1-final).

The changes were tried one at a time, and a change stayed only where taking it out of the final RTL brought cells back. Synthesis maps the whole level at once, so any change moves unrelated logic by 50 to 150 cells, and the unit figures move by that much between runs. These were tried and dropped:

.. list-table::
   :header-rows: 1

   * - change
     - cells against the RTL it was tried on
   * - insert engine's carried key, ID and buckets as complements
     - +63 to +450
   * - stash key or ID as complements
     - +18 to +155
   * - partition FIFO head as a complement
     - +115
   * - way compares as one XOR a bit
     - +64 to +68
   * - valid store read ports as one-hot AND-OR
     - +302
   * - valid store row held as empty, or its next state as an AOI221
     - about +1,000
   * - counters as complements, counting down
     - +47
   * - queue read pointers on a clock gate
     - +72
   * - egress head and queue as complements
     - +266
   * - hash register keys as complements
     - +365
   * - ID counter as a complement
     - +244
   * - retirement stage as a complement
     - +765

The partition FIFO head gate with the reset in its enable saved 52 more cells and 7 ps, but it loads the head in the first cycle of a reset, which a reset in mid-traffic shows at ``head_data``. It was left out. Clock gates for the AXI4-Lite slave's hold paths saved about 150 cells in a trial but need ``scan_en`` at the slave's ports, which is a change of a unit's ports, so they were not made.

Depths
------

The dispatch queues and the response buffers could be made smaller only if one edge a cycle still held. The bench was run with smaller depths (each from commit 2ac87e9 with one constant changed):

.. list-table::
   :header-rows: 1

   * - depth
     - sustained, adjacency order
     - sustained, random order (bench seed)
     - random order, 13 seeds
   * - dispatch 8 (release 1.0)
     - 100.000%
     - 100.000%
     - 100.000% on every seed
   * - dispatch 7
     - 100.000%
     - 100.000%
     - 99.990% on one seed
   * - dispatch 6
     - 100.000%
     - 100.000%
     - 99.970% to 100.000%, below 100% on 7 of 12 seeds
   * - dispatch 5
     - 100.000%
     - 99.980%
     -
   * - dispatch 4
     - 100.000%
     - 99.751% (run fails its 99.9% goal)
     -
   * - response 6, 8 for ``u_partition1``
     - 100.000%
     - 99.950%
     -
   * - response 5, 6 for ``u_partition1``
     - 100.000%
     - 95.229% (run fails its 99.9% goal)
     -

Every smaller depth loses cycles of the random-order stream that release 1.0 does not lose, so both depths stay. The queue's write side (see the specification) took 2,500 cells out of the dispatch queues without a change of depth.

First layouts
-------------

Each level was taken through the flow to routing with the final RTL before the whole sign-off run. The top's figures vary by several hundred instances between RTL that differs little, because the clock tree and hold repair come out differently, so three forms of the spine were laid out side by side.

.. list-table::
   :header-rows: 1

   * - RTL
     - synthesized
     - placed
     - hold buffers
     - setup at SS (flow)
   * - partition, release 1.0
     - 19,793
     - 22,467
     - 576
     - +100.2 ps (sign-off)
   * - partition, release 1.1, first layout
     - 17,724
     - 20,526
     -
     - +49.8 ps
   * - top, release 1.0
     - 36,652
     - 45,335
     - 2,322
     - +11.3 ps
   * - top, queue, reorder and retire changes
     - 30,453
     - 37,082
     -
     - +19.5 ps
   * - top, all changes (release 1.1)
     - 29,167
     - 37,927
     - 3,102
     - +8.4 ps
   * - top, all changes, spine and response buffers in release 1.0's polarity
     - 30,056
     - 38,263
     - 2,874
     - +25.9 ps
   * - top, all changes, outbound stages in release 1.0's polarity
     - 29,638
     - 36,656
     - 2,005
     - +3.0 ps

Removing an inverter also removes its delay, so paths from one register to the next without logic need more hold buffers. The top's hold buffers grew from 2,322 to between 2,005 and 3,102. The largest growth is behind the reorder unit's slot references (62 in release 1.0, 356 and 627 in these layouts), whose gated flops take the dispatch references directly. In the first layout the partition's placed count falls by 1,941, and its utilization falls from 52.7% to 52.3%, inside the project's band of 2 points around 54%, so its outline stays.

The partition's first layout put one SRAM's clock buffer in the core's second row from the top beside the SRAM's corner, where the rail is fed from one end, and its drop at virus power rose to 0.563% on VDD and 0.627% on VSS. The buffer now keeps two rows inside the core's first and last rows, which gave 0.425% and 0.465% (sign-off's power and IR checks alone on commit c77e983, run part-ir-2, against its whole run on the layout before).

Whole runs
----------

The first whole ``make signoff`` with the final RTL (commit 8ecd2bd) passed both levels' sign-off, but the top's sustained run failed its IR limit, 1.747% on VDD against 1.6%, and stopped the run:

::

   FAIL  ir           1 of 2 items passed
   1.7467 % (at most 1.6), 12.2 mV at regfile_clock_2_buffer (172.26, 260.55)

The new clock tree had put two regfile clock buffers side by side at the top of the 12 um channel between two regfiles, next to their clock pins. The rails in such a channel are fed only from its ends, and the map showed 1.58% there on the virus run against about 0.5% just past the regfiles. A macro's clock buffer that lands beside the macro now moves past the macro's nearer end (commit 9c1723a), and the top's drop on the virus run fell to 0.998%.

The second whole run (commit 0aabb63, from a fresh clone) passed everything, but flat setup across the hierarchy read +5.1 ps at SS, below release 1.0's +7.6 ps. The worst path runs from ``scan_in[29]`` into the first flop of an ``axil_clk`` chain through six hold buffers, whose hold slack is over 100 ps at every corner in both modes. Sign-off read the same path at +11.6 ps at the top alone. The routed top's repair now keeps 20 ps of setup margin in place of 5 (commit c89325c), which took flat setup to +14.9 ps and the top's setup to +23.2 ps with the same 38,070 placed instances (checked with sign-off's parasitics and slack checks and the flat timing target before the next whole run).

Result
------

Run record-c89325c (commit c89325c, one ``make signoff --record`` from a fresh clone with an empty build folder, 73 minutes) gave SIGNOFF PASS at both levels, with every own check passing. runs/figures-against-1.0.rst sets its sign-off figures beside release 1.0's, and runs/size-by-unit.rst its cells by unit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (release-27b670c)
     - release 1.1 candidate (record-c89325c)
   * - placed instances, partition / top / block
     - 22,467 / 45,335 / 135,203
     - 20,557 / 38,070 / 120,298
   * - standard-cell area, partition / top
     - 4,449.0 / 8,365.6 um2
     - 4,356.9 / 7,677.6 um2
   * - leakage on the virus run, partition / top
     - 10.1 / 51.2 uW
     - 11.5 / 48.3 uW
   * - power on the virus run, partition / top
     - 13.63 / 67.04 mW
     - 13.17 / 64.72 mW
   * - power on the sustained run, partition / top
     - 13.50 / 74.64 mW
     - 13.36 / 71.28 mW
   * - flat setup at SS / hold at SS / hold at FF
     - +7.6 / +25.9 / +8.6 ps
     - +14.9 / +13.4 / +9.2 ps
   * - clock skew at SS, flat
     - 59.9 ps
     - 55.2 ps
   * - whole-block IR map at 1.25 times, VDD / VSS
     - 1.68% / 1.60%
     - 1.35% / 1.43%
   * - mutants caught, each level (control)
     - 28 of 30 (18 of 20)
     - 27 of 30 (18 of 20)
   * - longest scan chain
     - 447
     - 449

Three figures moved the wrong way. The partition's leakage rose by 14%, because its timing repair took more cells to the faster threshold flavors (SLVT 1.1% to 1.8% of its cells), at a partition setup slack of +70.5 ps against +100.2 ps. The mutant draws caught one fewer at each level, still above the bars of 85% and 70%, and the survivors are listed with their clauses in runs/function-checks.rst. The partition's virus run now draws less than its sustained run (13.17 against 13.36 mW); the IR maps take each level at its higher run, so no IR figure rests on the lower one.

Power by unit
-------------

runs/power-by-unit.rst (``make power-table``) sets each unit's power on both workloads beside release 1.0's, from the four power runs of run release-c0cf6a0, whose layouts are those of run record-c89325c. The partition's virus run lost 0.46 mW and its sustained run 0.14 mW, and four units make the difference:

.. list-table::
   :header-rows: 1

   * - partition unit
     - virus (mW)
     - sustained (mW)
   * - clock tree
     - -0.286
     - -0.180
   * - intake FIFO
     - -0.141
     - -0.095
   * - way memories (the cells at the SRAM pins)
     - -0.119
     - -0.002
   * - stash
     - +0.160
     - +0.057
   * - whole partition
     - -0.460
     - -0.141

The virus's partitions spend most cycles in eviction chains, so the intake FIFO and the write-back FIFO hold their heads while the engine kicks. In release 1.0 the heads loaded through an enable on the free-running clock, and they now sit behind clock gates that close while the head holds. The intake FIFO's flops saw a clock edge in 7% of cycles on the virus run and see one in 2% now, while on the sustained run, whose heads move nearly every cycle, the figure stayed at 8%. The clock tree lost its share of the same edges. The stash went the other way: its compares are now kept as one XOR a bit on the flops' outputs, and those gates follow the compare key in every cycle. The virus alternates complementary keys, so they toggle on most bits and drew 0.16 mW more, against 0.06 mW on the sustained run. The way memories' cells drew 0.12 mW less on the virus run with 39 more cells. They are the hold buffers and repair cells between the engine and the SRAM inputs, which the virus drives on every kick, and the repair chose them afresh on each layout. We did not break that figure down further.

At the top the own logic lost 0.48 mW on the virus run and 1.52 mW on the sustained run. The dispatch queues (-1.60 mW sustained), the reorder unit (-0.57 mW virus, -0.49 mW sustained) and the mirror and retire units gave most of it, and the clock tree gained 0.37 and 0.45 mW with its 47 more buffers behind the new clock gates. The script gives a cell to the unit that owns most named cells around it, and with the mirror's entries holding an offset bit much of the ID choice now counts with the egress FIFOs (4,678 cells against 2,371). The mirror and egress rows should therefore be read together: 0.513 to 0.485 mW on the virus run and 1.306 to 1.283 mW on the sustained run. Sign-off charges each partition copy in the top's sustained run with the power of the partition's virus run, so the partitions' row of both top runs is 4 x 13.17 mW.

The virus is the locked bench of release 1.0 and stays as it is. On the virus run the partition now draws more than on the sustained run in the pending table, the stash, the insert engine, the valid store and the way memories, and less in the two FIFOs, the lookup pipeline, the port registers and the clock tree. The IR maps take each level at its higher run.

Not checked here: the figures in this record come from the flow's own reports and the scratch runs, not from sign-off. The formal comparison of the top's release 1.0 RTL with a netlist of the new RTL ended undecided at its 1,500 s budget, so the top's units rest on the comparison tests that run each changed unit beside its release 1.0 copy (``make unit-tests``). The partition's release 1.0 RTL was proved equal to its new netlist from a reset, with ``scan_en`` held low.
