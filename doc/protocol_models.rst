Protocol models
===============

The ordering protocol between the top and a partition is checked in two Murphi models before the partition and reorder RTL is written. The exchange model follows the messages, and the pipeline model follows one partition cycle by cycle. Both are explored exhaustively by rumur, and ``make model`` builds and runs them.

Exchange model
--------------

The exchange model (``model/vdb_exchange.m``) holds one partition and the top's reorder unit. The top accepts an edge, sends a lookup for each endpoint in ingress order and retires edges in slot order. A destination equal to its source sends no lookup and takes the source's ID. The partition answers each lookup in order with ``HIT``, ``MISS`` or ``REPEAT``. Retirement gives a ``MISS`` the next dense ID, writes the mirror and sends a write-back (index, ID) on its own channel. A ``REPEAT`` reads the mirror as it stood before the retirement. The partition marks the entry known, answers ``HIT`` from it, and at some later point either inserts the key and frees the entry or keeps the key there as overflow.

The lookup, response and write-back channels are FIFOs with credits. A lookup is admitted only with a free pending entry reserved for it and a response credit. A lookup is handled in one step, since the pipeline timing is left to the second model. Any message that its receiver does not expect is an error: a response for an idle slot or a resolved endpoint, a write-back for an entry that is not pending, or a ``REPEAT`` naming an entry that was never written.

The model checks the following:

- every key gets exactly one dense ID, and the IDs follow the order in which keys first arrive at the ingress
- a ``REPEAT`` or ``HIT`` retires with the ID of the key's first occurrence
- no two live pending entries hold one key, and no key is both in the table and pending
- from every state the edges in flight can all retire, unless the partition has no more than one usable pending entry (see below)

Pipeline model
--------------

The pipeline model (``model/vdb_pipeline.m``) fires one rule per clock cycle. Each cycle the top may offer a key to the intake FIFO, return a response credit and send the oldest owed write-back. Write-backs are owed in ``MISS`` order, and the dense ID of key k is k. The partition contains the intake FIFO head, P1 admission with the reservation and response credit rule, P2 compare against the ways (with the flop copy of the valid bits), the stash and the pending table, allocation at the end of P2, and the P3 response. It also contains the write-back FIFO, a one-cycle insert that frees the pending entry at the same edge, and the eviction chain. A chain stalls lookups and write-backs, samples a kick limit of 1 or 2 at its start, starts at the way named by the chain pointer, and ends in an empty way, the stash or as overflow in the starting key's pending entry. The SRAM cycle goes to an eviction step first, then an insert, then a lookup. The model has only the stalls and bypasses listed here.

SRAM rows keep their contents through reset, so every start state has stale rows holding another key's ID. A hit on a stale row therefore shows up as a wrong ID.

The model checks the following at every response:

- a ``MISS`` is the first for its key, so no lookup misses a key in a way, the stash or the pending table
- a ``REPEAT`` names the entry of the key's first ``MISS``
- a ``HIT`` returns the key's own ID
- a write-back always finds its entry pending

It also checks that from every state the pipeline can drain, unless every pending entry holds overflow.

Sizes and runs
--------------

Both models are cut to the smallest size at which requests collide. Every key in the pipeline model maps to the same single row in both ways, so the third key always starts a chain and the fourth reaches overflow.

.. list-table::
   :header-rows: 1

   * - model
     - size
     - states
     - rules fired
     - time
   * - exchange
     - 2 keys, 3 edges in flight, 3 pending entries, 2 lookup, 2 response and 2 write-back credits
     - 1,870,191
     - 7,052,810
     - 29 s
   * - pipeline
     - 4 keys, 2 ways of 1 row, 1 stash entry, 2 pending entries, 2-entry intake FIFO, 2 response credits, 2-entry write-back FIFO, kick limit 1 or 2
     - 983,168
     - 8,777,088
     - 34 s

The figures come from ``make model`` with rumur 2025.02.02 and two threads. The target also runs a copy of the exchange model whose partition ignores the pending table, and it fails unless that copy reports an error.

What the models leave out
-------------------------

The exchange model has one partition, so lookups of one edge that go to two partitions, and the crossbar and spine stages, are not modeled. It also leaves out the reference to the previous edge, which only changes which lookups are sent. The pipeline model uses 2 ways instead of 4, so the lowest-empty-way choice and the kick order over four ways are exercised only in their two-way form. Bucket indices and rows other than one per way are not modeled. Neither model covers reset in mid-traffic, the dense ID counter wrap or the 5-cycle latency bound.

Findings
--------

The destination's same-retirement forward of the mirror can never be used. A destination ``REPEAT`` naming the entry that its own source takes needs both endpoints to hold one key, and such a destination is already resolved by the source reference in the hash stage. The exchange model treats this case as an error and never reaches it. The RTL may keep the forward, but the testbench cannot reach it.

The exchange model found that a partition with one usable pending entry can stop the ingress for good before all its entries hold overflow. The shortest trace, with 2 pending entries, is the following sequence:

#. Edge (A, A) is accepted. The lookup of A misses into entry 1.
#. Edge (B, A) is accepted.
#. Edge (A, A) retires with ID 0 and sends the write-back (1, 0).
#. The insert of A runs a chain that ends with the stash full, so A stays in entry 1 as overflow.
#. The lookup of B misses into entry 0, the last free one.
#. The lookup of A cannot reserve an entry, so edge (B, A) never retires and the write-back of B is never sent.

With 16 entries the same happens once 15 hold overflow. We keep the admission rule, because a lookup cannot know at admission whether it will miss, and the stop is only one entry earlier than the stated one. The throughput section of the interface must therefore say that the ingress can stop for good once 15 of a partition's 16 pending entries hold overflowed keys. The model's progress check applies below that point. The testbench case fills a partition's stash, drives 15 of its keys into overflow, and then sends an edge whose source is new and whose destination is any key of that partition.

The pipeline model found no fault in the stated rules. It shows that reserving the entry at admission and making it pending at the end of P2 needs no bypass, and that the insert may free the pending entry at the same edge as its row write. Two changes, each checked against the model, confirm that it detects the faults these rules prevent:

- comparing the row's own data without the valid flop gives a ``HIT`` with a wrong ID on a stale row right after reset
- admitting a lookup without marking its entry reserved lets two lookups take one entry, and a write-back then finds its entry free
