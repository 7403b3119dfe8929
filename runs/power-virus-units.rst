Power virus by unit
===================

The virus run (``+test=virus``) was rebuilt so that every part of its definition holds through its whole window, and sign-off's power and IR checks were run with it on the final layouts of run clean-463c227. This record compares it, unit by unit, with the sustained run and with the virus it replaces. Every power figure here is an estimate, because each 256x128 SRAM counts at 1.8 mW and each 128x64 register file at 0.9 mW.

The new virus
-------------

The old virus queued 96 edges once and then waited for the chains, so its ingress was busy for only the first 9% of a 1,998-cycle window. Every key a partition received had the same bit pattern, the fill keys were random, chain lengths came from random buckets (14 to 18 kicks an insert on average, depending on the partition) and the register port was idle apart from polling reads at the end.

The new run fills 922 of the 1,024 rows of each partition (90.0%) way by way, so that no fill key chains. The rows are laid out as one ladder for each of the 102 chains a partition will run. Chain *j* kicks first in way *j* mod 4, the victim of each kick has its bucket in the next way on the ladder's next row, and the last victim finds the ladder's empty row. A key in way 3 never has an empty row in another way, because placement takes the lowest empty way, so a chain cannot end on a victim from way 3. The chains are therefore 7 kicks long, except that every fourth one takes 8, and all four partitions run the same sequence. The empty rows are the only free rows, one for each chain, so the tables start the window 90% full and end it about 99% full. We took 90% as the lowest fill that is still nearly full. Fewer free rows would force longer chains and fewer edges in the same window, and more would allow shorter chains, but the tables would then start the window well short of full.

All edges are queued at once, so the ingress is offered an edge in every cycle. Edge *i* sends its source to partition *i* mod 4 with the pattern ``0x5555...`` or ``0xAAAA...`` by *i* mod 2, and its destination to partition (*i* + 2) mod 4 with the other pattern, so every ingress beat complements the previous one, the two halves of a beat differ, and each partition receives complementary keys in turn. The buckets that the ladder leaves free are picked, one way at a time, so that each key differs from the key the engine carried before it in as many bits as possible. Consecutive carried keys then differ in 52.0 of 64 bits. A trial build with the patterns alone gave 44.3. Both egress streams are ready in every cycle. The register port has a write and a read offered at all times, with ``bready`` and ``rready`` held high: writes alternate ``BASE_ID`` between ``0xAAAAAAAA`` and ``0x55555555``, which takes effect only at the next core reset, and reads go round the four ``KICKS`` counters, ``EDGES_IN``, ``EDGES_OUT``, ``NEW_VERTICES`` and ``NEXT_ID``. ``KICK_LIMIT`` is 9, one above the longest chain.

The window opens 200 cycles after the edges are queued, when every engine is chaining and the pending tables are full, and closes 1,500 cycles later (3,766.4 to 5,177.9 ns). By then each partition has placed 95 of its 102 ladder keys. The bench then holds the egress until the engines are idle and applies a core reset, which drops the edges still in flight, whose keys have no ladder. The whole run takes 6,264 cycles, against 6,172 for the old virus.

.. list-table::
   :header-rows: 1

   * - in the window
     - new virus
     - old virus
     - sustained
   * - cycles
     - 1,500
     - 1,998
     - 10,039
   * - edges accepted a cycle
     - 0.103
     - 0.048
     - 0.996
   * - ``req_valid`` of ``u_partition1`` high
     - 5.1%
     - 2.4%
     - 26.4%
   * - ``stat_kick`` of ``u_partition1`` high
     - 37.2%
     - 42.9%
     - 0.01%
   * - kicks, partitions 0 to 3
     - 535, 554, 536, 535
     - 675, 857, 656, 666
     - 0, 1, 0, 0
   * - register transfers, writes and reads
     - 250 and 250
     - polling reads only
     - none

Each insert of *L* kicks takes 2 *L* + 5 cycles, so with a mean of 7.25 kicks a partition places one key every 19.5 cycles. That gives 0.051 lookups and 0.372 kicks a cycle in each partition and 0.103 edges a cycle at the ingress, as measured.

Stimulus that was not used
~~~~~~~~~~~~~~~~~~~~~~~~~~

We read "every request misses" as every endpoint being a new key that is looked up, so every edge carries two lookups and both miss. Edges that repeat an endpoint of the previous edge send no lookup, but their endpoints are known keys, so they are hits resolved in the hash stage and are outside the definition. A self-loop's destination is the same case: the hash stage resolves it to the source (``REF_OWN_SRC``) without a lookup, and it is a known key by the time it retires. Self-loops would also make the two halves of every ingress beat equal. We therefore used neither. Self-loops would have doubled the edge rate to about 0.21 a cycle at the same lookup and kick rates, which changes nothing in the partitions. From the slopes of the ingress and hash, the reorder unit, the dense egress FIFO and the clock tree between the new virus and the sustained run, that would add about 0.3 mW to the top's own logic. That estimate was not simulated, and the top would stay well below the sustained run.

Where the definition cannot be met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- One chain length for every victim is not possible, as explained above. Every fourth chain has 8 kicks instead of 7, in the same places in all four partitions.
- The egress streams are ready in every cycle, but they can be valid only as often as edges retire, 0.10 dense beats and 0.21 vertex records a cycle. The ingress is valid in every cycle, but ``s_edge_tready`` admits only 0.10 edges a cycle, because chains hold up the lookups behind them.
- The register slave takes a new transfer on each channel only after the previous response, so back-to-back traffic is one write and one read every three ``axil_clk`` cycles.
- The lookup side of a partition and the whole hub idle behind the chains. The engine gives the SRAMs to lookups only while it is idle or checking a fresh write-back, so a partition that chains back to back admits one lookup for each insert.

Checks of the stimulus
~~~~~~~~~~~~~~~~~~~~~~

The run fails when its stimulus is not what it claims. In the window the ingress must be valid, both egress streams ready, and ``awvalid``, ``wvalid``, ``bready``, ``arvalid`` and ``rready`` high in every cycle. Each partition's ``KICKS`` must grow between any two of its reads (every 48 cycles), and every accepted endpoint must be new and differ from the other endpoint. After the engines are idle, each partition's ``KICKS`` must equal the sum of the planned lengths of the chains it placed, found from ``NEXT_ID``, and ``STASH_LEVEL`` and ``OVERFLOWS`` must read zero. After the reset ``NEXT_ID`` must start at the last ``BASE_ID`` written. The window check (under 50,000 cycles) and the earlier failure checks stay. Two faulty copies of the bench showed each check failing once. The first set ``KICK_LIMIT`` to 6, offered a fill key as a source and held the dense stream in 10% of the cycles, and failed on the known key, the held egress, ``KICKS`` (599 against 631 in partition 0), ``STASH_LEVEL`` of 16 and the overflows. The second queued only 60 edges and dropped ``rready`` in a quarter of the cycles, and failed on 1,500 cycles without ingress, 189 idle register cycles and partitions that made no kick between 19 of 26 pairs of reads. ``make bench`` passes all twelve runs with the new virus:

::

   virus: 922 of 1024 rows a partition filled (90.0%), 182 outside the ladders, kicks during the fill 0 0 0 0
   virus: window of 1500 cycles, 154 edges (0.103 a cycle), kicks 535 554 536 535
   virus: 250 register writes and 250 reads in the window, cycles without ingress 0, without egress ready 0, register port cycles not busy 0
   virus: partition 1 placed 95 keys of the window with 689 kicks, expected 689

Sign-off runs
-------------

The unit tables were first made from power and IR runs of the new virus on the unchanged final layouts (partition-virus-new and top-virus-new, ``signoff run ... --only power,ir``). That top run found no whole partition run under its build folder and counted the partitions with no power (12.53 mW, 1.095% on VDD), so its own logic is valid but not its total. Run record-41e777c, a whole ``make signoff --record`` at commit 41e777c with the same bench and layouts, then gave every figure of the table below, with each copy counted at the partition's own 13.63 mW and the sustained runs taken beside the virus at both levels. Its partition figures and the top's own logic equal those of the first runs.

The unit tables come from ``make unit-power`` with partition-virus-new and top-virus-new, the sustained runs partition-power-sustained-463c227 and top-power-sustained-463c227, and the old virus runs of clean-463c227. Cells are given their RTL unit as in the run record Size by unit. Toggle/cycle is the mean number of transitions a cycle over the output pins of a unit's cells, and the clock enable is the fraction of cycles in which the unit's flops see a clock edge (0.50 for the flops on ``axil_clk``).

.. list-table::
   :header-rows: 1

   * - estimate
     - new virus (record-41e777c)
     - old virus (clean-463c227)
     - sustained (record-41e777c)
   * - partition, total
     - 13.63 mW
     - 13.22 mW
     - 13.50 mW
   * - partition, IR drop, worst rail
     - 0.504%
     - 0.472%
     - 0.441%
   * - top, own logic and register file pins
     - 8.93 mW
     - 7.63 mW
     - 16.53 mW
   * - top, total, each copy at the partition's virus power
     - 67.04 mW (13.63 mW a copy)
     - 64.11 mW (13.22 mW a copy)
     - 74.64 mW (13.63 mW a copy)
   * - top, IR drop on VDD
     - 1.161%
     - 1.118%
     - 1.343%

The partition's worst node is the same lookup register in all three runs:

::

   drop/VDD  0.504 % (at most 0.8), 3.53 mV at u_lookup.stage3_way_id[4]$_DFF_P_ (118.557, 36.45)


Partition
---------

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - virus mW
     - sustained mW
     - old virus mW
     - toggle/cycle virus
     - toggle/cycle sustained
     - toggle/cycle old virus
     - clock enable virus / sustained
   * - pending table
     - 7,409
     - 1.077
     - 0.895
     - 1.017
     - 0.042
     - 0.060
     - 0.033
     - 0.04 / 0.04
   * - stash
     - 3,801
     - 0.433
     - 0.320
     - 0.298
     - 0.020
     - 0.063
     - 0.010
     - 0.02 / 0.02
   * - intake FIFO
     - 3,791
     - 0.298
     - 0.763
     - 0.234
     - 0.015
     - 0.062
     - 0.008
     - 0.07 / 0.08
   * - write-back FIFO
     - 405
     - 0.078
     - 0.066
     - 0.071
     - 0.016
     - 0.002
     - 0.007
     - 0.26 / 0.25
   * - lookup pipeline
     - 618
     - 0.382
     - 0.472
     - 0.378
     - 0.018
     - 0.087
     - 0.011
     - 1.00 / 1.00
   * - insert engine
     - 605
     - 0.385
     - 0.225
     - 0.362
     - 0.113
     - 0.004
     - 0.101
     - 1.00 / 1.00
   * - valid store
     - 4,290
     - 1.453
     - 1.345
     - 1.444
     - 0.024
     - 0.007
     - 0.022
     - 1.00 / 1.00
   * - way memory wrappers
     - 237
     - 0.350
     - 0.013
     - 0.251
     - 0.211
     - 0.022
     - 0.157
     -
   * - SRAM macros, pin power
     - 4
     - 0.066
     - 0.096
     - 0.072
     - 0.049
     - 0.073
     - 0.052
     -
   * - clock tree
     - 366
     - 1.617
     - 1.657
     - 1.610
     - 0.512
     - 0.524
     - 0.510
     -
   * - port registers
     - 934
     - 0.282
     - 0.444
     - 0.276
     - 0.026
     - 0.143
     - 0.013
     - 1.00 / 1.00
   * - reset tree
     - 11
     - 0.006
     - 0.006
     - 0.006
     - 0.000
     - 0.000
     - 0.000
     - 1.00 / 1.00
   * - cells of the level
     -
     - 6.429
     - 6.303
     - 6.019
     -
     -
     -
     -

Units that are higher in the virus follow the kicks:

- **Pending table** (+0.18 mW over the sustained run). All 16 entries stay taken, and the common write data follows the carried entry, which changes at every kick.
- **Stash** (+0.11 mW). Its entry flops take the carried entry on their D pins at every kick, which costs internal power without a write. Its compare outputs, which the toggle rate counts, follow the few lookups.
- **Write-back FIFO** (+0.01 mW). It takes 0.051 write-backs a cycle, against 0.009.
- **Insert engine** (+0.16 mW). It kicks in 37% of the cycles and is almost idle in the sustained run.
- **Valid store** (+0.11 mW). Each kick reads the valid bits at three buckets and each placement sets one, and its 1,024 flops are always clocked.
- **Way memory wrappers** (+0.34 mW). The write data and the address multiplexer follow the carried entry and its buckets at every kick.

Units that are higher in the sustained run follow the lookups, which are 0.051 a cycle in the virus and 0.264 in the sustained run:

- **Intake FIFO** (-0.47 mW), **lookup pipeline** (-0.09 mW) and **port registers** (-0.16 mW) move each request and response.
- **SRAM macros, pin power** (-0.03 mW). A lookup enables all four ways, and a kick only one.
- **Clock tree** (-0.04 mW). More intake and pending gates open in the sustained run.
- **Reset tree**. The same in all runs.

Against the old virus the partition gained 0.41 mW, mostly in the stash (+0.14 mW), the way memory wrappers (+0.10 mW), the intake FIFO (+0.06 mW) and the pending table (+0.06 mW). The carried keys now differ in 52 of 64 bits from one to the next instead of about half, and the partition takes twice the lookups. The partition's virus is now 0.13 mW above its sustained run, so the virus sets the partition's IR drop (0.504%, 0.63% at 1.25 times).

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - virus mW
     - sustained mW
     - old virus mW
     - toggle/cycle virus
     - toggle/cycle sustained
     - toggle/cycle old virus
     - clock enable virus / sustained
   * - ingress and hash
     - 2,574
     - 0.331
     - 1.382
     - 0.139
     - 0.059
     - 0.256
     - 0.024
     - 0.11 / 0.72
   * - dispatch queues
     - 10,169
     - 0.714
     - 3.717
     - 0.337
     - 0.036
     - 0.222
     - 0.013
     - 0.02 / 0.05
   * - dispatch credits and room check
     - 78
     - 0.031
     - 0.052
     - 0.027
     - 0.047
     - 0.245
     - 0.020
     - 1.00 / 1.00
   * - spine stages
     - 2,512
     - 1.379
     - 1.910
     - 1.371
     - 0.025
     - 0.135
     - 0.013
     - 1.00 / 1.00
   * - response buffers
     - 5,888
     - 0.291
     - 0.808
     - 0.257
     - 0.006
     - 0.038
     - 0.003
     - 0.05 / 0.06
   * - reorder unit
     - 5,938
     - 1.475
     - 2.347
     - 1.279
     - 0.022
     - 0.081
     - 0.008
     - 0.72 / 0.84
   * - mirror
     - 8,029
     - 0.124
     - 0.510
     - 0.079
     - 0.005
     - 0.027
     - 0.002
     - 0.00 / 0.00
   * - retire
     - 778
     - 0.173
     - 0.141
     - 0.129
     - 0.056
     - 0.023
     - 0.003
     - 1.00 / 1.00
   * - write-back queues
     - 2,178
     - 0.124
     - 0.299
     - 0.096
     - 0.012
     - 0.072
     - 0.006
     - 0.09 / 0.08
   * - egress FIFOs
     - 2,371
     - 0.389
     - 0.796
     - 0.296
     - 0.039
     - 0.150
     - 0.017
     - 0.31 / 0.37
   * - AXI4-Lite slave
     - 951
     - 0.210
     - 0.082
     - 0.085
     - 0.090
     - 0.000
     - 0.002
     - 0.50 / 0.50
   * - counters
     - 1,616
     - 0.523
     - 0.507
     - 0.513
     - 0.014
     - 0.010
     - 0.010
     - 1.00 / 1.00
   * - clock tree
     - 1,004
     - 3.039
     - 3.483
     - 2.966
     - 0.410
     - 0.473
     - 0.400
     -
   * - register files, pin power
     - 4
     - 0.007
     - 0.036
     - 0.003
     - 0.040
     - 0.188
     - 0.018
     -
   * - buffers to partition pins
     - 654
     - 0.049
     - 0.272
     - 0.023
     - 0.018
     - 0.102
     - 0.008
     -
   * - port registers
     - 556
     - 0.054
     - 0.172
     - 0.020
     - 0.026
     - 0.088
     - 0.008
     -
   * - reset tree
     - 39
     - 0.013
     - 0.013
     - 0.013
     - 0.000
     - 0.000
     - 0.000
     - 0.83 / 0.83
   * - cells of the level
     -
     - 8.927
     - 16.527
     - 7.634
     -
     -
     -
     -

Three units of the top are higher in the virus:

- **AXI4-Lite slave** (+0.13 mW). Reads and writes run back to back, while the sustained window has no register traffic.
- **Counters** (+0.02 mW). The four ``KICKS`` counters step in 37% of the cycles, and the read multiplexer follows the reads.
- **Retire** (+0.03 mW). Every retired endpoint is new, so the ID counter steps twice an edge and every endpoint makes a write-back and a vertex record. The sustained run gives out few new IDs.

Every other unit handles edges or lookups and is lower in the virus, which takes 0.10 edges and 0.21 lookups a cycle against about one edge a cycle:

- **Ingress and hash** (-1.05 mW). Its registers load once an edge, and their clock gates are open in 11% of the cycles against 72%.
- **Dispatch queues** (-3.00 mW) and **dispatch credits and room check** (-0.02 mW) take each lookup.
- **Spine stages** (-0.53 mW) and **buffers to partition pins** (-0.22 mW) carry each request, response and write-back.
- **Response buffers** (-0.52 mW) hold each response.
- **Reorder unit** (-0.87 mW) and **register files, pin power** (-0.03 mW) take a slot and write the returned IDs for each edge.
- **Mirror** (-0.39 mW) and **write-back queues** (-0.18 mW). Their read ports and data inputs follow every retired edge, whether it writes them or not.
- **Egress FIFOs** (-0.41 mW) and **port registers** (-0.12 mW) carry one dense beat an edge.
- **Clock tree** (-0.44 mW). Fewer gates open on the edge path.
- **Reset tree**. The same in all runs.

Against the old virus the top's own logic gained 1.29 mW, most of it in the dispatch queues (+0.38 mW), the reorder unit (+0.20 mW), the ingress and hash (+0.19 mW) and the register port (+0.13 mW), because the edge rate doubled and the keys now alternate. The top stays 7.6 mW below the sustained run's own logic. The sustained run therefore keeps setting the top's IR drop (1.343%, 1.68% at 1.25 times), and the worst nodes of the two levels add to 1.68% + 0.63% = 2.31% at 1.25 times, against 3%. The whole-block map of run record-41e777c (run record Whole-block IR map) puts the block's worst node at 1.68% on VDD.

Not measured
------------

- The top's sustained run counts each copy at the partition's virus power (13.63 mW), since sign-off takes a copy's power from the partition's own run, not at its sustained 13.50 mW.
- Only ``u_partition1`` is measured at the partition level. The other three run the same chains, so their load should be the same within the small differences of their spine latency.
- Activity comes from a simulation without cell delays, so glitch power is missing in all runs.
- Cells without an RTL name go to a unit by the cone vote of the run record Size by unit, so logic on a unit border can land on either side.
- The self-loop estimate above was not simulated.
