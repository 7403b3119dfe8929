# Scan shift timing model of a routed level, at the one corner that this session loads

source $::env(SCRIPTS_DIR)/load.tcl
set model $::env(SHIFT_MODEL)

source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The functional view of this corner has extracted the wires already. Port delays count from the
# mean arrival of the built tree, and the SPEF is read again after the SDC, whose loads would
# otherwise be timed without their wires.
read_spef $::env(SHIFT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SHIFT_SPEF)
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The model holds the tree's own delay from the clock pins, so the source latency stays out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $model]] -cell_name $::env(DESIGN_NAME) $model
