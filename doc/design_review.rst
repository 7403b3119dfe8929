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
     - The virus keeps its definition and is sized to fit the tables. The sustained run's power is reported too, and IR is also run on it wherever it is higher.
     - virus and sustained power at both levels in the run records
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

The findings of the Murphi models of the ordering protocol are in the Protocol models section of the Conway-VDB specification, and each counterexample there has its own bench case.
