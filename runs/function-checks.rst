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
