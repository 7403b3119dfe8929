Spare cells
===========

Release 1.3 carried no spare cells, so any later fix would have changed the base layers. Release 1.4 adds spare-cell clusters to both levels as a scripted ECO on release 1.3's routed layouts, to the plan in the specification's section Spare cells. No cell of release 1.3 moves or goes, and the RTL, the constraints and the bench are unchanged.

The start
---------

The start is release 1.3's routed layouts. ``make signoff`` builds them as release 1.3 did: release 1.1's layouts from commit c0cf6a0, the partition patched by release 1.2's functional ECO, the top kept as routed. Before the spare stage, each level's final DEF is compared with the SHA-256 of release 1.3's (flow/spares/start.sha256) and kept as the start of the ``[frozen]`` check::

   build/partition/start/vdb_partition_final.def: OK
   build/top/start/vdb_top_final.def: OK

The stage
---------

``make partition-spares`` and ``make top-spares`` run the same three steps on each level. scripts/spares/plan.py reads the start's DEF and plans the clusters: the units and port groups of the specification first, then one at the cell farthest from every cluster, until every cell is within the aim (28 um in the partition, 38 um at the top) and the level holds 1.2% of its standard-cell area in clusters. It places each cluster's cells in the free sites nearest its aim. A site is free where only fill and decap cells held it, more than 4 um from the die's edge and more than 0.3 um from a clock net's M2 or M3 wire. Each spare input goes to the nearest tie cell of its cluster with room whose net then spans no clock wire, and else to the nearest with room. The ECO script (in tools/) loads release 1.3's final database, holds every placed cell, removes the fill and decap cells under the new cells, creates the cells and the tie nets, routes only the tie nets (on M2 and M3), refills the rows and saves the database. The flow's final report, GDS and the partition's views follow. Each level's stage takes under a minute at its fixed thread count (6 for the partition, 4 for the top).

.. list-table::
   :header-rows: 1

   * - figure (run release-34d8e28)
     - partition
     - top
   * - clusters (at units and ports, by distance)
     - 24 (4, 20)
     - 50 (15, 35)
   * - spare cells, tie cells
     - 504, 144
     - 1,100, 300
   * - cluster area, share of the level's standard-cell area
     - 65.8 um2, 1.51% of 4,357.0 um2
     - 150.2 um2, 1.96% of 7,677.6 um2
   * - worst distance from a placed cell to a complete cluster (reach)
     - 26.9 um (40 um), cell ``rebuffer2345``
     - 37.8 um (45 um), cell ``hold8102``
   * - most inputs on one tie cell
     - 8
     - 8
   * - tied inputs whose tie net spans a clock wire (no tie cell of the cluster avoided one)
     - 327 of 1,080
     - 562 of 2,300
   * - widest cluster, a cell's distance from its centre
     - 7.1 um
     - 8.2 um
   * - fill and decap cells taken out (and placed again around the spares)
     - 613
     - 1,243
   * - nets routed: tie nets, neighbouring nets moved
     - 144, 19 (M2 to M4)
     - 300, 30 (M2 to M4)
   * - placed instances, before and after
     - 20,557, 21,205
     - 38,070, 39,470

The block thus places 4 x 21,205 + 39,470 = 124,290 instances against release 1.3's 120,298. runs/images/spares_partition.png and spares_top.png show each level's placement with its clusters framed (``make spare-pictures``).

Every spare input is tied low through a ``TIELOx1`` of its own cluster, at most 8 inputs on one tie cell, and every spare output is open. The spare flops' ``CLK``, ``D``, ``SI`` and ``SE`` are tied low, so they are on no clock tree and in no chain. The partition's own timing check (``check_setup`` in the flow's report) lists the 24 spare flops' clock pins as unclocked and lets exactly those stand. The scan chain table leaves flops named ``eco_spare_`` out of the chain lengths, and the shift simulation passed through all 98 chains (longest 449).

The project's spare check (``make spares-check``) reads each level's final DEF against its plan and passed at both levels, with the figures above. It writes the hand-off's spare list, 2,592 rows for the partition (648 cells in each of the four copies, in the block's frame) and 1,400 for the top. Its self-test (``make spares-check-selftest``, in ``make ci``) runs it on a small DEF written for it in tests/cases/spares and on one copy for each fault, and each bad copy fails with its own message: a floating spare input, an input on a foreign net, a connected output, a missing cluster member and a missing cluster, a cell out of reach, a cluster spread too wide, a spare flop in a scan chain and on the clock tree, a tie cell over 8 loads, an unplanned spare, a wrong cell, unparsed lines, a missing LEF master and an empty plan.

The frozen check
----------------

Each level's ``[frozen]`` section compares its final DEF with release 1.3's. Both pass:

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - logic, placement, pins, pin_order, outline, clock_tree
     - pass, no change but the spare flops listed under ``except``
     - pass, the same
   * - layers kept
     - M5, M6, V4, V5
     - M5 to M9, V4 to V8
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 648, 0, 0, 0
     - 1,400, 0, 0, 0
   * - nets_rerouted
     - 163
     - 330

The spare flops are registers that the start lacks, so ``logic`` and ``clock_tree`` count them as added, and each configuration lists ``eco_spare_*_flop_*`` under ``except`` with that reason. The fill and decap cells that the stage took out are not counted as removed.

Three forms of the stage came before this one, each judged on the start's layouts in the main build folder:

- The first let clusters reach the rows next to the die's edge. In the partition the router moved a piece of ``wb_id[6]`` onto M6 beside its pin, so the planner now keeps 4 um of the edge free.
- The second held every other net to M2 to M4 for the stage (``set_net_routing``), hoping to keep the upper layers. The router then took every net that used higher layers as changed and moved 566 nets in the partition and 201 at the top, up to M7, so only the tie nets are held now.
- The third kept the clusters off nothing but the edge. In run record-e08a40e (a whole ``make signoff`` of its layouts, SIGNOFF PASS at both levels) the block's timing models asked for 0.9 ps of hold on ``s_axil_wdata[7]`` at FF against release 1.3's 0.8 ps. The clock arrival at ``u_axil_slave.write_data[7]`` was 0.012 ps later, because a tie net of the AXI4-Lite registers' cluster ran beside the ``axil_clk`` leaf that clocks it and added 0.12 fF of coupling (the leaf's 3.046 fF became 3.063 fF). At the top one moved net also reached M6. The planner now keeps 0.3 um of every clock net's M2 and M3 wire free of spares and ties inputs so that their nets span no clock wire where it can. Larger clearances were tried on the top once each (0.6 and 1.0 um): they spread clusters over 14 and 24 um without a steady gain on that path, and were left.

Figures beside release 1.3
--------------------------

Run release-34d8e28 signed off both levels with the spares (SIGNOFF PASS, 30 checks each, the record renewed in the same run). The table sets its figures beside run release-48bdc0f's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (release-34d8e28)
     - release 1.3 (release-48bdc0f)
   * - setup / hold slack, worst corner: partition, top
     - +70.5 / +9.7 ps, +18.5 / +9.1 ps
     - +70.5 / +9.3 ps, +23.2 / +8.9 ps
   * - flat setup at SS, flat hold at SS and FF, flat skew (``make targets``)
     - +15.7 ps, +13.4 and +9.3 ps, 55.2 ps
     - +14.9 ps, +13.4 and +9.2 ps, 55.2 ps
   * - mutants caught at each level (control draw)
     - 27 of 30 (18 of 20)
     - the same
   * - sign-off IR, partition (virus) and top (virus, sustained)
     - 0.465%, 0.998% and 1.087%
     - the same
   * - whole block solved flat at 1.25 times, envelope (the project's own analysis)
     - 2.232% on VDD and 1.921% on VSS, the same nodes (78.77 mW)
     - 2.232% on VDD and 1.921% on VSS
   * - longest scan chain, sustained runs
     - 449 flops, 100.000%
     - the same
   * - power, partition and top (virus; sustained)
     - 13.17 and 64.73 mW; 13.36 and 71.29 mW
     - 13.17 and 64.72 mW; 13.36 and 71.28 mW
   * - leakage at the typical corner, partition and top (virus run)
     - 12.1 and 53.4 uW
     - 11.5 and 48.3 uW
   * - cell area, partition and top
     - 4,422.7 and 7,827.8 um2
     - 4,357.0 and 7,677.6 um2
   * - block model's hold requirement on ``s_axil_wdata`` at SS, TC, FF
     - 18.1, 8.0 and 0.9 ps
     - 18.1, 8.0 and 0.8 ps
   * - the L, the outlines, the pins, the pin order, the partition's LEF
     - unchanged (the ``[frozen]`` items and the LEF byte for byte)
     - the same

Three figures moved, and each is explained by the spares:

- The partition's hold slack at FF rose from +9.3 to +9.7 ps on the same path (``wb_id[29]`` into ``wb_id_q[29]``). Its input delay counts from a register's clock, which the sign-off constraints' helper picks near the mean arrival. With the capacitance that the tie nets add beside some clock leaves, the helper now takes ``u_lookup.stage3_way_id[62]`` where release 1.3 had ``u_intake.g_entry[0].entry_n[73]``, whose clock arrives 0.4 ps later at FF.
- The top's setup slack at SS fell from +23.2 to +18.5 ps on the same path (``m_vertex_tready`` into ``u_vertex_fifo.u_body.count[0]``), whose data and capture clock arrive as before to 0.1 ps. The helper now takes ``g_lane[0].u_response_buffer.g_endpoint[0].u_queue.g_entry[2].value[35]`` as the reference of the egress inputs, where release 1.3 had ``u_dispatch.g_queue[0].u_queue.g_entry[0].value[59]``, and its clock arrives 4.7 ps later at SS.
- Flat setup across the hierarchy rose from +14.9 to +15.7 ps, and flat hold at FF from +9.2 to +9.3 ps.

One figure grew against the aim of this release. The block's models ask for 0.9 ps of hold on ``s_axil_wdata[7]`` at FF, where release 1.3's asked for 0.8 ps. A probe of the same path with the models' constraints and more digits reads 0.466 against 0.457 ps at FF and 16.981 against 16.966 ps at SS: the ``axil_clk`` leaf that clocks ``u_axil_slave.write_data[7]`` carries 0.013 fF more, and its registers are clocked 0.01 ps later. The AXI4-Lite registers' own cluster sits in the channel that this leaf also serves. The growth is listed as open in the README.

Leakage rose by the spares' own (0.5 uW in the partition, 5.1 uW at the top, where each cluster holds an SLVT ``BUFx12f``), and cell area by their area. Every other figure equals release 1.3's to the digits shown.
