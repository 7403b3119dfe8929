Conway-VDB integration
======================

``vdb_top`` is one vertex ID dictionary builder, hardened as a single block. The accelerator places 32 of them, one for each ingest shard. This document gives what the chip team needs to place, clock, power and time the block. The ports and registers are specified in the Conway-VDB interface document, and the design behind them in the Conway-VDB specification.

Placement in the chip
---------------------

The block is an L. Its outline is a rectangle of 590.114 x 276.590 um with a notch of 35% of the width and 40% of the height cut out of the south-east corner, 206.540 x 110.636 um. The outline is derived from the first placement of the partition and has not been placed at the top yet. The chip's HBM PHY sits in that notch. The block has no cells, wires or power grid over the notch, and the bumps over it belong to the PHY.

The block is placed in orientation N so that its pins face their neighbours: the edge parser to the west, the graph writer a block away to the north, and the AXI4-Lite fabric and scan to the south. The LEF is the reference for the final outline.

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
     - ``clk`` divided by 2, with its rising edges aligned to every other rising edge of ``clk`` at the block's ports. 10 ns in shift mode.
   * - ``rst_n``
     - active low, synchronous to ``clk``, at least 16 ``clk`` cycles
   * - ``axil_rst_n``
     - active low, synchronous to ``axil_clk``, at least 4 ``axil_clk`` cycles
   * - ``scan_en``
     - low in functional mode

The block's constraints take ``axil_clk`` as a generated clock of ``clk`` with no offset at the ports, and every path between the two clocks is timed as a single-cycle path. Any skew between the two clocks at the ports must therefore be small and must come out of the chip's own clock budget. Either reset can be asserted alone at any time.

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

The block is fed from bumps on a 50 um grid that starts at (25, 25) from the block's south-west corner, with VDD and VSS alternating as a checkerboard. Each bump lands on an M9 pad of the block's grid. Over this outline that gives 52 bumps (26 VDD, 26 VSS), since the 8 sites over the notch are the PHY's. The IR budget is 3% of the supply at 1.25 times the block's power-virus load, split between the block's top level and its partitions. The IR report from the virus run is part of the hand-off, and its SRAM power figures are estimates.

Hand-off views
--------------

The Makefile builds these views from the final database. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the merged layout of the top and its four partitions
   * - LEF
     - outline with the notch, pins and obstructions
   * - Liberty
     - one timing model for each corner (slow, typical, fast)
   * - netlist
     - the final Verilog netlist with the partitions as modules
   * - SPEF
     - parasitics for each corner
   * - SDC
     - one for each mode (``func`` and ``shift``)
   * - pin order
     - every port with its edge, layer and position, in the order along each edge
   * - IR report
     - static drop maps of both supplies under the virus load, with the hot spots traced to their cause

Status
------

At this stage nothing is signed off. The README lists what is open.
