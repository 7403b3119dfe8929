# SRAM clock pins back on the tree, then timing repair against the built tree

set block [ord::get_db_block]
source $::env(MACRO_CLOCK_TCL)

# Each SRAM's buffer stands level with the leaves' parents, which brings the SRAM level with its
# registers. A copy of a leaf buffer placed at the SRAM came 30 ps late, and the fakeram's 50 ps
# of hold then cost hold buffers on most of its 266 inputs.
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name root_name
  hang_macro_clock $block [$block findNet $root_name] $inst_name clk $::env(SRAM_CLOCK_TAP_HEIGHT) 40 \
    sram_clock_$index
  incr index
}
global_connect
detailed_placement

# scan chains in tree order, ahead of hold repair
source $::env(SCAN_REORDER_TCL)

# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
source $::env(PARTITION_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
