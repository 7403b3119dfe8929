# Hand-off views of the routed top, at the one corner that this session loads

source $::env(SCRIPTS_DIR)/load.tcl
set view_corner $::env(CORNERS)
set handoff $::env(TOP_HANDOFF)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# extracted parasitics of the top's own nets, the same at every corner of this kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/vdb_top_$view_corner.spef
read_spef $handoff/vdb_top_$view_corner.spef

# Port delays count from the mean arrival of the built tree. The SPEF is read again after the SDC,
# whose loads would otherwise be timed without their wires.
set ::clock_tree_built 1
read_sdc $::env(TOP_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $handoff/vdb_top_$view_corner.spef
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The model holds the tree's own delay from the clock pins, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vdb_top_$view_corner -cell_name vdb_top $handoff/vdb_top_$view_corner.lib

# This abstract blocks the whole die rectangle on every layer. The hand-off cuts it to the L and
# adds the overlap shape afterwards.
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff/work/vdb_top_abstract.lef
  write_verilog -remove_cells [find_physical_only_masters] $handoff/vdb_top.v
}
