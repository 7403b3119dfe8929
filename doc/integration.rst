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

Power
-----

The block is fed from bumps on a 50 um grid that starts at (25, 25) from the block's south-west corner, with VDD and VSS alternating as a checkerboard. Each bump lands on an M9 pad of the block's grid. Over this outline that gives 52 bumps (26 VDD, 26 VSS), since the 8 sites over the notch are the PHY's.

The IR budget is 3% of the supply at 1.25 times the block's power-virus load, split between the block's top level and its partitions. The block draws about 64.1 mW on the virus run and 73.0 mW on the sustained run (runs clean-463c227 and top-power-sustained-463c227). At 1.25 times the higher load the drop is 1.68% in the top and 0.59% in a partition, 2.27% together. These figures are estimates, because the SRAM power is a fixed figure a macro.

Hand-off views
--------------

The hand-off views come from the routed databases, and none of them is committed. ``make top-handoff`` (also part of ``make signoff``) writes the block's views to ``build/top/handoff``, and ``make partition`` writes the partition's to ``build/partition/views``.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``vdb_top.gds``, ``vdb_top.def``
     - the merged layout of the top and its four partitions
   * - ``vdb_top.lef``
     - the block's abstract, with its pins and the whole outline blocked on every layer
   * - ``vdb_top_slow.lib``, ``vdb_top_typical.lib``, ``vdb_top_fast.lib``
     - timing models of the block, each written with only its own corner loaded
   * - ``vdb_top.v``, ``vdb_partition.v``
     - the top's netlist without physical-only cells, and the partition's
   * - ``vdb_top_slow.spef``, ``vdb_top_typical.spef``, ``vdb_top_fast.spef``
     - the top's own extracted wires (the partitions' are in their views)
   * - ``vdb_top_func.sdc``, ``vdb_top_shift.sdc``
     - the constraints of each mode
   * - ``vdb_top_pins.csv``
     - the pin order: every signal pin with its edge, its place along that edge, layer, position and direction
   * - ``vdb_partition_scan.csv``, ``vdb_top_scan.csv``
     - the scan chains of each level, flop by flop
   * - IR report
     - static drop maps of both supplies under the virus load, from ``make ir-map-top`` and ``make ir-map-partition``

The scan description gives every chain at the ports of its own level, so that test integration can map patterns onto the flops. Each file has one row per flop, in shift order from ``scan_in`` (position 0) to ``scan_out``, and names the chain's ports, clock and length on every row. The top's file holds all 98 chains. Chains 0 to 29 are the top's own, and chains 30 to 97 run through the partition copies, 17 for each of ``u_partition0`` to ``u_partition3`` in that order, with the copy and its own chain number in ``block`` and ``block_chain`` and the flops named by their path through the copy. Because every flop drives the next scan input from QN, ``inverted_to_next`` is normally 1. For example, a 1 shifted into a chain whose ``input_inverted`` is 0 is held as a 1 by the flop at position 0 and as a 0 by the flop at position 1. Both files are traced from the final DEFs, and the first comment line names the DEF and the commit. The figures below come from the layouts of run clean-463c227, written by ``make top-handoff-scan``, since the description was added after that run. The hand-off stops with an error if a chain does not run from its ``scan_in`` to the ``scan_out`` of the same index, has a length other than the stitching rule gives, or mixes clocks.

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
     - 447
     - 42,653

The LEF gives the block as its bounding rectangle, 616.736 by 276.59 um, because the kit's technology LEF has no overlap layer to draw the L. The notch is blocked on every layer in the LEF, so a PHY placed there overlaps the block in any check that reads LEF alone. The notch's corner (x from 400.878 um, y up to 110.636 um) is given by the DEF's placement blockage and by the pin order file, which names no pin on the notch's edges. The Liberty models carry the paths between ``clk`` and ``axil_clk`` inside the block, and only the functional mode has a model.

Status
------

Both levels were signed off in one ``make signoff`` from a clean checkout of commit 463c227, with SIGNOFF PASS at the partition and at the top and the project's own checks passing on the same layouts (run clean-463c227). The README lists what is still open.
