Conway-VDB integration
======================

``vdb_top`` is one vertex ID dictionary builder, hardened as a single block. The accelerator places 32 of them, one for each ingest shard. This document gives what the chip team needs to place, clock, power and time the block. The ports and registers are specified in the Conway-VDB interface document, and the design behind them in the Conway-VDB specification.

Placement in the chip
---------------------

The block is an L. Its outline is a rectangle of 616.736 x 276.590 um (170,583 um\ :sup:`2`) with a notch of 35% of the width and 40% of the height cut out of the south-east corner, 215.858 x 110.636 um (x 400.878 to 616.736, y 0 to 110.636). This is the outline of the routed top, derived from the partition outline of 189.648 x 107.460 um as derived in the Conway-VDB specification, section Floorplan. The chip's HBM PHY sits in that notch. The block has no cells, wires or power grid over the notch, and the bumps over it belong to the PHY.

The block is placed in orientation N so that its pins face their neighbours: the edge parser to the west, the graph writer a block away to the north, and the AXI4-Lite fabric and scan to the south. The routed top keeps these pin sides.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west, along the north-west corner
     - ``s_edge_`` (130 pins), ``clk``, ``rst_n``
   * - north, along the north-west corner
     - ``m_dense_`` (66 pins), ``m_vertex_`` (98 pins)
   * - south, west arm only
     - ``s_axil_`` (98 pins), ``axil_clk``, ``axil_rst_n``, ``scan_en``, ``scan_in[97:0]``, ``scan_out[97:0]``
   * - east and the notch edges
     - none

The block routes signals on M1 to M7 and uses M8 and M9 for power. Chip wires should not cross the block's outline.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - to provide
   * - ``clk``
     - 941 ps (1.0625 GHz) in functional mode, 10 ns in shift mode
   * - ``axil_clk``
     - ``clk`` divided by 2, with its rising edges within 40 ps of every other rising edge of ``clk`` at the block's ports. 10 ns in shift mode.
   * - ``rst_n``
     - active low, synchronous to ``clk``, at least 16 ``clk`` cycles
   * - ``axil_rst_n``
     - active low, synchronous to ``axil_clk``, at least 4 ``axil_clk`` cycles
   * - ``scan_en``
     - low in functional mode

The block's constraints take ``axil_clk`` as a generated clock of ``clk`` with no offset at the ports, and every path between the two clocks is timed as a single-cycle path. The rising edge of ``axil_clk`` must reach its port within 40 ps of the ``clk`` edge it is aligned to, early or late, at every corner. The block's timing counts these 40 ps on every path between the two clocks, and the chip's clock budget must keep the skew inside them, because the paths lie inside the block and the chip's timing of the block's ports does not show them. Either reset can be asserted alone at any time.

Port timing
-----------

The block was timed with these external delays, counted from the mean clock arrival at its registers.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
   * - ``s_edge_``
     - 376 ps
     - 376 ps (``s_edge_tready``)
   * - ``m_dense_``, ``m_vertex_``
     - 470 ps (``tready``)
     - 470 ps
   * - ``s_axil_``
     - 847 ps against ``axil_clk``
     - 847 ps against ``axil_clk``
   * - scan ports in shift mode
     - 4 ns
     - 4 ns

``s_edge_tready`` comes from a register, and no path runs from an input port to an output port.

The register files inside the block, like the partitions' SRAMs, have a TT view only. The SDCs derate them as the Conway-VDB specification derives in its section Macro derates: 1.69 late and on setup and hold checks at SS, 0.63 early at FF, and 0.90 early and 1.10 late and on checks on the other side of each corner and at TT. They take the corner from the environment variable ``SIGNOFF_ROLE`` or, failing that, ``CORNERS``, set to ``slow``, ``typical`` or ``fast``. A session that sets neither, or names both ``slow`` and ``fast``, takes 1.69 late and on checks and 0.63 early at every corner, which is pessimistic at each. Slack on paths that start or end at a macro is an estimate.

Power
-----

The block is fed from bumps on a 50 um grid that starts at (25, 25) from the block's south-west corner, with VDD and VSS alternating as a checkerboard. Each bump lands on an M9 pad of the block's grid. Over this outline that gives 52 bumps (26 VDD, 26 VSS), since the 8 sites over the notch are the PHY's.

The IR budget is 3% of the supply at 1.25 times the block's power-virus load, split between the block's top level (2%) and its partitions (1%). Sign-off takes the virus and the sustained run at both levels, and the IR report takes each level at the larger of the two. The block draws about 64.7 mW on the virus run and 71.3 mW on the sustained run (runs release-6160e3a and release-48bdc0f).

``make ir-report`` (part of ``make top-handoff``) writes the IR report into the hand-off folder: ``vdb_top_ir.rst`` with maps of both supplies, and the tables ``vdb_top_ir_levels.csv``, ``vdb_top_ir_copies.csv``, ``vdb_top_ir_bumps.csv`` and ``vdb_top_ir_spots.csv``. Its first section is the block's own figure, a static analysis of the whole block solved flat, with each copy's own grid, cells and activity, on the virus run, the sustained run and their envelope (``vdb_top_ir_flat.csv``, ``vdb_top_ir_flat_copies.csv`` and a map of each rail and load, ``vdb_top_ir_flat_*.png``). On release 1.2's layouts its worst node is 2.23% on VDD and 1.92% on VSS at 1.25 times, on the envelope, at the north edge of ``u_partition1``, 48 um beyond the last row of bumps, and no spot is above 2.5% (run flat-094cd49, and the same in run release-48bdc0f). The report lists what the analysis leaves out. The sections after it give each level's sign-off runs and the earlier map that adds the two levels. It gives the worst drop of each level and of each partition copy on both supplies under both workloads, and how the budget is split between the levels. It lists every bump site with its supply, or as the PHY's, with the current each bump delivers. Its maps show the whole block, each copy carrying its own drop on top of the top's drop at its pins. In run release-6160e3a, with both levels at their sustained load (the larger at each level) at 1.25 times, the block's worst node is 1.35% on VDD, among the top's own cells in the hub, and 1.43% on VSS, in ``u_partition0``, and no spot is above 2.5%. Each bump delivers 0.4 to 7.3 mA on the sustained run, and the bumps together carry the block's current to within 0.003%. These figures are estimates, because the SRAM power is a fixed figure a macro.

Hand-off views
--------------

The hand-off views come from the routed databases, and none of them is committed. ``make top-handoff`` (also part of ``make signoff``) writes the block's views to ``build/top/handoff``. ``make partition`` writes the partition's functional views to ``build/partition/views``, and ``make partition-shift-views`` adds the partition's shift models beside them. ``make top-handoff`` builds those first when they are missing or older than their inputs.

The views below come from run release-b64fe6c, the ``make signoff`` of release 1.5 (commit b64fe6c) from a fresh clone with an empty build folder. Its manifest names the commit and the run as ``b64fe6c``. The views of release 1.4 (run release-34d8e28), release 1.3 (run release-48bdc0f), release 1.2 (run release-6160e3a), release 1.1 (run release-c0cf6a0) and release 1.0 (run release-27b670c) are built the same way from their commits 34d8e28, 48bdc0f, 6160e3a, c0cf6a0 and 27b670c. The sections Release 1.5 against release 1.4, Release 1.4 against release 1.3 and Release 1.3 against release 1.2 below say which views changed, and the ECO notice which views release 1.2 changed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - run
   * - ``vdb_top.gds``
     - the merged layout of the top and its four partitions
     - release-b64fe6c
   * - ``vdb_top.def``
     - the routed top with the partitions as placed macros, with the L as its die area
     - release-b64fe6c
   * - ``vdb_top.lef``
     - the block's abstract, with its pins, the L on the layer OVERLAP and every obstruction cut to the L
     - release-b64fe6c
   * - ``vdb_overlap.lef``
     - the technology LEF addition that defines OVERLAP
     - release-b64fe6c
   * - ``vdb_top_slow.lib``, ``vdb_top_typical.lib``, ``vdb_top_fast.lib``
     - functional timing models of the block
     - release-b64fe6c
   * - ``vdb_top_shift_slow.lib``, ``vdb_top_shift_typical.lib``, ``vdb_top_shift_fast.lib``
     - scan shift timing models of the block
     - release-b64fe6c
   * - ``vdb_top.v``, ``vdb_partition.v``
     - the top's netlist without physical-only cells, and the partition's
     - release-b64fe6c
   * - ``vdb_top_slow.spef``, ``vdb_top_typical.spef``, ``vdb_top_fast.spef``
     - the top's own extracted wires (the partitions' are in their views)
     - release-b64fe6c
   * - ``vdb_top_func.sdc``, ``vdb_top_shift.sdc``
     - the constraints of each mode
     - release-b64fe6c
   * - ``vdb_top_pins.csv``
     - the pin order: every signal pin with its edge, its place along that edge, layer, position and direction
     - release-b64fe6c
   * - ``vdb_partition_scan.csv``, ``vdb_top_scan.csv``
     - the scan chains of each level, flop by flop
     - release-b64fe6c
   * - ``manifest.txt``
     - every file of the folder with its size and SHA-256, and the commit and run that wrote them
     - release-b64fe6c
   * - ``vdb_top_ir.rst``, ``vdb_top_ir_*.csv``, ``vdb_top_ir_VDD.png``, ``vdb_top_ir_VSS.png``, ``vdb_top_ir_flat_*.png``
     - the IR report with its tables and the whole block's drop maps, from ``make ir-report``, with the flat analysis
     - release-b64fe6c
   * - ``vdb_spares.csv``
     - every spare and tie cell of both levels, in its level's and the block's frame, with its tie nets
     - release-b64fe6c

Manifest
~~~~~~~~

``make top-handoff`` ends by writing ``manifest.txt``. It names the commit (``git rev-parse HEAD``, followed by ``dirty`` when the working tree differs from it) and the run (``RUN_NAME``, the short commit by default), then lists every file of the hand-off folder outside ``work`` with its size in bytes and its SHA-256. The hand-off stops with an error, and leaves no manifest, when a view of the table above is missing or any file is empty. The manifest of run release-b64fe6c names commit b64fe6c9a025279c2eb68e92f5fdb766d1873ead as dirty, because that run renewed runs/signoff.csv in its clone before the hand-off, and lists 36 files. The scan descriptions name the commit ``b64fe6c-dirty`` for the same reason.

Block outline
~~~~~~~~~~~~~

A LEF macro's SIZE is always a rectangle, so ``vdb_top.lef`` keeps SIZE 616.736 BY 276.59 and draws the L as a six-point polygon on the layer OVERLAP::

   LAYER OVERLAP ;
    POLYGON  0 0 400.878 0 400.878 110.636 616.736 110.636 616.736 276.59 0 276.59 ;

Every other obstruction (M1 to M9, Pad and the threshold implants) is cut to the L as two rectangles, the west arm at full height and the part north of the notch, so no layer is blocked over the notch. No pin lies on the notch's edges. The OVERLAP shape comes last in the OBS statement because a reader that does not know the layer drops the rest of the statement from that point.

The kit's technology LEF has no overlap layer, so ``vdb_overlap.lef`` defines one. A tool must read the kit's technology LEF, then ``vdb_overlap.lef``, then ``vdb_top.lef``. Two tools take these files as follows, as seen on the views of runs handoff-4a919e8 and release-27b670c:

- KLayout takes the L as the macro's outline. Without the addition it draws the SIZE rectangle as the outline and keeps the L as an ordinary obstruction on OVERLAP.
- OpenROAD keeps the layers of a LEF read after the technology LEF in a technology of its own. Read as three files, it warns ``ODB-0176`` (undefined layer OVERLAP) and drops the overlap shape, but keeps the 32 obstructions cut to the L. With the addition appended to a copy of the technology LEF, it reads the L as two OVERLAP boxes.

A tool that takes the block as its SIZE rectangle will report a PHY in the notch as overlapping the block by the whole notch, 215.858 x 110.636 um (23,882 um\ :sup:`2`), although no shape of the block lies there. That overlap can be waived. Its routing checks find nothing of the block over the notch, since the obstructions stop at the L.

``vdb_top.def`` gives its DIEAREA as the six corners of the L in DEF units of 1000 per um, ``( 0 0 ) ( 400878 0 ) ( 400878 110636 ) ( 616736 110636 ) ( 616736 276590 ) ( 0 276590 )``. The placement blockage that kept the top's cells out of the notch lies outside this die, so it is left out. The rest is the routed DEF unchanged.

``make top-handoff`` checks the abstract and the DEF as text and reads them back three times: with OpenROAD as three files and again with the spliced technology LEF, and with KLayout. It stops if the OVERLAP shape is missing or differs from the L, if an obstruction or a pin reaches into the notch, or if the die area is not the L. The KLayout view without the addition was looked at once and is not checked. ``make top-handoff-selftest`` gives these checks bad copies (no OVERLAP shape, a rectangular one, the abstract as the router wrote it, the rectangular routed DEF) and the manifest a folder with one view missing and one empty, and passes only when every one of them fails.

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own with only its corner's libraries loaded, because with several corners loaded the fast model would take the slow delays and hide hold misses at the top. Each mode's SDC is read without its ``set_driving_cell`` lines, which the model would otherwise count into every arc. The block's shift models are written with the partition's shift models of the same corner loaded for the four copies. The models carry the paths between ``clk`` and ``axil_clk`` inside the block.

Each session writes its worst slack into its log: ``work/handoff_<corner>.log`` and ``work/handoff_shift_<corner>.log`` in the hand-off folder for the block, and ``abstract_<corner>.log`` and ``abstract_shift_<corner>.log`` among the partition flow's logs. The figures below, in ps, come from run release-b64fe6c. Every model rests on the SRAMs' and register files' typical-only views with the derates of the section Port timing, so its SS and FF figures are estimates. The partition's functional model at SS is set by an SRAM read path inside it, which gave 49.8 ps with release 1.4's 10% derates. The block's models are release 1.4's byte for byte, since none of their port paths passes a register file.

.. list-table::
   :header-rows: 1

   * - model
     - SS setup
     - SS hold
     - TC setup
     - TC hold
     - FF setup
     - FF hold
   * - ``vdb_top`` functional
     - 14.1
     - -18.1
     - 163.4
     - -8.0
     - 234.6
     - -0.9
   * - ``vdb_top`` shift
     - 5,449.1
     - -18.1
     - 5,597.4
     - -8.0
     - 5,683.0
     - -0.9
   * - ``vdb_partition`` functional
     - 14.5
     - 26.8
     - 199.2
     - 11.8
     - 233.8
     - 1.9
   * - ``vdb_partition`` shift
     - 3,746.3
     - 26.8
     - 3,822.8
     - 11.8
     - 3,857.4
     - 1.9

The block's hold figures are the same in both modes. The misses are on four ``s_axil_wdata`` inputs into ``u_axil_slave.write_data``: bits 7, 9, 2 and 28 at SS (18.1, 17.4, 13.4 and 2.9 ps), bits 7, 9 and 2 at TC (8.0, 6.8 and 6.8 ps) and bits 7 and 2 at FF (0.8 and 0.6 ps), as release 1.3's models give them. Release 1.4's ask 0.9 ps on bit 7 at FF, about 0.01 ps more, and 0.015 ps more at SS, which still rounds to 18.1 ps (see Release 1.4 against release 1.3). Each path is the port's input buffer and one gate. It is timed from a minimum input delay of zero at the mean arrival of ``axil_clk`` at the ports (493.1 ps at SS) against flops whose clock arrives 75 ps later (567.8 ps), and without the SDC's driving cell, so these are not sign-off figures. In release 1.0 the worst was 6.3 ps at SS on bit 8. The models carry such paths as hold arcs of the ports, which the chip's timing checks against the real arrival.

The partition's shift constraints set no case on ``scan_en``, so its shift models keep the paths through both inputs of every scan flop. The block's shift constraints tie ``scan_en`` high, but a tie cannot prune paths inside a model, so the block's shift models are pessimistic on paths through the four copies.

With four threads, ``make top-handoff`` took 69 s in run handoff-4a919e8. The partition's three shift sessions took 10 s of that, the block's six timing sessions 33 s and the outline checks 10 s.

Scan description
~~~~~~~~~~~~~~~~

The scan description gives every chain at the ports of its own level, so that test integration can map patterns onto the flops. Each file has one row per flop, in shift order from ``scan_in`` (position 0) to ``scan_out``, and names the chain's ports, clock and length on every row. The top's file holds all 98 chains. Chains 0 to 29 are the top's own, and chains 30 to 97 run through the partition copies, 17 for each of ``u_partition0`` to ``u_partition3`` in that order, with the copy and its own chain number in ``block`` and ``block_chain`` and the flops named by their path through the copy. Because every flop drives the next scan input from QN, ``inverted_to_next`` is normally 1. For example, a 1 shifted into a chain whose ``input_inverted`` is 0 is held as a 1 by the flop at position 0 and as a 0 by the flop at position 1. Both files are traced from the final DEFs, and the first comment line names the DEF and the commit. The figures below come from run release-6160e3a. The hand-off stops with an error if a chain does not run from its ``scan_in`` to the ``scan_out`` of the same index, has a length other than the stitching rule gives, or mixes clocks.

.. list-table::
   :header-rows: 1

   * - file
     - chains
     - longest
     - flops
   * - ``vdb_partition_scan.csv``
     - 17 on ``clk``
     - 436
     - 7,396
   * - ``vdb_top_scan.csv``
     - 98 (29 on ``clk`` and 1 on ``axil_clk`` in the top, 68 in the partitions)
     - 449
     - 42,733

Spare cells
~~~~~~~~~~~

From release 1.4 each level carries clusters of spare cells for metal-only fixes (the Conway-VDB specification, section Spare cells). Every spare cell, tie cell and tie net is named ``eco_spare_`` followed by its cluster, so ``eco_spare_*`` finds them at the top and ``u_partition*/eco_spare_*`` in the copies. Every spare input is tied low through a tie cell of its cluster and every spare output is open. The spare flops' clocks are tied low, so they are on no clock tree and in no scan chain, and the chip's timing tools list their clock pins as unclocked.

``vdb_spares.csv`` lists each spare and tie cell, one row for each placed cell: the partition's cells once for each copy, the top's once. The columns are the level, the instance name at its level, the cluster, the kind of cell as the specification's recipe names it, the cell, its placement point and orientation in its level's frame, the copy, its placement point and orientation in the block's frame (the lower-left corner of the placed cell), and the tie nets of its inputs as ``PIN=NET`` pairs. The file is written by the project's spare check, which fails if a cluster is incomplete, an input floats, an output is connected or a cell is farther from a complete cluster than the specification allows. In run release-34d8e28 the list holds 2,592 partition rows (648 cells in each of four copies) and 1,400 top rows.

ECO notice for release 1.2
--------------------------

Release 1.2 changes when a partition retries an entry that overflowed its cuckoo table: a retry is also held back in a cycle in which a write-back enters the partition's write-back FIFO, so that write-back is taken in the next cycle (the Conway-VDB specification, retry rules 1 and 5). No port, register, latency or ID of the block changes, and a retry still runs only while a partition's table is in overflow, which the power virus and the sustained workloads never reach.

The change was made as a functional ECO on the routed layouts of release 1.1. In the partition, which the block places four times, one OR3 gate was replaced by an OR5 gate and 6 nets were rerouted. Every other cell kept its place, and no flop, scan chain, clock buffer or power strap changed. The top keeps release 1.1's netlist, placement and wiring, and its final DEF is release 1.1's byte for byte. Sign-off's ``frozen`` check of the partition against release 1.1's routed layout passed in run release-6160e3a with these items:

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - ``placement``
     - no start cell moved; one removed, the replaced OR3 gate, listed under ``except``
   * - ``pins``
     - every pin shape as in release 1.1
   * - ``pin_order``
     - every pin on the same edge in the same order
   * - ``outline``
     - die and core as in release 1.1
   * - ``clock_tree``
     - the same clock cells, places and sinks

The block's own pins, pin order and outline are those of its DEF and LEF, which are unchanged below, as is ``vdb_top_pins.csv``. The table compares each hand-off view of run release-c0cf6a0 with that of run release-6160e3a. It is written by ``scripts/manifest_compare.py`` from the two manifests.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 in release 1.1 (release-c0cf6a0)
     - SHA-256 in release 1.2 (release-6160e3a)
     - state
   * - ``vdb_overlap.lef``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - unchanged
   * - ``vdb_partition.v``
     - ``93b8411fd7c71fc5d40660ecd14cbead25685df126aeabf917fc480f722bf882``
     - ``a6c7236a1b420511433f7232a29ce7df9805c91f9d258f4a61190b008b94872a``
     - changed
   * - ``vdb_partition_scan.csv``
     - ``37dae6c86ae8a6107ea4929cf76815f17bd8ee4e36617a1a46bbde0c9f8ea6d1``
     - ``eeb36cc5940a2daeb9cdcec757b8f88dbfc98e008d7793a275091c27523d8de6``
     - changed
   * - ``vdb_top.def``
     - ``423a607d502b52495f0062e04d507f0a8a28d7800eb7c502b6432715a913abe7``
     - ``423a607d502b52495f0062e04d507f0a8a28d7800eb7c502b6432715a913abe7``
     - unchanged
   * - ``vdb_top.gds``
     - ``30a3d1c37c636ae37462f52a0e5214f8c319b2644b7532ab652b7c92df24fce4``
     - ``aff6efe7e370fbaa98033422946fd3da5badb6877bae6a081451aa9965e54467``
     - changed
   * - ``vdb_top.lef``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - unchanged
   * - ``vdb_top.v``
     - ``39f786191b4fb06adae04ca694a5d0bfc47df591e7d1504d35302c5ac7752ef3``
     - ``39f786191b4fb06adae04ca694a5d0bfc47df591e7d1504d35302c5ac7752ef3``
     - unchanged
   * - ``vdb_top_fast.lib``
     - ``cfde57c80967ae4322e3a6598f89d2b2eae939851bad3279be98285c4cac81e2``
     - ``a52ca1e4a1a84fcd82316803b7167b48f9f4eb8417c063ce0907125063841826``
     - changed
   * - ``vdb_top_fast.spef``
     - ``e7a084ab43ce4de44ad1ea5a14fd89cf58f14ead8265db9654c9f5831ab15d25``
     - ``e7a084ab43ce4de44ad1ea5a14fd89cf58f14ead8265db9654c9f5831ab15d25``
     - unchanged
   * - ``vdb_top_func.sdc``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - unchanged
   * - ``vdb_top_ir.rst``
     - ``b378b5f7940fbbfc91d48ccf18051f24a18fd58badc86f1d6d173514f2ee5fc2``
     - ``02a15834aeb85cfbbc9e7e99104cbddfd6a4f19f156c4f66bfd86cd19c8c522b``
     - changed
   * - ``vdb_top_ir_VDD.png``
     - ``b50a4083597e7312caed993462f935da9d583b9cd6d334c5a064895007cc1647``
     - ``f62922b18920d1c628f1cedcc3a0bcfc270facd9895a3033aa97e4c6a0677d78``
     - changed
   * - ``vdb_top_ir_VSS.png``
     - ``f734e2b9300ea436d1c8a861197def2f6ca53ff2416cfccada93d5117572a284``
     - ``fb7947054a59eef3740b072dfcdc3b31ad8e41de14fc323df4c62345e0515b04``
     - changed
   * - ``vdb_top_ir_bumps.csv``
     - ``a34461316dc76a65a2ea992467603a9d2d375d5d6159b78cc25778347c35167c``
     - ``a34461316dc76a65a2ea992467603a9d2d375d5d6159b78cc25778347c35167c``
     - unchanged
   * - ``vdb_top_ir_copies.csv``
     - ``d7ab6e166e0588349641bdf07e10d4dfd15f3fc050837a43bf9755179657f47c``
     - ``d7ab6e166e0588349641bdf07e10d4dfd15f3fc050837a43bf9755179657f47c``
     - unchanged
   * - ``vdb_top_ir_levels.csv``
     - ``d4c6102b711d8b4328d513ab441aef558ee460304daa3ea3b5081699e9793391``
     - ``d4c6102b711d8b4328d513ab441aef558ee460304daa3ea3b5081699e9793391``
     - unchanged
   * - ``vdb_top_ir_spots.csv``
     - ``71ee61e32938870301c59f994a537a4ddaf839ed22089b2e21cdba35203ee25b``
     - ``71ee61e32938870301c59f994a537a4ddaf839ed22089b2e21cdba35203ee25b``
     - unchanged
   * - ``vdb_top_pins.csv``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - unchanged
   * - ``vdb_top_scan.csv``
     - ``e9b92df2972f8fbfbe0236beb19fde7eb6dfefba715c0bb9047db2ec7d7c1923``
     - ``d1fe019688f823722244b8863d39d8fd73b74e76b54a56f254f90b6916d4583b``
     - changed
   * - ``vdb_top_shift.sdc``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - unchanged
   * - ``vdb_top_shift_fast.lib``
     - ``fd40fbad55591edfc68d02d896c7f44e6775e5e7a75d94be8bd6b6ef48ff01d5``
     - ``54100a65057066619e5ab3557f0abf853ffc4432e90fd05a7addcd7a70db65c6``
     - changed
   * - ``vdb_top_shift_slow.lib``
     - ``09e8324dac6a90eafc1c727b4765927661e4b9e2ff6f3582a78272033023cbdd``
     - ``53bdb9e8078d527df637ac703ca8c0c0445b21364be97027dc2fe9d007fd22e1``
     - changed
   * - ``vdb_top_shift_typical.lib``
     - ``6a474b8f9d3233b17b856eb930797a3fc5817025a3d3c558251957521107fa4d``
     - ``29ea374bcbd3c3e7d4a1813c2448faf1ed743f039f6891704d33b99e54ca9b4f``
     - changed
   * - ``vdb_top_slow.lib``
     - ``c32dd1cd91dd10da1e5b4517a862d6bf8ac69f55c5fc4d9099935b3d26de12b7``
     - ``ac944b0075fb55a082114c4ba1efeae64d01c26e36a778d4eb521679e8ab74a3``
     - changed
   * - ``vdb_top_slow.spef``
     - ``41404c6848756a65251a046a332809e3d09ee53edd05190ab4542d37d9320d33``
     - ``41404c6848756a65251a046a332809e3d09ee53edd05190ab4542d37d9320d33``
     - unchanged
   * - ``vdb_top_typical.lib``
     - ``afe531594d0dc7a5e2695a79e59bcb24df3bf2a1fe892668021c72eb308a3028``
     - ``312f90529e75b8705425aa989c8bc8ab4b0f9deacb27ab38d56dfae42e108c20``
     - changed
   * - ``vdb_top_typical.spef``
     - ``1b70c67fa791db73f3b50d9c39d2d79378baad0018f5a645cdb70b31639b6499``
     - ``1b70c67fa791db73f3b50d9c39d2d79378baad0018f5a645cdb70b31639b6499``
     - unchanged

Of the 13 views that changed:

- ``vdb_top.gds`` holds the patched partition, and ``vdb_partition.v`` the new gate. Chip integration should take both.
- The six timing models differ in the last digits of some arcs, from the partition's new timing views. Their worst slacks are unchanged (setup 13.4, 162.5 and 235.8 ps and hold -18.1, -8.0 and -0.8 ps at SS, TC and FF for the functional model), and so are the arcs of the four ``s_axil_wdata`` inputs that ask for hold. Chip timing should read the new models, and its hold on ``s_axil_wdata`` stays as it was.
- ``vdb_partition_scan.csv`` and ``vdb_top_scan.csv`` differ only in their first line, which names the commit. Every chain is flop for flop as in release 1.1.
- ``vdb_top_ir.rst`` names the new commit, and its bump balance moved in the fourth decimal. Every drop it reports is as in release 1.1. The two maps, drawn from those runs, changed as images.

Release 1.5 against release 1.4
-------------------------------

Release 1.5 times the SRAMs and register files with the derates of the Conway-VDB specification, section Macro derates, and gives 28 gates on the partition's SRAM read paths their SLVT twins, as a scripted ECO on release 1.4's routed partition. The swapped gates keep their places and pins, no wire changed, no port, pin, pin order or outline changed, and the partition's LEF and the top's layout are release 1.4's byte for byte. The RTL is unchanged. The table compares each hand-off view of run release-34d8e28 with that of run release-b64fe6c. It is written by ``scripts/manifest_compare.py`` from the two manifests.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 in release 1.4 (release-34d8e28)
     - SHA-256 in release 1.5 (release-b64fe6c)
     - state
   * - ``vdb_overlap.lef``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - unchanged
   * - ``vdb_partition.v``
     - ``07fe271eb5e8562fd12f22cfa564dffb0c13fae3dcbc86c38d3a9de96f930b72``
     - ``ba7cab32387a54f9604243786acd619c53509ba3745665119773f55abe29d4c3``
     - changed
   * - ``vdb_partition_scan.csv``
     - ``53c2341382f0208ecfe466a158b314d9e304427bb0c831c62e981e1db913b4a6``
     - ``45e6a226798f3f73549e8a310a016d43945124b06775a7d0650d8106db911327``
     - changed
   * - ``vdb_spares.csv``
     - ``6ead62a2c7c651b4b5c85a7d9f2a2f9dd7608ab22dd939d3689fc5f1c6c90950``
     - ``6ead62a2c7c651b4b5c85a7d9f2a2f9dd7608ab22dd939d3689fc5f1c6c90950``
     - unchanged
   * - ``vdb_top.def``
     - ``2415b287cedd8c1954437f4c5199976223644966752135c96c35d3f091e0e5b3``
     - ``2415b287cedd8c1954437f4c5199976223644966752135c96c35d3f091e0e5b3``
     - unchanged
   * - ``vdb_top.gds``
     - ``946713d65751e649373e3a338ac9405ed16114aa10418372dc71c8428bf941ca``
     - ``5c901f321a0c78863d3ef997a42b628197267f34737837974fd86cb6d0f41e58``
     - changed
   * - ``vdb_top.lef``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - unchanged
   * - ``vdb_top.v``
     - ``0623667985eadd358afd7dc8c62623dd6fd3ffe674080142fc1fb8de86eadf4c``
     - ``0623667985eadd358afd7dc8c62623dd6fd3ffe674080142fc1fb8de86eadf4c``
     - unchanged
   * - ``vdb_top_fast.lib``
     - ``414f0d2c979195e9c1e5fc98874f31044edf37b59ba49e9e818675ba72ee0f78``
     - ``414f0d2c979195e9c1e5fc98874f31044edf37b59ba49e9e818675ba72ee0f78``
     - unchanged
   * - ``vdb_top_fast.spef``
     - ``f21c4c92832617585b17a60f5889c034afe1ef47519b1e592c8878d059ae326b``
     - ``f21c4c92832617585b17a60f5889c034afe1ef47519b1e592c8878d059ae326b``
     - unchanged
   * - ``vdb_top_func.sdc``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - ``b5fe48761e88ff289c7c1457b3b0bb71b6291d825270dedca8bde3c696bb0d2a``
     - changed
   * - ``vdb_top_ir.rst``
     - ``a01e361e344ce070b0f2a56e591c5975bdafc068f774aacec2ae93022ecf59a6``
     - ``378576d9884dab9f13976b682174668173df07ad8d5836a6d6645d878c8253f7``
     - changed
   * - ``vdb_top_ir_VDD.png``
     - ``43f0a29ddede9fa9116aad376d413a37a79fb78f08157a01e3b873c2f3ffd1d0``
     - ``4a70f5cf3372c4474d315578bca801cd374fe3abe67a956728a052f0648eca6e``
     - changed
   * - ``vdb_top_ir_VSS.png``
     - ``b09ab2ceb8bb1d1c18895b51ef9fbe55ded069e97e227ac20b16a20a2f62c2ad``
     - ``75cfed7ab6115ff4e8d39d6438c754b08d349ca90d20dab8479ec5b2f7d27bde``
     - changed
   * - ``vdb_top_ir_bumps.csv``
     - ``99fa76b0251eac283c8f2b72861455b56578dddc59cc402975322749a9f332fd``
     - ``99fa76b0251eac283c8f2b72861455b56578dddc59cc402975322749a9f332fd``
     - unchanged
   * - ``vdb_top_ir_copies.csv``
     - ``c37c67564e4acd0ab4dfccd5d9d39ec474f7b45be20fd9b0f45c7987573bfb97``
     - ``c26c7523454ea9ea3a1f5341018413d745c84599fa08f5daeac6213735931788``
     - changed
   * - ``vdb_top_ir_flat.csv``
     - ``d918a5f7fb40ebee83f98050315d041811dcbaf510481f20706a53c916243486``
     - ``7434945e2541110e0abb24f4c2741441f20101f46b310bbc5f4a64afa7a11e5d``
     - changed
   * - ``vdb_top_ir_flat_copies.csv``
     - ``bd0b175f137d424b1d9dc17e69609a134b821ba2f4a7c518055ca84ccf415f7f``
     - ``8ca2d90f206d105a0e5c1f0ea3a5d3b4b58aca38fed2e75ce8ed2a2d28068964``
     - changed
   * - ``vdb_top_ir_flat_envelope_VDD.png``
     - ``412ea7ff9a69910753da92659cbb8a1893bc651f447d9b0ff400b9c44ee30788``
     - ``580d00ef1e7c14402c4301f3042a1dda8c8119684dfdf008fa118c4f4407a354``
     - changed
   * - ``vdb_top_ir_flat_envelope_VSS.png``
     - ``f3eb9a41e9562ff988997a3ce029666b9159231a28da9e951d01a40ea35e62ed``
     - ``16191a30abad60ddc9793cd7cc1b95b930fcbd74ad8f11d342f78a136c873d32``
     - changed
   * - ``vdb_top_ir_flat_sustained_VDD.png``
     - ``25e4c4d5145fe3ab5aa6af1146daec76953e7d7d8ea2296dcfe03b3358df3f0b``
     - ``b2e94de63909099fd1881b254164ef56d3d646933af3a0da733f7f75c032f2ca``
     - changed
   * - ``vdb_top_ir_flat_sustained_VSS.png``
     - ``9838174680eca6c248392f988cbd496240db07873e622e21830d96ec823e902c``
     - ``8fb87f82f2f67abae72725adae83507475d1e6db607921a5231b022c75b1e260``
     - changed
   * - ``vdb_top_ir_flat_virus_VDD.png``
     - ``48365d5321e5640109fae900cbdb4232557c08c5bb674875a7380bf119e3faec``
     - ``245ddd64de2e21112a05a0d3b9e771752517a361b744e597d4092af576161e1a``
     - changed
   * - ``vdb_top_ir_flat_virus_VSS.png``
     - ``e6134d26809be445013ac49138e51442b8c4cf733b14da0ac3b299aca74636fb``
     - ``b167b94bcce15b85e269e13457fe978bd1f8e3ca7e988e5f64286c4b881bf8d9``
     - changed
   * - ``vdb_top_ir_levels.csv``
     - ``7b78518fdb37f3f505d84f3838be05ce6bdca5a1c7331fe757405dc98f374f34``
     - ``7b78518fdb37f3f505d84f3838be05ce6bdca5a1c7331fe757405dc98f374f34``
     - unchanged
   * - ``vdb_top_ir_spots.csv``
     - ``ea0797928c89b90048c45559c41c840d7d509b6c0c0832bdcd2296a2dd3b65fd``
     - ``4ec8bca4bb27a78a7cf6be1069e2838777a924d37e41faca13bad760a614a64f``
     - changed
   * - ``vdb_top_pins.csv``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - unchanged
   * - ``vdb_top_scan.csv``
     - ``30f13fa41d70e64c3738f222cddff6e35d493ebf2bbd187fa2e1fa8486aea0a2``
     - ``21c083098ba08a6160c4f9e206684c2815f7d9bb88674c1d674f24eb6d3e4b77``
     - changed
   * - ``vdb_top_shift.sdc``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - ``096cc5fe24427b666d033a5dff66b3c61a0522b4be4d9943305a3b2e46fa2121``
     - changed
   * - ``vdb_top_shift_fast.lib``
     - ``ecc5644a29675024bed0fdad299b69ace82a7d31cae576d62385b9a5099dfa0b``
     - ``ecc5644a29675024bed0fdad299b69ace82a7d31cae576d62385b9a5099dfa0b``
     - unchanged
   * - ``vdb_top_shift_slow.lib``
     - ``178b9b6db12495bed314e3ed1324c140c494c40eb0f41a0190f2996abed29bab``
     - ``178b9b6db12495bed314e3ed1324c140c494c40eb0f41a0190f2996abed29bab``
     - unchanged
   * - ``vdb_top_shift_typical.lib``
     - ``03485988f70272220ca14b574e264a9560eb5fa848af75bd7e97ea09f52bce69``
     - ``03485988f70272220ca14b574e264a9560eb5fa848af75bd7e97ea09f52bce69``
     - unchanged
   * - ``vdb_top_slow.lib``
     - ``214586218dc65521bc5e08c92b66c80567513235694cd01c84bd46a571baf6d1``
     - ``214586218dc65521bc5e08c92b66c80567513235694cd01c84bd46a571baf6d1``
     - unchanged
   * - ``vdb_top_slow.spef``
     - ``cc93aa0353040a89fb44702f4d5e1c912f0e629608a56dec24f7c56e85500c6a``
     - ``cc93aa0353040a89fb44702f4d5e1c912f0e629608a56dec24f7c56e85500c6a``
     - unchanged
   * - ``vdb_top_typical.lib``
     - ``7a36bdb3cbf1ff6e3b4f5e8837b53bb6f1369850c784919214091b26ea80adbd``
     - ``7a36bdb3cbf1ff6e3b4f5e8837b53bb6f1369850c784919214091b26ea80adbd``
     - unchanged
   * - ``vdb_top_typical.spef``
     - ``ae73b4de8aa25f075f1011f6a7ea494957b7e6eb373e79c212a952833eb99c37``
     - ``ae73b4de8aa25f075f1011f6a7ea494957b7e6eb373e79c212a952833eb99c37``
     - unchanged

- ``vdb_top.gds`` and ``vdb_partition.v`` carry the 28 swapped gates. Chip integration should take both.
- ``vdb_top_func.sdc`` and ``vdb_top_shift.sdc`` carry the new derates of the register files (see Port timing).
- The six timing models, the top's netlist, DEF, LEF, parasitics and pin order are unchanged, so chip timing reads the same models as for release 1.4. Their SS and FF figures are estimates on the macros' derates.
- The IR report and its tables and maps move in their last digits with the leakage of the swapped gates. ``vdb_top_ir_levels.csv`` and ``vdb_top_ir_bumps.csv`` are unchanged.
- The two scan descriptions differ only in the commit that they name.

Release 1.4 against release 1.3
-------------------------------

Release 1.4 adds spare-cell clusters to both levels (the Conway-VDB specification, section Spare cells), as a scripted ECO on release 1.3's routed layouts. No cell of release 1.3 moved or went, no port, pin, pin order or outline changed, the partition's LEF is release 1.3's byte for byte, and the RTL and constraints are unchanged. The table compares each hand-off view of run release-48bdc0f with that of run release-34d8e28. It is written by ``scripts/manifest_compare.py --allow-new`` from the two manifests.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 in release 1.3 (release-48bdc0f)
     - SHA-256 in release 1.4 (release-34d8e28)
     - state
   * - ``vdb_overlap.lef``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - unchanged
   * - ``vdb_partition.v``
     - ``a6c7236a1b420511433f7232a29ce7df9805c91f9d258f4a61190b008b94872a``
     - ``07fe271eb5e8562fd12f22cfa564dffb0c13fae3dcbc86c38d3a9de96f930b72``
     - changed
   * - ``vdb_partition_scan.csv``
     - ``767063c4468031ab027ceefcd3b49b75fe9b6f4df1016c5e50495ac4cd5f54fc``
     - ``53c2341382f0208ecfe466a158b314d9e304427bb0c831c62e981e1db913b4a6``
     - changed
   * - ``vdb_spares.csv``
     - none
     - ``6ead62a2c7c651b4b5c85a7d9f2a2f9dd7608ab22dd939d3689fc5f1c6c90950``
     - new
   * - ``vdb_top.def``
     - ``423a607d502b52495f0062e04d507f0a8a28d7800eb7c502b6432715a913abe7``
     - ``2415b287cedd8c1954437f4c5199976223644966752135c96c35d3f091e0e5b3``
     - changed
   * - ``vdb_top.gds``
     - ``30ce9966af86357a75a9713ba8da2683c39abb103723089358ec8c9fc584e472``
     - ``946713d65751e649373e3a338ac9405ed16114aa10418372dc71c8428bf941ca``
     - changed
   * - ``vdb_top.lef``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - unchanged
   * - ``vdb_top.v``
     - ``39f786191b4fb06adae04ca694a5d0bfc47df591e7d1504d35302c5ac7752ef3``
     - ``0623667985eadd358afd7dc8c62623dd6fd3ffe674080142fc1fb8de86eadf4c``
     - changed
   * - ``vdb_top_fast.lib``
     - ``a52ca1e4a1a84fcd82316803b7167b48f9f4eb8417c063ce0907125063841826``
     - ``414f0d2c979195e9c1e5fc98874f31044edf37b59ba49e9e818675ba72ee0f78``
     - changed
   * - ``vdb_top_fast.spef``
     - ``e7a084ab43ce4de44ad1ea5a14fd89cf58f14ead8265db9654c9f5831ab15d25``
     - ``f21c4c92832617585b17a60f5889c034afe1ef47519b1e592c8878d059ae326b``
     - changed
   * - ``vdb_top_func.sdc``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - unchanged
   * - ``vdb_top_ir.rst``
     - ``7a419b6b118b55f399a56efac16dd195bd1d8f42a75f8b6cda27e6cbef0172ff``
     - ``a01e361e344ce070b0f2a56e591c5975bdafc068f774aacec2ae93022ecf59a6``
     - changed
   * - ``vdb_top_ir_VDD.png``
     - ``f62922b18920d1c628f1cedcc3a0bcfc270facd9895a3033aa97e4c6a0677d78``
     - ``43f0a29ddede9fa9116aad376d413a37a79fb78f08157a01e3b873c2f3ffd1d0``
     - changed
   * - ``vdb_top_ir_VSS.png``
     - ``fb7947054a59eef3740b072dfcdc3b31ad8e41de14fc323df4c62345e0515b04``
     - ``b09ab2ceb8bb1d1c18895b51ef9fbe55ded069e97e227ac20b16a20a2f62c2ad``
     - changed
   * - ``vdb_top_ir_bumps.csv``
     - ``a34461316dc76a65a2ea992467603a9d2d375d5d6159b78cc25778347c35167c``
     - ``99fa76b0251eac283c8f2b72861455b56578dddc59cc402975322749a9f332fd``
     - changed
   * - ``vdb_top_ir_copies.csv``
     - ``d7ab6e166e0588349641bdf07e10d4dfd15f3fc050837a43bf9755179657f47c``
     - ``c37c67564e4acd0ab4dfccd5d9d39ec474f7b45be20fd9b0f45c7987573bfb97``
     - changed
   * - ``vdb_top_ir_flat.csv``
     - ``c6bf55f8853a1f8038fc4fbbb12e2604eadc21554846fe59ae5772907519915f``
     - ``d918a5f7fb40ebee83f98050315d041811dcbaf510481f20706a53c916243486``
     - changed
   * - ``vdb_top_ir_flat_copies.csv``
     - ``a89bd7bd55816aaead0a649e29c4e30ef4296ac33bf664c9048a400444c4f68c``
     - ``bd0b175f137d424b1d9dc17e69609a134b821ba2f4a7c518055ca84ccf415f7f``
     - changed
   * - ``vdb_top_ir_flat_envelope_VDD.png``
     - ``26aa7b316d6e2ef12ca3d08a0aaf9a9080b55c4e82a74f85cdb85d8d36c347e9``
     - ``412ea7ff9a69910753da92659cbb8a1893bc651f447d9b0ff400b9c44ee30788``
     - changed
   * - ``vdb_top_ir_flat_envelope_VSS.png``
     - ``ee0a08cda399a3eb95baca3e28b90b6171ed71b0291390dfd3dee37752ec2278``
     - ``f3eb9a41e9562ff988997a3ce029666b9159231a28da9e951d01a40ea35e62ed``
     - changed
   * - ``vdb_top_ir_flat_sustained_VDD.png``
     - ``fa8e8259ad85df3a13ac9fe02fd862e0b867162f0bad1860850aed51efba29d1``
     - ``25e4c4d5145fe3ab5aa6af1146daec76953e7d7d8ea2296dcfe03b3358df3f0b``
     - changed
   * - ``vdb_top_ir_flat_sustained_VSS.png``
     - ``8a76106a3dd2804aadad49e493e01dee85e244af7489a715bad420f5756086a8``
     - ``9838174680eca6c248392f988cbd496240db07873e622e21830d96ec823e902c``
     - changed
   * - ``vdb_top_ir_flat_virus_VDD.png``
     - ``bae53cffaad846746e05ff0eb7f402f59e9083f48f4b5f91c538c90f200301a9``
     - ``48365d5321e5640109fae900cbdb4232557c08c5bb674875a7380bf119e3faec``
     - changed
   * - ``vdb_top_ir_flat_virus_VSS.png``
     - ``e890d9c5385311ec68f4c0d1283c5185ef04a7fb3a5a2b2472608280417e18ec``
     - ``e6134d26809be445013ac49138e51442b8c4cf733b14da0ac3b299aca74636fb``
     - changed
   * - ``vdb_top_ir_levels.csv``
     - ``d4c6102b711d8b4328d513ab441aef558ee460304daa3ea3b5081699e9793391``
     - ``7b78518fdb37f3f505d84f3838be05ce6bdca5a1c7331fe757405dc98f374f34``
     - changed
   * - ``vdb_top_ir_spots.csv``
     - ``71ee61e32938870301c59f994a537a4ddaf839ed22089b2e21cdba35203ee25b``
     - ``ea0797928c89b90048c45559c41c840d7d509b6c0c0832bdcd2296a2dd3b65fd``
     - changed
   * - ``vdb_top_pins.csv``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - unchanged
   * - ``vdb_top_scan.csv``
     - ``a371698b55ce7a0c23ba03d7336690b7d350906337df419c2d7e8240a3ce4428``
     - ``30f13fa41d70e64c3738f222cddff6e35d493ebf2bbd187fa2e1fa8486aea0a2``
     - changed
   * - ``vdb_top_shift.sdc``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - unchanged
   * - ``vdb_top_shift_fast.lib``
     - ``54100a65057066619e5ab3557f0abf853ffc4432e90fd05a7addcd7a70db65c6``
     - ``ecc5644a29675024bed0fdad299b69ace82a7d31cae576d62385b9a5099dfa0b``
     - changed
   * - ``vdb_top_shift_slow.lib``
     - ``53bdb9e8078d527df637ac703ca8c0c0445b21364be97027dc2fe9d007fd22e1``
     - ``178b9b6db12495bed314e3ed1324c140c494c40eb0f41a0190f2996abed29bab``
     - changed
   * - ``vdb_top_shift_typical.lib``
     - ``29ea374bcbd3c3e7d4a1813c2448faf1ed743f039f6891704d33b99e54ca9b4f``
     - ``03485988f70272220ca14b574e264a9560eb5fa848af75bd7e97ea09f52bce69``
     - changed
   * - ``vdb_top_slow.lib``
     - ``ac944b0075fb55a082114c4ba1efeae64d01c26e36a778d4eb521679e8ab74a3``
     - ``214586218dc65521bc5e08c92b66c80567513235694cd01c84bd46a571baf6d1``
     - changed
   * - ``vdb_top_slow.spef``
     - ``41404c6848756a65251a046a332809e3d09ee53edd05190ab4542d37d9320d33``
     - ``cc93aa0353040a89fb44702f4d5e1c912f0e629608a56dec24f7c56e85500c6a``
     - changed
   * - ``vdb_top_typical.lib``
     - ``312f90529e75b8705425aa989c8bc8ab4b0f9deacb27ab38d56dfae42e108c20``
     - ``7a36bdb3cbf1ff6e3b4f5e8837b53bb6f1369850c784919214091b26ea80adbd``
     - changed
   * - ``vdb_top_typical.spef``
     - ``1b70c67fa791db73f3b50d9c39d2d79378baad0018f5a645cdb70b31639b6499``
     - ``ae73b4de8aa25f075f1011f6a7ea494957b7e6eb373e79c212a952833eb99c37``
     - changed

Of the 30 views that changed:

- ``vdb_top.gds``, ``vdb_top.def``, ``vdb_top.v`` and ``vdb_partition.v`` hold the spare and tie cells and the tie nets of both levels, and the fill placed again around them. Chip integration should take all four.
- The three SPEF files carry the top's tie nets and the few neighbouring wires that the router moved, and the six timing models follow from them and from the partition's new views. Their worst hold requirement is that of ``s_axil_wdata[7]``: 18.1 ps at SS and 8.0 ps at TC as before, and 0.9 ps at FF against 0.8 ps, about 0.01 ps more, because the spares' tie nets add 0.013 fF beside the ``axil_clk`` leaf that clocks it. Chip timing should read the new models.
- The IR report's flat analysis gives the same worst nodes, 2.232% on VDD and 1.921% on VSS, with its figures by part and copy within 0.001 points. The earlier map of both levels moved by up to 0.016 points at a copy (``u_partition2`` on VDD, 0.999% to 0.983% on the virus run), because it takes the top's drop at a copy's edge from the top's cells beside it, which now include spare cells. The block's worst node of that map is 1.35% on VDD and 1.43% on VSS as before. The images changed with the figures.
- ``vdb_partition_scan.csv`` and ``vdb_top_scan.csv`` differ only in their first line, which names the commit. Every chain is flop for flop as in release 1.3, and no spare flop is on a chain.

The new view is ``vdb_spares.csv``, the list of every spare and tie cell (see Spare cells above).

Release 1.3 against release 1.2
-------------------------------

Release 1.3 adds the whole block's IR solved flat to the hand-off's IR report and changes nothing else: the RTL, the constraints, the flow and both layouts are release 1.2's, and the final DEFs of both levels are byte for byte those of run release-6160e3a. The table compares each hand-off view of run release-6160e3a with that of run release-48bdc0f. It is written by ``scripts/manifest_compare.py --allow-new`` from the two manifests.

.. list-table::
   :header-rows: 1

   * - view
     - SHA-256 in release 1.2 (release-6160e3a)
     - SHA-256 in release 1.3 (release-48bdc0f)
     - state
   * - ``vdb_overlap.lef``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - ``a0f4c4663d57af12eaa2ec2fc7dcb7ff781002424e5c7b417559fd424fcd050f``
     - unchanged
   * - ``vdb_partition.v``
     - ``a6c7236a1b420511433f7232a29ce7df9805c91f9d258f4a61190b008b94872a``
     - ``a6c7236a1b420511433f7232a29ce7df9805c91f9d258f4a61190b008b94872a``
     - unchanged
   * - ``vdb_partition_scan.csv``
     - ``eeb36cc5940a2daeb9cdcec757b8f88dbfc98e008d7793a275091c27523d8de6``
     - ``767063c4468031ab027ceefcd3b49b75fe9b6f4df1016c5e50495ac4cd5f54fc``
     - changed
   * - ``vdb_top.def``
     - ``423a607d502b52495f0062e04d507f0a8a28d7800eb7c502b6432715a913abe7``
     - ``423a607d502b52495f0062e04d507f0a8a28d7800eb7c502b6432715a913abe7``
     - unchanged
   * - ``vdb_top.gds``
     - ``aff6efe7e370fbaa98033422946fd3da5badb6877bae6a081451aa9965e54467``
     - ``30ce9966af86357a75a9713ba8da2683c39abb103723089358ec8c9fc584e472``
     - changed
   * - ``vdb_top.lef``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - ``ac7039b45d236b2dbd008f7d204a4eeca78a93b65e4dd3e279130c34fbb7c78f``
     - unchanged
   * - ``vdb_top.v``
     - ``39f786191b4fb06adae04ca694a5d0bfc47df591e7d1504d35302c5ac7752ef3``
     - ``39f786191b4fb06adae04ca694a5d0bfc47df591e7d1504d35302c5ac7752ef3``
     - unchanged
   * - ``vdb_top_fast.lib``
     - ``a52ca1e4a1a84fcd82316803b7167b48f9f4eb8417c063ce0907125063841826``
     - ``a52ca1e4a1a84fcd82316803b7167b48f9f4eb8417c063ce0907125063841826``
     - unchanged
   * - ``vdb_top_fast.spef``
     - ``e7a084ab43ce4de44ad1ea5a14fd89cf58f14ead8265db9654c9f5831ab15d25``
     - ``e7a084ab43ce4de44ad1ea5a14fd89cf58f14ead8265db9654c9f5831ab15d25``
     - unchanged
   * - ``vdb_top_func.sdc``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - ``49ba7f5322248e7c106d6737030830f7305eab38d582f1a69488bc19b57efec3``
     - unchanged
   * - ``vdb_top_ir.rst``
     - ``02a15834aeb85cfbbc9e7e99104cbddfd6a4f19f156c4f66bfd86cd19c8c522b``
     - ``7a419b6b118b55f399a56efac16dd195bd1d8f42a75f8b6cda27e6cbef0172ff``
     - changed
   * - ``vdb_top_ir_VDD.png``
     - ``f62922b18920d1c628f1cedcc3a0bcfc270facd9895a3033aa97e4c6a0677d78``
     - ``f62922b18920d1c628f1cedcc3a0bcfc270facd9895a3033aa97e4c6a0677d78``
     - unchanged
   * - ``vdb_top_ir_VSS.png``
     - ``fb7947054a59eef3740b072dfcdc3b31ad8e41de14fc323df4c62345e0515b04``
     - ``fb7947054a59eef3740b072dfcdc3b31ad8e41de14fc323df4c62345e0515b04``
     - unchanged
   * - ``vdb_top_ir_bumps.csv``
     - ``a34461316dc76a65a2ea992467603a9d2d375d5d6159b78cc25778347c35167c``
     - ``a34461316dc76a65a2ea992467603a9d2d375d5d6159b78cc25778347c35167c``
     - unchanged
   * - ``vdb_top_ir_copies.csv``
     - ``d7ab6e166e0588349641bdf07e10d4dfd15f3fc050837a43bf9755179657f47c``
     - ``d7ab6e166e0588349641bdf07e10d4dfd15f3fc050837a43bf9755179657f47c``
     - unchanged
   * - ``vdb_top_ir_flat.csv``
     - none
     - ``c6bf55f8853a1f8038fc4fbbb12e2604eadc21554846fe59ae5772907519915f``
     - new
   * - ``vdb_top_ir_flat_copies.csv``
     - none
     - ``a89bd7bd55816aaead0a649e29c4e30ef4296ac33bf664c9048a400444c4f68c``
     - new
   * - ``vdb_top_ir_flat_envelope_VDD.png``
     - none
     - ``26aa7b316d6e2ef12ca3d08a0aaf9a9080b55c4e82a74f85cdb85d8d36c347e9``
     - new
   * - ``vdb_top_ir_flat_envelope_VSS.png``
     - none
     - ``ee0a08cda399a3eb95baca3e28b90b6171ed71b0291390dfd3dee37752ec2278``
     - new
   * - ``vdb_top_ir_flat_sustained_VDD.png``
     - none
     - ``fa8e8259ad85df3a13ac9fe02fd862e0b867162f0bad1860850aed51efba29d1``
     - new
   * - ``vdb_top_ir_flat_sustained_VSS.png``
     - none
     - ``8a76106a3dd2804aadad49e493e01dee85e244af7489a715bad420f5756086a8``
     - new
   * - ``vdb_top_ir_flat_virus_VDD.png``
     - none
     - ``bae53cffaad846746e05ff0eb7f402f59e9083f48f4b5f91c538c90f200301a9``
     - new
   * - ``vdb_top_ir_flat_virus_VSS.png``
     - none
     - ``e890d9c5385311ec68f4c0d1283c5185ef04a7fb3a5a2b2472608280417e18ec``
     - new
   * - ``vdb_top_ir_levels.csv``
     - ``d4c6102b711d8b4328d513ab441aef558ee460304daa3ea3b5081699e9793391``
     - ``d4c6102b711d8b4328d513ab441aef558ee460304daa3ea3b5081699e9793391``
     - unchanged
   * - ``vdb_top_ir_spots.csv``
     - ``71ee61e32938870301c59f994a537a4ddaf839ed22089b2e21cdba35203ee25b``
     - ``71ee61e32938870301c59f994a537a4ddaf839ed22089b2e21cdba35203ee25b``
     - unchanged
   * - ``vdb_top_pins.csv``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - ``5367f66b591abeb4b29b243f3bdb8a68999a0664575fdf6e59bfd7a746a78959``
     - unchanged
   * - ``vdb_top_scan.csv``
     - ``d1fe019688f823722244b8863d39d8fd73b74e76b54a56f254f90b6916d4583b``
     - ``a371698b55ce7a0c23ba03d7336690b7d350906337df419c2d7e8240a3ce4428``
     - changed
   * - ``vdb_top_shift.sdc``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - ``be46c045d283f0ce70e4ad4c9526ca5cfaa5f3be54b5b3cff1e8f335cc8ee1fd``
     - unchanged
   * - ``vdb_top_shift_fast.lib``
     - ``54100a65057066619e5ab3557f0abf853ffc4432e90fd05a7addcd7a70db65c6``
     - ``54100a65057066619e5ab3557f0abf853ffc4432e90fd05a7addcd7a70db65c6``
     - unchanged
   * - ``vdb_top_shift_slow.lib``
     - ``53bdb9e8078d527df637ac703ca8c0c0445b21364be97027dc2fe9d007fd22e1``
     - ``53bdb9e8078d527df637ac703ca8c0c0445b21364be97027dc2fe9d007fd22e1``
     - unchanged
   * - ``vdb_top_shift_typical.lib``
     - ``29ea374bcbd3c3e7d4a1813c2448faf1ed743f039f6891704d33b99e54ca9b4f``
     - ``29ea374bcbd3c3e7d4a1813c2448faf1ed743f039f6891704d33b99e54ca9b4f``
     - unchanged
   * - ``vdb_top_slow.lib``
     - ``ac944b0075fb55a082114c4ba1efeae64d01c26e36a778d4eb521679e8ab74a3``
     - ``ac944b0075fb55a082114c4ba1efeae64d01c26e36a778d4eb521679e8ab74a3``
     - unchanged
   * - ``vdb_top_slow.spef``
     - ``41404c6848756a65251a046a332809e3d09ee53edd05190ab4542d37d9320d33``
     - ``41404c6848756a65251a046a332809e3d09ee53edd05190ab4542d37d9320d33``
     - unchanged
   * - ``vdb_top_typical.lib``
     - ``312f90529e75b8705425aa989c8bc8ab4b0f9deacb27ab38d56dfae42e108c20``
     - ``312f90529e75b8705425aa989c8bc8ab4b0f9deacb27ab38d56dfae42e108c20``
     - unchanged
   * - ``vdb_top_typical.spef``
     - ``1b70c67fa791db73f3b50d9c39d2d79378baad0018f5a645cdb70b31639b6499``
     - ``1b70c67fa791db73f3b50d9c39d2d79378baad0018f5a645cdb70b31639b6499``
     - unchanged

Of the four views that changed:

- ``vdb_top.gds`` differs in 1,812 bytes, the time stamps that the GDS merge writes into its records. KLayout's comparison of the two layouts finds them equal.
- ``vdb_partition_scan.csv`` and ``vdb_top_scan.csv`` differ only in their first line, which names the commit.
- ``vdb_top_ir.rst`` names the new commit and begins with the flat analysis. Its other sections report the same drops as in release 1.2.

The eight new views are the flat analysis's tables and its maps of each rail on the virus run, the sustained run and their envelope. Chip integration needs to take none of the changed views again for the layout or timing.

Status
------

Release 1.5 is commit b64fe6c. Both levels were signed off in one ``make signoff`` from a fresh clone of it, with SIGNOFF PASS at the partition and at the top and the record renewed, the project's own checks passing on the same layouts, the macro path report, the spare check and the whole block's IR solved flat among them, and ``signoff run --release`` passing at each level (run release-b64fe6c). Release 1.4 is commit 34d8e28 (run release-34d8e28), release 1.3 is commit 48bdc0f (run release-48bdc0f), release 1.2 is commit 6160e3a (run release-6160e3a), release 1.1 is commit c0cf6a0 (run release-c0cf6a0) and release 1.0 is commit 27b670c (run release-27b670c). The README lists what is still open.
