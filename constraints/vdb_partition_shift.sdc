# vdb_partition, scan shift mode (ps, fF)

# core clock, shifting
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# port groups
set functional_inputs [get_ports {rst_n req_valid req_key* req_bucket* req_tag* rsp_credit wb_valid wb_index* wb_id* cfg_kick_limit*}]
set functional_outputs [get_ports {req_credit rsp_valid rsp_tag* rsp_kind* rsp_data* wb_credit stat_*}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# drivers and loads at the boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Every functional port is registered on both sides, so the partition takes 40% of the period
# and the spine wire at the top keeps the other 60%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max [expr {0.6 * $period}] $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max [expr {0.6 * $period}] $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# scan ports
set_input_delay {*}$outside -max [expr {0.4 * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
