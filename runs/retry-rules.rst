Retry rules
===========

The first form of the retry of overflow entries (commit 75954aa) always took the lowest-numbered entry, retried it without end and started each chain at ``chain_pointer``. The README listed three weaknesses: an entry that could be placed waited behind a lower one that could not, retries were tested at a kick limit of 1 only, and a partition whose entries could never be placed kept kicking. We wrote the bench steps first, from the specification's new rules, and ran them on that RTL.

Bench steps on the first form
-----------------------------

The rotation step (now in run ``overflow_retry``) puts an entry that no kick can place (one of 21 keys that share one bucket set) below an entry whose first kick finds a key with an empty row, and makes a known key wait for a pending entry. The unplaceable step (now in run ``overflow``) fills all 16 pending entries with keys of one bucket set and reads ``KICKS`` twice, 2,000 cycles apart. Both run at kick limits 8 and 255. On the RTL of commit 5bcea68 (the first form):

::

   BENCH FAIL at ...: rotation: waiting edge not retired 541 cycles after it was offered, bound 340 from acceptance at limit 8
   BENCH FAIL at ...: u_partition2.u_probes: no lookup admitted 323 cycles after the first retry of a wait, bound 322 at limit 8
   BENCH FAIL at ...: rotation: waiting edge not retired 7951 cycles after it was offered, bound 7750 from acceptance at limit 255
   BENCH FAIL at ...: unplaceable: KICKS[0] still moving, 769 then 1535, retries go on after 64 failed ones
   BENCH FAIL at ...: unplaceable: KICKS[0] reads 1535, expected 544 (64 retries of 8 kicks)
   BENCH FAIL at ...: unplaceable: KICKS[0] reads 17638, expected 16352 (64 retries of 255 kicks)

The port-level bound of the rotation step is the specification's 15 (2 *L* + 5) + 7 cycles from the first retry, plus the 17 cycles that an edge of the same shape took from acceptance to its dense beat earlier in the run, plus one cycle because the first retry can start only after the source's compare. The probe bound into the partition measures the same wait from the first retry to the admission of the waiting lookup.

The review of the retry and the second form
-------------------------------------------

The review of the retry (Design review, Review of the retry) found that taking the entries strictly in turn gives each of 4, 8, 12 or 16 overflow entries the same ``chain_pointer`` at each of its retries (case T4). At a kick limit of 1 each retry then swaps the same two keys back. The rule was changed in the specification before the RTL: a retry starts at the way after the last kick of the chain that left its entry in overflow, and the entry keeps that way with its key. The reference model took the rules first, with a case that fails when the first way is ignored (``test_retry_starts_after_the_way_of_its_last_kick``).

The RTL change (commit de913c6) adds 45 flops to each partition: a 4-bit retry pointer, a 7-bit count of failed retries, a 2-bit start way in the engine and 2 bits in each of the 16 pending entries. The partition's netlist then asked for a core 187.866 um wide. The outline has been fixed since the RTL freeze, so the floorplan keeps 187.488 um and the utilization rises instead.

On the second form all twelve bench runs pass with the probes. The waiting edge retires 67 cycles after it was offered at limit 8 and 1,055 at limit 255, and the probe reads 49 and 1,037 cycles from the first retry, which is two retries: 2 (2 *L* + 5) + 7. ``KICKS[0]`` stops at exactly 544 and 16,352.

.. list-table::
   :header-rows: 1

   * - step
     - first form (5bcea68)
     - second form (de913c6)
   * - rotation at limit 8, from acceptance (bound 340)
     - not retired after 541 cycles
     - 67 cycles
   * - rotation at limit 255, from acceptance (bound 7,750)
     - not retired after 7,951 cycles
     - 1,055 cycles
   * - unplaceable at limit 8, ``KICKS[0]`` (expected 32 + 64 x 8 = 544)
     - 769, then 1,535, still moving
     - 544, constant
   * - unplaceable at limit 255, ``KICKS[0]`` (expected 32 + 64 x 255 = 16,352)
     - 16,645, then 17,638, still moving
     - 16,352, constant

Probes
------

The probes (tb/vdb_partition_probes.sv) bind into every partition of the RTL bench, which ``make bench`` builds. The sign-off command's gate-level and mutant runs build the bench on flattened netlists, where the partition's internal names do not exist, so its bench leaves the probes out. Each probe was seen to fail once on a copy of the RTL with one fault:

::

   write-back never marks its entry KNOWN:  key ... compared after its write-back was taken answered REPEAT 00000000, expected HIT 00000001
   all ways enabled in a chain's read cycle: 4 ways enabled (1111) in a cycle without a lookup admitted
   SRAM enable stuck at 1:                   4 ways enabled (1111) in a cycle without a lookup admitted
   reset handshake from stage 3 only:        req_credit ... at edge N after rst_n was sampled low
   stage 3 left out of the handshake:        req_credit 1 wb_credit 1 rsp_valid 0 at edge 4 after the release

Directed test of rules 5 and 6
------------------------------

Three cases had no step in the bench: a write-back that arrives while a retry runs, a late write-back that starts the count of failed retries again, and a write to ``KICK_LIMIT`` after the engine stopped retrying. The bench is locked since release 1.0, so a directed test at the partition's ports now covers them beside it (tests/cases/retry_directed, part of ``make unit-tests``). It places 20 keys of one bucket set in the four rows and the stash, puts one more into overflow and takes the other 15 pending entries with lookups, so that retries start and none can place anything. It judges only what the ports show (``wb_credit``, ``stat_kick``, ``stat_overflow``, ``stat_stash_level``) and uses the engine's retry start only to time its write-backs.

- Rule 5: a write-back sent at each offset from 3 cycles before a retry's first cycle to 2 *L* + 6 after it, at kick limits 1, 3 and 8 (54 cases), is always taken in the next idle cycle, ahead of any further retry, and its own chain follows with *L* kicks.
- Rule 6: at limits 8 and 2, exactly 64 retries run before the engine stops, no kick follows in 3,000 cycles, a write-back after the stop gives exactly 64 more, and one taken after 30 retries also gives 64 more.
- ``KICK_LIMIT``: after the stop, changing the limit to 3, 255 and 1 gives no kick in 3,000 cycles after each change, and a later write-back runs at the new limit. A change after 20 retries still stops at 64 retries.

On the RTL of release 1.1 one check failed, and it stood as a listed miss of the test, which passes only while exactly its listed misses fail::

   FAIL fifo_wait_bound: limit 1 offset -1: 6 cycles in the FIFO, bound 2L + 3 = 5
   FAIL fifo_wait_bound: limit 3 offset -1: 10 cycles in the FIFO, bound 2L + 3 = 9
   FAIL fifo_wait_bound: limit 8 offset -1: 20 cycles in the FIFO, bound 2L + 3 = 19
   RETRY DIRECTED FAIL, 6 of 802 checks

A write-back that was written into the FIFO in a retry's first cycle waited 2 *L* + 4 cycles, one more than rule 5 allows (the same happened one retry later, at offsets 2 *L* + 4). Rule 1 started a retry when the FIFO was empty, and in that cycle the write-back was still being written, so the RTL started the retry and the write-back then waited for the whole of it. Release 1.1 was left as it was, since the extra cycle delays one write-back by one cycle while a table is in overflow and changes no ID, order or port figure of the requirements. Release 1.2 amends rule 1 so that the write-back in the input register also holds a retry back, and the test now passes (see Retry start in release 1.2 below).

The test's self-test built three broken copies of the insert engine, one a behaviour, and each failed the check it targets: a retry ahead of a waiting write-back (``taken_next_idle``, waits of about 440 cycles), a write-back that does not start the count again (``restart_by_writeback``, 8 kicks after it against 520) and a count that starts again on a change of the limit (``no_restart_by_limit``). None targeted the 2 *L* + 3 bound alone, since the RTL of release 1.1 already failed it. The test and its self-test take about 1.5 minutes.

Not run or not checked
----------------------

- The directed test's retries never place their entry, so it does not cover a write-back against a retry that succeeds.
- The rotation step covers two overflow entries below the waiting lookup, and the new RTL places the entry after two retries, so an RTL that broke the start-way rule but placed the entry within 15 retries would pass the port-level bound.
- At the partition's ports a write to ``KICK_LIMIT`` shows only as a change of ``cfg_kick_limit``, so a write of the value already held is not tested.

Retry start in release 1.2
--------------------------

Release 1.2 amends rule 1 and changes the RTL to match (see Retry start ECO for the layout). The tests below were changed or written for it on the RTL of commit d775312 and then on commit 2176f9f.

Release 1.2's engine holds a retry back in a cycle in which a write-back is being written into the FIFO, as amended rule 1 asks. On that RTL the directed test passed ``fifo_wait_bound`` and failed ``taken_next_idle`` at offsets -1 and 2 *L* + 4 ("taken after 0 cycles in the FIFO, next idle cycle after 6" at limit 1), because the bench's prediction of the next idle cycle still let a retry start in the cycle in which the write-back enters. The prediction now follows the amended rule: a write-back reaches the FIFO head one cycle after it is written, so only a retry that started before that cycle delays it. The check ``fifo_wait_bound`` and its bound of 2 *L* + 3 are unchanged. It now passes, so the test has no listed miss left. The test still passes only while exactly its listed misses fail, and it now also fails when the bench exits without its own closing line. Before, a bench that crashed would have passed once the list was empty.

A new check, ``held_by_arriving_writeback``, shows the amended rule at the ports. With 21 keys of one bucket set in the rows, the stash and one overflow entry, and the waiting lookup holding the other pending entries, we drive a write-back in the cycle before a retry is due. The write-back then enters the FIFO in the idle cycle. It must be taken with no wait in the FIFO, and the first chain after it must be its own, with *L* kicks up to its overflow. This runs at kick limits 1, 3 and 8, in the idle cycle after the retry seen and in the one after the next retry (6 checks). The engine's retry start is read only to time the write-back, as in the rest of the test.

The self-test adds a fourth broken copy of the engine, which drops ``&& !writeback_arriving`` from the retry start (one line) and fails the new check: "limit 1 retry 1: taken after 6 cycles in the FIFO, 2 chains and 2 kicks up to its overflow, expected 0, 1 and 1". The expression of the copy that lets a retry go ahead of a waiting write-back was changed to match the new line of the retry start. Without that change the copy differed in 4 lines instead of 5, and the self-test stopped.

We ran the test once on the release 1.1 RTL (the engine and the partition as committed at c0cf6a0, every other file unchanged since then), which is not a make target. It fails 18 of 1,054 checks, and exactly the three checks that the amended rule concerns fail::

   FAIL taken_next_idle: limit 1 offset -1: taken after 6 cycles in the FIFO, next idle cycle after 0
   FAIL fifo_wait_bound: limit 1 offset -1: 6 cycles in the FIFO, bound 2L + 3 = 5
   FAIL taken_next_idle: limit 1 offset 6: taken after 6 cycles in the FIFO, next idle cycle after 0
   FAIL fifo_wait_bound: limit 1 offset 6: 6 cycles in the FIFO, bound 2L + 3 = 5
   FAIL taken_next_idle: limit 3 offset -1: taken after 10 cycles in the FIFO, next idle cycle after 0
   FAIL fifo_wait_bound: limit 3 offset -1: 10 cycles in the FIFO, bound 2L + 3 = 9
   FAIL taken_next_idle: limit 3 offset 10: taken after 10 cycles in the FIFO, next idle cycle after 0
   FAIL fifo_wait_bound: limit 3 offset 10: 10 cycles in the FIFO, bound 2L + 3 = 9
   FAIL taken_next_idle: limit 8 offset -1: taken after 20 cycles in the FIFO, next idle cycle after 0
   FAIL fifo_wait_bound: limit 8 offset -1: 20 cycles in the FIFO, bound 2L + 3 = 19
   FAIL taken_next_idle: limit 8 offset 20: taken after 20 cycles in the FIFO, next idle cycle after 0
   FAIL fifo_wait_bound: limit 8 offset 20: 20 cycles in the FIFO, bound 2L + 3 = 19
   FAIL held_by_arriving_writeback: limit 1 retry 1: taken after 6 cycles in the FIFO, 2 chains and 2 kicks up to its overflow, expected 0, 1 and 1
   FAIL held_by_arriving_writeback: limit 1 retry 2: taken after 6 cycles in the FIFO, 2 chains and 2 kicks up to its overflow, expected 0, 1 and 1
   FAIL held_by_arriving_writeback: limit 3 retry 1: taken after 10 cycles in the FIFO, 2 chains and 6 kicks up to its overflow, expected 0, 1 and 3
   FAIL held_by_arriving_writeback: limit 3 retry 2: taken after 10 cycles in the FIFO, 2 chains and 6 kicks up to its overflow, expected 0, 1 and 3
   FAIL held_by_arriving_writeback: limit 8 retry 1: taken after 20 cycles in the FIFO, 2 chains and 16 kicks up to its overflow, expected 0, 1 and 8
   FAIL held_by_arriving_writeback: limit 8 retry 2: taken after 20 cycles in the FIFO, 2 chains and 16 kicks up to its overflow, expected 0, 1 and 8
   RETRY DIRECTED FAIL, 18 of 1054 checks

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 RTL
     - release 1.2 RTL
   * - ``taken_next_idle``
     - 6 of 54 fail
     - 54 pass
   * - ``fifo_wait_bound``
     - 6 of 54 fail
     - 54 pass
   * - ``held_by_arriving_writeback``
     - 6 of 6 fail
     - 6 pass
   * - the other five checks
     - 940 pass
     - 940 pass
   * - result
     - FAIL, 18 of 1,054
     - PASS, 1,054 checks

Both columns come from the test as changed here, on commit d775312 (release 1.2 RTL) and on the release 1.1 files of commit c0cf6a0.

Comparison of the partition with release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison test's reference partition used the current engine, which release 1.2 changed. It now takes a copy of release 1.0's engine, which release 1.1 left unchanged. Where release 1.0's engine starts a retry and the new engine holds it back because a write-back enters the FIFO, the test prints ``INTENDED retry held at cycle N`` and stops comparing that seed. Any other difference still fails it, and so does a seed in which no cycle was compared. We tried resuming the comparison after the next core reset, but rows, stash entries and FIFO entries have no reset value and still differ after it. In a trial that showed up as a stash compare that matched a stale key in one copy only, and as response data that differed while ``rsp_valid`` was low.

On the test's own traffic no retry starts at all, in any of the four seeds, so no seed reaches an intended difference and the test compares all 199,980 cycles of each seed. Entries overflow (215 to 300 a seed), but the intake head never waits for a pending entry. The comparison therefore does not cover retries, in release 1.1 either. In a trial outside the test with 128 keys in place of 48, each seed ran 1,700 to 2,200 retries at the test's write-back rate. None was held back, and release 1.2's partition matched release 1.0's through every compared cycle of four seeds, as did release 1.1's. With write-backs sent about 4 and 17 times less often, every seed reached an intended difference, between cycles 2,686 and 32,882, with no other difference before it.

The reference model has no cycles, no write-back FIFO and no retry start condition. It runs retries only as a sequence of events, so the amended rule needs no change there.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The new check drives its write-back in the idle cycle after a failed retry only. It does not cover the idle cycle after a write-back's chain, after a placed retry or after a stop.
- Whether a retry was due in the idle cycle is taken from the retry period and the engine's retry start. The ports show only that no retry ran ahead of the write-back. The failures on release 1.1 and of the broken copy show that one was due.
- The release 1.1 run was made by hand from the committed files and is not part of ``make unit-tests``. The broken copy covers the same change of the engine.
- The comparison test's traffic starts no retry, so it does not compare retries or the intended difference. The 128-key trial is not part of the test.

More directed retry checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed retry test gains six checks for the cases of the review of the retry start. All run at the partition's ports as before, with the engine's retry start read only to time the write-backs. The key file gains one key of the same partition whose four buckets differ from those of the other 40. It finds empty rows, so a write-back for it places its key, which none of the colliding keys can do once the rows are full. The 40 colliding keys are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - case
     - what it shows on release 1.2
   * - ``queued_writeback_wait``
     - two write-backs written into the FIFO in cycles 1 and 2 of a retry, both overflowing, at limits 1, 3 and 8 (6 checks)
     - the first waits 2 *L* + 3 and the second 4 *L* + 7 (5 and 11, 9 and 19, 19 and 39 cycles), with 3 chains of *L* kicks, so no retry runs between them
   * - ``written_at_take``
     - a write-back written in the idle cycle in which the engine takes an older one, which either waited behind a retry or held one back (6 checks)
     - the newer one is taken as the older one's chain ends, after 2 *L* + 4 cycles in the FIFO, with no retry between
   * - ``placed_admits_lookup``
     - a placing write-back in the idle cycle of a due retry, one and two retries after the one seen (6 checks)
     - it waits 0 cycles, no kick comes, and the waiting lookup answers a miss in the freed entry 8 cycles after the write-back, 3 cycles later than a lookup sent to an idle partition (5)
   * - ``held_retry_count``
     - a write-back in the idle cycle of the 64th retry after 63 failed ones (12 checks)
     - the write-back waits 0 cycles, its own chain comes first, and exactly 64 retries with 64 *L* kicks follow before the stop
   * - ``held_stretch``
     - a write-back for each of the 15 pending entries, each in the idle cycle that ends the chain before, 2 *L* + 6 cycles apart (3 checks)
     - retries start again 15 (2 *L* + 6) cycles after the first held one (120, 180 and 330 cycles), with no write-back waiting in the FIFO
   * - ``limit_in_held_cycle``
     - ``cfg_kick_limit`` changed at the port in the held cycle, from 8 to 3, 3 to 1 and 1 to 8 (6 checks)
     - the write-back's chain and the 64 retries after it run at the new limit

The self-test now names every check that a broken copy must fail. The copy that lets a retry go ahead of a waiting write-back must also fail ``queued_writeback_wait`` and ``written_at_take``, and the copy that drops the hold must also fail ``written_at_take``, ``placed_admits_lookup``, ``held_retry_count``, ``held_stretch`` and ``limit_in_held_cycle``. The first FAIL lines of each are::

   priority: FAIL queued_writeback_wait: limit 1 entries 1 and 2: 439 and 893 cycles in the FIFO against 2L + 3 = 5 and 4L + 7 = 11, 129 chains and 129 kicks, expected 3 and 3
   priority: FAIL written_at_take: limit 1, older behind a retry: 5 and 454 cycles in the FIFO, 67 chains and 67 kicks, expected 5 and 6, 3 and 3
   arriving: FAIL written_at_take: limit 1, older held a retry back: 6 and 12 cycles in the FIFO, 3 chains and 3 kicks, expected 0 and 6, 2 and 2
   arriving: FAIL placed_admits_lookup: limit 1 retry 1: 6 cycles in the FIFO, response after 14 cycles, 1 kicks, expected 0, 8 and 0
   arriving: FAIL held_retry_count: limit 1: taken after 6 cycles in the FIFO, 2 chains and 2 kicks up to its overflow, expected 0, 1 and 1
   arriving: FAIL held_retry_count: limit 1, write-back in the idle cycle of the 64th retry: 1 overflows, 65 retries and 66 kicks from the take, expected 1, 64 and 65
   arriving: FAIL held_stretch: limit 1: retries held back for 112 cycles, longest wait in the FIFO 6, 14 overflows and 17 kicks, expected 120, 0, 15 and 16
   arriving: FAIL limit_in_held_cycle: limit 8 to 3: taken after 10 cycles in the FIFO, 2 chains and 6 kicks up to its overflow, expected 0, 1 and 3

We ran the test once more by hand on the release 1.1 engine and partition of commit c0cf6a0 (build/tests/retry_directed/release11_review, commands.txt beside the logs). It fails exactly the checks that the copy without the hold fails, with the same lines. ``queued_writeback_wait`` passes there, as the review expected, so only the copy that reverses the priority shows that it can fail.

.. list-table::
   :header-rows: 1

   * - check
     - release 1.2 RTL
     - release 1.1 RTL
     - no hold (copy)
     - retry first (copy)
   * - ``queued_writeback_wait``
     - 6 pass
     - 6 pass
     - 6 pass
     - 6 of 6 fail
   * - ``written_at_take``
     - 6 pass
     - 3 of 6 fail
     - 3 of 6 fail
     - 6 of 6 fail
   * - ``placed_admits_lookup``
     - 6 pass
     - 6 of 6 fail
     - 6 of 6 fail
     - 6 of 6 fail
   * - ``held_retry_count``
     - 12 pass
     - 6 of 12 fail
     - 6 of 12 fail
     - 6 of 12 fail
   * - ``held_stretch``
     - 3 pass
     - 3 of 3 fail
     - 3 of 3 fail
     - 3 of 3 fail
   * - ``limit_in_held_cycle``
     - 6 pass
     - 6 of 6 fail
     - 6 of 6 fail
     - 6 of 6 fail
   * - result
     - PASS, 2,797 checks
     - FAIL, 44 of 2,797
     - FAIL, 44 of 2,797
     - FAIL, 149 of 2,797

On release 1.1 and on the copy without the hold, 2 ``setup`` checks of ``held_stretch`` fail as well. There the chain after the fifteenth write-back is not the first retry, so the measured stretch is not one.

Retries in the partition comparison
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The comparison now takes the number of keys and the write-back rate as plusargs, and the make target runs eight more seeds with 128 keys. Seeds 1 to 4 are unchanged: their traffic, counts and results are the same as before, and they still start no retry. Seeds 5 to 8 keep the write-back rate of 1 in 3. Seeds 9 to 12 send write-backs at 1 in 12, four times less often. Both groups must start at least one retry in the compared cycles, and at least one of seeds 9 to 12 must reach a held retry. The target took 33 s with its build.

.. list-table::
   :header-rows: 1

   * - seed
     - write-backs
     - compared cycles
     - retries compared
     - held retry at cycle
   * - 5
     - 1 in 3
     - 199,980
     - 1,908
     - none
   * - 6
     - 1 in 3
     - 108,832
     - 1,333
     - 108,851
   * - 7
     - 1 in 3
     - 199,980
     - 1,981
     - none
   * - 8
     - 1 in 3
     - 70,268
     - 1,093
     - 70,287
   * - 9
     - 1 in 12
     - 13,123
     - 66
     - 13,142
   * - 10
     - 1 in 12
     - 17,349
     - 135
     - 17,368
   * - 11
     - 1 in 12
     - 6,870
     - 68
     - 6,889
   * - 12
     - 1 in 12
     - 30,368
     - 271
     - 30,387

No seed showed a difference other than the intended one. The self-test runs only seed 1 with the broken FIFO, as before, and still fails on it with a mismatch at cycle 4,556.

With 128 keys the pool's 24 rows and the stash hold only 40 keys, so a partition soon stops for good and waits for the next reset. The seeds answer only 2,300 to 3,354 lookups in 200,000 cycles against about 48,000 for seeds 1 to 4.

Run and not run
~~~~~~~~~~~~~~~

``make test-partition-area test-partition-area-selftest test-retry-directed test-retry-directed-selftest`` passed on commit 2176f9f with these changes in the work tree (5 min 12 s, most of it in builds). The log is build/tests/tests12b_make.log.

- A core reset in the held cycle (case E8 of the review) was not tested.
- The order of retried entries after a held retry (rule 2, cases E2 and E7) cannot be seen at the ports and was not checked. A held retry that counted for rule 6 would not show either, because the write-back taken in the next cycle starts the count again.
- ``placed_admits_lookup`` covers only a write-back that places. The overflowing write-back at *d* = 0 is covered by ``held_by_arriving_writeback``.
- ``written_at_take`` covers only overflowing write-backs, not the 3-cycle case of an older write-back that places.
- ``queued_writeback_wait`` checks the bounds of rule 5. It reaches them exactly, but it fails only on the copy that reverses the priority, since release 1.1 waits the same.
- ``limit_in_held_cycle`` fails on release 1.1 because a retry runs first. Release 1.1's retry also takes the new limit, so no bad input shows a chain that kept the old one.
- The comparison stops at the first held retry of a seed, so nothing after it is compared.

Core reset in the held cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The directed retry test gains ``reset_in_held_cycle`` for case E8 of the review of the retry start. After a fill and the blocking lookups, we drive a write-back in the cycle before a retry is due, as in ``held_by_arriving_writeback``, and drive the partition's ``rst_n`` low around it for 20 cycles. The reset is placed at three points, at kick limits 1, 3 and 8 (9 cases).

.. list-table::
   :header-rows: 1

   * - placement
     - handshake reset
     - logic reset
     - the write-back
   * - logic reset in the held cycle
     - from the cycle before
     - from the held cycle
     - cleared in the ``wb_`` input register, never written into the FIFO
   * - handshake reset in the held cycle
     - from the held cycle
     - from the cycle after
     - holds the retry back, is written into the FIFO and is taken in the first cycle of the logic reset
   * - handshake reset in the cycle after it
     - from the take
     - from the engine's check cycle
     - holds the retry back and is taken, and the reset ends its insert

A setup check reads the engine to show that no retry started in the held cycle and that the take came in the cycle after it, so the last two placements do reach a held retry. After the release the check compares the ports with a plain core reset. No credit may come during the reset, and after it exactly 16 request and 4 write-back credits must come in consecutive cycles, starting as many cycles after the release as after the fill's own reset (5 for both). From the held cycle to the end of the credits there must be no kick, no overflow and no response, with ``stat_stash_level`` at 0. The same 21 keys are then filled again under the new check's name, each write-back taken at once, keys 4 to 19 with *L* kicks each and the stash level one higher after each, and only key 20 overflowing. The 16 blocking lookups must miss in entries 0 to 15, and exactly 64 retries with 64 *L* kicks must follow before the stop::

   limit 8, handshake reset in the held cycle: 0 and 0 credits during the reset, 16 request credits from 5 to 20 cycles and 4 write-back credits from 5 to 8 cycles after the release
   limit 8, handshake reset in the held cycle: fill as after a plain reset, 64 retries and 512 kicks before the stop

To do this the bench's reset is split into assertion and release, the fill can run without a reset and under another check's name, and the fill's check for each key now also takes the stash level and the overflow count. That replaces the fill's closing check, so each fill has one ``setup`` check fewer.

No broken copy of the engine fails the new check. We tried copies of the engine with no reset on the retry count, the state, the retry pointer (``retry_from``) and ``chain_pointer``, a pending table in which a write-back taken in a reset cycle wins over the reset, and a FIFO whose reset also owes a credit for an entry taken in that cycle. Each passes the whole test, 4,224 checks. The reset lasts at least 16 cycles (20 in the bench), so whatever the hold or the take changes in its first cycles is cleared again in the next ones, and the engine's state, if it is left running, finishes its chain inside the reset because the cleared valid flops show an empty row. A retry count left over from before the reset cannot be seen at the ports either. No entry is ``OVERFLOW`` after a reset, so no retry can run before a write-back overflows, and taking that write-back starts the count again. The retry pointer and ``chain_pointer`` do not show with these keys, because only entry 0 overflows and every retry of a colliding key fails with *L* kicks.

The copy that does fail it is the partition FIFO with its credit output cleared by the logic reset in place of the handshake reset. Its credits start 2 cycles earlier and it sends 2 too many on each channel. It fails all 9 cases and no other check, since the rest of the bench waits for at least 16 and 4 credits and never counts them exactly. This is a fault at every reset, not one of the held cycle. The self-test now runs it as a fifth broken copy, and its macro takes the unit to copy as an optional fifth argument::

   FAIL reset_in_held_cycle: limit 1, logic reset in the held cycle: 0 and 0 credits during the reset, 18 request credits over 18 cycles from 3 and 6 write-back credits over 6 cycles from 3 after the release, expected 0 and 0, 16 over 16 from 3 and 4 over 4 from 3

.. list-table::
   :header-rows: 1

   * - run
     - before
     - with the new check
   * - release 1.2 RTL
     - PASS, 2,797 checks
     - PASS, 4,224 checks (729 of them ``reset_in_held_cycle``, 3,262 ``setup``)
   * - retry first (copy)
     - FAIL, 149 of 2,797
     - FAIL, 155 of 4,224 (6 more ``setup``, no take in the cycle after the held cycle)
   * - no hold (copy)
     - FAIL, 44 of 2,797
     - FAIL, 50 of 4,224 (6 more ``setup``, a retry started in the held cycle), ``reset_in_held_cycle`` passes
   * - restart (copy)
     - fails ``restart_by_writeback``
     - FAIL, 8 of 4,123 (the bench stops at a time-out in ``restart_by_writeback``)
   * - limit (copy)
     - fails ``no_restart_by_limit``
     - FAIL, 8 of 4,224
   * - credit cleared by the logic reset (copy)
     - not run
     - FAIL, 9 of 4,224, all ``reset_in_held_cycle``

``make test-retry-directed test-retry-directed-selftest`` passed on commit 6160e3a with these changes in the work tree (6 min 17 s). The log is build/tests/tests12c_make.log. The copies that pass were run by hand outside the make targets and are not kept.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- No broken copy of the engine fails ``reset_in_held_cycle``, and the one copy that does fails it at every reset. The check shows that a reset in the held cycle ends as any core reset does. It cannot tell a correct engine from one that leaves the retry count, the state, ``retry_from`` or ``chain_pointer`` without a reset.
- Rule 2's start with entry 0 after a reset is not seen at the ports and was not checked.
- The partition's ``rst_n`` is driven directly, not through the top's reset register and the spine, so the top's delayed response credits and the pulses that the spine drops are not covered.
- Only a reset of 20 cycles was run, not the interface minimum of 16.
- Resets that start later in the write-back's insert are not in the test. In a trial outside it, with the handshake reset starting 2, 3 and 4 cycles after the held cycle, the 2-cycle placement passed. From 3 cycles on, the credit of the taken write-back leaves in the first cycle of the handshake reset ("0 and 1 credits during the reset"), which the top drops, and the new check would count that as a failure.
- The held cycle is always the one of the retry after the one seen, with the write-back for entry 1.
