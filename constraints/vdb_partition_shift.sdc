# vdb_partition, scan shift mode (ps, fF)

# core clock, shifting
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only. The kit's flops take up to 1.60 times their TT clock to
# output at SS and down to 0.67 times at FF, so with the 5% of OCV the macro's delays and checks
# are taken up to 1.69 times the view's at SS and its delays down to 0.63 times at FF. A check
# keeps the larger end at every corner, and the other end keeps the 10% of a typical-only view.
# A session that loads both corners takes both ends.
set macro_corners [expr {[info exists ::env(SIGNOFF_ROLE)] ? $::env(SIGNOFF_ROLE) : [info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
set macro_slow [expr {"slow" in $macro_corners ? 1.69 : 1.10}]
set macro_fast [expr {"fast" in $macro_corners ? 0.63 : 0.90}]
set_timing_derate -cell_delay -late $macro_slow [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early $macro_fast [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late $macro_slow [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early $macro_slow [get_lib_cells */fakeram_256x128]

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
