Bench, mutants and coverage
===========================

The self-checking bench passes all ten runs on the RTL in sign-off's own runs (``signoff run --only lock,design,bench`` at both levels, 40 s and 44 s). The sustained run measured 100.000% accepted edges a cycle over 10,000 edges at 45% table load, against the goal of 99.9%. Over the fill, where every edge brings two new vertices, the rate is 54.9%.

``signoff run signoff/vdb_top.toml --only mutants,coverage -j 4`` at commit 3df09a8 passed both checks in 9 min 43 s. Seven mutants survived, within the bars:

::

   survivor 10 (all): rtl/vdb_part_pending.sv:103: the value after 'state[i] <= STATE_RESERVED;' stuck at 0
   survivor 15 (all): rtl/vdb_response_buffer.sv:65: g_lane[2].u_response_buffer.owed[3] inverted
   survivor 20 (all): rtl/vdb_clock_gate.sv:9: u_partition3.u_pending.g_entry[10].u_id_gate.enable stuck at 1
   survivor 22 (all): rtl/vdb_sram_256x128.sv:11: u_partition1.g_way[0].u_memory.write_data[119] stuck at 1
   survivor 99 (control): rtl/vdb_part_stash.sv:79: u_partition0.u_stash.level[3] stuck at 0
   survivor 100 (control): rtl/vdb_reset_tree.sv:15: u_partition3.u_reset_tree.stage3 stuck at 0
   survivor 101 (control): rtl/vdb_part_insert.sv:121: memory_enable[x] stuck at 1

Each survivor is a weakness of the bench and is listed as open in the README until a better test catches it. Survivor 99 shows that no run fills the stash of ``u_partition0`` past 7 entries, survivor 100 that nothing observes the last cycle of a partition's reset release, survivor 22 that bit 119 of a row (part of a stored bucket index of another way) matters only when that row is later kicked, which no run reaches with that bit set wrong, and survivor 10 that the reservation state is not distinguished from a free entry by any output in these runs.

Better tests for the survivors
------------------------------

The whole partition run then failed the partition's own draw with 25 of 30 caught. The bench got new cases instead of new runs: the outputs are held to the interface from the second edge of a reset, placement cases reach row 234 of way 3 and a kicked entry's stored bucket, partition 0's stash is filled to 9 entries, and the overflow run looks every key up again at 3, 12, 14 and 15 overflows and sends the message model's counterexample at 15. The ten runs take 2.2 s together.

.. list-table::
   :header-rows: 1

   * - draw
     - before (all, control)
     - after (all, control)
   * - partition
     - 25 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - top
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20

These survivors remain, each with the reason that no test reaches it:

- Partition mutant 2 (kick limit bit 1 inverted in every cycle) is seen only in write cycles, which always fall on the phase where the value is right, so it acts as an equivalent mutant.
- Partition mutant 9 and top mutant 100 change the partition's reset handshake in its first three edges, while the top is already in reset and ignores the partition, or move the first credits one cycle earlier, which the interface does not bound.
- Partition mutant 90 drops the reset term of one pending entry's key load, which is always reloaded before it is read.
- Partition mutant 97 and top mutant 101 add SRAM reads whose data nothing uses.
- Top mutant 10 leaves one pending entry unmarked after its write-back, so a lookup in that window answers REPEAT instead of HIT; the top resolves both to the same ID through its mirror, so no output differs.
- Top mutant 15 inverts a credit count bit of one response lane, which matters only with more than 8 responses of one endpoint waiting, and the write ports never let that happen.

After the retry of overflow entries
-----------------------------------

The whole run clean-f27be97 (commit f27be97, twelve bench runs) caught 27 of 30 in the partition's draw (18 of 20 control) and 29 of 30 in the top's (18 of 20). One survivor was new:

::

   survivor 13 (all): rtl/vdb_part_pending.sv:196: u_pending.overflow_next[9] stuck at 1 as the condition of
   'overflow_lowest = PENDING_INDEX_BITS'(i);', in the logic of u_pending.overflow_lowest

It makes a retry take entry 9 whenever entries 0 to 8 hold no overflow, even when entry 9 holds none. No run retried while the only overflow entries lay above entry 9, and the retry runs used partition 2, while the draw changes ``u_partition1``. The run ``overflow_retry`` gained a step in partition 1 that holds egress so that new keys wait in entries 0 to 9 and 11 to 15, puts one overflow in entry 10 and makes a known key wait, so that a retry runs. On a copy of the RTL with the mutant it fails:

::

   BENCH FAIL at 14363.945 ns: OVERFLOWS[1] reads 2 after the retry of entry 10, expected 1
   BENCH FAIL at 14400.594 ns: edge 4978: m_dense 0000002f00000039, expected 0000002f00000044 (source id 00000044, destination id 0000002f)

``signoff run signoff/vdb_partition.toml --only mutants -j 4`` with that bench then caught 28 of 30 (18 of 20 control). Survivors 2, 9, 91 and 98 of this draw are the ones that the first draw left as 2, 9, 90 and 97, for the reasons above, and the top's survivors 10, 101 and 102 are its earlier 10, 100 and 101. The step relies on the output FIFOs holding the eight edges that block egress, and it tests only entry 10, so the same fault at another index is caught only by chance.

After the retry rules
---------------------

The second form of the retry (commit de913c6) moved the draw, since the draw follows each expression's text. Run trial-e3bafe4 caught 27 of 30 in the partition's draw (18 of 20 control) and 28 of 30 in the top's (18 of 20). Survivor 13 of the partition's draw came back, because the step that caught it no longer reached the wrap of the retry choice: with the new rules the entry in that step is placed by its first retry. The run ``overflow_retry`` gained a step in partition 1 where every retry after the first must wrap to entry 10 while entry 9 holds a pending key, and on a copy of the RTL with the mutant it fails:

::

   BENCH FAIL at 19865.031 ns: KICKS[1] after 64 retries of entry 10 with egress held (24) reads 18, expected 81

``signoff run signoff/vdb_partition.toml --only design,bench,mutants -j 4`` with that step then caught 28 of 30 (18 of 20 control), and run clean-463c227 repeats the figures of both draws. Each survivor now has a clause in the documents and, where a test reaches it, the test:

.. list-table::
   :header-rows: 1

   * - survivor (draw)
     - change
     - clause
     - test
   * - partition 2 (all)
     - bit 1 of the kick limit's path into the chain's limit register inverted
     - Eviction, stash and overflow, step 1: the limit is sampled when the chain starts
     - none; the change is seen only in write cycles, which always fall on the phase where the value is right, so it acts as an equivalent mutant
   * - partition 9 (all)
     - the partition's port handshake asserts three cycles late when ``rst_n`` falls
     - interface, Partition ports: outputs low from edge 2 after ``rst_n`` is sampled low
     - reset timing probe in ``make bench`` (``req_credit ... at edge N after rst_n was sampled low``)
   * - partition 91 (control)
     - the reset term of one pending entry's key load dropped
     - none; the key is always loaded again before it is read
     - none
   * - partition 99 (control)
     - all four ways read in a chain's read cycle
     - specification, Partition pipeline: outside a lookup's P1 at most one way is enabled
     - SRAM enable probe in ``make bench`` (``4 ways enabled (1111) in a cycle without a lookup admitted``)
   * - top 10 (all)
     - a write-back taken from the FIFO leaves its entry ``PENDING``, so a lookup in the next two cycles answers ``REPEAT``
     - interface, Partition ports: once the write-back is taken from its queue, lookups answer ``HIT``
     - write-back probe in ``make bench`` (``compared after its write-back was taken answered REPEAT ..., expected HIT``)
   * - top 15 (all)
     - one credit count bit of one response lane inverted
     - none; the bit matters only with more than 8 responses of one endpoint waiting, which the write ports never allow
     - none
   * - top 101 (control)
     - the partition's handshake releases one cycle early, so its first credits come at edge 4
     - interface, Partition ports: credits rise at edge 5 after the release
     - reset timing probe in ``make bench`` (``req_credit 1 wb_credit 1 rsp_valid 0 at edge 4 after the release``)
   * - top 102 (control)
     - every way of ``u_partition3`` enabled in every cycle
     - specification, Partition pipeline: an idle partition enables no SRAM
     - SRAM enable probe in ``make bench``

The probes bind into the partition's RTL hierarchy. The sign-off command's mutant and gate-level runs build the bench on a flattened netlist, where those names do not exist, so its bench leaves the probes out and these mutants stay survivors of its draw. runs/retry-rules.rst shows each probe failing on a copy of the RTL with the fault.

Release 1.1
-----------

The area recovery rewrote the RTL text of most units, and the draws follow the text, so both levels drew new mutants. The whole runs of commits 8ecd2bd, 0aabb63 and c89325c (run record-c89325c) drew the same mutants and each caught 27 of 30 in each level's draw and 18 of 20 in each control draw, above the bars of 85% and 70%. The survivors are the same faults as before where the text is the same, and three are new. Of the old ones, those with a probe lie in ``vdb_reset_tree`` and ``vdb_part_insert``, whose text did not change, so they were not applied again, and the probes that caught them on release 1.0's RTL (runs/retry-rules.rst) are unchanged. The other old ones, in the pending table's key load and the response buffer's credit count, have no test, for the reasons given before. Each new one was applied by hand to a copy of the RTL and run through the comparison tests of ``make unit-tests``, which run the changed units beside their release 1.0 copies on random traffic:

::

   partition 28 applied to vdb_part_pending.sv, test-partition-area, seeds 1 and 2: FAIL (hit_id differs)
   top 10 applied to vdb_part_pending.sv, test-partition-area, seeds 1 to 4: FAIL
   top 22 applied to vdb_spine_stage.sv, test-top-datapath, seed 1: FAIL (502,662 of 6,799,184 comparisons)

.. list-table::
   :header-rows: 1

   * - survivor (draw)
     - change
     - clause
     - test
   * - partition 2 (all)
     - bit 1 of the kick limit's path into the chain's limit register inverted, as partition 2 before
     - Eviction, stash and overflow, step 1: the limit is sampled when the chain starts
     - none; an equivalent mutant, as before
   * - partition 10 (all)
     - the partition's port handshake asserts three cycles late when ``rst_n`` falls, as partition 9 before
     - interface, Partition ports: outputs low from edge 2 after ``rst_n`` is sampled low
     - reset timing probe in ``make bench``
   * - partition 28 (all)
     - bit 18 of entry 5's share of the pending table's ``hit_id`` selected when entry 5 does not match
     - specification, Pending table: a lookup that matches a ``KNOWN`` entry answers ``HIT`` with that entry's ID
     - partition comparison test in ``make unit-tests``; the bench's IDs never set bit 18 in such a lookup
   * - partition 91 (control)
     - the reset term of one pending entry's key load dropped, as partition 91 before (the line moved with the pending table's changes)
     - none; the key is always loaded again before it is read
     - none
   * - partition 98 (control)
     - all four ways read in a chain's read cycle, as partition 99 before
     - specification, Partition pipeline: outside a lookup's P1 at most one way is enabled
     - SRAM enable probe in ``make bench``
   * - top 10 (all)
     - a reserved pending entry of ``u_partition1`` left free
     - specification, Pending table: the partition reserves the lowest free entry at admission
     - partition comparison test in ``make unit-tests``; the bench reaches no credit burst with one entry free in ``u_partition1``
   * - top 16 (all)
     - one credit count bit of one response lane inverted, as top 15 before
     - none; the bit matters only with more than 8 responses of one endpoint waiting, which the write ports never allow
     - none
   * - top 22 (all)
     - bit 12 of the response data on ``u_partition0``'s inbound spine stage stuck at 0
     - specification, Spine stages: each stage passes the partition's outputs unchanged
     - lockstep test of the top's datapath in ``make unit-tests``; the bench's IDs from ``u_partition0`` rarely set bit 12 in a ``HIT``
   * - top 101 (control)
     - the partition's handshake releases one cycle early, as before
     - interface, Partition ports: credits rise at edge 5 after the release
     - reset timing probe in ``make bench``
   * - top 102 (control)
     - every way of ``u_partition3`` enabled in every cycle, as before
     - specification, Partition pipeline: an idle partition enables no SRAM
     - SRAM enable probe in ``make bench``

The comparison tests and the probes run outside sign-off's mutant runs, so these stay survivors of its draws.

Release 1.2
-----------

Release 1.2 adds one term to the insert engine's retry start, which moves the lines of ``vdb_part_insert`` below it. The whole run record-a3bb3ab drew the same faults as release 1.1 and caught 27 of 30 in each level's draw and 18 of 20 in each control draw. The partition's survivors keep their numbers (2, 10, 28, 91 and 98). The top's survivors 10, 16 and 22 keep theirs, and its control survivors 100 and 101 are release 1.1's 101 and 102, the handshake that releases one cycle early and every way of ``u_partition3`` enabled in every cycle, whose lines did not change. The table of release 1.1 above holds for each of them, with those two numbers read one lower.

::

   survivor 100 (control): rtl/vdb_reset_tree.sv:15: u_partition3.u_reset_tree.stage3 stuck at 0
   survivor 101 (control): rtl/vdb_part_insert.sv:149: 'memory_enable[x] = memory_write_enable[x]' stuck at 1 in 'memory_enable[x] = memory_write_enable[x]', in the logic of u_partition3.u_insert.memory_enable
