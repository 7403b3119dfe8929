# Pin sides: ingress west, egress north, register port and scan south of the west arm
source [file join [file dirname [info script]] straps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set partitions [partition_instances $block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the hub lies west of u_partition0 and north of the spine
set north_west [[lindex $partitions 0] getBBox]
set hub_x2 [microns [$north_west xMin]]
set hub_y1 [microns [$north_west yMin]]
set die_y2 [microns [$die yMax]]

# the west arm ends at the notch
lassign $::env(TOP_NOTCH) notch_x1 notch_y1 notch_x2 notch_y2
set arm_x2 [expr {$notch_x1 - 10.0}]

proc port_names {patterns} {
  return [lmap port [get_ports $patterns] { get_name $port }]
}
set ingress [port_names {s_edge_* clk rst_n}]
set egress [port_names {m_dense_* m_vertex_*}]
set register_port [port_names {s_axil_* axil_clk axil_rst_n scan_*}]

set_io_pin_constraint -pin_names $ingress -region left:[format "%.3f-%.3f" $hub_y1 [expr {$die_y2 - 5.0}]]
set_io_pin_constraint -pin_names $egress -region top:[format "%.3f-%.3f" 5.0 [expr {$hub_x2 - 5.0}]]
set_io_pin_constraint -pin_names $register_port -region bottom:[format "%.3f-%.3f" 5.0 $arm_x2]
