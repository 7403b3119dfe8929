Conway-VDB interface
====================

Conway-VDB maps 64-bit external vertex IDs to dense 32-bit IDs. It takes one edge a cycle on an AXI4-Stream port, looks both endpoints up in four cuckoo-table partitions, and sends out the edge in dense IDs together with one record for every vertex seen for the first time. Dense IDs are issued in first-arrival order. This document gives what is visible at the ports of the top level ``vdb_top`` and of the hardened partition ``vdb_partition``. It is written so that a testbench can be built from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``clk``
     - in
     - core clock, 941 ps (1.0625 GHz)
   * - ``rst_n``
     - in
     - core reset, active low, synchronous to ``clk``
   * - ``axil_clk``
     - in
     - AXI4-Lite clock, ``clk`` divided by 2 with rising edges aligned within 40 ps at the ports (1882 ps)
   * - ``axil_rst_n``
     - in
     - AXI4-Lite reset, active low, synchronous to ``axil_clk``

``rst_n`` must be held low for at least 16 ``clk`` cycles and ``axil_rst_n`` for at least 4 ``axil_clk`` cycles. Either reset can be asserted alone, at any time, and the two can overlap in any way.

A core reset clears every edge in flight and empties the four tables. No output is produced for edges that had not left the block when ``rst_n`` was sampled low. Counting the first rising ``clk`` edge that samples ``rst_n`` low as edge 1, ``s_edge_tready``, ``m_dense_tvalid`` and ``m_vertex_tvalid`` are low from edge 2 on, and a beat that is valid before edge 2 can still be transferred at edge 2. Here and under Partition ports, a signal that is low or rises at edge *n* takes that value at edge *n*. The beat carries a correct result, and no beat follows it until the reset has ended. The dense ID counter is loaded with the value that ``BASE_ID`` holds at edge 3 of the release, counting the first rising ``clk`` edge that samples ``rst_n`` high again as edge 1, and the statistics counters restart from zero. ``s_edge_tready`` rises no later than 32 ``clk`` cycles after ``rst_n`` is released. The AXI4-Lite registers keep their values through a core reset, and a write during a core reset is accepted and changes its register as at any other time.

An AXI4-Lite reset returns ``KICK_LIMIT`` and ``BASE_ID`` to their reset values and drops any AXI4-Lite transaction in progress. Counting the first rising ``axil_clk`` edge that samples ``axil_rst_n`` low as edge 1, ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low from edge 1 on, and ``s_axil_bvalid`` and ``s_axil_rvalid`` from edge 2 on. Counting the first edge that samples it high again as edge 1, the readies rise again at edge 4, so a transfer offered from the release is accepted at edge 5. The core keeps running. A chain that starts after the reset uses the reset value of ``KICK_LIMIT``.

Edge ingress
------------

``s_edge`` is an AXI4-Stream slave (``tdata``, ``tvalid``, ``tready``) on ``clk``. A beat is one edge.

.. list-table::
   :header-rows: 1

   * - bits of ``s_edge_tdata``
     - field
   * - ``[63:0]``
     - source external ID
   * - ``[127:64]``
     - destination external ID

Every 64-bit value is a legal ID, including zero and all ones. ``s_edge_tready`` depends on registers only and never on ``s_edge_tvalid`` or ``s_edge_tdata`` in the same cycle.

Egress streams
--------------

``m_dense`` and ``m_vertex`` are AXI4-Stream masters on ``clk``. Each follows the AXI4-Stream rules: once ``tvalid`` is high it stays high, with ``tdata`` unchanged, until ``tready`` is sampled high (a core reset is the only exception).

.. list-table::
   :header-rows: 1

   * - stream
     - bits
     - field
   * - ``m_dense_tdata``
     - ``[31:0]``
     - dense ID of the source
   * -
     - ``[63:32]``
     - dense ID of the destination
   * - ``m_vertex_tdata``
     - ``[63:0]``
     - external ID of the new vertex
   * -
     - ``[95:64]``
     - dense ID given to it

The output is fully defined by the sequence of accepted edges, in the order of acceptance. Take the endpoints in that order, the source of an edge before its destination. An endpoint whose external ID has not appeared before, since the last core reset, gets the next dense ID. The first ID after a reset is ``BASE_ID``, and each following new ID is the previous one plus 1, modulo 2\ :sup:`32`. An endpoint whose ID has appeared before gets the same dense ID as at its first appearance.

``m_dense`` carries exactly one beat for each accepted edge, in acceptance order. ``m_vertex`` carries exactly one beat for each new ID, in the order in which the IDs were given. A self-loop with a new ID (source equal to destination) gives one vertex beat. The relative timing of the two streams is free: a vertex beat can leave before or after the dense beat of its edge, and either stream can be held off by its ``tready`` without limit while the other keeps running, as long as the block has room (see throughput).

When a retirement carries the dense ID counter past ``0xFFFFFFFF``, the ``STATUS`` bit ``id_wrapped`` is set. The block goes on issuing IDs, which from then on can repeat IDs given earlier.

Throughput
----------

With both egress streams always ready and no more than one new vertex for each edge on average, the block accepts one edge every cycle while every partition's table is below half full and the lookups spread evenly over the partitions. A partition answers at most 8 lookups in 9 cycles (10 in 11 for ``u_partition1``), so a longer burst to one partition, for example from repeats of a few recent keys, holds up the ingress once its queues are full. An eviction chain holds up only lookups in its own partition. Queues hide a chain of up to about 8 kicks from the other partitions. A longer chain fills them, and from then on an edge that needs that partition stops the ingress until the chain ends.

A lookup reserves a pending entry when it is admitted, before it is known to hit, and keys that overflowed hold pending entries (see ``OVERFLOWS``). While a lookup waits for a free entry, the partition retries its overflow entries as eviction chains, which frees them once they land in empty rows. Such a wait holds up the ingress like a chain does. Retries take the overflow entries in turn, so each is retried within 16 retries of at most 2 *L* + 5 cycles each at the kick limit *L*. Only a table in which no retry can place an overflow entry makes a partition refuse lookups for good, and the ingress then stops at the first edge that needs it. The engine then stops retrying after 64 retries that placed nothing, so ``KICKS[p]`` stays constant, while ``STATUS[p]`` stays set and ``STASH_LEVEL[p]`` reads 16, the stash size of this build. A core reset is the only way out. Keys are never dropped, and a key that was given an ID keeps it.

AXI4-Lite register port
-----------------------

``s_axil`` is an AXI4-Lite slave on ``axil_clk`` with 8-bit byte addresses and 32-bit data. It has the channels AW (``awaddr[7:0]``, ``awvalid``, ``awready``), W (``wdata[31:0]``, ``wstrb[3:0]``, ``wvalid``, ``wready``), B (``bresp[1:0]``, ``bvalid``, ``bready``), AR (``araddr[7:0]``, ``arvalid``, ``arready``) and R (``rdata[31:0]``, ``rresp[1:0]``, ``rvalid``, ``rready``), and no PROT signals. AW and W can arrive in either order or together. The port handles one write and one read at a time, and a read and a write can be in progress together. Address bits ``[1:0]`` are ignored.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - content
   * - ``0x00``
     - ``VERSION``
     - RO
     - ``0x56440100``
     - block identifier
   * - ``0x04``
     - ``KICK_LIMIT``
     - RW
     - ``0x00000008``
     - ``[7:0]`` largest number of kicks in one eviction chain, 1 to 255
   * - ``0x08``
     - ``BASE_ID``
     - RW
     - ``0x00000000``
     - first dense ID after a core reset
   * - ``0x0C``
     - ``STATUS``
     - RO
     - see below
     - ``[3:0]`` overflow seen in partition 3 to 0, ``[4]`` ``id_wrapped``, ``[8]`` core in reset
   * - ``0x10``
     - ``EDGES_IN``
     - RO
     - 0
     - edges accepted on ``s_edge``
   * - ``0x14``
     - ``EDGES_OUT``
     - RO
     - 0
     - beats sent on ``m_dense``
   * - ``0x18``
     - ``NEW_VERTICES``
     - RO
     - 0
     - beats sent on ``m_vertex``
   * - ``0x1C``
     - ``NEXT_ID``
     - RO
     - ``BASE_ID``
     - dense ID that the next new vertex will get
   * - ``0x20 + 4p``
     - ``KICKS[p]``
     - RO
     - 0
     - entries displaced by eviction in partition ``p``, by write-back chains and by retries of overflow entries
   * - ``0x30 + 4p``
     - ``STASH_LEVEL[p]``
     - RO
     - 0
     - ``[4:0]`` stash entries in use in partition ``p``
   * - ``0x40 + 4p``
     - ``OVERFLOWS[p]``
     - RO
     - 0
     - carried entries held as overflow in partition ``p`` at the end of a write-back's chain (retries are not counted)

``KICK_LIMIT`` and ``BASE_ID`` are cleared only by ``axil_rst_n``. Every other register is core state: the counters and the ``STATUS`` bits ``[4:0]`` are cleared by ``rst_n`` and set or counted by the core. The counters are 32 bits wide and wrap to zero. ``STATUS[8]`` is 1 from edge 2 of a core reset up to edge 2 of its release, and a read returns it as it stands at some cycle between the acceptance of the read address and the read data. A write to ``KICK_LIMIT`` takes ``wdata[7:0]`` when ``wstrb[0]`` is 1. A write of zero to it leaves the register unchanged and answers ``SLVERR``. A write to ``KICK_LIMIT`` with ``wstrb[0]`` low changes nothing and answers ``OKAY``. A write to ``BASE_ID`` takes each byte whose ``wstrb`` bit is 1. Writes to other offsets change nothing and answer ``OKAY``. Reads of offsets that the table does not name return zero with ``OKAY``. Bits that the table does not name read as zero. A write takes effect at the ``axil_clk`` edge at which its response becomes valid. From edge 3 of a core reset until the counter is loaded at its release, ``NEXT_ID`` reads ``BASE_ID``.

Where a read and a write of one register are in progress together, the read returns either the old or the new value. A read of a counter returns its value at some cycle between the acceptance of the read address and the read data. ``KICK_LIMIT`` is sampled when an eviction chain starts, so a write during a chain applies from the next chain on. ``BASE_ID`` is used only during a core reset and at its release, so a write while the core runs changes nothing until the next core reset.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - meaning
   * - ``scan_en``
     - in
     - shift enable, and the test enable of every clock gate
   * - ``scan_in[N-1:0]``
     - in
     - chain inputs
   * - ``scan_out[N-1:0]``
     - out
     - chain outputs

In functional operation ``scan_en`` is low and the scan inputs are don't-care. Chains are stitched after synthesis. The number of chains ``N`` and their assignment are given in the specification. Every chain holds at most 500 flops of a single clock.

Partition ports
---------------

``vdb_partition`` is one cuckoo table with four ways. All its ports lie on one long edge. Every functional input and output is registered inside the partition. The three channels use valid with credit return, so the sender keeps a credit count and may send only while it holds a credit. After its reset ends, every receiver returns one credit a cycle for each free entry of its buffer. A receiver in reset returns no credits, ignores the credits it receives and holds every valid low. The partition's reset can end some cycles after the top's, so the top starts returning response credits only after the partition's first ``req_credit`` pulse.

The partition's reset follows ``rst_n`` with fixed delays, counted in rising edges of ``clk``. When edge 1 is the first at which ``rst_n`` is sampled low, every valid and credit output is low from edge 2 on, and valid and credit inputs sampled from edge 2 on are ignored. When edge 1 is the first at which ``rst_n`` is sampled high again, the logic leaves reset at edge 2, valid and credit inputs sampled up to edge 4 are still ignored and are taken from edge 5 on, and ``req_credit`` and ``wb_credit`` rise at edge 5 and stay high while credits are owed: 16 and 4 cycles in a row when nothing is taken meanwhile, and one cycle more for each entry taken before the burst ends. The earliest request that the top can send after a reset therefore arrives at edge 6.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``req_valid``
     - in
     - 1
     - lookup request
   * - ``req_key``
     - in
     - 64
     - external ID
   * - ``req_bucket``
     - in
     - 32
     - bucket of way ``w`` in ``[8w+7:8w]``
   * - ``req_tag``
     - in
     - 8
     - reorder slot in ``[7:1]``, endpoint in ``[0]`` (0 source, 1 destination)
   * - ``req_credit``
     - out
     - 1
     - one intake entry freed (16 entries)
   * - ``rsp_valid``
     - out
     - 1
     - response
   * - ``rsp_tag``
     - out
     - 8
     - tag of the request answered
   * - ``rsp_kind``
     - out
     - 2
     - 0 ``HIT``, 1 ``MISS``, 2 ``REPEAT``
   * - ``rsp_data``
     - out
     - 32
     - ``HIT``: dense ID; ``MISS`` and ``REPEAT``: pending entry in ``[3:0]``, upper bits zero
   * - ``rsp_credit``
     - in
     - 1
     - one response buffer entry freed at the top (a buffer of at most 31 entries)
   * - ``wb_valid``
     - in
     - 1
     - write-back of a new dense ID
   * - ``wb_index``
     - in
     - 4
     - pending entry named by the ``MISS``
   * - ``wb_id``
     - in
     - 32
     - dense ID given to that key
   * - ``wb_credit``
     - out
     - 1
     - one write-back entry freed (4 entries)
   * - ``cfg_kick_limit``
     - in
     - 8
     - kick limit, 1 to 255
   * - ``stat_kick``
     - out
     - 1
     - one entry displaced this cycle
   * - ``stat_overflow``
     - out
     - 1
     - one carried entry held as overflow this cycle
   * - ``stat_stash_level``
     - out
     - 5
     - stash entries in use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock and reset (not registered)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 17, 17
     - scan (not registered)

The partition answers every request exactly once, in the order of the requests. A ``HIT`` gives the dense ID of the key. A ``MISS`` means the key is new to the partition, and a pending entry now holds it. A ``REPEAT`` means an earlier request for the same key holds the pending entry named, whose ID has not been written back yet. The sender must write back exactly one ID for each ``MISS``, and may do so at any time after the ``MISS``. Once the partition has taken the write-back from its queue, lookups of the key answer ``HIT`` with that ID. A lookup between the arrival of the write-back and that point can still answer ``REPEAT``. An entry is freed only after its key is in a way or the stash, and a ``MISS`` that reuses it comes after every response that named the entry before.
