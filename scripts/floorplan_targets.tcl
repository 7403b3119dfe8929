# Floorplan and scan targets for check_floorplan.tcl
#
# Limits are the specification's (Floorplan, Pins, Power and Scan sections). Values marked
# "flow" repeat what the flow's own scripts set up, so that a change there shows here too.

# partition
set targets(partition) {
  sram_master fakeram_256x128
  sram_count 4
  sram_pin_side west
  sram_far_edge_um 2.0
  sram_logic_reach_um 10.0
  port_side south
  utilization_max 0.54
  floorplan_script flow/partition/floorplan.tcl
  strap_strip_um 4.32
  max_routing_layer M6
  supply_layer M6
  scan_chains 17
  chain_max 500
  chain_plan 450
  clocks {clk}
  chain_clocks {}
}

# The strap strip width is the flow's (flow/partition/macros.tcl). The SRAM limits on the far
# edge and on logic beside the pin edge are the flow's placement, with one halo of slack.

# top
set targets(top) {
  partition_master vdb_partition
  partitions {u_partition0 N u_partition1 N u_partition2 FS u_partition3 FS}
  channel_max_um 12.0
  notch_width_share 0.35
  notch_height_share 0.40
  pin_sides {
    west {s_edge_* clk rst_n}
    north {m_dense_* m_vertex_*}
    south_west_arm {s_axil_* axil_clk axil_rst_n scan_*}
  }
  max_routing_layer M7
  scan_chains 30
  partition_chains 17
  chain_max 500
  chain_plan 450
  clocks {clk axil_clk}
  chain_clocks {29 axil_clk}
}
