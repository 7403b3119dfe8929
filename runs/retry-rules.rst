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

Not run or not checked
----------------------

- A write-back that arrives during a retry, and a late write-back that starts the count of failed retries again, have no directed step.
- The rotation step covers two overflow entries below the waiting lookup, and the new RTL places the entry after two retries, so an RTL that broke the start-way rule but placed the entry within 15 retries would pass the port-level bound.
- A write to ``KICK_LIMIT`` after the engine stopped retrying is not tested.
