Conway-VDB design review
========================

Before design work the plan was checked against the requirements by working concrete cases through it: rates at the ports and partitions, collisions in the pending table, limits and resets, budgets for timing, area and power. Each row is a fault with the case that shows it, the fix now in the Conway-VDB specification, and the test or run that must show the fix working.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - With adjacency-ordered input a source repeats over about 200 consecutive edges. Its partition then gets 1.25 lookups an edge against one a cycle, and the ingress drops to 80% (67% when the destinations are new).
     - high
     - The hash stage compares each endpoint with the other endpoint of its edge and both endpoints of the previous edge. A match sends no lookup and takes the referenced endpoint's ID at retirement.
     - bench case with adjacency-ordered edges and self-loops, rate measured. The sustained run uses this order.
   * - R2
     - With one pending entry free, two new keys pass the intake check in consecutive cycles. The first takes the entry, and the second misses with nowhere to go, so its ``MISS`` names an entry that another key owns and a key gets a wrong or second ID.
     - high
     - A pending entry is reserved at admission and released on ``HIT`` or ``REPEAT``. A lookup is admitted only while a free entry remains after its reservation.
     - pipeline model in Murphi, and a bench case that drives the pending table full by holding egress off early in ingest
   * - R3
     - One response buffer per partition drained in order leaves a head waiting for the other endpoint's write port. A port then idles one cycle in four (1.75 writes a cycle against 2 needed). Buffers sized to the latency spread alone (about 10) also starve a credit loop.
     - high
     - Each buffer is two FIFOs, one for each endpoint, under one credit count, so each returned-ID write port takes the oldest response of its own endpoint from the FIFO heads without a search. The buffers hold 6 entries plus 2 for each spine stage each way (8, 10, 8 and 8 for ``u_partition0`` to ``u_partition3``).
     - sustained run at one edge a cycle, and a bench check that both write ports stay busy
   * - R4
     - Random-order input over 2,000 vertices needs 1,000 vertex records in its first 693 edges. One record a cycle caps the rate near 97%.
     - medium
     - One edge a cycle is specified only while new vertices average at most one a cycle. The sustained run measures after the fill.
     - sustained run reports the rate during the fill and after it
   * - R5
     - An edge enters only when both its queues have room, so a chain of 4 kicks in one partition fills its queue in about 16 cycles and stops the ingress for every partition.
     - medium
     - 8-entry dispatch queues and a 16-entry intake hide chains of about 8 kicks. Longer chains stop the ingress, and the specification says so.
     - bench cases with a forced chain of 8 kicks and one of 16 while the other partitions carry traffic
   * - R6
     - With a kick limit of 0, or a full stash at the limit, the carried key is dropped. Its pending entry is never freed and the table fills up, and freeing it instead gives the key a second ID.
     - high
     - The kick limit is 1 to 255. No key is dropped. The carried entry is held in a pending entry as overflow, a sticky status bit is set, and a partition out of pending entries refuses lookups.
     - bench case with stash overflow at the smallest kick limit, then lookups of every key inserted
   * - R7
     - A ``BASE_ID`` written during a core reset is lost at the release. A core reset alone returns a copied kick limit to its default while the register still reads the old value. A limit lowered during a chain is missed by an equality compare.
     - high
     - Settings are held once, in the ``axil_clk`` domain. The core loads ``BASE_ID`` when its reset ends, samples the kick limit at the start of a chain, and stops at a kick count of at least the limit.
     - reset tests with ``BASE_ID`` written during a core reset, a core reset alone, and a limit lowered during a chain
   * - R8
     - In the virus run chains limit the ingest to between 15% and 67% of one edge a cycle, so the hub's power, and the top's share of IR drop, is understated.
     - medium
     - The virus keeps its definition and is sized to fit the tables. It offers a new key pair every cycle into tables 90% full, with chains of 7 and 8 kicks, which still admits only about 0.10 edges a cycle. Every ``make signoff`` takes the sustained run's power and IR beside the virus at both levels, and the IR report takes each level at the higher one.
     - virus and sustained power at both levels in every whole sign-off, compared by unit in the run record Power virus by unit
   * - R9
     - A synchronous reset does not reach a flop behind a closed clock gate. Pending entries held by their gate keep their state through a reset in mid-traffic, and the block stops at its first edge.
     - medium
     - Each clock gate's enable includes its domain's retimed reset, and the minimum reset length counts from the cycle the gates open.
     - reset tests in mid-traffic with every pending entry busy, from a random start state
   * - R10
     - ``s_edge_tready`` depended on the hash of the offered edge, a path of about 385 ps (XOR tree, select and buffers) where only 161 ps remains between the input and output delays.
     - high
     - ``s_edge_tready`` is a register backed by one skid entry. The hash register holds an edge until every dispatch queue has room for that edge's own requests and a slot is free. The plan's rule of room for two requests for every edge in flight, plus two, reached only 97.6% in a queue model with 8-entry queues.
     - placed timing of the ingress ports in the first full flow run
   * - R11
     - The kit's SRAM views charge 1.345 pJ per clock edge, about 2.9 mW per clock pin at this rate. Adding the specified figures on top counts about 104 mW for the 20 macros instead of 32.4 mW.
     - medium
     - The SRAMs' power views are run-time copies without internal power, so only the specified 1.8 and 0.9 mW count.
     - power report at each level shows macro power equal to the specified figures
   * - R12
     - Setting the stash size from the synthesized count misses the placed target by about 1,000 instances per partition (hold buffers on 552 SRAM inputs, the clock tree, port buffers).
     - medium
     - ``STASH_ENTRIES`` is set from the first placement's count, and the synthesized count is recorded beside it. With 16 entries, the largest allowed, the first placement of the partition (ideal clocks) has 21,108 instances and synthesis 19,148.
     - run record of the first placements with 8 and 16 entries and both counts

   * - M1
     - Found by the message model with two pending entries: an edge (A, A) misses, its write-back starts a chain that ends with the stash full, so A holds entry 1 as overflow. A new key B then takes entry 0, and the lookup of A in the next edge cannot reserve an entry, so that edge never retires and B is never written back.
     - medium
     - The admission rule stays, because a lookup cannot know at admission whether it will hit. The interface stated that a partition can stop for good once 15 of its 16 pending entries hold overflow. The second review below found the same case at a load where rows are still free, and overflow entries are now retried.
     - message model (liveness holds below that point), and a bench case that drives 15 keys of one partition into overflow and then sends an edge with a new source and a known destination of that partition

Second review
-------------

A second reading of the plan against the requirements worked four more cases through it. Each row gives the case, what the design as built does with it, and the test or run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - S1
     - With 15 pending entries in overflow, a new key takes the last entry and a known key of the same edge and partition cannot reserve one, so that edge never retires and the block stops for good. At a kick limit of 1 entries overflow from about 80% load, with some 200 rows still free.
     - high
     - Fixed. While a lookup waits for a pending entry, the partition retries its overflow entries as eviction chains, and an entry that lands in an empty row or the stash is freed. A partition still stops where no kick can place any overflow entry, for example with more than 20 keys that share one bucket set.
     - bench run ``overflow_retry`` (stops for good on the earlier RTL at its edge 107, retires within 60 cycles now), the stops that remain in run ``overflow``, and the reference model's retry cases
   * - S2
     - The top's IR run would see only the top's own cells and the register files if nothing gave the four partitions a load, so the drop between the bumps and the partition pins would be understated.
     - high
     - Already handled. The sign-off command loads each hardened block with the power of its own run. In the top's run of the first full pass each partition drew 13.25 mW, and the run's 64.1 mW included 56.6 mW of macros (4 partitions and 4 register files). In run clean-f27be97 the figures are 13.09 mW a partition and 55.9 mW of 63.8 mW.
     - the top's IR report, whose total power includes all four partitions
   * - S3
     - The two clocks enter at separate ports from a divider outside the block, with 8 ps of hold uncertainty between them. An ``axil_clk`` 40 ps late makes a register that reads a core counter with 10 ps of hold slack capture the next value, and no chip-level check sees it.
     - medium
     - Fixed. The interface limits the skew between the two ports to 40 ps either way, the constraints add it to the uncertainty of every path between the clocks (68 ps setup, 48 ps hold), and hold is repaired to that. On the layout of the first full pass, two ``s_axil_rdata`` registers would have missed hold by up to 2.8 ps at the fast corner. With the constraint, both levels and flat timing meet setup and hold in run clean-f27be97.
     - flat timing and sign-off timing with the new constraints
   * - S4
     - Admission that waits for room for two requests of every edge in flight, plus two, stops the ingress whenever a queue holds 3 requests. With edges in random order every edge sends two lookups and such runs are common, while adjacency-ordered input hides them.
     - medium
     - Already handled. The hash register holds only its own edge until each queue has room for that edge's requests (R10), so a queue stops the ingress only when it is full. Edges in random order run at 100.000% of one a cycle.
     - bench run ``sustained_random`` (10,000 edges, no endpoint shared with the previous edge, fails under 99.9%)

Review of the retry
-------------------

The retry of overflow entries changed the architecture after the second review, so it was reviewed once more, from the requirements and the changed specification alone, by working concrete cases through the retry rules. The reviewer checked the cycle counts against the engine's cycle table and ran a small model of the rules (kept outside the repository) for case T4. Each row gives the case, the finding, what the specification and the RTL now do, and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - case
     - finding
     - outcome
     - test or run
   * - T1
     - A retry with limit *L* traced through the cycle table: 2 *L* + 5 cycles from one retry's start to the next, 7 cycles to a placement at the first kick, 15 (2 *L* + 5) + 7 = 322 and 7,732 cycles at 8 and 255.
     - correct, if the idle cycle is the retry's first
     - Rule 1 now names the idle cycle in which the condition holds as the retry's first cycle.
     - the rotation steps at kick limits 8 and 255 in bench run ``overflow_retry`` (bound from the first retry to the admission of the waiting lookup, checked by the probes of ``make bench``)
   * - T2
     - A failed retry at a limit of 8 ends through the stash-full step, and its kicks write only rows whose valid flop is set.
     - correct
     - The claim that a failed retry leaves the valid flops and the stash as they were stands.
     - the unplaceable steps in bench run ``overflow`` (``STASH_LEVEL`` stays 16, no key is lost) and the reference model's retry cases
   * - T3
     - Rule 4 let a retry end in the stash, which cannot happen, since the stash is full whenever an entry is ``OVERFLOW``.
     - ambiguity
     - Rule 4 now says that a retry never ends in the stash.
     - not tested, since the rules leave no way to reach it
   * - T4
     - At a kick limit of 1 with 4, 8, 12 or 16 entries in overflow, taking the entries in turn gives each the same ``chain_pointer`` at every retry. Each retry then kicks the same way and swaps the same two keys back, and the partition stops with entries that one kick into another way would place (935 of 2,000 trials with 4 entries in the reviewer's model).
     - defect
     - Fixed in the specification before the RTL: a retry starts at the way after the last kick of the chain that left the entry in overflow, and the entry keeps that way with its key. The reviewer's model then had no stuck trial.
     - the reference model's case ``test_retry_starts_after_the_way_of_its_last_kick`` (fails with the first way ignored) and bench run ``overflow_retry`` (16 entries in overflow at a kick limit of 1)
   * - T5
     - A write-back arrives two cycles after a retry started. "Goes first" did not say whether the retry is abandoned.
     - ambiguity
     - Rule 5 now says that a retry runs to its end, the write-back waits up to 2 *L* + 3 cycles and is taken ahead of any further retry.
     - the directed retry test (tests/cases/retry_directed): taken ahead of any further retry and within 2 *L* + 3 cycles at all 54 offsets. On release 1.1's RTL the bound failed where the write-back entered the FIFO in the retry's first cycle (2 *L* + 4 cycles), which release 1.2 fixed by amending rule 1 (see Review of the retry start)
   * - T6
     - Entry 3 cannot be placed and entry 9 can: the order is 3, 9, 3. Wrap-around after entry 15, and the start after a core reset.
     - correct; reset value unclear
     - Rule 2 now says that the search starts with entry 0 itself after a core reset.
     - the rotation steps in bench run ``overflow_retry`` (lower entry unplaceable, higher entry placed), its wrap step (every retry after the first wraps to entry 10 while entry 9 is pending) and the unplaceable steps in bench run ``overflow`` (a core reset and traffic after the stop)
   * - T7
     - 16 entries in overflow, none placeable: the engine stops after 64 retries (1,344 cycles at a limit of 8). A late write-back can only come while fewer than 16 entries are ``OVERFLOW``.
     - ambiguity
     - The specification defines the stop and what the ports, ``STATUS`` and the counters show, and that a late write-back starts the count again.
     - the unplaceable steps at kick limits 8 and 255 in bench run ``overflow`` (``KICKS`` grows by exactly 64 *L*, then stays), and the directed retry test (a write-back after the stop, or after 30 retries, gives exactly 64 more retries)
   * - T8
     - A retry while a lookup holds a reservation; a lookup of the carried key; reuse of an entry freed by a retry.
     - correct
     - Rule 1 waits for the reservation, and the mirror argument for reuse holds.
     - no directed test; bench runs ``overflow_retry`` and ``random`` pass with retries and reuse, without a check aimed at the race
   * - T9
     - The same edges with a write-back one cycle earlier or later give different kick counts and table layouts after the first overflow.
     - ambiguity
     - The specification now says that kick counts and places of keys depend on timing after the first overflow, while IDs and membership do not, and that the first kick uses ``chain_pointer`` before it steps.
     - the reference model's note and its membership checks in every bench run
   * - T10
     - What sets and clears ``STATUS[p]``, and ``STASH_LEVEL`` with another stash size.
     - ambiguity
     - ``STATUS[p]`` is set by the first write-back overflow and cleared only by a core reset; the stop reads ``STASH_ENTRIES``.
     - the unplaceable steps in bench run ``overflow``
   * - T11
     - Software raises ``KICK_LIMIT`` after the engine stopped retrying.
     - ambiguity
     - Rule 6 now says that a write to ``KICK_LIMIT`` does not start the count again, so only a write-back or a core reset does.
     - the directed retry test (tests/cases/retry_directed): changes of the limit to 3, 255 and 1 after the stop give no kick in 3,000 cycles each, and a change after 20 retries still stops at 64
   * - T12
     - All 16 entries ``PENDING`` and none ``OVERFLOW``; an intake head that also lacks a response credit.
     - ambiguity
     - Rule 1 now needs at least one ``OVERFLOW`` entry and holds whether or not the head also waits for a credit.
     - not tested directly; bench run ``pending`` fills the pending table with no entry in overflow and passes
   * - T13
     - One edge a cycle below half load, an eviction holding up only its own partition, IDs in first-arrival order.
     - correct
     - Retries need a full stash, so they start near 80% load and hold only their own partition.
     - bench runs ``sustained`` and ``sustained_random``
   * - T14
     - The retry adds the step from ``OVERFLOW`` to ``FREE`` and a new escape from a stop, which the Murphi models do not cover.
     - ambiguity
     - The specification gives the reason: the retry changes where keys sit, not the order of requests, responses, write-backs or retirements, and it stalls the SRAMs like a chain.
     - none; the models are unchanged

Review of the area recovery
---------------------------

Release 1.1 takes cells out of the RTL, and three of its changes alter a unit's ports or what a unit stores: the queue's second push alone, the mirror and write-back entries that hold the ID counter and an offset bit, and the write-back data while its valid is low. The changed specification was therefore reviewed from the requirements alone by working concrete cases through the section Area recovery in release 1.1 and the amended reset rule, without the RTL. Of 26 cases, 17 were found sound on paper (among them every queue wrap and parity case, the mirror's offset at ``next_id`` = ``0xFFFFFFFF``, a ``REPEAT`` beside a ``MISS`` in one retirement and in the write-back queues, the spine polarity in both directions, the valid store's next state, the slot references and answered flags, resets alone, together and back to back, scan and sign-off's register pairing). Each row below is a case that found a fault or a doubt, with what the specification and the RTL now do and the test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - case
     - severity
     - fix
     - test or run
   * - A1
     - The amended reset rule read as "gates of flops without a reset leave it out", which would also take the reset out of the queue, mirror and pending entries' gates, whose entries the queue and mirror sections say are clocked during a reset.
     - medium
     - Resets now names the four kinds of gate that leave the reset out (partition FIFO heads, egress heads, slot references, last two IDs) and says that every other gate keeps it. The RTL was built so.
     - comparison tests in ``make unit-tests`` (each changed unit beside its release 1.0 copy, resets in mid-traffic); four-state reset simulation of both levels in ``make signoff``
   * - A2
     - The text chose each half's word by the pointer's parity and also said that every entry loads the first word in a reset, which parity alone does not give when the pointer is odd at the reset.
     - low
     - Queue write side now says that both halves take the reset word whatever the pointer is while the retimed reset is asserted. The RTL does so.
     - lockstep test of the top's datapath, every port including data while valid is low, resets at random pointers; queue test in five shapes
   * - A3
     - The dispatch queue's word during a reset depends on the dispatch's choice between source and destination in that cycle, which the text did not give.
     - low
     - The lockstep test drives the dispatch unit with random hash data through resets and compares its ports, including the queues' heads while empty, with release 1.0's.
     - lockstep test of the top's datapath
   * - A5
     - "Each change keeps every unit's ports cycle by cycle" was false by the text's own exceptions, and the mirror and write-back entries change what the retire unit stores (37 bits a write-back entry, 80 flops more).
     - medium
     - The section's opening now says that the block's and the partition's ports are unchanged and names the three unit-level exceptions as changes to the architecture; the write-back data may differ while its valid is low until each entry has been pushed once after a reset.
     - retire comparison test (write-back data compared while valid is high, a ``REPEAT`` only of entries written since the reset); bench
   * - A7
     - Found beside the change: the dense ID counter can step by two past ``0xFFFFFFFF`` without reading zero, which "steps from 0xFFFFFFFF to zero" misses.
     - low
     - Counters and the dense ID range now says that ``id_wrapped`` is set on a carry out of bit 31, which the RTL of both releases does.
     - bench run ``reset_core``, whose IDs pass zero
   * - A8
     - With the reset in its enable a partition FIFO head would load in every cycle of a reset, not only the first.
     - low
     - Wording fixed.
     - partition comparison test, which failed on a copy with the reset in the gate's enable
   * - A9
     - A compare of one exclusive-or a bit between the two flops' outputs leaves no place for the pending compare's bypass of the key that the lookup ahead is allocating, and the pending entries hold their key as a complement.
     - medium (doubt)
     - The text now says that the exclusive-or takes each key in the sense its flop holds and that the bypass is unchanged. The RTL keeps the bypass.
     - bench run ``pending``; partition comparison test, whose 48 keys bring lookups of one new key back to back
   * - A10
     - The last two IDs have no reset and their gate leaves it out; an edge after a core reset could take a stale ID through a previous-edge reference.
     - medium (doubt)
     - Not a change: the last two IDs had no reset in release 1.0 either, and their values in every cycle are the same as before.
     - retire comparison test; bench runs ``reset_core`` and ``reset_both``
   * - A12
     - New logic lies on timed paths (``tready`` into the egress head gates, the dispatch decode into 128 slot gates, the mirror read into its incrementer, the write-back head's incrementer on the spine's first hop) with no slack given.
     - low
     - Every path is timed by sign-off at both corners in both modes, with the gates' enables checked as gating paths, and by the flat timing across the hierarchy.
     - whole sign-off run of release 1.1 at both levels; ``make targets``
   * - A13
     - Savings counted from structure ignore the hold buffers that paths without an inverter need and the clock buffers behind new gates.
     - low
     - The run record Size by unit gives the placed instances, hold buffers and clock tree of each unit beside release 1.0's, and the run record Area recovery the layouts that chose the spine's form.
     - ``make size-table`` from the release 1.1 run
   * - A16
     - Counts that did not agree: 52 output bits (the ports have 50), an inverter total that left out lane 1's inbound stages, and 36-bit write-back entries that are now 37.
     - low
     - Counts corrected; the spine's figure is now the measured one.
     - none
   * - A17
     - Registers that hold a complement under their release 1.0 name would be read inverted by a probe or check that compares with the old meaning.
     - low
     - The partition's complement registers end in ``_n``; the bench's probes bind to none of the changed registers, and the register checks pair by name and value of the RTL.
     - bench with its probes; sign-off ``equiv`` and ``rtl``
   * - A23
     - The top's scan chains come near the planned 450 flops with 80 flops more.
     - none (low margin)
     - The longest chain is reported by the scan shift simulation.
     - ``make check-scan-top`` in ``make signoff``

Two rows were already met by the design as written: A15 (the spine's polarity parameters follow ``SPINE_STAGES``) and A18 (wording of the reset edge and of the hash owner bits, now fixed). The reviewer did not read the RTL, the bench, the interface or the run records, so each sound case is a check on paper.

Review of the retry start
-------------------------

Release 1.2 amends retry rule 1, so that the engine also holds a retry back in a cycle in which a write-back is being written into the FIFO. The amended specification was reviewed from the requirements alone, by working the cases below through the engine's cycle table and the retry rules, without the RTL, the bench or the run records. The reviewer checked the cycle counts with a small cycle model of the rules, kept outside the repository. In the rows, cycle 0 is the idle cycle in which a retry would start, *d* is the cycle in which the write-back sits in the ``wb_`` input register and is written into the FIFO, and the wait is counted as rule 5 now says. Unless a row says otherwise, the first retry places nothing, so a second one would start in cycle 2 *L* + 5. Each row gives the case, the finding, what the specification now says and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - case
     - finding
     - outcome
     - test or run
   * - E1
     - A write-back at every offset from *d* = -3 to 2 *L* + 6 at kick limits 1, 3 and 8 (54 cases). A failed retry runs from cycle 0 to 2 *L* + 4 (idle, check, write, read, kick, then a check and a write for each further kick and for the last decision).
     - correct
     - No change needed. From *d* = -3 to -1 the write-back is taken in cycle *d* + 1 and waits 0, and any retry comes after its insert, as in release 1.1. At *d* = 0 the retry is held and the write-back is taken in cycle 1 with a wait of 0, where release 1.1 took it in cycle 2 *L* + 5 after 2 *L* + 4. From *d* = 1 to 2 *L* + 4 it is taken in cycle 2 *L* + 5 and waits 2 *L* + 4 - *d*, at most 2 *L* + 3 at *d* = 1. At *d* = 2 *L* + 5 the second retry is held and the wait is 0, and at 2 *L* + 6 the write-back waits 2 *L* + 3 behind the second retry. The bound holds in all 54 cases, with worst waits of 5, 9 and 19 cycles.
     - the directed retry test (tests/cases/retry_directed): ``taken_next_idle`` and ``fifo_wait_bound`` at the 54 offsets, with write-backs that overflow. It fails 18 of its checks on release 1.1's RTL. The variant with a placing write-back is covered by E2's check, and the ECO netlist by sign-off's ``equiv`` and ``rtl`` checks rather than by this test
   * - E2
     - Which retry runs, and when, at the two offsets that the change alters (*d* = 0 and 2 *L* + 5), with the write-back for entry 5.
     - correct, order changed
     - No change needed. Release 1.1 retried entry 9 first. In release 1.2 the write-back goes first. At *d* = 0, if it places its key, entry 5 is freed in cycle 3, the waiting lookup can be admitted in cycle 4 and no retry runs (release 1.1 admitted it in cycle 2 *L* + 8, after the retry). If it overflows, entry 5 is ``OVERFLOW`` when the engine is next idle, and rule 2 takes it next, so the order becomes 5, 9, 3 in place of 9, 3, 5. The write-back's chain also uses ``chain_pointer`` before the retry steps it, so its first kick goes to another way. Rule 2 and the note on timing after the first overflow allow all of this, and no other offset changes the order or the cycles.
     - the directed retry test, ``placed_admits_lookup`` (no wait, no kick, the lookup answered 8 cycles after the write-back). The order of retried entries after an overflowing write-back is not seen at the ports and is not tested
   * - E3
     - Two write-backs written in cycles 1 and 2 of a retry, the first of which chains to its limit and overflows.
     - ambiguity
     - Rule 5 now gives the bound for the write-back at the head of the FIFO and says that each one behind it also waits for the inserts ahead of it, up to 2 *L* + 5 cycles each.
     - the directed retry test, ``queued_writeback_wait`` (exactly 2 *L* + 3 and 4 *L* + 7 at limits 1, 3 and 8). Release 1.1 passes it too, as the row says, and only a copy that retries ahead of a waiting write-back fails it
   * - E4
     - What a test must measure for rule 5: the cycles that the wait counts, the cycle that rule 1 calls "being written", and the limit *L*.
     - ambiguity
     - Rule 5 now says that the wait counts from the cycle after the write-back is written into the FIFO to the cycle before the engine takes it, and that *L* is the limit that the retry sampled. Rule 1 names the ``wb_`` input register.
     - the checks of the directed retry test count the wait as rule 5 now says. A limit written during a retry is not tested
   * - E5
     - A write-back written in an idle cycle in which the engine takes an older write-back from the FIFO.
     - defect in wording
     - Rule 5 now says that a write-back written into the empty FIFO in an idle cycle holds back the retry that rule 1 would start there.
     - the directed retry test, ``written_at_take`` (write-backs that overflow). The three-cycle case with a placing older write-back is not tested
   * - E6
     - Write-backs one every cycle, every 3 cycles and every 2 *L* + 5, 2 *L* + 6 and 2 *L* + 7 cycles at limits 1, 8 and 255, while one entry is ``OVERFLOW``, 15 are ``PENDING`` and the intake head waits, each write-back chaining to its limit and overflowing.
     - correct, bounded
     - The text after the rules now states the bound of 15 (2 *L* + 6) cycles.
     - the directed retry test, ``held_stretch`` (write-backs 2 *L* + 6 apart, 120, 180 and 330 cycles at limits 1, 3 and 8). Limit 255 and the other spacings are not tested
   * - E7
     - Rule 6's count when 63 retries in a row have placed nothing and a write-back is written in the idle cycle that would start the 64th.
     - correct; not stated
     - Rule 1 now says that a held retry is no retry: it does not count for rule 6 and does not move the search of rule 2.
     - the directed retry test, ``held_retry_count`` (exactly 64 retries and 64 *L* kicks after the write-back). Rule 2's part is not seen at the ports and is not tested
   * - E8
     - A core reset whose effect reaches the partition in or just after a held cycle.
     - correct
     - No change needed. The handshake reset clears the ``wb_`` input register at edge 5 and the logic reset follows at edge 6 of the reset table, so the last held cycle ends at edge 5. The write-back is then written into the FIFO and can be taken in the next cycle, and edge 6 clears it with the other edges in flight. The credits are already in reset, so no credit leaves. Afterwards no entry is ``OVERFLOW``, the count is 0 and the search starts with entry 0. The FIFO head keeps its data through the reset because its gate leaves the reset out, so the hold and the take must depend on the input register's valid and the FIFO's count, never on the head's data.
     - the directed retry test, ``reset_in_held_cycle`` (resets placed in and after the held cycle at limits 1, 3 and 8, then the same fill and stop as after a plain reset). No broken copy of the engine fails it: a reset of at least 16 cycles clears what the held cycle changes, and the retry count is not seen at the ports
   * - E9
     - A write to ``KICK_LIMIT``, or a change of ``cfg_kick_limit`` at the partition's port, in the held cycle.
     - correct
     - No change needed. A chain samples the limit in its write cycle, the third of a retry or an insert. A port change in cycle 0 is registered before the write-back's chain starts in cycle 3, so that chain and every later retry use it. In release 1.1 the retry took it in cycle 2. A register write reaches the partition some cycles after its AXI4-Lite handshake, so software sees only that a later chain uses the new limit, which the specification already says. Rule 6's count is not affected, and the wait bound takes the sampled limit (E4).
     - the directed retry test, ``limit_in_held_cycle`` (a change of ``cfg_kick_limit`` at the port in the held cycle, 8 to 3, 3 to 1 and 1 to 8). A write of the ``KICK_LIMIT`` register is not tested there
   * - E10
     - The bound of 15 (2 *L* + 5) + 7 cycles from the first retry to a placement, and rule 2's retry of every entry within 16 retries.
     - correct
     - No change needed. A retry is held only in a cycle with a write-back, and the bound already excludes write-backs. Failed retries without one are still 2 *L* + 5 cycles apart, so the bound stays 322 cycles at a limit of 8 and 7,732 at 255. An entry that an overflowing write-back adds can be retried ahead of the waiting entry at most once, so 16 retries still reach every entry. With write-backs the bound grows by at most 2 *L* + 6 cycles for each, up to 15 (E6).
     - bench run ``overflow_retry`` with the probes, in ``make bench`` on the release 1.2 RTL and in sign-off's bench and gate-level runs on the ECO's netlist (run record-a3bb3ab)
   * - E11
     - The power virus and the sustained workloads under the change.
     - correct, no effect
     - No change to the workloads. The virus keeps every chain short of the stash (limit 9, longest chain 8, ``OVERFLOWS`` and ``STASH_LEVEL`` checked at zero), and the sustained runs stay below half load, so no entry is ``OVERFLOW`` and rule 1 never holds. Only the new gate input toggles, with the ``wb_`` input register's valid. The release 1.1 figures still describe the function, but the cells that the ECO adds must be measured on its own layouts.
     - virus and sustained power and IR at both levels in run record-a3bb3ab
   * - E12
     - Scan and timing of the ECO.
     - ambiguity
     - The RTL freeze section now says what the ECO changes: one OR3 gate replaced by an OR5, no flop, the 17 chains unchanged.
     - sign-off's ``frozen``, ``equiv`` and ``rtl`` checks of the partition, ``make check-scan-partition`` and sign-off timing at both levels, in run record-a3bb3ab
   * - E13
     - Row T5 and the listed miss of the directed retry test once the patch is in.
     - ambiguity
     - Row T5 now says which RTL each result belongs to. The RTL of release 1.2 carries the change, and the test's listed miss is gone.
     - the directed retry test on release 1.2's RTL in ``make unit-tests``, and once on release 1.1's RTL (run record Retry rules)

The defect and the ambiguities were fixed in the specification before the RTL change. The directed checks of E2, E3, E5, E6, E7, E8 and E9 were written afterwards from these rows. Each was seen to fail on release 1.1's engine or on a broken copy of it, except that release 1.1 passes E3, which the change does not touch.

Review of the whole-block IR method
-----------------------------------

Release 1.3 adds a static IR analysis of the whole block solved flat (the specification's section Whole-block analysis). Before its first run, the method was reviewed from the requirements, the specification's Power, IR drop budget and Whole-block analysis sections and the layouts, for ways in which the flat figure could come out lower than the block would see in use. The review stopped at five serious findings, commonest first, and added three minor ones. Sizes in the finding column are the review's estimates from the files. Each row gives what was done and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - finding
     - outcome
     - check or run
   * - W1
     - The virus and the sustained run are not the heaviest load in use. A random-order stream looks up both endpoints of every edge, about 0.5 lookups a cycle in each partition against the sustained run's 0.26, which the review put at about 10% more block power, most of it in the hub and the spine. The bench's random-order run has no power window, and the fill phases lie outside every window.
     - Partly covered. The flat analysis also solves an envelope in which every instance draws the higher of its two powers (78.8 mW against 64.9 and 71.5 mW), a bound on any mix of the two runs. A study takes the random-order run over a window inside its stream, which the bench does not mark: 79.2 mW, with the hub and the spine up to 0.12 points above the envelope and the block's worst node 2.125% against the envelope's 2.232%. The fill phases are not taken.
     - the envelope rows of the flat run (``make flat-ir``) and the study ``make flat-ir-random`` (run record Whole-block IR solved flat); the fill phases are open
   * - W2
     - Glitch power is missing, because the netlist simulation has no cell delays. The review put it at 2% to 5% of the block, most of it in the hash trees and the key compares.
     - Not covered. The omission is now in the specification's list, and the figure leaves 0.77 points of the 3% limit at 1.25 times for it and for the other omissions.
     - none; open
   * - W3
     - Wire and via resistance and leakage are taken at 25 C, while the block is timed at 100 C. Copper is roughly a fifth more resistive there.
     - Bounded by arithmetic. Static drop with ideal sources scales exactly with a common factor on every resistance, so the envelope's worst node of 2.232% would reach 3% only with resistances 34% higher. Leakage is 0.09 mW at the typical corner, 0.14% of the block's power, so even ten times that adds only 0.8 mW, about 1% of the load.
     - the flat run's worst node and the power tables of ``make flat-power``; no hot solve was made
   * - W4
     - Each SRAM and register file is one node of the solver, which might join its pin shapes at no resistance, so that a macro carries grid current across the grid beside the worst nodes.
     - Measured. The flat analysis sums the current in the vias that land on each macro's supply pins against the macro's own current. At most 0.029 mA passes through any macro (1.1% of its own current, an SRAM of ``u_partition0`` on the envelope), and at most 0.0001 mA through a register file.
     - the macro table of the flat run (``macros.csv`` of ``make flat-map``)
   * - W5
     - The load is averaged over the whole window, while the grid sees any load that lasts longer than about 100 cycles as static.
     - Measured. The power of each part was taken over stretches of each window, 250 cycles of the virus and 1,000 cycles of the sustained run. The highest stretch is at most 0.4% above the window's mean on the virus and 1.7% in a copy on the sustained run (0.5% for the block). Solved flat, the sustained run's highest stretch reads 2.097% on VDD against the window's 2.088%. Stretches shorter than 250 cycles were not taken.
     - ``make flat-power-stretches`` (a study, not part of sign-off), and one flat solve of its highest stretch, recorded in the run record Whole-block IR solved flat
   * - W6
     - Scan shift is not analysed.
     - Not covered. Shift runs at a tenth of the functional clock, so its power is expected to lie well below the functional runs'.
     - none; open
   * - W7
     - A net that the simulation names differently from the timer would take a default activity.
     - Checked. The power step fails when any pin is left without activity from the simulation, and every one of the 556,846 pins has its own.
     - the activity check of ``make flat-power`` and its self-test
   * - W8
     - The bumps at the block's edges may also feed neighbours if the chip's M8 and M9 run on across the west or north edge.
     - Not covered. The integration notes give each bump's current, which chip integration can set against its own grid.
     - none; open

Review of the spare cells
-------------------------

Release 1.4 adds spare-cell clusters to both levels (the specification's section Spare cells). Before the ECO stage was run, the first form of that section was reviewed from the requirements, the specification's Floorplan, Scan, Clocking, Timing budgets and Power sections, the placement pictures and the routed DEFs of release 1.3, for ways in which the spares would fail the fixes that this block is likely to need. The review stopped at five serious findings, commonest first, and added three minor ones. Figures in the finding column are the review's own, from the DEFs, the LEF and the Liberty files, with cluster places it reconstructed from the plan. Each row gives what was done and the check or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - id
     - finding
     - outcome
     - check or run
   * - S1
     - A changed AXI4-Lite register bit needs more hold delay than a cluster held. The bits cross between ``axil_clk`` and ``clk``, and 19 of the 32 ``s_axil_rdata`` flops and 19 of the 32 ``u_retire.next_id`` flops already carry 1 to 12 hold cells. One ``HB4xp67`` gives 34 to 41 ps at the fast corner. A hold shift at a partition's pins touches a whole bus.
     - Partly fixed. Each cluster now holds two ``HB4xp67``, and the AXI4-Lite registers have a cluster of their own and one beside the ``s_axil`` ports. A cluster stands beside each partition's clock delay buffer, so that a shift at a partition's pins can be made on its clock. No smaller hold buffers were added.
     - the plan's cluster list (``plan.csv`` of ``make top-spares``) and the spare check (``make spares-check``)
   * - S2
     - A changed compare bit needs one gate in each of the 16 entries of the stash or the pending table, and an OR input in each. The stash lies between two SRAMs that block M1 to M4, and the pending table had no cluster of its own. Reach round the SRAMs is longer than x plus y.
     - Partly fixed. The pending table has its own cluster, beside the two at the stash. The specification now states that a compare bit changed in every entry needs the base layers. Reach is still counted in x plus y.
     - the spare check's reach figure; routed reach round the SRAMs is open
   * - S3
     - The spine round the notch has no register clock leaf east of x 363 um, so a spare flop there has no clock within reach, and a missed spine stage is 151 + 52 flops and a deeper response buffer.
     - Stated. The specification says that a missed stage needs the base layers. Lane 1's two stages have clusters of their own, and no spare leaf buffers were added along the hop.
     - none; open
   * - S4
     - The spares are too weak and too slow for the top's tightest paths, long spine and port wires repeated with SLVT ``INVx4`` to ``INVx11`` and ``BUFx12f`` cells (13.9 to 22 ps of setup slack), while the strongest spare was an LVT ``BUFx4``. The SLVT share (6.4% at the top against 25%) gave no reason to leave SLVT out.
     - Fixed. Each top cluster holds one SLVT ``BUFx12f``. The top's 50 of them are 0.13% of its instances, and with the other spares in LVT and RVT its SLVT share went from 6.4% to 6.3% (run release-34d8e28).
     - the SLVT share in sign-off's report and ``make targets``
   * - S5
     - The top's clusters broke the 2% bound: a 28 um aim needed about 71 clusters, 2.44% of its area. Some clusters have no register leaf within 40 um, so their flop can't be clocked on short metal.
     - Partly fixed. The top aims at 38 um with a reach of 45 um, and its area share is within 2%. Every cluster keeps its flop, and the distance to a clock leaf is not checked.
     - the spare check's area share and worst distance at each level (``make spares-check``); leaf distance open
   * - S6
     - Release 1.2's fix added two signals to an OR gate, so one OR2 would not have made it.
     - Fixed in the specification: a NOR2, an inverter and a NAND2 of one cluster make it.
     - none needed
   * - S7
     - The cluster's row length and area were understated.
     - Fixed from the LEF sizes.
     - the spare check's area figures
   * - S8
     - A spare flop taken into use stays off every chain, so its cone goes untested in capture.
     - Fixed in the specification: the fix takes the flop into a chain of its clock by metal, and the scan description, the chain lengths and the shift simulation are renewed.
     - ``make check-scan-partition`` and ``make check-scan-top`` on the patched layout

The findings of the Murphi models of the ordering protocol are in the Protocol models section of the Conway-VDB specification, and each counterexample there has its own bench case.
