# Views of the routed partition for the top, at the one corner that this session loads

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set views $::env(PARTITION_VIEWS)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics, which sign-off also uses for every corner of this kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/vdb_partition_$view_corner.spef
read_spef $views/vdb_partition_$view_corner.spef

# Port delays count from the mean arrival of the built tree. The SPEF is read again after the SDC,
# whose loads would otherwise be timed without their wires.
set ::clock_tree_built 1
read_sdc $views/vdb_partition_views.sdc
set_propagated_clock [all_clocks]
read_spef $views/vdb_partition_$view_corner.spef
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Mean latency of the registers at this corner, late, for the top's tree: the model's clock tree
# paths give only the earliest and the latest register, SRAMs included. The spare flops' clocks
# are tied low.
set total 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [string match eco_spare_* [get_full_name $cell]]} {
    continue
  }
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
  incr count
}
set latency [open $views/vdb_partition_${view_corner}_latency.txt w]
puts $latency [format "%.1f" [expr {$total / $count}]]
close $latency

# The model holds the tree's own delay from the clock pin, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vdb_partition_$view_corner -cell_name vdb_partition $views/vdb_partition_$view_corner.lib

if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/vdb_partition.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/vdb_partition.v
}
