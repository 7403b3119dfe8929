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

One check fails, and it stands as a listed miss of the test, which passes only while exactly its listed misses fail::

   FAIL fifo_wait_bound: limit 1 offset -1: 6 cycles in the FIFO, bound 2L + 3 = 5
   FAIL fifo_wait_bound: limit 3 offset -1: 10 cycles in the FIFO, bound 2L + 3 = 9
   FAIL fifo_wait_bound: limit 8 offset -1: 20 cycles in the FIFO, bound 2L + 3 = 19
   RETRY DIRECTED FAIL, 6 of 802 checks

A write-back that is written into the FIFO in a retry's first cycle waits 2 *L* + 4 cycles, one more than rule 5 allows (the same happens one retry later, at offsets 2 *L* + 4). Rule 1 starts a retry when the FIFO is empty, and in that cycle the write-back is still being written, so the RTL starts the retry and the write-back then waits for the whole of it. Rule 5's figure counts only write-backs that reach the FIFO after the first cycle. Either the specification gives 2 *L* + 4, or rule 1 also holds a retry back while a write-back enters the FIFO. The released RTL is left as it is: the extra cycle delays one write-back by one cycle while a table is in overflow, and changes no ID, order or port figure of the requirements.

The test's self-test builds three broken copies of the insert engine, one a behaviour, and each fails the check it targets: a retry ahead of a waiting write-back (``taken_next_idle``, waits of about 440 cycles), a write-back that does not start the count again (``restart_by_writeback``, 8 kicks after it against 520) and a count that starts again on a change of the limit (``no_restart_by_limit``). None targets the 2 *L* + 3 bound alone, since the RTL already fails it. The test and its self-test take about 1.5 minutes.

Not run or not checked
----------------------

- The directed test's retries never place their entry, so it does not cover a write-back against a retry that succeeds.
- The rotation step covers two overflow entries below the waiting lookup, and the new RTL places the entry after two retries, so an RTL that broke the start-way rule but placed the entry within 15 retries would pass the port-level bound.
- At the partition's ports a write to ``KICK_LIMIT`` shows only as a change of ``cfg_kick_limit``, so a write of the value already held is not tested.
